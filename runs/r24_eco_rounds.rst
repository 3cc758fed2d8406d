r24: ECO rounds on r23's routed database, with the scan enable tree built again (not kept)
======================================================================================

Run r24 reruns the ECO stage of run r23 on r23's routed database (``5_2_clock``, RTL of commit eca5e7c; the stages up
to the clock ECO were not run again, their stamps unchanged) with the flow of commits 17fd4f5, 15d9708 and 196166e,
at 12 threads. Its aim was the items that r23 had missed by more than r20 did: setup at slow, antennas, capacitance,
the worst slew and the scan wiring. The flow changes were taken out again in commit a092e33, because the round-2
database that was signed off has an open net and misses more slew, capacitance and recovery items than r23. The
README's figures stay r23's. This record keeps what the run showed.

The scan check's capture miss of r23 is not part of this run: its cause was in the check, which commit a60b665
mends (see the end).

What the flow changed
---------------------

- A session before round 1 (``eco_scan.tcl``) took the routed scan enable tree down to its sinks and built it
  again with the scan stage's procedure, moved for this into ``scan_enable.tcl``. The scan stage itself wrote a
  database with the same sha256 after the move (8 threads). Cause: the clock stage's 88 gate copies join the enable
  net of the gate that they copy, so leaf nets came over the fanout limit across the die, and the repair before
  routing buffered them: in r23's ``5_4_eco`` the tree had 777 nets and 164.5 mm of routed wire, of which 48 nets and
  30.5 mm were driven by fanout buffers, where the scan stage had built 712 nets with 103.1 mm of half perimeter.
- Round 1's ``repair_design`` on placement estimates left alone the nets of paths near a setup miss on the
  extraction, and buffered with size 4 and up.
- Every round's hold repair left alone the nets of paths within 0.5 ns of a setup miss.
- A resized cell that legalizing took more than 30 um away got its size and place back.
- A third round on round 2's extraction.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start (commit)
     - Round 1
     - Extracted after round 1
     - Why it was stopped
   * - first (17fd4f5): nets of failing paths left out, size-1 buffers allowed
     - 807 nets left out; 104 buffers in 105 nets; setup sizing; 818 hold cells; 3,089 nets routed again, 0 markers;
       82 antenna nets; 2,699 s
     - -3.003 ns, TNS -71.5 ns: ``u_carrier_sequencer.stage_control[5][0]`` into ``u_output_stage.product_q[12]``
       through three size-1 fanout buffers of round 1 (1.09, 1.08 and 0.93 ns), a path that had passed
     - stopped in round 2's detailed route; the scan enable tree after round 1: 726 nets, 125.2 mm
   * - second (15d9708): nets within 1 ns left out, sizes 4 and up
     - 2,054 nets left out; 95 buffers in 102 nets
     - -2.384 ns, TNS -90.8 ns: ``u_read_path.capture_valid_reg`` into ``pair_cell_held[40]``, with round 1's hold
       cell ``hold25902`` (1.02 ns) on the register's output
     - stopped in round 2
   * - third (196166e): hold repair also leaves alone the nets within 0.5 ns
     - see below
     - -1.754 ns, TNS -58.2 ns
     - round 3 stopped with signal 11

Third start
-----------

- Scan enable tree: 5,047 sinks (the 4,879 scan flops and 168 clock gates with the copies), 760 buffers replaced by
  723 in 5 levels, 6 of them moved more than 50 um by legalizing.
- Round 1: 2,054 and 1,350 nets within 1 ns and 0.5 ns of a setup miss; 906 diodes; 62 input and 85 output port
  buffers; 95 buffers in 102 nets and 13 cells sized on placement estimates; 42 SRAM pins buffered, 14 drivers sized
  up, 4 drivers buffered; setup sizing from -2.361 to -0.480 ns on the saved parasitics (39 cells); hold at 1,472
  endpoints from -1.353 to +0.027 ns (RSZ-0064: short of the 0.1 ns margin), 813 delay cells; 7 resized cells given
  their size and place back; 3,079 nets routed again, 1,446 of them made again inside the incremental route; the
  detailed route ran its 64 passes and left 1 marker, a Metal5 short of ``net23622`` with VDD, which round 2's route
  cleared; 72 antenna nets; 3,370 s.
- Round 2: the shift session kept 1,244 nets and added 196 delay cells; 7 diodes off clock nets; 10 SRAM pins
  buffered, 18 drivers sized up, 2 drivers buffered; setup sizing from -1.429 to -0.351 ns on the saved parasitics
  (27 cells); hold at 3 endpoints; 12 resized cells given their size and place back; 557 nets routed again, 0
  markers; 13 antenna nets; 2,491 s.
- Round 3 stopped with signal 11 inside ``repair_antennas`` (``RepairAntennas::setDiodeLoc``, in
  ``dbInst::getBBox``) right after it found 13 antenna violations. Round 2's database holds 1,127 diodes named
  ``ANTENNA_1`` to ``ANTENNA_1134``, with gaps where round 2 took diodes off clock nets; a name that the repair makes
  from the count may then already be taken, so that the new instance is null. That reading was not verified.
- The final stage ran on ``5_4_eco`` (``FINAL_FROM=5_4_eco``, in a separate checkout at 196166e and a copy of the
  build folder): setup -1.025 ns at slow on the flow's extraction, 54 s.

Sign-off of the third start's ``5_4_eco``
-----------------------------------------

``signoff run signoff/bangor_fb.toml -j 8 --record`` in that checkout, with r23's pending rows. The figures below
are the command's (``runs/r24_signoff.csv`` is the record it wrote), against r23's:

``SIGNOFF FAIL``: 19 checks passed; failed routing, drc, lvs, parasitics, slack, clocks and electrical; open
mutants and antenna.

.. list-table::
   :header-rows: 1

   * - Item
     - r23
     - r24 (third start, ``5_4_eco``)
   * - Setup at slow, func, capture and bist
     - -1.100 ns, 137 endpoints, TNS -49.78 ns
     - -1.025 ns, 147 endpoints, TNS -32.9 ns (``read_cell[13]_reg`` into ``u_output_stage.product_q[12]``)
   * - Recovery at slow, shift and capture
     - pass
     - -0.021 ns, 2 endpoints (``core_rst_n`` into ``read_enable[11]_reg/RESET_B``)
   * - Hold
     - -0.008 ns at fast, 1 endpoint
     - pass (+0.033 ns at fast; the pending row then fails the clocks and slack groups as empty)
   * - Shift-mode port skew of ``core_clk`` at slow
     - 1.547 ns, 1 of 140 registers
     - pass (the pending row then fails as empty); port skew figure 1.325 ns
   * - Slew, slow, typical and fast
     - 61, 36 and 21 pins, worst 7.004 ns
     - 84, 66 and 28 pins, worst 6.284 ns (``hold25179/A``)
   * - Capacitance
     - 1 pin at slow (``fanout22079/X``, 1,325 fF)
     - 2 pins at slow and typical, 1 at fast (``read_cell[13]_reg/Q``, 786 fF at slow against 600 fF)
   * - Antennas
     - 21 nets, worst 510.87
     - 13 nets, worst 275.21 (Metal3)
   * - Routing, LVS, parasitics
     - clean
     - 1 open net (below), seen by all three; 1 TopMetal1 spacing fault (``net20769`` and ``net25030`` at 956.14,
       1338.00 um)
   * - DRC
     - clean (862 rules)
     - 1 ``TM1.b`` marker at the same place
   * - Power on traffic, IR drop
     - 33.59 mW, 0.64%
     - 33.55 mW, 0.64%
   * - Cell area
     - 696,628 um2
     - 694,402 um2

The project's checks on the same database and netlist: scan shift with the capture comparison of a60b665, X after
reset, and TAP and BIST pass with zero delay; the SDF step stops on the partial parasitics of the open net, so the
checks with slow and fast delays did not run. Scan wiring: 5.65% of the routed signal wire (r23: 6.55%; r20:
5.96%), the scan enable tree 726 nets and 125.1 mm, chain links 38.1 mm, scan branches 80.6 mm. Clock report:
``core_clk`` registers at 2.387, 2.908 and 4.932 ns at slow (r23: 2.400, 2.930 and 5.188 ns).

The open net
------------

``u_read_path.u_read_interleaver.queue[2][9]`` (the flop's ``Q``, ``_38243_/A`` and ``hold24516/A``) has a wire in
every database, but in ``5_4_eco`` it spans x = 271.68 to 279.36 um, where the driver pin lies at x = 289.0 um; in
``5_2_clock`` and ``5_3_eco`` it spans to 288.96 um. The three cells have the same masters and places in ``5_3_eco``
and ``5_4_eco``, so round 2 did not mark the net for rerouting, yet its wire changed. Round 2 also gave 12 resized
cells their size and place back after legalizing had moved them: their nets then look unchanged to the step that
removes wires, while the incremental global route saw the moves. Whether that step is the cause was not read.

Setup
-----

The worst path after round 2 runs from ``read_cell[13]_reg`` through ``_23991_`` (``nand2_2``, 2.70 ns) and
``_24995_`` (``xnor2_1``, 1.52 ns), two gates without a stronger size that each drive a long wire, into
``u_output_stage.product_q[12]``. Round 2's buffering of weak gates on failing paths found none, because on the
saved parasitics, where the new nets of the round have no wire, the path did not fail after sizing (-0.351 ns worst).
OpenSTA's ``read_spef`` drops every parasitic before it reads, so a net made after the read stays without wire even
when ``estimate_parasitics -placement`` ran before it (a probe on r23's ``5_2_clock``: a buffer put on ``net20244``
read 0 fF of wire, and the path -1.40 ns).

Not run or not read
-------------------

- The cause of the open net and of round 3's crash.
- Power and IR drop on parallel BIST, the netlist checks with slow and fast delays, the hand-off views.

The scan check's capture miss
-----------------------------

The capture comparison failed on r23's final netlist on 6 bits of ``u_pilot_unit.u_pilot_walker.queue[3]``. The
entry loads the port's read data plus ``first_bin``, which is decoded from the working copy's ``fft_size``. The
netlist keeps ``fft_size`` in flops named after the pilot unit's alias and the rest of ``symbol_config`` in flops of
its own, so the RTL deposit wrote one variable under two names, and the whole-variable write came second and set
``fft_size`` back to unknown; the RTL then decoded 32K against the netlist's 16K. Commit a60b665 writes every bit
into the variable's present value once all names are unknown. With it, ``make check-scan`` and the scan part of
``make check-netlist-sdf`` pass on r23's final netlist with zero delay and with the slow and fast delays, comparing
3,598 of 4,879 flops (3,528 before, every one of them still compared).
