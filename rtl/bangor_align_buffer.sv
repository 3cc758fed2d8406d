// Output alignment buffer and east output register
module bangor_align_buffer #(
  parameter int ALIGN_DEPTH = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           flush,              // BIST stop: drop every stored carrier

  // Carrier at edge 7
  input  logic                           result_valid,
  input  logic [15:0]                    result_i,
  input  logic [15:0]                    result_q,
  input  logic                           result_reserved,
  input  logic                           result_symbol_start,
  input  logic                           result_frame_start,

  // Free entries, for the sequencer's credit count
  output logic [$clog2(ALIGN_DEPTH):0]   free_count,

  // East output register (edge 8)
  output logic                           carrier_out_valid,
  input  logic                           carrier_out_ready,
  output logic [15:0]                    carrier_out_i,
  output logic [15:0]                    carrier_out_q,
  output logic                           carrier_out_reserved,
  output logic                           carrier_out_symbol_start,
  output logic                           carrier_out_frame_start
);

  localparam int POINTER_WIDTH = $clog2(ALIGN_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ALIGN_DEPTH - 1);

  logic [34:0]              entry [ALIGN_DEPTH];
  logic [ALIGN_DEPTH-1:0]   entry_clock;
  logic [ALIGN_DEPTH-1:0]   entry_write;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored_count;
  logic                     buffer_empty;
  logic                     east_load;
  logic                     push;
  logic                     pop;
  logic [34:0]              result_word;
  logic [34:0]              head_word;

  assign result_word = {result_frame_start, result_symbol_start, result_reserved, result_q, result_i};
  assign buffer_empty = (stored_count == '0);
  assign east_load = !carrier_out_valid || carrier_out_ready;

  // The incoming carrier is stored in the entry at the write pointer even when it goes straight to the east
  // register, so the entry clock enables do not depend on carrier_out_ready. The pointer moves only on a push.
  assign push = result_valid && !(buffer_empty && east_load);
  assign pop = !buffer_empty && east_load;

  // Entries
  for (genvar index = 0; index < ALIGN_DEPTH; index++) begin : g_entry
    assign entry_write[index] = result_valid && (write_pointer == POINTER_WIDTH'(index));

    bangor_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [34:0] stored_word;

    always_ff @(posedge entry_clock[index]) begin
      stored_word <= result_word;
    end

    assign entry[index] = stored_word;
  end

  assign head_word = entry[read_pointer];

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      free_count <= COUNT_WIDTH'(ALIGN_DEPTH);
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      free_count <= COUNT_WIDTH'(ALIGN_DEPTH);
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        stored_count <= stored_count + 1'b1;
        free_count <= free_count - 1'b1;
      end else if (pop && !push) begin
        stored_count <= stored_count - 1'b1;
        free_count <= free_count + 1'b1;
      end
    end
  end

  // East output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_out_valid <= 1'b0;
      carrier_out_i <= '0;
      carrier_out_q <= '0;
      carrier_out_reserved <= 1'b0;
      carrier_out_symbol_start <= 1'b0;
      carrier_out_frame_start <= 1'b0;
    end else if (flush) begin
      carrier_out_valid <= 1'b0;
    end else if (east_load) begin
      if (!buffer_empty) begin
        carrier_out_valid <= 1'b1;
        {carrier_out_frame_start, carrier_out_symbol_start, carrier_out_reserved, carrier_out_q, carrier_out_i} <= head_word;
      end else if (result_valid) begin
        carrier_out_valid <= 1'b1;
        {carrier_out_frame_start, carrier_out_symbol_start, carrier_out_reserved, carrier_out_q, carrier_out_i} <= result_word;
      end else begin
        carrier_out_valid <= 1'b0;
      end
    end
  end

endmodule
