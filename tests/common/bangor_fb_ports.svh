// Ports of bangor_fb and the netlist under test, shared by the netlist benches
// The bench declares core_rst_n, ring_rst_n, tap_trst_n, scan_en and carrier_out_ready before this file, because
// their start values differ between the benches.

logic core_clk = 1'b0;
logic ring_clk = 1'b0;
logic tap_tck = 1'b0;
logic tap_tms = 1'b1;
logic tap_tdi = 1'b0;
logic tap_tdo;
logic tap_tdo_en;
logic [15:0] scan_in = '0;
wire [15:0] scan_out;
logic cell_in_valid = 1'b0;
logic cell_in_ready;
logic [9:0] cell_in_i = '0;
logic [9:0] cell_in_q = '0;
logic cell_in_symbol_start = 1'b0;
logic cell_in_frame_start = 1'b0;
logic carrier_out_valid;
logic [15:0] carrier_out_i;
logic [15:0] carrier_out_q;
logic carrier_out_reserved;
logic carrier_out_symbol_start;
logic carrier_out_frame_start;
logic ring_in_valid = 1'b0;
logic [31:0] ring_in_data = '0;
logic ring_out_valid;
logic [31:0] ring_out_data;

bangor_fb dut (.*);
