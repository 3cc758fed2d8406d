`timescale 1ns/1ps

// Scan shift through all chains of a bangor_fb netlist, run by scripts/scan_shift.py
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int OBSERVED = 96;
  localparam int MAXIMUM_LENGTH = 4096;
  localparam logic [3:0] INSTRUCTION_SCAN = 4'b0010;

  // Ports
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b0;
  logic scan_en = 1'b1;
  logic carrier_out_ready = 1'b0;

  `include "bangor_fb_ports.svh"

  // Shift clocks, 50 ns, in phase
  always #25 begin
    core_clk = !core_clk;
    ring_clk = !ring_clk;
  end

  always #50 tap_tck = !tap_tck;

  // TAP step: TMS and TDI change on the falling edge and are sampled on the rising one
  task automatic tap_step(input logic tms, input logic tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    @(negedge tap_tck);
  endtask

  // Chain lengths and patterns
  int length [CHAINS];
  int longest = 0;
  logic sent [CHAINS][MAXIMUM_LENGTH + OBSERVED];
  logic [6:0] prbs [CHAINS];
  int errors [CHAINS];
  int total_errors = 0;
  int given;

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
      prbs[chain] = 7'(chain + 1);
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

    // Flush
    // After shift edge m, scan_out of a chain of length L carries the bit driven before edge m - L + 1.
    for (int edge_count = 0; edge_count < longest + OBSERVED; edge_count++) begin
      @(negedge core_clk);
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
        prbs[chain] = {prbs[chain][5:0], prbs[chain][6] ^ prbs[chain][5]};
        sent[chain][edge_count] = prbs[chain][0];
        scan_in[chain] = prbs[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("SCAN FAIL: chain %0d: %0d of %0d observed bits wrong at length %0d", chain, errors[chain], OBSERVED,
                 length[chain]);
      end
      total_errors += errors[chain];
    end
    if (total_errors == 0) $display("SCAN PASS: %0d chains, %0d bits observed at each scan_out", CHAINS, OBSERVED);
    $finish;
  end

endmodule
