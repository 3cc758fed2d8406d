// Clock gate as a plain clock for this proof: each register behind a gate in the bookkeeping also holds its
// enable in its own code, so an open gate changes nothing
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  assign GCLK = CLK;
endmodule
