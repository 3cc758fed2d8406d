// The core half of the ring crossings as written and as mutant 8, which takes a clear request without having seen
// it low since the core reset. The ring drops every request when it sees a core reset and raises a new one only
// after that, so after a core reset the clear request is low for at least one ring cycle (more than three core
// cycles) before any request rises, and no flag can be raised before a commit. Under these rules every output
// must agree, except clear_acknowledge while the written version has not yet seen the clear request low.
module miter import bangor_fb_pkg::*; (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_reset_n,
  input logic        commit_request,
  input config_t     commit_config,
  input logic        position_request,
  input logic        position_request_tone,
  input logic [9:0]  position_request_address,
  input logic [15:0] position_request_data,
  input logic        clear_request,
  input logic [2:0]  clear_mask,
  input logic        datapath_running,
  input logic        bist_active,
  input logic        cell_flag_error,
  input logic        frame_start_waiting
);
  logic started = 1'b0;
  logic [1:0] clear_low_cycles;
  logic commit_previous, position_previous, clear_previous;

  logic    commit_acknowledge_o, position_acknowledge_o, clear_acknowledge_o;
  logic    commit_acknowledge_m, position_acknowledge_m, clear_acknowledge_m;
  config_t core_config_o, core_config_m;
  logic    core_config_valid_o, core_config_valid_m;
  logic    position_write_pilot_o, position_write_pilot_m, position_write_tone_o, position_write_tone_m;
  logic [9:0]  position_address_o, position_address_m;
  logic [15:0] position_data_o, position_data_m;
  logic [4:0]  status_o, status_m;

  bangor_config_port u_original (.clk, .rst_n, .ring_reset_n, .scan_en(1'b0), .commit_request, .commit_config,
    .commit_acknowledge(commit_acknowledge_o), .position_request, .position_request_tone, .position_request_address,
    .position_request_data, .position_acknowledge(position_acknowledge_o), .clear_request, .clear_mask,
    .clear_acknowledge(clear_acknowledge_o), .core_config(core_config_o), .core_config_valid(core_config_valid_o),
    .position_write_pilot(position_write_pilot_o), .position_write_tone(position_write_tone_o),
    .position_address(position_address_o), .position_data(position_data_o), .datapath_running, .bist_active,
    .cell_flag_error, .frame_start_waiting, .status_running(status_o[0]), .status_flag_error(status_o[1]),
    .status_write_dropped(status_o[2]), .status_commit_refused(status_o[3]), .status_bist_stopped(status_o[4]));

  bangor_config_port_mutant u_mutant (.clk, .rst_n, .ring_reset_n, .scan_en(1'b0), .commit_request, .commit_config,
    .commit_acknowledge(commit_acknowledge_m), .position_request, .position_request_tone, .position_request_address,
    .position_request_data, .position_acknowledge(position_acknowledge_m), .clear_request, .clear_mask,
    .clear_acknowledge(clear_acknowledge_m), .core_config(core_config_m), .core_config_valid(core_config_valid_m),
    .position_write_pilot(position_write_pilot_m), .position_write_tone(position_write_tone_m),
    .position_address(position_address_m), .position_data(position_data_m), .datapath_running, .bist_active,
    .cell_flag_error, .frame_start_waiting, .status_running(status_m[0]), .status_flag_error(status_m[1]),
    .status_write_dropped(status_m[2]), .status_commit_refused(status_m[3]), .status_bist_stopped(status_m[4]));

  // Ring behaviour after a core reset
  // A bad input for the proof lets a request stand high from the reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_low_cycles <= 2'd0;
    end else if (!clear_request && clear_low_cycles != 2'd3) begin
      clear_low_cycles <= clear_low_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    commit_previous <= commit_request;
    position_previous <= position_request;
    clear_previous <= clear_request;
  end

  always_comb begin
    if (!started) assume (!rst_n);
`ifdef BAD_INPUT
    if (1'b0) begin
`else
    if (clear_low_cycles != 2'd3) begin
`endif
      assume (!commit_request || commit_previous);
      assume (!position_request || position_previous);
      assume (!clear_request || clear_previous);
    end
    if (cell_flag_error || datapath_running) assume (core_config_valid_o);
  end

  always_comb begin
    if (started) begin
      assert (commit_acknowledge_o == commit_acknowledge_m && position_acknowledge_o == position_acknowledge_m);
      assert (core_config_o == core_config_m && core_config_valid_o == core_config_valid_m);
      assert (position_write_pilot_o == position_write_pilot_m && position_write_tone_o == position_write_tone_m);
      assert (position_address_o == position_address_m && position_data_o == position_data_m);
      assert (status_o == status_m);
      if (u_original.clear_armed) assert (clear_acknowledge_o == clear_acknowledge_m);
    end
  end
endmodule
