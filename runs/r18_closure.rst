r18: ECO repairs at the cause
=============================

Run r18 is the sign-off run of commit dc21df0. Every stage from the floorplan to detailed routing ran again in the
project's build folder, because commit 2ffa49a changed the flow library, which every stage's stamp reads; each
database through ``5_2_route`` came out bit for bit the same as run r17's (sha256 of the ``.odb`` files), at 8
threads for placement and the clock stage and 10 for routing. In a clean checkout of dc21df0 ``make`` found those
stages up to date by their content stamps and ran the two ECO rounds, the final stage, the GDS, the whole sign-off
and the project's netlist checks:

.. code-block:: text

    make build/bangor_fb/5_2_route.odb THREADS=8 ROUTE_THREADS=10     (in the project's checkout, at 2ffa49a's flow)
    make signoff SIGNOFF_ARGS=--record THREADS=10 ROUTE_THREADS=12     (clean checkout of dc21df0)

What changed since r17
----------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason (r17 figure)
   * - d22da55, d64153d
     - ECO round 1 buffers every input port; both rounds repair slew and capacitance at the cause on the
       extraction (a buffer on each SRAM pin over its limit, placed outside the macro; a stronger size; a size-8
       buffer next to a gate that has none; size-8 buffers next to groups of far loads of a size-16 driver); a
       size-16 repeater halfway to buffer loads more than 400 um away on clock leaf nets whose registers are over
       0.18 ns of slew at slow; a size-8 buffer next to each gate without a stronger size whose output is over
       0.8 ns of slew on a failing setup path; round 2 starts with a shift-mode hold repair in a session of its own
       (``flow/bangor_fb/eco_shift.tcl``); the stage lists new cells that legalizing moved more than 50 um
     - 36 input ports without a buffer; 46 slew and 2 capacitance pins at slow, 15 SRAM BIST address pins over
       0.38 ns at fast; clock slew 152.4 ps on 2 pins; setup -0.746 ns through ``o21ai_1``, ``xnor2_1`` and
       ``nor2_2`` gates on long wires; shift-mode hold -0.527 ns
   * - 9b8d6a0
     - the project's clock report leaves out antenna diodes and names the earliest, latest and worst-slew pins
     - r17's report took diodes for registers (0.322 ns earliest, 1.289 ns slew)
   * - dc21df0
     - round 2's antenna pass after its detailed route taken out again
     - it stopped at once with DRT-0352 (see below)

Attempts in this run that were stopped
--------------------------------------

- Repeaters every 1 mm in round 1 (``repair_design -max_wire_length 1000``, commit d22da55), meant for the long
  nets whose slew extraction finds twice the estimate's: 846 buffers in 577 nets, 457 of them placed over the SRAM
  array and moved up to 720 um by legalizing (HPWL +2%). The detailed route carried 4,812 mm of wire against r17's
  4,243 mm and still had 3,276 shorts and spacing faults on Metal4 and Metal5 after eight passes, where r17's round 1
  had 277. It was stopped, and d64153d takes the option out.
- An antenna pass after round 2's detailed route (repair_antennas, then detailed_route again): with 22 nets over
  the ratio it stopped at once with DRT-0352 (input route guides are congested). dc21df0 takes it out; since the
  change is in ``eco.tcl``, round 1 ran again, and its detailed route repeated the stopped run's pass by pass.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis through detailed route
     - the same databases as r17 (sha256 of ``5_2_route.odb`` equal): 27,401 cells, 52.98% placed, 16 chains of
       313 to 314, 0 router markers, 277 antenna nets; route stage 43 minutes at 10 threads
   * - ECO round 1 (extracted before: setup -1.260 ns, TNS -4.461 ns)
     - 991 diodes; 63 input port buffers; on placement estimates 102 buffers in 98 nets and 19 cells sized; on the
       extraction 44 SRAM pins buffered, 16 drivers sized up, 2 gates buffered; 6 repeaters on clock leaf nets; setup
       by sizing (13 cells, 12 pin swaps, +0.060 ns on the saved parasitics), no weak gate left on a failing path;
       hold -0.265 to +0.100 ns with 29 delay cells; 57 new cells moved more than 50 um by legalizing; 1,556 nets
       rerouted (23 clock nets) to 0 markers; 49 antenna nets; 29 minutes at 12 threads
   * - ECO round 2, shift-mode session (shift constraints, extraction of round 1)
     - hold -0.847 ns (327 endpoints) to -0.380 ns with 373 delay cells, then RSZ-0064 (not every endpoint within
       margin); the worst were core-to-core scan paths whose capturing leaf is late
   * - ECO round 2 (setup -2.792 ns, TNS -70.7 ns, on the saved extraction with the shift cells)
     - 144 diodes, none on clock nets; 10 SRAM pins buffered, 16 drivers sized up, 4 gates buffered, 13 groups of
       far loads buffered; setup by sizing -1.848 to +0.050 ns on the saved parasitics (38 cells, 22 pin swaps);
       hold -0.470 to +0.100 ns with 73 delay cells; 87 new cells moved more than 50 um by legalizing; 1,009 nets
       rerouted (1 clock net) to 0 markers; 22 antenna nets; 38 minutes at 12 threads
   * - Final stage (the flow's extraction)
     - setup -1.924 ns (TNS -4.995 ns) into ``result_i[0]``; hold +0.25 ns at slow, +0.02 ns at fast (flow
       constraints)

The saved parasitics that the rounds repair on give new nets no wire. Both rounds' setup figures after repair
(+0.06 and +0.05 ns) therefore missed what the delay cells and the legalized buffers cost once they were routed.

Sign-off
--------

``SIGNOFF OPEN`` at commit 61a1b72: every check that fails is on the pending list, so the design is not signed off.

- 24 checks pass: design, size, structure, placement, bench, grid, equiv, crossings, parasitics, corners, coverage,
  constrained, clocks, exceptions, sdc, macros, gatesim, power, routing, ir, rtl, lvs, drc and goals.
- Four are open: mutants, antenna, slack and electrical.

A first sign-off run at dc21df0 was stopped once it had reported slack and clocks. It would have failed, because
hold and clock slew now pass while their pending rows were still listed, and the command fails such a row.
Commit 61a1b72 takes those rows out and gives the others r18's figures.

.. list-table:: Figures (the sign-off command's unless stated)
   :header-rows: 1

   * - Item
     - r18
     - r17
   * - Setup, slow, func, capture and bist
     - -1.924 ns (16 endpoints, TNS -4.995 ns), ``product_i[9]`` into ``result_i[0]``
     - -0.746 ns (8 endpoints)
   * - Setup, typical and fast
     - +3.026 ns, +4.007 ns
     - pass
   * - Hold, every mode
     - pass: +0.248 ns at slow, +0.162 ns at typical, +0.021 ns at fast
     - shift: -0.527 ns at slow, -0.456 ns at fast
   * - Recovery and removal
     - +2.526 ns recovery at slow, +0.245 ns removal at fast
     - pass
   * - Clock slew at typical
     - 126.3 ps, pass
     - 152.4 ps on 2 pins
   * - Port registers' skew, core_clk, slow
     - 0.314 ns, pass
     - 0.313 ns
   * - Slew and capacitance
     - at slow: 95 and 3 pins (worst ``u_symbol_port_b1_m4.read_data[52]_reg/SCD`` 4.73 ns, ``hold27360/X``
       652 fF); at fast: 43 and 1
     - at slow: 46 and 2
   * - Port buffers
     - 4 output ports (``scan_out[3]``, ``[5]``, ``[7]``, ``[10]``) meet logic directly; every input is buffered
     - 36 input ports
   * - Antennas
     - 22 nets
     - 13 nets
   * - Power, typical, 32K traffic
     - 32.93 mW
     - 32.68 mW
   * - IR drop, traffic
     - 0.63% (VSS), 0.58% (VDD)
     - 0.63%, 0.57%
   * - DRC, LVS, routing
     - clean
     - clean
   * - Coverage
     - 99.9% lines, 99.4% branches
     - the same
   * - Mutants
     - 25 of 30 (bar 26), 20 of 20 in control
     - the same

The command's run on the parallel BIST workload (``--only power,ir -D workload=test=bist -D power_mode=bist``)
gives 48.61 mW (r17: 48.46 mW) and an IR drop of 0.40% on VSS and 0.49% on VDD (r17: the same).

Project checks
--------------

``make -k check-scan check-xprop check-tap-bist check-scan-wiring clock-report check-netlist-sdf THREADS=4`` ran in
the checkout on r18's final netlist:

- scan flush, load, capture and unload of 16 chains: pass at zero delay, with slow SDF and with fast SDF;
- X after reset (1,245 samples): pass at all three;
- TAP and BIST on good memories: pass at all three, BIST 20,487 cycles;
- BIST with faults in ``u_pilot_port`` and ``u_symbol_port_b1_m2``: pass with slow and fast SDF, with failure
  counts 2 and 10,240 and first failing words 777 and 0;
- scan wiring: 6.16% of the signal wirelength against 5%, which fails (r17: 5.67%);
- clock report, slow corner:
  - core_clk: 4,750 registers, 2.442 to 5.396 ns, mean 2.859 ns, worst slew 0.175 ns;
  - the latest core register is ``result_i[0]``;
  - ring_clk: mean 2.660 ns;
  - the SRAMs are 0.5 to 1.0 ns ahead of the core registers.

Weaknesses found and left
-------------------------

- The shift-mode session does not see the functional constraints. On core-to-core paths whose capturing clock is
  late, it adds delay cells that setup then misses: five of them on the path into ``result_i[0]``.
- The delay cells of the hold repairs are placed at their pins, and legalizing moves some of them 50 to 380 um. They
  then drive long wires that no later repair sees. This causes the worst slew and capacitance pins.
- The repairs on the saved extraction give new nets no wire. Both rounds therefore read setup as met before their
  reroute.
- Round 1 still puts diodes on clock nets. The branch net from channel A to channel B that clocks ``result_i[0]``
  is 2.4 mm long.
- The hand-off views of r18 were not built.
