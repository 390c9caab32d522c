// ============================================================================
// top5.sv
// Miter of the MBIST sequencer and its collars against top mutant 5
// ============================================================================

// One wrapper of each macro size stands for all 40. Every wrapper of a size
// takes the same BIST bus and differs only in its functional inputs, which
// are free here.
module top5_wrapper #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_compare,
  input  logic                     bist_expect,
  input  logic                     bist_clear,
  output logic [WIDTH-1:0]         rdata,
  output logic                     bist_fail
);

  cmc_sram #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_sram (.*);

endmodule

module top5_group #(
  parameter bit MUTANT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slice_reset_n,
  input  logic             mbist_mode,
  input  logic             test_mode,
  input  logic             start,
  input  logic [39:0]      bist_fail_in,
  input  logic [3:0]       ce,
  input  logic [3:0]       we,
  input  logic [7:0]       addr_256x64,
  input  logic [7:0]       addr_256x32,
  input  logic [5:0]       addr_64x256,
  input  logic [5:0]       addr_64x28,
  input  logic [63:0]      wdata_256x64,
  input  logic [31:0]      wdata_256x32,
  input  logic [255:0]     wdata_64x256,
  input  logic [27:0]      wdata_64x28,
  output logic             ready,
  output logic             done,
  output logic [39:0]      fail,
  output logic             macro_block,
  output logic [63:0]      rdata_256x64,
  output logic [31:0]      rdata_256x32,
  output logic [255:0]     rdata_64x256,
  output logic [27:0]      rdata_64x28,
  output logic [3:0]       wrapper_fail
);

  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic       bist_clear;

  if (MUTANT) begin : g_sequencer
    cmc_mbist_mutant u_mbist (
      .clk, .rst_n, .mbist_mode, .start,
      .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
      .bist_compare, .bist_expect, .bist_clear,
      .bist_fail (bist_fail_in),
      .ready, .done, .fail
    );
  end else begin : g_sequencer
    cmc_mbist u_mbist (
      .clk, .rst_n, .mbist_mode, .start,
      .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
      .bist_compare, .bist_expect, .bist_clear,
      .bist_fail (bist_fail_in),
      .ready, .done, .fail
    );
  end

  // Slice entry registers, as in cmc_slice
  logic       bist_enable_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_compare_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic       collar_enable;
  logic       fail_clear;

  always_ff @(posedge clk) begin
    bist_enable_q  <= bist_enable;
    bist_write_q   <= bist_write;
    bist_read_q    <= bist_read;
    bist_addr_q    <= bist_addr;
    bist_data_q    <= bist_data;
    bist_compare_q <= bist_compare;
    bist_expect_q  <= bist_expect;
    bist_clear_q   <= bist_clear;
  end

  assign macro_block   = bist_enable_q | mbist_mode;
  assign collar_enable = bist_enable_q & mbist_mode;
  assign fail_clear    = bist_clear_q | ~slice_reset_n;

  // Collars
  top5_wrapper #(.DEPTH (256), .WIDTH (64)) u_256x64 (
    .clk, .test_mode, .ce (ce[0]), .we (we[0]), .addr (addr_256x64), .wdata (wdata_256x64),
    .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
    .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
    .bist_expect (bist_expect_q), .bist_clear (fail_clear),
    .rdata (rdata_256x64), .bist_fail (wrapper_fail[0])
  );

  top5_wrapper #(.DEPTH (256), .WIDTH (32)) u_256x32 (
    .clk, .test_mode, .ce (ce[1]), .we (we[1]), .addr (addr_256x32), .wdata (wdata_256x32),
    .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
    .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
    .bist_expect (bist_expect_q), .bist_clear (fail_clear),
    .rdata (rdata_256x32), .bist_fail (wrapper_fail[1])
  );

  top5_wrapper #(.DEPTH (64), .WIDTH (256)) u_64x256 (
    .clk, .test_mode, .ce (ce[2]), .we (we[2]), .addr (addr_64x256), .wdata (wdata_64x256),
    .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
    .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
    .bist_expect (bist_expect_q), .bist_clear (fail_clear),
    .rdata (rdata_64x256), .bist_fail (wrapper_fail[2])
  );

  top5_wrapper #(.DEPTH (64), .WIDTH (28)) u_64x28 (
    .clk, .test_mode, .ce (ce[3]), .we (we[3]), .addr (addr_64x28), .wdata (wdata_64x28),
    .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
    .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
    .bist_expect (bist_expect_q), .bist_clear (fail_clear),
    .rdata (rdata_64x28), .bist_fail (wrapper_fail[3])
  );

endmodule

module top5 (
  input logic         clk,
  input logic         rst_n,
  input logic         slice_reset_n,
  input logic         mbist_mode,
  input logic         test_mode,
  input logic         start,
  input logic [39:0]  bist_fail_in,
  input logic [3:0]   ce,
  input logic [3:0]   we,
  input logic [7:0]   addr_256x64,
  input logic [7:0]   addr_256x32,
  input logic [5:0]   addr_64x256,
  input logic [5:0]   addr_64x28,
  input logic [63:0]  wdata_256x64,
  input logic [31:0]  wdata_256x32,
  input logic [255:0] wdata_64x256,
  input logic [27:0]  wdata_64x28
);

  logic         gold_ready;
  logic         gold_done;
  logic [39:0]  gold_fail;
  logic         gold_macro_block;
  logic [63:0]  gold_rdata_256x64;
  logic [31:0]  gold_rdata_256x32;
  logic [255:0] gold_rdata_64x256;
  logic [27:0]  gold_rdata_64x28;
  logic [3:0]   gold_wrapper_fail;
  logic         gate_ready;
  logic         gate_done;
  logic [39:0]  gate_fail;
  logic         gate_macro_block;
  logic [63:0]  gate_rdata_256x64;
  logic [31:0]  gate_rdata_256x32;
  logic [255:0] gate_rdata_64x256;
  logic [27:0]  gate_rdata_64x28;
  logic [3:0]   gate_wrapper_fail;

  top5_group #(.MUTANT (1'b0)) gold (
    .*,
    .ready        (gold_ready),
    .done         (gold_done),
    .fail         (gold_fail),
    .macro_block  (gold_macro_block),
    .rdata_256x64 (gold_rdata_256x64),
    .rdata_256x32 (gold_rdata_256x32),
    .rdata_64x256 (gold_rdata_64x256),
    .rdata_64x28  (gold_rdata_64x28),
    .wrapper_fail (gold_wrapper_fail)
  );

  top5_group #(.MUTANT (1'b1)) gate (
    .*,
    .ready        (gate_ready),
    .done         (gate_done),
    .fail         (gate_fail),
    .macro_block  (gate_macro_block),
    .rdata_256x64 (gate_rdata_256x64),
    .rdata_256x32 (gate_rdata_256x32),
    .rdata_64x256 (gate_rdata_64x256),
    .rdata_64x28  (gate_rdata_64x28),
    .wrapper_fail (gate_wrapper_fail)
  );

`define MACRO_PAIR(NAME, ADDRESS_BITS, WORD_BITS) \
  macro_pair #( \
    .ADDR_WIDTH (ADDRESS_BITS), \
    .WIDTH      (WORD_BITS) \
  ) u_macro_``NAME ( \
    .clk, \
    .gold_ce    (gold.u_``NAME.u_sram.macro_ce), \
    .gold_we    (gold.u_``NAME.u_sram.macro_we), \
    .gold_addr  (gold.u_``NAME.u_sram.macro_addr), \
    .gold_wdata (gold.u_``NAME.u_sram.macro_wdata), \
    .gold_rdata (gold.u_``NAME.u_sram.macro_rdata), \
    .gate_ce    (gate.u_``NAME.u_sram.macro_ce), \
    .gate_we    (gate.u_``NAME.u_sram.macro_we), \
    .gate_addr  (gate.u_``NAME.u_sram.macro_addr), \
    .gate_wdata (gate.u_``NAME.u_sram.macro_wdata), \
    .gate_rdata (gate.u_``NAME.u_sram.macro_rdata) \
  );

  `MACRO_PAIR(256x64, 8, 64)
  `MACRO_PAIR(256x32, 8, 32)
  `MACRO_PAIR(64x256, 6, 256)
  `MACRO_PAIR(64x28, 6, 28)

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  // Both designs start from one state and take a core reset in the first
  // two cycles. The outputs are compared from the first cycle after it.
  logic [1:0] start_count = 2'd2;

  always_ff @(posedge clk) begin
    if (start_count != 2'd0)
      start_count <= start_count - 2'd1;
  end

`define SAME(PATH) (gold.PATH == gate.PATH)
`define SAME_SRAM(NAME) \
  `SAME(u_``NAME.u_sram.bypass_q) && `SAME(u_``NAME.u_sram.read_issued) && \
  `SAME(u_``NAME.u_sram.collar_valid) && `SAME(u_``NAME.u_sram.collar_one) && \
  `SAME(u_``NAME.u_sram.collar_zero) && `SAME(u_``NAME.u_sram.bist_fail)

  always_comb begin
    if (start_count != 2'd0) begin
      assume (!rst_n);
      assume (!slice_reset_n);
    end
    if (start_count == 2'd2) begin
      assume (`SAME(g_sequencer.u_mbist.state) && `SAME(g_sequencer.u_mbist.element));
      assume (`SAME(g_sequencer.u_mbist.phase) && `SAME(g_sequencer.u_mbist.address));
      assume (`SAME(g_sequencer.u_mbist.drain_count) && `SAME(g_sequencer.u_mbist.done));
      assume (`SAME(g_sequencer.u_mbist.ready));
      assume (`SAME(g_sequencer.u_mbist.fail));
      assume (`SAME(bist_enable) && `SAME(bist_write) && `SAME(bist_read) && `SAME(bist_addr));
      assume (`SAME(bist_data) && `SAME(bist_compare) && `SAME(bist_expect) && `SAME(bist_clear));
      assume (`SAME(g_sequencer.u_mbist.compare_delay) && `SAME(g_sequencer.u_mbist.expect_delay));
      assume (`SAME(bist_enable_q) && `SAME(bist_write_q) && `SAME(bist_read_q) && `SAME(bist_addr_q));
      assume (`SAME(bist_data_q) && `SAME(bist_compare_q) && `SAME(bist_expect_q) && `SAME(bist_clear_q));
      assume (`SAME_SRAM(256x64));
      assume (`SAME_SRAM(256x32));
      assume (`SAME_SRAM(64x256));
      assume (`SAME_SRAM(64x28));
    end
  end

  // --------------------------------------------------------------------------
  // Modes
  // --------------------------------------------------------------------------

  // test_mode is static within a mode, and no mode has test_mode and
  // mbist_mode both at 1 (interface specification, sections 2.1 and 11).
  // The negative case drops the second rule.
  logic test_mode_q;

  always_ff @(posedge clk) begin
    test_mode_q <= test_mode;
  end

  always_comb begin
    if (start_count != 2'd2)
      assume (test_mode == test_mode_q);
`ifndef MODE_MIX
    assume (!(test_mode && mbist_mode));
`endif
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    if (start_count == 2'd0) begin
      assert (gold_ready == gate_ready);
      assert (gold_done == gate_done);
      assert (gold_fail == gate_fail);
      assert (gold_macro_block == gate_macro_block);
      assert (gold_rdata_256x64 == gate_rdata_256x64);
      assert (gold_rdata_256x32 == gate_rdata_256x32);
      assert (gold_rdata_64x256 == gate_rdata_64x256);
      assert (gold_rdata_64x28 == gate_rdata_64x28);
      assert (gold_wrapper_fail == gate_wrapper_fail);
    end
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // The two addresses agree in RUN and DRAIN, so the BIST address agrees
  // wherever an operation uses it, at the sequencer and after the slice
  // entry register. Every other register agrees in every cycle. These
  // assertions are proved with the outputs and guide the solver. The
  // negative case leaves them out, so that only an output can fail there.
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

`ifndef OUTPUTS_ONLY
  always_comb begin
    if (start_count == 2'd0) begin
      assert (`SAME(g_sequencer.u_mbist.state) && `SAME(g_sequencer.u_mbist.element));
      assert (`SAME(g_sequencer.u_mbist.phase) && `SAME(g_sequencer.u_mbist.drain_count));
      assert (`SAME(g_sequencer.u_mbist.done) && `SAME(g_sequencer.u_mbist.fail));
      assert (`SAME(g_sequencer.u_mbist.ready));
      if (gold.g_sequencer.u_mbist.state == RUN || gold.g_sequencer.u_mbist.state == DRAIN)
        assert (`SAME(g_sequencer.u_mbist.address));
      assert (`SAME(bist_enable) && `SAME(bist_write) && `SAME(bist_read));
      assert (`SAME(bist_data) && `SAME(bist_compare) && `SAME(bist_expect) && `SAME(bist_clear));
      assert (`SAME(g_sequencer.u_mbist.compare_delay) && `SAME(g_sequencer.u_mbist.expect_delay));
      if (gold.bist_read || gold.bist_write)
        assert (`SAME(bist_addr));
      assert (`SAME(bist_enable_q) && `SAME(bist_write_q) && `SAME(bist_read_q));
      assert (`SAME(bist_data_q) && `SAME(bist_compare_q) && `SAME(bist_expect_q) && `SAME(bist_clear_q));
      if (gold.bist_read_q || gold.bist_write_q)
        assert (`SAME(bist_addr_q));
      assert (`SAME_SRAM(256x64));
      assert (`SAME_SRAM(256x32));
      assert (`SAME_SRAM(64x256));
      assert (`SAME_SRAM(64x28));
      assert (u_macro_256x64.same_access_q && u_macro_256x32.same_access_q);
      assert (u_macro_64x256.same_access_q && u_macro_64x28.same_access_q);
    end
  end
`endif

endmodule
