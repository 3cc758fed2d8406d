r23: the mended RTL at 44 alignment-buffer entries, from synthesis to sign-off
============================================================================

Run r23 lays out the RTL of commit eca5e7c: the three fault mends of b157fff with ``ALIGN_DEPTH`` at 44 entries
rather than 48, with the flow of commit 4beffac (clock gate copies by position, the wider legalizing window after
the global-route repair), at 8 threads and 12 for routing. It started from synthesis on an empty build folder.

Depth
-----

At 48 entries the mended RTL placed 53.42% of the free area (run r21), outside the floorplan check's 52% +- 1.
Synthesis only, in the flow's settings:

.. list-table::
   :header-rows: 1

   * - ``ALIGN_DEPTH``
     - cells (without buffers and ties)
     - cell area at synthesis
     - placed utilization (floorplan check)
   * - 48 (b157fff, runs r21, r22 and this run's first start)
     - 27,546 (24,736)
     - 560,548 um2
     - 53.42%
   * - 44 (eca5e7c, this run)
     - 26,967 (24,236)
     - 548,551 um2
     - 52.15% (556,453 um2 of cells)
   * - 42 (synthesis only, stopped)
     - 26,374 (23,701)
     - 538,198 um2
     - not placed; about 51.3% with this run's placement buffering added

The flow's cell counts include the 14 macros; the sign-off command counts 26,953 standard cells at synthesis
(24,222 without buffers and ties) for eca5e7c.

``make test`` on eca5e7c: lock, design, bench 17 of 17 (1.000 cycles per carrier, BIST 20,487 cycles; the read-path
latency of 8 is held by the top's checker in every run), coverage (99.9% of lines, 99.4% of branches) pass;
mutants 25 of 30, open as before; ``make mutant-equiv`` 5 of 5. ``make early`` on this run's placement: 4 checks
pass (sdc, exceptions and the rest of the early groups), placement not applicable.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r23 (eca5e7c, flow of 4beffac)
     - r22 (b157fff, 48 entries, same flow)
   * - Placement
     - 52.15% of the free area; 16 chains of 304 to 305, 4,879 scan flops, 1 lockup latch; setup +0.054 ns at slow
       on placement estimates
     - r21's: 53.42%, 5,019 scan flops
   * - Clock stage
     - 88 gate copies; core_clk registers at 2.033, 2.335 and 2.782 ns at slow (min, mean, max), none more than
       0.6 ns after the mean (``runs/r21_probes/cts_clock_probe.tcl``; at fast 0.781, 0.930 and 1.146 ns); 215 hold
       buffers, 6 more in the shift session; setup +0.603 ns at slow (ideal clocks); 141 s
     - 90 copies; 2.034, 2.386 and 2.980 ns; 243 and 13 hold buffers
   * - Global route
     - overflow 15 (Metal3 3, Metal5 12) after 30 rounds, 7 minutes; setup -1.294 ns (TNS -44.9 ns) at slow
       before repair; 338 buffers on 427 nets for 327 slew and 162 capacitance misses; setup repaired to -0.251 ns
       (TNS -0.634 ns) at 120 endpoints; hold at 660 endpoints (worst -0.327 ns) repaired to +0.076 ns, short of
       the 0.1 ns margin (RSZ-0064); legalizing moved 21 cells more than 100 um, wire buffers placed over the
       SRAMs, at most 305 um; after the stage hold +0.29 ns at slow and +0.04 ns at fast; 1,284 s in all
     - overflow 118; setup -2.147 ns before repair and -0.314 ns after; hold at 468 endpoints; 54 cells moved more
       than 100 um, up to 654 um; 3,800 s
   * - Detailed route
     - markers after each pass: 46,279, 16,215, 14,821, 1,078, 411, 286, 196, 109, 70, 36, 12, 5, 5, 0 (14
       passes), 20 minutes at 12 threads; 320 nets over the antenna ratio before the ECO stages' diodes; 1,274 s
       with the checks and the save
     - 119 markers after 15 passes, stopped in pass 16 after about four hours
   * - Clock ECO (extracted before: setup -1.498 ns, TNS -41.3 ns, at slow)
     - 22 repeaters on 22 of 2,051 clock nets; 44 nets routed again, 0 markers after 12 passes; 316 nets over the
       antenna ratio (round 1 repairs them); 859 s
     - not reached
   * - ECO round 1 (extracted before: setup -1.299 ns, TNS -87.6 ns, at slow)
     - 961 diodes; 62 input and 85 output port buffers; on placement estimates 131 buffers in 115 nets and 17
       cells sized (51 slew, 47 fanout and 18 capacitance misses); 42 SRAM pins buffered, 14 drivers sized up, 4
       drivers buffered; setup by sizing (30 cells, 12 pin swaps) to -0.480 ns on the saved parasitics; hold at
       802 endpoints, with 815 new delay cells (the resizer's message reads 71) moved onto their loads; 45 hold
       cells far from their loads buffered; 2,401 nets routed again (11 clock nets), all with guides; 0 router
       markers after 34 passes; 75 antenna nets; 2,737 s
     - not reached
   * - ECO round 2, shift-mode sessions (extraction of round 1)
     - 1,333 nets kept from the repair, on 1,070 functional paths with less than 0.5 ns of setup slack at slow;
       hold at 289 endpoints, repaired with 271 delay cells
     - not reached
   * - ECO round 2 (extracted before: setup -2.856 ns, TNS -124.3 ns, at slow)
     - 174 diodes; 9 SRAM pins buffered, 15 drivers sized up, 2 drivers buffered, 2 groups of far loads buffered;
       setup by sizing (44 cells, 18 pin swaps) to -0.453 ns on the saved parasitics, with RSZ-0062; 1 gate on a
       failing path buffered; hold at 44 endpoints, 308 new delay cells (message: 37); 4 hold cells far from their
       loads buffered; 780 nets routed again (1 clock net), 30 of them made again, none without a guide; 0 router
       markers after 21 passes; 21 antenna nets; 2,740 s
     - not reached
   * - Final stage (the flow's extraction, flow constraints)
     - setup -1.100 ns at slow (TNS -49.8 ns); 49 s
     - not reached

Sign-off
--------

``signoff run signoff/bangor_fb.toml -j 14 --record`` on ``6_final`` with the pending rows keyed to the items that
fail (see below): ``SIGNOFF OPEN``, 24 checks passed (LVS, DRC with 862 rules, routing, gate simulation,
equivalence, the netlist against the RTL, power 33.59 mW and IR drop 0.64% among them), about 28 minutes at 14
cores. The failing items, each under its row:

- slack: ``setup/func``, ``setup/capture`` and ``setup/bist`` at slow, -1.100 ns on 137 endpoints (TNS -49.78 ns),
  ``u_read_path.capture_valid_reg`` into ``u_read_path.pair_cell_held[71]_reg``; shift and the typical and fast
  corners pass; ``hold/*/fast_1p32V_m40C``, -0.008 ns on one endpoint in every mode, ``bist_address[1]_reg`` into
  ``A_BIST_ADDR[1]`` of ``b1_m4``;
- clocks: ``port_skew/shift/slow_1p08V_125C/core_clk``, 1.547 ns against 1.5 ns, 1 of 140 port registers;
- electrical: ``slew`` in every mode and corner (61, 36 and 21 pins at slow, typical and fast; worst
  ``ANTENNA_626/A`` 7.004 ns at slow, on ``net22079``, 5,936 um of wire from ``fanout22079``, size 4, for two
  loads); ``capacitance`` at slow in every mode (``fanout22079/X``, 1,325 fF against 1,200 fF);
- antenna: 21 nets, worst ``bist_data_one`` on Metal5 at 510.87 against 200;
- mutants: 25 of 30 against 26.

The run before it, ``--only slack,clocks,electrical,routing,antenna`` with r20's rows, failed only on the routing
row, under which nothing failed any more; the back-end deck of a separate ``--only drc`` run (stopped once that deck
had finished) found no ``TM1.b`` marker, and the whole run's DRC passes, so both rows left ``signoff/pending``.

Power and IR drop on parallel BIST (``--only power,ir -D workload=test=bist -D power_mode=bist``): 49.38 mW at
typical, IR drop 0.38% (VSS) and 0.53% (VDD), pass.

The project's checks on the final database and netlist:

- ``make check-scan``: flush, load, capture and unload pass, but the capture comparison with the RTL fails on 6
  bits of ``u_pilot_unit.u_pilot_walker.queue[3]``, the queue entry that loads the pilot SRAM's read data; the same
  in ``make check-netlist-sdf`` with the slow and fast delays. Listed as ``scan_capture``; the cause is not found.
- ``make check-xprop`` and ``make check-tap-bist`` pass with zero delay, and with the slow and fast delays in
  ``make check-netlist-sdf`` (BIST 20,487 cycles, and the expected failures with faults in two macros).
- ``make check-scan-wiring`` on ``5_4_eco``: 6.55% of the routed signal wire against 5%, the scan enable tree 777
  nets and 164.5 mm.
- ``make clock-report``: core_clk registers at 2.400, 2.930 and 5.188 ns at slow (min, mean, max), the latest
  ``u_read_path.g_pair[5].pair_slot[0]_reg``.

Wire buffers over the macros
----------------------------

``runs/r23_probes/macro_buffers.tcl`` repeats the global-route stage's global route and ``repair_design`` on a
clock-stage database and lists each new cell that stands inside a macro's outline, with its nets' pins. It ran on the
48-entry clock stage of this run's first start (the same database as r22's, 3 threads): 401 new cells, 50 of them
over a macro, 34 of those over ``b0_m0`` in the north-west corner, some on the core's top edge. Their nets join the
west strip to channel A (for example ``wire25223``: one pin at (40.8, 861.8) um, the other at (1700.2, 1375.9) um,
the buffer at (591.4, 2003.4) um), so the repair buffers them along a global route that passes over the north-west
SRAM rather than along the channel. Legalizing then takes each one to the nearest free row. In r23 the same
happens to 21 cells, at most 305 um. Nothing in the flow changed for it.

Why r22's detailed route kept markers in channel A for four hours and r23's cleared in 20 minutes was not read. The
differences are the depth (about 12,000 um2 less of cells, most of them in channel B), the placement it gives, and
with it the global route's overflow (15 against 118) and the far moves (21 against 54).

Not run or not read
-------------------

- The hand-off views and folder (``make views``, ``make handoff``) of r23.
- Why the one shift-mode port register and the read path's ``pair_slot`` register are late, and the cause of the
  scan check's capture miss.
