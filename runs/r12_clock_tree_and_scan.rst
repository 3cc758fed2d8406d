r12: clock tree and scan wiring experiments
============================================

These experiments were judged at the clock-tree stage and at global route, on placed databases, before any full
route. Figures are at the slow corner with placement estimates unless a line says otherwise.

Clock tree
----------

Run r11's tree came from the stock builder with strength 8 buffers 200 um apart. Its registers arrived at 4.19 ns on
average at the clock stage (4.70 ns at sign-off), and clock slew reached 880 ps at typical. A trace of the latest
register showed 15 delay buffers of 0.1 ns each at the root of the ungated registers' tree: the builder took the 82
clock gates as sinks with their own insertion delay, built the gated and ungated registers as two trees, and padded
the faster one. The rest was chains of four buffers on each level of the H-tree, one every 200 um.

Each variant below ran on r11's detail-placed database with the same sink clustering (8 sinks, 50 um).

.. list-table::
   :header-rows: 1

   * - Variant
     - Mean / min / max arrival, ns
     - Worst clock-pin slew
     - Clock buffers
   * - r11's settings (strength 8, 200 um)
     - 4.187 / 3.215 / 4.904
     - 545 ps, 150 pins over 150 ps
     - 1,979
   * - the same with ``-delay_buffer_derate 0`` or 0.01
     - unchanged (the option did not remove the delay buffers)
     -
     -
   * - strength 16, 800 um
     - 2.972 / 2.342 / 3.598
     - 544 ps, 86 pins over
     - 1,374
   * - strength 16, 800 um, ``-no_insertion_delay``
     - 2.157 / 1.311 / 2.894
     - 532 ps, 77 pins over
     - 1,284

Without the insertion delay the builder makes one tree and no delay buffers, and the latency falls by half. Two
faults remained. The slew came from sinks that sat hundreds of microns from their leaf buffer, where legalization had
moved a buffer off a macro into the nearest channel. And the gated registers arrived 0.6 to 0.9 ns after the ungated
ones, since a gate and its own two-level tree sit below a leaf of the main tree.

The clock stage now adds three steps after the builder, each measured on the frozen RTL's placement (commit b68215f):

.. list-table::
   :header-rows: 1

   * - Step
     - Mean / min / max, ns
     - 90% of registers within
     - Worst slew
   * - builder only, with far sinks regrouped (502 buffers)
     - 2.11 / 1.31 / 3.14
     - 1.4 to 2.7 ns
     - 149 ps
   * - and gate taps moved up the tree (700 um reach)
     - 2.06 / 1.31 / 3.02
     - 1.4 to 2.7 ns
     - 149 ps
   * - and a delay gate on each ungated leaf (219)
     - 2.33 / 1.31 / 3.02
     - 2.0 to 2.5 ns
     - 149 ps

Moving a gate's tap up the tree helps only where a tree net within reach arrives early enough, and in the east strip,
where the 48 entry gates of the alignment buffer sit, none does. So the ungated leaves were delayed instead, by a
delay gate sized to each leaf's lead over the mean. ``ring_clk`` then gets a chain of 7 to 9 buffers at its root,
after which its registers' mean arrival is within 0.03 ns of the core registers'. Shift-mode hold at the clock stage
(ring flops feeding core flops, both clocks in phase) read -0.121 ns, TNS -0.458 ns, against -3.0 ns in r11, and the
shift-mode hold repair then added 12 buffers.

Not done: the trunk carries no non-default rule and is not held to the upper layers. The measured slew stays under
the limit without them, and a rule on the trunk would have changed the detailed route, which had just converged.

Scan wiring
-----------

Run r11 spent 6.98% of its routed signal wire on scan, against 5%. Three attempts were made on r11's placement, each
measured by a global route (10 rounds, the route stage's adjustments) after the clock stage. Scan nets were sorted
with the classifier of the scan wiring check. A global route does not split a shared net, so the "branches" column
is estimated from each scan input to the nearest pin of the previous flop's output net. On r11 that estimate read
132 mm against 112 mm routed.

.. list-table:: Scan wire at global route, mm
   :header-rows: 1

   * - Run
     - Enable tree
     - Ports
     - Links
     - Branches
     - Total
     - Share
   * - r11's scripts
     - 185.4
     - 34.1
     - 26.2
     - 131.7
     - 381.3
     - 7.53%
   * - 1. enable tree built from the flops' positions
     - 160.1
     - 34.2
     - 25.4
     - 131.7
     - 355.3
     - 7.02%
   * - 1 and 2. chains cut as columns under moved port pairs
     - 200.9
     - 10.5
     - 25.8
     - 131.4
     - 372.5
     - 7.32%
   * - 1, 2 and 3. tours within each chain (2-opt)
     - 200.1
     - 1.7
     - 24.1
     - 116.6
     - 346.3
     - 6.85%
   * - all three, with gate positions and pin-aware order
     - 159.3
     - 2.0
     - 24.4
     - 94.5
     - 284.0
     - 5.70%

The test-mode tree adds 3.7 mm in every run. The first enable tree was worse than fanout repair because the clock
stage moves the clock gates, which the tree had taken at their placed positions. The final tree takes each gate at
the centre of the flops it gates. Port nets fell from 34 to 2 mm once each chain's head and tail lay under its own
pair of pins (2 pairs under the west strip, 5 under the macro array, 9 east of the ring ports). The ring's 269 flops
now share one chain with the 41 nearest core flops, so one lockup latch remains where there were five.

Global route counted the enable tree's leaf nets at 2.2 times their half-perimeter, where r11's detailed route gave
1.34 times. Scaled part by part with r11's ratios of routed to global-route length, the share would be about 4.6%.
The routed share of run r13 is the measurement that counts.

Run r12: the new tree through routing
-------------------------------------

Run r12 built commit b68215f (per-pair selects, reset trees, the new clock stage without the delay gates, the old
scan stage) at 8 threads, 12 for routing. It was kept as a fallback while later runs went on, and was not signed
off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis, placement
     - 27,025 cells; 52.23% of the free area placed
   * - Clock stage
     - setup +0.548 ns; shift-mode hold repair added 12 buffers
   * - Global route
     - overflow 4 (Metal3 1, Metal5 3); setup -2.446 ns before repair (the output stage's gain product), -0.599 ns
       after it; 155 hold buffers, after which setup read -1.508 ns (TNS -50.8 ns)
   * - Detailed route
     - 0 markers, 27 minutes; 300 nets over the antenna ratio
   * - Extraction
     - setup -3.280 ns (TNS -420.6 ns), hold -0.19 ns at fast
   * - ECO stage
     - 792 diodes, 380 cells resized (setup -2.613 ns), 245 hold buffers; 3,372 nets routed again, and the detailed
       route was still at 101 markers after 13 passes (over an hour)

Recovery, the worst miss of r11, read +5.9 ns at global route, since the reset trees reach every register through
four levels of strength 4 to 16 buffers. The worst setup path after routing is new: the BIST controller's
expected value went from one register across the macro array into each port's 64-bit compare and on into the
failure counter, all in one cycle, with 2.3 ns on one buffer's net. A netlist simulation of r11 with slow-corner
delays failed BIST on three macros on the same paths. This was fixed in the RTL: the check's last stage now sits in
each port (commit 931bf32, trimmed in 0333ed5 to the check and expected value, after the address copies took the
placed cells to 53.25% of the free area). The ECO stage's slow detailed route came from the neighbours that
legalization moved; unchanged cells are now locked while the new cells are legalized (commit 00470cf).
