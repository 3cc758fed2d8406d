  localparam config_t RESET_CONFIG = {FFT_32K, 3'd6, 1'b1, 12'd60, 1'b0, 1'b0, 9'd0, 10'd0, 10'd0, 16'd1024};
  logic test_enable;
  config_t core_config = RESET_CONFIG;
  logic core_config_valid, bist_active;
  logic datapath_running, input_open, expect_symbol_start, expect_frame_start, cell_accept;
  logic cell_write, cell_write_frame_start, flag_error;
  logic [1:0] fill_cells_left;
  logic fill_bank_full, next_bank_full;
  logic cell_write_bank, cell_write_last;
  logic [14:0] cell_write_index;
  logic [1:0] written_stage, written_bank_stage;
  logic symbol_written, symbol_written_bank;
  logic [1:0] bank_full, bank_frame_start, bank_read_form, bank_odd_table;
  config_t [1:0] bank_config;
  logic [1:0][1:0] bank_symbol_type;
  logic [1:0][11:0] bank_symbol_index;
  logic [1:0][14:0] bank_cell_count;
  logic tables_free;

  assign test_enable = 1'b0;
  assign tables_free = !core_config_valid || bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_config <= RESET_CONFIG;
      core_config_valid <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      if (config_load) begin
        core_config.frame_length <= config_value.frame_length;
        core_config.frame_closing <= config_value.frame_closing;
        core_config.gain <= config_value.gain;
        core_config_valid <= 1'b1;
        if (tables_free) begin
`ifdef FFT_32K_CASE
          core_config.fft_size <= FFT_32K;
`else
          core_config.fft_size <= config_value.fft_size;
`endif
          core_config.pilot_pattern <= config_value.pilot_pattern;
          core_config.extended <= config_value.extended;
          core_config.tone_enable <= config_value.tone_enable;
          core_config.tone_count <= config_value.tone_count;
          core_config.pilot_count <= config_value.pilot_count;
          core_config.p2_tone_count <= config_value.p2_tone_count;
        end
      end
      if (bist_start) bist_active <= 1'b1;
    end
  end

  assign flag_error = flag_error_offered && input_open && !bist_active;
  assign cell_write = cell_offered && cell_accept && input_open && !bist_active && !flag_error;
  assign cell_write_frame_start = cell_write && cell_frame_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_stage <= '0;
      written_bank_stage <= '0;
    end else begin
      written_stage <= {written_stage[0], cell_write && cell_write_last};
      written_bank_stage <= {written_bank_stage[0], cell_write_bank};
    end
  end

  assign symbol_written = written_stage[1];
  assign symbol_written_bank = written_bank_stage[1];

  // A bad input for the proof also shows fill_odd_table, which the mutant's copy then sets to 1 in setup step 0
  logic shown_register;
`ifdef BAD_INPUT
  assign shown_register = u_bookkeeping.fill_odd_table;
`else
  assign shown_register = 1'b0;
`endif

  assign shown = {fill_cells_left, fill_bank_full, next_bank_full, shown_register, datapath_running, input_open, expect_symbol_start, expect_frame_start,
                  cell_accept, cell_write_bank, cell_write_last, cell_accept ? cell_write_index : 15'd0, bank_full,
                  bank_frame_start, bank_read_form, bank_odd_table, bank_symbol_type, bank_symbol_index,
                  bank_cell_count, bank_config[0].fft_size, bank_config[1].fft_size, bank_config[0].gain,
                  bank_config[1].gain, bank_config[0].frame_length, bank_config[1].frame_length};
