// Behavioural model of the kit's single-port SRAMs with a BIST port, shared by the three macro models
module bangor_sram_model #(
  parameter int ADDRESS_WIDTH = 11,
  parameter int DATA_WIDTH = 64,
  parameter bit CHECK_PIN_EDGES = 1'b0
) (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [ADDRESS_WIDTH-1:0] A_ADDR,
  input  logic [DATA_WIDTH-1:0] A_DIN,
  output logic [DATA_WIDTH-1:0] A_DOUT,
  input  logic [DATA_WIDTH-1:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [DATA_WIDTH-1:0] A_BIST_BM
);

  localparam int WORDS = 1 << ADDRESS_WIDTH;

  logic [DATA_WIDTH-1:0] memory [0:WORDS-1];
  logic [DATA_WIDTH-1:0] read_data;

  // BIST port selection
  wire select_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [ADDRESS_WIDTH-1:0] select_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_WIDTH-1:0] select_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_WIDTH-1:0] select_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire select_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire select_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire select_read = A_BIST_EN ? A_BIST_REN : A_REN;

  // Stuck-at fault from the plusargs
  // The instance is picked by matching +fault_macro against its own hierarchical name, so a flattened
  // netlist that keeps the instance path as one escaped name still matches.
  string instance_name = $sformatf("%m");
  bit fault_active = 1'b0;
  int unsigned fault_address = 0;
  int unsigned fault_bit = 0;
  bit fault_value = 1'b0;

  // Column fault from the plusargs
  // One data bit is read inverted, or stuck at a value, at every word. It is independent of the stuck-at
  // fault above and can hit the same or other instances.
  bit column_fault_active = 1'b0;
  int unsigned column_fault_bit = 0;
  bit column_fault_invert = 1'b1;
  bit column_fault_value = 1'b0;

  function automatic bit name_contains(string name, string pattern);
    if (pattern.len() == 0) return 1'b0;
    for (int position = 0; position + pattern.len() <= name.len(); position++) begin
      if (name.substr(position, position + pattern.len() - 1) == pattern) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin : fault_setup
    string pattern;
    int unsigned value;
    if ($value$plusargs("fault_macro=%s", pattern)) begin
      if (name_contains(instance_name, pattern)) begin
        fault_active = 1'b1;
        if ($value$plusargs("fault_address=%d", value)) fault_address = value;
        if ($value$plusargs("fault_bit=%d", value)) fault_bit = value;
        if ($value$plusargs("fault_value=%d", value)) fault_value = value[0];
        if (fault_address >= WORDS || fault_bit >= DATA_WIDTH) begin
          $error("%s: fault at word %0d bit %0d lies outside the macro", instance_name, fault_address, fault_bit);
        end
        $display("%s: bit %0d of word %0d stuck at %0d", instance_name, fault_bit, fault_address, fault_value);
      end
    end
  end

  initial begin : column_fault_setup
    string pattern;
    string kind;
    int unsigned value;
    if ($value$plusargs("column_fault_macro=%s", pattern)) begin
      if (name_contains(instance_name, pattern)) begin
        column_fault_active = 1'b1;
        kind = "invert";
        if ($value$plusargs("column_fault_bit=%d", value)) column_fault_bit = value;
        if ($value$plusargs("column_fault_kind=%s", kind)) begin
          if (kind != "invert" && kind != "stuck") begin
            $error("%s: +column_fault_kind=%s is neither invert nor stuck", instance_name, kind);
          end
        end
        column_fault_invert = kind == "invert";
        if ($value$plusargs("column_fault_value=%d", value)) column_fault_value = value[0];
        if (column_fault_bit >= DATA_WIDTH) begin
          $error("%s: column fault at bit %0d lies outside the macro", instance_name, column_fault_bit);
        end
        if (column_fault_invert) $display("%s: bit %0d of every word read inverted", instance_name, column_fault_bit);
        else $display("%s: bit %0d of every word stuck at %0d", instance_name, column_fault_bit, column_fault_value);
      end
    end
  end

  function automatic logic [DATA_WIDTH-1:0] apply_fault(logic [DATA_WIDTH-1:0] word, logic [ADDRESS_WIDTH-1:0] address);
    logic [DATA_WIDTH-1:0] result;
    result = word;
    if (fault_active && address == fault_address[ADDRESS_WIDTH-1:0]) result[fault_bit] = fault_value;
    if (column_fault_active && column_fault_invert) result[column_fault_bit] = !result[column_fault_bit];
    if (column_fault_active && !column_fault_invert) result[column_fault_bit] = column_fault_value;
    return result;
  endfunction

  // Access
  // A write with read enabled also returns the written word, as the kit model does.
  always @(posedge select_clock) begin
    logic [DATA_WIDTH-1:0] merged;
    if (select_enable && select_write) begin
      merged = (memory[select_address] & ~select_mask) | (select_data & select_mask);
      memory[select_address] <= merged;
      if (select_read) read_data <= apply_fault(merged, select_address);
    end
    else if (select_enable && select_read) begin
      read_data <= apply_fault(memory[select_address], select_address);
    end
  end

  assign A_DOUT = read_data;

  // No functional access next to an A_BIST_EN change
  // The first edges are skipped because they come before the bench reset has reached every flop.
  logic        bist_enable_last = 1'b0;
  logic        enable_last = 1'b0;
  logic        check_next = 1'b0;
  int unsigned edge_count = 0;

  always @(posedge A_CLK) begin
    if (edge_count >= 4) begin
      if (check_next) begin
        assert (!A_MEN) else $error("%m: A_MEN high in the cycle after A_BIST_EN changed");
      end
      if (A_BIST_EN != bist_enable_last) begin
        assert (!A_MEN && !enable_last) else $error("%m: A_MEN high in the cycle before or at an A_BIST_EN change");
      end
    end
    check_next <= (edge_count >= 4) && (A_BIST_EN != bist_enable_last);
    bist_enable_last <= A_BIST_EN;
    enable_last <= A_MEN;
    if (edge_count < 4) edge_count <= edge_count + 1;
  end

  // Functional pins move only at the rising edge of A_CLK
  // The position macros keep their words through a core reset, which may come at any time, so no reset may move a
  // pin between edges while the macro could sample it. A_MEN is timed at every edge. The other pins follow the
  // kit's Liberty, which times A_WEN and A_REN only when A_MEN is high, A_ADDR only for an access and A_DIN and A_BM
  // only for a write, so each is checked while that condition holds at the change or held at the last edge (the
  // hold side). Checks start at the fourth edge, once the bench reset has reached every flop, and pause while
  // A_BIST_EN selects the BIST port, whose pins the macro then uses instead. The symbol macros leave the check off,
  // because a core reset empties both banks.
  if (CHECK_PIN_EDGES) begin : g_pin_edges
    realtime rise_time = 0.0;
    int unsigned rises = 0;
    logic enable_at_edge = 1'b0;
    logic access_at_edge = 1'b0;
    logic write_at_edge = 1'b0;

    always @(posedge A_CLK) begin
      rise_time = $realtime;
      enable_at_edge = A_MEN;
      access_at_edge = A_MEN && (A_WEN || A_REN);
      write_at_edge = A_MEN && A_WEN;
      if (rises < 4) rises++;
    end

    function automatic bit between_edges();
      return rises >= 4 && A_BIST_EN !== 1'b1 && $realtime != rise_time;
    endfunction

    always @(A_MEN) begin
      assert (!between_edges())
      else $error("%m: A_MEN changed to %b %0.3f ns after the rising edge of A_CLK", A_MEN, $realtime - rise_time);
    end

    always @(A_WEN or A_REN) begin
      assert (!(between_edges() && (A_MEN || enable_at_edge)))
      else $error("%m: A_WEN %b A_REN %b changed %0.3f ns after the rising edge of A_CLK, A_MEN %b now and %b at the edge",
                  A_WEN, A_REN, $realtime - rise_time, A_MEN, enable_at_edge);
    end

    always @(A_ADDR) begin
      assert (!(between_edges() && ((A_MEN && (A_WEN || A_REN)) || access_at_edge)))
      else $error("%m: A_ADDR changed to %h %0.3f ns after the rising edge of A_CLK, in an access", A_ADDR,
                  $realtime - rise_time);
    end

    always @(A_DIN or A_BM) begin
      assert (!(between_edges() && ((A_MEN && A_WEN) || write_at_edge)))
      else $error("%m: A_DIN %h A_BM %h changed %0.3f ns after the rising edge of A_CLK, in a write", A_DIN, A_BM,
                  $realtime - rise_time);
    end
  end

endmodule
