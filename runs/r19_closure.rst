r19: clock branch repeaters, hold cells on their loads
=====================================================

Run r19 builds commit 8858f88 from synthesis to the GDS. The machine was new and its build folder empty, so every
stage ran again, at 8 threads for synthesis, placement and the clock stage and 12 for routing and the ECO rounds,
in a checkout of 8858f88:

.. code-block:: text

    make gds THREADS=8 ROUTE_THREADS=12

The routed database ``5_2_route`` read the same setup at the slow corner on its extraction as run r18's
(-1.260 ns, TNS -4.461 ns). r18's databases were not on this machine, so they could not be compared bit for bit.

ECO round 2's detailed route reached 0 violations in its fourteenth pass, after a long stall at 21, and the final
stage and the GDS followed. ``make signoff SIGNOFF_ARGS=--record THREADS=14`` then ran in the same checkout, moved
to commit e37d487, whose flow files are 8858f88's. It found every stage up to date by its content stamps.

Sign-off
--------

The sign-off command's checks as they came in, at 14 threads. Its verdict is **SIGNOFF FAIL**, because three checks
fail with no pending row:

- **parasitics**: 15 of 36,437 loaded nets have no or partial parasitics at each corner. The five that the command
  names are clock repeater nets (``clock_repeater_0_net``, ``_6_``, ``_14_``, ``_15_``, ``_24_``). The count is the
  same as that of the open nets below, so the other ten are probably those, but this was not checked. In ``5_2_clock`` itself, 7 of
  the 67 nets on the repeaters have no wire at all (probe on the database). The cause: ``clock_eco.tcl`` made the
  repeaters and their nets before it started the incremental global route. That route takes only the nets that
  change after it starts, and the repeaters that legalizing did not move gave their nets no such change. Every
  timing figure of this run therefore times those clock branches as ideal wires. **The setup figure below is not
  a fair one**, since the late branches that cost setup in r18 are among those nets.
- **routing**: 15 of 36,437 signal nets are open. Among them are the clock repeater nets, such as
  ``clock_repeater_24_net`` (``clock_far_81/A`` does not reach ``clock_far_80/A``), and at least two nets of hold
  delay cells: ``net27305`` (``hold27316/X`` does not reach ``_21742_/A``) and ``net27368`` (``hold27379/X`` does
  not reach ``_37580_/A``). The command names five and counts the rest. Why the hold cells' nets are open was not
  found in this run. The ECO rounds route every net of a new or moved cell again, and their detailed routes ended
  at 0 markers.
- **slack, hold in shift mode**: -0.210 ns at slow, -0.280 ns at typical and -0.264 ns at fast, from
  ``commit_request_reg/Q`` to ``_43640_/D`` (4 to 6 endpoints). The shift-mode session keeps its repair off the
  nets of functional paths with less than 0.5 ns of setup slack. These crossing paths were among them, and nothing
  repaired them afterwards. r18 passed hold in every mode. Correction (run r20): the cause was not the kept nets. The session read
  the shift constraints on top of the functional ones, whose hold false paths between the two clocks stayed in
  force, so its repair never saw these paths (``runs/r20_closure.rst``).

The rest, against the pending rows:

- setup at slow in func, capture and bist: -0.138 ns (2 endpoints, TNS -0.210 ns), ``u_output_stage.product_i[9]``
  into ``result_i[1]`` (r18: -1.924 ns), with the caveat above;
- electrical (open): 63 pins over their slew limit at slow, 17 at typical and 10 at fast, worst ``eco2_buffer_10/A``
  at 4.229 ns against 2.507 ns at slow (r18: 95 at slow);
- antenna (open): 14 nets (r18: 22), the worst ``net21028`` on Metal5 at a ratio of 785;
- passed: design, size, placement, structure, grid, bench, coverage, macros, corners, equiv, crossings, exceptions,
  constrained, clocks, sdc, gatesim, power and ir;
- the command's remaining checks (lvs, drc, levels, goals, mutants and the record) were still running when this
  record was written, so ``runs/signoff.csv`` still holds r18's figures. The parallel-BIST power and IR run and the project's netlist checks had not started.

Fix after this run
------------------

The commit after this record starts the clock ECO's incremental global route before any repeater is made. After the
detailed route, the stage now stops with an error if any net that it touched has no wire. The same test, run by a
probe on r19's ``5_2_clock``, lists the 7 unrouted repeater nets. The stage itself has not run since the change.

What changed since r18
----------------------

.. list-table::
   :header-rows: 1

   * - Change (commit 8858f88)
     - Reason (r18 figure)
   * - A stage ``5_2_clock`` (``flow/bangor_fb/clock_eco.tcl``) between the detailed route and the ECO rounds. On
       the extraction of ``5_2_route``, each clock net whose slowest input pin is over 0.4 ns of slew at slow gets
       a size-16 repeater at the centre of each group of two or more loads more than 600 um from its driver. The
       nets that it touches are routed again.
     - ``result_i[0]`` was clocked at 5.40 ns at slow, behind a 2.4 mm branch net (``clknet_6_11_0_core_clk``,
       1.28 ns of wire, 2.4 ns of slew at its far loads)
   * - Round 1 buffers every output port that logic drives.
     - 4 ``scan_out`` ports met their chain's last flop directly
   * - Each new hold delay cell moves onto the load pin nearest the centre of its loads before legalizing. A
       hold cell that legalizing still takes more than 50 um from a load gets a size-8 buffer at its output.
     - 95 pins over slew at slow, from delay cells that legalizing moved 50 to 380 um from their pins
   * - The shift-mode hold session first finds, under the functional constraints, the nets of paths with less
       than 0.5 ns of setup slack at slow, and keeps them from its repair (``set_dont_touch``).
     - five shift-mode delay cells on the path into ``result_i[0]``

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis through detailed route
     - 34,560 cells after global-route repair; setup at global route -0.531 ns (TNS -3.027 ns) after repair;
       0 router markers after 16 passes; 277 antenna nets; global route and repair 42 minutes, detailed route
       78 minutes at 12 threads
   * - Clock branch repeaters (``5_2_clock``; extracted before: setup -1.260 ns, TNS -4.461 ns)
     - 35 repeaters on 32 of 2,247 clock nets; 67 nets routed again to 0 markers; 274 antenna nets; 30 minutes
       at 12 threads
   * - ECO round 1 (extracted before: setup -1.287 ns, TNS -3.812 ns)
     - 827 diodes; 63 input and 85 output port buffers; on placement estimates 102 buffers in 98 nets and 19 cells
       sized; on the extraction 44 SRAM pins buffered, 15 drivers sized up, 2 gates buffered; 3 repeaters on clock
       leaf nets; setup by sizing (14 cells, 12 pin swaps); hold at 537 endpoints, with 537 new delay cells moved
       onto their loads; 85 new or resized cells moved more than 50 um by legalizing (most of them buffers of the
       repair on placement estimates, up to 425 um); 9 hold cells far from their loads buffered; 1,856 nets
       rerouted (18 clock nets) to 0 markers; 48 antenna nets; 64 minutes at 12 threads, with other runs on the
       machine
   * - ECO round 2, shift-mode session (shift constraints, extraction of round 1)
     - 998 nets kept from the repair, on 534 functional paths with less than 0.5 ns of setup slack at slow; hold
       at 79 endpoints (r18: 327), repaired with 82 delay cells (r18: 373) to within the 0.1 ns margin
   * - ECO round 2 (extracted before: setup -2.528 ns, TNS -61.182 ns)
     - 7 SRAM pins buffered, 20 drivers sized up, 20 groups of far loads buffered; setup by sizing (37 cells,
       15 pin swaps) to -0.145 ns on the saved parasitics, at ``read_enable[2]_reg/D``, with RSZ-0062 (unable to
       repair all); 4 weak gates on failing paths buffered; no hold miss under the flow's constraints; the 82
       shift-mode cells moved onto their loads, 2 of them buffered after legalizing; 355 nets rerouted (1 clock
       net). The detailed route went from 2,742 violations to 21 by its twelfth pass: 14 shorts on Metal5,
       4 on Metal4, 1 spacing fault on Metal5 and 2 on TopMetal1. It stayed there through the thirteenth pass. The
       fourteenth, on stubborn tiles, took 21 minutes and ended at 0. 14 antenna nets (r18: 22); 54 minutes at
       12 threads
   * - Final stage (the flow's extraction, flow constraints)
     - setup -0.138 ns at slow (TNS -0.210 ns, ``core_clk``); hold +0.31 ns at slow and +0.08 ns at fast; 64
       pins over their slew limit at slow (worst ``fanout26742/A``, 3.73 ns against 2.51 ns)

Experiments on this run's databases
-----------------------------------

These ran beside the flow, at 2 or 3 threads, with scripts kept outside the repository. None of them changed a
stage.

- **Clock wires, estimate against route.** For each of the 2,244 clock nets of ``4_cts``, the wire delay from the
  driver to the latest load on placement estimates was set against the same figure on the extraction of
  ``5_2_route``, at slow. The 179 nets whose loads span more than 600 um take 2.16 times their estimate on
  average. The worst is ``clknet_6_11_0_core_clk``: 1.280 ns routed against 0.277 ns estimated, over a 2,461 um
  box. Then come ``clknet_6_8_0`` (0.854 against 0.227 ns) and ``clknet_6_34_0`` (0.612 against 0.314 ns). Over
  all clock nets, the sum is 34.96 ns routed against 14.78 ns estimated. The clock stage balances on these
  estimates. The tree builder already avoided the macros ("4 blockages from hard placement blockages and placed
  macros will be used"). The long nets are level-6 nets that cross the SRAM array from channel A to channel B.
  Their routes detour, and a wire's delay grows with the square of its length.
- **Clock routing layers at global route.** ``4_cts`` was globally routed (10 rounds against overflow) and
  timed on global-route parasitics:

  - with clock nets on Metal2 to TopMetal1, as the flow routes them: core registers 1.808 to 3.151 ns, mean
    2.307 ns, 147 registers more than 0.6 ns after the median; setup -1.63 ns;
  - with clock nets on Metal4 to TopMetal1: 2.217 to 3.311 ns, mean 2.519 ns, 39 registers more than 0.6 ns
    after the median; setup -1.75 ns.

  The upper layers narrow the spread but delay the whole tree by 0.2 ns. TopMetal1 runs only north-south, so the
  long east-west branches stay on Metal5. The global route cannot judge these nets alone, because their detours
  come in the detailed route.
- **Repeater nets on the upper layers.** ``clock_eco.tcl`` ran with the clock nets that it reroutes limited to
  Metal5 to TopMetal1. Its detailed route stayed at 57 violations from the fourth pass through the seventh
  stubborn-tiles pass: 50 shorts on Metal5, 2 on Metal3, 2 on Metal4 and 3 spacing faults. It was stopped.

What the run shows
------------------

- **Setup at the start of round 2.** The worst path (-2.53 ns) runs from ``bist_clear_reg`` through four size-1
  fanout buffers and the ``nor2b_1`` gate ``_33752_`` into ``bist_first_fail_address[3]`` of
  ``u_symbol_port_b1_m3``. The gate takes 5.07 ns. Round 1 put a delay cell (``hold26832``, 1.97 ns) on one of
  the gate's two loads, at the core's west edge. The other load is 270 um away. Why the gate's wire takes 5 ns on
  the extraction was not found in this run. The launching register is clocked at 3.76 ns: ``clock_repeater_7``
  takes 1.30 ns and the delay gate ``clock_delay_246`` 0.76 ns. The repeater on branch net ``clknet_6_15_0``
  shortens the wire that its far loads see, but its input wire is still 2.3 mm of thin metal. Round 2's sizing
  brought the saved parasitics' figure to -0.145 ns, and the final stage reads -0.138 ns. Both figures time 7 to 15
  clock repeater nets that have no wire as ideal wires (see Sign-off).
- **Hold cells on their loads.** Round 1 added 537 delay cells. A count in the databases gives 1,153 hold cells in
  ``5_2_clock`` and 1,690 in ``5_3_eco``, none removed, all ``sg13g2_dlygate4sd3_1``, although the resizer's
  message reads "Inserted 54 hold buffers". Only 3 of them were moved more than 50 um by legalizing. The other 82 far moves of round 1 were the
  stage's own size-4 buffers at ports and SRAM pins (44, 51 to 132 um), input port buffers (22) and buffers of the
  repair on placement estimates (15, up to 425 um). Moving
  a hold cell onto its loads leaves the wire in front of it to its driver, which may be a weak gate.
- **Shift-mode session.** Keeping it off the nets of near-critical functional paths cut its work from 327
  endpoints and 373 cells (r18) to 79 endpoints and 82 cells. Whether shift-mode hold then closes at sign-off was
  not measured.
- **Round 2's detailed route.** It reached zero markers only in its fourteenth pass, after two passes at 21 faults
  on Metal4, Metal5 and TopMetal1, and took 54 minutes for 355 nets. r18's round 2 took 38 minutes for 1,009 nets.
  Where the faults were was not read.

Stage figures by probe
----------------------

On ``5_2_clock`` with the extraction ``5_3_eco_before``, every mode's constraints were timed at both corners with
OpenSTA, in one session (``read_spef -corner`` for each), at the flow's derates and uncertainty:

Correction (run r20): this probe read each mode's constraint file on top of the flow constraints that the session
had loaded first, and a file read on top of another adds to it. The figures below are therefore not those of each
mode alone; in shift mode, the flow constraints' hold false paths between ``ring_clk`` and ``core_clk`` stayed in
force (``runs/r20_closure.rst``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func, capture, bist
     - -1.287 ns (15 endpoints), ``read_enable[2]_reg/D``
     - -0.633 ns (37 endpoints)
     - -0.599 ns (203 endpoints), ``u_symbol_port_b0_m5.bist_first_fail_address[0]_reg/SCD``
   * - shift
     - +2.842 ns
     - -0.632 ns (37 endpoints)
     - -0.599 ns (203 endpoints)

These are the misses that ECO round 1 then repaired. 92 pins were over their slew or capacitance limit at slow
under the functional constraints.

Weaknesses found and left
-------------------------

- Moving each hold cell onto its loads leaves the long wire to the cell that drove it. Where that is a size-1 gate,
  setup can lose more than the move gains. The stage should buffer such a driver, or place the cell between driver
  and loads, and test both on a routed database.
- The clock stage still balances long branch nets on placement estimates. Routed, 179 of them take 2.16 times
  their estimate on average. The repeaters of ``5_2_clock`` shorten the far part of 32 of them, but their input
  wires stay long on thin metal. The fix belongs in the clock stage, and it reroutes the whole design.
- The lock and legalize block is written twice, in ``clock_eco.tcl`` and in ``eco.tcl``. Sharing it needs the flow
  library, whose change reruns every stage.
- Round 1 buffers 85 output ports. Every output that logic drives gets a buffer, not only the four ``scan_out``
  ports that r18's sign-off named.
- The shift session keeps its repair off nets with ``set_dont_touch``. Sign-off then found shift-mode hold misses
  on such nets (-0.264 ns at fast, from ``commit_request_reg``), which nothing repairs. A hold delay cell on a
  crossing path with setup margin in shift mode, or a repair in round 2 under every mode's constraints, is still
  to be chosen.
- The clock ECO left repeater nets unrouted, and its own log did not show it: it checked markers and antennas but
  not that every net had a wire. Its check now does.
