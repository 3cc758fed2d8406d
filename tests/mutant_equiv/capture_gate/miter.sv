// The continual-pilot memory port (1024x16) as written and as mutant 0, which holds the capture gate's SCE pin
// high. Both share one macro whose A_DOUT behaves as the kit's model: it changes only at a clock edge with A_MEN and
// A_REN high, to any value. Once a read has been captured after the last reset the two read_data registers must
// agree, and the BIST results always.
module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        write_enable,
  input logic [9:0]  write_address,
  input logic [15:0] write_data,
  input logic [15:0] write_mask,
  input logic        read_enable,
  input logic [9:0]  read_address,
  input logic        bist_active,
  input logic        bist_block_next,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [10:0] bist_address,
  input logic        bist_data_one,
  input logic        bist_check,
  input logic        bist_expect_one,
  input logic [10:0] bist_check_address,
  input logic        bist_clear,
  input logic [15:0] any_read_value
);
  logic [15:0] read_data_original, read_data_mutant;
  logic        fail_original, fail_mutant;
  logic [13:0] count_original, count_mutant;
  logic [10:0] address_original, address_mutant;
  logic        men_original, wen_original, ren_original, bist_men_original;
  logic        men_mutant, wen_mutant, ren_mutant, bist_men_mutant;
  logic [9:0]  pin_address_original, pin_address_mutant;
  logic [15:0] macro_dout;
  logic        seen_capture = 1'b0;
  logic        started = 1'b0;

  memory_port_original #(.ADDRESS_BITS(10), .DATA_BITS(16)) u_original (
    .clk, .rst_n, .test_enable(1'b0), .write_enable, .write_address, .write_data, .write_mask, .read_enable,
    .read_address, .read_data(read_data_original), .bist_active, .bist_block_next, .bist_en, .bist_men, .bist_wen, .bist_ren,
    .bist_address, .bist_data_one, .bist_check, .bist_expect_one, .bist_check_address, .bist_clear,
    .bist_fail(fail_original), .bist_fail_count(count_original), .bist_first_fail_address(address_original),
    .pin_men(men_original), .pin_wen(wen_original), .pin_ren(ren_original), .pin_address(pin_address_original),
    .pin_bist_men(bist_men_original), .pin_dout(macro_dout));

  memory_port_mutant #(.ADDRESS_BITS(10), .DATA_BITS(16)) u_mutant (
    .clk, .rst_n, .test_enable(1'b0), .write_enable, .write_address, .write_data, .write_mask, .read_enable,
    .read_address, .read_data(read_data_mutant), .bist_active, .bist_block_next, .bist_en, .bist_men, .bist_wen, .bist_ren,
    .bist_address, .bist_data_one, .bist_check, .bist_expect_one, .bist_check_address, .bist_clear,
    .bist_fail(fail_mutant), .bist_fail_count(count_mutant), .bist_first_fail_address(address_mutant),
    .pin_men(men_mutant), .pin_wen(wen_mutant), .pin_ren(ren_mutant), .pin_address(pin_address_mutant),
    .pin_bist_men(bist_men_mutant), .pin_dout(macro_dout));

  // Macro read data as the kit's model drives it
  logic select_enable, select_read;
  assign select_enable = bist_en ? bist_men_original : men_original;
  assign select_read = bist_en ? bist_ren : ren_original;

  // A bad input for the proof: read data that changes in every cycle, which the mutant captures while the
  // written version holds
  always_ff @(posedge clk) begin
`ifdef BAD_INPUT
    macro_dout <= any_read_value;
`else
    if (select_enable && select_read) macro_dout <= any_read_value;
`endif
  end

  // Environment
  // The requests come from registers that a core reset clears at its first clock edge, the BIST controller gives the
  // next cycle's block of the functional enables a cycle ahead, and it checks a word only after reading it. The
  // port's own stage delays bist_check by a cycle, and the check address comes with that stage. The
  // proof starts in a core reset.
  logic reset_at_edge = 1'b1;
  logic block_previous;
  logic check_previous;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_at_edge <= !rst_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_previous <= 1'b0;
      check_previous <= 1'b0;
    end else begin
      block_previous <= bist_block_next;
      check_previous <= bist_check;
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (!rst_n && reset_at_edge) assume (!write_enable && !read_enable);
    if (!rst_n) assume (!bist_en);
    if (rst_n) assume ((bist_active || bist_en) == block_previous);
    if (check_previous && (bist_check_address >> 10) == 11'd0) assume (seen_capture);
  end

  // A core reset between a read and its capture leaves the original with older data, so the registers are
  // compared from the first capture after the last reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) seen_capture <= 1'b0;
    else if (u_original.read_pending) seen_capture <= 1'b1;
  end

  always_comb begin
    assert (men_original == men_mutant && wen_original == wen_mutant && ren_original == ren_mutant);
    assert (pin_address_original == pin_address_mutant && bist_men_original == bist_men_mutant);
    if (seen_capture) assert (read_data_original == read_data_mutant);
    if (started) begin
      assert (fail_original == fail_mutant && count_original == count_mutant);
      assert (address_original == address_mutant);
    end
  end
endmodule
