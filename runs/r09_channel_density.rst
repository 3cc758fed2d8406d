r09: channel density at placement
=================================

Runs r07 and r08 failed in channel B, which the alignment buffer had filled. Before building another clock tree we
judged each placement change by a global route of the placed database (Metal2 to TopMetal1 with the kit's advised
reductions of 0.65, 0.5 and 0.15, ten extra rounds), and by where the overflow lay. The probe script is
``flow/bangor_fb/probe_route.tcl``. All runs are at 8 threads from the same synthesis (26,846 cells).

The first placement had 50.6% of channel B covered by cells, 49,700 um2 of them alignment buffer. A partial blockage
of 45% over channel B during global placement (removed before repair) left 27.5% of it covered and moved most of the
buffer into the east strip:

.. code-block:: text

   Total overflow      base 386    partial blockage 146
   channel A            118                          93
   channel B             64                           1
   over the macros      163                          49
   east strip            41                           0

We then tried three more changes, and each one made things worse:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS after detailed placement
     - Overflow (channel A / B / over macros)
   * - Channels 80 and 70 um, no blockage (r05 again)
     - -0.113 ns
     - 386 (118 / 64 / 163)
   * - Channels 80 and 70 um, blockage over B (kept)
     - -0.007 ns
     - 146 (93 / 1 / 49)
   * - Channel A 96 and B 55 um, blockage over B
     - -1.041 ns
     - 261 (173 / 23 / 56)
   * - The same with repeaters on every wire over 500 um
     - +0.037 ns
     - 1,412 (585 / 165 / 660)
   * - Channel A 96 and B 55 um, blockages over both (55% and 45%)
     - -0.026 ns
     - 399 (65 / 129 / 193)
   * - Channels 80 and 70 um, blockages over both
     - -1.340 ns before repair at detailed placement, stopped
     - not routed

A wider channel A drew more logic into it (111,000 to 141,000 um2) and gained no tracks. Repeaters on long wires
cannot stand over the macros, so each one pulled a Metal5 route down into a channel and up again. A blockage over
channel A pushed the read gather away from the macro pins it serves. The floorplan therefore keeps channels of 80 and
70 um, and placement keeps the blockage over channel B only.

Two more changes came with this run. Tie cells are now split by position in the placement stage, so that
legalization places them, and setup repair no longer clones gates, since cloning the ring node's commit gate had
split the scan enable net. The outline is now found by bisection over whole sites: with channels of 96 and 55 um the
old fixed-point iteration swung between two widths, because a narrow sliver beside the position memories is kept out.
With channels of 80 and 70 um it gives the same outline as before, 3585.12 x 2060.10 um at 52.0%.

Not judged here: the clock tree, hold buffers and detailed routing, which follow in r10.
