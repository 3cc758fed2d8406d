r11: the frozen RTL with fitted estimates
=========================================

Run r11 builds commit c49bdc0: the read path with each pair's selection registered at its pins, the wire estimates
fitted to r10's extraction, and the mirrored macro row lowered by 0.06 um so that its pins lie on a track. It ran at
8 threads, 12 for routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (ff51a42)
     - r11 (c49bdc0)
   * - Cells at synthesis
     - 26,846
     - 27,212
   * - Outline
     - 3585.12 x 2060.10 um
     - 3596.64 x 2060.10 um
   * - Utilization of the free area, placed
     - 52.0%
     - 52.15%
   * - Setup WNS after the clock tree (flow SDC, estimates)
     - +0.029 ns
     - +0.531 ns
   * - Hold buffers at the clock stage
     - 459
     - 832
   * - Global-route overflow
     - 20
     - 0
   * - Setup on global-route parasitics, before and after repair
     - -1.718, then -0.311 ns
     - -2.708, then +0.018 ns
   * - Setup after hold repair and the incremental route
     - -0.831 ns
     - -1.440 ns
   * - Detailed route passes to no marker
     - 19 (last markers on the mirrored row's pin edge)
     - 14

With the fitted estimates, global-route parasitics now show the read gather as extraction will, and repair buffers
it before detailed routing. The last miss at global route is a different path: a scan-flop output through a size-1
buffer that the hold repair's legalization left on a long net into a macro's ``A_MEN`` pin (3.52 ns on one buffer).
That is the kind of path the ECO stage resizes on extracted parasitics.

The first detailed route of r11 reached no marker in 14 passes (33 minutes), but its database was lost: the route
script was edited while the run still read it, and make deleted the half-written target after the error. The
detailed route was run again from the saved global-route database with the same settings.

Final stage and sign-off. Like r10, r11 went from the routed database to the final stage without the ECO stage
(``make gds FINAL_FROM=5_2_route`` on a checkout of c49bdc0). Its extraction read setup at -2.888 ns against -4.259
ns in r10. The worst path is now the bank select's broadcast from one register to the six pairs' registers: after
its fanout tree, one size-16 buffer drives a net across the array in 3.93 ns. A copy of the bank and slot select
registered at each pair would take that crossing out of the cycle as well.

.. list-table:: Worst slack of each mode and corner in the sign-off run (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Worst hold
     - Recovery
   * - func, bist
     - slow
     - -2.888
     - -472.7
     - +0.066
     - -0.611
   * - func, bist
     - typical
     - +1.224
     - 0
     - -0.035
     - +3.557
   * - func, bist
     - fast
     - +3.572
     - 0
     - -0.216
     - +6.019
   * - capture
     - slow, typical, fast
     - -2.888, +1.224, +3.572
     - -472.7, 0, 0
     - +0.066, -0.035, -0.216
     - -0.028, +4.140, +6.600
   * - shift
     - slow, typical, fast
     - +3.504, +6.436, +8.147
     - 0
     - -3.007, -1.943, -1.354
     - -0.028, +4.140, +6.600

Output hold at the carrier output ports also misses, by up to 0.072 ns at fast (29 of 88 endpoints), and 681 pins
are over their slew limit at slow, since this route stage did not yet repair slew on global-route parasitics. The
tie nets of r11 still carry the old names, so parasitics fail as in r10, and power and IR drop were again measured
on a copy with only those names changed:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power at typical
     - Of it, macros
     - Static drop
   * - 32K traffic
     - 31.75 mW
     - 6.37 mW
     - 0.56% (6.71 mV)
   * - Parallel BIST on all 14 macros
     - 47.58 mW
     - 30.86 mW
     - 0.45% (5.45 mV)

Of the other checks, design, size, structure, placement, bench, grid, equiv, crossings, corners, coverage,
constrained, exceptions, sdc, gatesim, macros, routing, rtl, lvs and goals pass. DRC fails on the same supply-bar
rules as r10 (TM1.b at 50 places, 128 TopMetal1 shapes off grid), since this checkout predates that fix, and record
fails because c49bdc0 holds no recorded figures. The netlist checks pass scan shift (16 chains of 310 to 311 flops,
5 lockup latches), the X check and TAP and BIST (20,487 cycles). Scan wiring is 6.98% of the routed signal wire.

ECO stage. The fixed ECO stage (extraction in a session of its own, diodes only) was started on r11's routed
database as a test: it inserted 1,004 diodes and 373 hold buffers, resized 707 cells and brought setup from -2.888
to -2.139 ns on extracted parasitics, and its detailed route passed the point where r10's had stopped on DRT-1010.
