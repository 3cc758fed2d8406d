// Each side shows read_cell only in the cycles where read_cell_valid marks it, since the output stage merges it
// only for a data carrier, whose read always sets read_cell_valid in the same cycle. A bad input for the proof shows
// read_cell in every cycle.
module side_original import bangor_fb_pkg::*; (
  input  logic clk, input logic rst_n, input config_t [1:0] bank_config, input logic [1:0] bank_read_form,
  input  logic [1:0] bank_odd_table, input logic [1:0][14:0] bank_cell_count, input logic read_symbol_start,
  input  logic read_issue, input logic read_bank, input logic [14:0] read_index, input logic [11:0][63:0] symbol_read_data,
  output logic read_address_available, output logic [10:0] read_word, output logic [11:0] read_enable,
  output logic [19:0] shown_cell, output logic read_cell_valid, output logic read_path_idle);
  logic [19:0] read_cell;
  bangor_read_path u_path (.*);
`ifdef BAD_INPUT
  assign shown_cell = read_cell;
`else
  assign shown_cell = read_cell_valid ? read_cell : 20'd0;
`endif
endmodule

module side_mutant import bangor_fb_pkg::*; (
  input  logic clk, input logic rst_n, input config_t [1:0] bank_config, input logic [1:0] bank_read_form,
  input  logic [1:0] bank_odd_table, input logic [1:0][14:0] bank_cell_count, input logic read_symbol_start,
  input  logic read_issue, input logic read_bank, input logic [14:0] read_index, input logic [11:0][63:0] symbol_read_data,
  output logic read_address_available, output logic [10:0] read_word, output logic [11:0] read_enable,
  output logic [19:0] shown_cell, output logic read_cell_valid, output logic read_path_idle);
  logic [19:0] read_cell;
  bangor_read_path_mutant u_path (.*);
`ifdef BAD_INPUT
  assign shown_cell = read_cell;
`else
  assign shown_cell = read_cell_valid ? read_cell : 20'd0;
`endif
endmodule
