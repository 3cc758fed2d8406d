Bangor-FB interface
===================

Bangor-FB takes data cells from the time interleaver on its west edge, builds each OFDM symbol of a DVB-T2 frame and
streams every FFT bin of it to the IFFT on its east edge. The host programs it over a 32-bit register ring, and the
test controller reaches scan and memory BIST through an IEEE 1149.1-style TAP. This document gives what is seen at the
ports and in the registers, fully enough to verify the block from. The frame-building rules taken from the standard
(cell counts, pilots, reference sequence, interleaver) are in :doc:`frame`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
     - Reset
   * - ``core_clk``
     - 90 MHz
     - datapath, symbol and position memories, memory BIST
     - ``core_rst_n``
   * - ``ring_clk``
     - 25 MHz
     - register ring node and its registers
     - ``ring_rst_n``
   * - ``tap_tck``
     - 10 MHz
     - TAP controller and its data registers
     - ``tap_trst_n``

The three clocks are asynchronous to one another. Every reset is active low, takes effect asynchronously and is
released through a two-stage synchronizer in its own domain, so a domain leaves reset on the second or third rising
edge of its clock after the reset port rises. Every input may be driven in the first cycle after that.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``cell_in_valid``
     - in
     - 1
     - core
     - a data cell is offered
   * - ``cell_in_ready``
     - out
     - 1
     - core
     - the cell is taken on a cycle where valid and ready are both high
   * - ``cell_in_i``, ``cell_in_q``
     - in
     - 10 each
     - core
     - cell value, two's complement, 1.0 is 256
   * - ``cell_in_symbol_start``
     - in
     - 1
     - core
     - first cell of a symbol
   * - ``cell_in_frame_start``
     - in
     - 1
     - core
     - first cell of a frame (also the first cell of its first symbol)
   * - ``carrier_out_valid``
     - out
     - 1
     - core
     - a carrier is offered
   * - ``carrier_out_ready``
     - in
     - 1
     - core
     - the carrier is taken on a cycle where valid and ready are both high
   * - ``carrier_out_i``, ``carrier_out_q``
     - out
     - 16 each
     - core
     - carrier value after gain, two's complement
   * - ``carrier_out_reserved``
     - out
     - 1
     - core
     - the carrier is a reserved tone (value zero) for the PAPR stage
   * - ``carrier_out_symbol_start``
     - out
     - 1
     - core
     - FFT bin 0 of a symbol
   * - ``carrier_out_frame_start``
     - out
     - 1
     - core
     - FFT bin 0 of the first symbol of a frame
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring
     - ring word to the next node, one cycle after it arrived
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - tck
     - sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1 each
     - tck
     - launched on the rising edge of ``tap_tck``
   * - ``scan_en``
     - in
     - 1
     - core, ring
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - core, ring
     - scan chain inputs and outputs

Valid/ready ports transfer on a cycle where both are high. ``cell_in_ready`` and ``carrier_out_valid`` never wait for
the other side. No port accepts a transfer while the logic behind it is in reset: ``cell_in_ready`` and
``carrier_out_valid`` are low during a core reset, the ring node drops every word during a ring reset
(``ring_out_valid`` stays low, so words in flight are lost and the ring master must send them again), and the TAP is
held in Test-Logic-Reset while ``tap_trst_n`` is low.

Cell input
----------

Cells are written into the symbol memory in the order they arrive. A frame is a sequence of symbols, each of exactly
the data-cell count that :doc:`frame` gives for its type, FFT size, pilot pattern and carrier mode. The first cell of
every symbol carries ``cell_in_symbol_start`` and the first cell of every frame carries both flags.

``cell_in_ready`` is high while the datapath runs and the bank being filled has room. It is low:

* during a core reset and until the first configuration commit after it;
* while both banks are full or the next bank is still being read (the bank swap);
* for up to four cycles after a flag error, while the next symbol is set up;
* while BIST runs and after it, until the next core reset.

After a core reset and the first commit, and after a flag error, the input discards cells (ready high) until a cell
with ``cell_in_frame_start`` arrives, which starts a frame whatever its ``cell_in_symbol_start``. A flag error is a cell whose flags disagree with the
expected position: ``cell_in_symbol_start`` on a cell that is not the first of a symbol or missing on one that is,
or ``cell_in_frame_start`` on a cell that is not the first of a frame or missing on one that is. On a flag error the
partly filled bank is emptied, ``STATUS.flag_error`` is set, and the erroneous cell is itself taken as the start of a
new frame if it carries ``cell_in_frame_start``, else discarded. Symbols already full are still output.

Carrier output
--------------

Every symbol is output as all bins of its FFT, bin 0 first, in increasing frequency. Carrier k of the standard
(0 to K_max) is in bin ``k + first_carrier_bin``, where the first carrier bin is N/2 - (K_total - 1)/2 for an FFT of N
bins and K_total = K_max + 1 active carriers, so the centre carrier is in bin N/2. Bins outside the active carriers
are nulls and carry zero. Each bin is one of:

.. list-table::
   :header-rows: 1

   * - Class
     - I, Q before gain
     - ``carrier_out_reserved``
   * - null
     - 0, 0
     - 0
   * - reserved tone
     - 0, 0
     - 1
   * - pilot (scattered, continual, edge, P2, frame-closing)
     - +A or -A, 0 (:doc:`frame`)
     - 0
   * - data
     - the next cell of the symbol (``cell_in_i``, ``cell_in_q``)
     - 0

Where a bin would be both a pilot and a reserved tone, it is a pilot. Where more data carriers occur in a symbol than it
has cells (possible only with position tables that do not match the standard), the extra data carriers carry zero.
Cells beyond the last data carrier are not output.

Gain is applied to I and Q alike: ``out = saturate16((v * GAIN + 512) >>> 10)``, where v is the 12-bit value before
gain, ``>>>`` shifts arithmetically, and saturate16 clips to -32768 and 32767. A GAIN of 1024 is unity.

Latency and rate. The read path is eight core cycles from the carrier counter to the east output register with
``carrier_out_ready`` high, which is the limit. The first bin of a symbol is offered at the latest 40 cycles
after the symbol's last cell was taken, provided the previous symbol has been fully output. The block can output one
bin per cycle, so a 32K symbol (32,768 bins) takes about 32,800 cycles. Backpressure never loses a bin: the carrier
counter stops while the output alignment buffer is too full to take every carrier in flight.

Symbol timing. The output lags the input by one symbol. Symbol s is output from the bank it was written into,
once it is full and the bins of symbol s-1 have all been sequenced. Each symbol is built entirely under the descriptor
stored with its bank: configuration, symbol type, symbol index in the frame, interleaver form and cell count, so a
configuration change takes effect exactly at the first symbol of the frame whose first cell arrived after the commit
reached the core.

Register ring
-------------

The ring is a chain of nodes with one register stage each and no backpressure. Every ``ring_clk`` cycle with
``ring_in_valid`` high carries one word, which the node answers in place if it is addressed to it, or passes on
unchanged. Either way it leaves on ``ring_out_data`` one cycle later with ``ring_out_valid``. Reads of the write-only
registers return 0.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - write
     - 1 write, 0 read
   * - 30
     - response
     - set by the node that answered the word
   * - 29:24
     - node
     - node number (``RING_NODE`` parameter, 1 by default)
   * - 23:16
     - address
     - register address
   * - 15:0
     - data
     - write data, or read data in the answer

A word with the node's number and the response bit clear is a request to this node. The node answers it by setting
the response bit, and for a read by replacing the data field with the register value (unused bits read 0). A write to
a read-only or unmapped address, and a read of an unmapped address, are answered with the data unchanged for a write
and zero for a read, and change nothing. A request that the node cannot take at once is passed on unchanged, with the
response bit still clear, and the ring master must send it again. This happens:

* for a write to ``COMMIT`` while a commit is still crossing to the core (``STATUS.commit_pending``);
* for a write to ``PILOT_DATA`` or ``TONE_DATA`` while the previous position write is still crossing
  (``STATUS.busy``, about five ring cycles);
* for a write to ``COMMIT``, ``PILOT_DATA`` or ``TONE_DATA`` while the core is in reset as seen from the ring
  (``STATUS.core_reset``), because nothing could reach the core.

Other requests are always answered.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - read
     - 0xB2F0
     - block identifier
   * - 0x01
     - ``STATUS``
     - read
     - 0x0008
     - see below
   * - 0x02
     - ``COMMIT``
     - write
     - 
     - any write commits the shadow registers
   * - 0x03
     - ``CLEAR``
     - write
     - 
     - a 1 in bits 4, 5 or 6 clears that sticky bit of ``STATUS``
   * - 0x10
     - ``FFT_SIZE``
     - read/write
     - 5
     - 2:0, 0 to 5 for 1K to 32K (6 and 7 are refused at commit)
   * - 0x11
     - ``PILOT_PATTERN``
     - read/write
     - 6
     - 2:0, 0 to 7 for PP1 to PP8
   * - 0x12
     - ``CARRIER_MODE``
     - read/write
     - 1
     - 0, 1 for extended carriers (refused at commit for 1K, 2K and 4K)
   * - 0x13
     - ``FRAME_LENGTH``
     - read/write
     - 60
     - 11:0, L_F, the symbols of a frame after P1, P2 symbols included
   * - 0x14
     - ``FRAME_CLOSING``
     - read/write
     - 0
     - 0, the last symbol of each frame is a frame-closing symbol
   * - 0x15
     - ``TONE_ENABLE``
     - read/write
     - 0
     - 0, tone reservation in normal and frame-closing symbols
   * - 0x16
     - ``TONE_COUNT``
     - read/write
     - 0
     - 8:0, reserved tones per normal symbol
   * - 0x17
     - ``PILOT_COUNT``
     - read/write
     - 0
     - 9:0, continual pilots per normal symbol
   * - 0x18
     - ``P2_TONE_COUNT``
     - read/write
     - 0
     - 9:0, reserved tones per P2 and frame-closing symbol
   * - 0x19
     - ``GAIN``
     - read/write
     - 1024
     - 15:0, unsigned, 1024 is unity
   * - 0x20
     - ``PILOT_ADDRESS``
     - read/write
     - 0
     - 9:0, next word of the continual-pilot memory to write
   * - 0x21
     - ``PILOT_DATA``
     - write
     - 
     - 15:0, written to the continual-pilot memory at ``PILOT_ADDRESS``, which then counts up
   * - 0x22
     - ``TONE_ADDRESS``
     - read/write
     - 0
     - 8:0, next word of the reserved-tone memory to write
   * - 0x23
     - ``TONE_DATA``
     - write
     - 
     - 15:0, written to the reserved-tone memory at ``TONE_ADDRESS``, which then counts up

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``busy``
     - a position write is crossing to the core
   * - 1
     - ``commit_pending``
     - a commit is crossing to the core
   * - 2
     - ``running``
     - the datapath runs (core, synchronized)
   * - 3
     - ``core_reset``
     - the core is in reset, as seen from the ring
   * - 4
     - ``flag_error``
     - sticky: a cell arrived with wrong flags (core)
   * - 5
     - ``write_dropped``
     - sticky: a position write arrived while the datapath ran, or during or after BIST, and was dropped (core)
   * - 6
     - ``commit_refused``
     - sticky: a commit was refused (core)
   * - 7
     - ``bist_stopped``
     - the datapath is stopped by BIST until the next core reset (core, synchronized)

The core bits reach ``STATUS`` through synchronizers, so they lag the core by up to three ring cycles, and after a ring
reset ``STATUS`` reads 0x0008 until they arrive. A sticky bit stays set until ``CLEAR`` clears it, and it still reads
set for up to six ring cycles after the ``CLEAR`` write is answered. A flag raised in the same core cycle as its clear
stays set. A core reset clears the sticky bits too.

Configuration and commit. Writes to 0x10 to 0x19 go to shadow registers. A write to ``COMMIT`` copies the shadows into
the committed configuration at once, so the shadows may be written again straight away, and hands the committed
configuration to the core through a four-phase handshake. ``commit_pending`` is set from the commit until the core has
latched it, a few ring cycles later, whether the datapath runs or not. The core applies it from the next frame, as
Symbol timing gives. A commit is refused (``commit_refused``
set, configuration unchanged) when it holds an FFT size of 6 or 7, extended carriers below 8K, a pilot pattern that the
standard does not allow with the FFT size and carrier mode (no data-cell count for a normal symbol, or none for a
frame-closing symbol while frame closing is enabled), or a frame length below N_P2 + 1,
or when the datapath is running and the commit changes ``FFT_SIZE``, ``PILOT_PATTERN``, ``CARRIER_MODE``, ``TONE_ENABLE``, ``TONE_COUNT``,
``PILOT_COUNT`` or ``P2_TONE_COUNT``, all of which are tied to the position tables. Such a change needs a core reset,
new tables and a commit. A commit while the datapath is stopped, after a core reset, starts it. A refused commit
starts nothing.

Position tables. The continual-pilot memory (1024 words) holds the continual-pilot carrier indices k of normal
symbols in increasing order in words 0 to ``PILOT_COUNT`` - 1, and the reserved-tone carrier indices of P2 and
frame-closing symbols in increasing order in the next ``P2_TONE_COUNT`` words. The reserved-tone memory (512 words)
holds the standard's reserved-tone indices of normal symbols, before their per-symbol shift, in increasing order, in words 0 to
``TONE_COUNT`` - 1; :doc:`frame` gives how they move from symbol to symbol. A word outside 0 to K_max, in either
memory, marks no carrier. Position writes are taken by the core only
while the datapath is stopped, that is after a core reset and before the first commit. A write at any other time,
during BIST or after it, is dropped and sets ``write_dropped``. The memories must be loaded again after BIST.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - The datapath stops: ``cell_in_ready`` and ``carrier_out_valid`` fall, both banks are emptied, the core returns
       to the reset configuration (not running), and BIST results and the stop after BIST are cleared. The ring keeps
       its shadow and committed registers. A commit that was crossing is dropped: ``commit_pending`` clears once the
       ring sees the core reset. Commits and position writes are passed on unanswered while ``STATUS.core_reset`` is
       set. A position write that was crossing is sent to the core again once it is out of reset, so every answered
       write reaches its memory. The datapath restarts on the next commit after the reset, and its input then waits for a frame start.
       The position memories keep their contents.
   * - ``ring_rst_n`` alone
     - The ring node returns its shadow registers, addresses and ``STATUS`` to their reset values and drops any word
       that was in its register stage. A commit, position write or ``CLEAR`` that was crossing is cancelled on both sides: the core never applies
       one that it had not finished taking by the cycle the reset was seen, and completes one it had taken. The
       datapath keeps running on its current configuration.
   * - ``tap_trst_n`` alone
     - The TAP enters Test-Logic-Reset, the instruction returns to IDCODE, test mode clears and a running BIST is
       aborted (its results show the abort). The datapath is not otherwise affected.

Because each crossing is a four-phase handshake on levels whose idle state is the reset state on both sides, and each
side clears its half when either domain is reset, the outcome of a reset does not depend on how many commits or
writes came before it.

TAP
---

The TAP follows the IEEE 1149.1 state machine (16 states) with a 4-bit instruction register, except that ``tap_tdo``
and ``tap_tdo_en`` are launched on the rising edge of ``tap_tck``, not the falling edge. A TAP master that samples
``tap_tdo`` on the rising edge of ``tap_tck``, as usual, sees the standard bit sequence: the bit sampled at the rising
edge that ends the first cycle in Shift-DR or Shift-IR is bit 0 of the register. ``tap_tdo_en`` is high exactly while
the controller is in Shift-DR or Shift-IR, as launched on the same edges. ``tap_tdo`` holds its value until after the
rising edge at the pin. Shift registers shift from the most significant bit toward bit 0, with ``tap_tdi`` entering
the top, and the value captured in Capture-IR is 0b0001.

The instruction codes, the IDCODE value and the length and bit map of every data register (BIST_CONTROL,
BIST_STATUS and BIST_RESULT among them) are given once, in the production test description (sections TAP and Memory
BIST), together with the reset behaviour and the values of a good device.

Test mode. While SCAN is the current instruction, test mode is set: the reset synchronizers are bypassed so that the
reset ports drive the flip-flops directly, and the scan chains are controlled by ``scan_en``. The instruction must
only change while the core is idle.

Memory BIST
-----------

A start stops the datapath (``cell_in_ready`` and ``carrier_out_valid`` low, the carrier counter stopped, the read
pipeline drained), keeps every functional memory access off for one idle cycle before and after ``A_BIST_EN`` rises,
and then runs March C- on all 14 macros in parallel at the core clock:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

One address counter steps over 2048 words, one operation per cycle, so a run takes 20,480 operations plus a few
cycles of start and pipeline, against the limit of 30,000 core cycles. A macro of 1024 or 512 words is idle while the
address is beyond its last word. Data 0 and 1 are all-zeros and all-ones words. Each macro's port compares its read
data with the expected value; on a mismatch it sets its fail bit, counts the failure (once per read, saturating) and,
for the first failure of the run, records the word address. After the run, the macros hold march data, the datapath
stays stopped until the next core reset, and the position tables must be loaded again. An abort ends the run at once,
with one idle cycle, and sets ``aborted``.
