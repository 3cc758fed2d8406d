r21: the mended RTL through placement and the clock stage; clock gate copies probed
====================================================================================

Run r21 lays out the RTL of commit b157fff, which mends three faults under the freeze (see the README's RTL freeze
table), with the flow of d3d7244 unchanged, at 8 threads and 12 for routing. It was started from synthesis on an
empty build folder. It reached the clock stage and the global route; no routed database and no sign-off came out of
it yet, so every sign-off figure in the README is still run r20's, on the RTL before the mend.

Two earlier starts were stopped on purpose: one on 2308e82 (the first part of the mend), after a bench test showed
the position walkers' read pins moving between clock edges at a core reset (mended in 0eb3eeb), and one on 0eb3eeb,
whose copies of the configuration for each waiting cell placed 54.38% of the free area (b157fff replaces them).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r21 (b157fff)
     - Before the mend (r17 to r20)
   * - Synthesis
     - 27,546 cells, 24,736 without buffers and ties
     - 27,415 and 24,630 for 6d3e4bb, synthesized here (27,401 in r17)
   * - Placement (floorplan check)
     - 53.42% of the free area (569,954 um2 of cells), outside 52% +- 1, listed as pending; 16 chains of 313 to 314,
       5,019 scan flops; setup +0.004 ns at slow on placement estimates
     - 52.98%, 5,018 scan flops
   * - Clock stage
     - core_clk registers' mean 3.021 ns after 8 tap rounds; 1,070 hold buffers for 1,148 endpoints, 25 more in
       the shift session; ideal-clock setup +0.160 ns
     - r17: mean 2.43 ns, 43 shift-mode hold buffers
   * - Global route
     - overflow 133 (Metal5 81, Metal3 42) after 30 rounds, 25 minutes; setup -2.031 ns at slow before repair; hold
       repair at 1,321 endpoints still running after an hour, when the run was stopped for the probe below
     - r17: overflow 4, setup -1.448 ns before repair

The CI run (``.ci/run``, clean clone of ed5df14, empty HOME, THREADS=4) placed the same design and read the same
53.42%.

Alignment-buffer clocks
-----------------------

``runs/r21_probes/gate_spread.py`` on r21's placement: the 35 registers of an alignment-buffer entry lie along the
whole of channel B, up to 3,517 um in x (entry 38) and 2,005 um of x and y span on average over the 48 entries
(r20: 1,367 um). ``runs/r21_probes/cts_clock_probe.tcl`` on r21's clock stage (placement estimates): core_clk
registers at 2.213 to 3.921 ns at slow, mean 3.036 ns, 496 registers more than 0.6 ns after the mean, every one of
them in the alignment buffer.

``runs/r21_probes/gate_clones.tcl`` gives each clock gate whose registers spread wider than 600 um a copy on the
same inputs for each further group of them, sorted by x, at the group's centre. On r21's placement, followed by the
flow's clock stage at 4 threads:

.. list-table::
   :header-rows: 1

   * - Clock stage figure
     - r21
     - with 90 gate copies
   * - core_clk registers at slow (min, mean, max)
     - 2.213, 3.036, 3.921 ns
     - 2.034, 2.386, 2.980 ns
   * - registers more than 0.6 ns after the mean
     - 496
     - 0
   * - hold buffers, functional and shift sessions
     - 1,070 and 25
     - 243 and 13
   * - setup on propagated clocks (probe)
     - -0.614 ns
     - +0.428 ns

The copies went into the clock stage and the run continued from there. Its global route read setup -2.147 ns
before repair (overflow as above), found 468 hold endpoints rather than 1,321, and then stopped: the legalization
after the repair could not place 11 of its wire buffers (``DPL-0036``, ``wire25110`` to ``wire25261``). Where those
buffers stood and why no site was found was not read before the session ended, so the copies are not in the flow;
the probe holds them. The flow was started again without them from the clock stage.

Tests of the mend
-----------------

Each test was seen to fail on the RTL before the mend (6d3e4bb) and passes on b157fff, in the bench's twelve runs:

- the west port's check of ``cell_in_ready`` (low with a cell offered only where the interface lists it) and the
  check that no cell of symbol s+2 is taken before symbol s is read, in every run: "cell 0 of symbol 2 taken before
  symbol 0 was read" and "cell_in_ready low for 388 cycles with cell 2 of symbol 2 offered" in ten runs;
- ``bank_swap`` with the output held: 1,118 cells taken against the 1,116 of symbols 0 and 1;
- ``commit_gain``: frame 1 came out at gain 3000 (bin 86 of symbol 17: -835 against -285); ``commit_length``: the
  frame-closing symbol of frame 1 lost and ``STATUS.flag_error`` set; a sweep of 12 gain commits against frame
  starts: 7 frames at the wrong gain;
- answered pilot and tone writes swept across a core reset (63 points each, 4.5 ns apart): 22 and 23 writes lost
  between 61 ns before and 38 ns after the answer;
- the position macros' pins against ``A_CLK``: "A_ADDR changed to 000 5.556 ns after the rising edge of A_CLK" in
  five runs, also on 2308e82 (the walkers' read pins).

Make test on b157fff: lock, design, bench (17 of 17; 1.000 cycles per carrier, BIST 20,487 cycles) and coverage
pass; mutants 25 of 30, open as before (the new mutant 7, ``symbol_taken`` stuck at 0, is caught). The read-path
latency of 8 cycles is held by the checker in the top in every bench run. The signoff command's gate simulation on
the synthesis netlist of 0eb3eeb passed all twelve bench runs; its last item needs the final database.

Not run or not read
-------------------

- Detailed routing, the ECO stage, the final stage and the whole sign-off of the mended RTL.
- The project's netlist checks with the position macros' pin check on a gate netlist: only the X check and the
  TAP and BIST run on the synthesis netlist (the TAP run's scan part fails there, as that netlist has no chains).
- The bench's weaknesses found while writing the new checks: once the output has held a bin, the unread-bank check
  allows 56 bins of lead; the 1K PP1 cases load derived continual-pilot tables, since the model holds the
  standard's tables for PP2 and PP7 only (the position-write sweep uses PP2 for that reason); the BIST port pins of
  the position macros are not checked against ``A_CLK``.
