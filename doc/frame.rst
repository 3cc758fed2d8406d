Frame building
==============

Bangor-FB builds every OFDM symbol of a T2-frame after P1 from the data cells it receives, the pilots and the
reserved tones. The rules below are those of ETSI EN 302 755 (DVB-T2) V1.4.1, "Frame structure channel coding and
modulation for a second generation digital terrestrial television broadcasting system", SISO only. They are given
exactly enough for the RTL and the reference model (``model/dvbt2.py``) to agree bit for bit. The same figures are
typed once more in ``rtl/bangor_fb_pkg.sv``. Gain, rounding and the bin order at the port are in :doc:`interface`.

Carriers and bins
-----------------

Carriers are numbered k = 0 to K_max of the carrier mode (clause 9.5, table 66). Extended carrier mode adds K_ext
carriers at each end, so K_max grows by 2 K_ext. Carrier k is output in bin ``k + first_carrier_bin``, where the
first carrier bin is N/2 - K_max/2 and the centre carrier K_max/2 falls in bin N/2. Every other bin is a null.

.. list-table::
   :header-rows: 1

   * - FFT
     - N
     - K_max normal
     - K_max extended
     - K_ext
     - first carrier bin, normal
     - first carrier bin, extended
   * - 1K
     - 1024
     - 852
     -
     - 0
     - 86
     -
   * - 2K
     - 2048
     - 1704
     -
     - 0
     - 172
     -
   * - 4K
     - 4096
     - 3408
     -
     - 0
     - 344
     -
   * - 8K
     - 8192
     - 6816
     - 6912
     - 48
     - 688
     - 640
   * - 16K
     - 16384
     - 13632
     - 13920
     - 144
     - 1376
     - 1232
   * - 32K
     - 32768
     - 27264
     - 27840
     - 288
     - 2752
     - 2464

Symbols of a frame
------------------

The symbol index l counts the symbols of a frame after P1, from 0 at the first P2 symbol to L_F - 1
(``FRAME_LENGTH``). Symbol l is a P2 symbol when l < N_P2, a frame-closing symbol when ``FRAME_CLOSING`` is set and
l = L_F - 1, and a normal symbol otherwise. The block needs L_F of at least N_P2 + 1, so that a frame has one symbol
after its P2 symbols, which is the frame-closing symbol when frame closing is set. The same l selects the scattered-pilot phase, the reference sequence chip, the reserved-tone shift and the
interleaver form.

.. list-table:: P2 symbols per frame (clause 8.3, table 51)
   :header-rows: 1

   * - FFT
     - 1K
     - 2K
     - 4K
     - 8K
     - 16K
     - 32K
   * - N_P2
     - 16
     - 8
     - 4
     - 2
     - 1
     - 1

Data cells per symbol
---------------------

Each symbol takes exactly the following number of cells from the input. C_DATA, C_P2 and N_FC are the standard's
counts without tone reservation (clause 8.3, tables 47, 48 and 49).

.. list-table::
   :header-rows: 1

   * - Symbol
     - Cells
   * - P2
     - C_P2, whatever ``TONE_ENABLE`` holds
   * - normal
     - C_DATA, less ``TONE_COUNT`` when ``TONE_ENABLE`` is set
   * - frame-closing
     - N_FC, less ``P2_TONE_COUNT`` when ``TONE_ENABLE`` is set

The P2 reserved tones are reserved in every P2 symbol, with or without tone reservation (clause 9.3), and C_P2
already excludes them, so nothing is subtracted there. C_P2 is the same in both carrier modes. The standard splits the
N_FC data carriers of a frame-closing symbol into C_FC active cells and unmodulated cells (clause 8.3). Both kinds
arrive on the input as ordinary cells, so the block counts N_FC and never uses C_FC.

``TONE_COUNT`` and ``P2_TONE_COUNT`` must leave every symbol more than M_max/2 cells, as the standard's counts do. The
output is not specified otherwise.

.. list-table:: C_DATA, normal symbol, no tone reservation ("-" where the pattern is not allowed)
   :header-rows: 1

   * - FFT, mode
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - 1K
     - 764
     - 768
     - 798
     - 804
     - 818
     - \-
     - \-
     - \-
   * - 2K
     - 1522
     - 1532
     - 1596
     - 1602
     - 1632
     - \-
     - 1646
     - \-
   * - 4K
     - 3084
     - 3092
     - 3228
     - 3234
     - 3298
     - \-
     - 3328
     - \-
   * - 8K normal
     - 6208
     - 6214
     - 6494
     - 6498
     - 6634
     - \-
     - 6698
     - 6698
   * - 8K extended
     - 6296
     - 6298
     - 6584
     - 6588
     - 6728
     - \-
     - 6788
     - 6788
   * - 16K normal
     - 12418
     - 12436
     - 12988
     - 13002
     - 13272
     - 13288
     - 13416
     - 13406
   * - 16K extended
     - 12678
     - 12698
     - 13262
     - 13276
     - 13552
     - 13568
     - 13698
     - 13688
   * - 32K normal
     - \-
     - 24886
     - \-
     - 26022
     - \-
     - 26592
     - 26836
     - 26812
   * - 32K extended
     - \-
     - 25412
     - \-
     - 26572
     - \-
     - 27152
     - 27404
     - 27376

.. list-table:: N_FC, frame-closing symbol, no tone reservation ("-" where the standard has no frame-closing symbol)
   :header-rows: 1

   * - FFT, mode
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - 1K
     - 568
     - 710
     - 710
     - 780
     - 780
     - \-
     - \-
     - \-
   * - 2K
     - 1136
     - 1420
     - 1420
     - 1562
     - 1562
     - \-
     - 1632
     - \-
   * - 4K
     - 2272
     - 2840
     - 2840
     - 3124
     - 3124
     - \-
     - 3266
     - \-
   * - 8K normal
     - 4544
     - 5680
     - 5680
     - 6248
     - 6248
     - \-
     - 6532
     - \-
   * - 8K extended
     - 4608
     - 5760
     - 5760
     - 6336
     - 6336
     - \-
     - 6624
     - \-
   * - 16K normal
     - 9088
     - 11360
     - 11360
     - 12496
     - 12496
     - 13064
     - 13064
     - \-
   * - 16K extended
     - 9280
     - 11600
     - 11600
     - 12760
     - 12760
     - 13340
     - 13340
     - \-
   * - 32K normal
     - \-
     - 22720
     - \-
     - 24992
     - \-
     - 26128
     - \-
     - \-
   * - 32K extended
     - \-
     - 23200
     - \-
     - 25520
     - \-
     - 26680
     - \-
     - \-

.. list-table:: C_P2, SISO, both carrier modes
   :header-rows: 1

   * - FFT
     - 1K
     - 2K
     - 4K
     - 8K
     - 16K
     - 32K
   * - C_P2
     - 558
     - 1118
     - 2236
     - 4472
     - 8944
     - 22432

The package gives 0 cells for a combination marked "-". Such a configuration is outside the standard, and the block's
output for it is not specified. In 1K, for example, P2 has 853 carriers, of which 285 are pilots (every third carrier) and 10 are
reserved tones, which leaves the 558 cells of C_P2. With the continual-pilot positions of annex G the rules below
leave exactly the C_DATA, C_P2 and N_FC cells of these tables in every allowed configuration, and the standard's
reserved tones never fall on a pilot.

Carrier classes
---------------

Every carrier k of a symbol is a pilot, a reserved tone or a data carrier. A pilot takes precedence over a reserved
tone, and a reserved tone over data. Data carriers take the symbol's cells in increasing k, after the frequency
interleaver below.

.. list-table:: Pilot positions (clause 9.2)
   :header-rows: 1

   * - Pilot
     - Symbols
     - Carriers
   * - scattered (9.2.3, table 57)
     - normal
     - (k - e) mod (D_X D_Y) = D_X (l mod D_Y), with e = K_ext in extended carrier mode and 0 in normal mode
   * - continual (9.2.4, table 61, annex G)
     - normal
     - the continual-pilot list of the position memory
   * - edge (9.2.5)
     - normal, frame-closing
     - k = 0 and k = K_max
   * - P2 (9.2.6)
     - P2
     - k mod 3 = 0 (k mod 6 = 0 in 32K), and in extended carrier mode also every k < K_ext and every k > K_max - K_ext
   * - frame-closing (9.2.7)
     - frame-closing
     - k mod D_X = 0, and k = K_max - 1 in 1K with PP4 or PP5 and in 2K with PP7

Continual pilots occur in normal symbols only, never in P2 or frame-closing symbols, and a frame-closing symbol has no
scattered pilots. The standard lists the continual pilots of every FFT size as 32K positions in groups CP1 to CP6
(annex G, table G.1). An FFT size uses the groups of table 61 (1K CP1, 2K CP1 and CP2, up to 32K CP1 to CP6), each
position taken modulo K_mod (1632 in 1K and 2K, 3264 in 4K, 6528 in 8K, 13056 in 16K, none in 32K), and positions
above K_max are dropped. Extended carrier mode adds the positions of table G.2. The host loads the result as carrier
indices k. In extended carrier mode the annex G positions are carrier indices as they stand, without K_ext. Only this
reading reproduces the C_DATA table.

.. list-table:: Scattered-pilot patterns (clause 9.2.3, table 57)
   :header-rows: 1

   * - Pattern
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - D_X
     - 3
     - 6
     - 6
     - 12
     - 12
     - 24
     - 24
     - 6
   * - D_Y
     - 4
     - 2
     - 4
     - 2
     - 4
     - 2
     - 4
     - 16

Pilot values
------------

A pilot carries I = +A when its reference bit r is 0 and I = -A when r is 1, with Q = 0 (clause 9.2). A is typed as
round(256 A) in the 12-bit carrier domain, where 1.0 is 256.

.. list-table:: Pilot amplitudes (tables 60, 62 and 63)
   :header-rows: 1

   * - Pilot
     - Configuration
     - A
     - round(256 A)
   * - scattered, edge, frame-closing
     - PP1, PP2
     - 4/3
     - 341
   * - scattered, edge, frame-closing
     - PP3, PP4
     - 7/4
     - 448
   * - scattered, edge, frame-closing
     - PP5 to PP8
     - 7/3
     - 597
   * - continual
     - 1K, 2K
     - 4/3
     - 341
   * - continual
     - 4K
     - 4 sqrt(2)/3
     - 483
   * - continual
     - 8K, 16K, 32K
     - 8/3
     - 683
   * - P2
     - 1K to 16K
     - sqrt(31)/5
     - 285
   * - P2
     - 32K
     - sqrt(37)/5
     - 311

A carrier that is both an edge or scattered pilot and a continual pilot takes A_SP (clause 9.2.4). Edge pilots use
A_SP of the pattern, and so do frame-closing pilots.

The reference bit is r(l, k) = w(k + e) xor pn(l), with e = K_ext in normal carrier mode and e = 0 in extended carrier
mode (clause 9.2.2). So the sequence w always starts at the lowest carrier of the extended band.

* w(i) is the output of the PRBS X^11 + X^2 + 1 (clause 9.2.2.1). The 11-bit register starts at all ones, w(0) is its
  first output, and each carrier advances it by one. The sequence starts with eleven ones followed by nine zeros.
* pn(l) is chip l of the 2624-chip frame-level sequence of clause 9.2.2.2, table 56, read from its hexadecimal
  figures with the most significant bit first (0x4DC2AF7B gives pn(0) to pn(31) as 0100 1101 1100 ...). No legal
  frame is longer than 2624 symbols, and the package returns 0 beyond it.

Reserved tones
--------------

Reserved tones carry zero and are flagged at the port. There are two sets.

.. list-table::
   :header-rows: 1

   * - Set
     - Used in
     - Position memory
     - Carrier of entry n in symbol l
   * - P2 and frame-closing (clause 9.3, annex H, table H.1)
     - every P2 symbol, and the frame-closing symbol when ``TONE_ENABLE`` is set
     - continual-pilot memory, words ``PILOT_COUNT`` to ``PILOT_COUNT + P2_TONE_COUNT - 1``
     - the stored carrier index, which is the table value plus K_ext in extended carrier mode
   * - normal (clause 9.6.2, annex H, table H.2)
     - every normal symbol when ``TONE_ENABLE`` is set
     - reserved-tone memory, words 0 to ``TONE_COUNT - 1``
     - i(n) + s(l)

The reserved-tone memory holds the table's indices i(n) unchanged, and the shift is
s(l) = (D_X (l mod D_Y) + e) mod (D_X D_Y), with e = K_ext in extended carrier mode and 0 in normal mode. The tones
thus keep their place against the scattered pilots, which move the same way. In normal carrier mode s(0) = 0, so the
memory holds the positions of symbol 0. In extended carrier mode s(0) is K_ext mod (D_X D_Y) (48 in 8K PP7, for
example). The standard has 10, 18, 36, 72, 144 and 288 tones from 1K to 32K in each set.

Frequency interleaver
---------------------

Each symbol's cells pass through the frequency interleaver of clause 8.5, which is restarted for every symbol. The
cells are numbered q = 0, 1, ... in their order of arrival, and the data carriers p = 0, 1, ... in increasing k. With
N_r = log2(M_max) (10 in 1K up to 15 in 32K, table 52), an (N_r - 1)-bit register R' gives one candidate for each
step i = 0, 1, 2, ...:

* R' is 0 for i = 0 and i = 1, and 1 for i = 2. From i = 3 on, R' shifts one place toward bit 0 and bit N_r - 2
  takes the exclusive or of the taps below.
* R is R' with its bits permuted by table 53. Bit N_r - 2 - j of R' becomes bit P(j) of R, with P from the table
  below. 1K to 16K have the two permutations H0 and H1, 32K has one.
* The candidate is H = (i mod 2) 2^(N_r - 1) + R. A candidate at or above the symbol's cell count is skipped, so the
  kept candidates, in order, are H(0), H(1), ... up to the cell count.

Every step pair (toggle 0, then toggle 1) takes two steps of R'. H is a permutation of 0 to M_max - 1. Since the tone counts
leave every symbol more than M_max/2 cells, the toggle 0 candidate is never skipped.

.. list-table:: R' feedback (clause 8.5)
   :header-rows: 1

   * - FFT
     - New bit
     - Taps
   * - 1K
     - R'(8)
     - R'(0) xor R'(4)
   * - 2K
     - R'(9)
     - R'(0) xor R'(3)
   * - 4K
     - R'(10)
     - R'(0) xor R'(2)
   * - 8K
     - R'(11)
     - R'(0) xor R'(1) xor R'(4) xor R'(6)
   * - 16K
     - R'(12)
     - R'(0) xor R'(1) xor R'(4) xor R'(5) xor R'(9) xor R'(11)
   * - 32K
     - R'(13)
     - R'(0) xor R'(1) xor R'(2) xor R'(12)

.. list-table:: Bit permutations P(j), j = 0 first, for R' bits N_r - 2 down to 0 (table 53)
   :header-rows: 1

   * - Permutation
     - R bit positions
   * - 1K H0
     - 4 3 2 1 0 5 6 7 8
   * - 1K H1
     - 3 2 5 0 1 4 7 8 6
   * - 2K H0
     - 0 7 5 1 8 2 6 9 3 4
   * - 2K H1
     - 3 2 7 0 1 5 8 4 9 6
   * - 4K H0
     - 7 10 5 8 1 2 4 9 0 3 6
   * - 4K H1
     - 6 2 7 10 8 0 3 4 1 9 5
   * - 8K H0
     - 5 11 3 0 10 8 6 9 2 4 1 7
   * - 8K H1
     - 8 10 7 6 0 5 2 1 3 9 4 11
   * - 16K H0
     - 8 4 3 2 0 11 1 5 12 10 6 7 9
   * - 16K H1
     - 7 9 5 3 11 1 4 0 2 12 10 8 6
   * - 32K
     - 6 5 0 10 8 1 11 12 2 9 4 3 13 7

The form depends on the FFT size and the parity of l. In read form, data carrier p takes cell H(p), so the block
writes the cells in order and reads address H(p). In write form, cell q goes to data carrier H(q), so the block writes
cell q at address H(q) and reads in order.

.. list-table::
   :header-rows: 1

   * - FFT
     - l even
     - l odd
   * - 1K to 16K
     - read form with H0
     - read form with H1
   * - 32K
     - write form with H
     - read form with H

For example, the 1K H0 candidates begin 0, 512, 256, 528, 8, 516, 2, 513, 48, 584. A P2 symbol of 558 cells keeps
the first nine and skips 584 at step 9.
