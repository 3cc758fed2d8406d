Design review
=============

The plan was reviewed before design work by engineers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it and reported the faults they could show. A second review of the plan
followed with the same brief. The table keeps every fault that held, its fix in the specification, and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration committed during frame k is switched at the input frame start of k+1, while the read side is
       still building the closing symbol of k, so that symbol is built with the new gain and pattern and the count of
       reads no longer matches the bank.
     - high
     - The write side takes the configuration at the input frame start and stores a descriptor with each bank. The
       read side and the output stage use the descriptor of the bank they read.
     - bench run ``config``: gain, frame length and frame closing change between two frames, both frames checked
       against the model, and commits timed against frame starts, also while a frame's first cell waits for the bank
       swap (cases ``commit_gain``, ``commit_length`` and a sweep of gains). Every run checks that ``cell_in_ready``
       falls only where the interface lists it.
   * - R2
     - The ring node acknowledges back-to-back position writes and shadow writes that it cannot take, so they are lost
       or torn.
     - high
     - A request that cannot be taken is passed on unanswered and repeated by the ring master, with ``STATUS.busy``. A
       commit copies the shadows into a ring-side committed register, and a second commit while one is pending is
       passed on.
     - bench run ``ring``: both tables loaded back to back at full ring rate and checked through the pilots they
       produce, and a double commit within one frame.
   * - R3
     - Toggle handshakes give a result that depends on the number of earlier commits when one domain is reset alone.
     - high
     - Four-phase handshakes on levels whose idle state is the reset state, each half cleared when either domain is
       reset. The outcome of each reset alone is specified in the interface.
     - bench run ``resets``: each reset alone in mid-traffic after an odd and an even number of commits, with an
       access in the first cycle after it ends, and answered pilot and tone writes with a core reset swept across
       the answer.
   * - R4
     - BIST raises ``A_BIST_EN`` while functional accesses are still active, against the macro datasheet, and the
       datapath resumes on march data afterwards.
     - high
     - The datapath is stopped and drained, functional enables are forced low for one idle cycle before and after
       ``A_BIST_EN`` changes, and the datapath stays stopped until a core reset.
     - assertion in every macro model of the bench, and bench run ``bist_traffic``.
   * - R5
     - One interleaver step a cycle yields about one address every two cycles for a 1K P2 symbol, so the input and
       output starve.
     - medium
     - Each generator takes both steps of a toggle pair each cycle and queues one or two addresses.
     - bench runs ``p2`` (1K and 32K P2 at full rate) and ``workload`` (cycles per carrier).
   * - R6
     - TDO launched on the falling edge of TCK leaves about -4.5 ns against the 50 ns budget.
     - high
     - TDO and its enable are launched on the rising edge and timed against the next rising edge at the pin.
     - sign-off timing of ``tap_tdo`` and ``tap_tdo_en`` in every mode and corner, bench run ``tap``.
   * - R7
     - The first outline (3.75 x 2.05 mm) gives 37% utilization of the free area, not 52%.
     - medium
     - The outline is derived from the placed cell area at the height fixed by the three macro rows, about
       3.6 x 2.05 mm.
     - the floorplan script and the CI floorplan check, which measures utilization of the free area.
   * - S1
     - At a bank swap with full-rate 32K input, the next descriptor reaches the sequencer two cycles after the last
       data read, while the tail of the old symbol (last cells at the merge and gain stages, closing edge pilot,
       trailing nulls) is still being built, so it takes the next symbol's gain, type and pilot sequence.
     - high
     - The bank is released two cycles after its last read, but the sequencer takes the next descriptor only after the
       last bin of the old symbol. Gain and the other per-symbol controls travel down the pipeline with each carrier.
     - bench runs ``config`` (gain change at full rate) and ``workload``.
   * - S2
     - One reserved-tone list cannot serve both P2 and normal symbols, and subtracting the tones from the P2 count
       again gives 548 cells in place of 558 for 1K.
     - high
     - The P2 and frame-closing tone list has its own count and is stored after the continual-pilot list in the
       continual-pilot memory, which those symbols do not otherwise use. P2 tones are always reserved, and the P2 cell
       count is the standard's, with no subtraction.
     - bench run ``p2`` (1K and 32K P2 with their tones) and the model's self-test of the 1K P2 count.
   * - S3
     - Position writes and commits sent during a core reset are acknowledged and lost, so the tables hold old data
       and the datapath never starts.
     - high
     - While the ring sees the core in reset, commits and position writes are passed on unanswered
       (``STATUS.core_reset``).
     - bench run ``resets``.
   * - S4
     - After a core reset alone in mid-frame, the time interleaver still holds a mid-frame cell, so the datapath
       either deadlocks waiting for a frame start or fills a bank out of alignment.
     - high
     - After the commit that follows a reset, ``cell_in_ready`` rises and cells are discarded until a frame start.
       On a flag error the partial bank is emptied, ``STATUS.flag_error`` set, and cells discarded until a frame
       start.
     - bench runs ``resets`` and ``flag_error``.
   * - S5
     - A live commit of a new FFT size or pilot pattern builds the next frame with the new counts and the old
       position tables, which cannot be reloaded while the datapath runs.
     - medium
     - A commit that changes a field tied to the position tables while the datapath runs is refused and flagged
       (``STATUS.commit_refused``). Such a change needs a core reset, new tables and a commit.
     - bench run ``config`` (a refused pattern change).
   * - S6
     - A ring reset just before the core loads a pending commit changes the load enable and the committed register
       inside the setup window of core flops that are not in reset, so the core can run on a mixed configuration.
     - high
     - The other domain's reset is captured and passed through an ordinary synchronizer, and used as a synchronous
       clear of the crossing. The crossing data registers have no reset, so they stay stable while sampled.
     - the sign-off crossing check, which passes on the placed netlist (run r05), and bench run ``resets``. The race
       itself, a ring reset within a core clock of the load, is not simulated at the top level. The position SRAMs'
       pins follow the same rule against a core reset, checked by the bench's models of the two macros.
