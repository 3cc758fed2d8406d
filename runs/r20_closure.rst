r20: every net routed, shift-mode hold on its own constraints
=============================================================

Run r20 builds the flow of commit d3d7244 from run r19's placement and clock tree. r19's build folder was still on
the machine, so a copy of it was the starting point. Only the stages whose inputs' content changed ran again:
the clock branch repeaters (``5_2_clock``, since fafdb1b changed ``clock_eco.tcl``), both ECO rounds and the final
stage. Everything up to ``5_2_route`` is r19's, built from commit 8858f88, whose files for those stages are the same
as d3d7244's. The run used 8 threads, and 12 for routing and the ECO rounds, in a checkout of d3d7244:

.. code-block:: text

    make build/bangor_fb/5_2_clock.odb THREADS=8 ROUTE_THREADS=12   # at 1955767, the same clock_eco.tcl
    make gds THREADS=8 ROUTE_THREADS=12                            # at d3d7244

``make signoff SIGNOFF_ARGS=--record THREADS=14`` then ran in the same checkout. The checkout lay outside the
project's usual folder, so the command found no locked limits to compare (``lock`` reads N/A). The limits file
is the same as in every other run.

What changed since r19
----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (r19 figure)
   * - fafdb1b: ``clock_eco.tcl`` starts its incremental global route before it makes any repeater, and stops
       with an error if a net that it touched has no wire after its detailed route.
     - 7 of the 67 repeater nets had no wire, and 15 nets had no or partial parasitics at sign-off
   * - d3d7244: the shift-mode hold repair (``eco_shift.tcl``) runs in two sessions. The first lists the nets of
       functional paths with less than 0.5 ns of setup slack under the functional constraints. The second reads
       the shift constraints alone and repairs hold with those nets kept from it.
     - -0.280 ns shift-mode hold at sign-off on ring-to-core crossings (see below)
   * - d3d7244: ECO round 2 makes each net of the shift session's cells that has neither a wire nor a guide
       again, under its own name, inside its incremental global route.
     - 8 nets of shift-mode hold cells had no wire
   * - d3d7244: both ECO rounds stop with an error if any signal net with two pins or more has no wire after the
       detailed route. Both also report the nets to route that have no guide.
     - only sign-off found r19's 15 open nets

Causes found
------------

- **Shift-mode hold.** In r19, the shift session loaded the database with the functional constraints, found the
  near-critical nets, and then read the shift constraints on top. A constraint file read on top of another adds
  to it. The functional mode's ``set_false_path -hold`` between ``ring_clk`` and ``core_clk`` therefore stayed in
  force, and the repair never saw the ring-to-core crossings. A probe with the shift constraints on r19's
  ``6_final`` found no path at all into ``_43640_/D``, where sign-off read -0.210 ns. The r19 record's guess, that
  the protected nets were the cause, was wrong. With the two sessions, the repair on r19's database saw 89
  endpoints (r19: 79), the worst -0.282 ns at ``_43640_/D``, and repaired them to +0.10 ns at fast.

  The same stacking affects the r19 record's "Stage figures by probe" table: that probe read each mode's file on
  top of the flow constraints, so its figures are not those of each mode alone.
- **Open nets of the shift session.** The shift session makes its cells outside any incremental global route. In
  r19, 8 of the 82 nets on their outputs got no guide in round 2, so the detailed route never took them. Probes on
  r19's ``5_4_eco_shift`` (``runs/r20_probes/global_route_window.tcl``, 2 threads) tried two ways to give them
  guides:

  - with the diode repair and each cell moved two sites and legalized inside the window, 41 of the 82 new nets
    still had no guide;
  - with each net that had no wire made again under its own name inside the window, all 82 had guides.

  Round 2 of d3d7244 does the second. In r20 it made 23 nets again and left no net to route without a guide.
  Round 2, run on r19's own databases with d3d7244 as a test (3 threads), routed every net of the shift session.
  It then stopped with the new error, because r19's 7 repeater nets without a wire were still there.
- **The no-wire check fails on a bad input.** ``runs/r20_probes/no_wire_check.tcl`` cuts the check from
  ``eco.tcl`` and runs it on r19's ``5_4_eco``. It stops with "15 nets have no wire after the detailed route",
  and names r19's 7 repeater nets and 8 shift-cell nets.
- **Alignment-buffer clocks.** Each of the 48 entries of the alignment buffer has one clock gate in front of its
  35 flops. On the placement, an entry's flops spread along channel B by bit position: up to 2,941 um in x
  (entry 46), 1,367 um on average (``runs/r20_probes/align_entry_spread.py`` on ``5_2_clock``). Each gate's
  subtree therefore spans the channel, and its far leaves sit behind repeater nets of the clock ECO stage. On the
  extraction of ``5_2_clock``, ``clock_repeater_30`` and the wire in front of it take 1.99 ns on one such branch,
  and a scan hop from entry 33 into entry 43 misses hold by 1.28 ns at slow. In r19 those repeater nets had no
  wire and were timed as ideal, which hid this. It is why round 1 put in 1,032 hold delay cells (r19: 537). It is
  also why the shift-mode port skew now fails (see Sign-off). The fix is in the clock stage or the placement: clock
  gates cloned by position, or each entry's flops kept together. Either reruns the whole layout.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Up to ``5_2_route``
     - r19's (``runs/r19_closure.rst``)
   * - Clock branch repeaters (``5_2_clock``; extracted before: setup -1.260 ns)
     - 35 repeaters on 32 of 2,247 clock nets; 67 nets routed again; no net without a wire (the stage's own check
       and a probe over every net); 274 antenna nets; 31 minutes
   * - ECO round 1 (extracted before: setup -1.314 ns, TNS -4.335 ns; hold -1.28 ns at slow, -1.21 ns at fast)
     - 833 diodes; 63 input and 85 output port buffers; on placement estimates 102 buffers in 98 nets and 19 cells
       sized; on the extraction 44 SRAM pins buffered, 15 drivers sized up, 3 gates buffered; 1 repeater on a
       clock leaf net; setup by sizing (14 cells, 10 pin swaps); hold at 864 endpoints, with 1,032 new delay cells
       (the resizer's message reads 199) moved onto their loads; 71 hold cells far from their loads buffered;
       2,728 nets routed again (19 clock nets), all with guides; 0 router markers after 19 passes; no net without
       a wire; 68 antenna nets; 52 minutes
   * - ECO round 2, shift-mode sessions (extraction of round 1)
     - 1,050 nets kept from the repair, on 518 functional paths with less than 0.5 ns of setup slack at slow;
       hold at 173 endpoints (worst -0.370 ns, ``u_align_buffer.g_entry[47].stored_word[21]_reg/SCD``), repaired
       with 181 delay cells to within the 0.1 ns margin
   * - ECO round 2 (extracted before: setup -1.609 ns, TNS -39.213 ns)
     - 10 SRAM pins buffered, 26 drivers sized up, 2 gates buffered, 29 groups of far loads buffered; 2 repeaters
       on clock leaf nets; setup by sizing (41 cells, 19 pin swaps) to -0.133 ns on the saved parasitics, with
       RSZ-0062; 6 weak gates buffered; hold at 14 endpoints, 11 more delay cells; 16 hold cells far from their
       loads buffered; 635 nets routed again (2 clock nets), 23 of them made again, none without a guide; 0 router
       markers after 16 passes; no net without a wire; 14 antenna nets; 51 minutes
   * - Final stage (the flow's extraction, flow constraints)
     - setup -0.356 ns at slow (TNS -0.536 ns); hold +0.12 ns at slow and -0.03 ns at fast; every signal net has
       a wire (probe over the database)

Sign-off
--------

The sign-off command's checks, at 14 threads, against the pending rows of r19 that the checkout held. Its verdict
is **SIGNOFF FAIL**: drc, parasitics, slack and clocks fail, and mutants, routing, antenna and electrical are open
under their rows. 20 checks pass. The rows now in ``signoff/pending`` cover every miss below; the parasitics row
is gone.

- **parasitics**: every loaded net has parasitics at every corner (r19: 15 without). The check fails only because
  r19's pending row for it had nothing left under it. The row is removed.
- **routing** (open): no open net (r19: 15). Two TopMetal1 spacing markers remain, between ``VSS`` and
  ``net22193`` at (776.14, 1250.00) and (776.14, 1250.59) um. ``net22193`` runs from ``wire22193`` to two buffers
  and three diodes of round 1, which routed it again. Both rounds' detailed routes ended at 0 markers, and why the
  router's own check passed it was not found. In ``6_final.def`` the net's wire there has a short east-west
  TopMetal1 jog from (777.60, 1250.00) to (779.12, 1250.00) um, against the layer's north-south direction, beside
  the supply strap centred at x = 774.40 um.
- **slack**:

  - hold at fast fails in every mode by 0.035 ns on 2 endpoints (TNS -0.052 ns): ``scan_in[0]`` through
    ``hold25192`` into the chain head ``u_read_path.pair_cell_held[96]_reg/SCD``. That flop's clock comes at
    1.49 ns, through ``clock_repeater_10`` and ``clock_delay_178``, against 1.16 ns at the port registers'
    reference. Round 2 repaired hold to +0.1 ns on its saved parasitics, and its reroute took the rest (the final
    stage reads -0.03 ns at fast on the flow constraints);
  - the shift-mode crossings of r19 pass (r19: -0.280 ns at typical), and hold at slow and typical passes in
    every mode;
  - setup at slow in func, capture and bist: -0.356 ns on 3 endpoints (TNS -0.536 ns), from
    ``u_output_stage.product_i[9]_reg`` into ``result_i[1]_reg/D`` through about 10.5 ns of logic and wire
    buffers (``wire19963`` alone takes 0.99 ns). The capture clock arrives 0.21 ns after the launch clock
    (2.69 against 2.48 ns), each behind clock delay cells of the clock stage. This is the first fair setup figure since r18 (-1.924 ns), as every clock net is routed.
- **clocks**: the shift-mode port skew of ``core_clk`` is 2.361 ns at slow, 1.860 ns at typical and 1.506 ns at
  fast, against 1.5 ns (5, 3 and 1 of 140 port registers over). The worst is
  ``u_align_buffer.g_entry[42].stored_word[11]_reg``, a chain head, clocked at 4.955 ns against a mean of
  2.594 ns. This is the alignment-buffer clock spread above. Clock slew passes.
- **drc**: one ``TM1.b`` marker (TopMetal1 space or notch, 1.64 um) at (776.14, 1250.59) um, the place of the
  routing check's two markers. The other DRC items pass; LVS passes.
- **electrical** (open): 98 pins over their slew limit at slow, 66 at typical and 29 at fast (r19: 63, 17 and 10).
  The worst is ``eco2_buffer_18/A`` at 4.548 ns against 2.507 ns. It sits on ``net23475``, where one size-16
  buffer drives 4.9 mm of routed wire over a 1.9 x 1.4 mm box to six loads. Round 2 buffers the far loads where
  they stand, but the trunk to them stays one wire.
- **antenna** (open): 14 nets (r19: 14), the worst ``result_i[3]`` on Metal4 at a ratio of 615.
- **mutants** (open): 25 of 30 (bar 26), 20 of 20 in control; the same five survivors.
- passed: design, size, placement, structure, grid, bench, coverage (99.9% of lines, 99.4% of branches), equiv,
  crossings, corners, macros, exceptions, constrained, sdc, gatesim, power, ir, lvs, rtl and goals (IR drop 0.59% on VDD and 0.64% on VSS with the traffic
  workload, from the command's own logs).

Worst slack of each mode and corner, in ns, from the command's report (func, capture and bist read the same
figures except recovery, where capture's are shift's):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func, capture, bist; slow
     - -0.356 (3 endpoints)
     - +0.121
     - +1.915 (capture +2.991)
     - +0.739
   * - func, capture, bist; typical
     - +3.000
     - +0.011
     - +4.768 (capture +5.661)
     - +0.411
   * - func, capture, bist; fast
     - +3.999
     - -0.035 (2 endpoints)
     - +6.456 (capture +7.230)
     - +0.231
   * - shift; slow, typical, fast
     - +4.294, +6.531, +7.858
     - +0.121, +0.011, -0.035
     - +2.991, +5.661, +7.230
     - +0.739, +0.411, +0.231

Clock slew at typical: 140.2 ps on the worst of 5,420 clock pins (limit 150 ps). The command's clock figures: mean
register latency 2.594 ns and register skew 3.053 ns at slow. Power with the traffic workload at typical:
33.30 mW (r18: 32.93 mW), of which 12.11 mW in the clock network. Wire: 4,390 mm.

The record wrote 15 figures to ``runs/signoff.csv`` (setup -0.356 ns, hold -0.035 ns, 33.30 mW, 4,390 mm of wire,
714,264 um2 of cells). The parallel-BIST run of power and IR drop, in the same ``make signoff``: 48.83 mW at
typical (r18: 48.61 mW), IR drop 0.41% on VSS and 0.49% on VDD; both pass.

The project's own checks
------------------------

In the same ``make signoff``:

- scan shift, X after reset, and TAP and BIST on the final netlist pass with zero delay and with the final
  extraction's delays at slow and at fast, BIST with good memories and with faults in two macros (BIST
  20,487 cycles);
- the scan wiring check fails: 5.96% of the routed signal wire against 5% (r18: 6.16%). The scan enable tree
  takes 127.7 mm over 747 nets, the chain links 43.4 mm and the scan branches split off functional nets 81.5 mm.
  The 16 chains hold 313 to 314 flops, with one lockup latch;
- the clock report (``make clock-report``, routed database, extraction) at slow: ``core_clk`` registers from
  2.251 to 5.456 ns, mean 2.724 ns, the latest ``u_align_buffer.g_entry[43].stored_word[20]``; ``ring_clk`` 1.973
  to 3.418 ns, mean 2.674 ns; ``tap_tck`` mean 1.983 ns; the SRAM clocks 0.213 to 1.052 ns ahead of the core
  registers' mean (the plan asks for 0.4 to 0.8 ns; ``u_symbol_port_b1_m5`` at 0.213 ns, ``b0_m4`` and ``b1_m4``
  at 0.339 and 0.322 ns, ``b0_m1`` and ``b1_m1`` at 1.045 and 1.052 ns, ``b0_m2`` and ``b1_m2`` at 0.915 and
  0.917 ns are outside it).

Next
----

- The alignment buffer's clocks: clone each entry's clock gate by position, or keep each entry's flops together,
  then rerun from the clock stage. That is the cause behind the shift-mode port skew, the 1,032 hold cells of
  round 1 and part of the setup miss.
- A scripted ECO stage on the routed database for the last misses: delay cells at the two hold endpoints, and a
  reroute of ``net22193`` away from the VSS strap.
- Repeaters along the long trunks that round 2 leaves over slew.
