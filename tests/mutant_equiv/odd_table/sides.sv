// Each side holds one bookkeeping in the environment of the rest of the core, built from free inputs: the table
// fields of the configuration load only before the first commit or after BIST, core_config_valid and BIST hold
// until the next core reset, cells and flag errors come only while the input is open and the symbol takes them,
// and a symbol counts as written two cycles after its last cell.
module side_original import bangor_fb_pkg::*; (
  input logic clk, input logic rst_n, input logic config_load, input config_t config_value, input logic bist_start,
  input logic cell_offered, input logic cell_frame_flag, input logic flag_error_offered, input logic [1:0] bank_release,
  output logic [191:0] shown);
`include "side_body.svh"
  bangor_bookkeeping u_bookkeeping (.*);
endmodule

module side_mutant import bangor_fb_pkg::*; (
  input logic clk, input logic rst_n, input logic config_load, input config_t config_value, input logic bist_start,
  input logic cell_offered, input logic cell_frame_flag, input logic flag_error_offered, input logic [1:0] bank_release,
  output logic [191:0] shown);
`include "side_body.svh"
  bangor_bookkeeping_mutant u_bookkeeping (.*);
endmodule
