// ============================================================================
// top108.sv
// Miter of a tag collar and the MBIST sequencer against top mutant 108
// ============================================================================

// The sequencer, the slice's reset and BIST entry registers as in cmc_slice,
// and the wrapper of tag way 3 of slice 0. The other 39 fail bits are free.
module top108_group #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        test_mode,
  input  logic        start,
  input  logic [39:0] bist_fail_in,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [39:0] fail,
  output logic [31:0] rdata,
  output logic        wrapper_fail
);

  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic       bist_clear;
  logic [3:0][9:0] sequencer_fail;

  // bit 7 of slice 0 is tag way 3
  always_comb begin
    sequencer_fail       = bist_fail_in;
    sequencer_fail[0][7] = wrapper_fail;
  end

  cmc_mbist u_mbist (
    .clk, .rst_n, .mbist_mode, .start,
    .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
    .bist_compare, .bist_expect, .bist_clear,
    .bist_fail (sequencer_fail),
    .done, .fail
  );

  // Slice reset, one top register and the slice's entry register
  logic slice_rst_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    reset_n     <= slice_rst_n;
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

  assign collar_enable = bist_enable_q & mbist_mode;
  assign fail_clear    = bist_clear_q | ~reset_n;

  if (MUTANT) begin : g_wrapper
    cmc_sram_mutant #(
      .DEPTH (256),
      .WIDTH (32)
    ) u_sram (
      .clk, .test_mode, .ce, .we, .addr, .wdata, .rdata,
      .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
      .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
      .bist_expect (bist_expect_q), .bist_clear (fail_clear), .bist_fail (wrapper_fail)
    );
  end else begin : g_wrapper
    cmc_sram #(
      .DEPTH (256),
      .WIDTH (32)
    ) u_sram (
      .clk, .test_mode, .ce, .we, .addr, .wdata, .rdata,
      .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
      .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
      .bist_expect (bist_expect_q), .bist_clear (fail_clear), .bist_fail (wrapper_fail)
    );
  end

endmodule

module top108 (
  input logic         clk,
  input logic         rst_n,
  input logic         mbist_mode,
  input logic         test_mode,
  input logic         start,
  input logic [39:0]  bist_fail_in,
  input logic         ce,
  input logic         we,
  input logic [7:0]   addr,
  input logic [31:0]  wdata,
  input logic [7:0]   tracked_address
);

  logic        gold_done;
  logic [39:0] gold_fail;
  logic [31:0] gold_rdata;
  logic        gold_wrapper_fail;
  logic        gate_done;
  logic [39:0] gate_fail;
  logic [31:0] gate_rdata;
  logic        gate_wrapper_fail;

  top108_group #(.MUTANT (1'b0)) gold (
    .*,
    .done         (gold_done),
    .fail         (gold_fail),
    .rdata        (gold_rdata),
    .wrapper_fail (gold_wrapper_fail)
  );

  top108_group #(.MUTANT (1'b1)) gate (
    .*,
    .done         (gate_done),
    .fail         (gate_fail),
    .rdata        (gate_rdata),
    .wrapper_fail (gate_wrapper_fail)
  );

  macro_pair #(
    .ADDR_WIDTH (8),
    .WIDTH      (32)
  ) u_macro_pair (
    .clk,
    .gold_ce    (gold.g_wrapper.u_sram.macro_ce),
    .gold_we    (gold.g_wrapper.u_sram.macro_we),
    .gold_addr  (gold.g_wrapper.u_sram.macro_addr),
    .gold_wdata (gold.g_wrapper.u_sram.macro_wdata),
    .gold_rdata (gold.g_wrapper.u_sram.macro_rdata),
    .gate_ce    (gate.g_wrapper.u_sram.macro_ce),
    .gate_we    (gate.g_wrapper.u_sram.macro_we),
    .gate_addr  (gate.g_wrapper.u_sram.macro_addr),
    .gate_wdata (gate.g_wrapper.u_sram.macro_wdata),
    .gate_rdata (gate.g_wrapper.u_sram.macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Fault-free macro at one address
  // --------------------------------------------------------------------------

  // The word at tracked_address, fixed over the trace, is held exactly. A
  // BIST read of any other address returns its expected background, and a
  // functional read of one a free word. The run record gives the argument
  // that this covers every address of a full memory. The negative case
  // flips bit 0 of every read of the tracked word.
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic        macro_bist;
  logic        macro_bist_data;

  assign macro_ce        = gold.g_wrapper.u_sram.macro_ce;
  assign macro_we        = gold.g_wrapper.u_sram.macro_we;
  assign macro_addr      = gold.g_wrapper.u_sram.macro_addr;
  assign macro_wdata     = gold.g_wrapper.u_sram.macro_wdata;
  assign macro_rdata     = gold.g_wrapper.u_sram.macro_rdata;
  assign macro_bist      = gold.g_wrapper.u_sram.bist_enable;
  assign macro_bist_data = gold.g_wrapper.u_sram.bist_data;

  logic [31:0] tracked_word;
  logic        tracked_read_q = 1'b0;
  logic [31:0] tracked_value_q;
  logic        other_read_q = 1'b0;
  logic        other_data_q;

  always_ff @(posedge clk) begin
    if (macro_ce && macro_we && macro_addr == tracked_address)
      tracked_word <= macro_wdata;
    tracked_read_q  <= macro_ce && !macro_we && macro_addr == tracked_address;
    tracked_value_q <= tracked_word;
    other_read_q    <= macro_ce && !macro_we && macro_bist && macro_addr != tracked_address;
    other_data_q    <= macro_bist_data;
  end

  always_comb begin
`ifdef DEFECT
    if (tracked_read_q)
      assume (macro_rdata == (tracked_value_q ^ 32'd1));
`else
    if (tracked_read_q)
      assume (macro_rdata == tracked_value_q);
`endif
    if (other_read_q)
      assume (macro_rdata == {32{other_data_q}});
  end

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
`define SAME_SRAM \
  `SAME(g_wrapper.u_sram.bypass_q) && `SAME(g_wrapper.u_sram.read_issued) && \
  `SAME(g_wrapper.u_sram.collar_valid) && `SAME(g_wrapper.u_sram.collar_one) && \
  `SAME(g_wrapper.u_sram.collar_zero) && `SAME(g_wrapper.u_sram.bist_fail)

  always_comb begin
    if (start_count != 2'd0)
      assume (!rst_n);
    if (start_count == 2'd2) begin
      assume (`SAME(u_mbist.state) && `SAME(u_mbist.element) && `SAME(u_mbist.phase));
      assume (`SAME(u_mbist.address) && `SAME(u_mbist.drain_count) && `SAME(u_mbist.done));
      assume (`SAME(u_mbist.fail));
      assume (`SAME(bist_enable) && `SAME(bist_write) && `SAME(bist_read) && `SAME(bist_addr));
      assume (`SAME(bist_data) && `SAME(bist_compare) && `SAME(bist_expect) && `SAME(bist_clear));
      assume (`SAME(u_mbist.compare_delay) && `SAME(u_mbist.expect_delay));
      assume (`SAME(bist_enable_q) && `SAME(bist_write_q) && `SAME(bist_read_q) && `SAME(bist_addr_q));
      assume (`SAME(bist_data_q) && `SAME(bist_compare_q) && `SAME(bist_expect_q) && `SAME(bist_clear_q));
      assume (`SAME(slice_rst_n) && `SAME(reset_n));
      assume (`SAME_SRAM);
    end
  end

  // --------------------------------------------------------------------------
  // Modes
  // --------------------------------------------------------------------------

  // test_mode is static within a mode, no mode has test_mode and mbist_mode
  // both at 1 (interface specification, sections 2.1 and 11), and
  // mbist_mode falls only into a core reset (section 10.1, step 5). The
  // tracked address is fixed over the trace.
  logic       test_mode_q;
  logic       mbist_mode_q;
  logic [7:0] tracked_address_q;

  always_ff @(posedge clk) begin
    test_mode_q       <= test_mode;
    mbist_mode_q      <= mbist_mode;
    tracked_address_q <= tracked_address;
  end

  always_comb begin
    if (start_count != 2'd2) begin
      assume (test_mode == test_mode_q);
      assume (tracked_address == tracked_address_q);
      if (mbist_mode_q && !mbist_mode)
        assume (!rst_n);
    end
    assume (!(test_mode && mbist_mode));

    // The negative case also fixes the inputs that its failure does not
    // need. Its first compared read comes 265 cycles after the reset, and a
    // free search to that depth took twice as long.
`ifdef STEERED
    assume (tracked_address == 8'd0 && !test_mode && mbist_mode && start);
    assume (!ce && bist_fail_in == '0);
`endif
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // The sequencer's done and fail reach the APB registers. The slice's fail
  // bit and the read data are slice ports.
  always_comb begin
    if (start_count == 2'd0) begin
      assert (gold_done == gate_done);
      assert (gold_fail == gate_fail);
      assert (gold_rdata == gate_rdata);
      assert (gold_wrapper_fail == gate_wrapper_fail);
    end
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // A run is whole while mbist_mode and the core reset have stayed high
  // since its CLEAR state. In a whole run the tracked word, once element 1
  // has passed it, holds the background that March C- has left there, after
  // the two operations still in the BIST pipeline. Every compared read
  // therefore matches, the original's fail bit stays 0, and the mutant's
  // collar never loads.
  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic whole_run = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode)
      whole_run <= 1'b0;
    else if (gold.u_mbist.state == CLEAR)
      whole_run <= 1'b1;
  end

  logic [2:0] element;
  logic [7:0] address;
  logic       running;
  logic       passed;
  logic       background;

  assign element = gold.u_mbist.element;
  assign address = gold.u_mbist.address;
  assign running = whole_run && (gold.u_mbist.state == RUN || gold.u_mbist.state == DRAIN);
  assign passed  = gold.u_mbist.state == DRAIN || element != 3'd0 || address > tracked_address;

  always_comb begin
    case (element)
      3'd1:    background = tracked_address < address;
      3'd2:    background = !(tracked_address < address);
      3'd3:    background = tracked_address > address;
      3'd4:    background = !(tracked_address > address);
      default: background = 1'b0;
    endcase
    if (gold.u_mbist.state == DRAIN)
      background = 1'b0;
  end

  logic first_write;
  logic first_read;
  logic second_write;
  logic second_read;

  assign first_write  = gold.bist_write && gold.bist_addr == tracked_address;
  assign first_read   = gold.bist_read && gold.bist_addr == tracked_address;
  assign second_write = gold.bist_write_q && gold.bist_addr_q == tracked_address;
  assign second_read  = gold.bist_read_q && gold.bist_addr_q == tracked_address;

`ifndef OUTPUTS_ONLY
  always_comb begin
    if (start_count == 2'd0) begin
      // registers of both designs
      assert (`SAME(u_mbist.state) && `SAME(u_mbist.element) && `SAME(u_mbist.phase));
      assert (`SAME(u_mbist.address) && `SAME(u_mbist.drain_count) && `SAME(u_mbist.done));
      assert (`SAME(u_mbist.fail));
      assert (`SAME(bist_enable) && `SAME(bist_write) && `SAME(bist_read) && `SAME(bist_addr));
      assert (`SAME(bist_data) && `SAME(bist_compare) && `SAME(bist_expect) && `SAME(bist_clear));
      assert (`SAME(u_mbist.compare_delay) && `SAME(u_mbist.expect_delay));
      assert (`SAME(bist_enable_q) && `SAME(bist_write_q) && `SAME(bist_read_q) && `SAME(bist_addr_q));
      assert (`SAME(bist_data_q) && `SAME(bist_compare_q) && `SAME(bist_expect_q) && `SAME(bist_clear_q));
      assert (`SAME(slice_rst_n) && `SAME(reset_n));
      assert (`SAME(g_wrapper.u_sram.bypass_q));
      assert (u_macro_pair.same_access_q);

      // collars
      assert (!gate.g_wrapper.u_sram.read_issued && !gate.g_wrapper.u_sram.collar_valid);
      if (gold.reset_n)
        assert (!gold_wrapper_fail);
      if (gold.g_wrapper.u_sram.collar_valid && gold.bist_compare_q)
        assert (!gold.g_wrapper.u_sram.mismatch);
      if (gold.g_wrapper.u_sram.read_issued && gold.bist_compare)
        assert (macro_rdata == {32{gold.bist_expect}});

      // BIST pipeline
      assert (!(gold.bist_read && gold.bist_write) && !(gold.bist_read_q && gold.bist_write_q));
      if (gold.u_mbist.compare_delay)
        assert (gold.bist_read_q && gold.u_mbist.expect_delay == gold.bist_data_q && running);
      if (gold.bist_compare || gold.bist_read || gold.bist_write)
        assert (running);

      // March C- at the tracked word
      if (gold.u_mbist.state == RUN || gold.u_mbist.state == DRAIN)
        assert (whole_run && element <= 3'd5);
      if (gold.u_mbist.state == DRAIN)
        assert (element == 3'd5 && !gold.u_mbist.phase);
      if (element == 3'd0 || element == 3'd5)
        assert (!gold.u_mbist.phase);
      if (running && passed) begin
        if (first_write)
          assert (gold.bist_data == background);
        else if (second_write)
          assert (gold.bist_data_q == background);
        else
          assert (tracked_word == {32{background}});
      end
      if (running && first_read)
        assert (gold.bist_data == background);
      if (running && second_read)
        assert (tracked_word == {32{gold.bist_data_q}});
      if (whole_run && (gold.bist_read_q || gold.bist_write_q))
        assert (gold.bist_enable_q);
    end
  end
`endif

endmodule
