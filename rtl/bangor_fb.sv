// Bangor-FB: the OFDM frame builder of a DVB-T2 modulator. Cells from the time interleaver are written into one of
// two banks of six symbol SRAMs through the frequency interleaver, while the other bank is read in carrier order,
// merged with pilots, nulls and reserved tones, scaled and streamed to the IFFT. The register ring configures it, and
// the TAP reaches scan and the memory BIST of all 14 SRAMs.

module bangor_fb
  import bangor_fb_pkg::*;
#(
  parameter int          ALIGN_DEPTH = 44,
  parameter logic [5:0]  RING_NODE   = 6'd1,
  parameter logic [31:0] IDCODE      = 32'h1B2F_0001
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Cell input, west
  input  logic        cell_in_valid,
  output logic        cell_in_ready,
  input  logic [9:0]  cell_in_i,
  input  logic [9:0]  cell_in_q,
  input  logic        cell_in_symbol_start,
  input  logic        cell_in_frame_start,

  // Carrier output, east
  output logic        carrier_out_valid,
  input  logic        carrier_out_ready,
  output logic [15:0] carrier_out_i,
  output logic [15:0] carrier_out_q,
  output logic        carrier_out_reserved,
  output logic        carrier_out_symbol_start,
  output logic        carrier_out_frame_start,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // TAP
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  input  logic        tap_trst_n,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // Resets
  logic test_mode;
  logic core_reset_n;
  logic ring_reset_n;
  logic tap_reset_n;

  bangor_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  bangor_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // The TCK domain is not scanned, so its synchronizer is never bypassed.
  bangor_reset_sync u_tap_reset (
    .clk       (tap_tck),
    .rst_n_in  (tap_trst_n),
    .test_mode (1'b0),
    .rst_n_out (tap_reset_n)
  );

  // Register ring node and its crossings
  logic        commit_request;
  config_t     commit_config;
  logic        commit_acknowledge;
  logic        position_request;
  logic        position_request_tone;
  logic [9:0]  position_request_address;
  logic [15:0] position_request_data;
  logic        position_acknowledge;
  logic        clear_request;
  logic [2:0]  clear_mask;
  logic        clear_acknowledge;
  logic        status_running;
  logic        status_flag_error;
  logic        status_write_dropped;
  logic        status_commit_refused;
  logic        status_bist_stopped;

  bangor_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk                      (ring_clk),
    .rst_n                    (ring_reset_n),
    .core_reset_n             (core_rst_n),
    .scan_en                  (scan_en),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data),
    .commit_request           (commit_request),
    .commit_config            (commit_config),
    .commit_acknowledge       (commit_acknowledge),
    .position_request         (position_request),
    .position_request_tone    (position_request_tone),
    .position_request_address (position_request_address),
    .position_request_data    (position_request_data),
    .position_acknowledge     (position_acknowledge),
    .clear_request            (clear_request),
    .clear_mask               (clear_mask),
    .clear_acknowledge        (clear_acknowledge),
    .status_running           (status_running),
    .status_flag_error        (status_flag_error),
    .status_write_dropped     (status_write_dropped),
    .status_commit_refused    (status_commit_refused),
    .status_bist_stopped      (status_bist_stopped)
  );

  config_t     core_config;
  logic        core_config_valid;
  logic        frame_start_waiting;
  logic        position_write_pilot;
  logic        position_write_tone;
  logic [9:0]  position_address;
  logic [15:0] position_data;
  logic        datapath_running;
  logic        bist_active;
  logic        flag_error;

  bangor_config_port u_config_port (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .ring_reset_n             (ring_rst_n),
    .scan_en                  (scan_en),
    .commit_request           (commit_request),
    .commit_config            (commit_config),
    .commit_acknowledge       (commit_acknowledge),
    .position_request         (position_request),
    .position_request_tone    (position_request_tone),
    .position_request_address (position_request_address),
    .position_request_data    (position_request_data),
    .position_acknowledge     (position_acknowledge),
    .clear_request            (clear_request),
    .clear_mask               (clear_mask),
    .clear_acknowledge        (clear_acknowledge),
    .core_config              (core_config),
    .core_config_valid        (core_config_valid),
    .position_write_pilot     (position_write_pilot),
    .position_write_tone      (position_write_tone),
    .position_address         (position_address),
    .position_data            (position_data),
    .datapath_running         (datapath_running),
    .bist_active              (bist_active),
    .cell_flag_error          (flag_error),
    .frame_start_waiting      (frame_start_waiting),
    .status_running           (status_running),
    .status_flag_error        (status_flag_error),
    .status_write_dropped     (status_write_dropped),
    .status_commit_refused    (status_commit_refused),
    .status_bist_stopped      (status_bist_stopped)
  );

  // Input stage and symbol bookkeeping
  logic        input_open;
  logic        expect_symbol_start;
  logic        expect_frame_start;
  logic        cell_accept;
  logic [1:0]  fill_cells_left;
  logic        fill_bank_full;
  logic        next_bank_full;
  logic        cell_write;
  logic        cell_write_frame_start;
  logic [19:0] cell_write_data;

  bangor_input_stage u_input_stage (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .cell_in_valid          (cell_in_valid),
    .cell_in_ready          (cell_in_ready),
    .cell_in_i              (cell_in_i),
    .cell_in_q              (cell_in_q),
    .cell_in_symbol_start   (cell_in_symbol_start),
    .cell_in_frame_start    (cell_in_frame_start),
    .input_open             (input_open),
    .bist_active            (bist_active),
    .expect_symbol_start    (expect_symbol_start),
    .expect_frame_start     (expect_frame_start),
    .cell_accept            (cell_accept),
    .fill_cells_left        (fill_cells_left),
    .fill_bank_full         (fill_bank_full),
    .next_bank_full         (next_bank_full),
    .cell_write             (cell_write),
    .cell_write_frame_start (cell_write_frame_start),
    .cell_write_data        (cell_write_data),
    .frame_start_waiting    (frame_start_waiting),
    .flag_error             (flag_error)
  );

  logic             cell_write_bank;
  logic [14:0]      cell_write_index;
  logic             cell_write_last;
  logic             symbol_written;
  logic             symbol_written_bank;
  logic [1:0]       bank_full;
  logic [1:0]       bank_release;
  config_t [1:0]    bank_config;
  logic [1:0][1:0]  bank_symbol_type;
  logic [1:0][11:0] bank_symbol_index;
  logic [1:0]       bank_frame_start;
  logic [1:0]       bank_read_form;
  logic [1:0]       bank_odd_table;
  logic [1:0][14:0] bank_cell_count;

  bangor_bookkeeping u_bookkeeping (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (scan_en),
    .core_config            (core_config),
    .core_config_valid      (core_config_valid),
    .bist_active            (bist_active),
    .datapath_running       (datapath_running),
    .input_open             (input_open),
    .expect_symbol_start    (expect_symbol_start),
    .expect_frame_start     (expect_frame_start),
    .cell_accept            (cell_accept),
    .fill_cells_left        (fill_cells_left),
    .fill_bank_full         (fill_bank_full),
    .next_bank_full         (next_bank_full),
    .cell_write             (cell_write),
    .cell_write_frame_start (cell_write_frame_start),
    .flag_error             (flag_error),
    .cell_write_bank        (cell_write_bank),
    .cell_write_index       (cell_write_index),
    .cell_write_last        (cell_write_last),
    .symbol_written         (symbol_written),
    .symbol_written_bank    (symbol_written_bank),
    .bank_full              (bank_full),
    .bank_release           (bank_release),
    .bank_config            (bank_config),
    .bank_symbol_type       (bank_symbol_type),
    .bank_symbol_index      (bank_symbol_index),
    .bank_frame_start       (bank_frame_start),
    .bank_read_form         (bank_read_form),
    .bank_odd_table         (bank_odd_table),
    .bank_cell_count        (bank_cell_count)
  );

  // Write path
  logic [10:0] write_word;
  logic [11:0] write_enable;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        write_path_idle;

  bangor_write_path u_write_path (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .cell_write          (cell_write),
    .cell_write_data     (cell_write_data),
    .cell_write_bank     (cell_write_bank),
    .cell_write_index    (cell_write_index),
    .cell_write_last     (cell_write_last),
    .write_word          (write_word),
    .write_enable        (write_enable),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .symbol_written      (symbol_written),
    .symbol_written_bank (symbol_written_bank),
    .write_path_idle     (write_path_idle)
  );

  // BIST broadcast
  logic        bist_clear;
  logic        bist_block_next;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [10:0] bist_address;
  logic        bist_data_one;
  logic        bist_check;
  logic        bist_expect_one;
  logic [10:0] bist_check_address;
  logic [13:0] port_fail;
  logic [13:0][13:0] port_fail_count;
  logic [13:0][10:0] port_first_fail_address;

  // Symbol memory, port index bank * 6 + macro
  logic [10:0]       read_word;
  logic [11:0]       read_enable;
  logic [11:0][63:0] symbol_read_data;

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b0_m0 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[0]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[0]), .read_address(read_word), .read_data(symbol_read_data[0]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[0]), .bist_fail_count(port_fail_count[0]), .bist_first_fail_address(port_first_fail_address[0])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b0_m1 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[1]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[1]), .read_address(read_word), .read_data(symbol_read_data[1]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[1]), .bist_fail_count(port_fail_count[1]), .bist_first_fail_address(port_first_fail_address[1])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b0_m2 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[2]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[2]), .read_address(read_word), .read_data(symbol_read_data[2]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[2]), .bist_fail_count(port_fail_count[2]), .bist_first_fail_address(port_first_fail_address[2])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b0_m3 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[3]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[3]), .read_address(read_word), .read_data(symbol_read_data[3]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[3]), .bist_fail_count(port_fail_count[3]), .bist_first_fail_address(port_first_fail_address[3])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b0_m4 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[4]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[4]), .read_address(read_word), .read_data(symbol_read_data[4]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[4]), .bist_fail_count(port_fail_count[4]), .bist_first_fail_address(port_first_fail_address[4])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b0_m5 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[5]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[5]), .read_address(read_word), .read_data(symbol_read_data[5]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[5]), .bist_fail_count(port_fail_count[5]), .bist_first_fail_address(port_first_fail_address[5])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b1_m0 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[6]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[6]), .read_address(read_word), .read_data(symbol_read_data[6]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[6]), .bist_fail_count(port_fail_count[6]), .bist_first_fail_address(port_first_fail_address[6])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b1_m1 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[7]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[7]), .read_address(read_word), .read_data(symbol_read_data[7]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[7]), .bist_fail_count(port_fail_count[7]), .bist_first_fail_address(port_first_fail_address[7])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b1_m2 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[8]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[8]), .read_address(read_word), .read_data(symbol_read_data[8]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[8]), .bist_fail_count(port_fail_count[8]), .bist_first_fail_address(port_first_fail_address[8])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b1_m3 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[9]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[9]), .read_address(read_word), .read_data(symbol_read_data[9]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[9]), .bist_fail_count(port_fail_count[9]), .bist_first_fail_address(port_first_fail_address[9])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b1_m4 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[10]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[10]), .read_address(read_word), .read_data(symbol_read_data[10]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[10]), .bist_fail_count(port_fail_count[10]), .bist_first_fail_address(port_first_fail_address[10])
  );

  bangor_memory_port #(.ADDRESS_BITS(11), .DATA_BITS(64)) u_symbol_port_b1_m5 (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(write_enable[11]), .write_address(write_word), .write_data(write_data), .write_mask(write_mask),
    .read_enable(read_enable[11]), .read_address(read_word), .read_data(symbol_read_data[11]),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[11]), .bist_fail_count(port_fail_count[11]), .bist_first_fail_address(port_first_fail_address[11])
  );

  // Read path
  logic        read_symbol_start;
  logic        read_issue;
  logic        read_bank;
  logic [14:0] read_index;
  logic        read_address_available;
  logic [19:0] read_cell;
  logic        read_cell_valid;
  logic        read_path_idle;

  bangor_read_path u_read_path (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .bank_config            (bank_config),
    .bank_read_form         (bank_read_form),
    .bank_odd_table         (bank_odd_table),
    .bank_cell_count        (bank_cell_count),
    .read_symbol_start      (read_symbol_start),
    .read_issue             (read_issue),
    .read_bank              (read_bank),
    .read_index             (read_index),
    .read_address_available (read_address_available),
    .read_word              (read_word),
    .read_enable            (read_enable),
    .symbol_read_data       (symbol_read_data),
    .read_cell              (read_cell),
    .read_cell_valid        (read_cell_valid),
    .read_path_idle         (read_path_idle)
  );

  // Carrier sequencer and pilot unit
  logic                         pilot_enable;
  logic                         symbol_begin;
  config_t                      symbol_config;
  logic [1:0]                   symbol_type;
  logic [11:0]                  symbol_index;
  logic                         class_valid;
  logic [1:0]                   class_kind;
  logic [11:0]                  class_pilot_value;
  logic                         class_last;
  logic                         class_take;
  logic                         carrier_valid;
  logic                         carrier_use_data;
  logic [11:0]                  carrier_value;
  logic                         carrier_reserved;
  logic                         carrier_symbol_start;
  logic                         carrier_frame_start;
  logic [15:0]                  carrier_gain;
  logic [$clog2(ALIGN_DEPTH):0] free_count;
  logic                         carrier_path_idle;

  bangor_carrier_sequencer #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_carrier_sequencer (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .stop                   (bist_active),
    .bank_full              (bank_full),
    .bank_release           (bank_release),
    .bank_config            (bank_config),
    .bank_symbol_type       (bank_symbol_type),
    .bank_symbol_index      (bank_symbol_index),
    .bank_frame_start       (bank_frame_start),
    .bank_cell_count        (bank_cell_count),
    .pilot_enable           (pilot_enable),
    .symbol_begin           (symbol_begin),
    .symbol_config          (symbol_config),
    .symbol_type            (symbol_type),
    .symbol_index           (symbol_index),
    .class_valid            (class_valid),
    .class_kind             (class_kind),
    .class_pilot_value      (class_pilot_value),
    .class_last             (class_last),
    .class_take             (class_take),
    .read_symbol_start      (read_symbol_start),
    .read_issue             (read_issue),
    .read_bank              (read_bank),
    .read_index             (read_index),
    .read_address_available (read_address_available),
    .carrier_valid          (carrier_valid),
    .carrier_use_data       (carrier_use_data),
    .carrier_value          (carrier_value),
    .carrier_reserved       (carrier_reserved),
    .carrier_symbol_start   (carrier_symbol_start),
    .carrier_frame_start    (carrier_frame_start),
    .carrier_gain           (carrier_gain),
    .free_count             (free_count),
    .datapath_idle          (carrier_path_idle)
  );

  logic        pilot_read_request;
  logic [9:0]  pilot_read_address;
  logic [15:0] pilot_read_data;
  logic        tone_read_request;
  logic [8:0]  tone_read_address;
  logic [15:0] tone_read_data;

  bangor_pilot_unit u_pilot_unit (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (pilot_enable),
    .symbol_begin       (symbol_begin),
    .symbol_config      (symbol_config),
    .symbol_type        (symbol_type),
    .symbol_index       (symbol_index),
    .class_valid        (class_valid),
    .class_kind         (class_kind),
    .class_pilot_value  (class_pilot_value),
    .class_last         (class_last),
    .class_take         (class_take),
    .pilot_read_request (pilot_read_request),
    .pilot_read_address (pilot_read_address),
    .pilot_read_data    (pilot_read_data),
    .tone_read_request  (tone_read_request),
    .tone_read_address  (tone_read_address),
    .tone_read_data     (tone_read_data)
  );

  // Position memories, loaded over the ring while the datapath is stopped
  bangor_memory_port #(.ADDRESS_BITS(10), .DATA_BITS(16)) u_pilot_port (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(position_write_pilot), .write_address(position_address), .write_data(position_data),
    .write_mask(16'hFFFF),
    .read_enable(pilot_read_request), .read_address(pilot_read_address), .read_data(pilot_read_data),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[12]), .bist_fail_count(port_fail_count[12]), .bist_first_fail_address(port_first_fail_address[12])
  );

  bangor_memory_port #(.ADDRESS_BITS(9), .DATA_BITS(16)) u_tone_port (
    .clk(core_clk), .rst_n(core_reset_n), .test_enable(scan_en),
    .write_enable(position_write_tone), .write_address(position_address[8:0]), .write_data(position_data),
    .write_mask(16'hFFFF),
    .read_enable(tone_read_request), .read_address(tone_read_address), .read_data(tone_read_data),
    .bist_active(bist_active), .bist_block_next(bist_block_next),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_address(bist_address), .bist_data_one(bist_data_one), .bist_check(bist_check),
    .bist_expect_one(bist_expect_one), .bist_check_address(bist_check_address), .bist_clear(bist_clear),
    .bist_fail(port_fail[13]), .bist_fail_count(port_fail_count[13]), .bist_first_fail_address(port_first_fail_address[13])
  );

  // Output stage and alignment buffer
  logic        result_valid;
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic        result_reserved;
  logic        result_symbol_start;
  logic        result_frame_start;

  bangor_output_stage u_output_stage (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .carrier_valid        (carrier_valid),
    .carrier_use_data     (carrier_use_data),
    .carrier_value        (carrier_value),
    .carrier_reserved     (carrier_reserved),
    .carrier_symbol_start (carrier_symbol_start),
    .carrier_frame_start  (carrier_frame_start),
    .carrier_gain         (carrier_gain),
    .read_cell            (read_cell),
    .result_valid         (result_valid),
    .result_i             (result_i),
    .result_q             (result_q),
    .result_reserved      (result_reserved),
    .result_symbol_start  (result_symbol_start),
    .result_frame_start   (result_frame_start)
  );

  bangor_align_buffer #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_align_buffer (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .flush                    (bist_active),
    .result_valid             (result_valid),
    .result_i                 (result_i),
    .result_q                 (result_q),
    .result_reserved          (result_reserved),
    .result_symbol_start      (result_symbol_start),
    .result_frame_start       (result_frame_start),
    .free_count               (free_count),
    .carrier_out_valid        (carrier_out_valid),
    .carrier_out_ready        (carrier_out_ready),
    .carrier_out_i            (carrier_out_i),
    .carrier_out_q            (carrier_out_q),
    .carrier_out_reserved     (carrier_out_reserved),
    .carrier_out_symbol_start (carrier_out_symbol_start),
    .carrier_out_frame_start  (carrier_out_frame_start)
  );

  // Read-path latency
  // A data bin issued at edge 0 has its cell and control at edge 5 and its result at edge 7, and it is in the east
  // output register at edge 8 when the alignment buffer was empty and the output free. The checker drives nothing,
  // so synthesis removes it with the assertions.
  logic [7:0] issue_history;
  logic       east_free;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issue_history <= '0;
      east_free <= 1'b0;
    end else begin
      issue_history <= {issue_history[6:0], read_issue};
      east_free <= free_count == ($clog2(ALIGN_DEPTH) + 1)'(ALIGN_DEPTH) && (carrier_out_ready || !carrier_out_valid);
      assert (!issue_history[4] || (read_cell_valid && carrier_valid)) else $error("read data missed edge 5");
      assert (!issue_history[6] || result_valid) else $error("carrier missed edge 7");
      assert (!(issue_history[7] && east_free && !bist_active) || carrier_out_valid) else $error("carrier missed edge 8");
    end
  end

  // Memory BIST
  logic        bist_run_request;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_aborted;
  logic [15:0] bist_cycles;
  logic        datapath_idle;

  assign datapath_idle = write_path_idle & read_path_idle & carrier_path_idle;

  bangor_bist_controller u_bist_controller (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .bist_run_request   (bist_run_request),
    .datapath_idle      (datapath_idle),
    .port_fail          (port_fail),
    .bist_active        (bist_active),
    .bist_block_next    (bist_block_next),
    .bist_clear         (bist_clear),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_address       (bist_address),
    .bist_data_one      (bist_data_one),
    .bist_check         (bist_check),
    .bist_expect_one    (bist_expect_one),
    .bist_check_address (bist_check_address),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_aborted       (bist_aborted),
    .bist_cycles        (bist_cycles)
  );

  // BIST results, 26 bits per macro in macro order
  logic [363:0] bist_results;

  for (genvar m = 0; m < 14; m++) begin : g_results
    assign bist_results[26*m]             = port_fail[m];
    assign bist_results[26*m+14:26*m+1]   = port_fail_count[m];
    assign bist_results[26*m+25:26*m+15]  = port_first_fail_address[m];
  end

  // TAP
  bangor_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .clk              (tap_tck),
    .rst_n            (tap_reset_n),
    .scan_en          (scan_en),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .tdo_en           (tap_tdo_en),
    .test_mode        (test_mode),
    .bist_run_request (bist_run_request),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_aborted     (bist_aborted),
    .bist_cycles      (bist_cycles),
    .bist_results     (bist_results)
  );

endmodule
