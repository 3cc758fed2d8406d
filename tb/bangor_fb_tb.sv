// Self-checking top-level testbench of Bangor-FB, driving and watching the ports only
`timescale 1ns / 1ps

module bangor_fb_tb;

  // Ring registers
  localparam logic [5:0] RING_NODE = 6'd1;
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_STATUS = 8'h01;
  localparam logic [7:0] REGISTER_COMMIT = 8'h02;
  localparam logic [7:0] REGISTER_CLEAR = 8'h03;
  localparam logic [7:0] REGISTER_FFT_SIZE = 8'h10;
  localparam logic [7:0] REGISTER_PILOT_PATTERN = 8'h11;
  localparam logic [7:0] REGISTER_CARRIER_MODE = 8'h12;
  localparam logic [7:0] REGISTER_FRAME_LENGTH = 8'h13;
  localparam logic [7:0] REGISTER_FRAME_CLOSING = 8'h14;
  localparam logic [7:0] REGISTER_GAIN = 8'h19;
  localparam logic [7:0] REGISTER_PILOT_ADDRESS = 8'h20;
  localparam logic [7:0] REGISTER_PILOT_DATA = 8'h21;
  localparam logic [7:0] REGISTER_TONE_ADDRESS = 8'h22;
  localparam logic [7:0] REGISTER_TONE_DATA = 8'h23;

  localparam logic [15:0] STATUS_BUSY = 16'h0001;
  localparam logic [15:0] STATUS_COMMIT_PENDING = 16'h0002;
  localparam logic [15:0] STATUS_RUNNING = 16'h0004;
  localparam logic [15:0] STATUS_CORE_RESET = 16'h0008;
  localparam logic [15:0] STATUS_FLAG_ERROR = 16'h0010;
  localparam logic [15:0] STATUS_WRITE_DROPPED = 16'h0020;
  localparam logic [15:0] STATUS_COMMIT_REFUSED = 16'h0040;
  localparam logic [15:0] STATUS_BIST_STOPPED = 16'h0080;
  localparam logic [15:0] STATUS_CORE_BITS = 16'h00FC;

  // TAP instructions and states
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SCAN = 4'b0010;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b0011;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BIST_RESULT = 4'b0101;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam logic [31:0] EXPECTED_IDCODE = 32'h1B2F_0001;
  localparam int BIST_RESULT_WIDTH = 364;
  localparam int BIST_MACROS = 14;
  localparam int MARCH_OPERATIONS = 20480;

  // BIST run length in core cycles
  // From an idle datapath a run adds seven cycles to the march: one to find the datapath drained, the idle cycles
  // before and after A_BIST_EN rises, the idle cycle after it falls and three for the last read to be checked and
  // the pass flag formed. A start while the west port writes a cell every cycle, with no symbol yet to read, also
  // waits the two cycles in which the last cell taken reaches the macro pins.
  localparam int BIST_IDLE_CYCLES = MARCH_OPERATIONS + 7;
  localparam int BIST_WRITE_DRAIN_CYCLES = 2;

  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // Case memories
  localparam int RING_DEPTH = 1 << 14;
  localparam int CELL_DEPTH = 1 << 19;
  localparam int CARRIER_DEPTH = 1 << 20;
  localparam int SYMBOL_DEPTH = 4096;
  localparam logic [35:0] EMPTY_WORD = '1;

  // Limits taken from the specification
  localparam longint FIRST_BIN_LATENCY = 40;
  localparam int BIST_CYCLE_GOAL = 30000;

  // Cases used by the runs that need traffic around another event
  localparam string RESETS_CASE = "sizes_2k";
  localparam string RING_CASE = "sizes_2k";
  localparam string BIST_TRAFFIC_CASE = "sizes_2k";
  localparam string SCAN_CASE = "p2_1k";

  // Clocks
  real core_period_ns = 11.111;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 100.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  realtime ring_negedge_time = -1.0;
  realtime tck_rise_time = -1.0;
  realtime trst_change_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
      if (!ring_clk) ring_negedge_time = $realtime;
    end
  end

  initial begin
    #17.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tap_tck = ~tap_tck;
      if (tap_tck) tck_rise_time = $realtime;
    end
  end

  // Ports
  logic        core_rst_n = 1'b0;
  logic        cell_in_valid = 1'b0;
  wire         cell_in_ready;
  logic [9:0]  cell_in_i = '0;
  logic [9:0]  cell_in_q = '0;
  logic        cell_in_symbol_start = 1'b0;
  logic        cell_in_frame_start = 1'b0;
  wire         carrier_out_valid;
  logic        carrier_out_ready = 1'b0;
  wire [15:0]  carrier_out_i;
  wire [15:0]  carrier_out_q;
  wire         carrier_out_reserved;
  wire         carrier_out_symbol_start;
  wire         carrier_out_frame_start;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_trst_n = 1'b0;
  wire         tap_tdo;
  wire         tap_tdo_en;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0]  scan_out;

  bangor_fb dut (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .cell_in_valid            (cell_in_valid),
    .cell_in_ready            (cell_in_ready),
    .cell_in_i                (cell_in_i),
    .cell_in_q                (cell_in_q),
    .cell_in_symbol_start     (cell_in_symbol_start),
    .cell_in_frame_start      (cell_in_frame_start),
    .carrier_out_valid        (carrier_out_valid),
    .carrier_out_ready        (carrier_out_ready),
    .carrier_out_i            (carrier_out_i),
    .carrier_out_q            (carrier_out_q),
    .carrier_out_reserved     (carrier_out_reserved),
    .carrier_out_symbol_start (carrier_out_symbol_start),
    .carrier_out_frame_start  (carrier_out_frame_start),
    .ring_clk                 (ring_clk),
    .ring_rst_n               (ring_rst_n),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data),
    .tap_tck                  (tap_tck),
    .tap_tms                  (tap_tms),
    .tap_tdi                  (tap_tdi),
    .tap_trst_n               (tap_trst_n),
    .tap_tdo                  (tap_tdo),
    .tap_tdo_en               (tap_tdo_en),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out)
  );

  // Error log
  int error_count = 0;
  string test_name = "workload";

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    if (error_count == 41) $display("[%0.3f ns] further errors are counted but not printed", $realtime);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // Random numbers from the +seed plusarg, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Case data
  logic [35:0] ring_memory [0:RING_DEPTH-1];
  logic [31:0] cell_memory [0:CELL_DEPTH-1];
  logic [35:0] carrier_memory [0:CARRIER_DEPTH-1];
  string       case_name = "";
  string       case_root = "tests/cases";
  int          ring_count = 0;
  int          cell_count = 0;
  int          carrier_count = 0;
  int          case_symbols = 0;
  int          case_symbol_first_bin [0:SYMBOL_DEPTH-1];

  task automatic load_case(string name);
    string path;
    ring_memory[0] = EMPTY_WORD;
    cell_memory[0] = '1;
    carrier_memory[0] = EMPTY_WORD;
    path = $sformatf("%s/%s/ring.hex", case_root, name);
    $readmemh(path, ring_memory);
    path = $sformatf("%s/%s/cells.hex", case_root, name);
    $readmemh(path, cell_memory);
    path = $sformatf("%s/%s/carriers.hex", case_root, name);
    $readmemh(path, carrier_memory);
    case_name = name;
    ring_count = 0;
    cell_count = 0;
    carrier_count = 0;
    case_symbols = 0;
    if (ring_memory[0] == EMPTY_WORD || cell_memory[0] == '1 || carrier_memory[0] == EMPTY_WORD) begin
      report_error($sformatf("case %s: a vector file is missing or empty", name));
      return;
    end
    ring_count = int'(ring_memory[0]);
    cell_count = int'(cell_memory[0]);
    carrier_count = int'(carrier_memory[0]);
    if (ring_count >= RING_DEPTH || cell_count >= CELL_DEPTH || carrier_count >= CARRIER_DEPTH) begin
      report_error($sformatf("case %s: more vectors than the bench holds", name));
      ring_count = 0;
      cell_count = 0;
      carrier_count = 0;
      return;
    end
    for (int position = 0; position < carrier_count; position++) begin
      if (carrier_memory[1 + position][33] && case_symbols < SYMBOL_DEPTH) begin
        case_symbol_first_bin[case_symbols] = position;
        case_symbols++;
      end
    end
    $display("[%0.3f ns] case %s: %0d ring actions, %0d cells, %0d bins in %0d symbols", $realtime, name,
             ring_count, cell_count, carrier_count, case_symbols);
  endtask

  function automatic logic [21:0] case_cell(longint index);
    if (cell_count == 0) return '0;
    return cell_memory[1 + int'(index % cell_count)][21:0];
  endfunction

  function automatic logic [34:0] case_bin(longint index);
    if (carrier_count == 0) return '0;
    return carrier_memory[1 + int'(index % carrier_count)][34:0];
  endfunction

  function automatic bit cell_starts_symbol(longint index);
    logic [21:0] cell_word;
    cell_word = case_cell(index);
    return cell_word[20];
  endfunction

  function automatic bit bin_starts_symbol(longint index);
    logic [34:0] bin_word;
    bin_word = case_bin(index);
    return bin_word[33];
  endfunction

  // First bin of symbol s of the case, counted over the repeats
  function automatic longint symbol_bin(int symbol);
    if (case_symbols == 0 || symbol < 0) return 0;
    return longint'(symbol / case_symbols) * carrier_count + case_symbol_first_bin[symbol % case_symbols];
  endfunction

  // Traffic state
  longint core_cycle = 0;
  bit     input_enable = 1'b0;
  longint input_index = 0;
  longint input_total = 0;
  longint cells_taken = 0;
  int     junk_pending = 0;
  bit     driven_junk = 1'b0;
  int     input_gap_percent = 0;
  bit     output_enable = 1'b0;
  longint output_index = 0;
  longint output_total = 0;
  int     ready_percent = 100;
  bit     output_stall = 1'b0;
  bit     check_ready_fall = 1'b0;
  bit     check_interval = 1'b0;
  bit     check_latency = 1'b0;
  bit     expect_stopped = 1'b0;
  bit     core_in_reset = 1'b1;
  int     mismatch_count = 0;
  int     interval_errors = 0;
  int     ready_errors = 0;
  int     ready_low_cycles = 0;
  longint ready_low_cell = 0;
  longint ready_low_position = 0;
  longint input_symbol_first_cell = 0;
  int     input_symbol = 0;
  int     output_symbol = 0;
  longint input_symbol_done [0:SYMBOL_DEPTH-1];
  longint output_symbol_last [0:SYMBOL_DEPTH-1];
  longint first_bin_cycle = 0;
  longint last_bin_cycle = 0;
  longint sustained_start_cycle = -1;
  longint sustained_start_index = 0;
  int     latency_checked = 0;
  longint bins_target = -1;
  bit     bins_reached = 1'b0;
  longint latency_worst = 0;

  // Wait without waking on every edge
  task automatic core_cycles(input longint cycles);
    #(real'(cycles) * core_period_ns);
    @(posedge core_clk);
  endtask

  // Cell driver and output ready
  always @(negedge core_clk) begin
    logic [21:0] cell_word;
    if (input_enable && (junk_pending > 0 || input_index < input_total) && int'(next_random() % 100) >= input_gap_percent) begin
      driven_junk = junk_pending > 0;
      if (driven_junk) begin
        cell_word = case_cell(1 + junk_pending);
        cell_word[21:20] = 2'b00;
      end
      else begin
        cell_word = case_cell(input_index);
      end
      cell_in_valid = 1'b1;
      cell_in_frame_start = cell_word[21];
      cell_in_symbol_start = cell_word[20];
      cell_in_q = cell_word[19:10];
      cell_in_i = cell_word[9:0];
    end
    else begin
      driven_junk = 1'b0;
      cell_in_valid = 1'b0;
      cell_in_frame_start = 1'b0;
      cell_in_symbol_start = 1'b0;
      cell_in_q = '0;
      cell_in_i = '0;
    end

    if (output_stall) carrier_out_ready = 1'b0;
    else if (ready_percent >= 100) carrier_out_ready = 1'b1;
    else carrier_out_ready = int'(next_random() % 100) < ready_percent;
  end

  // West port rules
  // A bank is free for symbol s+2 once symbol s has been read. The bench sees a read only at the east port, so it
  // judges it by two bins of symbol s. Its last bin with a nonzero Q is a data carrier, because pilots, nulls and
  // reserved tones have Q = 0. That read cannot come before the carrier counter issues the bin, and no more than the
  // counter and the eight registers behind it up to the east output register hold bins that are issued and not yet
  // taken, so the bank is unread while more than BINS_IN_FLIGHT - 1 bins lie between that bin and the east port.
  // Once a bin has been held at the port with carrier_out_ready low, the alignment buffer may hold up to the plan's
  // largest depth on top. Every data carrier lies below the last active carrier, an edge pilot and the last bin with a
  // nonzero value or the reserved flag, so once that bin has been taken the bank is read and cell_in_ready may no
  // longer be low for the first cell of symbol s+2.
  localparam longint BINS_IN_FLIGHT = 9;
  localparam longint ALIGN_DEPTH_LIMIT = 48;

  // After a flag error the next symbol is set up for up to four cycles, which may start two cycles after the
  // erroneous cell was taken, because it is judged at the head of the two-entry skid buffer
  localparam int FLAG_SETUP_CYCLES = 4;
  localparam int FLAG_SETUP_WINDOW = FLAG_SETUP_CYCLES + 2;

  bit     input_started = 1'b0;
  bit     input_discarding = 1'b0;
  bit     output_backed_up = 1'b0;
  int     rule_symbol = -1;
  longint rule_data_bin = -1;
  longint rule_active_bin = -1;
  int     flag_setup_window = 0;
  int     flag_setup_cycles = 0;
  int     early_errors = 0;
  int     input_frames = 0;
  longint input_frame_cycle [0:63];
  bit     gain_rule_check = 1'b0;

  function automatic bit cell_flag_error(longint index);
    if (cell_count == 0) return 1'b0;
    return cell_memory[1 + int'(index % cell_count)][22];
  endfunction

  function automatic bit cell_drops_symbol(longint index);
    if (cell_count == 0) return 1'b0;
    return cell_memory[1 + int'(index % cell_count)][23];
  endfunction

  // A symbol is complete when the next cell starts one, or meets a flag error at a symbol boundary
  function automatic bit cell_ends_symbol(longint next_index);
    if (next_index >= input_total) return 1'b1;
    return (cell_starts_symbol(next_index) || cell_flag_error(next_index)) && !cell_drops_symbol(next_index);
  endfunction

  function automatic longint symbol_last_data_bin(int symbol);
    logic [34:0] bin_word;
    longint first;
    first = symbol_bin(symbol);
    for (longint index = symbol_bin(symbol + 1) - 1; index > first; index--) begin
      bin_word = case_bin(index);
      if (bin_word[31:16] != 16'h0000) return index;
    end
    return first;
  endfunction

  function automatic longint symbol_last_active_bin(int symbol);
    logic [34:0] bin_word;
    longint first;
    first = symbol_bin(symbol);
    for (longint index = symbol_bin(symbol + 1) - 1; index > first; index--) begin
      bin_word = case_bin(index);
      if (bin_word[32:0] != 33'd0) return index;
    end
    return first;
  endfunction

  // Port monitor of the core side
  always @(posedge core_clk) begin
    logic [34:0] expected;
    logic [34:0] observed;
    bit offered_first;
    bit bank_unread;
    bit bank_busy;
    bit ready_fall_allowed;
    int symbol;
    core_cycle++;

    // No transfer while the core is in reset or stopped, from the second edge on, when the reset has reached every flop
    if ((core_in_reset && core_cycle > 2) || expect_stopped) begin
      if (cell_in_ready) report_error("cell_in_ready high while the datapath is in reset or stopped");
      if (carrier_out_valid) report_error("carrier_out_valid high while the datapath is in reset or stopped");
    end

    // Bank of the symbol being filled
    if (input_index == 0 && output_index == 0) output_backed_up = 1'b0;
    if (carrier_out_valid && !carrier_out_ready) output_backed_up = 1'b1;
    if (input_symbol != rule_symbol) begin
      rule_symbol = input_symbol;
      rule_data_bin = input_symbol >= 2 ? symbol_last_data_bin(input_symbol - 2) : -1;
      rule_active_bin = input_symbol >= 2 ? symbol_last_active_bin(input_symbol - 2) : -1;
    end
    bank_unread = rule_data_bin > output_index + BINS_IN_FLIGHT - 1 + (output_backed_up ? ALIGN_DEPTH_LIMIT : 0);
    bank_busy = rule_active_bin >= output_index;

    // Input transfers
    // cell_in_ready is low with a cell offered only while that cell starts a symbol whose bank is not free, until
    // the first transfer after a core reset, which the commit that starts the datapath allows, and while a flag
    // error sets up the next symbol. Outside a frame any cell with the frame flag starts one.
    if (core_in_reset) input_started = 1'b0;
    offered_first = !driven_junk && !cell_drops_symbol(input_index)
                    && (cell_in_frame_start || (cell_in_symbol_start && !input_discarding));
    ready_fall_allowed = driven_junk || (offered_first && bank_busy) || !input_started;
    if (flag_setup_window > 0) begin
      flag_setup_window--;
      if (!ready_fall_allowed && cell_in_valid && !cell_in_ready && flag_setup_cycles < FLAG_SETUP_CYCLES) begin
        flag_setup_cycles++;
        ready_fall_allowed = 1'b1;
      end
    end
    if (check_ready_fall && cell_in_valid && !cell_in_ready && !ready_fall_allowed && !core_in_reset && !expect_stopped) begin
      if (ready_low_cycles == 0) begin
        ready_low_cell = input_index;
        ready_low_position = cell_in_symbol_start ? 0 : input_index - input_symbol_first_cell;
      end
      ready_low_cycles++;
    end
    else if (ready_low_cycles > 0) begin
      ready_errors++;
      if (ready_errors <= 5) begin
        report_error($sformatf("case %s: cell_in_ready low for %0d cycles with cell %0d of symbol %0d offered (cell %0d of the case), outside a bank swap",
                               case_name, ready_low_cycles, ready_low_position, input_symbol, ready_low_cell % cell_count));
      end
      ready_low_cycles = 0;
    end
    if (cell_in_valid && cell_in_ready) begin
      input_started = 1'b1;
      if (driven_junk) begin
        if (junk_pending > 0) junk_pending--;
      end
      else begin
        if (cell_flag_error(input_index)) begin
          flag_setup_window = FLAG_SETUP_WINDOW;
          flag_setup_cycles = 0;
          input_discarding = !cell_in_frame_start;
        end
        else if (input_discarding && cell_in_frame_start) begin
          input_discarding = 1'b0;
        end
        if (!input_discarding) begin
          if (cell_in_symbol_start) input_symbol_first_cell = input_index;
          if (cell_in_frame_start && input_frames < 64) begin
            input_frame_cycle[input_frames] = core_cycle;
            input_frames++;
          end
          if (bank_unread && !core_in_reset) begin
            early_errors++;
            if (early_errors <= 5) begin
              report_error({$sformatf("case %s: cell %0d of symbol %0d taken before symbol %0d was read: ", case_name,
                                      input_index - input_symbol_first_cell, input_symbol, input_symbol - 2),
                            $sformatf("%0d bins out, the symbol's last data carrier is bin %0d", output_index,
                                      rule_data_bin)});
            end
          end
        end
        input_index++;
        cells_taken++;
        if (!input_discarding && cell_ends_symbol(input_index)) begin
          if (input_symbol < SYMBOL_DEPTH) input_symbol_done[input_symbol] = core_cycle;
          input_symbol++;
        end
      end
    end

    // Output transfers
    if (check_interval && output_enable && carrier_out_ready && !carrier_out_valid && output_index > 0
        && output_index < output_total && !bin_starts_symbol(output_index)) begin
      interval_errors++;
      if (interval_errors <= 5) begin
        report_error($sformatf("case %s: no bin offered in the middle of symbol %0d (bin %0d) with carrier_out_ready high",
                               case_name, output_symbol - 1, output_index));
      end
    end
    if (carrier_out_valid && carrier_out_ready) begin
      observed = {carrier_out_frame_start, carrier_out_symbol_start, carrier_out_reserved, carrier_out_q, carrier_out_i};
      if (!output_enable || output_index >= output_total) begin
        report_error($sformatf("case %s: unexpected bin %h after %0d bins", case_name, observed, output_index));
      end
      else begin
        expected = case_bin(output_index);
        if (observed !== expected && !gain_rule_check) begin
          mismatch_count++;
          if (mismatch_count <= 10) begin
            symbol = expected[33] ? output_symbol : output_symbol - 1;
            if (symbol < 0) symbol = 0;
            report_error({$sformatf("case %s: bin %0d (symbol %0d, FFT bin %0d): ", case_name, output_index, symbol,
                                    output_index - symbol_bin(symbol)),
                          $sformatf("expected i %0d q %0d reserved %b symbol_start %b frame_start %b, ",
                                    $signed(expected[15:0]), $signed(expected[31:16]), expected[32], expected[33], expected[34]),
                          $sformatf("seen i %0d q %0d reserved %b symbol_start %b frame_start %b",
                                    $signed(observed[15:0]), $signed(observed[31:16]), observed[32], observed[33], observed[34])});
          end
        end
        if (output_index == 0) first_bin_cycle = core_cycle;
        if (expected[33]) begin
          if (output_symbol == 1) begin
            sustained_start_cycle = core_cycle;
            sustained_start_index = output_index;
          end
          if (check_latency) check_first_bin_latency(output_symbol);
          output_symbol++;
        end
        output_index++;
        last_bin_cycle = core_cycle;
        if (bins_target >= 0 && output_index >= bins_target) bins_reached = 1'b1;
        if ((output_index == output_total || bin_starts_symbol(output_index)) && output_symbol > 0 && output_symbol <= SYMBOL_DEPTH) begin
          output_symbol_last[output_symbol - 1] = core_cycle;
        end
      end
    end
  end

  // The first bin of a symbol comes at most 40 cycles after its last cell, once the previous symbol is out
  function automatic void check_first_bin_latency(int symbol);
    longint latency;
    if (symbol >= SYMBOL_DEPTH || symbol >= input_symbol) return;
    if (symbol > 0 && output_symbol_last[symbol - 1] > input_symbol_done[symbol]) return;
    latency = core_cycle - input_symbol_done[symbol];
    latency_checked++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > FIRST_BIN_LATENCY) begin
      report_error($sformatf("case %s: first bin of symbol %0d came %0d cycles after its last cell, limit %0d",
                             case_name, symbol, latency, FIRST_BIN_LATENCY));
    end
  endfunction

  // Register ring master
  // A word is driven on a falling edge of ring_clk and its answer read on the next falling edge, so the
  // master sends one word every ring cycle while a sequence lasts.
  bit     ring_reset_window = 1'b0;
  int     ring_resends = 0;
  int     commit_count = 0;
  logic [15:0] case_shadow [8'h10:8'h19];
  logic [15:0] shadow_reset [8'h10:8'h19];
  int     pilot_words_written = 0;
  int     tone_words_written = 0;

  initial begin
    shadow_reset[8'h10] = 16'd5;
    shadow_reset[8'h11] = 16'd6;
    shadow_reset[8'h12] = 16'd1;
    shadow_reset[8'h13] = 16'd60;
    shadow_reset[8'h14] = 16'd0;
    shadow_reset[8'h15] = 16'd0;
    shadow_reset[8'h16] = 16'd0;
    shadow_reset[8'h17] = 16'd0;
    shadow_reset[8'h18] = 16'd0;
    shadow_reset[8'h19] = 16'd1024;
    for (int address = 8'h10; address <= 8'h19; address++) begin
      case_shadow[address] = shadow_reset[address];
    end
  end

  function automatic logic [31:0] ring_word(logic write, logic [7:0] address, logic [15:0] data);
    return {write, 1'b0, RING_NODE, address, data};
  endfunction

  // The master process takes one request at a time from ring_transfer
  bit          ring_busy = 1'b0;
  bit          ring_request = 1'b0;
  bit          ring_request_once = 1'b0;
  logic [31:0] ring_request_word = '0;
  logic        ring_reply_answered = 1'b0;
  logic [31:0] ring_reply_word = '0;
  int          ring_reply_attempts = 0;

  initial begin
    logic [31:0] word;
    forever begin
      wait (ring_request);
      if ($realtime != ring_negedge_time) @(negedge ring_clk);
      word = ring_request_word;
      ring_reply_attempts = 0;
      ring_reply_answered = 1'b0;
      do begin
        ring_in_valid = 1'b1;
        ring_in_data = word;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_reply_attempts++;
        ring_reply_word = ring_out_data;
        if (!ring_out_valid) begin
          if (!ring_reset_window) report_error($sformatf("ring word %h did not come back", word));
        end
        else if (ring_out_data[30] && !word[30]) begin
          ring_reply_answered = 1'b1;
          if (ring_out_data[31:16] != {word[31], 1'b1, word[29:16]}) begin
            report_error($sformatf("ring word %h answered as %h", word, ring_out_data));
          end
          if (word[31] && ring_out_data[15:0] != word[15:0]) begin
            report_error($sformatf("ring write %h answered with other data %h", word, ring_out_data));
          end
          if (!ring_rst_n) report_error($sformatf("ring word %h answered during ring reset", word));
        end
        else if (ring_out_data != word) begin
          report_error($sformatf("ring word %h passed on changed as %h", word, ring_out_data));
        end
      end while (!ring_reply_answered && !ring_request_once && ring_reply_attempts < 200000);

      if (!ring_request_once) ring_resends += ring_reply_attempts - 1;
      if (word[31] && ring_reply_answered) begin
        if (word[23:16] == REGISTER_COMMIT) commit_count++;
        if (word[23:16] == REGISTER_PILOT_DATA) pilot_words_written++;
        if (word[23:16] == REGISTER_TONE_DATA) tone_words_written++;
        if (word[23:16] == REGISTER_PILOT_ADDRESS) pilot_words_written = 0;
        if (word[23:16] == REGISTER_TONE_ADDRESS) tone_words_written = 0;
      end
      ring_request = 1'b0;
    end
  end

  task automatic ring_transfer(input logic [31:0] word, input bit once, output logic answered, output logic [31:0] answer,
                               output int attempts);
    while (ring_busy) wait (!ring_busy);
    ring_busy = 1'b1;
    ring_request_word = word;
    ring_request_once = once;
    ring_request = 1'b1;
    wait (!ring_request);
    answered = ring_reply_answered;
    answer = ring_reply_word;
    attempts = ring_reply_attempts;
    ring_busy = 1'b0;
  endtask

  // Send a request until it is answered
  task automatic ring_send(input logic [31:0] word, output logic [31:0] answer, output int attempts);
    logic answered;
    ring_transfer(word, 1'b0, answered, answer, attempts);
    if (!answered) report_error($sformatf("ring word %h never answered", word));
  endtask

  // Send a word once and report whether it was answered
  task automatic ring_once(input logic [31:0] word, output logic answered, output logic [31:0] answer);
    int attempts;
    ring_transfer(word, 1'b1, answered, answer, attempts);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] answer;
    int attempts;
    ring_send(ring_word(1'b1, address, data), answer, attempts);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] answer;
    int attempts;
    ring_send(ring_word(1'b0, address, 16'h0000), answer, attempts);
    data = answer[15:0];
    if (attempts != 1) report_error($sformatf("ring read of %h passed on %0d times", address, attempts - 1));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== expected) report_error($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(REGISTER_STATUS, status);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input int limit, input string what);
    logic [15:0] status;
    int polls;
    polls = 0;
    read_status(status);
    while ((status & mask) != value && polls < limit) begin
      repeat (4) @(negedge ring_clk);
      read_status(status);
      polls++;
    end
    if ((status & mask) != value) report_error($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] status;
    read_status(status);
    if ((status & mask) !== value) report_error($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic restore_shadows();
    for (int address = 8'h10; address <= 8'h19; address++) ring_write(8'(address), case_shadow[address]);
  endtask

  // Commit one configuration and compare STATUS.commit_refused with the expected outcome, then clear it.
  // STATUS is read back to back, so the poll limits count ring cycles.
  task automatic commit_expect(input logic [2:0] fft_size, input logic [2:0] pattern, input logic extended,
                               input logic closing, input logic [11:0] frame_length, input logic refused,
                               input string what);
    logic [15:0] status;
    int polls;
    string outcome;
    ring_write(REGISTER_FFT_SIZE, 16'(fft_size));
    ring_write(REGISTER_PILOT_PATTERN, 16'(pattern));
    ring_write(REGISTER_CARRIER_MODE, 16'(extended));
    ring_write(REGISTER_FRAME_CLOSING, 16'(closing));
    ring_write(REGISTER_FRAME_LENGTH, 16'(frame_length));
    ring_write(REGISTER_COMMIT, 16'h0000);
    polls = 0;
    read_status(status);
    while ((status & STATUS_COMMIT_PENDING) != 0 && polls < 40) begin
      read_status(status);
      polls++;
    end
    if ((status & STATUS_COMMIT_PENDING) != 0) begin
      report_error($sformatf("%s: commit still pending, STATUS %h", what, status));
    end
    else if (((status & STATUS_COMMIT_REFUSED) != 0) !== refused) begin
      if (refused) outcome = "taken, expected a refusal";
      else outcome = "refused, expected it taken";
      report_error($sformatf("%s: FFT size %0d PP%0d extended %b closing %b frame length %0d %s, STATUS %h", what,
                             fft_size, pattern + 1, extended, closing, frame_length, outcome, status));
    end
    if ((status & STATUS_COMMIT_REFUSED) != 0) begin
      ring_write(REGISTER_CLEAR, STATUS_COMMIT_REFUSED);
      polls = 0;
      read_status(status);
      while ((status & STATUS_COMMIT_REFUSED) != 0 && polls < 40) begin
        read_status(status);
        polls++;
      end
      if ((status & STATUS_COMMIT_REFUSED) != 0) report_error($sformatf("%s: commit_refused not cleared", what));
    end
  endtask

  // Every FFT size code, pattern and carrier mode, with and without frame closing, against the list that the
  // generator derives from the standard's cell-count tables
  localparam int COMMIT_DEPTH = 1024;
  logic [27:0] commit_memory [0:COMMIT_DEPTH-1];

  task automatic check_commit_rules(input string what);
    int count;
    int refusals;
    logic [27:0] entry;
    commit_memory[0] = '1;
    $readmemh({case_root, "/commit_rules/commits.hex"}, commit_memory);
    if (commit_memory[0] == '1 || int'(commit_memory[0]) >= COMMIT_DEPTH || commit_memory[0] == 0) begin
      report_error("commit_rules/commits.hex is missing, empty or too long");
      return;
    end
    count = int'(commit_memory[0]);
    refusals = 0;
    for (int index = 1; index <= count; index++) begin
      entry = commit_memory[index];
      commit_expect(entry[22:20], entry[18:16], entry[13], entry[12], entry[11:0], entry[24], what);
      if (entry[24]) refusals++;
    end
    $display("[%0.3f ns] %s: %0d commits checked, %0d of them refused", $realtime, what, count, refusals);
  endtask

  // Ring script of a case
  bit script_done = 1'b1;

  task automatic run_ring_script();
    logic [35:0] action;
    logic [31:0] answer;
    int attempts;
    script_done = 1'b0;
    for (int index = 0; index < ring_count; index++) begin
      action = ring_memory[1 + index];
      if (action[32]) begin
        while (cells_taken < longint'(action[31:0])) @(negedge ring_clk);
      end
      else begin
        ring_send(action[31:0], answer, attempts);
        if (action[31] && action[23:16] >= 8'h10 && action[23:16] <= 8'h19) case_shadow[action[23:16]] = action[15:0];
      end
    end
    script_done = 1'b1;
  endtask

  // Reset pulses
  // Cells without frame start are offered through the reset and after it, so the first cycle after the
  // reset sees an access
  task automatic core_reset_pulse(input int cycles);
    $display("[%0.3f ns] core reset after %0d commits, %0d bins out", $realtime, commit_count, output_index);
    @(negedge core_clk);
    output_enable = 1'b0;
    input_index = 0;
    input_total = 0;
    junk_pending = 3;
    input_enable = 1'b1;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;

    // The logic leaves reset on the second or third edge after the port rises
    repeat (3) @(posedge core_clk);
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset_between_edges();
    $display("[%0.3f ns] core reset pulse between two clock edges, %0d bins out", $realtime, output_index);
    @(negedge core_clk);
    #(core_period_ns / 8.0);
    core_rst_n = 1'b0;
    #(core_period_ns / 8.0);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    logic answered;
    logic [31:0] answer;
    $display("[%0.3f ns] ring reset after %0d commits, %0d bins out", $realtime, commit_count, output_index);
    while (ring_busy) wait (!ring_busy);
    @(negedge ring_clk);
    ring_reset_window = 1'b1;
    ring_rst_n = 1'b0;

    // A word sent during the reset must not be answered
    ring_once(ring_word(1'b0, REGISTER_ID, 16'h0000), answered, answer);
    if (answered) report_error("ring read answered during ring reset");
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_window = 1'b0;
    commit_count = 0;
  endtask

  // TAP master and the controller model that checks tap_tdo_en
  int          tap_state = TAP_RESET;
  logic [3:0]  tap_instruction = INSTRUCTION_IDCODE;

  function automatic int tap_next(int state, logic tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_state = TAP_RESET;
    end
    else begin
      if (tap_tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        report_error($sformatf("tap_tdo_en is %b in TAP state %0d", tap_tdo_en, tap_state));
      end
      tap_state = tap_next(tap_state, tap_tms);
    end
  end

  // TDO and its enable are launched on the rising edge of tap_tck and hold until the next one
  always @(tap_tdo or tap_tdo_en) begin
    if (tap_trst_n && $realtime != tck_rise_time && $realtime != trst_change_time && $realtime > 0.0) begin
      report_error($sformatf("tap_tdo or tap_tdo_en changed %0.3f ns after the rising edge of tap_tck", $realtime - tck_rise_time));
    end
  end

  // The master process plays a TMS and TDI sequence, driving on the falling edge and sampling tap_tdo on the
  // rising edge, and stores the sampled bits where the sequence says
  localparam int TAP_SEQUENCE_DEPTH = 1024;
  bit          tap_request = 1'b0;
  int          tap_length = 0;
  logic        tap_tms_sequence [0:TAP_SEQUENCE_DEPTH-1];
  logic        tap_tdi_sequence [0:TAP_SEQUENCE_DEPTH-1];
  int          tap_sample_position [0:TAP_SEQUENCE_DEPTH-1];
  logic [511:0] tap_sampled = '0;

  initial begin
    forever begin
      wait (tap_request);
      tap_sampled = '0;
      for (int step = 0; step < tap_length; step++) begin
        @(negedge tap_tck);
        tap_tms = tap_tms_sequence[step];
        tap_tdi = tap_tdi_sequence[step];
        @(posedge tap_tck);
        if (tap_sample_position[step] >= 0) tap_sampled[tap_sample_position[step]] = tap_tdo;
      end
      tap_request = 1'b0;
    end
  end

  function automatic void tap_append(logic tms, logic tdi, int sample_position);
    tap_tms_sequence[tap_length] = tms;
    tap_tdi_sequence[tap_length] = tdi;
    tap_sample_position[tap_length] = sample_position;
    tap_length++;
  endfunction

  task automatic tap_play(output logic [511:0] sampled);
    tap_request = 1'b1;
    wait (!tap_request);
    sampled = tap_sampled;
  endtask

  task automatic tap_idle(input int cycles);
    logic [511:0] sampled;
    tap_length = 0;
    for (int step = 0; step < cycles; step++) tap_append(1'b0, 1'b0, -1);
    tap_play(sampled);
  endtask

  task automatic tap_reset_by_tms();
    logic [511:0] sampled;
    tap_length = 0;
    for (int step = 0; step < 5; step++) tap_append(1'b1, 1'b0, -1);
    tap_append(1'b0, 1'b0, -1);
    tap_play(sampled);
    tap_instruction = INSTRUCTION_IDCODE;
  endtask

  // Shift a data register from Run-Test/Idle back to Run-Test/Idle, with an optional pause after pause_at bits
  task automatic tap_scan_dr(input int width, input logic [511:0] data_in, output logic [511:0] data_out, input int pause_at = 0);
    tap_length = 0;
    tap_append(1'b1, 1'b0, -1);
    tap_append(1'b0, 1'b0, -1);
    tap_append(1'b0, 1'b0, -1);
    for (int position = 0; position < width; position++) begin
      if (pause_at > 0 && position == pause_at) begin
        tap_append(1'b0, 1'b0, -1);
        tap_append(1'b0, 1'b0, -1);
        tap_append(1'b1, 1'b0, -1);
        tap_append(1'b0, 1'b0, -1);
      end
      tap_append(position == width - 1 || (pause_at > 0 && position == pause_at - 1), data_in[position], position);
    end
    tap_append(1'b1, 1'b0, -1);
    tap_append(1'b0, 1'b0, -1);
    tap_play(data_out);
  endtask

  task automatic tap_load_instruction(input logic [3:0] instruction);
    logic [511:0] sampled;
    tap_length = 0;
    tap_append(1'b1, 1'b0, -1);
    tap_append(1'b1, 1'b0, -1);
    tap_append(1'b0, 1'b0, -1);
    tap_append(1'b0, 1'b0, -1);
    for (int position = 0; position < 4; position++) tap_append(position == 3, instruction[position], position);
    tap_append(1'b1, 1'b0, -1);
    tap_append(1'b0, 1'b0, -1);
    tap_play(sampled);
    if (sampled[3:0] !== 4'b0001) report_error($sformatf("Capture-IR gave %b, expected 0001", sampled[3:0]));
    tap_instruction = instruction;
  endtask

  // Play a TMS pattern from Run-Test/Idle: '0' and '1' are TMS values, 'a' and 'b' are TMS 0 and 1 on a cycle that
  // shifts the next TDI bit and samples tap_tdo
  task automatic tap_walk(input string pattern, input logic [511:0] data_in, output logic [511:0] data_out);
    int position;
    tap_length = 0;
    position = 0;
    for (int index = 0; index < pattern.len(); index++) begin
      if (pattern[index] == "a" || pattern[index] == "b") begin
        tap_append(pattern[index] == "b", data_in[position], position);
        position++;
      end
      else begin
        tap_append(pattern[index] == "1", 1'b0, -1);
      end
    end
    tap_play(data_out);
  endtask

  task automatic tap_select(input logic [3:0] instruction);
    if (tap_instruction != instruction) tap_load_instruction(instruction);
  endtask

  task automatic tap_reset_pulse();
    $display("[%0.3f ns] TAP reset, %0d bins out", $realtime, output_index);
    @(negedge tap_tck);
    tap_tms = 1'b1;
    tap_trst_n = 1'b0;
    trst_change_time = $realtime;
    repeat (2) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    trst_change_time = $realtime;

    // Out of reset on the second or third rising edge, so the next cycle may be used
    repeat (3) @(posedge tap_tck);
    tap_instruction = INSTRUCTION_IDCODE;
  endtask

  task automatic expect_idcode(input string what);
    logic [511:0] data_out;
    tap_select(INSTRUCTION_IDCODE);
    tap_scan_dr(32, '0, data_out);
    if (data_out[31:0] !== EXPECTED_IDCODE) report_error($sformatf("%s: IDCODE %h, expected %h", what, data_out[31:0], EXPECTED_IDCODE));
  endtask

  task automatic expect_bypass(input logic [3:0] instruction, input string what);
    logic [511:0] data_in;
    logic [511:0] data_out;
    data_in = '0;
    data_in[15:0] = 16'hB3C5;
    tap_select(instruction);
    tap_scan_dr(16, data_in, data_out);
    if (data_out[15:0] !== {data_in[14:0], 1'b0}) begin
      report_error($sformatf("%s: instruction %b shifted out %h for %h, expected a one-bit delay after a captured 0",
                             what, instruction, data_out[15:0], data_in[15:0]));
    end
  endtask

  // BIST through the TAP
  typedef struct {
    logic        busy;
    logic        done;
    logic        pass;
    logic        aborted;
    logic [15:0] cycles;
  } bist_status_t;

  task automatic bist_control(input logic [1:0] value, output logic [1:0] captured);
    logic [511:0] data_in;
    logic [511:0] data_out;
    data_in = '0;
    data_in[1:0] = value;
    tap_select(INSTRUCTION_BIST_CONTROL);
    tap_scan_dr(2, data_in, data_out);
    captured = data_out[1:0];
  endtask

  task automatic bist_read_status(output bist_status_t status);
    logic [511:0] data_out;
    tap_select(INSTRUCTION_BIST_STATUS);
    tap_scan_dr(20, '0, data_out);
    status.busy = data_out[0];
    status.done = data_out[1];
    status.pass = data_out[2];
    status.aborted = data_out[3];
    status.cycles = data_out[19:4];
  endtask

  task automatic bist_read_result(output logic [BIST_RESULT_WIDTH-1:0] result);
    logic [511:0] data_out;
    tap_select(INSTRUCTION_BIST_RESULT);
    tap_scan_dr(BIST_RESULT_WIDTH, '0, data_out);
    result = data_out[BIST_RESULT_WIDTH-1:0];
  endtask

  task automatic bist_wait_done(output bist_status_t status, input int limit_polls);
    int polls;
    polls = 0;
    bist_read_status(status);
    while (!(status.done && !status.busy) && polls < limit_polls) begin
      bist_read_status(status);
      polls++;
    end
    if (!status.done || status.busy) report_error($sformatf("BIST not done after %0d polls of BIST_STATUS", polls));
  endtask

  function automatic string bist_text(bist_status_t status);
    return $sformatf("busy %b done %b pass %b aborted %b cycles %0d", status.busy, status.done, status.pass,
                     status.aborted, status.cycles);
  endfunction

  // A full run from an idle datapath, checked against the expected results, where a count of 0 expects a clean macro
  int expected_fail_count [BIST_MACROS];
  int expected_first_address [BIST_MACROS];

  task automatic bist_full_run(output bist_status_t status);
    logic [1:0] captured;
    logic [BIST_RESULT_WIDTH-1:0] result;
    logic [25:0] entry;
    bit expect_pass;
    expect_pass = 1'b1;
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      if (expected_fail_count[macro] != 0) expect_pass = 1'b0;
    end
    bist_control(2'b01, captured);
    bist_wait_done(status, 400);
    $display("[%0.3f ns] BIST_STATUS %s", $realtime, bist_text(status));
    if (status.aborted) report_error($sformatf("BIST aborted: %s", bist_text(status)));
    if (status.cycles != BIST_IDLE_CYCLES) begin
      report_error($sformatf("BIST took %0d cycles from an idle datapath, expected %0d", status.cycles, BIST_IDLE_CYCLES));
    end
    if (status.pass !== expect_pass) report_error($sformatf("BIST pass is %b: %s", status.pass, bist_text(status)));
    bist_read_result(result);
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      entry = result[26 * macro +: 26];
      if (expected_fail_count[macro] != 0) begin
        if (entry[0] !== 1'b1 || entry[14:1] !== 14'(expected_fail_count[macro]) ||
            entry[25:15] !== 11'(expected_first_address[macro])) begin
          report_error($sformatf("macro %0d: fail %b count %0d first address %0d, expected fail 1 count %0d address %0d",
                                 macro, entry[0], entry[14:1], entry[25:15], expected_fail_count[macro],
                                 expected_first_address[macro]));
        end
      end
      else if (entry[14:0] !== 15'd0) begin
        report_error($sformatf("macro %0d: fail %b count %0d first address %0d, expected a pass",
                               macro, entry[0], entry[14:1], entry[25:15]));
      end
    end
  endtask

  // Power-on
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_reset_window = 1'b1;
    repeat (4) @(negedge tap_tck);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_in_reset = 1'b0;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_reset_window = 1'b0;
      end
      begin
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
        trst_change_time = $realtime;
        repeat (3) @(posedge tap_tck);
      end
    join
    tap_idle(1);
    wait_status(STATUS_CORE_RESET, 16'h0000, 50, "core out of reset");
  endtask

  // Traffic of one case, repeated loops times
  task automatic case_begin(input string name, input int loops, input bit with_script = 1'b1);
    load_case(name);
    @(negedge core_clk);
    input_index = 0;
    input_total = longint'(cell_count) * loops;
    cells_taken = 0;
    output_index = 0;
    output_total = longint'(carrier_count) * loops;
    input_symbol = 0;
    output_symbol = 0;
    sustained_start_cycle = -1;
    mismatch_count = 0;
    input_enable = cell_count > 0;
    output_enable = 1'b1;
    if (with_script) begin
      fork
        run_ring_script();
      join_none
      #0;
    end
  endtask

  task automatic wait_bins(input longint target, input longint limit_cycles);
    if (output_index < target) begin
      bins_target = target;
      bins_reached = 1'b0;

      // The inner fork keeps disable fork away from the ring script
      fork
        begin
          fork
            wait (bins_reached);
            core_cycles(limit_cycles);
          join_any
          disable fork;
        end
      join
      bins_target = -1;
    end
    if (output_index < target) begin
      report_error($sformatf("case %s: only %0d of %0d bins after %0d cycles (%0d cells taken)",
                             case_name, output_index, target, limit_cycles, cells_taken));
    end
  endtask

  task automatic case_end();
    wait_bins(output_total, 4 * output_total + 4 * input_total + 200000);
    while (!script_done) @(negedge ring_clk);
    core_cycles(200);
    @(negedge core_clk);
    input_enable = 1'b0;
    $display("[%0.3f ns] case %s: %0d bins compared, %0d mismatches", $realtime, case_name, output_index, mismatch_count);
    if (ready_errors > 5) report_error($sformatf("cell_in_ready fell outside a bank swap %0d times in all", ready_errors));
    if (early_errors > 5) report_error($sformatf("a cell was taken into an unread bank %0d times in all", early_errors));
  endtask

  task automatic run_case(input string name, input int loops = 1);
    case_begin(name, loops);
    case_end();
  endtask

  // Runs

  task automatic test_workload();
    real cycles_per_carrier;
    check_ready_fall = 1'b1;
    check_interval = 1'b1;
    check_latency = 1'b1;
    run_case("workload");
    if (sustained_start_cycle < 0) begin
      sustained_start_cycle = first_bin_cycle;
      sustained_start_index = 0;
    end
    if (output_index > sustained_start_index + 1) begin
      cycles_per_carrier = real'(last_bin_cycle - sustained_start_cycle) / real'(output_index - 1 - sustained_start_index);
      $display("FIGURE cycles_per_carrier %0.3f", cycles_per_carrier);
    end
    else begin
      report_error("too few bins to measure cycles_per_carrier");
    end
    $display("[%0.3f ns] first-bin latency checked on %0d symbols, worst %0d cycles", $realtime, latency_checked, latency_worst);
    if (latency_checked == 0) report_error("no symbol met the condition of the first-bin latency check");
  endtask

  task automatic test_bist();
    bist_status_t status;
    logic [BIST_RESULT_WIDTH-1:0] result;
    bist_read_status(status);
    if (status.busy || status.done || status.pass || status.aborted || status.cycles != 0) begin
      report_error($sformatf("BIST_STATUS before the first run: %s", bist_text(status)));
    end
    bist_read_result(result);
    if (result !== '0) report_error("BIST_RESULT is not 0 before the first run");
    expected_fail_count = '{default: 0};
    expected_first_address = '{default: 0};
    bist_full_run(status);
    $display("FIGURE bist_cycles %0d", status.cycles);
    if (status.cycles > BIST_CYCLE_GOAL) $display("[%0.3f ns] BIST cycles above the goal of %0d", $realtime, BIST_CYCLE_GOAL);
    wait_status(STATUS_RUNNING | STATUS_BIST_STOPPED, STATUS_BIST_STOPPED, 20, "after BIST");

    // After BIST a commit cannot start the datapath, so every commit is judged on its configuration alone
    check_commit_rules("commit after BIST");
    expect_status(STATUS_RUNNING | STATUS_BIST_STOPPED, STATUS_BIST_STOPPED, "after the commits following BIST");
  endtask

  function automatic string macro_name(int macro);
    if (macro < 12) return $sformatf("u_symbol_port_b%0d_m%0d", macro / 6, macro % 6);
    if (macro == 12) return "u_pilot_port";
    return "u_tone_port";
  endfunction

  function automatic int macro_number(string name);
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      if (name == macro_name(macro)) return macro;
    end
    return -1;
  endfunction

  function automatic int macro_words(int macro);
    if (macro < 12) return 2048;
    if (macro == 12) return 1024;
    return 512;
  endfunction

  function automatic bit name_contains(string name, string pattern);
    if (pattern.len() == 0) return 1'b0;
    for (int position = 0; position + pattern.len() <= name.len(); position++) begin
      if (name.substr(position, position + pattern.len() - 1) == pattern) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_bist_fault();
    bist_status_t status;
    logic [BIST_RESULT_WIDTH-1:0] result;
    string fault_name;
    int fault_macro;
    int fault_address;
    int fault_value;
    string column_pattern;
    string column_kind;
    int column_value;
    int column_reads;
    int column_macros;
    logic [1:0] captured;
    fault_name = "";
    fault_address = 0;
    fault_value = 0;
    void'($value$plusargs("fault_macro=%s", fault_name));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_value=%d", fault_value));
    fault_macro = macro_number(fault_name);
    if (fault_macro < 0) begin
      report_error($sformatf("+fault_macro=%s names no macro", fault_name));
      return;
    end
    column_pattern = "";
    column_kind = "invert";
    column_value = 0;
    void'($value$plusargs("column_fault_macro=%s", column_pattern));
    void'($value$plusargs("column_fault_kind=%s", column_kind));
    void'($value$plusargs("column_fault_value=%d", column_value));

    // March C- reads every word five times: three reads expect 0 and two expect 1. The stuck-at fault fails
    // on the reads of its word that expect the other value. A column fault fails on every read of every
    // word when inverted, and on the reads that expect the other value when stuck, first at word 0.
    if (column_kind == "invert") column_reads = 5;
    else if (column_kind == "stuck") column_reads = column_value != 0 ? 3 : 2;
    else begin
      report_error($sformatf("+column_fault_kind=%s is neither invert nor stuck", column_kind));
      return;
    end
    expected_fail_count = '{default: 0};
    expected_first_address = '{default: 0};
    column_macros = 0;
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      if (name_contains(macro_name(macro), column_pattern)) begin
        expected_fail_count[macro] = column_reads * macro_words(macro);
        column_macros++;
      end
    end
    if (column_pattern != "" && column_macros == 0) begin
      report_error($sformatf("+column_fault_macro=%s names no macro", column_pattern));
      return;
    end
    if (expected_fail_count[fault_macro] != 0) begin
      report_error($sformatf("the stuck-at fault and the column fault both hit macro %0d", fault_macro));
      return;
    end
    expected_fail_count[fault_macro] = fault_value != 0 ? 3 : 2;
    expected_first_address[fault_macro] = fault_address;
    bist_full_run(status);

    // Abort a second run through BIST_CONTROL
    bist_control(2'b10, captured);
    bist_control(2'b01, captured);
    if (captured !== 2'b00) report_error($sformatf("BIST_CONTROL captured %b after abort, expected 00", captured));
    bist_control(2'b10, captured);
    if (captured !== 2'b01) report_error($sformatf("BIST_CONTROL captured %b after start, expected 01", captured));
    bist_wait_done(status, 400);
    if (!status.aborted || status.pass || status.cycles >= MARCH_OPERATIONS) begin
      report_error($sformatf("BIST_STATUS after an abort: %s", bist_text(status)));
    end

    // Abort late in the last march element. BIST_RESULT reads 0 in the run, also once the march has passed the
    // faulty word twice.
    bist_control(2'b01, captured);
    core_cycles(MARCH_OPERATIONS - 4400);
    bist_read_result(result);
    if (result !== '0) report_error($sformatf("BIST_RESULT read during a run is not 0: %h", result));
    bist_control(2'b10, captured);
    bist_wait_done(status, 400);
    if (!status.aborted || status.pass || status.cycles >= MARCH_OPERATIONS) begin
      report_error($sformatf("BIST_STATUS after a late abort: %s", bist_text(status)));
    end

    // A TAP reset right after the start aborts the run before the march is far
    bist_control(2'b01, captured);
    tap_reset_pulse();
    tap_idle(1);
    bist_wait_done(status, 400);
    if (!status.aborted || status.pass) report_error($sformatf("BIST_STATUS after a TAP reset at the start: %s", bist_text(status)));

    // TAP resets from 2 to 47 ns after the Update-DR edge of a start, so that the run request falls while the
    // controller drains, settles or enters the march
    for (int delay = 2; delay < 48; delay += 3) begin
      bist_control(2'b01, captured);
      #(real'(delay));
      tap_tms = 1'b1;
      trst_change_time = $realtime;
      tap_trst_n = 1'b0;
      repeat (2) @(negedge tap_tck);
      trst_change_time = $realtime;
      tap_trst_n = 1'b1;
      repeat (3) @(posedge tap_tck);
      tap_instruction = INSTRUCTION_IDCODE;
      tap_idle(1);
      bist_wait_done(status, 400);
      if (!status.aborted || status.pass || status.cycles >= 100) begin
        report_error($sformatf("BIST_STATUS after a TAP reset %0d ns after a start: %s", delay, bist_text(status)));
      end
    end
    wait_status(STATUS_RUNNING | STATUS_BIST_STOPPED, STATUS_BIST_STOPPED, 20, "after the aborted runs");
  endtask

  task automatic test_sizes();
    string names [5] = '{"sizes_2k", "sizes_4k", "sizes_8k", "sizes_16k", "pp8_8k"};
    check_ready_fall = 1'b1;
    check_interval = 1'b1;
    check_latency = 1'b1;

    // pp8_8k runs a frame up to symbol 9, where the PP8 scattered-pilot shift in extended 8K wraps past D_X D_Y
    for (int index = 0; index < 5; index++) begin
      if (index > 0) begin
        core_reset_pulse(20);
        wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, "after core reset");
      end

      // Slower input on 2K and 8K, so that the first-bin latency is checked on their symbols
      input_gap_percent = (index == 0 || index == 2) ? 50 : 0;
      run_case(names[index]);
    end
    input_gap_percent = 0;
    $display("[%0.3f ns] first-bin latency checked on %0d symbols, worst %0d cycles", $realtime, latency_checked, latency_worst);
    if (latency_checked == 0) report_error("no symbol met the condition of the first-bin latency check");
  endtask

  task automatic test_p2();
    check_ready_fall = 1'b1;
    check_interval = 1'b1;
    run_case("p2_1k");
    core_reset_pulse(20);
    wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, "after core reset");
    run_case("p2_32k");
  endtask

  task automatic test_backpressure();
    int symbol;
    check_ready_fall = 1'b1;
    ready_percent = 50;
    input_gap_percent = 20;
    case_begin("backpressure", 1);

    // A long stall just before a bank swap with the pipeline full, another just after it
    symbol = case_symbols > 2 ? 2 : case_symbols - 1;
    if (symbol < 1) begin
      report_error("the backpressure case needs two symbols");
    end
    else begin
      wait_bins(symbol_bin(symbol) - 3, 40 * symbol_bin(symbol) + 200000);
      output_stall = 1'b1;
      core_cycles(4000);
      output_stall = 1'b0;
      wait_bins(symbol_bin(symbol) + 2, 100000);
      output_stall = 1'b1;
      core_cycles(3000);
      output_stall = 1'b0;
    end

    // Bursts of every density
    fork
      begin
        while (output_index < output_total && error_count < 40) begin
          ready_percent = 5 + int'(next_random() % 96);
          core_cycles(500);
        end
      end
    join_none
    case_end();
    ready_percent = 100;
    input_gap_percent = 0;
  endtask

  // Restart a case after a core reset: commit, the cells without frame start are dropped, then the case from its start
  task automatic restart_after_core_reset(input string what);
    longint start;
    repeat (30) @(posedge core_clk);
    wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, $sformatf("%s: core out of reset, not running", what));
    if (junk_pending != 3) report_error($sformatf("%s: a cell was taken before the commit", what));
    ring_write(REGISTER_COMMIT, 16'h0000);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, 50, $sformatf("%s: running after the commit", what));
    start = core_cycle;
    while (junk_pending > 0 && core_cycle - start < 1000) @(posedge core_clk);
    if (junk_pending > 0) report_error($sformatf("%s: the input does not take cells while waiting for a frame start", what));
    case_begin(case_name, 1, 1'b0);
  endtask

  task automatic test_resets();
    logic answered;
    logic [31:0] answer;
    int attempts;
    logic [511:0] data_out;
    check_ready_fall = 1'b1;
    case_begin(RESETS_CASE, 1);
    while (!script_done) @(negedge ring_clk);

    // Ring reset alone after an odd number of commits
    wait_bins(symbol_bin(1) + 200, 400000);
    if (commit_count % 2 != 1) report_error($sformatf("the %s script made %0d commits, expected an odd number", case_name, commit_count));
    ring_reset_pulse(6);
    expect_register(REGISTER_ID, 16'hB2F0, "first ring access after ring reset");
    for (int address = 8'h10; address <= 8'h19; address++) expect_register(8'(address), shadow_reset[address], "after ring reset");
    expect_register(REGISTER_PILOT_ADDRESS, 16'h0000, "after ring reset");
    expect_register(REGISTER_TONE_ADDRESS, 16'h0000, "after ring reset");
    wait_status(STATUS_BUSY | STATUS_COMMIT_PENDING | STATUS_RUNNING, STATUS_RUNNING, 20, "after ring reset, datapath still running");

    // Ring reset alone after an even number of commits, the second one still crossing
    restore_shadows();
    ring_write(REGISTER_COMMIT, 16'h0000);
    wait_status(STATUS_COMMIT_PENDING, 16'h0000, 50, "first commit taken");
    ring_write(REGISTER_COMMIT, 16'h0000);
    ring_reset_pulse(6);
    expect_register(REGISTER_FRAME_LENGTH, shadow_reset[8'h13], "first ring access after ring reset");
    wait_status(STATUS_BUSY | STATUS_COMMIT_PENDING | STATUS_RUNNING, STATUS_RUNNING, 20, "after ring reset with a commit crossing");
    wait_bins(symbol_bin(2) + 100, 400000);

    // Core reset alone after an odd number of commits, one crossing
    restore_shadows();
    ring_write(REGISTER_COMMIT, 16'h0000);
    fork
      core_reset_pulse(300);
      begin
        wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 30, "ring sees the core reset");
        wait_status(STATUS_COMMIT_PENDING, 16'h0000, 30, "commit dropped by the core reset");
        ring_once(ring_word(1'b1, REGISTER_COMMIT, 16'h0000), answered, answer);
        if (answered) report_error("COMMIT answered during core reset");
        ring_once(ring_word(1'b1, REGISTER_PILOT_DATA, 16'h0000), answered, answer);
        if (answered) report_error("PILOT_DATA answered during core reset");
        expect_register(REGISTER_GAIN, case_shadow[8'h19], "shadow kept through core reset");
      end
    join
    restart_after_core_reset("core reset after an odd number of commits");
    wait_bins(symbol_bin(1) + 300, 400000);

    // Core reset alone after an even number of commits
    if (commit_count % 2 != 0) report_error($sformatf("%0d commits before the second core reset, expected an even number", commit_count));
    core_reset_pulse(60);
    restart_after_core_reset("core reset after an even number of commits");
    wait_bins(symbol_bin(1) + 100, 400000);

    // TAP reset alone, then IDCODE in the first cycle after it
    tap_select(INSTRUCTION_BYPASS);
    tap_reset_pulse();
    tap_idle(1);
    tap_scan_dr(32, '0, data_out);
    if (data_out[31:0] !== EXPECTED_IDCODE) report_error($sformatf("first scan after TAP reset: %h, expected IDCODE", data_out[31:0]));
    case_end();
  endtask

  task automatic test_config();

    // Gain, frame length and frame closing change between two frames, after a refused pattern change
    check_ready_fall = 1'b1;
    run_case("config_change");
    wait_status(STATUS_RUNNING | STATUS_COMMIT_REFUSED, STATUS_RUNNING | STATUS_COMMIT_REFUSED, 20, "pattern change refused while running");
    ring_write(REGISTER_CLEAR, STATUS_COMMIT_REFUSED);
    wait_status(STATUS_COMMIT_REFUSED, 16'h0000, 20, "commit_refused cleared");

    // Commits of FFT size 6 and of extended carriers in 4K are refused and leave the datapath stopped
    core_reset_pulse(20);
    wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, "after core reset");
    ring_write(REGISTER_FFT_SIZE, 16'd6);
    ring_write(REGISTER_COMMIT, 16'h0000);
    wait_status(STATUS_RUNNING | STATUS_COMMIT_REFUSED, STATUS_COMMIT_REFUSED, 50, "commit of FFT size 6 refused");
    ring_write(REGISTER_CLEAR, STATUS_COMMIT_REFUSED);
    wait_status(STATUS_COMMIT_REFUSED, 16'h0000, 20, "commit_refused cleared");
    ring_write(REGISTER_FFT_SIZE, 16'd2);
    ring_write(REGISTER_CARRIER_MODE, 16'd1);
    ring_write(REGISTER_COMMIT, 16'h0000);
    wait_status(STATUS_RUNNING | STATUS_COMMIT_REFUSED, STATUS_COMMIT_REFUSED, 50, "commit of extended carriers in 4K refused");
    ring_write(REGISTER_CLEAR, STATUS_COMMIT_REFUSED);
    wait_status(STATUS_COMMIT_REFUSED, 16'h0000, 20, "commit_refused cleared");

    // A pattern without cells, a frame-closing symbol that the pattern lacks and a frame of the P2 symbols alone
    // are refused. The shortest frame is taken and starts the datapath.
    commit_expect(3'd5, 3'd0, 1'b0, 1'b0, 12'd60, 1'b1, "32K PP1");
    commit_expect(3'd3, 3'd7, 1'b0, 1'b1, 12'd60, 1'b1, "8K PP8 with frame closing");
    commit_expect(3'd3, 3'd7, 1'b0, 1'b0, 12'd2, 1'b1, "8K frame of its P2 symbols alone");
    core_cycles(100);
    if (junk_pending != 3) report_error("a cell was taken after refused commits");
    expect_status(STATUS_RUNNING, 16'h0000, "after refused commits");
    commit_expect(3'd3, 3'd7, 1'b0, 1'b0, 12'd3, 1'b0, "8K PP8 shortest frame");
    wait_status(STATUS_RUNNING, STATUS_RUNNING, 50, "running after the first valid commit");

    test_bank_window();
    test_commit_sweep();
    test_commit_after_frame_start();
  endtask

  // Restart the datapath with a case of its own after a core reset
  task automatic restart_with_case(input string name, input int loops = 1);
    core_reset_pulse(20);
    wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, $sformatf("core reset before case %s", name));
    input_frames = 0;
    case_begin(name, loops);
  endtask

  // Both banks full with carrier_out_ready low from the start: the cells of symbol 2 wait until the bank of symbol 0
  // has been read
  task automatic test_bank_window();
    longint two_symbols;
    longint start;
    int starts;
    check_ready_fall = 1'b1;
    check_interval = 1'b1;
    output_stall = 1'b1;
    restart_with_case("bank_swap");
    starts = 0;
    two_symbols = 0;
    while (two_symbols < cell_count && starts < 3) begin
      if (cell_starts_symbol(two_symbols)) starts++;
      if (starts < 3) two_symbols++;
    end
    start = core_cycle;
    while (cells_taken < two_symbols && core_cycle - start < 100000) @(posedge core_clk);
    core_cycles(3000);
    if (cells_taken != two_symbols) begin
      report_error($sformatf("case %s: %0d cells taken with carrier_out_ready low, expected the %0d cells of symbols 0 and 1",
                             case_name, cells_taken, two_symbols));
    end
    output_stall = 1'b0;
    case_end();
  endtask

  // A commit sent once the first cell of frame 1 has been taken changes frame 2 alone. The case's ring script waits
  // for that transfer, so under a correct design the commit reaches the core after the cell arrived.
  task automatic test_commit_after_frame_start();
    string names [2] = '{"commit_gain", "commit_length"};
    check_ready_fall = 1'b1;
    check_interval = 1'b1;
    foreach (names[index]) begin
      restart_with_case(names[index]);
      case_end();
      if (input_frames >= 2) begin
        $display("[%0.3f ns] case %s: first cell of frame 1 taken in core cycle %0d", $realtime, case_name,
                 input_frame_cycle[1]);
      end
      expect_status(STATUS_COMMIT_PENDING | STATUS_FLAG_ERROR | STATUS_COMMIT_REFUSED, 16'h0000,
                    $sformatf("case %s after its commit", case_name));
    end
  endtask

  // Commit moments around frame starts
  // Each frame but the first and last gets one commit of its own gain. It is sent a number of cells before the
  // frame's first cell is taken, a number of bins before the last data carrier of the symbol whose bank that cell
  // waits for reaches the east port, or a number of cycles after the cell was taken. The case holds one frame at
  // unity gain, whose bins are the values before gain, so the bench scales them by the gain that the rule gives each
  // frame. A commit reaches the core between the cycle its COMMIT word is sent and the STATUS read that shows
  // commit_pending clear. A frame whose first cell was taken inside that window may carry the gain from before the
  // commit or the new one, and the bench accepts either for that frame alone.
  localparam int SWEEP_COMMITS = 12;
  localparam int SWEEP_LIMIT = 16;

  typedef enum int {CELLS_BEFORE, BINS_BEFORE_READ, CYCLES_AFTER} sweep_kind_t;

  typedef struct {
    sweep_kind_t kind;
    int          amount;
  } sweep_moment_t;

  longint      gain_rule_bin = 0;
  int          gain_rule_frame = -1;
  int          gain_rule_commits = 0;
  int          gain_rule_gain [0:SWEEP_LIMIT-1];
  longint      gain_rule_sent [0:SWEEP_LIMIT-1];
  longint      gain_rule_seen [0:SWEEP_LIMIT-1];
  int          gain_rule_candidate [2];
  int          gain_rule_misses [2];
  longint      gain_rule_first_miss [2];

  function automatic logic [15:0] scaled_value(logic [15:0] value, int gain);
    longint product;
    product = (longint'($signed(value)) * longint'(gain) + 512) >>> 10;
    if (product > 32767) return 16'h7FFF;
    if (product < -32768) return 16'h8000;
    return 16'(product);
  endfunction

  function automatic logic [34:0] scaled_bin(logic [34:0] unity, int gain);
    return {unity[34:32], scaled_value(unity[31:16], gain), scaled_value(unity[15:0], gain)};
  endfunction

  // The last commit surely taken before the frame's first cell, and one that may have been
  function automatic void gain_rule_open_frame();
    longint arrival;
    gain_rule_frame++;
    gain_rule_misses = '{0, 0};
    gain_rule_first_miss = '{-1, -1};
    if (gain_rule_frame >= input_frames) begin
      report_error($sformatf("case %s: frame %0d output before its first cell was taken", case_name, gain_rule_frame));
      gain_rule_candidate = '{1024, 1024};
      return;
    end
    arrival = input_frame_cycle[gain_rule_frame];
    gain_rule_candidate[0] = gain_rule_gain[0];
    for (int commit = 0; commit < gain_rule_commits; commit++) begin
      if (gain_rule_seen[commit] >= 0 && gain_rule_seen[commit] < arrival) gain_rule_candidate[0] = gain_rule_gain[commit];
    end
    gain_rule_candidate[1] = gain_rule_candidate[0];
    for (int commit = 0; commit < gain_rule_commits; commit++) begin
      if (gain_rule_sent[commit] <= arrival && (gain_rule_seen[commit] < 0 || gain_rule_seen[commit] >= arrival)) begin
        gain_rule_candidate[1] = gain_rule_gain[commit];
      end
    end
  endfunction

  function automatic void gain_rule_close_frame();
    if (gain_rule_frame < 0) return;
    if (gain_rule_misses[0] > 0 && gain_rule_candidate[0] == gain_rule_candidate[1]) begin
      report_error($sformatf("case %s: frame %0d (first cell in core cycle %0d) differs from gain %0d in %0d bins, first bin %0d",
                             case_name, gain_rule_frame, input_frame_cycle[gain_rule_frame], gain_rule_candidate[0],
                             gain_rule_misses[0], gain_rule_first_miss[0]));
    end
    else if (gain_rule_misses[0] > 0 && gain_rule_misses[1] > 0) begin
      report_error({$sformatf("case %s: frame %0d (first cell in core cycle %0d) matches neither gain %0d ", case_name,
                              gain_rule_frame, input_frame_cycle[gain_rule_frame], gain_rule_candidate[0]),
                    $sformatf("(%0d bins differ, first bin %0d) nor gain %0d (%0d bins differ, first bin %0d)",
                              gain_rule_misses[0], gain_rule_first_miss[0], gain_rule_candidate[1], gain_rule_misses[1],
                              gain_rule_first_miss[1])});
    end
    else begin
      $display("[%0.3f ns] case %s: frame %0d (first cell in core cycle %0d) carries gain %0d%s", $realtime, case_name,
               gain_rule_frame, input_frame_cycle[gain_rule_frame],
               gain_rule_misses[0] == 0 ? gain_rule_candidate[0] : gain_rule_candidate[1],
               gain_rule_candidate[0] == gain_rule_candidate[1] ? "" :
               $sformatf(", inside the window of the commit of gain %0d", gain_rule_candidate[1]));
    end
  endfunction

  always @(posedge core_clk) begin
    logic [34:0] unity;
    logic [34:0] observed;
    if (gain_rule_check && carrier_out_valid && carrier_out_ready) begin
      unity = case_bin(gain_rule_bin);
      observed = {carrier_out_frame_start, carrier_out_symbol_start, carrier_out_reserved, carrier_out_q, carrier_out_i};
      if (unity[34]) begin
        gain_rule_close_frame();
        gain_rule_open_frame();
      end
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (observed !== scaled_bin(unity, gain_rule_candidate[candidate])) begin
          if (gain_rule_misses[candidate] == 0) gain_rule_first_miss[candidate] = gain_rule_bin;
          gain_rule_misses[candidate]++;
        end
      end
      gain_rule_bin++;
    end
  end

  task automatic test_commit_sweep();
    sweep_moment_t moments [SWEEP_COMMITS] = '{
      '{CELLS_BEFORE, 200}, '{CELLS_BEFORE, 20}, '{CELLS_BEFORE, 4},
      '{BINS_BEFORE_READ, 40}, '{BINS_BEFORE_READ, 25}, '{BINS_BEFORE_READ, 10},
      '{CYCLES_AFTER, 1}, '{CYCLES_AFTER, 10}, '{CYCLES_AFTER, 40}, '{CYCLES_AFTER, 100}, '{CYCLES_AFTER, 180},
      '{CYCLES_AFTER, 350}};
    int gains [SWEEP_COMMITS] = '{3000, 700, 2048, 1500, 5000, 900, 4000, 1100, 1800, 300, 8000, 65535};
    string kind_names [3] = '{"cells before", "bins before the bank is read for", "cycles after"};
    logic [15:0] status;
    longint first_cell;
    longint bank_bin;
    int polls;
    check_ready_fall = 1'b1;
    check_interval = 1'b1;
    gain_rule_bin = 0;
    gain_rule_frame = -1;
    gain_rule_commits = 1;
    gain_rule_gain[0] = 1024;
    gain_rule_sent[0] = 0;
    gain_rule_seen[0] = 0;
    gain_rule_check = 1'b1;
    restart_with_case("bank_swap", SWEEP_COMMITS + 2);
    while (!script_done) @(negedge ring_clk);
    for (int commit = 0; commit < SWEEP_COMMITS; commit++) begin
      first_cell = longint'(commit + 1) * cell_count;
      ring_write(REGISTER_GAIN, 16'(gains[commit]));
      case (moments[commit].kind)
        CELLS_BEFORE: begin
          while (cells_taken < first_cell - moments[commit].amount) @(posedge core_clk);
        end
        BINS_BEFORE_READ: begin
          bank_bin = symbol_last_data_bin((commit + 1) * case_symbols - 2);
          while (output_index < bank_bin - moments[commit].amount) @(posedge core_clk);
        end
        default: begin
          while (input_frames < commit + 2) @(posedge core_clk);
          repeat (moments[commit].amount) @(posedge core_clk);
        end
      endcase
      gain_rule_gain[commit + 1] = gains[commit];
      gain_rule_seen[commit + 1] = -1;
      gain_rule_sent[commit + 1] = core_cycle;
      gain_rule_commits = commit + 2;
      ring_write(REGISTER_COMMIT, 16'h0000);
      polls = 0;
      read_status(status);
      while ((status & STATUS_COMMIT_PENDING) != 0 && polls < 40) begin
        read_status(status);
        polls++;
      end
      if ((status & STATUS_COMMIT_PENDING) != 0) report_error($sformatf("sweep commit %0d still pending", commit));
      gain_rule_seen[commit + 1] = core_cycle;
      $display("[%0.3f ns] case %s: commit of gain %0d sent %0d %s frame %0d in core cycle %0d, seen taken in %0d",
               $realtime, case_name, gains[commit], moments[commit].amount, kind_names[moments[commit].kind], commit + 1,
               gain_rule_sent[commit + 1], gain_rule_seen[commit + 1]);
    end
    case_end();
    gain_rule_close_frame();
    if (gain_rule_frame != SWEEP_COMMITS + 1) begin
      report_error($sformatf("case %s: %0d frames judged, expected %0d", case_name, gain_rule_frame + 1, SWEEP_COMMITS + 2));
    end
    gain_rule_check = 1'b0;
    expect_status(STATUS_FLAG_ERROR | STATUS_COMMIT_REFUSED, 16'h0000, $sformatf("case %s after its commits", case_name));
  endtask

  task automatic test_ring();
    logic [31:0] answer;
    logic answered;
    int attempts;
    int resends_before;
    int pilot_words;
    int tone_words;
    logic [15:0] masks [8'h10:8'h23];

    // Reset values and read-back
    expect_register(REGISTER_ID, 16'hB2F0, "reset value");
    expect_register(REGISTER_STATUS, 16'h0000, "reset value");
    for (int address = 8'h10; address <= 8'h19; address++) expect_register(8'(address), shadow_reset[address], "reset value");
    expect_register(REGISTER_PILOT_ADDRESS, 16'h0000, "reset value");
    expect_register(REGISTER_TONE_ADDRESS, 16'h0000, "reset value");
    masks[8'h10] = 16'h0007;
    masks[8'h11] = 16'h0007;
    masks[8'h12] = 16'h0001;
    masks[8'h13] = 16'h0FFF;
    masks[8'h14] = 16'h0001;
    masks[8'h15] = 16'h0001;
    masks[8'h16] = 16'h01FF;
    masks[8'h17] = 16'h03FF;
    masks[8'h18] = 16'h03FF;
    masks[8'h19] = 16'hFFFF;
    masks[8'h20] = 16'h03FF;
    masks[8'h22] = 16'h01FF;
    foreach (masks[address]) begin
      if (address <= 8'h19 || address == 8'h20 || address == 8'h22) begin
        ring_write(8'(address), 16'hFFFF);
        expect_register(8'(address), masks[address], "all ones written");
        ring_write(8'(address), 16'h5A5A);
        expect_register(8'(address), 16'h5A5A & masks[address], "pattern written");
      end
    end

    // Read-only, unmapped and foreign words
    ring_send(ring_word(1'b1, REGISTER_ID, 16'h1234), answer, attempts);
    expect_register(REGISTER_ID, 16'hB2F0, "after a write to ID");
    expect_register(8'h0A, 16'h0000, "unmapped");
    expect_register(8'hFF, 16'h0000, "unmapped");
    ring_send(ring_word(1'b1, 8'h40, 16'hBEEF), answer, attempts);
    ring_once({1'b0, 1'b0, 6'd2, REGISTER_ID, 16'h7777}, answered, answer);
    if (answered) report_error("a word for node 2 was answered");
    ring_once({1'b0, 1'b1, RING_NODE, REGISTER_ID, 16'h7777}, answered, answer);
    if (answer != {1'b0, 1'b1, RING_NODE, REGISTER_ID, 16'h7777}) report_error("an answered word for node 1 was changed");
    @(negedge ring_clk);
    if (ring_out_valid) report_error("ring_out_valid high one cycle after an idle cycle");

    // A position write shows busy while it crosses
    ring_write(REGISTER_PILOT_ADDRESS, 16'h0000);
    ring_write(REGISTER_PILOT_DATA, 16'h0123);
    expect_status(STATUS_BUSY, STATUS_BUSY, "right after a position write");

    // Back-to-back table loads at full ring rate, checked by the pilots and tones they place
    check_ready_fall = 1'b1;
    resends_before = ring_resends;
    case_begin(RING_CASE, 2);
    while (!script_done) @(negedge ring_clk);
    pilot_words = pilot_words_written;
    tone_words = tone_words_written;
    $display("[%0.3f ns] ring script: %0d words repeated, %0d pilot and %0d tone words", $realtime,
             ring_resends - resends_before, pilot_words, tone_words);
    if (pilot_words + tone_words > 1 && ring_resends == resends_before) report_error("no back-to-back position write was passed on");
    expect_register(REGISTER_PILOT_ADDRESS, 16'(pilot_words % 1024), "address after the pilot table load");
    expect_register(REGISTER_TONE_ADDRESS, 16'(tone_words % 512), "address after the tone table load");

    // Two commits back to back in one frame, then shadows written while a commit crosses
    ring_write(REGISTER_COMMIT, 16'h0000);
    ring_send(ring_word(1'b1, REGISTER_COMMIT, 16'h0000), answer, attempts);
    if (attempts < 2) report_error("a second commit right after the first was answered at once");
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "after two commits");
    ring_write(REGISTER_COMMIT, 16'h0000);
    ring_write(REGISTER_GAIN, 16'h0003);
    ring_write(REGISTER_FRAME_LENGTH, 16'h0001);
    ring_write(REGISTER_FRAME_CLOSING, case_shadow[8'h14] ^ 16'h0001);
    wait_status(STATUS_COMMIT_PENDING | STATUS_COMMIT_REFUSED, 16'h0000, 50, "commit taken, none refused");
    restore_shadows();
    case_end();
  endtask

  task automatic test_bist_traffic();
    bist_status_t status;
    logic [1:0] captured;
    logic [BIST_RESULT_WIDTH-1:0] result;
    longint second_symbol_cell;
    longint cells_at_stop;
    case_begin(BIST_TRAFFIC_CASE, 1);
    while (!script_done) @(negedge ring_clk);
    wait_bins(symbol_bin(1) + 300, 400000);

    // BIST started in mid-traffic stops both ports
    bist_control(2'b01, captured);
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    expect_stopped = 1'b1;
    bist_wait_done(status, 400);
    $display("[%0.3f ns] BIST_STATUS %s after a start in mid-traffic", $realtime, bist_text(status));
    if (!status.pass || status.aborted || status.cycles < MARCH_OPERATIONS) report_error($sformatf("BIST in mid-traffic: %s", bist_text(status)));
    bist_read_result(result);
    if (result !== '0) report_error("BIST_RESULT shows a failure after a run in mid-traffic");
    wait_status(STATUS_RUNNING | STATUS_BIST_STOPPED, STATUS_BIST_STOPPED, 20, "stopped by BIST");

    // Position writes are dropped and a commit does not restart the datapath
    ring_write(REGISTER_PILOT_ADDRESS, 16'h0000);
    ring_write(REGISTER_PILOT_DATA, 16'h0042);
    wait_status(STATUS_WRITE_DROPPED, STATUS_WRITE_DROPPED, 20, "position write after BIST dropped");
    ring_write(REGISTER_COMMIT, 16'h0000);
    core_cycles(300);
    expect_status(STATUS_BIST_STOPPED | STATUS_RUNNING, STATUS_BIST_STOPPED, "after a commit following BIST");

    // TAP reset alone aborts a running BIST
    bist_control(2'b10, captured);
    bist_control(2'b01, captured);
    core_cycles(500);
    tap_reset_pulse();
    tap_idle(1);
    bist_wait_done(status, 50);
    if (!status.aborted || status.pass) report_error($sformatf("BIST after a TAP reset in the run: %s", bist_text(status)));

    // Core reset ends the stop, and the tables are loaded again before traffic
    @(negedge core_clk);
    expect_stopped = 1'b0;
    core_reset_pulse(20);
    wait_status(STATUS_CORE_BITS, 16'h0000, 50, "core reset after BIST");
    check_ready_fall = 1'b1;
    run_case(BIST_TRAFFIC_CASE);

    // BIST started while the first symbol after a restart is written, with nothing to read yet, waits for the
    // cells already taken and for nothing else
    core_reset_pulse(20);
    restart_after_core_reset("core reset before BIST in the first symbol");
    check_ready_fall = 1'b0;
    second_symbol_cell = 1;
    while (second_symbol_cell < cell_count && !cell_starts_symbol(second_symbol_cell)) second_symbol_cell++;
    while (cells_taken < 16) @(posedge core_clk);
    bist_control(2'b01, captured);
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    expect_stopped = 1'b1;
    cells_at_stop = cells_taken;
    input_enable = 1'b0;
    bist_wait_done(status, 400);
    $display("[%0.3f ns] BIST_STATUS %s after a start at cell %0d of the first symbol", $realtime, bist_text(status), cells_at_stop);
    if (cells_at_stop < 32 || cells_at_stop + 4 > second_symbol_cell) begin
      report_error($sformatf("BIST stopped the input after %0d cells, not inside the first symbol of %0d cells",
                             cells_at_stop, second_symbol_cell));
    end
    if (!status.pass || status.aborted || status.cycles != BIST_IDLE_CYCLES + BIST_WRITE_DRAIN_CYCLES) begin
      report_error($sformatf("BIST started while cells were written: %s, expected %0d cycles", bist_text(status),
                             BIST_IDLE_CYCLES + BIST_WRITE_DRAIN_CYCLES));
    end
  endtask

  task automatic test_tap();
    logic [511:0] data_out;
    logic [511:0] data_in;
    logic [1:0] captured;
    bist_status_t status;

    // IDCODE after reset, also read with a pause in the middle
    tap_scan_dr(32, '0, data_out);
    if (data_out[31:0] !== EXPECTED_IDCODE) report_error($sformatf("IDCODE after reset: %h", data_out[31:0]));
    tap_scan_dr(32, '0, data_out, 13);
    if (data_out[31:0] !== EXPECTED_IDCODE) report_error($sformatf("IDCODE with Pause-DR: %h", data_out[31:0]));

    // BYPASS and the codes that select it
    expect_bypass(INSTRUCTION_BYPASS, "BYPASS");
    expect_bypass(4'b0000, "unused code");
    expect_bypass(4'b1010, "unused code");
    expect_idcode("IDCODE loaded");
    tap_select(INSTRUCTION_BYPASS);
    tap_reset_by_tms();
    tap_scan_dr(32, '0, data_out);
    if (data_out[31:0] !== EXPECTED_IDCODE) report_error($sformatf("IDCODE after five TMS ones: %h", data_out[31:0]));
    bist_control(2'b00, captured);
    if (captured !== 2'b00) report_error($sformatf("BIST_CONTROL captured %b after reset", captured));

    // Every transition of the controller: an instruction shifted with Pause-IR in the middle, Update-IR to Select-DR,
    // empty data and instruction scans, Exit2 to Update, and Select-IR to Test-Logic-Reset
    data_in = '0;
    data_in[3:0] = INSTRUCTION_BYPASS;
    tap_walk("1100ab0010ab110110", data_in, data_out);
    if (data_out[3:0] !== 4'b0001) report_error($sformatf("Capture-IR around Pause-IR gave %b", data_out[3:0]));
    tap_instruction = INSTRUCTION_BYPASS;
    expect_bypass(INSTRUCTION_BYPASS, "BYPASS shifted in with Pause-IR");
    tap_walk("110110", '0, data_out);
    tap_instruction = INSTRUCTION_IDCODE;
    expect_idcode("an empty instruction scan loads the captured 0001");
    tap_walk("100aaaab01110110", '0, data_out);
    if (data_out[4:0] !== EXPECTED_IDCODE[4:0]) report_error($sformatf("IDCODE bits before Pause-DR: %b", data_out[4:0]));
    expect_idcode("after Exit2-DR to Update-DR");
    tap_select(INSTRUCTION_BYPASS);
    data_in[3:0] = INSTRUCTION_BIST_STATUS;
    tap_walk("1100aaab0110", data_in, data_out);
    if (data_out[3:0] !== 4'b0001) report_error($sformatf("Capture-IR before Exit2-IR to Update-IR gave %b", data_out[3:0]));
    tap_instruction = INSTRUCTION_BIST_STATUS;
    tap_select(INSTRUCTION_BYPASS);
    tap_walk("1110", '0, data_out);
    tap_instruction = INSTRUCTION_IDCODE;
    expect_idcode("after Select-IR to Test-Logic-Reset");

    // SCAN while the core is idle, traffic through it, and back
    expect_bypass(INSTRUCTION_SCAN, "SCAN");

    // Under SCAN the core reset reaches the flops directly, so a pulse between two clock edges resets the core
    // with no edge inside it. Like any core reset it must not start BIST.
    core_reset_between_edges();
    core_cycles(40);
    expect_status(STATUS_BIST_STOPPED | STATUS_RUNNING, 16'h0000, "core reset pulse between two clock edges under SCAN");
    check_ready_fall = 1'b1;
    run_case(SCAN_CASE);
    expect_idcode("after SCAN");

    // BIST start and abort through BIST_CONTROL
    bist_control(2'b01, captured);
    bist_control(2'b10, captured);
    if (captured !== 2'b01) report_error($sformatf("BIST_CONTROL captured %b after start", captured));
    bist_wait_done(status, 100);
    if (!status.aborted || status.pass || status.busy) report_error($sformatf("BIST_STATUS after abort: %s", bist_text(status)));
    bist_control(2'b00, captured);
    if (captured !== 2'b00) report_error($sformatf("BIST_CONTROL captured %b after abort", captured));
  endtask

  task automatic test_flag_error();
    check_ready_fall = 1'b1;
    run_case("flag_error");
    wait_status(STATUS_FLAG_ERROR, STATUS_FLAG_ERROR, 20, "flag_error after the case");
    ring_write(REGISTER_CLEAR, STATUS_FLAG_ERROR);
    wait_status(STATUS_FLAG_ERROR, 16'h0000, 20, "flag_error cleared");
  endtask

  // Position writes around a core reset
  // A position write that the ring answers must reach its memory wherever a core reset falls around the answer. One
  // passed on unanswered is sent again, and the memories keep their words through the reset.
  localparam int SWEPT_DEPTH = 64;
  localparam int SWEEP_POINTS = 63;
  localparam real SWEEP_FIRST_NS = -160.0;
  localparam real SWEEP_STEP_NS = 4.5;
  localparam int FRAME_WATCH_DEPTH = 32768;

  logic [95:0] swept_memory [0:SWEPT_DEPTH-1];
  bit          frame_watch = 1'b0;
  int          frame_watch_index = 0;
  logic [34:0] frame_seen [0:FRAME_WATCH_DEPTH-1];

  always @(posedge core_clk) begin
    if (frame_watch && carrier_out_valid && carrier_out_ready) begin
      if (frame_watch_index < FRAME_WATCH_DEPTH) begin
        frame_seen[frame_watch_index] = {carrier_out_frame_start, carrier_out_symbol_start, carrier_out_reserved,
                                         carrier_out_q, carrier_out_i};
      end
      frame_watch_index++;
    end
  end

  // core_rst_n low for three core cycles from now, wherever now falls against the clock
  task automatic core_reset_three_cycles();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    #(3.0 * core_period_ns);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_in_reset = 1'b0;
  endtask

  // The ring actions of the loaded case, either its table loads or the rest
  task automatic send_case_actions(input bit tables);
    logic [35:0] action;
    logic [31:0] answer;
    int attempts;
    bit table_word;
    for (int index = 0; index < ring_count; index++) begin
      action = ring_memory[1 + index];
      table_word = action[23:16] >= REGISTER_PILOT_ADDRESS && action[23:16] <= REGISTER_TONE_DATA;
      if (!action[32] && table_word == tables) begin
        ring_send(action[31:0], answer, attempts);
        if (action[31] && action[23:16] >= 8'h10 && action[23:16] <= 8'h19) case_shadow[action[23:16]] = action[15:0];
      end
    end
  endtask

  // Core resets between two core clock edges while the tables load
  // Each write is followed by a fall of core_rst_n at one of four phases of the core clock, 0 to 5 cycles after the
  // ring edge that answers it, so that some falls meet the write at the macro pins, which the macro models check.
  task automatic position_load_resets();
    logic [31:0] answer;
    int attempts;
    realtime answer_edge;
    logic [7:0] data_register;
    int falls;
    core_reset_pulse(20);
    wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, "core reset before the table loads");
    ring_write(REGISTER_PILOT_ADDRESS, 16'h0000);
    ring_write(REGISTER_TONE_ADDRESS, 16'h0000);
    falls = 0;
    for (int memory = 0; memory < 2; memory++) begin
      data_register = memory == 0 ? REGISTER_PILOT_DATA : REGISTER_TONE_DATA;
      for (int cycle = 0; cycle < 6; cycle++) begin
        for (int phase = 1; phase < 8; phase += 2) begin
          @(negedge ring_clk);
          answer_edge = $realtime + RING_PERIOD_NS / 2.0;
          fork
            begin
              ring_send(ring_word(1'b1, data_register, 16'(100 + falls)), answer, attempts);
              if (attempts != 1) begin
                report_error($sformatf("table load with core resets: write %0d passed on %0d times", falls, attempts - 1));
              end
            end
            begin
              #(answer_edge - $realtime);
              @(posedge core_clk);
              repeat (cycle) @(posedge core_clk);
              #(core_period_ns * real'(phase) / 8.0);
              core_reset_three_cycles();
            end
          join
          wait_status(STATUS_CORE_RESET | STATUS_BUSY, 16'h0000, 50, "table load with core resets: core out of reset");
          falls++;
        end
      end
    end
    $display("[%0.3f ns] %0d core resets between clock edges after position writes", $realtime, falls);
  endtask

  // One position write with core_rst_n falling offset_ns from the ring edge that answers a first attempt
  task automatic swept_position_write(input logic [7:0] data_register, input logic [15:0] value, input real offset_ns,
                                      output int attempts);
    logic [31:0] answer;
    realtime answer_edge;
    int tries;

    // The word goes out five ring cycles on, so that the earliest fall still lies ahead
    @(negedge ring_clk);
    answer_edge = $realtime + 5.5 * RING_PERIOD_NS;
    fork
      begin
        repeat (5) @(negedge ring_clk);
        ring_send(ring_word(1'b1, data_register, value), answer, tries);
      end
      begin
        #(answer_edge + offset_ns - $realtime);
        core_reset_three_cycles();
      end
    join
    attempts = tries;
  endtask

  // A word holds its value when its carrier is a pilot or reserved tone as expected and its decoy's carrier is not.
  // The classes are read from the bins alone, because a word lost elsewhere in the round moves the data cells.
  function automatic bit swept_word_held(int value_bin, int decoy_bin);
    logic [34:0] expected;
    logic [34:0] seen;
    logic [34:0] decoy;
    expected = case_bin(value_bin);
    seen = frame_seen[value_bin];
    decoy = frame_seen[decoy_bin];
    if (expected[32]) return seen[32] && !decoy[32];
    if (seen !== expected) return 1'b0;
    return !(decoy[31:16] == 16'h0000 && (decoy[15:0] == expected[15:0] || decoy[15:0] == -expected[15:0]));
  endfunction

  // Each point writes a word's decoy, a data carrier next to its carrier, then the word itself with core_rst_n
  // falling at the point's offset from the answer. The points go to the case's words in turn, and one frame after
  // each round of words shows whether every word holds its value.
  task automatic position_write_sweep(input string name, input bit tone);
    logic [7:0] address_register;
    logic [7:0] data_register;
    logic [95:0] word;
    string memory_name;
    int words;
    int attempts [SWEEP_POINTS];
    int point;
    int round_first;
    int first_answers;
    int lost;
    int value_bin;
    int decoy_bin;
    int symbol;
    longint start;
    address_register = tone ? REGISTER_TONE_ADDRESS : REGISTER_PILOT_ADDRESS;
    data_register = tone ? REGISTER_TONE_DATA : REGISTER_PILOT_DATA;
    memory_name = tone ? "reserved-tone" : "continual-pilot";
    swept_memory[0] = '1;
    $readmemh({case_root, "/", name, "/words.hex"}, swept_memory);
    if (swept_memory[0] == '1 || swept_memory[0] == 0 || int'(swept_memory[0]) >= SWEPT_DEPTH) begin
      report_error($sformatf("case %s: words.hex is missing, empty or too long", name));
      return;
    end
    words = int'(swept_memory[0]);
    load_case(name);
    core_reset_pulse(20);
    wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50,
                $sformatf("%s: core reset before the tables", name));
    send_case_actions(1'b1);
    point = 0;
    first_answers = 0;
    lost = 0;
    while (point < SWEEP_POINTS) begin
      round_first = point;
      for (int index = 0; index < words && point < SWEEP_POINTS; index++) begin
        word = swept_memory[1 + index];
        ring_write(address_register, 16'(word[91:80]));
        ring_write(data_register, word[63:48]);
        wait_status(STATUS_BUSY, 16'h0000, 20, $sformatf("%s: decoy written", name));
        ring_write(address_register, 16'(word[91:80]));
        swept_position_write(data_register, word[79:64], SWEEP_FIRST_NS + SWEEP_STEP_NS * point, attempts[point]);
        wait_status(STATUS_CORE_RESET | STATUS_BUSY, 16'h0000, 50, $sformatf("%s: core out of reset", name));
        if (attempts[point] == 1) first_answers++;
        point++;
      end

      // Configuration, commit and one frame, whose first cell follows the cells without frame start
      if (junk_pending != 3) report_error($sformatf("%s: a cell was taken before the commit", name));
      send_case_actions(1'b0);
      wait_status(STATUS_RUNNING, STATUS_RUNNING, 50, $sformatf("%s: running after the commit", name));
      start = core_cycle;
      while (junk_pending > 0 && core_cycle - start < 1000) @(posedge core_clk);
      frame_watch_index = 0;
      frame_watch = 1'b1;
      case_begin(name, 1, 1'b0);
      case_end();
      frame_watch = 1'b0;
      if (frame_watch_index != carrier_count) begin
        report_error($sformatf("%s: %0d bins seen in the frame, expected %0d", name, frame_watch_index, carrier_count));
      end
      for (int done = round_first; done < point; done++) begin
        word = swept_memory[1 + done - round_first];
        value_bin = int'(word[39:20]);
        decoy_bin = int'(word[19:0]);
        symbol = int'(word[47:40]);
        if (!swept_word_held(value_bin, decoy_bin)) begin
          lost++;
          report_error({$sformatf("%s: word %0d written %0d, answered after %0d attempts with core_rst_n falling ",
                                  name, word[91:80], word[79:64], attempts[done]),
                        $sformatf("%0.1f ns from the answer edge, is not in the %s memory: ",
                                  SWEEP_FIRST_NS + SWEEP_STEP_NS * done, memory_name),
                        $sformatf("symbol %0d, FFT bin %0d seen %h expected %h, FFT bin %0d of the decoy %0d seen %h",
                                  symbol, value_bin - symbol_bin(symbol), frame_seen[value_bin], case_bin(value_bin),
                                  decoy_bin - symbol_bin(symbol), word[63:48], frame_seen[decoy_bin])});
        end
      end
      if (point < SWEEP_POINTS) begin
        core_reset_pulse(20);
        wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50,
                    $sformatf("%s: core reset before the next round", name));
      end
    end
    $display("[%0.3f ns] %s: %0d points from %0.1f to %0.1f ns, %0d answered at the first attempt, %0d writes lost",
             $realtime, name, SWEEP_POINTS, SWEEP_FIRST_NS, SWEEP_FIRST_NS + SWEEP_STEP_NS * (SWEEP_POINTS - 1),
             first_answers, lost);
  endtask

  // Core resets between clock edges while the position walkers read
  // The frame of the tone case restarts after each reset, and core_rst_n falls 20 to 71 cycles after the output has
  // reached 60 bins before the second symbol, at a phase that moves by three eighths of a cycle from fall to fall.
  // The walkers read both lists in bursts at each symbol start, and the position macro models check their pins.
  task automatic position_read_resets();
    int falls;
    load_case("position_reset_tone");
    core_reset_pulse(20);
    wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, "core reset before the resets during reads");
    send_case_actions(1'b1);
    falls = 0;
    for (int cycle = 20; cycle < 72; cycle++) begin
      send_case_actions(1'b0);
      wait_status(STATUS_RUNNING, STATUS_RUNNING, 50, "running before a reset during reads");
      while (junk_pending > 0) @(posedge core_clk);
      case_begin("position_reset_tone", 1, 1'b0);
      wait_bins(symbol_bin(1) - 60, 100000);
      repeat (cycle) @(posedge core_clk);
      #(core_period_ns * (real'((falls * 3) % 8) + 0.5) / 8.0);
      output_enable = 1'b0;
      input_index = 0;
      input_total = 0;
      junk_pending = 3;
      core_reset_three_cycles();
      wait_status(STATUS_RUNNING | STATUS_CORE_RESET, 16'h0000, 50, "core out of reset after a reset during reads");
      falls++;
    end
    $display("[%0.3f ns] %0d core resets between clock edges while the walkers read", $realtime, falls);
  endtask

  task automatic test_position_resets();
    position_load_resets();
    position_write_sweep("position_reset_pilot", 1'b0);
    position_write_sweep("position_reset_tone", 1'b1);
    position_read_resets();
  endtask

  // Watchdog
  initial begin
    longint limit_us;
    limit_us = 20000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in run %s", limit_us, test_name);
    $finish;
  end

  // Run selection
  // Each run is a process of its own, which keeps the simulation model in small functions.
  bit run_started = 1'b0;
  bit run_known = 1'b0;
  int runs_finished = 0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h2545_F491;
    $display("[%0.3f ns] run %s, core clock %0.3f ns", $realtime, test_name, core_period_ns);
    power_on();
    run_started = 1'b1;
    #0;
    if (!run_known) begin
      report_error($sformatf("unknown run %s", test_name));
      finish_run();
    end
    wait (runs_finished > 0);
    finish_run();
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_known = 1'b1;
      test_workload();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      run_known = 1'b1;
      test_bist();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_fault") begin
      run_known = 1'b1;
      test_bist_fault();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sizes") begin
      run_known = 1'b1;
      test_sizes();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "p2") begin
      run_known = 1'b1;
      test_p2();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_known = 1'b1;
      test_backpressure();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_known = 1'b1;
      test_resets();
      test_position_resets();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "config") begin
      run_known = 1'b1;
      test_config();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_known = 1'b1;
      test_ring();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_traffic") begin
      run_known = 1'b1;
      test_bist_traffic();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tap") begin
      run_known = 1'b1;
      test_tap();
      runs_finished++;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "flag_error") begin
      run_known = 1'b1;
      test_flag_error();
      runs_finished++;
    end
  end

endmodule
