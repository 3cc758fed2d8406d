// The kit's sg13g2_slgcp_1 as its model's function reads: a latch open while CLK is low, on GATE or SCE, and-ed
// with CLK. The kit's model itself is built on a user-defined primitive with timing checks.
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
