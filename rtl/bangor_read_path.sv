// The read path turns a read of the carrier sequencer into word, macro, slot and bank at edge 1,
// and that register drives the macro pins of the bank being read. The memory ports capture the
// words at edge 3, and each macro pair takes its own copy of the bank and slot select at the same
// edge. At edge 4 each pair registers its selected cell next to its pins, and at edge 5 we select the macro, five cycles after the read with no stall. Read-form
// symbols take their positions from our own interleaver, restarted at each symbol start from the
// descriptor of that bank.

module bangor_read_path
  import bangor_fb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // descriptors of the two banks
  input  config_t [1:0]         bank_config,
  input  logic [1:0]            bank_read_form,
  input  logic [1:0]            bank_odd_table,
  input  logic [1:0][14:0]      bank_cell_count,

  // read requests from the carrier sequencer (edge 0)
  input  logic                  read_symbol_start,
  input  logic                  read_issue,
  input  logic                  read_bank,
  input  logic [14:0]           read_index,
  output logic                  read_address_available,

  // symbol memory ports, index bank * 6 + macro
  output logic [10:0]           read_word,
  output logic [11:0]           read_enable,
  input  logic [11:0][63:0]     symbol_read_data,

  // gathered cell (edge 5)
  output logic [19:0]           read_cell,
  output logic                  read_cell_valid,
  output logic                  read_path_idle
);

  logic        read_form;
  logic [14:0] interleaved_index;
  logic        interleaver_pair_valid;
  logic [14:0] cell_index;
  logic [3:0]  upper;
  logic [1:0]  slot;
  logic [2:0]  macro;

  logic        access_valid;
  logic        access_bank;
  logic [2:0]  access_macro;
  logic [1:0]  access_slot;
  logic        memory_valid;
  logic        memory_bank;
  logic [2:0]  memory_macro;
  logic [1:0]  memory_slot;
  logic        capture_valid;
  logic [2:0]  capture_macro;

  logic [5:0][63:0] pair_word;
  logic [5:0][19:0] pair_cell;
  logic [5:0][19:0] pair_cell_held;
  logic             select_valid;
  logic [2:0]       select_macro;
  logic [19:0]      gathered_cell;

  // Interleaver form of the symbol being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_form <= 1'b0;
    end else if (read_symbol_start) begin
      read_form <= bank_read_form[read_bank];
    end
  end

  bangor_interleaver u_read_interleaver (
    .clk                (clk),
    .rst_n              (rst_n),
    .restart            (read_symbol_start),
    .restart_fft_size   (bank_config[read_bank].fft_size),
    .restart_odd_table  (bank_odd_table[read_bank]),
    .restart_cell_count (bank_cell_count[read_bank]),
    .address_take       (read_issue && read_form),
    .address            (interleaved_index),
    .address_valid      (),
    .address_pair_valid (interleaver_pair_valid)
  );

  // Two queued positions are needed, because a read issued in this cycle takes one before the
  // sequencer's next read arrives. In the cycle of a symbol start the queue still holds the old
  // symbol's positions.
  assign read_address_available = !read_symbol_start && (!read_form || interleaver_pair_valid);

  // Slot, macro and word
  assign cell_index = read_form ? interleaved_index : read_index;
  assign upper = cell_index[14:11];
  assign slot = (upper >= 4'd12) ? 2'd2 : ((upper >= 4'd6) ? 2'd1 : 2'd0);
  assign macro = 3'(upper - ((slot == 2'd2) ? 4'd12 : ((slot == 2'd1) ? 4'd6 : 4'd0)));

  // Edge 1, address register on the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_enable <= '0;
    end else begin
      access_valid <= read_issue;
      read_enable <= read_issue ? (12'd1 << (read_bank ? 4'(macro) + 4'd6 : 4'(macro))) : 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_word <= cell_index[10:0];
      access_bank <= read_bank;
      access_macro <= macro;
      access_slot <= slot;
    end
  end

  // Select pipeline, edges 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      memory_valid <= access_valid;
      capture_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_bank <= access_bank;
    memory_macro <= access_macro;
    memory_slot <= access_slot;
    capture_macro <= memory_macro;
  end

  // Pair and slot select, edge 4
  // Each pair holds the same cells in both banks and sits on one channel, so the bank and slot
  // selects stay local and only 20 bits per pair travel to the macro select. Registering the cell at
  // the pair takes the crossing of the macro array out of the select cycle (run r10). Each pair also
  // has its own copy of the selects, since one register broadcasting them across the array missed
  // setup by 2.9 ns (run r11). Synthesis keeps the six copies apart (flow/synth.tcl).
  for (genvar m = 0; m < 6; m++) begin : g_pair
    logic       pair_bank;
    logic [1:0] pair_slot;

    always_ff @(posedge clk) begin
      pair_bank <= memory_bank;
      pair_slot <= memory_slot;
    end

    assign pair_word[m] = pair_bank ? symbol_read_data[m + 6] : symbol_read_data[m];
    assign pair_cell[m] = (pair_slot == 2'd0) ? pair_word[m][19:0] :
                          ((pair_slot == 2'd1) ? pair_word[m][39:20] : pair_word[m][59:40]);

    always_ff @(posedge clk) begin
      if (capture_valid) begin
        pair_cell_held[m] <= pair_cell[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_macro <= capture_macro;
  end

  // Macro select, edge 5
  always_comb begin
    case (select_macro)
      3'd0: gathered_cell = pair_cell_held[0];
      3'd1: gathered_cell = pair_cell_held[1];
      3'd2: gathered_cell = pair_cell_held[2];
      3'd3: gathered_cell = pair_cell_held[3];
      3'd4: gathered_cell = pair_cell_held[4];
      default: gathered_cell = pair_cell_held[5];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell_valid <= 1'b0;
    end else begin
      read_cell_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      read_cell <= gathered_cell;
    end
  end

  assign read_path_idle = !access_valid && !memory_valid && !capture_valid && !select_valid && !read_cell_valid;

endmodule
