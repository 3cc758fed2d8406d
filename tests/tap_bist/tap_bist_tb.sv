`timescale 1ns/1ps

// TAP, memory BIST and test mode of a bangor_fb netlist through its ports, run by scripts/tap_bist_check.py
module tap_bist_tb;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SCAN = 4'b0010;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b0011;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BIST_RESULT = 4'b0101;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam int RESULT_WIDTH = 364;
  localparam int MACROS = 14;
  localparam int MARCH_OPERATIONS = 20480;
  localparam int BIST_CYCLE_LIMIT = 30000;
  localparam int STATUS_POLLS = 200;
  localparam int ABORT_POLLS = 4;
  localparam int CHAINS = 16;
  localparam int SCAN_WINDOW = 1024;

  // The core period can be lengthened (+core_period_ps) to tell a timing failure from a logic one
  real core_period_ns = 11.111;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real SHIFT_PERIOD_NS = 50.0;

  // TDO leaves a flop on the rising edge. In a zero-delay run the netlist copy gives flops 0.1 ns and every other
  // cell none, so it must change within 1 ns. With delays it must settle within the 50 ns that the TAP's output
  // budget leaves (+tdo_window=50).
  real tdo_window_ns = 1.0;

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

  // Ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic carrier_out_ready = 1'b1;

  `include "bangor_fb_ports.svh"

  // Functional clocks, or core_clk and ring_clk in phase at the shift period
  // The functional generators keep running while their output is held, so they are switched off with both clocks low.
  logic functional_clocks = 1'b1;
  logic shift_clocks = 1'b0;

  initial begin
    forever begin
      #(core_period_ns / 2.0);
      if (functional_clocks) core_clk = !core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (functional_clocks) ring_clk = !ring_clk;
    end
  end

  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      if (shift_clocks) begin
        core_clk = !core_clk;
        ring_clk = !ring_clk;
      end
    end
  end

  realtime tck_rise_time = 0.0;
  realtime trst_change_time = -1.0;

  initial begin
    #17.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tap_tck = !tap_tck;
      if (tap_tck) tck_rise_time = $realtime;
    end
  end

  // Verdict
  int errors = 0;
  bit bist_only = 1'b0;

  task automatic report_error(input string message);
    if (errors < 40) $display("TAPBIST FAIL: %s (at %0.1f ns)", message, $realtime);
    errors++;
  endtask

  // Controller model
  int tap_state = TAP_RESET;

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

  // tap_tdo_en in every state, and TDO changes only just after a rising edge
  bit tap_checking = 1'b0;

  always @(posedge tap_tck) begin
    if (!tap_trst_n) begin
      tap_state = TAP_RESET;
    end
    else begin
      if (tap_checking && tap_tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        report_error($sformatf("tap_tdo_en is %b in TAP state %0d", tap_tdo_en, tap_state));
      end
      tap_state = tap_next(tap_state, tap_tms);
    end
  end

  always @(tap_tdo or tap_tdo_en) begin
    if (tap_checking && $realtime - tck_rise_time > tdo_window_ns && $realtime != trst_change_time) begin
      report_error($sformatf("tap_tdo or tap_tdo_en changed %0.3f ns after the rising edge of tap_tck",
                             $realtime - tck_rise_time));
    end
  end

  // TAP master: TMS and TDI change on the falling edge, tap_tdo is sampled at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    repeat (cycles) tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through a data register and back; bit 0 enters and leaves first
  realtime update_time;
  realtime capture_time;

  task automatic tap_scan_dr(input int width, input logic [RESULT_WIDTH-1:0] data_in,
                             output logic [RESULT_WIDTH-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_time = $realtime;
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < width; position++) begin
      tap_step(position == width - 1, data_in[position], tdo);
      data_out[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    update_time = $realtime;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  logic [3:0] instruction = INSTRUCTION_IDCODE;

  task automatic tap_load_instruction(input logic [3:0] code);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, code[position], tdo);
      captured[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001) report_error($sformatf("Capture-IR gave %b, expected 0001", captured));
    instruction = code;
  endtask

  task automatic tap_select(input logic [3:0] code);
    if (instruction !== code) tap_load_instruction(code);
  endtask

  // IDCODE and BYPASS
  logic [31:0] expected_idcode = 32'h1B2F_0001;

  task automatic expect_idcode(input string what);
    logic [RESULT_WIDTH-1:0] data_out;
    tap_select(INSTRUCTION_IDCODE);
    tap_scan_dr(32, '0, data_out);
    if (data_out[31:0] !== expected_idcode) begin
      report_error($sformatf("%s: IDCODE %h, expected %h", what, data_out[31:0], expected_idcode));
    end
    else begin
      $display("TAPBIST %s: IDCODE %h", what, data_out[31:0]);
    end
  endtask

  // Sixteen bits through a one-bit register that captures 0 come out one position later
  task automatic expect_bypass(input logic [3:0] code, input string what);
    logic [RESULT_WIDTH-1:0] data_in;
    logic [RESULT_WIDTH-1:0] data_out;
    data_in = '0;
    data_in[15:0] = 16'hB3C5;
    tap_select(code);
    tap_scan_dr(16, data_in, data_out);
    if (data_out[15:0] !== {data_in[14:0], 1'b0}) begin
      report_error($sformatf("%s (%b): shifted out %h for %h, expected %h", what, code, data_out[15:0],
                             data_in[15:0], {data_in[14:0], 1'b0}));
    end
    else begin
      $display("TAPBIST %s (%b): one-bit register, captures 0", what, code);
    end
  endtask

  // BIST through the TAP
  typedef struct packed {
    logic        busy;
    logic        done;
    logic        pass;
    logic        aborted;
    logic [15:0] cycles;
  } bist_status_t;

  function automatic string status_text(bist_status_t status);
    return $sformatf("busy %b done %b pass %b aborted %b cycles %0d", status.busy, status.done, status.pass,
                     status.aborted, status.cycles);
  endfunction

  function automatic string macro_name(int macro);
    if (macro < 12) return $sformatf("u_symbol_port_b%0d_m%0d", macro / 6, macro % 6);
    if (macro == 12) return "u_pilot_port";
    return "u_tone_port";
  endfunction

  task automatic bist_control(input logic [1:0] value, output logic [1:0] captured);
    logic [RESULT_WIDTH-1:0] data_in;
    logic [RESULT_WIDTH-1:0] data_out;
    data_in = '0;
    data_in[1:0] = value;
    tap_select(INSTRUCTION_BIST_CONTROL);
    tap_scan_dr(2, data_in, data_out);
    captured = data_out[1:0];
  endtask

  task automatic bist_read_status(output bist_status_t status);
    logic [RESULT_WIDTH-1:0] data_out;
    tap_select(INSTRUCTION_BIST_STATUS);
    tap_scan_dr(20, '0, data_out);
    status.busy = data_out[0];
    status.done = data_out[1];
    status.pass = data_out[2];
    status.aborted = data_out[3];
    status.cycles = data_out[19:4];
  endtask

  task automatic bist_read_result(output logic [RESULT_WIDTH-1:0] result);
    tap_select(INSTRUCTION_BIST_RESULT);
    tap_scan_dr(RESULT_WIDTH, '0, result);
  endtask

  // Expected results: every macro passes unless +expect_macro<m>=<fail>,<count>,<word> says otherwise
  logic [RESULT_WIDTH-1:0] expected_result = '0;

  task automatic read_expected_results();
    string text;
    int fail_bit;
    int count;
    int word;
    for (int macro = 0; macro < MACROS; macro++) begin
      if ($value$plusargs($sformatf("expect_macro%0d=%%s", macro), text)) begin
        if ($sscanf(text, "%d,%d,%d", fail_bit, count, word) != 3) begin
          report_error($sformatf("+expect_macro%0d=%s is not fail,count,word", macro, text));
        end
        expected_result[26 * macro +: 26] = {11'(word), 14'(count), 1'(fail_bit)};
      end
    end
  endtask

  task automatic check_result(input logic [RESULT_WIDTH-1:0] result, input string what);
    logic [25:0] entry;
    logic [25:0] expected;
    int failing;
    if ($isunknown(result)) report_error($sformatf("%s: BIST_RESULT has unknown bits", what));
    failing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      entry = result[26 * macro +: 26];
      expected = expected_result[26 * macro +: 26];
      if (entry !== expected) begin
        report_error($sformatf({"%s: macro %0d (%s): fail %b, failure count %0d, first failing word %0d; ",
                                "expected fail %b, failure count %0d, first failing word %0d"}, what, macro,
                               macro_name(macro), entry[0], entry[14:1], entry[25:15], expected[0], expected[14:1],
                               expected[25:15]));
      end
      else if (entry !== 26'd0) begin
        $display("TAPBIST %s: macro %0d (%s): fail %b, failure count %0d, first failing word %0d, as expected", what,
                 macro, macro_name(macro), entry[0], entry[14:1], entry[25:15]);
      end
      if (entry !== 26'd0) failing++;
    end
    if (failing == 0 && expected_result === '0) begin
      $display("TAPBIST %s: BIST_RESULT all %0d bits zero, every macro passed", what, RESULT_WIDTH);
    end
  endtask

  // Polls until done; until then every field but busy reads 0
  task automatic bist_wait_done(output bist_status_t status);
    int polls;
    polls = 1;
    bist_read_status(status);
    while (!(status.done === 1'b1 && status.busy === 1'b0) && polls < STATUS_POLLS) begin
      if ($isunknown(status.busy) || status.done !== 1'b0 || status.pass !== 1'b0 || status.aborted !== 1'b0 ||
          status.cycles !== 16'd0) begin
        report_error($sformatf("BIST_STATUS during the run: %s", status_text(status)));
      end
      bist_read_status(status);
      polls++;
    end
    $display("TAPBIST BIST_STATUS after %0d polls: %s", polls, status_text(status));
    if (status.done !== 1'b1 || status.busy !== 1'b0) begin
      report_error($sformatf("BIST not done after %0d polls of BIST_STATUS", polls));
    end
  endtask

  task automatic run_bist();
    bist_status_t status;
    bist_status_t final_status;
    logic [RESULT_WIDTH-1:0] result;
    logic [1:0] captured;
    realtime start_time;
    longint bound;

    // Before the first run
    bist_read_status(status);
    if (status !== '0) report_error($sformatf("BIST_STATUS before the first run: %s", status_text(status)));
    bist_read_result(result);
    if (result !== '0) report_error("BIST_RESULT is not zero before the first run");

    // Start, then poll until done
    bist_control(2'b01, captured);
    start_time = update_time;
    if (captured !== 2'b00) report_error($sformatf("BIST_CONTROL captured %b before the start, expected 00", captured));
    $display("TAPBIST BIST started at %0.1f ns", start_time);
    bist_wait_done(status);
    if (status.done !== 1'b1) return;

    // Status fields
    // The cycle count starts after the run request crosses into the core and done crosses back before the capture,
    // so it must be below the core cycles between the start's Update-DR and the capture that saw done.
    bound = longint'((capture_time - start_time) / core_period_ns);
    $display("TAPBIST bist_cycles %0d", status.cycles);
    $display("TAPBIST %0d core cycles from the start's Update-DR to the Capture-DR that saw done", bound);
    if (status.pass !== (expected_result === '0)) begin
      report_error($sformatf("BIST pass is %b, expected %b: %s", status.pass, expected_result === '0,
                             status_text(status)));
    end
    if (status.aborted !== 1'b0) report_error($sformatf("BIST aborted: %s", status_text(status)));
    if (status.cycles < MARCH_OPERATIONS) begin
      report_error($sformatf("BIST took %0d cycles, fewer than the %0d operations of March C-", status.cycles,
                             MARCH_OPERATIONS));
    end
    if (status.cycles > BIST_CYCLE_LIMIT) begin
      report_error($sformatf("BIST took %0d cycles, above the limit of %0d", status.cycles, BIST_CYCLE_LIMIT));
    end
    if (status.cycles >= bound) begin
      report_error($sformatf("BIST_STATUS gives %0d cycles, but only %0d core cycles passed", status.cycles, bound));
    end
    final_status = status;

    // Results
    bist_read_result(result);
    check_result(result, "after the run");
    if (bist_only) return;

    // An abort written after done clears the run request and leaves the status
    bist_control(2'b10, captured);
    if (captured !== 2'b01) report_error($sformatf("BIST_CONTROL captured %b after the start, expected 01", captured));
    bist_read_status(status);
    if (status !== final_status) begin
      report_error($sformatf("BIST_STATUS changed after an abort written once done: %s", status_text(status)));
    end

    // A second run aborted during the march
    bist_control(2'b01, captured);
    if (captured !== 2'b00) report_error($sformatf("BIST_CONTROL captured %b after the abort, expected 00", captured));
    repeat (ABORT_POLLS) bist_read_status(status);
    if (status.busy !== 1'b1 || status.done !== 1'b0 || status.aborted !== 1'b0) begin
      report_error($sformatf("BIST_STATUS during the second run: %s", status_text(status)));
    end
    bist_control(2'b10, captured);
    bist_wait_done(status);
    if (status.pass !== 1'b0 || status.aborted !== 1'b1 || status.cycles == 16'd0 ||
        status.cycles >= MARCH_OPERATIONS) begin
      report_error($sformatf("BIST_STATUS after an abort during the march: %s", status_text(status)));
    end
  endtask

  // TAP resets return the instruction to IDCODE
  task automatic check_tap_resets();
    logic tdo;
    logic [RESULT_WIDTH-1:0] data_out;

    // Five TMS ones
    tap_load_instruction(INSTRUCTION_BYPASS);
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_scan_dr(32, '0, data_out);
    if (data_out[31:0] !== expected_idcode) begin
      report_error($sformatf("after five TMS ones: IDCODE %h, expected %h", data_out[31:0], expected_idcode));
    end

    // tap_trst_n, with TMS high until the synchronized reset has ended
    tap_load_instruction(INSTRUCTION_BYPASS);
    @(negedge tap_tck);
    tap_tms = 1'b1;
    trst_change_time = $realtime;
    tap_trst_n = 1'b0;
    repeat (2) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    repeat (3) @(posedge tap_tck);
    tap_step(1'b0, 1'b0, tdo);
    tap_scan_dr(32, '0, data_out);
    if (data_out[31:0] !== expected_idcode) begin
      report_error($sformatf("after tap_trst_n: IDCODE %h, expected %h", data_out[31:0], expected_idcode));
    end
    instruction = INSTRUCTION_IDCODE;
    $display("TAPBIST five TMS ones and tap_trst_n each return the instruction to IDCODE");
  endtask

  // Test mode
  // With SCAN current the reset ports drive the flops directly, so after the resets rise a bit shifted in at the
  // first edge reaches scan_out after exactly the chain's length. Without test mode the synchronizers' own flops are
  // on the chains and shift chain data, so the reset stays asserted until data from scan_in happens to reach them.
  task automatic use_shift_clocks();
    @(negedge ring_clk);
    if (core_clk) @(negedge core_clk);
    functional_clocks = 1'b0;
    shift_clocks = 1'b1;
  endtask

  // Zeros are shifted in with the resets held until every chain is clear, since flops without a reset keep shifting.
  // The resets are then released at a falling edge with ones on every scan_in. first_one is the shift edge at which
  // the first one reached each scan_out, 0 if none did within the window.
  int first_one [CHAINS];
  int chain_length [CHAINS];

  task automatic release_and_shift(input string what);
    int found;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (SCAN_WINDOW) @(negedge core_clk);
    if (scan_out !== '0) begin
      report_error($sformatf("%s: scan_out %b after %0d shifts of zeros with the resets held", what, scan_out,
                             SCAN_WINDOW));
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '1;
    found = 0;
    for (int chain = 0; chain < CHAINS; chain++) first_one[chain] = 0;
    for (int shift = 1; shift <= SCAN_WINDOW && found < CHAINS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_one[chain] == 0 && scan_out[chain] === 1'b1) begin
          first_one[chain] = shift;
          found++;
        end
      end
    end
  endtask

  task automatic check_test_mode();
    int found;
    int failing;
    int silent;
    int shortest;
    int longest;
    int matching;
    string lengths;

    // SCAN selects the one-bit register and sets test mode
    expect_bypass(INSTRUCTION_SCAN, "SCAN");
    $display("TAPBIST scan section: shift clocks, chain data reaches the macro pins from here on");
    use_shift_clocks();
    release_and_shift("SCAN");

    // Chain lengths from the ones front: each chain is full of ones, so the first zero shows its length
    scan_in = '0;
    found = 0;
    for (int chain = 0; chain < CHAINS; chain++) chain_length[chain] = 0;
    for (int shift = 1; shift <= SCAN_WINDOW && found < CHAINS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] == 0 && scan_out[chain] !== 1'b1) begin
          if (scan_out[chain] !== 1'b0) report_error($sformatf("scan_out[%0d] is %b", chain, scan_out[chain]));
          chain_length[chain] = shift;
          found++;
        end
      end
    end
    shortest = SCAN_WINDOW;
    longest = 0;
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_one[chain] == 0 || chain_length[chain] == 0) begin
        report_error($sformatf("SCAN: chain %0d shows no ones after the reset release (first one %0d, first zero %0d)",
                               chain, first_one[chain], chain_length[chain]));
        failing++;
      end
      else if (first_one[chain] != chain_length[chain]) begin
        report_error($sformatf("SCAN: chain %0d of %0d flops passed its first one %0d edges after the reset release",
                               chain, chain_length[chain], first_one[chain]));
        failing++;
      end
      shortest = chain_length[chain] < shortest ? chain_length[chain] : shortest;
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    if (failing == 0) begin
      $display("TAPBIST SCAN: all %0d chains (%0d to %0d flops) shift from the first edge after the reset release",
               CHAINS, shortest, longest);
    end
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) lengths = {lengths, $sformatf(" %0d", chain_length[chain])};
    $display("TAPBIST SCAN: chain lengths from chain 0:%s", lengths);

    // Leaving SCAN with the core in reset clears test mode
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    expect_idcode("after SCAN");
    release_and_shift("IDCODE");
    matching = 0;
    silent = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_one[chain] == chain_length[chain]) matching++;
      if (first_one[chain] == 0) silent++;
    end
    $display("TAPBIST IDCODE: %0d of %0d chains shift from the first edge after the reset release, %0d show no one",
             matching, CHAINS, silent);
    if (matching == CHAINS) report_error("test mode still bypasses the reset synchronizers after SCAN was left");
  endtask

  // Sequence
  initial begin
    logic [31:0] given;
    int window;
    if ($value$plusargs("idcode=%h", given)) expected_idcode = given;
    bist_only = $test$plusargs("bist_only");
    if ($value$plusargs("tdo_window=%d", window)) tdo_window_ns = window;
    if ($value$plusargs("core_period_ps=%d", window)) core_period_ns = window / 1000.0;
    read_expected_results();

    // Power-on reset, released on falling edges
    repeat (4) @(negedge tap_tck);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
      end
    join
    repeat (3) @(posedge tap_tck);
    tap_checking = 1'b1;
    tap_idle(1);

    // IDCODE after reset, BYPASS and two unused codes
    expect_idcode("after reset");
    expect_bypass(INSTRUCTION_BYPASS, "BYPASS");
    expect_bypass(4'b0000, "unused code");
    expect_bypass(4'b1010, "unused code");
    expect_idcode("loaded");

    // Parallel BIST of all macros
    run_bist();

    // With +bist_only the run ends after the first BIST's results, to keep a fault run short
    if (!bist_only) begin
      check_tap_resets();

      // SCAN last, because shifting leaves the core in no defined state
      check_test_mode();
    end

    if (errors == 0) $display("TAPBIST PASS");
    else $display("TAPBIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
