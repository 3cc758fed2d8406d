// Original and mutant 14 side by side on the same inputs. From a restart that follows the last reset on, the
// queue outputs must agree; the write side uses them only then, since no cell is taken before its symbol opens.
module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        restart,
  input logic [2:0]  restart_fft_size,
  input logic        restart_odd_table,
  input logic [14:0] restart_cell_count,
  input logic        address_take
);
  logic [14:0] address_original, address_mutant;
  logic valid_original, valid_mutant, pair_original, pair_mutant;
  logic restarted = 1'b0;

  bangor_interleaver u_original (.clk, .rst_n, .restart, .restart_fft_size, .restart_odd_table, .restart_cell_count,
    .address_take, .address(address_original), .address_valid(valid_original), .address_pair_valid(pair_original));
  bangor_interleaver_mutant u_mutant (.clk, .rst_n, .restart, .restart_fft_size, .restart_odd_table, .restart_cell_count,
    .address_take, .address(address_mutant), .address_valid(valid_mutant), .address_pair_valid(pair_mutant));

  // A bad input for the proof compares from the end of the reset, before the first restart
`ifdef BAD_INPUT
  always_ff @(posedge clk) restarted <= rst_n;
`else
  always_ff @(posedge clk) restarted <= rst_n && (restart || restarted);
`endif

  always_comb begin
    if (restarted && rst_n) begin
      assert (valid_original == valid_mutant);
      assert (pair_original == pair_mutant);
      assert (!valid_original || address_original == address_mutant);
    end
  end
endmodule
