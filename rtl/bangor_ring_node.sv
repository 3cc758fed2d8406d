// Register ring node in the ring_clk domain.
// Every ring word passes through one register stage. A request to this node is answered in place, unless it needs
// a crossing to the core that is still busy, in which case it is passed on unanswered for the master to send again.
// Commits, position writes and status clears each cross on a four-phase level handshake, and we drop our request
// half as soon as we see the core in reset, so a reset of either side leaves every handshake idle. A position write
// that the core had not acknowledged is raised again once the core is out of reset, because it was answered.

module bangor_ring_node
  import bangor_fb_pkg::*;
#(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        commit_request,
  output config_t     commit_config,
  input  logic        commit_acknowledge,

  output logic        position_request,
  output logic        position_request_tone,
  output logic [9:0]  position_request_address,
  output logic [15:0] position_request_data,
  input  logic        position_acknowledge,

  output logic        clear_request,
  output logic [2:0]  clear_mask,
  input  logic        clear_acknowledge,

  input  logic        status_running,
  input  logic        status_flag_error,
  input  logic        status_write_dropped,
  input  logic        status_commit_refused,
  input  logic        status_bist_stopped
);

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h03;
  localparam logic [7:0] ADDRESS_FFT_SIZE = 8'h10;
  localparam logic [7:0] ADDRESS_PILOT_PATTERN = 8'h11;
  localparam logic [7:0] ADDRESS_CARRIER_MODE = 8'h12;
  localparam logic [7:0] ADDRESS_FRAME_LENGTH = 8'h13;
  localparam logic [7:0] ADDRESS_FRAME_CLOSING = 8'h14;
  localparam logic [7:0] ADDRESS_TONE_ENABLE = 8'h15;
  localparam logic [7:0] ADDRESS_TONE_COUNT = 8'h16;
  localparam logic [7:0] ADDRESS_PILOT_COUNT = 8'h17;
  localparam logic [7:0] ADDRESS_P2_TONE_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_GAIN = 8'h19;
  localparam logic [7:0] ADDRESS_PILOT_ADDRESS = 8'h20;
  localparam logic [7:0] ADDRESS_PILOT_DATA = 8'h21;
  localparam logic [7:0] ADDRESS_TONE_ADDRESS = 8'h22;
  localparam logic [7:0] ADDRESS_TONE_DATA = 8'h23;

  localparam logic [15:0] BLOCK_ID = 16'hB2F0;

  // FFT 32K, PP7, extended carriers, L_F 60, unity gain
  localparam config_t RESET_CONFIG = {FFT_32K, 3'd6, 1'b1, 12'd60, 1'b0, 1'b0, 9'd0, 10'd0, 10'd0, 16'd1024};

  // Word fields
  logic       word_write;
  logic       word_response;
  logic [5:0] word_node;
  logic [7:0] word_address;
  logic [15:0] word_data;

  assign word_write = ring_in_data[31];
  assign word_response = ring_in_data[30];
  assign word_node = ring_in_data[29:24];
  assign word_address = ring_in_data[23:16];
  assign word_data = ring_in_data[15:0];

  // Core side, synchronized
  logic core_reset_seen;
  logic commit_acknowledge_sync;
  logic position_acknowledge_sync;
  logic clear_acknowledge_sync;
  logic running_sync;
  logic flag_error_sync;
  logic write_dropped_sync;
  logic commit_refused_sync;
  logic bist_stopped_sync;

  bangor_reset_capture u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .foreign_rst_n(core_reset_n),
    .foreign_active(core_reset_seen)
  );

  bangor_sync #(
    .WIDTH(3)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({commit_acknowledge, position_acknowledge, clear_acknowledge}),
    .q({commit_acknowledge_sync, position_acknowledge_sync, clear_acknowledge_sync})
  );

  bangor_sync #(
    .WIDTH(5)
  ) u_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({status_bist_stopped, status_commit_refused, status_write_dropped, status_flag_error, status_running}),
    .q({bist_stopped_sync, commit_refused_sync, write_dropped_sync, flag_error_sync, running_sync})
  );

  // Crossing state
  logic position_retry;
  logic commit_pending;
  logic position_busy;
  logic clear_busy;

  assign commit_pending = commit_request | commit_acknowledge_sync;
  assign position_busy = position_request | position_acknowledge_sync | position_retry;
  assign clear_busy = clear_request | clear_acknowledge_sync;

  // Request decode
  logic request;
  logic write_request;
  logic commit_word;
  logic position_word;
  logic refused;
  logic answered;
  logic answered_write;

  assign request = ring_in_valid & ~word_response & (word_node == RING_NODE);
  assign write_request = request & word_write;
  assign commit_word = word_address == ADDRESS_COMMIT;
  assign position_word = (word_address == ADDRESS_PILOT_DATA) | (word_address == ADDRESS_TONE_DATA);

  // Words that need a crossing that is busy, or a core in reset, go round again
  assign refused = write_request & ((commit_word & (commit_pending | core_reset_seen)) | (position_word & (position_busy | core_reset_seen)));
  assign answered = request & ~refused;
  assign answered_write = answered & word_write;

  // Shadow registers
  config_t shadow;
  logic [9:0] pilot_address;
  logic [8:0] tone_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= RESET_CONFIG;
    end else if (answered_write) begin
      case (word_address)
        ADDRESS_FFT_SIZE: shadow.fft_size <= word_data[2:0];
        ADDRESS_PILOT_PATTERN: shadow.pilot_pattern <= word_data[2:0];
        ADDRESS_CARRIER_MODE: shadow.extended <= word_data[0];
        ADDRESS_FRAME_LENGTH: shadow.frame_length <= word_data[11:0];
        ADDRESS_FRAME_CLOSING: shadow.frame_closing <= word_data[0];
        ADDRESS_TONE_ENABLE: shadow.tone_enable <= word_data[0];
        ADDRESS_TONE_COUNT: shadow.tone_count <= word_data[8:0];
        ADDRESS_PILOT_COUNT: shadow.pilot_count <= word_data[9:0];
        ADDRESS_P2_TONE_COUNT: shadow.p2_tone_count <= word_data[9:0];
        ADDRESS_GAIN: shadow.gain <= word_data;
        default: shadow <= shadow;
      endcase
    end
  end

  // Position addresses
  logic pilot_data_write;
  logic tone_data_write;

  assign pilot_data_write = answered_write & (word_address == ADDRESS_PILOT_DATA);
  assign tone_data_write = answered_write & (word_address == ADDRESS_TONE_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_address <= 10'd0;
    end else if (answered_write & (word_address == ADDRESS_PILOT_ADDRESS)) begin
      pilot_address <= word_data[9:0];
    end else if (pilot_data_write) begin
      pilot_address <= pilot_address + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_address <= 9'd0;
    end else if (answered_write & (word_address == ADDRESS_TONE_ADDRESS)) begin
      tone_address <= word_data[8:0];
    end else if (tone_data_write) begin
      tone_address <= tone_address + 9'd1;
    end
  end

  // Commit handshake, ring half
  logic commit_accept;
  logic commit_clock;

  assign commit_accept = answered_write & commit_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else if (core_reset_seen) begin
      commit_request <= 1'b0;
    end else if (commit_request & commit_acknowledge_sync) begin
      commit_request <= 1'b0;
    end else if (commit_accept) begin
      commit_request <= 1'b1;
    end
  end

  // Committed configuration
  // No reset, so a ring reset cannot change it while the core may still be sampling it.
  bangor_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_accept),
    .test_enable(scan_en),
    .gated_clk(commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    commit_config <= shadow;
  end

  // Position write handshake, ring half
  // The core may have written the word before its reset took the acknowledge away, so sending it again can only
  // repeat the same write. The held data below cannot change meanwhile, since the crossing counts as busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_request <= 1'b0;
      position_retry <= 1'b0;
    end else if (position_request & position_acknowledge_sync) begin
      position_request <= 1'b0;
    end else if (core_reset_seen) begin
      position_request <= 1'b0;
      position_retry <= position_retry | position_request;
    end else if (position_retry) begin
      position_request <= 1'b1;
      position_retry <= 1'b0;
    end else if (pilot_data_write | tone_data_write) begin
      position_request <= 1'b1;
    end
  end

  // Position write data, held without reset while the request is up
  always_ff @(posedge clk) begin
    if (pilot_data_write) begin
      position_request_tone <= 1'b0;
      position_request_address <= pilot_address;
      position_request_data <= word_data;
    end else if (tone_data_write) begin
      position_request_tone <= 1'b1;
      position_request_address <= {1'b0, tone_address};
      position_request_data <= word_data;
    end
  end

  // Status clear
  // CLEAR is always answered, so its bits collect here until the clear handshake is free.
  logic [2:0] clear_new;
  logic [2:0] clear_waiting;
  logic       clear_launch;

  assign clear_new = (answered_write & (word_address == ADDRESS_CLEAR)) ? word_data[6:4] : 3'b000;
  assign clear_launch = ~clear_busy & ~core_reset_seen & (clear_waiting != 3'b000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_waiting <= 3'b000;
    end else if (core_reset_seen) begin
      clear_waiting <= 3'b000;
    end else if (clear_launch) begin
      clear_waiting <= clear_new;
    end else begin
      clear_waiting <= clear_waiting | clear_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else if (core_reset_seen) begin
      clear_request <= 1'b0;
    end else if (clear_request & clear_acknowledge_sync) begin
      clear_request <= 1'b0;
    end else if (clear_launch) begin
      clear_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_launch) begin
      clear_mask <= clear_waiting;
    end
  end

  // Read data
  logic [15:0] status_value;
  logic [15:0] read_value;

  assign status_value = {8'd0, bist_stopped_sync, commit_refused_sync, write_dropped_sync, flag_error_sync, core_reset_seen, running_sync, commit_pending, position_busy};

  always_comb begin
    case (word_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_STATUS: read_value = status_value;
      ADDRESS_FFT_SIZE: read_value = {13'd0, shadow.fft_size};
      ADDRESS_PILOT_PATTERN: read_value = {13'd0, shadow.pilot_pattern};
      ADDRESS_CARRIER_MODE: read_value = {15'd0, shadow.extended};
      ADDRESS_FRAME_LENGTH: read_value = {4'd0, shadow.frame_length};
      ADDRESS_FRAME_CLOSING: read_value = {15'd0, shadow.frame_closing};
      ADDRESS_TONE_ENABLE: read_value = {15'd0, shadow.tone_enable};
      ADDRESS_TONE_COUNT: read_value = {7'd0, shadow.tone_count};
      ADDRESS_PILOT_COUNT: read_value = {6'd0, shadow.pilot_count};
      ADDRESS_P2_TONE_COUNT: read_value = {6'd0, shadow.p2_tone_count};
      ADDRESS_GAIN: read_value = shadow.gain;
      ADDRESS_PILOT_ADDRESS: read_value = {6'd0, pilot_address};
      ADDRESS_TONE_ADDRESS: read_value = {7'd0, tone_address};
      default: read_value = 16'd0;
    endcase
  end

  // Ring register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (answered) begin
        ring_out_data <= {word_write, 1'b1, word_node, word_address, word_write ? word_data : read_value};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
