// Carrier merge, gain, rounding and saturation
module bangor_output_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Carrier at edge 5, aligned with read_cell
  input  logic        carrier_valid,
  input  logic        carrier_use_data,     // 1: value is read_cell, 0: value is carrier_value
  input  logic [11:0] carrier_value,        // pilot +/-A or zero, real part only
  input  logic        carrier_reserved,
  input  logic        carrier_symbol_start,
  input  logic        carrier_frame_start,
  input  logic [15:0] carrier_gain,         // unsigned, 1024 is unity
  input  logic [19:0] read_cell,            // {q, i}, 10 bits each

  // Carrier at edge 7
  output logic        result_valid,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic        result_reserved,
  output logic        result_symbol_start,
  output logic        result_frame_start
);

  logic signed [11:0] merged_i;
  logic signed [11:0] merged_q;
  logic signed [16:0] gain_signed;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic               product_valid;
  logic               product_reserved;
  logic               product_symbol_start;
  logic               product_frame_start;
  logic signed [27:0] rounded_i;
  logic signed [27:0] rounded_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  // Merge
  always_comb begin
    if (carrier_use_data) begin
      merged_i = {{2{read_cell[9]}}, read_cell[9:0]};
      merged_q = {{2{read_cell[19]}}, read_cell[19:10]};
    end else begin
      merged_i = carrier_value;
      merged_q = 12'sd0;
    end
  end

  assign gain_signed = {1'b0, carrier_gain};

  // Edge 5: gain product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= carrier_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_i <= 28'(merged_i * gain_signed);
    product_q <= 28'(merged_q * gain_signed);
    product_reserved <= carrier_reserved;
    product_symbol_start <= carrier_symbol_start;
    product_frame_start <= carrier_frame_start;
  end

  // Rounding
  assign rounded_i = (product_i + 28'sd512) >>> 10;
  assign rounded_q = (product_q + 28'sd512) >>> 10;

  // Saturation to 16 bits
  always_comb begin
    if (rounded_i > 28'sd32767) begin
      saturated_i = 16'sh7fff;
    end else if (rounded_i < -28'sd32768) begin
      saturated_i = -16'sh8000;
    end else begin
      saturated_i = rounded_i[15:0];
    end
    if (rounded_q > 28'sd32767) begin
      saturated_q = 16'sh7fff;
    end else if (rounded_q < -28'sd32768) begin
      saturated_q = -16'sh8000;
    end else begin
      saturated_q = rounded_q[15:0];
    end
  end

  // Edge 6: rounded and saturated carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_i <= saturated_i;
    result_q <= saturated_q;
    result_reserved <= product_reserved;
    result_symbol_start <= product_symbol_start;
    result_frame_start <= product_frame_start;
  end

endmodule
