Bangor-FB plan
==============

Bangor-FB is the OFDM frame builder of a DVB-T2 modulator for one RF channel. It writes each symbol's data cells
into one of two SRAM banks through the frequency interleaver, reads the other bank in carrier order, inserts pilots,
nulls and reserved tones, applies a gain and streams every FFT bin to the IFFT. It is built flat in IHP SG13G2 at
90 MHz with full scan, memory BIST on all 14 SRAMs and an IEEE 1149.1-style TAP. The level, the top module and the
sign-off configuration are all named ``bangor_fb``.

This document is the specification's plan: units, clocking, memories, floorplan and the budgets behind them. The
ports, registers and their behaviour are in :doc:`interface`, the rules taken from the standard in :doc:`frame`, and
the faults found in the plan in :doc:`design_review`.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input stage
     - ``bangor_input_stage``
     - two-entry skid buffer on the west port, flag checks, discard until a frame start, commits held back while a frame's first cell waits
   * - Symbol bookkeeping
     - ``bangor_bookkeeping``
     - frame position, data-cell count, bank descriptors, bank swap
   * - Interleaver address generators
     - ``bangor_interleaver`` (two)
     - the standard's PRBS, bit permutation and toggle bit, two steps a cycle, skipping addresses beyond the count
   * - Write path
     - ``bangor_write_path``
     - cell index to slot, macro and word, broadcast to the bank being filled
   * - Symbol memory
     - ``bangor_memory_port`` (twelve)
     - 2048x64 SRAM, read capture register, BIST checker and results
   * - Read path
     - ``bangor_read_path``
     - read address register, read-side interleaver, bank, macro and slot select
   * - Carrier sequencer
     - ``bangor_carrier_sequencer``
     - counts every FFT bin, classifies it, issues one read for each data carrier
   * - Pilot unit
     - ``bangor_pilot_unit``
     - reference sequence, scattered, continual, edge, P2 and frame-closing pilots with their boosts
   * - Position walkers
     - ``bangor_position_walker`` (two)
     - walk the continual-pilot and reserved-tone lists in the two position SRAMs
   * - Output stage
     - ``bangor_output_stage``
     - merge, gain, rounding and saturation
   * - Output alignment buffer
     - ``bangor_align_buffer``
     - ``ALIGN_DEPTH`` entries of 35 bits ahead of the east output register
   * - Register ring node
     - ``bangor_ring_node``, ``bangor_config_port``
     - ring protocol and registers, crossings to the core, position-table writes
   * - TAP
     - ``bangor_tap``
     - 1149.1 controller, instruction and data registers
   * - BIST controller
     - ``bangor_bist_controller``
     - March C- on all 14 macros in parallel

Memory map. A bank holds 6 x 2048 x 3 = 36,864 cells, enough for the largest symbol (27,404 cells, 32K extended
PP7). Cell c is stored in slot c div 12,288 (bits 19:0, 39:20 or 59:40 of the word), macro (c mod 12,288) div 2,048
and word c mod 2,048. The slot needs two comparisons and a subtraction, and the macro and word are bit fields of
the remainder. Every write is a single cell under the bit mask of its slot, so no write reads first, and every data
carrier reads one word.

Interleaver rate. Every cell count is above half the PRBS range, so of the two candidates of a toggle pair the one
with toggle 0 is always valid and the one with toggle 1 may be skipped. Taking both steps of a pair each cycle gives
one or two addresses a cycle, so neither side waits for addresses after the first few cycles of a symbol.

Read path. The IFFT sizes its buffering to this latency, which must be at most 8 cycles from the carrier counter to
the east output register without backpressure. The design uses all eight. The first layout (run r10) had the bank,
slot and macro selects in one cycle, and the gather then crossed the macro array with up to 4.3 ns of setup missing,
so each pair now registers its own selection next to its pins and the macro select takes the next cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - carrier counter and the pilot unit's look-ahead classification
   * - 1
     - cell address (word, macro select, slot, bank), driving the SRAM pins
   * - 2
     - SRAM clock edge; read data appears about 9.05 ns later at the slow corner
   * - 3
     - read capture register in each memory port, next to the macro's pins
   * - 4
     - pair cell: in each pair, the 128-to-64 bank select and the 3:1 slot select, registered next to its pins
   * - 5
     - gathered cell: 6:1 macro select
   * - 6
     - merge with pilot or null value, gain product
   * - 7
     - rounding and saturation
   * - 8
     - east output register, through the alignment buffer when it is not empty

SRAM read capture. The 2048x64 macro gives read data 9.05 ns after its clock at the slow corner and 3.35 ns at the
fast one. With a late derate of 5% the slow figure is 9.50 ns. The SRAM clock pins are fed from a branch of the core
tree that arrives about 0.5 ns before the register leaves, so the capture register has
11.111 + 0.5 - 0.333 - 9.50 - 0.15 = 1.63 ns for its setup time and the wire, which keeps it within about 200 um of
the macro's pins. The same early clock takes most of the macro's 0.85 to 1.05 ns input hold requirement off the
hold-fix budget. The bank select follows the capture register, in the next cycle.

Throughput. The carrier sequencer can issue one bin a cycle, so a 32K symbol (32,768 bins, nulls included) is read
in about 32,800 cycles and filled in at most 27,404. The sustained rate is therefore close to one carrier a cycle,
against the required one carrier every 6 cycles (15 Mcarriers/s at 90 MHz, above the 11.43 MHz sample rate of a 10 MHz
channel). The workload run of the bench measures it as ``cycles_per_carrier``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``tap_tck``
     - Held by case analysis
   * - ``func``
     - 11.111 ns
     - 40 ns
     - 100 ns
     - ``scan_en`` 0, test mode 0
   * - ``shift``
     - 50 ns
     - 50 ns, in phase with ``core_clk``
     - 100 ns
     - ``scan_en`` 1, test mode 1
   * - ``capture``
     - 11.111 ns
     - 40 ns
     - 100 ns
     - ``scan_en`` 0, test mode 1
   * - ``bist``
     - 11.111 ns
     - 40 ns
     - 100 ns
     - ``scan_en`` 0, test mode 0

The three clocks are asynchronous in every mode but shift. No generated, divided or virtual clock exists. Test mode is
decoded from the TAP's instruction register and reaches the core as a static signal, without a synchronizer, because
a synchronizer in the scan chains would lose it during shift. It changes only at Update-IR while the core is idle. In
test mode the reset synchronizers are bypassed, and every clock gate is opened by ``scan_en`` through its test-enable
pin.

Setup uncertainty is 3% of each period (0.333 ns for the core, 1.2 ns for the ring, 3.0 ns for TCK, 1.5 ns at 50 ns
in shift), hold uncertainty 50 ps, and derates 5% early and late on cells and nets. Timing is signed off at the slow
corner (1.08 V, 125 C) and the fast corner, with the typical corner for power.

Port budgets. The cell input leaves 11.111 - 4.4 - 0.333 = 6.38 ns for the input register's path, the carrier output
11.111 - 5.0 - 0.333 = 5.78 ns from the output register, counted from the mean clock arrival at the port registers.
The input and output registers therefore sit at the west and east edges. The TAP is timed against the ``tap_tck``
pin, because the chip wires it straight to its JTAG pins. With TDO launched on the rising edge, the block has
100 - 50 - 3.0 = 47 ns for the clock tree, clock-to-output and the wire. A falling-edge launch would leave about
-4.5 ns.

Crossings. Every crossing between the ring and the core is a four-phase handshake on levels whose idle state is the
reset state on both sides. The data registers of a crossing have no reset, so they stay stable while the other side
samples them. The other domain's reset reaches each side through a capture flip-flop and an ordinary two-stage
synchronizer and clears that side's half synchronously. Each crossing keeps a bound in the constraints
(``set_max_delay -ignore_clock_latency`` of one destination period, with the hold check removed). The registers that
drive an SRAM's enables, address or data through the port mux alone (the position writes) clear only on a clock edge,
because a reset is asserted at any time and an asynchronous clear could move those pins inside the macro's setup and
hold window.

Clock trees. The ``core_clk`` port sits in the middle of the south edge, and its registers spread over the whole
3.6 x 2.06 mm die, so the farthest lies about 1.8 mm east or west and 2 mm north of the root. No buffer can sit on a
macro, so the tree's branches cross the macro rows on Metal4 and Metal5 and its buffers stand in channel A, channel B
along the south edge and the two strips. The tree builder lays an H-tree of strength-16 buffers at most 800 um apart.
On Metal2 to Metal5 (about 0.43 ohm and 0.19 fF a micron) such a stage takes about 0.25 ns at the slow corner, mostly
the buffer's own delay, so the 3.8 mm to the far corner cost about 1.3 ns, and the leaf cluster of at most eight
registers another 0.15 ns. The same tree with buffers 200 um apart took twice as long, and its latency balancing put
1.5 ns of delay buffers at the root of the ungated registers (run r11, 4.2 ns mean arrival).

About three quarters of the core registers sit behind one of 82 clock gates, and a gate with its own two-level tree
adds 0.6 to 0.9 ns. The builder takes the gates as plain sinks. Each ungated leaf then gets a delay gate sized to its
lead (0.2 to 0.6 ns), each gate's tap is moved up the tree where a tap within 700 um arrives early enough, and the
macros are tapped about 0.5 ns ahead of the registers' mean. Registers that the builder hangs on a branch net, one
that also drives buffers or gates, would be clocked a level early, out of the delay gates' reach (five port registers
up to 0.78 ns early in run r16), so they move to a leaf buffer of their own first. Buffers that these moves leave
without a load are removed. That gives a mean register arrival of about 2.3 ns at
slow, with 90% of the registers within 2.0 to 2.5 ns, at placement. On the routed layout of run r16 sign-off
measured a mean of 2.77 ns at slow and at most 115 ps of clock slew at typical, but the registers spread over 2.4 ns,
which the placement estimates had put at 1.7 ns. ``ring_clk`` gets a chain of buffers at its root
until its registers arrive with the core registers, because in shift mode both clocks run in phase and ring flops feed
core flops. The trees carry no non-default rule, and their wires take the router's layers like any signal. Clock
slew stays under 150 ps because every sink more than 200 um from its driver gets a buffer of its own group.

Test
----

Scan. Every flip-flop of the core and ring domains is a scan flip-flop on one of 16 chains, balanced to within one
flip-flop. The TCK domain is not scanned, because it holds the SCAN instruction during shift and capture; the TAP
runs of the bench cover it. Flip-flops are replaced after synthesis and stitched in placement order after global
placement. Where a chain passes from one clock domain to the other, a lockup latch (``sg13g2_dllrq_1``) is inserted.
Scan wiring is held under 5% of the total signal wirelength. About 4,500 scan flip-flops give chains of about 280.

Clock gating. Clock gates are ``sg13g2_slgcp_1`` behind the ``bangor_clock_gate`` wrapper, with ``scan_en`` on the
test enable. They gate the alignment buffer entries, the read capture registers of idle macros, the BIST checkers
and result registers, the configuration copies and the pilot unit between symbols.

Memory BIST. March C- (10N operations) runs through the BIST ports of all 14 macros in parallel at 90 MHz. One address
counter steps over 2048 words, and a smaller macro is idle while the address is beyond its depth, so each march
element still visits each of its words once and in order. A run takes 10 x 2048 = 20,480 operations plus a few cycles
of start and pipeline, against the limit of 30,000 core cycles. The bench measures it as ``bist_cycles``.

Floorplan
---------

The three rows of symbol macros (each 784.48 x 626.7 um) and their two pin channels fix the height. Four macros side
by side are 3,138 um wide and three rows are 1,880 um tall. With channel A of about 80 um, channel B of about 70 um and
the edge margins the height is about 2.05 mm. The standard cells must fill 52% of the area left free by the macros,
their halos and keep-outs, and that fixes the width. The 14 macros cover 6.02 mm2. The planned 0.56 mm2 of cells at
placement, or about 0.67 mm2 after the clock tree and repair, gives about 3.6 x 2.05 mm, nearly 1.8 to 1. This is the
nearest a macro array comes to twice as wide as tall at that utilization, since two rows of six would be about 3 to 1.
The first floorplan is sized from the trial placement's cell area and the final one from the routed area.

The floorplan script derived the outline from the synthesized cell area, with scan flops, lockup latches and an
allowance of 10% for the buffers that repair adds after placement. For the frozen RTL it gave a die of
3596.64 x 2060.10 um (7.41 mm2), an east strip of 319.0 um and 52.0% of the free area (run r11), and that outline is
now fixed in the script and in the specification's limits. The changes made under the freeze (per-pair selects, the
BIST check stage in each port, the reset and scan enable trees) are held within the 52% target's tolerance, which
the floorplan check measures on the placed design. The middle row is mirrored, so it sits 0.06 um below its row
boundary to put its pin edge on a horizontal track.

.. code-block:: text

    north edge: supply taps, five per rail
   +--------+-----------+-----------+-----------+-----------+------------+
   |        | bank0 m0  | bank0 m1  | bank0 m2  | bank0 m3  |            |
   |        | R0        |           |           |           |            |
   | west   |== channel A: pins of 8 macros, memory ports ===| east strip |
   | strip  | bank1 m0  | bank1 m1  | bank1 m2  | bank1 m3  | position   |
   | input, | MX        |           |           |           | SRAMs,     |
   | book-  | bank0 m4  | bank1 m4  | bank0 m5  | bank1 m5  | sequencer, |
   | keeping| R0        |           |           |           | pilots,    |
   | write  |== channel B: pins of 4 macros, TAP, BIST ======| output,    |
   | side   |                                     ring node  | buffer     |
   +--------+------------------------------------------------+------------+
    south edge: scan ports spread, core clock, reset and TAP in the middle, ring at the east end, supply taps

Bank 0 and bank 1 macros that hold the same cells face each other across a channel or sit side by side on one, so
the 768-bit bank select splits into six local 128-to-64 selections near the pins and only 20 bits per pair travel
east. Writes are broadcast from the west strip as one 20-bit cell, a slot mask, an 11-bit word and the macro enables
of the bank. The macros block Metal1 to Metal4, so traffic crosses them on Metal5 and TopMetal1, shared with the
grid, and no repeater can sit over a macro. A 3 mm Metal5 route costs under 1 ns at this clock, so broadcast and
gather nets may cross. Signal routing stops at TopMetal1. TopMetal2 belongs to the chip. Macros lie on the
manufacturing grid in R0 or MX only.

The channels carry the memory ports and the traffic along the array, so they must not fill up with other logic.
Left alone, the placer spread half of the alignment buffer along channel B, and the clock tree and hold buffers then
covered 78% of it, which the detailed router could not finish (runs r07 and r08). During global placement a partial
blockage of 45% over channel B therefore holds its logic to the memory ports of pairs 4 and 5, and the alignment
buffer goes to the east strip. Channel B is then about 28% covered. We also tried wider channels and a blockage over
channel A, and each did worse (run r09).

Power
-----

One supply pair, VDD and VSS, with each SRAM's VDD and VDDARRAY on VDD. The grid has Metal1 follow-pin rails, Metal5
straps over the logic, a Metal5 macro grid crossing each SRAM's Metal4 supply pins, vertical TopMetal1 straps across
the block and TopMetal1 bars along the north and south edges that spread the taps. The chip's TopMetal2 grid feeds
each rail at five taps along the north edge and five along the south edge, and those ten pads per rail are the block's
supply pins.

Static IR drop must stay within 2% of the supply at 1.25 times the power of the worse of two workloads: continuous
32K traffic and parallel BIST on all macros. Static drop is proportional to current, so this is 2% / 1.25 = 1.6% at the
workload's own power, which is the specification's limit. Parallel BIST is expected to be the worse workload, with
about 14 x 14 mW of SRAM power plus logic, some 200 mW, against about 70 mW for traffic. The chip's own grid takes its
share of the 2% above the block's taps.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
   * - Input stage
     - 300
   * - Symbol bookkeeping
     - 2,500
   * - Interleaver address generators (2)
     - 1,200
   * - Write path and address mapping
     - 800
   * - Memory ports (14)
     - 6,500
   * - Read gather and carrier sequencer
     - 1,800
   * - Pilot unit
     - 3,500
   * - Reserved-tone unit
     - 400
   * - Output stage
     - 2,500
   * - Output alignment buffer, 32 entries
     - 3,000
   * - Register ring node, configuration and crossings
     - 3,000
   * - TAP and its data registers
     - 1,500
   * - BIST controller
     - 800
   * - Clock gates and synchronizers
     - 300
   * - Total
     - about 28,000

Sixteen alignment buffer entries are about 1,500 cells, so ``ALIGN_DEPTH`` (planned 32, legal 16 to 48) moves the
total by that much either way. It is the sizing parameter, and the count at first synthesis sets it.

The first synthesis, flat, gave 25,011 cells at 32 entries and 26,781 at 48, below the estimate of 30,000 even at the
largest legal depth, so the planned size is corrected to about 27,000 cells rather than padded. The units came out
smaller than planned where the plan counted generously (the control units, about 2,700 cells against 5,600, and the
symbol path, about 8,000 against 11,900) and larger in the alignment buffer (about 5,000 cells at 48 entries).

The outline is fixed at the RTL freeze, where the design filled 52% of the free area, and the utilization target is
52% +- 1 of it. The three fault mends under the freeze (see the README) added about 130 cells, and at 48 entries the
design then placed 53.42% of the free area (run r21). ``ALIGN_DEPTH`` is therefore 44: the design synthesizes to
26,967 cells, 24,236 without buffers and ties, and places 52.15% of the free area (run r23). The four entries from 48
to 44 take 579 cells and 12,000 um2 of cell area at synthesis. A synthesis at 42 entries gave 26,374 cells and
538,198 um2, about 51.3% with r23's placement buffering added, further from both the 52% and the cell estimate.

Verification
------------

The specification and a Python reference model (``model/``) come first. The model produces the carrier stream for a
configuration, the position tables and the input cells, and ``model/make_cases.py`` writes the bench's vectors into
``tests/cases/``. The self-checking top-level bench (``tb/``) is written from the specification and drives and reads
the ports only. Its runs are listed in :doc:`design_review` against the faults they cover, and one of them is the
sustained 32K workload that measures the throughput and gives the activity for power.
