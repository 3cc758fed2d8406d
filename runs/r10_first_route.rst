r10: clock tree, routing and the ECO stage on the placement of r09
===================================================================

The placement of r09 (partial blockage over channel B, commit 75f1ce0) went through the clock stage, global and
detailed routing and the ECO stage with the committed scripts, at 8 threads and 12 for routing.

Clock tree. The stage took 121 s. The SRAM branch arrives 0.42 to 0.76 ns ahead of the mean register arrival
(4.641 ns at the slow corner), and the hold repair needed 459 buffers, against 1,242 in r06.

.. code-block:: text

   core_clk registers: 4560, mean arrival 4.641 ns at the slow corner
   u_symbol_port_b0_m4.g_sram.u_sram.u_macro     A_CLK 3.962 ns, 0.679 ns ahead
   u_pilot_port.g_sram.u_sram.u_macro            A_CLK 4.223 ns, 0.418 ns ahead
   [INFO RSZ-0032] Inserted 459 hold buffers.
   4_cts timing (slow): setup WNS 0.029 ns, TNS 0.000 ns

Global routing. We first routed the clock-tree database with a probe (``make probe-route``, ten extra rounds). The
kit's reductions (0.65 on Metal2, 0.5 on Metal3 and 0.15 above) left 719 overflows, and 0.4, 0.3 and 0.1 left 154, in
channel A (83), channel B (42) and at the macros' edges (29). The stage therefore uses 0.2, 0.15 and 0.05 with thirty
rounds, which left 20 overflows (Metal3 9, Metal5 11) in 14.5 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          267510        124413           46.51%             0 /  0 /  0
   Metal3          340630        195885           57.51%             1 /  0 /  9
   Metal4          320787         90904           28.34%             0 /  0 /  0
   Metal5         1317572        217369           16.50%             1 /  0 / 11
   TopMetal1       238406          9689            4.06%             0 /  0 /  0
   Total          2484905        638260           25.69%             2 /  0 / 20

Setup read -1.718 ns on global-route parasitics before repair and -0.831 ns after it and 57 hold buffers. Unlike
r08, the detailed router converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - r08 (channel B 78% full)
     - r10
   * - 0
     - 64,825
     - 53,149
   * - 1
     - 25,799
     - 19,318
   * - 2
     - 23,503, stopped
     - 17,960
   * - 3
     -
     - 1,717
   * - 5
     -
     - 613
   * - 9
     -
     - 207
   * - 14 to 17
     -
     - 77, 16, 6, 4
   * - 18
     -
     - 0

Detailed routing ended clean after 19 passes, in about 75 minutes at 12 threads. Its last markers, from pass 5 on,
lay along the top edge of the middle macro row: shorts of Metal4 and Metal5 wires with the macros' Metal4 supply
pins and the macro grid, where the mirrored row's pins face channel A. That row's pin edge sits 0.06 um off the
0.42 um horizontal tracks, because the macro is 626.7 um tall, while the two unmirrored rows have theirs on a track.

Extraction. The ECO stage extracts the routed layout before repair, and there setup read -4.259 ns (TNS -779.8 ns)
at the slow corner, against -0.831 ns on global-route parasitics:

.. code-block:: text

   5_3_eco_before timing (slow): setup WNS -4.259 ns, TNS -779.832 ns
   2.64   14.31 ^ _37936_/Y (sg13g2_o21ai_1)        780 um across channel B
   3.14   17.45 v _37937_/Y (sg13g2_nand2_2)        1,350 um from channel B to channel A
   1.60   19.05 ^ _37938_/Y (sg13g2_a221oi_1)
   0.00   19.67 v read_cell[11]_reg/D (sg13g2_sdfrbpq_1)

The nets of the read gather cross the macro array, and the estimate gave them a third of the capacitance that
extraction finds (0.08 against 0.23 pF for the 780 um net). A fit of per-layer resistance and capacitance over the
4,057 routed nets of 200 um or more (``scripts/correlate_rc.py``) showed why: the platform's estimate gives Metal5,
which carries 1.4 m of the 3.1 m of wire, half the capacitance that extraction finds.

.. code-block:: text

   set_layer_rc -layer Metal3 -resistance 4.39277E-01 -capacitance 2.46454E-04   (platform 1.83E-04)
   set_layer_rc -layer Metal5 -resistance 4.18915E-01 -capacitance 1.83392E-04   (platform 8.57E-05)

The ECO stage can only resize there, since no buffer can stand over the macros, and it brought setup to -2.740 ns
with 599 resized cells. The fitted values now stand in ``flow/lib/wire_rc.tcl`` for every estimate from placement
on, so that repair before routing sees these nets as they will be. Run r11 repeats the flow with them and with the
mirrored row's pin edge moved onto a track.

ECO and final stage. The ECO stage's detailed route then stopped on 53 diagonal wire segments (DRT-1010), also with
jumper insertion turned off: extraction drops the router's patches from the wires it reads, in the same session. The
routed database therefore went to the final stage without the ECO stage (``make gds FINAL_FROM=5_2_route`` on a
checkout of ff51a42), and the ECO stage now reads parasitics that a session of its own extracted.

Sign-off. The whole command ran on that layout (``signoff run signoff/bangor_fb.toml --record``, 39 minutes at 8
jobs), followed by power and IR drop on parallel BIST and the project's netlist checks:

.. code-block:: text

   PASS design size structure placement bench grid crossings equiv corners coverage constrained exceptions
        sdc macros gatesim routing lvs rtl goals
   FAIL antenna      369 nets break an antenna rule
   FAIL parasitics   27 of 34996 loaded nets have no or partial parasitics: scan_out[0]_tie_949_net ...
   FAIL electrical   slew/func/slow: 774 pins over; capacitance/func/slow: 168 pins over
   FAIL slack        67 of 84 items passed
   FAIL clocks       slew/func/typ: 546.08 ps (at most 150), 244 of 5230 pins over
   FAIL drc          TM1.b 49, topmetal1_drw_Offgrid 64, topmetal1_pin_Offgrid 64
   ERROR power, ir   the parasitics do not fit the layout (instance scan_out\[0\]_tie_949:L_LO not found)
   OPEN mutants      24 of 30 caught

.. list-table:: Worst slack of each mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Worst hold
     - Recovery
   * - func, bist
     - slow
     - -4.259
     - -774.0
     - -0.031
     - -0.711
   * - func, bist
     - typical
     - +1.419
     - 0
     - -0.005
     - +3.700
   * - func, bist
     - fast
     - +3.689
     - 0
     - -0.101
     - +6.174
   * - capture
     - slow, typical, fast
     - -4.259, +1.419, +3.689
     - -774.0, 0, 0
     - -0.031, -0.005, -0.101
     - +2.088, +5.661, +7.690
   * - shift
     - slow, typical, fast
     - +4.207, +7.115, +8.715
     - 0
     - -3.106, -2.024, -1.444
     - +2.088, +5.661, +7.690

The shift-mode hold misses are on 102 functional D pins and one clock-gate enable of ``core_clk`` flops fed from
``ring_clk`` flops. The ``core_clk`` tree arrives about 5.1 ns after its port, 3.8 ns after the ``ring_clk`` tree,
partly through 15 delay buffers that the tree builder put at its root. No scan input misses.

Power and IR drop were measured on a copy of the final database in which only the 27 tie instances and nets were
renamed (``-D stage=6_final_named``), since the run itself could not read their parasitics:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power at typical
     - Of it, macros
     - Static drop
   * - 32K traffic
     - 30.63 mW
     - 6.37 mW
     - 0.50% (5.98 mV)
   * - Parallel BIST on all 14 macros
     - 46.34 mW
     - 30.86 mW
     - 0.39% (4.66 mV)

Parallel BIST draws more power, but 32K traffic gives the larger drop, both well within 1.6%. The project's netlist
checks on the final netlist passed scan shift (16 chains, 96 bits at each output), the X check (1,245 samples), and
TAP and BIST (IDCODE, BYPASS, SCAN, 20,487 BIST cycles, all 364 result bits zero). The scan wiring check failed:
6.71% of 4,672 mm of routed signal wire, against 5%.

Not run: the ECO stage's repairs, the strict antenna deck, and the hand-off views. ``runs/signoff.csv`` holds this
run's recorded figures, as written by ``--record``.
