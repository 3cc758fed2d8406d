r22: the mended RTL with clock gate copies, from the clock stage to routing
=========================================================================

Run r22 lays out the RTL of commit b157fff (the mend of the west-port, commit and position-write faults) with the
flow of commit 4beffac, at 8 threads and 12 for routing. It starts from run r21's placement (same RTL, same flow up
to the clock stage, kept in the build folder) and reruns the clock stage, which now copies clock gates by position,
and every stage after it.

Why the copies went in
----------------------

Run r21 had stopped twice in the global-route stage's legalization with ``DPL-0036``: once with the clock gate copies
(the probe in ``runs/r21_probes``), and, as its log shows, once without them, on 11 wire buffers each time. The copies
were therefore not the cause. r22's global-route stage lists where the repair put each cell that legalizing took
more than 100 um (see below): the far ones stood on the core's top edge (y = 2052.54 um), over the north row of
symbol SRAMs, which spans y = 1425.1 to 2051.8 um. ``repair_design`` puts a wire buffer where the net's route needs
it, and those nets cross the macros. The nearest free row is then about 630 um away, and the legalizer's default
window reaches 100 rows (378 um) up or down, so it found no site. The window is now 1,500 by 750 um in the
global-route stage, the clock ECO and the ECO rounds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r22 (b157fff, flow of 4beffac)
     - r21 (b157fff, flow of d3d7244)
   * - Clock stage
     - 90 gate copies; core_clk registers at 2.034, 2.386 and 2.980 ns at slow (min, mean, max), none more than
       0.6 ns after the mean (``runs/r21_probes/cts_clock_probe.tcl`` on ``4_cts``; at fast 0.791, 0.948 and 1.152
       ns); 243 hold buffers for 271 endpoints, 13 more in the shift session; setup +0.428 ns and hold +0.050 ns on
       propagated clocks (probe); 294 s
     - 496 registers more than 0.6 ns after the mean, all in the alignment buffer; 1,070 hold buffers for 1,148
       endpoints, 25 in the shift session
   * - Global route
     - overflow 118 (Metal3 45, Metal5 64) after 30 rounds, 23 minutes; setup -2.147 ns at slow before repair;
       repair: 401 buffers on 476 nets for 399 slew and 163 capacitance misses, setup repaired to -0.314 ns (TNS
       -1.166 ns) at 81 endpoints, hold at 468 endpoints repaired to +0.090 ns; legalization moved 54 cells more than
       100 um, the wire buffers over the north SRAMs up to 654 um; hold after the stage +0.25 ns at slow and +0.08
       ns at fast; 3,800 s in all
     - overflow 133; setup -2.031 ns before repair; hold repair at 1,321 endpoints; stopped in legalization
       (``DPL-0036``)
   * - Detailed route
     - started 15:28 at 12 threads; markers after each pass: 51,358, 19,322, 17,851, 2,420, 1,405, 1,324, 1,108,
       845, 751, 602, 292, 256, 157, 153, 139, 119; the later passes took 11 to 35 minutes each, on the tiles that
       kept their markers; stopped in pass 16, about four hours in, when the session had to end, so no routed
       database was saved
     - not reached

The router's marker reports after passes 5 and 10 (``5_2_route.drc.rpt-5.rpt`` and ``-10.rpt``) put 520 of 1,324
and 131 of 292 markers in one stretch of channel A, x = 1,900 to 2,300 um between the symbol SRAMs ``b1_m2`` (top
edge at y = 1344.8 um) and ``b0_m2`` (bottom edge, with its pins, at y = 1425.1 um): shorts on Metal2 to Metal5 and
Metal2 spacing at the SRAM address nets, and Metal4 spacing to the lower macro's VSS at its top edge. Pass 14 took 34
minutes at about one core's CPU time (37 minutes), so the last passes work on those few tiles. Why that stretch is
harder than in r19 and r20 (16 passes, 78 minutes) was not read: the 54 cells that legalizing moved down from the top
edge, and the gate copies, are the changes since.

A process of the start that was stopped at 14:17 (the flow without the copies, from r21's clock stage) kept running
in the same build folder until about 15:29, when it ended in the same legalization stop. It wrote no database
(``5_1_grt.odb`` holds the copies), but the report files of the global route before repair may be its own, so the
figures above are read from r22's log only. It took one core from r22 for that time.

The next start is the global-route database ``5_1_grt`` of this run, if the build folder survives; otherwise the
clock stage.

Not run or not read
-------------------

- The clock ECO, both ECO rounds, the final stage and the whole sign-off of r22, so every sign-off figure in the
  README is still run r20's, on the RTL before the mend. The pending rows keep r20's figures for the same reason.
