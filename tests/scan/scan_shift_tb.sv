`timescale 1ns/1ps

// Scan shift, capture and unload through all chains of a bangor_fb netlist, run by scripts/scan_shift.py.
// With RTL defined the same bench drives the RTL: it loads the SCAN instruction, deposits the state that the netlist
// run loaded into the chains, applies the same capture pulses and writes the registers out.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int OBSERVED = 96;
  localparam int MAXIMUM_LENGTH = 4096;
  localparam logic [3:0] INSTRUCTION_SCAN = 4'b0010;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real CORE_HIGH_NS = 5.555;
  localparam real RING_HIGH_NS = 20.0;

  // Ports
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b0;
  logic scan_en = 1'b1;
  logic carrier_out_ready = 1'b0;

  `include "bangor_fb_ports.svh"

  // Macro read data and register state, generated for this netlist or the RTL
  `include "scan_state.svh"

  always #50 tap_tck = !tap_tck;

  // TAP step: TMS and TDI change on the falling edge and are sampled on the rising one
  task automatic tap_step(input logic tms, input logic tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    @(negedge tap_tck);
  endtask

  // One shift cycle of core_clk and ring_clk in phase, from a falling edge to the next
  task automatic shift_cycle();
    #(SHIFT_PERIOD_NS / 2.0);
    core_clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0);
    core_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Capture: one core_clk pulse of the 90 MHz high time, then one ring_clk pulse of the 25 MHz high time
  // The two pulses are 20 ns apart because the domains are asynchronous: the clock trees arrive several ns apart, so
  // a common edge would race on the paths between them, which are timed only as asynchronous crossings.
  task automatic capture_pulses();
    #(SHIFT_PERIOD_NS / 2.0);
    core_clk = 1'b1;
    #(CORE_HIGH_NS);
    core_clk = 1'b0;
    #20.0;
    ring_clk = 1'b1;
    #(RING_HIGH_NS);
    ring_clk = 1'b0;
    #(SHIFT_PERIOD_NS / 2.0);
  endtask

  // Chain lengths and patterns
  int length [CHAINS];
  int longest = 0;
  logic sent [CHAINS][MAXIMUM_LENGTH + OBSERVED];
  logic unloaded [CHAINS][MAXIMUM_LENGTH];
  logic load_bits [CHAINS * MAXIMUM_LENGTH];
  string load_file;
  logic [30:0] prbs [CHAINS];
  int errors [CHAINS];
  int total_errors = 0;
  int given;
  int flush_edges;
  string bits;

  initial begin
    @(negedge tap_tck);
    @(negedge tap_tck);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] < 1 || length[chain] > MAXIMUM_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      prbs[chain] = 31'h5A5A_1234 ^ (31'(chain + 1) << 7);
      errors[chain] = 0;
    end

    // SCAN instruction
    tap_trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, INSTRUCTION_SCAN[position]);
    end
    tap_step(1'b1, 1'b0);
    repeat (3) tap_step(1'b0, 1'b0);

`ifndef RTL
    // Flush with a pseudo-random pattern
    // After shift edge m, scan_out of a chain of length L carries the bit driven before edge m - L + 1.
    flush_edges = longest + OBSERVED;
    for (int edge_count = 0; edge_count < flush_edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count < length[chain] + OBSERVED) begin
          if (scan_out[chain] !== sent[chain][edge_count - length[chain]]) begin
            if (errors[chain] < 4) begin
              $display("SCAN FAIL: chain %0d after %0d shifts: scan_out %b, expected %b (pattern bit %0d)",
                       chain, edge_count, scan_out[chain], sent[chain][edge_count - length[chain]],
                       edge_count - length[chain]);
            end
            errors[chain]++;
          end
        end
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        sent[chain][edge_count] = prbs[chain][0];
        scan_in[chain] = prbs[chain][0];
      end
      shift_cycle();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("SCAN FAIL: chain %0d: %0d of %0d observed bits wrong at length %0d", chain, errors[chain], OBSERVED,
                 length[chain]);
      end
      total_errors += errors[chain];
    end
    if (total_errors == 0) $display("SCAN flush: %0d chains, %0d bits observed at each scan_out", CHAINS, OBSERVED);

    // Load the given state, position 0 next to scan_in
    if (!$value$plusargs("load=%s", load_file)) begin
      $display("SCAN FAIL: no +load given");
      $finish;
    end
    $readmemb(load_file, load_bits);
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = longest - 1 - shift < length[chain] ? load_bits[chain * MAXIMUM_LENGTH + longest - 1 - shift]
                                                             : 1'b0;
      end
      shift_cycle();
    end
`else
    // The RTL has no chains, so the netlist's loaded state is deposited, after a reset that sets the registers
    // which the netlist names no flop after
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(SHIFT_PERIOD_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(SHIFT_PERIOD_NS);
    load_registers();
`endif

    // Capture with scan_en low
    scan_en = 1'b0;
    scan_in = '0;
    set_macro_read_data();
    capture_pulses();

`ifndef RTL
    // Unload
    scan_en = 1'b1;
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain]) unloaded[chain][length[chain] - 1 - shift] = scan_out[chain];
      end
      shift_cycle();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = "";
      for (int position = 0; position < length[chain]; position++) begin
        bits = {bits, unloaded[chain][position] === 1'b1 ? "1" : unloaded[chain][position] === 1'b0 ? "0" : "x"};
      end
      $display("SCAN unload %0d %s", chain, bits);
    end
    if (total_errors == 0) $display("SCAN PASS: flush, load, capture and unload of %0d chains", CHAINS);
`else
    write_registers();
    $display("SCAN RTL captured");
`endif
    $finish;
  end

endmodule
