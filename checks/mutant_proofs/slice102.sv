// ============================================================================
// slice102.sv
// Miter of metadata data way 0 against slice mutant 102
// ============================================================================

module slice102 (
  input logic        clk,
  input logic        test_mode,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata,
  input logic        bist_enable,
  input logic        bist_write,
  input logic        bist_read,
  input logic [7:0]  bist_addr,
  input logic        bist_data,
  input logic        bist_compare,
  input logic        bist_expect,
  input logic        bist_clear
);

  logic [63:0] gold_rdata;
  logic [63:0] gate_rdata;
  logic        gold_fail;
  logic        gate_fail;

  cmc_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) gold (
    .clk, .test_mode, .ce, .we, .addr, .wdata,
    .rdata     (gold_rdata),
    .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
    .bist_compare, .bist_expect, .bist_clear,
    .bist_fail (gold_fail)
  );

  cmc_sram_mutant #(
    .DEPTH (256),
    .WIDTH (64)
  ) gate (
    .clk, .test_mode, .ce, .we, .addr, .wdata,
    .rdata     (gate_rdata),
    .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
    .bist_compare, .bist_expect, .bist_clear,
    .bist_fail (gate_fail)
  );

  macro_pair #(
    .ADDR_WIDTH (8),
    .WIDTH      (64)
  ) u_macro (
    .clk,
    .gold_ce    (gold.macro_ce),
    .gold_we    (gold.macro_we),
    .gold_addr  (gold.macro_addr),
    .gold_wdata (gold.macro_wdata),
    .gold_rdata (gold.macro_rdata),
    .gate_ce    (gate.macro_ce),
    .gate_we    (gate.macro_we),
    .gate_addr  (gate.macro_addr),
    .gate_wdata (gate.macro_wdata),
    .gate_rdata (gate.macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (gold.bypass_q     == gate.bypass_q);
      assume (gold.read_issued  == gate.read_issued);
      assume (gold.collar_valid == gate.collar_valid);
      assume (gold.collar_one   == gate.collar_one);
      assume (gold.collar_zero  == gate.collar_zero);
      assume (gold.bist_fail    == gate.bist_fail);
    end
  end

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // test_mode is static within a mode (interface specification, sections
  // 2.1, 8.1 and 11), so it is held over the whole trace.
  logic test_mode_q;

  always_ff @(posedge clk) begin
    test_mode_q <= test_mode;
  end

`ifndef MODE_CHANGE
  always_comb begin
    if (!first)
      assume (test_mode == test_mode_q);
  end
`endif

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (gold_rdata == gate_rdata);
    assert (gold_fail == gate_fail);
  end

endmodule
