// ============================================================================
// cmc_slice_bist_tb.sv
// BIST bus and credit return at the slice ports
// ============================================================================

`timescale 1ns / 1ps

module cmc_slice_bist_tb;

  localparam int RESET_CYCLES = 32;
  localparam int SWEEP_LIMIT  = 400;
  localparam int CYCLE_LIMIT  = 4000;
  localparam int QUEUE_DEPTH  = 24;
  localparam int WRITE_LINES  = 32;

  // Fail bits of the 256-word macros (data and tag ways) and of all ten
  localparam logic [9:0] FULL_DEPTH = 10'h0FF;
  localparam logic [9:0] ALL_MACROS = 10'h3FF;

  // ==========================================================================
  // Slice ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;

  logic         req_valid;
  logic [30:0]  req_addr;
  logic [11:0]  req_tag;
  logic [1:0]   req_op;
  logic [1:0]   req_sectors;
  logic [255:0] req_data;
  logic         req_last;
  logic         req_credit;
  logic         req_wcredit;

  logic         rsp_credit;
  logic [2:0]   rsp_demand;
  logic         rsp_valid;
  logic [11:0]  rsp_tag;
  logic [1:0]   rsp_status;
  logic [1:0]   rsp_sectors;
  logic [255:0] rsp_data;
  logic         rsp_last;

  logic         cfg_valid;
  logic [1:0]   cfg_addr;
  logic [29:0]  cfg_data;
  logic         cfg_ready;
  logic         cfg_chunk_empty;
  logic [6:0]   cfg_chunk_count;
  logic         cfg_chunk_wait;

  logic         bist_enable;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_compare;
  logic         bist_expect;
  logic         bist_clear;
  logic [9:0]   bist_fail;

  logic         test_mode;
  logic         scan_en;
  logic         mbist_mode;
  logic [15:0]  scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         dram_cmd_valid;
  logic         dram_cmd_ready;
  logic         dram_cmd_write;
  logic [4:0]   dram_cmd_bank;
  logic [19:0]  dram_cmd_row;
  logic [4:0]   dram_cmd_col;
  logic [255:0] dram_wdata;
  logic [31:0]  dram_wstrb;
  logic         dram_wvalid;
  logic         dram_wready;
  logic [255:0] dram_rdata;
  logic         dram_rvalid;
  logic         dram_rready;

  cmc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_op          (req_op),
    .req_sectors     (req_sectors),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_credit      (req_credit),
    .req_wcredit     (req_wcredit),
    .rsp_credit      (rsp_credit),
    .rsp_demand      (rsp_demand),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .rsp_sectors     (rsp_sectors),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .cfg_chunk_empty (cfg_chunk_empty),
    .cfg_chunk_count (cfg_chunk_count),
    .cfg_chunk_wait  (cfg_chunk_wait),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .mbist_mode      (mbist_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .dram_cmd_valid  (dram_cmd_valid),
    .dram_cmd_ready  (dram_cmd_ready),
    .dram_cmd_write  (dram_cmd_write),
    .dram_cmd_bank   (dram_cmd_bank),
    .dram_cmd_row    (dram_cmd_row),
    .dram_cmd_col    (dram_cmd_col),
    .dram_wdata      (dram_wdata),
    .dram_wstrb      (dram_wstrb),
    .dram_wvalid     (dram_wvalid),
    .dram_wready     (dram_wready),
    .dram_rdata      (dram_rdata),
    .dram_rvalid     (dram_rvalid),
    .dram_rready     (dram_rready)
  );

  // ==========================================================================
  // Clock, watchdog and reporting
  // ==========================================================================

  real    period_ns;
  int     cycle;
  int     errors;

  /* verilator lint_off ZERODLY */
  initial begin
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end
  /* verilator lint_on ZERODLY */

  initial begin
    cycle = 0;
    #1;
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle >= CYCLE_LIMIT) begin
        $display("ERROR watchdog: run exceeded %0d cycles", CYCLE_LIMIT);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle=%0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Credit pulses
  // ==========================================================================

  // No request is sent, so every pulse after a reset is one of the credits
  // that the slice hands out during its tag sweep.
  int queue_credits;
  int write_credits;

  initial begin
    queue_credits = 0;
    write_credits = 0;
    #1;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        queue_credits = 0;
        write_credits = 0;
      end else begin
        queue_credits += int'(req_credit);
        write_credits += int'(req_wcredit);
      end
    end
  end

  task automatic expect_credits(string what);
    if (queue_credits != QUEUE_DEPTH || write_credits != WRITE_LINES)
      fail($sformatf("%s: %0d queue and %0d write-buffer credits, expected %0d and %0d", what, queue_credits,
                     write_credits, QUEUE_DEPTH, WRITE_LINES));
    else
      $display("bench: %s: %0d queue and %0d write-buffer credits", what, queue_credits, write_credits);
  endtask

  // ==========================================================================
  // BIST bus
  // ==========================================================================

  // Inputs change on the falling edge. An operation presented in cycle t is
  // compared in cycle t+2, so the compare of a read is driven two falling
  // edges after the read.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic bus_idle();
    bist_write   = 1'b0;
    bist_read    = 1'b0;
    bist_data    = 1'b0;
    bist_compare = 1'b0;
    bist_expect  = 1'b0;
    bist_clear   = 1'b0;
  endtask

  task automatic bist_store(logic [7:0] addr, bit value);
    bus_idle();
    bist_write = 1'b1;
    bist_addr  = addr;
    bist_data  = value;
    cycles(1);
    bus_idle();
  endtask

  task automatic bist_check(logic [7:0] addr, bit expect_value);
    bus_idle();
    bist_read = 1'b1;
    bist_addr = addr;
    cycles(1);
    bus_idle();
    cycles(1);
    bist_compare = 1'b1;
    bist_expect  = expect_value;
    cycles(1);
    bus_idle();
  endtask

  task automatic bist_clear_pulse();
    bus_idle();
    bist_clear = 1'b1;
    cycles(1);
    bus_idle();
  endtask

  // The fail bits come from flip-flops loaded on the edge after the compare
  task automatic expect_fail(logic [9:0] value, string what);
    cycles(3);
    if (bist_fail !== value)
      fail($sformatf("%s: bist_fail %03h, expected %03h", what, bist_fail, value));
    else
      $display("bench: %s: bist_fail %03h", what, bist_fail);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    errors         = 0;
    rst_n          = 1'b0;
    req_valid      = 1'b0;
    req_addr       = '0;
    req_tag        = '0;
    req_op         = '0;
    req_sectors    = '0;
    req_data       = '0;
    req_last       = 1'b0;
    rsp_credit     = 1'b0;
    cfg_valid      = 1'b0;
    cfg_addr       = '0;
    cfg_data       = '0;
    bist_enable    = 1'b0;
    bist_addr      = '0;
    bus_idle();
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    mbist_mode     = 1'b0;
    scan_in        = '0;
    dram_cmd_ready = 1'b1;
    dram_wready    = 1'b1;
    dram_rdata     = '0;
    dram_rvalid    = 1'b0;
    $display("bench: test=bist_bus");

    // Reset and tag sweep
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    for (int n = 0; n < SWEEP_LIMIT && !cfg_ready; n++)
      cycles(1);
    if (!cfg_ready)
      fail("cfg_ready never rose after the reset");
    expect_credits("tag sweep");
    expect_fail('0, "after the reset");

    // MBIST owns the macros
    mbist_mode = 1'b1;
    cycles(4);
    bist_enable = 1'b1;
    cycles(2);
    bist_clear_pulse();
    expect_fail('0, "after bist_clear");

    // Backgrounds of 1 and 0 read back as written
    bist_store(8'd5, 1'b1);
    bist_store(8'd6, 1'b0);
    bist_store(8'd200, 1'b1);
    bist_check(8'd5, 1'b1);
    bist_check(8'd6, 1'b0);
    bist_check(8'd200, 1'b1);
    expect_fail('0, "reads that match");

    // A mismatch sets the bit of every macro that read the word
    bist_check(8'd5, 1'b0);
    expect_fail(ALL_MACROS, "word 5 read with the wrong background");
    bist_check(8'd6, 1'b0);
    expect_fail(ALL_MACROS, "bits stay set after a matching read");
    bist_clear_pulse();
    expect_fail('0, "after the second bist_clear");
    bist_check(8'd6, 1'b1);
    expect_fail(ALL_MACROS, "word 6 read with the wrong background");
    bist_clear_pulse();

    // The 64-word macros ignore word 200 and are never checked there
    bist_check(8'd200, 1'b0);
    expect_fail(FULL_DEPTH, "word 200 read with the wrong background");

    // A core reset clears the bits
    bist_enable = 1'b0;
    cycles(2);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    expect_fail('0, "during a core reset");

    // Leave MBIST in the reset, then every credit again
    mbist_mode = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    for (int n = 0; n < SWEEP_LIMIT && !cfg_ready; n++)
      cycles(1);
    if (!cfg_ready)
      fail("cfg_ready never rose after the second reset");
    expect_credits("tag sweep after the second reset");
    cycles(8);

    $display("bench: test=bist_bus cycles=%0d errors=%0d", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
