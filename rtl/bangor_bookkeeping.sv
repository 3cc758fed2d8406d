// While a symbol fills we prepare the index, type, cell count and interleaver form of the next
// one, so that at its last cell the next symbol opens at once and the write-side interleaver
// restarts in the same cycle. After a flag error or a start the next symbol is always symbol 0 of
// a frame, which takes three setup steps. At the last cell of a
// symbol we store its descriptor with its bank and move to the other bank, which takes cells only
// once the carrier sequencer has released it.

module bangor_bookkeeping
  import bangor_fb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // configuration and datapath state
  input  config_t          core_config,
  input  logic             core_config_valid,
  input  logic             bist_active,
  output logic             datapath_running,
  output logic             input_open,

  // input stage
  output logic             expect_symbol_start,
  output logic             expect_frame_start,
  output logic             cell_accept,
  output logic [1:0]       fill_cells_left,
  output logic             fill_bank_full,
  output logic             next_bank_full,
  input  logic             cell_write,
  input  logic             cell_write_frame_start,
  input  logic             flag_error,

  // write path
  output logic             cell_write_bank,
  output logic [14:0]      cell_write_index,
  output logic             cell_write_last,
  input  logic             symbol_written,
  input  logic             symbol_written_bank,

  // banks and their descriptors
  output logic [1:0]       bank_full,
  input  logic [1:0]       bank_release,
  output config_t [1:0]    bank_config,
  output logic [1:0][1:0]  bank_symbol_type,
  output logic [1:0][11:0] bank_symbol_index,
  output logic [1:0]       bank_frame_start,
  output logic [1:0]       bank_read_form,
  output logic [1:0]       bank_odd_table,
  output logic [1:0][14:0] bank_cell_count
);

  logic        bist_stopped;
  logic        running_previous;
  logic        start_event;

  logic [9:0]  p2_tones;
  logic [8:0]  normal_tones;
  logic [14:0] setup_cell_count;

  config_t     frame_config;
  logic        frame_config_clk;
  logic [11:0] frame_last_index;

  logic        setup_request;
  logic [1:0]  setup_step;
  logic [11:0] fill_index;
  logic        fill_index_zero;
  logic        fill_last_of_frame;
  logic [1:0]  fill_type;
  logic        fill_odd;
  logic        fill_read_form;
  logic        fill_odd_table;
  logic [14:0] fill_cell_count;
  logic [14:0] fill_last_position;
  logic        fill_open;
  logic        fill_bank;
  logic [14:0] cell_position;
  logic [14:0] cells_after;
  logic        symbol_empty;
  logic        symbol_done;

  logic [11:0] next_index;
  logic [1:0]  next_type;
  logic        next_read_form;
  logic        next_odd_table;
  logic [14:0] next_cell_count;
  logic [14:0] next_last_position;
  logic        symbol_next;

  logic        interleaver_restart;
  logic [14:0] interleaved_index;
  logic        interleaved_valid;

  logic [1:0]  descriptor_write;
  logic [1:0]  descriptor_clk;

  // Datapath running
  // A BIST stop holds until the next core reset, because the banks then hold march data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_stopped <= 1'b0;
      datapath_running <= 1'b0;
      running_previous <= 1'b0;
    end else begin
      bist_stopped <= bist_stopped || bist_active;
      datapath_running <= core_config_valid && !bist_active && !bist_stopped;
      running_previous <= datapath_running;
    end
  end

  assign start_event = datapath_running && !running_previous;

  // The input opens once the first symbol is set up, so that cells offered at once after a
  // commit never meet a closed symbol.
  assign input_open = datapath_running && !start_event && setup_step == 2'd0;

  // Cell count of the symbol being set up
  // The fields behind the counts cannot change while the datapath runs, since such a commit is
  // refused, so the setup reads them from the committed configuration. The P2 count of the
  // standard already leaves out the P2 reserved tones.
  assign p2_tones = core_config.tone_enable ? core_config.p2_tone_count : 10'd0;
  assign normal_tones = core_config.tone_enable ? core_config.tone_count : 9'd0;

  function automatic logic [14:0] cells_of_type(input logic [1:0] symbol_type);
    case (symbol_type)
      SYMBOL_P2: return cells_p2(core_config.fft_size, core_config.extended);
      SYMBOL_CLOSING: return cells_closing(core_config.fft_size, core_config.pilot_pattern,
                                           core_config.extended) - 15'(p2_tones);
      default: return cells_normal(core_config.fft_size, core_config.pilot_pattern,
                                   core_config.extended) - 15'(normal_tones);
    endcase
  endfunction

  assign setup_cell_count = cells_of_type(fill_type);

  // Frame configuration, taken at the frame start
  bangor_clock_gate u_frame_config_gate (
    .clk         (clk),
    .enable      (cell_write_frame_start),
    .test_enable (test_enable),
    .gated_clk   (frame_config_clk)
  );

  always_ff @(posedge frame_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_config <= '0;
    end else if (cell_write_frame_start) begin
      frame_config <= core_config;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last_index <= '0;
      fill_last_of_frame <= 1'b0;
    end else begin
      frame_last_index <= frame_config.frame_length - 12'd1;
      fill_last_of_frame <= fill_index == frame_last_index;
    end
  end

  // Next symbol
  // Each register settles within five cycles of the symbol's first cell, long before its last.
  // The fields behind type and count cannot change while the datapath runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      next_type <= SYMBOL_P2;
      next_read_form <= 1'b0;
      next_odd_table <= 1'b0;
      next_cell_count <= '0;
      next_last_position <= '0;
    end else begin
      next_index <= fill_last_of_frame ? 12'd0 : fill_index + 12'd1;
      if (next_index < 12'(p2_symbol_count(core_config.fft_size))) begin
        next_type <= SYMBOL_P2;
      end else if (frame_config.frame_closing && next_index == frame_last_index) begin
        next_type <= SYMBOL_CLOSING;
      end else begin
        next_type <= SYMBOL_NORMAL;
      end
      next_read_form <= interleaver_read_form(core_config.fft_size, next_index[0]);
      next_odd_table <= interleaver_odd_table(core_config.fft_size, next_index[0]);
      next_cell_count <= cells_of_type(next_type);
      next_last_position <= next_cell_count - 15'd1;
    end
  end

  // Symbol setup
  assign symbol_done = cell_write && cell_position == fill_last_position;
  assign setup_request = start_event || flag_error;
  assign symbol_next = symbol_done && !setup_request;
  assign interleaver_restart = setup_step == 2'd3 || symbol_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_step <= '0;
      fill_index <= '0;
      fill_index_zero <= 1'b1;
      fill_type <= SYMBOL_P2;
      fill_odd <= 1'b0;
      fill_read_form <= 1'b0;
      fill_odd_table <= 1'b0;
      fill_cell_count <= '0;
      fill_last_position <= '0;
      fill_open <= 1'b0;
    end else if (setup_request) begin
      setup_step <= 2'd1;
      fill_index <= '0;
      fill_index_zero <= 1'b1;
      fill_open <= 1'b0;
    end else if (symbol_next) begin
      setup_step <= 2'd0;
      fill_index <= next_index;
      fill_index_zero <= next_index == 12'd0;
      fill_type <= next_type;
      fill_odd <= next_index[0];
      fill_read_form <= next_read_form;
      fill_odd_table <= next_odd_table;
      fill_cell_count <= next_cell_count;
      fill_last_position <= next_last_position;
      fill_open <= 1'b1;
    end else begin
      case (setup_step)
        2'd1: begin
          if (fill_index < 12'(p2_symbol_count(core_config.fft_size))) begin
            fill_type <= SYMBOL_P2;
          end else if (frame_config.frame_closing && fill_index == frame_last_index) begin
            fill_type <= SYMBOL_CLOSING;
          end else begin
            fill_type <= SYMBOL_NORMAL;
          end
          fill_odd <= fill_index[0];
          setup_step <= 2'd2;
        end
        2'd2: begin
          fill_cell_count <= setup_cell_count;
          fill_read_form <= interleaver_read_form(core_config.fft_size, fill_odd);
          fill_odd_table <= interleaver_odd_table(core_config.fft_size, fill_odd);
          setup_step <= 2'd3;
        end
        2'd3: begin
          fill_last_position <= fill_cell_count - 15'd1;
          fill_open <= 1'b1;
          setup_step <= 2'd0;
        end
        default: begin
          setup_step <= 2'd0;
        end
      endcase
    end
  end

  // Write-side interleaver
  bangor_interleaver u_write_interleaver (
    .clk                (clk),
    .rst_n              (rst_n),
    .restart            (interleaver_restart),
    .restart_fft_size   (core_config.fft_size),
    .restart_odd_table  (symbol_next ? next_odd_table : fill_odd_table),
    .restart_cell_count (symbol_next ? next_cell_count : fill_cell_count),
    .address_take       (cell_write && !fill_read_form),
    .address            (interleaved_index),
    .address_valid      (interleaved_valid),
    .address_pair_valid ()
  );

  // Cell position in the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_position <= '0;
      symbol_empty <= 1'b1;
      fill_bank <= 1'b0;
    end else if (setup_request || symbol_done) begin
      cell_position <= '0;
      symbol_empty <= 1'b1;
      fill_bank <= symbol_done ? !fill_bank : fill_bank;
    end else if (cell_write) begin
      cell_position <= cell_position + 15'd1;
      symbol_empty <= 1'b0;
    end
  end

  assign expect_symbol_start = symbol_empty;
  assign expect_frame_start = symbol_empty && fill_index_zero;
  assign cell_accept = fill_open && !bank_full[fill_bank] && (fill_read_form || interleaved_valid);

  // Cells after the current position, up to three, for the input's bank swap
  assign cells_after = fill_last_position - cell_position;
  assign fill_cells_left = cells_after > 15'd2 ? 2'd3 : cells_after[1:0];
  assign fill_bank_full = bank_full[fill_bank];
  assign next_bank_full = bank_full[!fill_bank];

  assign cell_write_bank = fill_bank;
  assign cell_write_index = fill_read_form ? cell_position : interleaved_index;
  assign cell_write_last = cell_position == fill_last_position;

  // Bank state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (symbol_written && symbol_written_bank == 1'(b)) begin
          bank_full[b] <= 1'b1;
        end else if (bank_release[b]) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // Descriptors, written with the last cell of the symbol
  for (genvar b = 0; b < 2; b++) begin : g_descriptor
    config_t     stored_config;
    logic [1:0]  stored_type;
    logic [11:0] stored_index;
    logic        stored_frame_start;
    logic        stored_read_form;
    logic        stored_odd_table;
    logic [14:0] stored_cell_count;

    assign descriptor_write[b] = symbol_done && fill_bank == 1'(b);

    bangor_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_write[b]),
      .test_enable (test_enable),
      .gated_clk   (descriptor_clk[b])
    );

    always_ff @(posedge descriptor_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        stored_config <= '0;
        stored_type <= '0;
        stored_index <= '0;
        stored_frame_start <= 1'b0;
        stored_read_form <= 1'b0;
        stored_odd_table <= 1'b0;
        stored_cell_count <= '0;
      end else if (descriptor_write[b]) begin
        stored_config <= frame_config;
        stored_type <= fill_type;
        stored_index <= fill_index;
        stored_frame_start <= fill_index_zero;
        stored_read_form <= fill_read_form;
        stored_odd_table <= fill_odd_table;
        stored_cell_count <= fill_cell_count;
      end
    end

    assign bank_config[b] = stored_config;
    assign bank_symbol_type[b] = stored_type;
    assign bank_symbol_index[b] = stored_index;
    assign bank_frame_start[b] = stored_frame_start;
    assign bank_read_form[b] = stored_read_form;
    assign bank_odd_table[b] = stored_odd_table;
    assign bank_cell_count[b] = stored_cell_count;
  end

endmodule
