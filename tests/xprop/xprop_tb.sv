`timescale 1ns/1ps

// Four-state reset check of a bangor_fb netlist, run by scripts/xprop_check.py
module xprop_tb;

  localparam realtime RESET_RELEASE = 603ns;
  localparam realtime END_TIME = 2600ns;

  // Ports
  logic core_rst_n;
  logic ring_rst_n;
  logic tap_trst_n;
  logic scan_en = 1'b0;
  logic carrier_out_ready = 1'b1;

  `include "bangor_fb_ports.svh"

  // Functional clocks
  always #5.5555 core_clk = !core_clk;
  always #20 ring_clk = !ring_clk;
  always #50 tap_tck = !tap_tck;

  int samples = 0;
  int unknowns = 0;
  logic released = 1'b0;

  task automatic report(input string message);
    string phase;
    phase = "after the reset release";
    if (!released) phase = "before the reset release";
    if (unknowns < 10) $display("XPROP FAIL: %s %s, at %0t ps", message, phase, $time);
    unknowns++;
  endtask

  task automatic check(input string name, input logic value);
    samples++;
    if ($isunknown(value)) report($sformatf("%s is %b", name, value));
  endtask

  // Resets, asserted from time zero unless the run skips them
  // They have no initial value, because a declared 0 followed by a 1 at time zero would still reset every flop.
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      tap_trst_n = 1'b1;
      $display("XPROP resets never asserted");
    end
    #(RESET_RELEASE);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    released = 1'b1;
  end

  // Core and ring outputs, every cycle from the second
  initial begin
    @(negedge core_clk);
    forever begin
      @(negedge core_clk);
      check("cell_in_ready", cell_in_ready);
      check("carrier_out_valid", carrier_out_valid);
      check("carrier_out_symbol_start", carrier_out_symbol_start);
      check("carrier_out_frame_start", carrier_out_frame_start);
      check("carrier_out_reserved", carrier_out_reserved);
    end
  end

  initial begin
    @(negedge ring_clk);
    forever begin
      @(negedge ring_clk);
      check("ring_out_valid", ring_out_valid);
    end
  end

  // TAP held in reset, four cycles for its reset synchronizer, then to Shift-DR and eight shifts there
  logic tap_path [4] = '{1'b0, 1'b1, 1'b0, 1'b0};

  initial begin
    @(negedge tap_tck);
    while (!released) begin
      @(negedge tap_tck);
      check("tap_tdo_en", tap_tdo_en);
    end
    repeat (4) begin
      @(negedge tap_tck);
      check("tap_tdo_en", tap_tdo_en);
    end
    foreach (tap_path[step]) begin
      tap_tms = tap_path[step];
      @(negedge tap_tck);
      check("tap_tdo_en", tap_tdo_en);
    end
    repeat (8) begin
      tap_tms = 1'b0;
      check("tap_tdo in Shift-DR", tap_tdo);
      if (tap_tdo_en !== 1'b1) report($sformatf("tap_tdo_en is %b in Shift-DR", tap_tdo_en));
      @(negedge tap_tck);
    end
  end

  initial begin
    #(END_TIME);
    if (unknowns == 0) $display("XPROP PASS: %0d samples of the control outputs, none unknown", samples);
    else $display("XPROP FAIL: %0d of %0d samples failed", unknowns, samples);
    $finish;
  end

endmodule
