// Core half of the ring crossings.
// We answer the ring node's commit, position write and clear requests on four-phase level handshakes. The ring holds
// each request's data stable while the request is up, so it is sampled in the one cycle the request is taken.
// After our own reset a request is taken only once it has been seen low, because the ring drops every request when it
// sees our reset, and raises a position write again once we are out of it. A ring reset is seen through a reset
// capture and clears our acknowledges.

module bangor_config_port
  import bangor_fb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_reset_n,
  input  logic        scan_en,

  input  logic        commit_request,
  input  config_t     commit_config,
  output logic        commit_acknowledge,

  input  logic        position_request,
  input  logic        position_request_tone,
  input  logic [9:0]  position_request_address,
  input  logic [15:0] position_request_data,
  output logic        position_acknowledge,

  input  logic        clear_request,
  input  logic [2:0]  clear_mask,
  output logic        clear_acknowledge,

  output config_t     core_config,
  output logic        core_config_valid,
  output logic        position_write_pilot,
  output logic        position_write_tone,
  output logic [9:0]  position_address,
  output logic [15:0] position_data,

  input  logic        datapath_running,
  input  logic        bist_active,
  input  logic        cell_flag_error,
  input  logic        frame_start_waiting,

  output logic        status_running,
  output logic        status_flag_error,
  output logic        status_write_dropped,
  output logic        status_commit_refused,
  output logic        status_bist_stopped
);

  // FFT 32K, PP7, extended carriers, L_F 60, unity gain
  localparam config_t RESET_CONFIG = {FFT_32K, 3'd6, 1'b1, 12'd60, 1'b0, 1'b0, 9'd0, 10'd0, 10'd0, 16'd1024};

  // Ring side, synchronized
  // The request synchronizers reset high, so a request is only taken after a low has come through them.
  logic ring_reset_seen;
  logic commit_request_sync;
  logic position_request_sync;
  logic clear_request_sync;

  bangor_reset_capture u_ring_reset (
    .clk(clk),
    .rst_n(rst_n),
    .foreign_rst_n(ring_reset_n),
    .foreign_active(ring_reset_seen)
  );

  bangor_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b111)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({commit_request, position_request, clear_request}),
    .q({commit_request_sync, position_request_sync, clear_request_sync})
  );

  // Request armed once seen low after our reset
  logic commit_armed;
  logic position_armed;
  logic clear_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
      position_armed <= 1'b0;
      clear_armed <= 1'b0;
    end else begin
      commit_armed <= commit_armed | ~commit_request_sync;
      position_armed <= position_armed | ~position_request_sync;
      clear_armed <= clear_armed | ~clear_request_sync;
    end
  end

  // Requests taken this cycle
  logic commit_take;
  logic position_take;
  logic clear_take;

  // A commit waits while a frame's first cell is between its transfer at the port and its write, so the frame keeps
  // the configuration that the cell met on arrival.
  assign commit_take = commit_armed & commit_request_sync & ~commit_acknowledge & ~ring_reset_seen
                     & ~frame_start_waiting;
  assign position_take = position_armed & position_request_sync & ~position_acknowledge & ~ring_reset_seen;
  assign clear_take = clear_armed & clear_request_sync & ~clear_acknowledge & ~ring_reset_seen;

  // Acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
      position_acknowledge <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else if (ring_reset_seen) begin
      commit_acknowledge <= 1'b0;
      position_acknowledge <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= commit_take | (commit_acknowledge & commit_request_sync);
      position_acknowledge <= position_take | (position_acknowledge & position_request_sync);
      clear_acknowledge <= clear_take | (clear_acknowledge & clear_request_sync);
    end
  end

  // Datapath started since reset
  // core_config_valid counts as started too, because datapath_running follows a commit by a cycle or more.
  logic datapath_started;

  assign datapath_started = (datapath_running | core_config_valid) & ~bist_active;

  // Commit check
  logic commit_invalid;
  logic commit_changes_tables;
  logic commit_refused;

  logic [11:0] commit_shortest_frame;

  // A pattern that the standard does not allow with the FFT size and carrier mode has no cell count.
  assign commit_shortest_frame = 12'(p2_symbol_count(commit_config.fft_size)) + 12'd1;

  assign commit_invalid = (commit_config.fft_size > FFT_32K)
                        | (commit_config.extended & (commit_config.fft_size < FFT_8K))
                        | (cells_normal(commit_config.fft_size, commit_config.pilot_pattern, commit_config.extended) == 15'd0)
                        | (commit_config.frame_closing
                           & (cells_closing(commit_config.fft_size, commit_config.pilot_pattern, commit_config.extended) == 15'd0))
                        | (commit_config.frame_length < commit_shortest_frame);

  assign commit_changes_tables = (commit_config.fft_size != core_config.fft_size)
                               | (commit_config.pilot_pattern != core_config.pilot_pattern)
                               | (commit_config.extended != core_config.extended)
                               | (commit_config.tone_enable != core_config.tone_enable)
                               | (commit_config.tone_count != core_config.tone_count)
                               | (commit_config.pilot_count != core_config.pilot_count)
                               | (commit_config.p2_tone_count != core_config.p2_tone_count);

  assign commit_refused = commit_invalid | (datapath_started & commit_changes_tables);

  // Core configuration
  logic config_load;
  logic config_clock;

  assign config_load = commit_take & ~commit_refused;

  // The gate is also open during reset, so a reset held from power-up loads the reset value on clock edges
  // even when its asserting edge is never seen (simulation from time zero).
  bangor_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      core_config <= RESET_CONFIG;
    end else begin
      core_config <= commit_config;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_config_valid <= 1'b0;
    end else if (config_load) begin
      core_config_valid <= 1'b1;
    end
  end

  // Position writes
  // These registers drive the position SRAMs' enables, address and data through the port mux alone, so a reset
  // clears them only at a clock edge. An asynchronous clear could change the pins inside the macro's setup and hold
  // window and write a mixed address and data over a loaded word.
  logic position_allowed;

  assign position_allowed = ~(datapath_running | core_config_valid | bist_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_write_pilot <= 1'b0;
      position_write_tone <= 1'b0;
    end else begin
      position_write_pilot <= position_take & position_allowed & ~position_request_tone;
      position_write_tone <= position_take & position_allowed & position_request_tone;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_address <= 10'd0;
      position_data <= 16'd0;
    end else if (position_take) begin
      position_address <= position_request_address;
      position_data <= position_request_data;
    end
  end

  // Sticky status
  // A flag raised in the same cycle as its clear stays set.
  logic [2:0] clear_now;

  assign clear_now = clear_take ? clear_mask : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flag_error <= 1'b0;
      status_write_dropped <= 1'b0;
      status_commit_refused <= 1'b0;
    end else begin
      status_flag_error <= cell_flag_error | (status_flag_error & ~clear_now[0]);
      status_write_dropped <= (position_take & ~position_allowed) | (status_write_dropped & ~clear_now[1]);
      status_commit_refused <= (commit_take & commit_refused) | (status_commit_refused & ~clear_now[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_running <= 1'b0;
      status_bist_stopped <= 1'b0;
    end else begin
      status_running <= datapath_running;
      status_bist_stopped <= bist_active;
    end
  end

endmodule
