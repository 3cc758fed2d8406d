// The west port writes straight into a two-entry skid buffer, so cell_in_ready comes from a
// register and may fall a cycle late without losing a cell. The head cell is checked against the
// position that the bookkeeping expects. Outside a frame we drop every cell until one carries the
// frame flag, and a cell with wrong flags ends the frame and is judged again in the next cycle as
// the first cell outside a frame. While a cell with the frame flag waits here, the core holds back
// a commit, so the frame is built with the configuration that its first cell met at the port.

module bangor_input_stage (
  input  logic        clk,
  input  logic        rst_n,

  // west port
  input  logic        cell_in_valid,
  output logic        cell_in_ready,
  input  logic [9:0]  cell_in_i,
  input  logic [9:0]  cell_in_q,
  input  logic        cell_in_symbol_start,
  input  logic        cell_in_frame_start,

  // datapath state
  input  logic        input_open,
  input  logic        bist_active,

  // expected position and bank state from the bookkeeping
  input  logic        expect_symbol_start,
  input  logic        expect_frame_start,
  input  logic        cell_accept,
  input  logic [1:0]  fill_cells_left,
  input  logic        fill_bank_full,
  input  logic        next_bank_full,

  // cell taken into the symbol being filled
  output logic        cell_write,
  output logic        cell_write_frame_start,
  output logic [19:0] cell_write_data,
  output logic        frame_start_waiting,
  output logic        flag_error
);

  typedef struct packed {
    logic       frame_start;
    logic       symbol_start;
    logic [9:0] q;
    logic [9:0] i;
  } entry_t;

  entry_t     head;
  entry_t     tail;
  entry_t     arriving;
  logic [1:0] entry_count;
  logic [1:0] entry_count_next;
  logic       push;
  logic       pop;
  logic       head_valid;
  logic       allowed;
  logic       in_frame;
  logic       head_mismatch;
  logic       head_discard;
  logic [1:0] port_cells;
  logic       symbol_taken;
  logic       bank_blocked;

  assign arriving = {cell_in_frame_start, cell_in_symbol_start, cell_in_q, cell_in_i};

  // Head decision
  assign allowed = input_open && !bist_active;
  assign head_valid = entry_count != 2'd0 && allowed;
  assign head_mismatch = in_frame && (head.symbol_start != expect_symbol_start ||
                                      head.frame_start != expect_frame_start);
  assign head_discard = !in_frame && !head.frame_start;

  assign flag_error = head_valid && head_mismatch;
  assign cell_write = head_valid && !head_mismatch && !head_discard && cell_accept;
  assign cell_write_frame_start = cell_write && head.frame_start;
  assign cell_write_data = {head.q, head.i};

  assign pop = cell_write || (head_valid && head_discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (flag_error) begin
      in_frame <= 1'b0;
    end else if (cell_write_frame_start) begin
      in_frame <= 1'b1;
    end
  end

  // Skid buffer
  assign push = cell_in_valid && cell_in_ready;
  assign entry_count_next = entry_count + 2'(push) - 2'(pop);

  // Bank swap
  // Ready is a register, so it is set from the cell the port will offer next. Once every cell of the
  // symbol being filled has been taken (written or waiting here), that cell opens the next symbol,
  // which goes to the other bank. It is taken only when its bank is free, so no cell waits here for
  // a swap.
  assign port_cells = entry_count + 2'(push);
  assign symbol_taken = port_cells > fill_cells_left;
  assign bank_blocked = symbol_taken ? next_bank_full : fill_bank_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      cell_in_ready <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      cell_in_ready <= allowed && entry_count_next != 2'd2 && !bank_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (entry_count == 2'd2) begin
        head <= tail;
      end else if (push) begin
        head <= arriving;
      end
    end else if (push && entry_count == 2'd0) begin
      head <= arriving;
    end
    if (push && entry_count_next == 2'd2) begin
      tail <= arriving;
    end
  end

  // A frame's first cell between its transfer and its write
  // BIST leaves cells here until the next core reset, and no commit then matters.
  assign frame_start_waiting = !bist_active && ((entry_count != 2'd0 && head.frame_start) ||
                                                (entry_count == 2'd2 && tail.frame_start));

endmodule
