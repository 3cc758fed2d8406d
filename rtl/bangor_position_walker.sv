// Sorted position list reader for the continual-pilot and reserved-tone memories
//
// We read a list of increasing carrier positions from a position SRAM and offer them one at a time, with the
// symbol's offset added, for the pilot unit to compare against its carrier counter. A queue of READ_LATENCY + 3
// entries, counted together with the reads in flight, keeps one position a cycle available even when the
// positions are adjacent. A start drops the queue and every read in flight and walks a new list.
module bangor_position_walker #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int READ_LATENCY = 2                    // 2 or more
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,           // clock enable of clk, also masks read_request

  // Restart with a new list
  input  logic                     start,
  input  logic [ADDRESS_WIDTH-1:0] start_base,       // first word of the list
  input  logic [ADDRESS_WIDTH-1:0] start_count,      // words in the list
  input  logic [15:0]              offset,           // added to every position, held for the whole walk

  // Memory port read interface. read_request and read_address come from registers; read_data is valid in the
  // cycle READ_LATENCY clock edges after the cycle where read_request is high.
  output logic                     read_request,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic [15:0]              read_data,

  // Head of the list
  output logic                     position_valid,
  output logic [15:0]              position,
  output logic                     position_known,   // the head is valid or the list is exhausted
  input  logic                     position_take
);

  localparam int QUEUE_DEPTH = READ_LATENCY + 3;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_DEPTH - 1);

  logic                     request_register;
  logic [READ_LATENCY:1]    returning;
  logic                     arrive;
  logic                     issue;
  logic [ADDRESS_WIDTH-1:0] remaining;
  logic [COUNT_WIDTH-1:0]   pending;
  logic [COUNT_WIDTH-1:0]   occupancy;
  logic [COUNT_WIDTH:0]     committed;
  logic [15:0]              queue [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     take;

  assign read_request = request_register && enable;
  assign arrive = returning[READ_LATENCY];
  assign take = position_take && position_valid;

  // Read issue
  // read_address holds the word of the last issue, so a start loads it with the word before the list.
  assign committed = (COUNT_WIDTH + 1)'(occupancy) + (COUNT_WIDTH + 1)'(pending);
  assign issue = (remaining != '0) && (committed < (COUNT_WIDTH + 1)'(QUEUE_DEPTH));

  // The request and address reach the position SRAM's pins through the port mux alone, so a reset clears them
  // only at a clock edge. The enable that masks the request clears the same way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_register <= 1'b0;
      read_address <= '0;
    end else if (start) begin
      request_register <= 1'b0;
      read_address <= start_base - 1'b1;
    end else begin
      request_register <= issue;
      if (issue) begin
        read_address <= read_address + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      pending <= '0;
      returning <= '0;
    end else if (start) begin
      remaining <= start_count;
      pending <= '0;
      returning <= '0;
    end else begin
      if (issue) begin
        remaining <= remaining - 1'b1;
      end
      if (issue && !arrive) begin
        pending <= pending + 1'b1;
      end else if (arrive && !issue) begin
        pending <= pending - 1'b1;
      end
      returning <= {returning[READ_LATENCY-1:1], request_register};
    end
  end

  // Position queue
  always_ff @(posedge clk) begin
    if (arrive) begin
      queue[write_pointer] <= read_data + offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else if (start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (arrive) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (arrive && !take) begin
        occupancy <= occupancy + 1'b1;
      end else if (take && !arrive) begin
        occupancy <= occupancy - 1'b1;
      end
    end
  end

  assign position_valid = (occupancy != '0);
  assign position = queue[read_pointer];
  assign position_known = position_valid || ((remaining == '0) && (pending == '0));

endmodule
