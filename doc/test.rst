Production test
===============

Bangor-FB is tested through full scan on 16 chains and a memory BIST that runs March C- on all 14 SRAMs at the core
clock. Both are reached through an IEEE 1149.1-style TAP, which the chip wires straight to its JTAG pins, and the
scan ports, which the chip brings out to tester pins. This page gives what a tester program needs: the TAP and its
registers, the chains and the scan procedure, and the BIST procedure with the results of a good and a failing
device. Figures are marked with their run: the chain table comes from run r17, the run of release 1.1, and the
failing-macro example from run r11, the frozen RTL before the BIST check stage moved into the ports.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use in test
   * - ``tap_tck``
     - in
     - TAP clock, at most 10 MHz
   * - ``tap_tms``, ``tap_tdi``
     - in
     - TAP mode select and data in, sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - TAP data out and its enable, launched on the rising edge of ``tap_tck``
   * - ``tap_trst_n``
     - in
     - TAP reset, active low
   * - ``scan_en``
     - in
     - high while the chains shift, low for capture and in every other mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - one input and one output for each chain, chain n on bit n
   * - ``core_clk``, ``ring_clk``
     - in
     - shift clock (both), capture clocks, and the core clock of BIST
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - drive the flip-flops of their domain directly while the SCAN instruction is current

TAP
---

The controller follows the 16-state machine of IEEE 1149.1 and samples ``tap_tms`` and ``tap_tdi`` on the rising
edge of ``tap_tck``. It departs from the standard in one point: ``tap_tdo`` and ``tap_tdo_en`` are launched on the
rising edge of ``tap_tck``, not the falling edge. A tester that strobes ``tap_tdo`` at the rising edge, as usual, sees
the standard bit sequence. ``tap_tdo_en`` is high while the controller is in Shift-IR or Shift-DR.

.. list-table:: TAP timing at the block's pins, against the rising edge of ``tap_tck``
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``tap_tms``, ``tap_tdi``
     - stable from 50 ns after a rising edge until that edge's successor (the tester may change them at the falling
       edge)
   * - ``tap_tdo``, ``tap_tdo_en``
     - valid from 50 ns after a rising edge until after the next rising edge, where the tester strobes them

**Reset.** ``tap_trst_n`` resets the TAP asynchronously, drives ``tap_tdo`` and ``tap_tdo_en`` low and is released
through a two-stage synchronizer on ``tap_tck``. The TAP leaves reset on the second or third rising edge after the
release, so the tester keeps ``tap_tms`` high for at least three rising edges before it leaves Test-Logic-Reset.
Five rising edges with ``tap_tms`` high also reach Test-Logic-Reset. From the first rising edge of ``tap_tck`` in
Test-Logic-Reset, IDCODE is the current instruction, test mode is clear and the BIST run request is clear, which aborts
a running BIST. Neither reset touches
the core or the ring.

**Instruction register.** The instruction register is 4 bits long and captures 0b0001 in Capture-IR. Codes that are
not listed below select BYPASS.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length (bits)
   * - 0b0001
     - IDCODE (current after reset)
     - identification
     - 32
   * - 0b0010
     - SCAN
     - bypass. Sets test mode while it is the current instruction.
     - 1
   * - 0b0011
     - BIST_CONTROL
     - BIST start and abort, applied at Update-DR
     - 2
   * - 0b0100
     - BIST_STATUS
     - BIST state and cycle count, captured at Capture-DR
     - 20
   * - 0b0101
     - BIST_RESULT
     - results of all 14 macros, captured at Capture-DR
     - 364
   * - 0b1111 and all other codes
     - BYPASS
     - bypass, captures 0
     - 1

**Bit order.** Every register, the instruction register included, shifts toward bit 0. Bit 0 is the first bit to
appear on ``tap_tdo``, and ``tap_tdi`` enters at the top bit, so the first bit shifted in ends in bit 0 once the whole
length has been shifted. A value is therefore shifted in and out least significant bit first. To load SCAN, for
example, the tester shifts 0, 1, 0, 0 in Shift-IR, with ``tap_tms`` high on the last bit.

**IDCODE.** The identification is set by the ``IDCODE`` parameter of ``bangor_fb``. Its default is 0x1B2F0001:

.. list-table:: IDCODE fields of the default value
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xB2F0
   * - 11:1
     - manufacturer identity
     - 0x000, to be set by the chip
   * - 0
     - fixed 1
     - 1

.. list-table:: BIST_CONTROL
   :header-rows: 1

   * - Bit
     - Written at Update-DR
     - Captured at Capture-DR
   * - 0
     - 1 with bit 1 clear: start (sets the run request)
     - the run request
   * - 1
     - 1: abort (clears the run request)
     - 0

A start is taken on the rising edge of the run request as the core sees it, and a falling edge during a run aborts
it. Writing 0b00 changes nothing. A second start therefore needs an abort (0b10) and then a start (0b01).

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``busy``
     - a run is in progress (read through a synchronizer at every capture)
   * - 1
     - ``done``
     - a run has ended, completed or aborted, since the last start
   * - 2
     - ``pass``
     - done, not aborted, and no macro failed
   * - 3
     - ``aborted``
     - the last run was aborted
   * - 19:4
     - ``cycles``
     - core cycles of the last run from start to done, saturating at 65,535

At the end of a run one capture may read ``busy`` and ``done`` both 0.

Bits 19:1 of BIST_STATUS and all of BIST_RESULT read 0 from a start until the TAP has seen the synchronized done flag
of that run. After that they hold the run's results until the next start or core reset, and may be read any number
of times.

.. list-table:: BIST_RESULT, 26 bits for macro m (0 to 13) at bits 26m+25 to 26m
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 26m
     - fail
     - at least one read of the macro returned a wrong word
   * - 26m+14 to 26m+1
     - failure count
     - wrong reads, one for each read with any wrong bit, saturating at 16,383
   * - 26m+25 to 26m+15
     - first failing address
     - word address of the first wrong read, 0 when the macro passed

.. list-table:: Macro numbers
   :header-rows: 1

   * - m
     - Instance
     - Words
     - BIST_RESULT bits
   * - 0 to 5
     - ``u_symbol_port_b0_m0`` to ``u_symbol_port_b0_m5`` (bank 0)
     - 2048
     - 155 to 0
   * - 6 to 11
     - ``u_symbol_port_b1_m0`` to ``u_symbol_port_b1_m5`` (bank 1)
     - 2048
     - 311 to 156
   * - 12
     - ``u_pilot_port`` (continual-pilot positions)
     - 1024
     - 337 to 312
   * - 13
     - ``u_tone_port`` (reserved-tone positions)
     - 512
     - 363 to 338

Scan
----

Every flip-flop of the ``core_clk`` and ``ring_clk`` domains is a scan flip-flop on one of 16 chains, stitched in
placement order and balanced to within one flip-flop. The flip-flops of the ``tap_tck`` domain are on no chain,
because they hold the SCAN instruction while the chains shift. Every chain starts in the ``core_clk`` domain. Where
it passes into the ``ring_clk`` domain, a lockup latch (``sg13g2_dllrq_1``, open while ``core_clk`` is low) holds
the last ``core_clk`` bit for half a cycle. A lockup latch adds no shift cycle.

Positions in the table below count flip-flops from ``scan_in``. Position 1 is loaded from ``scan_in`` and the last
position drives ``scan_out``, so the first bit shifted in ends in the last position, and the first bit shifted out
comes from it. The chain file of the hand-off (``scan_chains.txt``) lists every flip-flop by instance name in this
order with its clock, and the lockup latches where they sit. It is traced from the routed database by
``scripts/chain_file.py``, and this table is written from it by ``scripts/chain_table.py``.

.. chain table begin: written by scripts/chain_table.py from the chain file of run r17

.. list-table:: Scan chains of run r17: 5018 flops in chains of 313 to 314, 1 lockup latches
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Clock of each segment (flop positions)
     - Lockup latch (after position)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 314
     - ``core_clk`` 1 to 314
     - none
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 313
     - ``core_clk`` 1 to 313
     - none
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 313
     - ``core_clk`` 1 to 313
     - none
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 314
     - ``core_clk`` 1 to 45, ``ring_clk`` 46 to 314
     - ``scan_lockup_11`` after 45
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 313
     - ``core_clk`` 1 to 313
     - none
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 313
     - ``core_clk`` 1 to 313
     - none
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 313
     - ``core_clk`` 1 to 313
     - none
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 313
     - ``core_clk`` 1 to 313
     - none

.. chain table end

Scan procedure
~~~~~~~~~~~~~~

The chains shift at 20 MHz with ``core_clk`` and ``ring_clk`` driven in phase from one source, and capture at the
functional periods. ``tap_trst_n`` must stay high from the SCAN instruction to the end of the test, because a TAP
reset clears test mode. While SCAN is current, ``tap_tck`` may stop low or keep running with ``tap_tms`` low, and the
TAP stays in Run-Test/Idle either way.

.. list-table::
   :header-rows: 1

   * - Phase
     - TAP
     - ``scan_en``
     - ``core_rst_n``, ``ring_rst_n``
     - ``core_clk``, ``ring_clk``
   * - Enter
     - reset the TAP, load SCAN, go to Run-Test/Idle. Test mode is set at the rising edge that leaves Update-IR.
     - low
     - high
     - any
   * - Shift
     - Run-Test/Idle
     - high
     - high
     - 50 ns period, in phase, one cycle for each flip-flop of the longest chain
   * - Capture
     - Run-Test/Idle
     - low
     - high, or as the pattern sets them, steady from before the first capture edge until after the last
     - functional periods, as described below
   * - Leave
     - reset the TAP or load another instruction. Test mode clears.
     - low
     - low, then released, before functional use
     - functional

A chain one flip-flop shorter than the longest takes one padding bit at the start of each load, and its last unloaded
bit is padding as well.

**Shift timing.** ``scan_in`` and ``scan_en`` may change from the rising clock edge until 20 ns after it, and must
then stay stable until the next rising edge. ``scan_out`` is valid from 20 ns before the next rising edge and holds
until after it, so the tester strobes it late in the cycle. These times count from the clock edge at the scan
flip-flops (the mean clock arrival at the port registers), which is later than the edge at the ``core_clk`` and
``ring_clk`` pins by the clock tree's insertion delay. Chains that end in the ``ring_clk`` domain are timed against
``ring_clk``, which makes no difference in shift because the two clocks are in phase.

**Mode changes.** ``scan_en`` is timed against the 50 ns shift period, so at least one shift period must pass between
the last shift edge and the first capture edge after ``scan_en`` falls, and between the last capture edge and the
first shift edge after it rises.

**Capture.** A capture applies one or two rising edges of ``core_clk`` 11.111 ns apart (launch and capture) and of
``ring_clk`` 40 ns apart. Paths between the ``core_clk`` and ``ring_clk`` domains are timed in capture mode only as
bounded crossings with no hold check, as in functional mode. A pattern must therefore capture in one of the two
domains at a time, or mask the flip-flops that capture across.

Memory BIST
-----------

BIST runs in functional mode, with SCAN not current, ``scan_en`` low, ``core_rst_n`` released and ``core_clk`` at
90 MHz. It needs no ring activity. A run started right after a core reset, with the datapath stopped, takes a fixed
number of core cycles. A run started during traffic first waits for the datapath to drain.

#. Load BIST_CONTROL and shift in 0b01 (start). At Update-DR the run request rises. The core stops and drains the
   datapath, leaves the macros idle for one cycle and runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
   w0, up r0) over 2048 addresses on all 14 macros in parallel. A macro of 1024 or 512 words is idle while the
   address is beyond its last word.
#. Load BIST_STATUS and read it until ``done`` is 1. The run takes 20,487 core cycles (run r11, gate-level
   simulation of the final netlist), or 228 us at 90 MHz, so the first read can wait that long.
#. Load BIST_RESULT and shift out its 364 bits.
#. Apply a core reset before functional use. After BIST the symbol and position memories hold march data, and the
   datapath stays stopped until a core reset, after which the position tables must be loaded again over the ring.

.. list-table:: Results of a good device
   :header-rows: 1

   * - Register
     - Value
   * - BIST_STATUS
     - 0x50076: ``busy`` 0, ``done`` 1, ``pass`` 1, ``aborted`` 0, ``cycles`` 20,487 (0x5007)
   * - BIST_RESULT
     - all 364 bits 0

**Example of a failing macro.** Run r11's final netlist was simulated with bit 37 of word 1234 of macro 10
(``u_symbol_port_b1_m4``) stuck at 1. March C- reads every word five times. Three of the reads expect 0 (in the
second, fourth and sixth elements) and two expect 1, so a bit stuck at 1 fails three reads, the first of them on the
upward pass of the second element, at the word itself. (A bit stuck at 0 would fail two.) The run ends after the
same 20,487 cycles with BIST_STATUS 0x50072 (``done`` 1, ``pass`` 0), and macro 10 shows in BIST_RESULT as follows.
Every other bit of BIST_RESULT is 0.

.. list-table:: Macro 10 in BIST_RESULT, run r11 with the injected fault
   :header-rows: 1

   * - Bits
     - Field
     - Value
     - Bits as they leave ``tap_tdo``, first to last
   * - 260
     - fail
     - 1
     - 1
   * - 274 to 261
     - failure count
     - 3
     - 1 1 0 0 0 0 0 0 0 0 0 0 0 0
   * - 285 to 275
     - first failing address
     - 1234 (0x4D2)
     - 0 1 0 0 1 0 1 1 0 0 1

These are bits 261 to 286 of the 364 that leave ``tap_tdo``, counted from 1. The simulation reported macro 10 with
fail 1, failure count 3 and first failing word 1234, and no other macro failing.
