r16: release 1.0
================

Run r16 is the release run of Bangor-FB 1.0, at commit 4287785. Its stages through detailed routing were run by run
r15b, on a side branch that removed the antenna step from the route stage (the same route script as commit 3524227,
whose flow inputs through routing equal 4287785's; they differ in documents and the ECO script only). ``make`` in a
clean checkout of 4287785 found those stages up to date by their content stamps. The final stage, the GDS and the
whole sign-off ran in that checkout, and the hand-off and three of the project's checks ran again from later
commits that change no flow input (see below):

.. code-block:: text

    make signoff FINAL_FROM=5_2_route SIGNOFF_ARGS=--record THREADS=10
    make handoff FINAL_FROM=5_2_route THREADS=10

The ECO stage did not run in the release: its detailed route had taken over an hour in run r12, and with the
unchanged cells locked it was still at 27,072 markers after its first pass on this route when the release had to
start. So the antenna diodes and the hold repair on extracted parasitics are missing from r16, and the release
shows what the route stage leaves.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 27,119 cells, 24,344 without buffers and ties
   * - Placement and scan
     - 52.27% of the free area in the frozen outline; 16 chains of 311 flops (4,976 scan flops); the floorplan
       check passes
   * - Clock stage (placement estimates)
     - core registers' mean arrival 2.30 ns at slow; 463 buffers for far sinks, 253 delay gates on ungated
       leaves, 6 buffers at the ``ring_clk`` root; setup +0.449 ns; shift-mode hold repair 57 buffers
   * - Global route
     - overflow 2 (Metal3 1, Metal5 1); setup -2.298 ns before repair, +0.050 after it, -0.710 ns (TNS -3.4 ns)
       after 246 hold buffers and the incremental route
   * - Detailed route
     - 0 markers in 34 minutes; 304 nets over the antenna ratio
   * - Final stage (the flow's extraction)
     - setup -5.912 ns (TNS -100.4 ns), hold -0.34 ns at fast

Sign-off
--------

``SIGNOFF FAIL``: 18 checks pass (design, size, structure, placement, bench, grid, equiv, crossings, corners,
coverage, macros, constrained, exceptions, sdc, gatesim, routing, lvs, goals). Six fail: slack and rtl on their own
figures, and power, IR drop, DRC and parasitics only because their pending rows had nothing left to hold, since
those checks now pass (the rows are removed after this run). Four are open: mutants, antenna, clocks, electrical.

.. list-table:: Worst slack of each mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, capture, bist
     - -5.912
     - -1.351
     - +1.642
     - -0.181
     - -0.283
     - -0.336
   * - shift
     - +3.340
     - +5.997
     - +7.492
     - -0.181
     - -0.283
     - -0.336

Recovery, removal and output hold pass at every corner. The worst setup path runs from ``bist_en_reg`` in the west
strip into the macros' ``A_MEN`` pins. Synthesis made the BIST gating of the 14 ports' functional memory enables
one shared term, and placement put its gates in the east and west strips, so the path crosses the die four times:

.. code-block:: text

    bist_en_reg            (71, 284)     west strip
    fanout20945            (2088, 42)    channel B
    wire22150              (2087, 1357)  channel A            1.72 ns
    _41445_ nor2           (3455, 968)   east strip           1.02 ns
    wire23271              (1695, 1410)  channel A            1.44 ns
    _41452_ inv_2          (93, 771)     west strip           2.75 ns
    fanout18546            (2044, 1372)  channel A            1.78 ns
    _41658_ a21oi_2        (2674, 53)    channel B            2.77 ns
    A_MEN of u_symbol_port_b0_m5                              -5.91 ns slack

At global route, repair had brought it to +0.05 ns. The worst hold paths are scan inputs into the alignment buffer's
scan flops in the east strip, where the scan ports now stand, and the ECO stage's hold repair would have covered
them.

.. list-table:: Other figures of the sign-off run
   :header-rows: 1

   * - Figure
     - r16
     - r11
   * - Clock slew at typical, worst register clock pin
     - 115 ps
     - 880 ps
   * - Core registers' mean clock arrival, slow (sign-off)
     - 2.767 ns
     - 4.475 ns
   * - Ring registers' mean clock arrival, slow
     - 2.632 ns
     - 1.060 ns
   * - Port registers more than 0.5 ns from the mean
     - 5 of 109 (worst 0.783 ns at slow)
     - none
   * - Pins over slew / capacitance, slow
     - 230 / 58
     - 681 / 169
   * - Nets over the antenna ratio
     - 304
     - 362
   * - DRC, LVS, router markers
     - clean, clean, 0
     - 178 shapes in the supply bars, clean, 0
   * - Power, 32K traffic / parallel BIST, typical
     - 32.28 / 48.45 mW
     - 31.75 / 47.58 mW
   * - Static IR drop, traffic / BIST
     - 0.68% (8.17 mV) / 0.50% (6.05 mV)
     - 0.56% / 0.45%
   * - Mutants, all / control
     - 25 of 30 / 20 of 20
     - 24 of 30 / 19 of 20

The netlist-to-RTL comparison fails: 97 registers of the final netlist have no partner in the RTL's elaboration,
and 822 registers' next states differ from there on. Synthesis ran with ``-nordff`` so that the committed
configuration's registers keep their names; it also keeps the queue and table registers that the RTL's own
elaboration merges into read ports. Gate simulation, equivalence and LVS pass.

Project's checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (placed database)
     - pass: 52.27% of the free area, frozen outline, 16 chains of 311 flops
   * - Scan shift, zero delay (flush, load, capture, unload)
     - pass; 3,721 of 4,976 captured values compared with the RTL and equal
   * - X after reset, zero delay
     - pass, 1,245 samples
   * - TAP and parallel BIST, zero delay
     - pass
   * - Scan wiring share (routed database)
     - 5.38% against 5% (enable tree 119.8 mm, branches 83.9 mm, links 23.5 mm, ports 1.7 mm); the 16 chains agree
       with the chain file
   * - Clock report (routed database, extracted, with the sign-off's derates)
     - see below

``make signoff`` ran the project's checks without ``-k``, so the scan wiring check's failure stopped the clock report
and the delayed netlist checks. Its chain comparison had also failed, because the clock tracer did not pass through
the delay gates on the ungated leaves. Both were fixed in commit e32426d, which changes no flow input, and the scan
wiring check, the clock report and the netlist checks with delays were run again from a clean checkout of e32426d
on the same build.

.. list-table:: Clock report of the routed database (``make clock-report``)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min / mean / max arrival, ns
     - Worst slew, ns
   * - core_clk
     - slow
     - 4,736
     - 1.705 / 2.906 / 4.080
     - 0.179
   * - core_clk
     - fast
     - 4,736
     - 0.755 / 1.279 / 1.985
     -
   * - ring_clk
     - slow
     - 241
     - 2.040 / 2.763 / 3.665
     - 0.081
   * - tap_tck
     - slow
     - 401
     - 0.830 / 1.930 / 2.255
     - 0.090

Register skew is the spread of that table: 2.37 ns for ``core_clk`` at slow, where placement estimates had given
about 1.7 ns with 90% of the registers within 0.5 ns. The SRAMs are clocked 0.07 to 0.96 ns ahead of the core
registers' mean; three of them (bank 0 and bank 1 macro 4, bank 1 macro 5) are less than 0.1 ns ahead. Ten clock
buffers (five leaf buffers and five far-sink buffers) were left with no load after the clock stage moved their
sinks; the SDF check lists them, and the clock stage should remove them.

Netlist checks with delays
--------------------------

The netlist checks with the final extraction's delays (``make sdf check-netlist-sdf``) ran from a clean checkout of
e32426d on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - X after reset
     - pass
     - pass
   * - Scan through the TAP's SCAN instruction: flush at 20 MHz, load, capture, unload, capture compared with the RTL
     - pass
     - fail: six of the 16 chains (1, 9, 11, 12, 13, 14) lose bits (48 to 53 of 96 observed bits wrong)
   * - TAP instructions and parallel BIST at 90 MHz, good memories
     - pass, 20,487 cycles
     - fail: every macro reports failures (8,192 in a symbol macro) and BIST_STATUS pass is 0
   * - BIST with a stuck bit in the pilot SRAM and an inverted column in a symbol macro
     - pass: each reports fail, its count and first failing word as the March C- model gives them
     - fail, as above

The fast-corner failures are the hold misses of the sign-off (-0.336 ns at fast), which the ECO stage would have
repaired. What was annotated and what ran zero-delay is as the scripts print it: every cell output's largest delay,
wire delays of 5 ps and more, negative hold times on data pins and the macros' clock-to-output, while shorter wires,
wires into macro pins and the macros' input timing ran zero-delay. Icarus makes no setup or hold check, so a
violation shows only as a wrong value.

Hand-off
--------

``make handoff`` ran from a clean checkout of 9ff8ad0 on this build (its manifest names that commit). The first
attempt, at 4287785, failed its chain-file and SPEF read-backs on the two faults fixed in e32426d and 9ff8ad0. Every
view was read back and passed:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - Read back by
   * - GDS
     - 58,204,270
     - KLayout
   * - LEF abstract
     - 29,333
     - OpenROAD
   * - Netlist, with supply pins
     - 6,530,845, 8,621,051
     - OpenSTA, Yosys
   * - Liberty, slow, typical, fast
     - 135,661, 135,663, 135,681
     - OpenROAD
   * - SPEF, slow, typical, fast
     - 47,226,232, 47,226,229, 47,226,232
     - OpenSTA, each in a session of its own
   * - SDC, func, shift, capture, bist
     - 73,160, 71,586, 73,166, 73,160
     - OpenSTA, with the netlist and the three SPEFs; each mode's slacks equal the writing session's
   * - Chain file
     - 265,560
     - the scan shift simulation of the netlist

ECO stage after the release
---------------------------

The ECO stage, with unchanged cells locked, was run alone on r15b's routed database at 4 threads once the release
had started. It added 1,124 diodes, 158 slew buffers and 405 hold buffers, resized 135 cells, routed 1,587 nets again
and reached 0 markers in 65 minutes. The flow's extraction of its result read setup -3.200 ns (TNS -254.7 ns),
hold -0.43 ns at fast and 51 nets over the antenna ratio. Its hold repair, made on the extraction before the
reroute, did not survive the reroute, so the stage needs another look (a second hold pass after the reroute) before
a release can use it.
