// Carrier sequencer: bank handover, read issue and carrier control for edges 0 to 5
//
// We wait for the bank we read next to be full, copy its descriptor and restart the pilot unit and the read
// interleaver, then take the pilot unit's classification of every bin of the symbol. Each data carrier with
// index below the cell count issues one read. A carrier enters edge 0 only while the alignment buffer has room
// for it and every carrier already in flight, and a data carrier also waits for the read interleaver. The
// bank is released two cycles after its last read, and the next bank is taken only after the last bin.
module bangor_carrier_sequencer
  import bangor_fb_pkg::*;
#(
  parameter int ALIGN_DEPTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stop,                   // BIST: no bin enters edge 0

  // Banks and their descriptors
  input  logic [1:0]                   bank_full,
  output logic [1:0]                   bank_release,
  input  config_t [1:0]                bank_config,
  input  logic [1:0][1:0]              bank_symbol_type,
  input  logic [1:0][11:0]             bank_symbol_index,
  input  logic [1:0]                   bank_frame_start,
  input  logic [1:0][14:0]             bank_cell_count,

  // Descriptor of the symbol being read, to the pilot unit
  output logic                         pilot_enable,
  output logic                         symbol_begin,
  output config_t                      symbol_config,
  output logic [1:0]                   symbol_type,
  output logic [11:0]                  symbol_index,

  // Classification from the pilot unit
  input  logic                         class_valid,
  input  logic [1:0]                   class_kind,
  input  logic [11:0]                  class_pilot_value,
  input  logic                         class_last,
  output logic                         class_take,

  // Read requests (edge 0). read_address_available must already allow for a read issued in this cycle.
  output logic                         read_symbol_start,
  output logic                         read_issue,
  output logic                         read_bank,
  output logic [14:0]                  read_index,
  input  logic                         read_address_available,

  // Carrier control at edge 4, aligned with read_cell
  output logic                         carrier_valid,
  output logic                         carrier_use_data,
  output logic [11:0]                  carrier_value,
  output logic                         carrier_reserved,
  output logic                         carrier_symbol_start,
  output logic                         carrier_frame_start,
  output logic [15:0]                  carrier_gain,

  // Credit from the alignment buffer
  input  logic [$clog2(ALIGN_DEPTH):0] free_count,
  output logic                         datapath_idle
);

  localparam logic [1:0] CLASS_DATA = 2'd1;
  localparam logic [1:0] CLASS_PILOT = 2'd2;
  localparam logic [1:0] CLASS_RESERVED = 2'd3;
  localparam int CONTROL_WIDTH = 16;
  localparam int COUNT_WIDTH = $clog2(ALIGN_DEPTH) + 1;

  logic                      handover;
  logic                      copy_clk;
  logic                      symbol_frame_start;
  logic [14:0]               symbol_cell_count;
  logic [14:0]               last_read_index;
  logic                      symbol_first;

  logic                      need_read;
  logic                      credit;
  logic                      advance;
  logic                      last_read;
  logic                      release_request;
  logic                      released;
  logic                      reads_remaining;
  logic [14:0]               read_count;
  logic [1:0]                release_now;
  logic [1:0]                release_next;

  logic [3:0]                in_flight;
  logic [7:0]                stage_valid;
  logic [CONTROL_WIDTH-1:0]  stage_control [6];
  logic [CONTROL_WIDTH-1:0]  entering_control;

  // Handover
  // read_bank resets to 1, so that bank 0 is read first.
  assign handover = !pilot_enable && !stop && bank_full[!read_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_begin <= 1'b0;
      read_symbol_start <= 1'b0;
      read_bank <= 1'b1;
    end else begin
      symbol_begin <= handover;
      read_symbol_start <= handover;
      if (handover) begin
        read_bank <= !read_bank;
      end
    end
  end

  // pilot_enable masks the position walkers' read requests, which reach the position SRAMs' pins, so a reset
  // clears it only at a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_enable <= 1'b0;
    end else if (handover) begin
      pilot_enable <= 1'b1;
    end else if (advance && class_last) begin
      pilot_enable <= 1'b0;
    end
  end

  // Working copy of the descriptor
  bangor_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (handover),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    symbol_config <= bank_config[!read_bank];
    symbol_type <= bank_symbol_type[!read_bank];
    symbol_index <= bank_symbol_index[!read_bank];
    symbol_frame_start <= bank_frame_start[!read_bank];
    symbol_cell_count <= bank_cell_count[!read_bank];
  end

  assign last_read_index = symbol_cell_count - 15'd1;

  // Advance
  // The buffer count and the in-flight count change together when a carrier leaves edge 7, so comparing
  // the two registers is exact: every carrier that enters edge 0 has an entry waiting for it.
  assign need_read = (class_kind == CLASS_DATA) && reads_remaining;
  assign credit = (COUNT_WIDTH'(in_flight) < free_count);
  assign advance = pilot_enable && class_valid && !stop && credit && (!need_read || read_address_available);
  assign class_take = advance;

  // Reads and bank release
  assign last_read = need_read && (read_count == last_read_index);
  assign release_request = last_read || (class_last && !released);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_index <= '0;
      read_count <= '0;
      reads_remaining <= 1'b0;
      released <= 1'b0;
      symbol_first <= 1'b0;
      release_now <= '0;
      release_next <= '0;
      bank_release <= '0;
    end else begin
      read_issue <= advance && need_read;
      release_now <= (advance && release_request) ? (read_bank ? 2'b10 : 2'b01) : 2'b00;
      release_next <= release_now;
      bank_release <= release_next;
      if (symbol_begin) begin
        read_count <= '0;
        reads_remaining <= (symbol_cell_count != 15'd0);
        released <= 1'b0;
        symbol_first <= 1'b1;
      end else if (advance) begin
        symbol_first <= 1'b0;
        if (need_read) begin
          read_index <= read_count;
          read_count <= read_count + 15'd1;
        end
        if (last_read) begin
          reads_remaining <= 1'b0;
        end
        if (release_request) begin
          released <= 1'b1;
        end
      end
    end
  end

  // Carrier control, edges 0 to 5
  // Data carriers beyond the cell count and reserved tones carry zero, like nulls.
  assign entering_control = {
    symbol_first && symbol_frame_start,
    symbol_first,
    class_kind == CLASS_RESERVED,
    (class_kind == CLASS_PILOT) ? class_pilot_value : 12'd0,
    need_read
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      in_flight <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], advance};
      if (advance && !stage_valid[7]) begin
        in_flight <= in_flight + 1'b1;
      end else if (stage_valid[7] && !advance) begin
        in_flight <= in_flight - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_control[0] <= entering_control;
    end
    for (int stage = 1; stage < 6; stage++) begin
      stage_control[stage] <= stage_control[stage - 1];
    end
  end

  // The gain goes with bin 0 of each symbol. It is taken from the working copy when bin 0 enters edge 5,
  // at least four cycles after the handover, and holds for the rest of the symbol.
  always_ff @(posedge clk) begin
    if (stage_valid[4] && stage_control[4][14]) begin
      carrier_gain <= symbol_config.gain;
    end
  end

  assign carrier_valid = stage_valid[5];
  assign {carrier_frame_start, carrier_symbol_start, carrier_reserved, carrier_value, carrier_use_data} = stage_control[5];

  assign datapath_idle = (in_flight == '0);

endmodule
