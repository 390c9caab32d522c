// ============================================================================
// fairway_cmc_tb.sv
// Self-checking top-level testbench of fairway_cmc
// ============================================================================

`timescale 1ns / 1ps

module fairway_cmc_tb;

  import cmc_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real     PCLK_PERIOD      = 10.0;
  localparam real     PCLK_PHASE       = 0.37;
  localparam int      RST_MIN_CYCLES   = 32;
  localparam int      PRESET_MIN_PCLK  = 4;
  localparam int      SWEEP_CYCLES     = 256;
  localparam int      RESET_GRACE      = 1;
  localparam int      CLOSE_GRACE      = 96;
  localparam longint  CYCLE_LIMIT      = 400000;
  localparam int      STALL_LIMIT      = 5000;
  localparam int      ERROR_LIMIT      = 40;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CAPACITY    = 12'h00C;
  localparam logic [11:0] REG_RELOC_BASE  = 12'h010;
  localparam logic [11:0] REG_CHUNK_PUSH  = 12'h020;
  localparam logic [11:0] REG_CHUNK_COUNT = 12'h030;
  localparam logic [11:0] REG_MBIST_FAIL  = 12'h040;
  localparam logic [31:0] ID_VALUE        = 32'h434D_4301;
  localparam logic [9:0]  MBIST_ALL_FAIL  = 10'h3FF;

  localparam int STATUS_RESET_SEEN = 0;
  localparam int STATUS_DELIVERED  = 1;
  localparam int STATUS_HOST_OPEN  = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int STATUS_EMPTY      = 8;
  localparam int STATUS_WAIT       = 12;
  localparam int STATUS_PUSH_BUSY  = 16;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [32:0]  host_req_addr;
  logic [11:0]  host_req_tag;
  logic [1:0]   host_req_op;
  logic [1:0]   host_req_sectors;
  logic [511:0] host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [11:0]  host_rsp_tag;
  logic [1:0]   host_rsp_status;
  logic [1:0]   host_rsp_sectors;
  logic [511:0] host_rsp_data;

  logic         dram_cmd_valid [4];
  logic         dram_cmd_ready [4];
  logic         dram_cmd_write [4];
  logic [4:0]   dram_cmd_bank  [4];
  logic [19:0]  dram_cmd_row   [4];
  logic [4:0]   dram_cmd_col   [4];
  logic [255:0] dram_wdata     [4];
  logic [31:0]  dram_wstrb     [4];
  logic         dram_wvalid    [4];
  logic         dram_wready    [4];
  logic [255:0] dram_rdata     [4];
  logic         dram_rvalid    [4];
  logic         dram_rready    [4];
  logic [7:0]   dram_stall         [4];
  logic [7:0]   dram_read_latency  [4];
  logic [7:0]   dram_latency       [4];
  logic         dram_hold          [4];
  logic         dram_hold_commands [4];
  logic [29:0]  dram_slow_low      [4];
  logic [29:0]  dram_slow_high     [4];
  logic [15:0]  dram_slow_extra    [4];
  logic [7:0]   dram_wready_low    [4];
  logic [7:0]   dram_wready_high   [4];
  logic         dram_wready_random [4];

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode;
  logic         scan_en;
  logic         mbist_mode;
  logic [71:0]  scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Design and subchannel models
  // ==========================================================================

  fairway_cmc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_addr     (host_req_addr),
    .host_req_tag      (host_req_tag),
    .host_req_op       (host_req_op),
    .host_req_sectors  (host_req_sectors),
    .host_req_data     (host_req_data),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_tag      (host_rsp_tag),
    .host_rsp_status   (host_rsp_status),
    .host_rsp_sectors  (host_rsp_sectors),
    .host_rsp_data     (host_rsp_data),
    .dram0_cmd_valid   (dram_cmd_valid[0]),
    .dram0_cmd_ready   (dram_cmd_ready[0]),
    .dram0_cmd_write   (dram_cmd_write[0]),
    .dram0_cmd_bank    (dram_cmd_bank[0]),
    .dram0_cmd_row     (dram_cmd_row[0]),
    .dram0_cmd_col     (dram_cmd_col[0]),
    .dram0_wdata       (dram_wdata[0]),
    .dram0_wstrb       (dram_wstrb[0]),
    .dram0_wvalid      (dram_wvalid[0]),
    .dram0_wready      (dram_wready[0]),
    .dram0_rdata       (dram_rdata[0]),
    .dram0_rvalid      (dram_rvalid[0]),
    .dram0_rready      (dram_rready[0]),
    .dram1_cmd_valid   (dram_cmd_valid[1]),
    .dram1_cmd_ready   (dram_cmd_ready[1]),
    .dram1_cmd_write   (dram_cmd_write[1]),
    .dram1_cmd_bank    (dram_cmd_bank[1]),
    .dram1_cmd_row     (dram_cmd_row[1]),
    .dram1_cmd_col     (dram_cmd_col[1]),
    .dram1_wdata       (dram_wdata[1]),
    .dram1_wstrb       (dram_wstrb[1]),
    .dram1_wvalid      (dram_wvalid[1]),
    .dram1_wready      (dram_wready[1]),
    .dram1_rdata       (dram_rdata[1]),
    .dram1_rvalid      (dram_rvalid[1]),
    .dram1_rready      (dram_rready[1]),
    .dram2_cmd_valid   (dram_cmd_valid[2]),
    .dram2_cmd_ready   (dram_cmd_ready[2]),
    .dram2_cmd_write   (dram_cmd_write[2]),
    .dram2_cmd_bank    (dram_cmd_bank[2]),
    .dram2_cmd_row     (dram_cmd_row[2]),
    .dram2_cmd_col     (dram_cmd_col[2]),
    .dram2_wdata       (dram_wdata[2]),
    .dram2_wstrb       (dram_wstrb[2]),
    .dram2_wvalid      (dram_wvalid[2]),
    .dram2_wready      (dram_wready[2]),
    .dram2_rdata       (dram_rdata[2]),
    .dram2_rvalid      (dram_rvalid[2]),
    .dram2_rready      (dram_rready[2]),
    .dram3_cmd_valid   (dram_cmd_valid[3]),
    .dram3_cmd_ready   (dram_cmd_ready[3]),
    .dram3_cmd_write   (dram_cmd_write[3]),
    .dram3_cmd_bank    (dram_cmd_bank[3]),
    .dram3_cmd_row     (dram_cmd_row[3]),
    .dram3_cmd_col     (dram_cmd_col[3]),
    .dram3_wdata       (dram_wdata[3]),
    .dram3_wstrb       (dram_wstrb[3]),
    .dram3_wvalid      (dram_wvalid[3]),
    .dram3_wready      (dram_wready[3]),
    .dram3_rdata       (dram_rdata[3]),
    .dram3_rvalid      (dram_rvalid[3]),
    .dram3_rready      (dram_rready[3]),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_mode        (mbist_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  cmc_dram_model u_dram0 (
    .clk (clk), .rst_n (rst_n), .port (2'd0),
    .stall_pct (dram_stall[0]), .read_latency (dram_read_latency[0]), .latency_extra (dram_latency[0]),
    .hold_writes (dram_hold[0]), .hold_commands (dram_hold_commands[0]), .slow_low (dram_slow_low[0]),
    .slow_high (dram_slow_high[0]), .slow_extra (dram_slow_extra[0]), .wready_low (dram_wready_low[0]),
    .wready_high (dram_wready_high[0]), .wready_random (dram_wready_random[0]),
    .cmd_valid (dram_cmd_valid[0]), .cmd_ready (dram_cmd_ready[0]), .cmd_write (dram_cmd_write[0]),
    .cmd_bank (dram_cmd_bank[0]), .cmd_row (dram_cmd_row[0]), .cmd_col (dram_cmd_col[0]),
    .wdata (dram_wdata[0]), .wstrb (dram_wstrb[0]), .wvalid (dram_wvalid[0]), .wready (dram_wready[0]),
    .rdata (dram_rdata[0]), .rvalid (dram_rvalid[0]), .rready (dram_rready[0])
  );

  cmc_dram_model u_dram1 (
    .clk (clk), .rst_n (rst_n), .port (2'd1),
    .stall_pct (dram_stall[1]), .read_latency (dram_read_latency[1]), .latency_extra (dram_latency[1]),
    .hold_writes (dram_hold[1]), .hold_commands (dram_hold_commands[1]), .slow_low (dram_slow_low[1]),
    .slow_high (dram_slow_high[1]), .slow_extra (dram_slow_extra[1]), .wready_low (dram_wready_low[1]),
    .wready_high (dram_wready_high[1]), .wready_random (dram_wready_random[1]),
    .cmd_valid (dram_cmd_valid[1]), .cmd_ready (dram_cmd_ready[1]), .cmd_write (dram_cmd_write[1]),
    .cmd_bank (dram_cmd_bank[1]), .cmd_row (dram_cmd_row[1]), .cmd_col (dram_cmd_col[1]),
    .wdata (dram_wdata[1]), .wstrb (dram_wstrb[1]), .wvalid (dram_wvalid[1]), .wready (dram_wready[1]),
    .rdata (dram_rdata[1]), .rvalid (dram_rvalid[1]), .rready (dram_rready[1])
  );

  cmc_dram_model u_dram2 (
    .clk (clk), .rst_n (rst_n), .port (2'd2),
    .stall_pct (dram_stall[2]), .read_latency (dram_read_latency[2]), .latency_extra (dram_latency[2]),
    .hold_writes (dram_hold[2]), .hold_commands (dram_hold_commands[2]), .slow_low (dram_slow_low[2]),
    .slow_high (dram_slow_high[2]), .slow_extra (dram_slow_extra[2]), .wready_low (dram_wready_low[2]),
    .wready_high (dram_wready_high[2]), .wready_random (dram_wready_random[2]),
    .cmd_valid (dram_cmd_valid[2]), .cmd_ready (dram_cmd_ready[2]), .cmd_write (dram_cmd_write[2]),
    .cmd_bank (dram_cmd_bank[2]), .cmd_row (dram_cmd_row[2]), .cmd_col (dram_cmd_col[2]),
    .wdata (dram_wdata[2]), .wstrb (dram_wstrb[2]), .wvalid (dram_wvalid[2]), .wready (dram_wready[2]),
    .rdata (dram_rdata[2]), .rvalid (dram_rvalid[2]), .rready (dram_rready[2])
  );

  cmc_dram_model u_dram3 (
    .clk (clk), .rst_n (rst_n), .port (2'd3),
    .stall_pct (dram_stall[3]), .read_latency (dram_read_latency[3]), .latency_extra (dram_latency[3]),
    .hold_writes (dram_hold[3]), .hold_commands (dram_hold_commands[3]), .slow_low (dram_slow_low[3]),
    .slow_high (dram_slow_high[3]), .slow_extra (dram_slow_extra[3]), .wready_low (dram_wready_low[3]),
    .wready_high (dram_wready_high[3]), .wready_random (dram_wready_random[3]),
    .cmd_valid (dram_cmd_valid[3]), .cmd_ready (dram_cmd_ready[3]), .cmd_write (dram_cmd_write[3]),
    .cmd_bank (dram_cmd_bank[3]), .cmd_row (dram_cmd_row[3]), .cmd_col (dram_cmd_col[3]),
    .wdata (dram_wdata[3]), .wstrb (dram_wstrb[3]), .wvalid (dram_wvalid[3]), .wready (dram_wready[3]),
    .rdata (dram_rdata[3]), .rvalid (dram_rvalid[3]), .rready (dram_rready[3])
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  string        phase;
  int           seed;
  bit           trace;
  logic [32:0]  trace_line;
  real          period_ns;
  longint       core_cycle;
  int           bench_errors;

  cmc_ref_model ref_model;
  cmc_traffic   traffic;

  // Host request side
  request_t     offer;
  bit           offer_active;
  bit           offer_hold_room;
  int           offer_hold;
  logic [11:0]  offer_tag;
  logic [11:0]  next_tag;
  expected_t    outstanding [logic [11:0]];
  bit           completed [int];
  longint       done_cycle [int];
  longint       done_rank [int];
  longint       slice_responses [4];
  real          accept_time [int];
  longint       offered_cycles;
  longint       accepted_count;
  longint       response_count;
  longint       last_progress;

  // Host response side
  int           rsp_ready_pct;
  bit           rsp_held;
  logic [527:0] rsp_held_value;

  // Core reset and mode control
  int           reset_pulse_request;
  int           reset_pulse_remaining;
  int           reset_low_cycles;
  longint       since_release;
  bit           mbist_mode_request;
  int           mbist_high_cycles;
  bit           host_enable_shadow;
  longint       host_enable_cycle;

  // APB side
  bit           apb_busy;
  real          apb_complete_time;
  int           apb_completions;
  int           push_retries;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= ERROR_LIMIT)
      $display("ERROR t=%0t cycle=%0d%s: %s", $time, core_cycle, phase == "" ? "" : {" (", phase, ")"}, message);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  function automatic int model_errors();
    int sum;
    sum = traffic.errors;
    for (int port = 0; port < 4; port++)
      sum += cmc_subchannel::of(port).errors;
    return sum;
  endfunction

  task automatic finish_test();
    int total;
    total = bench_errors + model_errors();
    $display("bench: test=%s seed=%0d cycles=%0d requests=%0d responses=%0d relocations=%0d errors=%0d",
             test_name, seed, core_cycle, accepted_count, response_count, ref_model.relocations, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Subchannel counters
  // ==========================================================================

  function automatic cmc_subchannel subchannel(int port);
    return cmc_subchannel::of(port);
  endfunction

  function automatic int queued_total();
    int sum;
    sum = 0;
    for (int port = 0; port < 4; port++)
      sum += subchannel(port).queued;
    return sum;
  endfunction

  function automatic int commands_total();
    int sum;
    sum = 0;
    for (int port = 0; port < 4; port++)
      sum += subchannel(port).read_commands + subchannel(port).write_commands;
    return sum;
  endfunction

  function automatic int meta_reads_total();
    int sum;
    sum = 0;
    for (int port = 0; port < 4; port++)
      sum += subchannel(port).meta_reads;
    return sum;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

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
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Core side driver and checker
  // ==========================================================================

  function automatic void drop_outstanding();
    for (int slice = 0; slice < 4; slice++)
      traffic.reloc_budget[slice] = 0;
    foreach (outstanding[tag])
      if (outstanding[tag].is_write)
        traffic.forget(outstanding[tag].request.addr);
    outstanding.delete();
  endfunction

  function automatic logic [11:0] allocate_tag();
    while (outstanding.exists(next_tag))
      next_tag++;
    next_tag++;
    return next_tag - 12'd1;
  endfunction

  function automatic string describe(expected_t expected);
    return $sformatf("op=%0d addr=%h sectors=%0d serial=%0d accepted at %0d",
                     expected.request.op, expected.request.addr, expected.request.sectors + 1,
                     expected.request.serial, expected.accept_cycle);
  endfunction

  function automatic void check_response();
    expected_t expected;
    logic [11:0] tag;
    tag = host_rsp_tag;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response with tag %h that is not outstanding (status %0d)", tag, host_rsp_status));
      return;
    end
    expected = outstanding[tag];
    outstanding.delete(tag);
    if (trace && expected.request.addr == trace_line)
      $display("bench: line t=%0t answered tag %h status %0d sectors %0d", $realtime, tag, host_rsp_status,
               host_rsp_sectors + 1);
    completed[expected.request.serial]  = 1'b1;
    done_cycle[expected.request.serial] = core_cycle;
    done_rank[expected.request.serial]  = slice_responses[slice_of(expected.request.addr)]++;
    response_count++;
    last_progress = core_cycle;

    if (host_rsp_status != expected.status) begin
      fail($sformatf("tag %h status %0d, expected %0d: %s", tag, host_rsp_status, expected.status,
                     describe(expected)));
      return;
    end

    // A relocation is answered only once its entry write command has been
    // taken at the DRAM port
    if (expected.relocates && subchannel(int'(slice_of(expected.request.addr))).entry_writes_to(
          meta_burst(block_of(expected.request.addr))) == expected.entry_writes_before)
      fail($sformatf("tag %h answered before its entry write command was taken: %s", tag, describe(expected)));

    if (!expected.check_data)
      return;
    if (host_rsp_sectors != expected.sectors)
      fail($sformatf("tag %h sectors %0d, expected %0d: %s", tag, host_rsp_sectors + 1,
                     expected.sectors + 1, describe(expected)));
    else if (host_rsp_data != expected.data)
      for (int j = 0; j < 4; j++)
        if (host_rsp_data[128*j +: 128] != expected.data[128*j +: 128]) begin
          fail($sformatf("tag %h sector %0d data %h, expected %h: %s", tag, j, host_rsp_data[128*j +: 128],
                         expected.data[128*j +: 128], describe(expected)));
          break;
        end
  endfunction

  // All design outputs come from flip-flops, so they are sampled on the
  // falling edge, and every input changes there, away from the active edge.
  // Both processes below start after time zero, once the main sequence has
  // set every variable that a random start of the gate-level runs fills.
  initial begin : core_side
    bit must_close;
    #1;
    forever begin
      @(negedge clk);
      core_cycle++;

      // Core reset pulses
      if (reset_pulse_request > 0) begin
        reset_pulse_remaining = reset_pulse_request;
        reset_pulse_request   = 0;
      end
      if (reset_pulse_remaining > 0) begin
        if (rst_n) begin
          rst_n = 1'b0;
          drop_outstanding();
        end
        reset_pulse_remaining--;
      end else if (!rst_n) begin
        rst_n         = 1'b1;
        since_release = 0;
        for (int port = 0; port < 4; port++)
          traffic.forget_dropped(port);
      end
      if (!rst_n) begin
        reset_low_cycles++;
      end else begin
        reset_low_cycles = 0;
        since_release++;
      end

      mbist_mode = mbist_mode_request;
      mbist_high_cycles = mbist_mode ? mbist_high_cycles + 1 : 0;

      // Responses
      if (rsp_held && rst_n && !(host_rsp_valid &&
          {host_rsp_tag, host_rsp_status, host_rsp_sectors, host_rsp_data} == rsp_held_value))
        fail("host response changed or withdrawn before host_rsp_ready");
      if (!rst_n)
        host_rsp_ready = 1'b0;
      else if (rsp_ready_pct >= 100)
        host_rsp_ready = 1'b1;
      else
        host_rsp_ready = ($urandom_range(99) < rsp_ready_pct);
      if (rst_n && reset_low_cycles == 0 && host_rsp_valid && host_rsp_ready)
        check_response();
      rsp_held       = rst_n && host_rsp_valid && !host_rsp_ready;
      rsp_held_value = {host_rsp_tag, host_rsp_status, host_rsp_sectors, host_rsp_data};

      // Requests
      // A queue entry with a negative serial is one idle cycle
      if (rst_n && !offer_active && traffic.queue.size() != 0) begin
        offer        = traffic.queue.pop_front();
        offer_tag    = allocate_tag();
        offer_active = (offer.serial >= 0);
      end
      host_req_valid   = rst_n && offer_active && !offer_hold_room && offer_hold == 0;
      if (offer_hold_room)
        offer_hold_room = !host_req_ready;
      else if (offer_hold > 0)
        offer_hold--;
      host_req_addr    = offer.addr;
      host_req_tag     = offer_tag;
      host_req_op      = offer.op;
      host_req_sectors = offer.sectors;
      host_req_data    = offer.data;
      if (host_req_valid) begin
        offered_cycles++;
        if (host_req_ready) begin
          outstanding[offer_tag] = ref_model.accept(offer, core_cycle);
          if (outstanding[offer_tag].relocates)
            outstanding[offer_tag].entry_writes_before =
              subchannel(int'(slice_of(offer.addr))).entry_writes_to(meta_burst(block_of(offer.addr)));
          if (trace && offer.addr == trace_line)
            $display("bench: line t=%0t accepted tag %h: %s", $realtime, offer_tag,
                     describe(outstanding[offer_tag]));
          accept_time[offer.serial] = $realtime;
          offer_active = 1'b0;
          accepted_count++;
          last_progress = core_cycle;
        end
      end

      // Closed host port
      must_close = (!rst_n && reset_low_cycles > RESET_GRACE) ||
                   (rst_n && since_release <= longint'(SWEEP_CYCLES)) ||
                   (mbist_mode && mbist_high_cycles > CLOSE_GRACE) ||
                   (!host_enable_shadow && core_cycle - host_enable_cycle > longint'(CLOSE_GRACE));
      if (must_close && host_req_ready)
        fail("host_req_ready high while the host port must be closed");
      if (!rst_n && reset_low_cycles > RESET_GRACE && host_rsp_valid)
        fail("host_rsp_valid high during core reset");

      // Progress
      if (outstanding.size() != 0 && core_cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("no progress for %0d cycles with %0d requests outstanding", STALL_LIMIT,
                       outstanding.size()));
        foreach (outstanding[tag]) begin
          $display("  outstanding tag %h: %s", tag, describe(outstanding[tag]));
        end
        finish_test();
      end
      if (bench_errors + model_errors() > ERROR_LIMIT) begin
        $display("bench: error limit reached");
        finish_test();
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #1;
    wait (core_cycle >= CYCLE_LIMIT);
    fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
    finish_test();
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_idle(int limit = 8000);
    int waited;
    waited = 0;
    while (traffic.queue.size() != 0 || offer_active || outstanding.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still outstanding after %0d cycles (%0d queued, %0d outstanding)",
                       limit, traffic.queue.size(), outstanding.size()));
        foreach (outstanding[tag]) begin
          $display("  outstanding tag %h: %s", tag, describe(outstanding[tag]));
        end
        return;
      end
    end
  endtask

  task automatic wait_offered(int limit = 20000);
    int waited;
    waited = 0;
    while (traffic.queue.size() != 0 || offer_active) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("host queue did not empty");
        return;
      end
    end
  endtask

  task automatic wait_done(int serial, int limit = 5000);
    int waited;
    waited = 0;
    while (!completed.exists(serial)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d not answered within %0d cycles", serial, limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint count, int limit = 20000);
    int waited;
    waited = 0;
    while (accepted_count < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("host did not accept the expected requests");
        return;
      end
    end
  endtask

  task automatic core_reset(int length);
    reset_pulse_request = length;
    @(negedge clk);
    while (reset_pulse_request != 0 || reset_pulse_remaining != 0 || !rst_n)
      @(negedge clk);
  endtask

  task automatic core_reset_start(int length);
    reset_pulse_request = length;
    @(negedge clk);
  endtask

  task automatic apb_reset(int length);
    @(negedge pclk);
    presetn            = 1'b0;
    host_enable_shadow = 1'b0;
    host_enable_cycle  = core_cycle;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Firmware leaves the APB port idle for a few cycles after presetn. The
  // access in the very first cycle is a case of its own in the APB reset run.
  task automatic apb_settle();
    repeat (PRESET_MIN_PCLK) @(negedge pclk);
  endtask

  task automatic set_mbist_mode(bit value);
    mbist_mode_request = value;
    cycles(2);
  endtask

  task automatic set_stalls(int stall, int latency);
    for (int port = 0; port < 4; port++) begin
      dram_stall[port]   = 8'(stall);
      dram_latency[port] = 8'(latency);
    end
  endtask

  // ==========================================================================
  // APB driver
  // ==========================================================================

  // With at_once the setup phase starts on the current falling edge, which
  // puts an access in the first cycle after an APB reset.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input bit at_once = 1'b0);
    int waited;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;

    // Setup phase
    if (!at_once)
      @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;

    // Access phase, sampled well before the rising edge
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    #(PCLK_PERIOD / 5.0);
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
      #(PCLK_PERIOD / 5.0);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    if (trace)
      $display("bench: apb t=%0t %s %h data %h pslverr %0d after %0d wait states", $realtime,
               write ? "write" : "read", addr, write ? wdata : rdata, slverr, waited);
    @(posedge pclk);
    apb_complete_time = $realtime;
    apb_completions++;

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  // The port may open as soon as the write lands, so the bench counts it
  // open from the start of the access, and closed only once it has ended.
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    if (addr == REG_CTRL && data[0])
      host_enable_shadow = 1'b1;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr)
      fail($sformatf("APB write to %h answered with pslverr", addr));
    if (addr == REG_CTRL && !data[0]) begin
      host_enable_shadow = 1'b0;
      host_enable_cycle  = core_cycle;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, addr, '0, data, slverr);
    if (slverr)
      fail($sformatf("APB read of %h answered with pslverr", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    logic [31:0] data;
    for (int n = 0; n < limit; n++) begin
      apb_read(REG_STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d (%s)", bit_index, value, what));
  endtask

  task automatic push_chunk(int slice, logic [27:0] chunk);
    logic [31:0] rdata;
    bit          slverr;
    for (int tries = 0; tries < 100; tries++) begin
      apb_access(1'b1, REG_CHUNK_PUSH + 12'(4 * slice), 32'(chunk), rdata, slverr);
      if (!slverr) begin
        traffic.chunk_known[{2'(slice), chunk}] = 1'b1;
        subchannel(slice).writable[ref_model.reloc_base + 30'(chunk)] = 1'b1;
        traffic.reloc_budget[slice]++;
        return;
      end
      push_retries++;
    end
    fail($sformatf("chunk push to slice %0d refused 100 times", slice));
  endtask

  task automatic push_chunks(int slice, int count);
    for (int n = 0; n < count; n++) begin
      push_chunk(slice, traffic.next_chunk[slice]);
      traffic.next_chunk[slice]++;
    end
  endtask

  // A push reaches the core some cycles after its APB write
  task automatic wait_chunk_count(int slice, int count);
    logic [31:0] data;
    for (int n = 0; n < 20; n++) begin
      apb_read(REG_CHUNK_COUNT + 12'(4 * slice), data);
      if (int'(data[6:0]) == count)
        return;
    end
    fail($sformatf("CHUNK_COUNT of slice %0d stays at %0d, expected %0d", slice, data[6:0], count));
  endtask

  task automatic host_enable(bit value);
    apb_write(REG_CTRL, {31'd0, value});
    if (value)
      wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port opens");
  endtask

  // Configuration changes only with the host port closed and idle
  task automatic configure(logic [27:0] capacity, logic [29:0] reloc_base);
    apb_write(REG_CAPACITY, 32'(capacity));
    apb_write(REG_RELOC_BASE, 32'(reloc_base));
    ref_model.capacity   = capacity;
    ref_model.reloc_base = reloc_base;
    wait_status(STATUS_DELIVERED, 1'b1, 200, "configuration delivered");
  endtask

  task automatic reconfigure(logic [27:0] capacity, logic [29:0] reloc_base);
    wait_until_idle();
    host_enable(1'b0);
    cycles(CLOSE_GRACE);
    configure(capacity, reloc_base);
    host_enable(1'b1);
  endtask

  // Power-up with both resets at their minimum length
  task automatic bring_up(logic [27:0] capacity, logic [29:0] reloc_base, int chunks);
    repeat (PRESET_MIN_PCLK + 1) @(negedge pclk);
    presetn = 1'b1;
    while (!rst_n)
      @(negedge clk);
    apb_settle();
    configure(capacity, reloc_base);
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, chunks);
    host_enable(1'b1);
  endtask

  // ==========================================================================
  // Storage check
  // ==========================================================================

  // Let the last writes land before memory is compared
  task automatic check_storage(string what);
    for (int n = 0; n < 2000 && queued_total() != 0; n++)
      @(negedge clk);
    cycles(64);
    traffic.lines_checked = 0;
    traffic.mismatches    = 0;
    traffic.check_storage(what);
    $display("bench: storage check (%s): %0d lines, %0d mismatches", what, traffic.lines_checked,
             traffic.mismatches);
  endtask

  // Read back every line, then compare memory
  task automatic final_checks(ref logic [32:0] lines [$]);
    wait_until_idle();
    traffic.read_back(lines);
    wait_until_idle();
    check_storage(test_name);
  endtask

  // ==========================================================================
  // Throughput windows
  // ==========================================================================

  // Shapes 0 to 6 are lines of one sector, then of two, three and four
  // sectors, each in one burst and straddling two. Shape 7 is the mix of
  // sizes and offsets of the workload's own blocks.
  localparam int SHAPES          = 8;
  localparam int MIXED_SHAPE     = 7;
  localparam int BACKLOG_FILL    = 40;
  localparam int BACKLOG_SETTLE  = 16;
  localparam int BACKLOG_CYCLES  = 200;
  localparam int BACKLOG_LATENCY = 24;
  localparam int BACKLOG_HOLD    = 8;
  localparam int BACKLOG_SHIFTS  = 4;
  localparam int LONG_SHIFT_MIN  = 10;
  localparam int LONG_SHIFT_MAX  = 19;
  localparam int WINDOW_MOVES    = 3;

  logic [32:0] backlog_lines [SHAPES][4][$];
  int          backlog_next [4];

  function automatic int shape_sectors(int shape);
    return (shape + 3) / 2;
  endfunction

  function automatic bit shape_straddles(int shape);
    return shape != 0 && shape % 2 == 0;
  endfunction

  // Strings are built by assignment, since a conditional of two literals
  // is a vector and prints padded
  function automatic string shape_name(int shape);
    string layout;
    if (shape == MIXED_SHAPE)
      return "lines of mixed sizes and offsets";
    if (shape_straddles(shape))
      layout = "straddling two bursts";
    else
      layout = "in one burst";
    return $sformatf("%0d-sector lines %s", shape_sectors(shape), layout);
  endfunction

  function automatic int line_bursts(logic [32:0] addr);
    cmc_block    stored;
    logic [31:0] start;
    int          line;
    stored = ref_model.find(addr);
    line   = int'(line_of(addr));
    start  = stored.slot_start(line);
    return (int'(start[1:0]) + stored.count(line) > 4) ? 2 : 1;
  endfunction

  function automatic void add_shape_lines(cmc_block stored);
    logic [32:0] addr;
    int          count;
    for (int i = 0; i < 8; i++) begin
      addr  = host_address(stored.slice, stored.block, 3'(i));
      count = stored.count(i);
      backlog_lines[(count == 1) ? 0 : 2 * count - 4 + line_bursts(addr)][stored.slice].push_back(addr);
    end
  endfunction

  function automatic void set_read_latency(int latency);
    for (int port = 0; port < 4; port++)
      dram_read_latency[port] = 8'(latency);
  endfunction

  // The next line of a port's list, read or written in place
  function automatic logic [32:0] backlog_request(int shape, bit write, int port);
    logic [32:0] line;
    line = backlog_lines[shape][port][backlog_next[port] % backlog_lines[shape][port].size()];
    backlog_next[port]++;
    if (write)
      void'(traffic.write(line, ref_model.find(line).count(int'(line_of(line)))));
    else
      void'(traffic.read(line));
    return line;
  endfunction

  // Share of two-cycle slots that carry a burst on each given port, while
  // the host offers one request a cycle to those ports in turn. Writes are
  // in place, with the line's stored size. Two ports fed lines of one burst
  // need a request every cycle, which is all the host port takes, so their
  // queues would never fill. The ports therefore hold their commands until
  // the host stops taking requests, and the window opens once BACKLOG_SETTLE
  // requests a port have been taken after the release. It closes when the
  // last request is taken and holds about BACKLOG_CYCLES cycles at the
  // planned rate. The same window is also counted one and two cycles later,
  // each copy as long as the first, because a window cut a cycle shorter
  // reads half a beat off the share of a port that holds it exactly.
  //
  // A shift of 0 or more idles the host from the release until
  // BACKLOG_HOLD + shift cycles after host_req_ready first returns. The two
  // requests in the top's buffer have gone by then, so the next arrivals
  // follow the host and not the returned credits, and the shift moves them
  // against the write buffer's rhythm.
  //
  // After the hold the credits returned during it come back to a port alone
  // as one request a cycle, and their beats take the write buffer's port
  // ahead of every row read until the queue is full again. A shifted window
  // of a port alone therefore counts its BACKLOG_SETTLE requests from the
  // first request that the host port refuses after the hold. A pair needs no
  // such wait, since each of its slices gets one request every second cycle
  // at most.
  task automatic backlog_window(input int shape, input bit write, input bit [3:0] ports, input real bar,
                                inout real lowest, input int shift = -1);
    int          port_list [$];
    logic [32:0] issued [$];
    longint      refused;
    int          bursts [4];
    int          start_beats [WINDOW_MOVES][4];
    int          end_beats [WINDOW_MOVES][4];
    longint      first;
    longint      start_cycle [WINDOW_MOVES];
    longint      end_cycle [WINDOW_MOVES];
    longint      last_seen;
    int          opening;
    int          quiet;
    int          start_meta;
    int          target;
    int          port;
    int          beats;
    int          worst_port;
    real         pct;
    real         moved [WINDOW_MOVES];
    real         worst;
    bit          enough;
    string       kind;
    string       which;
    string       asked;
    string       arrivals;

    for (int p = 0; p < 4; p++) begin
      backlog_next[p] = 0;
      bursts[p]       = 0;
      if (ports[p])
        port_list.push_back(p);
    end
    kind  = "read";
    asked = "95%";
    if (write) begin
      kind  = "write";
      asked = (bar >= 100.0) ? "one every two cycles" : "one every four cycles";
    end
    arrivals = "";
    if (shift >= 0)
      arrivals = $sformatf(", shift %0d", shift);
    start_meta = meta_reads_total();

    // Full queues. Requests are taken in the order issued, so request n is
    // the n-th taken since first.
    first = accepted_count;
    foreach (port_list[k])
      dram_hold_commands[port_list[k]] = 1'b1;
    for (int n = 0; n < BACKLOG_FILL * port_list.size(); n++)
      issued.push_back(backlog_request(shape, write, port_list[n % port_list.size()]));
    last_seen = accepted_count;
    quiet     = 0;
    while (quiet < 16) begin
      @(negedge clk);
      quiet     = (accepted_count == last_seen) ? quiet + 1 : 0;
      last_seen = accepted_count;
    end
    foreach (port_list[k])
      dram_hold_commands[port_list[k]] = 1'b0;
    if (shift >= 0) begin
      offer_hold_room = 1'b1;
      offer_hold      = BACKLOG_HOLD + shift;
    end

    // Refill after the hold
    if (shift >= 0 && port_list.size() == 1) begin
      for (int n = issued.size(); n < 2 * BACKLOG_FILL; n++)
        issued.push_back(backlog_request(shape, write, port_list[0]));
      do
        @(negedge clk);
      while (offer_hold_room || offer_hold > 0);
      refused = offered_cycles - accepted_count;
      while (offered_cycles - accepted_count == refused)
        @(negedge clk);
    end
    opening = int'(accepted_count - first) + BACKLOG_SETTLE * port_list.size();

    // A full line of writes passes the write buffer's one port four times
    target = (write && shape_sectors(shape) >= 3) ? BACKLOG_CYCLES / 4 : BACKLOG_CYCLES / 2;
    for (int n = opening; n < issued.size(); n++)
      bursts[port_list[n % port_list.size()]] += line_bursts(issued[n]);
    enough = 1'b0;
    for (int n = issued.size(); !enough; n++) begin
      port = port_list[n % port_list.size()];
      issued.push_back(backlog_request(shape, write, port));
      if (n >= opening)
        bursts[port] += line_bursts(issued[n]);
      enough = (n + 1) % port_list.size() == 0;
      foreach (port_list[k])
        if (bursts[port_list[k]] < target)
          enough = 1'b0;
    end

    // Window and its moved copies, the ports still backlogged at both ends
    wait_accepted(first + opening);
    for (int m = 0; m < WINDOW_MOVES; m++) begin
      if (m > 0)
        @(negedge clk);
      start_cycle[m] = core_cycle;
      for (int p = 0; p < 4; p++)
        start_beats[m][p] = write ? subchannel(p).write_beats : subchannel(p).read_beats;
    end
    wait_offered();
    for (int m = 0; m < WINDOW_MOVES; m++) begin
      if (m > 0)
        @(negedge clk);
      end_cycle[m] = core_cycle;
      for (int p = 0; p < 4; p++)
        end_beats[m][p] = write ? subchannel(p).write_beats : subchannel(p).read_beats;
    end

    worst      = 1000.0;
    worst_port = 0;
    foreach (port_list[k]) begin
      port  = port_list[k];
      which = "alone";
      if (port_list.size() > 1)
        which = $sformatf("beside port %0d", port ^ 1);
      for (int m = 0; m < WINDOW_MOVES; m++)
        moved[m] = 100.0 * real'(end_beats[m][port] - start_beats[m][port]) /
                   real'(end_cycle[m] - start_cycle[m]);
      beats = end_beats[0][port] - start_beats[0][port];
      $display("bench: %s backlog of %s, port %0d %s%s: %0d beats in %0d cycles, %0.1f%% of slots (1 and 2 cycles later %0.1f%%, %0.1f%%)",
               kind, shape_name(shape), port, which, arrivals, beats, end_cycle[0] - start_cycle[0], moved[0],
               moved[1], moved[2]);
      pct = moved[0];
      foreach (moved[m])
        if (moved[m] < pct)
          pct = moved[m];
      if (pct < worst) begin
        worst      = pct;
        worst_port = port;
      end
    end
    which = "alone";
    if (port_list.size() > 1)
      which = $sformatf("beside port %0d", worst_port ^ 1);
    if (worst < lowest)
      lowest = worst;
    if (worst < bar)
      fail($sformatf("a %s backlog of %s moved a burst in %0.1f%% of slots on port %0d %s%s, the specification asks %s",
                     kind, shape_name(shape), worst, worst_port, which, arrivals, asked));
    wait_until_idle();
    if (meta_reads_total() != start_meta)
      fail($sformatf("%0d metadata reads in the %s backlog of %s, where every request must hit",
                     meta_reads_total() - start_meta, kind, shape_name(shape)));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Mixed workload and the backlog measurements
  task automatic test_workload();
    logic [32:0] by_size [4][$];
    logic [32:0] all_lines [$];
    logic [32:0] full [4][$];
    logic [32:0] pair_lines [$];
    cmc_block    stored;
    logic [27:0] block;
    longint      start_offered;
    longint      start_accepted;
    longint      start_cycle;
    longint      start_responses;
    int          start_meta;
    int          requests;
    real         lowest;
    real         full_lowest;
    real         shape_lowest;
    real         bar;
    real         pct;
    string       arrivals;

    bring_up(CAPACITY_RESET, RELOC_BASE_RESET, 0);

    // Working set: 32 blocks a slice in distinct sets
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 32; b++) begin
        block  = {20'(16'h0100 + b), 8'(8 * b)};
        stored = traffic.make_block(2'(slice), block, traffic.random_codes(1, 4), $urandom_range(3));
        for (int i = 0; i < 8; i++) begin
          by_size[stored.count(i) - 1].push_back(host_address(2'(slice), block, 3'(i)));
          all_lines.push_back(host_address(2'(slice), block, 3'(i)));
          backlog_lines[MIXED_SHAPE][slice].push_back(host_address(2'(slice), block, 3'(i)));
        end
      end

    // Mixed workload
    requests        = 2000;
    start_offered   = offered_cycles;
    start_accepted  = accepted_count;
    start_meta      = meta_reads_total();
    start_cycle     = core_cycle;
    figure("workload_start_ns", $realtime);
    traffic.fitting(by_size, requests, 67);
    wait_offered();
    pct = 100.0 * real'(accepted_count - start_accepted) / real'(offered_cycles - start_offered);
    figure("workload_end_ns", $realtime);
    wait_until_idle();
    figure("host_accept_pct", pct);
    if (pct < 95.0)
      fail($sformatf("host accepted %0.1f%% of offered requests, the specification asks 95%%", pct));
    pct = 100.0 - 100.0 * real'(meta_reads_total() - start_meta) / real'(requests);
    figure("metadata_hit_pct", pct);
    if (pct < 90.0)
      fail($sformatf("the mixed workload hit the metadata cache on %0.1f%% of requests, the specification's workload has 90%% or more",
                     pct));
    figure("workload_cycles", real'(core_cycle - start_cycle));

    // Backlog lines of every shape, each block alone in its set. Blocks of
    // full lines also serve the same-block stream and the four-sector reads.
    for (int slice = 0; slice < 4; slice++) begin
      for (int b = 0; b < 32; b++) begin
        block = {20'(16'h0200 + b), 8'(8 * b + 4)};
        add_shape_lines(traffic.make_block(2'(slice), block, 32'h2222_2222, 1));
        block = {20'(16'h0300 + b), 8'(8 * b + 5)};
        add_shape_lines(traffic.make_block(2'(slice), block, 32'h4444_4444, 0));
        traffic.add_lines(full[slice], 2'(slice), block, 8'hFF);
      end
      for (int b = 0; b < 8; b++) begin
        block = {20'(16'h0240 + b), 8'(8 * b + 1)};
        add_shape_lines(traffic.make_block(2'(slice), block, 32'h1111_1111, b % 4));
        block = {20'(16'h0250 + b), 8'(8 * b + 2)};
        add_shape_lines(traffic.make_block(2'(slice), block, 32'h2222_2222, 2 * (b % 2)));
        block = {20'(16'h0260 + b), 8'(8 * b + 3)};
        add_shape_lines(traffic.make_block(2'(slice), block, 32'h4444_4444, 1 + b % 3));
      end
      for (int b = 0; b < 16; b++) begin
        block = {20'(16'h0270 + b), 8'(8 * b + 6)};
        add_shape_lines(traffic.make_block(2'(slice), block, 32'h3333_3333, b % 4));
      end
    end
    for (int shape = 0; shape < SHAPES; shape++)
      for (int slice = 0; slice < 4; slice++)
        traffic.shuffle(backlog_lines[shape][slice]);

    // The storage check covers every line, so the read-back after the
    // windows takes 16 lines of each shape and slice
    for (int shape = 0; shape < MIXED_SHAPE; shape++)
      for (int n = 0; n < 16; n++)
        for (int slice = 0; slice < 4; slice++)
          all_lines.push_back(backlog_lines[shape][slice][n]);

    // Every block is cached before the windows
    foreach (ref_model.blocks[key])
      void'(traffic.read(host_address(ref_model.blocks[key].slice, ref_model.blocks[key].block, 3'd0)));
    wait_until_idle();

    // Read backlog of every shape, one port alone and then a pair. The
    // subchannels take every command and return read data 24 cycles later.
    set_read_latency(BACKLOG_LATENCY);
    lowest = 1000.0;
    for (int shape = 0; shape < SHAPES; shape++) begin
      shape_lowest = 1000.0;
      backlog_window(shape, 1'b0, 4'b0001 << (shape % 4), 95.0, shape_lowest);
      backlog_window(shape, 1'b0, 4'b0011 << (2 * (shape % 2)), 95.0, shape_lowest);
      $display("bench: read backlog of %s: lowest %0.1f%% of slots", shape_name(shape), shape_lowest);
      if (shape_lowest < lowest)
        lowest = shape_lowest;
    end
    figure("dram_burst_pct", lowest);

    // Write backlog of every shape, in place, first as it builds up and then
    // with the arrivals shifted. The write rates are stated without a
    // margin, so one lost slot in a window fails the run.
    lowest      = 1000.0;
    full_lowest = 1000.0;
    for (int shift = -1; shift < BACKLOG_SHIFTS; shift++)
      for (int shape = 0; shape < MIXED_SHAPE; shape++) begin
        shape_lowest = 1000.0;
        bar          = (shape_sectors(shape) <= 2) ? 100.0 : 50.0;
        backlog_window(shape, 1'b1, 4'b0001 << ((shape + 2) % 4), bar, shape_lowest, shift);
        backlog_window(shape, 1'b1, 4'b0011 << (2 * ((shape + 1) % 2)), bar, shape_lowest, shift);
        arrivals = "";
        if (shift >= 0)
          arrivals = $sformatf(", shift %0d", shift);
        $display("bench: write backlog of %s%s: lowest %0.1f%% of slots", shape_name(shape), arrivals,
                 shape_lowest);
        if (shape_sectors(shape) <= 2 && shape_lowest < lowest)
          lowest = shape_lowest;
        if (shape_sectors(shape) >= 3 && shape_lowest < full_lowest)
          full_lowest = shape_lowest;
      end

    // Holds of 10 to 19 cycles more on a port alone, at the shapes whose
    // rate fills the write buffer's port
    for (int shift = LONG_SHIFT_MIN; shift <= LONG_SHIFT_MAX; shift++)
      for (int shape = 0; shape < 2; shape++) begin
        shape_lowest = 1000.0;
        backlog_window(shape, 1'b1, 4'b0001 << ((shape + 2) % 4), 100.0, shape_lowest, shift);
        $display("bench: write backlog of %s, shift %0d: lowest %0.1f%% of slots", shape_name(shape), shift,
                 shape_lowest);
        if (shape_lowest < lowest)
          lowest = shape_lowest;
      end
    figure("write_burst_pct", lowest);
    figure("write_full_burst_pct", full_lowest);
    set_read_latency(16);

    // Same-block stream of full-line writes
    pair_lines.delete();
    for (int i = 0; i < 8; i++)
      pair_lines.push_back(full[0][i]);
    start_offered  = offered_cycles;
    start_accepted = accepted_count;
    for (int n = 0; n < 120; n++)
      void'(traffic.write(pair_lines[n % 8], 4));
    wait_offered();
    figure("same_block_write_accept_pct",
           100.0 * real'(accepted_count - start_accepted) / real'(offered_cycles - start_offered));
    wait_until_idle();

    // Four-sector reads from every slice, host_rsp_ready held high
    start_cycle     = core_cycle;
    start_responses = response_count;
    for (int n = 0; n < 200; n++)
      void'(traffic.read(full[n % 4][$urandom_range(full[n % 4].size() - 1)]));
    wait_until_idle();
    figure("four_sector_read_rsp_pct",
           100.0 * real'(response_count - start_responses) / real'(core_cycle - start_cycle));

    final_checks(all_lines);
  endtask

  // ------------------------------------------------------------------------
  // MBIST run, then traffic after a core reset
  // ------------------------------------------------------------------------

  task automatic run_mbist(output longint cycles_taken);
    logic [31:0] data;
    real         start_time;
    cycles_taken = -1;
    apb_write(REG_CTRL, {30'd0, 1'b1, host_enable_shadow});
    start_time = apb_complete_time;
    for (int n = 0; n < 400; n++) begin
      apb_read(REG_STATUS, data);
      if (data[STATUS_MBIST_DONE]) begin
        cycles_taken = longint'((apb_complete_time - start_time) / period_ns);
        if (data[STATUS_MBIST_FAIL])
          fail("STATUS.mbist_fail_any set after March C-");
        return;
      end
    end
    fail("MBIST never reported done");
  endtask

  // A read whose setup phase starts on the current falling edge of pclk,
  // so that reads follow one another with no idle cycle between them
  task automatic apb_read_next(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, addr, '0, data, slverr, 1'b1);
    if (slverr)
      fail($sformatf("APB read of %h answered with pslverr", addr));
  endtask

  function automatic string fail_words(logic [9:0] bits [4]);
    return $sformatf("%h %h %h %h", bits[0], bits[1], bits[2], bits[3]);
  endfunction

  // Read data bit 0 stuck at 1 in every macro type
  function automatic void plant_stuck_bits(input bit on);
    fakeram_256x64_defect::stuck_high  = on ? 64'h1 : '0;
    fakeram7_256x32_defect::stuck_high = on ? 32'h1 : '0;
    fakeram7_64x256_defect::stuck_high = on ? 256'h1 : '0;
    fakeram7_64x28_defect::stuck_high  = on ? 28'h1 : '0;
  endfunction

  // One run, polled in every transfer from its start until past its end.
  // The first STATUS read after the start must show neither mbist_done nor
  // mbist_fail_any, the fail bits read 0, and every read that shows
  // mbist_done must carry the run's own mbist_fail_any. With faulty, bit 0
  // of every macro's read data is stuck at 1 while the run is polled, so
  // every slice must report all ten fail bits, and a collar that never
  // sees a read leaves its bit at 0.
  // The polls sample every second pclk edge, and skew shifts them by
  // whole pclk cycles, so two runs with skews 0 and 1 sample every edge
  // around the end between them.
  task automatic mbist_polled_run(input string name, input bit faulty, input int skew,
                                  output logic [9:0] result [4]);
    logic [31:0] data;
    logic [31:0] done_reads [$];
    logic [9:0]  cleared [4];
    bit          done;
    bit          reported;
    bit          expected;
    int          after;

    apb_write(REG_CTRL, {30'd0, 1'b1, host_enable_shadow});
    apb_read_next(REG_STATUS, data);
    if (data[STATUS_MBIST_DONE] || data[STATUS_MBIST_FAIL])
      fail($sformatf("%s: STATUS reads %h in the first transfer after the start, where mbist_done and mbist_fail_any must read 0",
                     name, data));
    for (int slice = 0; slice < 4; slice++) begin
      apb_read_next(REG_MBIST_FAIL + 12'(4 * slice), data);
      cleared[slice] = data[9:0];
    end
    if ({cleared[0], cleared[1], cleared[2], cleared[3]} != '0)
      fail($sformatf("%s: MBIST_FAIL 0 to 3 read %s after the start, which clears them", name, fail_words(cleared)));
    repeat (skew) @(negedge pclk);
    if (faulty)
      plant_stuck_bits(1'b1);

    done     = 1'b0;
    reported = 1'b0;
    after    = 0;
    for (int n = 0; n < 600 && after < 8; n++) begin
      apb_read_next(REG_STATUS, data);
      if (data[STATUS_MBIST_DONE]) begin
        done = 1'b1;
        done_reads.push_back(data);
        after++;
      end else if (done && !reported) begin
        fail($sformatf("%s: STATUS reads %h, mbist_done fell with no new start", name, data));
        reported = 1'b1;
      end else if (!faulty && data[STATUS_MBIST_FAIL] && !reported) begin
        fail($sformatf("%s: STATUS reads %h during a run of fault-free macros, mbist_fail_any set", name, data));
        reported = 1'b1;
      end
    end
    plant_stuck_bits(1'b0);
    if (!done) begin
      fail($sformatf("%s: mbist_done never read 1", name));
      return;
    end

    for (int slice = 0; slice < 4; slice++) begin
      apb_read_next(REG_MBIST_FAIL + 12'(4 * slice), data);
      result[slice] = data[9:0];
    end
    expected = ({result[0], result[1], result[2], result[3]} != '0);
    if (faulty && {result[0], result[1], result[2], result[3]} != {4{MBIST_ALL_FAIL}})
      fail($sformatf("%s: MBIST_FAIL 0 to 3 read %s after a run with a stuck read bit in every macro, where each must read %h",
                     name, fail_words(result), MBIST_ALL_FAIL));
    if (!faulty && expected)
      fail($sformatf("%s: MBIST_FAIL 0 to 3 read %s after a run of fault-free macros", name, fail_words(result)));
    foreach (done_reads[k])
      if (done_reads[k][STATUS_MBIST_FAIL] != expected) begin
        fail($sformatf("%s: STATUS read %0d with mbist_done (%h) shows mbist_fail_any %0d, the run's fail bits give %0d",
                       name, k, done_reads[k], done_reads[k][STATUS_MBIST_FAIL], expected));
        break;
      end
    $display("bench: MBIST %s: %0d reads with mbist_done, fail bits %s", name, done_reads.size(),
             fail_words(result));
  endtask

  // Results after presetn alone, read at once and again later
  task automatic mbist_after_presetn();
    logic [31:0] data;
    logic [9:0]  bits [4];
    for (int round = 0; round < 3; round++) begin
      apb_read(REG_STATUS, data);
      if (data[STATUS_MBIST_DONE] || data[STATUS_MBIST_FAIL])
        fail($sformatf("STATUS reads %h in read %0d after presetn, where mbist_done and mbist_fail_any must read 0",
                       data, round));
      for (int slice = 0; slice < 4; slice++) begin
        apb_read(REG_MBIST_FAIL + 12'(4 * slice), data);
        bits[slice] = data[9:0];
      end
      if ({bits[0], bits[1], bits[2], bits[3]} != '0)
        fail($sformatf("MBIST_FAIL 0 to 3 read %s in round %0d after presetn", fail_words(bits), round));
      repeat (8) @(negedge pclk);
    end
  endtask

  task automatic test_mbist();
    logic [32:0] lines [$];
    logic [9:0]  failed [4];
    logic [9:0]  result [4];
    longint      mbist_cycles;
    longint      first;
    logic [31:0] data;
    logic [27:0] block;

    bring_up(CAPACITY_RESET, RELOC_BASE_RESET, 4);
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 4; b++) begin
        block = {20'(16'h0400 + b), 8'(16 * b + 3)};
        void'(traffic.make_block(2'(slice), block, traffic.random_codes(1, 4), $urandom_range(3)));
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end
    traffic.mixed(lines, 300, 60, 1'b1);
    wait_until_idle();

    // A start without mbist_mode is ignored
    apb_write(REG_CTRL, 32'h3);
    cycles(200);
    apb_read(REG_STATUS, data);
    if (data[STATUS_MBIST_DONE])
      fail("MBIST ran with mbist_mode low");
    traffic.read_back(lines);
    wait_until_idle();

    // Enter MBIST with the host idle, a request waiting at the port
    set_mbist_mode(1'b1);
    cycles(CLOSE_GRACE);
    first = accepted_count;
    void'(traffic.read(lines[0]));
    run_mbist(mbist_cycles);
    if (accepted_count != first)
      fail("request accepted with mbist_mode high");
    figure("mbist_cycles", real'(mbist_cycles));
    if (mbist_cycles > 4000)
      fail($sformatf("MBIST took %0d cycles, the specification allows 4000", mbist_cycles));
    for (int slice = 0; slice < 4; slice++)
      apb_expect(REG_MBIST_FAIL + 12'(4 * slice), 32'd0, 32'h0000_03FF, $sformatf("MBIST_FAIL %0d", slice));
    apb_read(REG_STATUS, data);
    if (data[STATUS_MBIST_FAIL])
      fail("STATUS.mbist_fail_any set");
    mbist_no_stray_start();

    // Starts after finished runs, failing and passing in turn
    mbist_polled_run("faulty run after a finished one", 1'b1, 0, failed);
    mbist_polled_run("fault-free run after a faulty one", 1'b0, 0, result);
    mbist_polled_run("faulty run after a fault-free one", 1'b1, 1, failed);

    // A core reset clears mbist_done and keeps the results
    set_mbist_mode(1'b0);
    core_reset(RST_MIN_CYCLES);
    apb_read(REG_STATUS, data);
    if (data[STATUS_MBIST_DONE])
      fail($sformatf("STATUS reads %h after a core reset, mbist_done set", data));
    if (!data[STATUS_MBIST_FAIL])
      fail($sformatf("STATUS reads %h after a core reset, mbist_fail_any of the last run lost", data));
    for (int slice = 0; slice < 4; slice++) begin
      apb_read(REG_MBIST_FAIL + 12'(4 * slice), data);
      result[slice] = data[9:0];
    end
    if ({result[0], result[1], result[2], result[3]} != {failed[0], failed[1], failed[2], failed[3]})
      fail($sformatf("MBIST_FAIL 0 to 3 read %s after a core reset, the last run left %s", fail_words(result),
                     fail_words(failed)));
    set_mbist_mode(1'b1);
    cycles(CLOSE_GRACE);
    mbist_polled_run("fault-free run after a core reset", 1'b0, 1, result);

    // presetn alone, 40 ns with rst_n high, after a failed run
    mbist_polled_run("faulty run before presetn", 1'b1, 0, failed);
    apb_reset(PRESET_MIN_PCLK);
    mbist_after_presetn();
    apb_write(REG_CTRL, 32'd1);

    // Leave MBIST through a core reset, then traffic
    set_mbist_mode(1'b0);
    core_reset(RST_MIN_CYCLES);
    push_chunks(0, 2);
    push_chunks(1, 2);
    push_chunks(2, 2);
    push_chunks(3, 2);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after MBIST");
    traffic.mixed(lines, 300, 60, 1'b1);
    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------------------

  task automatic test_reset_core();
    logic [32:0] lines [$];
    logic [32:0] relocating [$];
    logic [27:0] capacity;
    logic [29:0] reloc_base;
    logic [31:0] rdata;
    bit          slverr;
    int          waited;
    cmc_block    stored;
    logic [27:0] block;

    capacity   = 28'h040_0000;
    reloc_base = 30'h2E10_0000;
    bring_up(capacity, reloc_base, 8);
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 8; b++) begin
        block  = {20'(16'h0500 + b), 8'(32 * b + 1)};
        stored = traffic.make_block(2'(slice), block, traffic.random_codes(1, 3), $urandom_range(3));
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end

    // Reset in mid-traffic with DRAM reads and writes outstanding
    traffic.mixed(lines, 400, 50, 1'b1);
    wait_accepted(250);
    waited = 0;
    while (waited < 2000 && (queued_total() == 0 || outstanding.size() < 8)) begin
      @(negedge clk);
      waited++;
    end
    $display("bench: core reset with %0d requests outstanding, %0d queued at the subchannels",
             outstanding.size(), queued_total());
    core_reset(RST_MIN_CYCLES);

    // The next request was offered in the first cycle after the reset
    apb_expect(REG_STATUS, 32'd1, 32'd1 << STATUS_RESET_SEEN, "core_reset_seen after core reset");
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after core reset");
    apb_write(REG_STATUS, 32'd1 << STATUS_RESET_SEEN);
    apb_expect(REG_STATUS, 32'd0, 32'd1 << STATUS_RESET_SEEN, "core_reset_seen after clearing");
    for (int slice = 0; slice < 4; slice++)
      apb_expect(REG_CHUNK_COUNT + 12'(4 * slice), 32'd0, 32'h7F, "free chunks after core reset");
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 8);
    wait_until_idle();
    traffic.read_back(lines);
    wait_until_idle();

    // Acknowledged relocation, core reset, then a read of the line
    relocating.delete();
    foreach (lines[n])
      if (traffic.visible[lines[n]] != 0 && traffic.visible[lines[n]] < 4 && relocating.size() < 4 &&
          (relocating.size() == 0 || relocating[relocating.size()-1][4:3] != lines[n][4:3]))
        relocating.push_back(lines[n]);
    foreach (relocating[n])
      void'(traffic.write(relocating[n], 4));
    wait_until_idle();
    core_reset(RST_MIN_CYCLES);
    foreach (relocating[n])
      void'(traffic.read(relocating[n]));
    wait_until_idle();

    // Chunk reuse: fresh chunks after the reset, relocations in every slice
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 6);
    traffic.mixed(lines, 300, 40, 1'b1);
    wait_until_idle();

    // A chunk push during core reset is refused
    core_reset_start(20 * 8);
    repeat (12) @(negedge pclk);
    apb_access(1'b1, REG_CHUNK_PUSH, 32'h0FF_FFFF, rdata, slverr);
    if (!slverr)
      fail("chunk push accepted during core reset");
    while (!rst_n)
      @(negedge clk);

    // A push as soon as the core reset ends, retried while refused, lands alone
    push_chunks(0, 1);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after long core reset");
    wait_chunk_count(0, 1);
    push_chunks(0, 3);
    for (int slice = 1; slice < 4; slice++)
      push_chunks(slice, 2);
    traffic.mixed(lines, 200, 50, 1'b1);

    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // APB reset alone
  // ------------------------------------------------------------------------

  task automatic test_reset_apb();
    logic [32:0] lines [$];
    logic [32:0] relocating [$];
    logic [29:0] reloc_base;
    logic [27:0] block;
    logic [31:0] data;
    longint      first;
    int          per_slice [4];
    bit          slverr;

    reloc_base = 30'h2E20_0000;
    per_slice  = '{0, 0, 0, 0};
    bring_up(CAPACITY_RESET, reloc_base, 2);
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 8; b++) begin
        block = {20'(16'h0600 + b), 8'(32 * b + 2)};
        void'(traffic.make_block(2'(slice), block, traffic.random_codes(1, 3), $urandom_range(3)));
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end

    // APB reset in mid-traffic, then an access in its first cycle after
    traffic.mixed(lines, 600, 60, 1'b0);
    wait_accepted(200);
    apb_reset(PRESET_MIN_PCLK);
    apb_access(1'b0, REG_ID, '0, data, slverr, 1'b1);
    if (data != ID_VALUE || slverr)
      fail($sformatf("ID reads %h (pslverr %0d) in the first access after APB reset", data, slverr));
    apb_expect(REG_CTRL, 32'd0, 32'h3, "CTRL after APB reset");
    apb_expect(REG_CAPACITY, 32'(CAPACITY_RESET), 32'h0FFF_FFFF, "CAPACITY after APB reset");
    apb_expect(REG_RELOC_BASE, 32'(RELOC_BASE_RESET), 32'h3FFF_FFFF, "RELOC_BASE after APB reset");
    apb_expect(REG_STATUS, 32'd0, 32'd1 << STATUS_RESET_SEEN, "core_reset_seen after APB reset");

    // Accepted requests complete, the port stays closed
    cycles(CLOSE_GRACE);
    first = accepted_count;
    while (outstanding.size() != 0)
      @(negedge clk);
    cycles(200);
    if (accepted_count != first)
      fail("host port accepted requests with host_enable cleared");

    // A write in the first cycle after an APB reset
    apb_reset(PRESET_MIN_PCLK);
    apb_access(1'b1, REG_RELOC_BASE, 32'(reloc_base), data, slverr, 1'b1);
    if (slverr)
      fail("write in the first access after APB reset answered with pslverr");
    apb_expect(REG_RELOC_BASE, 32'(reloc_base), 32'h3FFF_FFFF,
               "RELOC_BASE written in the first access after APB reset");
    configure(CAPACITY_RESET, reloc_base);
    host_enable(1'b1);
    wait_until_idle();

    // APB reset while relocations are in flight keeps the core's base
    foreach (lines[n])
      if (traffic.visible[lines[n]] != 0 && traffic.visible[lines[n]] < 4 &&
          per_slice[lines[n][4:3]] < 6) begin
        relocating.push_back(lines[n]);
        per_slice[lines[n][4:3]]++;
      end
    first = accepted_count;
    foreach (relocating[n])
      void'(traffic.write(relocating[n], 4));
    wait_accepted(first + 4);
    apb_reset(PRESET_MIN_PCLK);
    apb_settle();

    // Writes that found no chunk wait for the pushes after the reset
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 8);
    for (int n = 0; n < 20000 && outstanding.size() != 0; n++)
      @(negedge clk);
    if (outstanding.size() != 0)
      fail("relocations did not complete after the APB reset");
    configure(CAPACITY_RESET, reloc_base);
    host_enable(1'b1);
    wait_until_idle();
    for (int slice = 0; slice < 4; slice++)
      wait_chunk_count(slice, 2 + 8 - per_slice[slice]);
    traffic.mixed(lines, 200, 50, 1'b1);
    final_checks(lines);
    scan_capture_apb();
  endtask

  // ------------------------------------------------------------------------
  // Both resets, from the start state the run was given
  // ------------------------------------------------------------------------

  task automatic test_reset_both();
    logic [32:0] lines [$];
    logic [27:0] block;

    bring_up(28'hFFF_FFFF, RELOC_BASE_RESET, 4);
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 6; b++) begin
        block = (b == 5) ? {20'hF_FFFF, 8'(8 * slice + 7)} : {20'(16'h0700 + b), 8'(32 * b + 3)};
        void'(traffic.make_block(2'(slice), block, traffic.random_codes(1, 3), $urandom_range(3)));
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end
    traffic.mixed(lines, 300, 60, 1'b1);
    wait_until_idle();

    // Together at minimum length in mid-traffic
    traffic.mixed(lines, 400, 60, 1'b0);
    wait_accepted(accepted_count + 100);
    fork
      apb_reset(PRESET_MIN_PCLK);
      core_reset(RST_MIN_CYCLES);
    join
    apb_settle();
    configure(28'hFFF_FFFF, RELOC_BASE_RESET);
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 3);
    host_enable(1'b1);
    wait_until_idle();
    traffic.read_back(lines);
    wait_until_idle();

    // APB reset first, core reset inside it
    traffic.mixed(lines, 300, 60, 1'b0);
    wait_accepted(accepted_count + 50);
    fork
      apb_reset(PRESET_MIN_PCLK + 2);
      begin
        cycles(9);
        core_reset(RST_MIN_CYCLES);
      end
    join
    apb_settle();
    configure(28'hFFF_FFFF, RELOC_BASE_RESET);
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 3);
    host_enable(1'b1);
    wait_until_idle();

    // Core reset first, APB reset as it ends
    traffic.mixed(lines, 300, 60, 1'b0);
    wait_accepted(accepted_count + 50);
    fork
      core_reset(RST_MIN_CYCLES);
      begin
        cycles(RST_MIN_CYCLES - 4);
        apb_reset(PRESET_MIN_PCLK);
      end
    join
    apb_settle();
    configure(28'hFFF_FFFF, RELOC_BASE_RESET);
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 3);
    host_enable(1'b1);
    wait_until_idle();
    traffic.mixed(lines, 200, 50, 1'b1);
    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // Resets in every cycle of a configuration transfer
  // ------------------------------------------------------------------------

  task automatic test_reset_transfer();
    logic [32:0] probe_inside;
    logic [32:0] probe_between;
    logic [27:0] capacity;
    real         start_time;
    int          span;
    int          checks;
    int          completions;

    bring_up(28'h300, RELOC_BASE_RESET, 0);
    void'(traffic.make_block(2'd1, 28'h010, 32'h1111_1111, 0));
    void'(traffic.make_block(2'd1, 28'h280, 32'h1111_1111, 0));
    probe_inside  = host_address(2'd1, 28'h010, 3'd0);
    probe_between = host_address(2'd1, 28'h280, 3'd0);
    host_enable(1'b0);
    cycles(CLOSE_GRACE);

    // Length of one transfer
    apb_write(REG_CAPACITY, 32'h200);
    start_time = apb_complete_time;
    wait_status(STATUS_DELIVERED, 1'b1, 100, "transfer length");
    span = int'((apb_complete_time - start_time) / period_ns);
    figure("config_transfer_cycles", real'(span));
    if (span > 120)
      span = 120;
    ref_model.capacity = 28'h200;

    // Core reset and APB reset in each pclk cycle of the transfer, both
    // together in every second one. The core reset steps by seven clk
    // cycles, so that it also meets every phase of clk against pclk.
    checks = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span + 8; offset += (kind == 0) ? 7 : (kind == 1) ? 8 : 16) begin
        phase = $sformatf("reset kind %0d at offset %0d", kind, offset);
        capacity = (checks % 2 == 0) ? 28'h300 : 28'h200;
        checks++;
        completions = apb_completions;
        fork
          apb_write(REG_CAPACITY, 32'(capacity));
          begin
            wait (apb_completions > completions);
            cycles(offset);
            case (kind)
              0: core_reset(RST_MIN_CYCLES);
              1: apb_reset(PRESET_MIN_PCLK);
              default: fork
                core_reset(RST_MIN_CYCLES);
                apb_reset(PRESET_MIN_PCLK);
              join
            endcase
          end
        join
        while (!rst_n || !presetn)
          @(negedge clk);
        if (kind != 0) begin
          apb_settle();
          apb_write(REG_CAPACITY, 32'(capacity));
          apb_write(REG_RELOC_BASE, 32'(RELOC_BASE_RESET));
        end
        wait_status(STATUS_DELIVERED, 1'b1, 200, "delivery after the reset");
        ref_model.capacity = capacity;
        host_enable(1'b1);
        void'(traffic.read(probe_inside));
        void'(traffic.read(probe_between));
        wait_until_idle(2000);
        host_enable(1'b0);
        cycles(16);
      end
    end
    phase = "";
    $display("bench: %0d resets across configuration transfers", checks);
    host_enable(1'b1);
    void'(traffic.read(probe_inside));
    wait_until_idle();
    check_storage(test_name);
  endtask

  // ------------------------------------------------------------------------
  // Relocation
  // ------------------------------------------------------------------------

  task automatic test_relocation();
    logic [32:0] lines [$];
    logic [32:0] others [$];
    logic [32:0] target;
    logic [31:0] data;
    logic [27:0] block;
    logic [27:0] pushed [3];
    logic [127:0] pointer;
    cmc_block    stored;
    cmc_block    fifo_block;
    int          serial;
    int          later;
    logic [27:0] carry_chunks [10] = '{28'h879_579F, 28'h98E_BC79, 28'hC03_FF6F, 28'h134_7F8D, 28'h7C6_4FF8,
                                       28'h51D_F3B2, 28'h187_13D3, 28'h371_1FCD, 28'h181_3FED, 28'h86A_E939};

    // The base and the chunks of slice 0 below carry through every group
    // of the pointer adder at least once.
    bring_up(CAPACITY_RESET, 30'h20A2_8089, 0);
    stored = traffic.make_block(2'd0, 28'h0008_010, 32'h4321_4321, 2);
    traffic.add_lines(lines, 2'd0, 28'h0008_010, 8'hFF);
    for (int slice = 1; slice < 4; slice++) begin
      void'(traffic.make_block(2'(slice), 28'h0008_011, 32'h1212_1212, 1));
      traffic.add_lines(lines, 2'(slice), 28'h0008_011, 8'hFF);
    end

    // Empty free-chunk buffer: the write waits, other lines go on
    target = host_address(2'd0, 28'h0008_010, 3'd0);
    serial = traffic.write(target, 4);
    later  = traffic.read(target);
    for (int i = 1; i < 8; i++)
      void'(traffic.read(host_address(2'd0, 28'h0008_010, 3'(i))));
    void'(traffic.write(host_address(2'd0, 28'h0008_010, 3'd3), 3));
    cycles(300);
    if (completed.exists(serial) || completed.exists(later))
      fail("outgrowing write or the read behind it completed with no free chunk");
    if (outstanding.size() != 2)
      fail($sformatf("%0d requests outstanding behind an empty free-chunk buffer, expected 2", outstanding.size()));
    apb_read(REG_STATUS, data);
    if (!data[STATUS_WAIT] || !data[STATUS_EMPTY])
      fail($sformatf("STATUS %h lacks chunk_wait and chunk_empty of slice 0", data));
    apb_expect(REG_CHUNK_COUNT, 32'd0, 32'h7F, "CHUNK_COUNT of empty slice 0");

    // Refill, the write completes, the read returns it through the pointer
    push_chunks(0, 1);
    wait_done(serial);
    wait_done(later);
    apb_read(REG_STATUS, data);
    if (data[STATUS_WAIT])
      fail("chunk_wait still set after the relocation");

    // Write to the relocated line, then read it
    void'(traffic.write(target, 2));
    void'(traffic.read(target));
    void'(traffic.write(target, 1));
    void'(traffic.read(target));
    wait_until_idle();

    // Chunks leave in push order
    pushed[0] = traffic.next_chunk[1];
    pushed[1] = traffic.next_chunk[1] + 1;
    pushed[2] = traffic.next_chunk[1] + 2;
    push_chunks(1, 3);
    wait_chunk_count(1, 3);
    fifo_block = ref_model.find(host_address(2'd1, 28'h0008_011, 3'd0));
    for (int i = 0; i < 3; i++) begin
      serial = traffic.write(host_address(2'd1, 28'h0008_011, 3'(2 * i)), 4);
      wait_done(serial);
      pointer = subchannel(1).peek_sector(fifo_block.slot_start(2 * i));
      if (pointer[27:0] != pushed[i])
        fail($sformatf("relocation %0d took chunk %h, expected %h", i, pointer[27:0], pushed[i]));
    end

    // Read straight after an outgrowing write to the same line
    push_chunks(2, 2);
    void'(traffic.write(host_address(2'd2, 28'h0008_011, 3'd0), 4));
    void'(traffic.read(host_address(2'd2, 28'h0008_011, 3'd0)));
    void'(traffic.write(host_address(2'd2, 28'h0008_011, 3'd2), 3));
    void'(traffic.write(host_address(2'd2, 28'h0008_011, 3'd2), 1));
    void'(traffic.read(host_address(2'd2, 28'h0008_011, 3'd2)));
    wait_until_idle();

    // Outgrowing write waits while its set fills and pseudo-LRU reaches its way
    block  = {20'h0_9000, 8'h40};
    void'(traffic.make_block(2'd3, block, 32'h2222_2221, 0));
    traffic.add_lines(lines, 2'd3, block, 8'hFF);
    others.delete();
    for (int b = 1; b <= 6; b++) begin
      void'(traffic.make_block(2'd3, {20'(20'h0_9000 + b), 8'h40}, traffic.random_codes(1, 4), $urandom_range(3)));
      traffic.add_lines(others, 2'd3, {20'(20'h0_9000 + b), 8'h40}, 8'hFF);
    end
    void'(traffic.read(host_address(2'd3, block, 3'd1)));
    wait_until_idle();
    serial = traffic.write(host_address(2'd3, block, 3'd0), 4);
    cycles(100);
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < 6; b++)
        void'(traffic.read(others[8 * b + round]));
      cycles(200);
    end
    for (int i = 1; i < 8; i++)
      void'(traffic.read(host_address(2'd3, block, 3'(i))));
    cycles(100);
    if (completed.exists(serial))
      fail("outgrowing write in the busy set completed with no free chunk");
    push_chunks(3, 1);
    wait_done(serial);
    void'(traffic.read(host_address(2'd3, block, 3'd0)));
    foreach (others[n])
      void'(traffic.read(others[n]));
    foreach (others[n])
      lines.push_back(others[n]);
    wait_until_idle();

    // Two relocations in one block, back to back, keep both flags
    push_chunks(1, 2);
    void'(traffic.write(host_address(2'd1, 28'h0008_011, 3'd1), 3));
    void'(traffic.write(host_address(2'd1, 28'h0008_011, 3'd3), 4));
    wait_until_idle();
    check_storage("two relocations in one block");

    // Relocations to chunks whose pointers carry far
    for (int b = 0; b < 2; b++) begin
      void'(traffic.make_block(2'd0, 28'h0008_020 + 28'(b), 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'd0, 28'h0008_020 + 28'(b), 8'hFF);
    end
    foreach (carry_chunks[n])
      push_chunk(0, carry_chunks[n]);
    foreach (carry_chunks[n])
      void'(traffic.write(host_address(2'd0, 28'h0008_020 + 28'(n / 8), 3'(n % 8)), 4));
    wait_until_idle();
    check_storage("relocations with long pointer carries");

    // Relocations in every slice at once
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 8);
    traffic.mixed(lines, 600, 40, 1'b1);
    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // Error responses
  // ------------------------------------------------------------------------

  task automatic test_errors();
    logic [32:0] lines [$];
    logic [31:0] data;
    logic [31:0] rdata;
    bit          slverr;
    int          commands;
    logic [27:0] block;
    logic [31:0] codes;
    logic [3:0]  bad_codes [8] = '{4'h0, 4'h5, 4'h6, 4'h0, 4'h7, 4'h8, 4'h0, 4'hD};
    int          count0_before;
    int          count1_before;
    int          count0_after;
    int          count1_after;
    bit          idle;
    bit          first_refused;
    bit          second_refused;
    int          refused_rounds;
    bit          second_taken;

    bring_up(CAPACITY_RESET, RELOC_BASE_RESET, 2);
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    void'(traffic.make_block(2'd0, 28'h00A_000, 32'h1111_0121, 1));
    void'(traffic.make_block(2'd1, 28'h00A_001, 32'h1111_1115, 0));
    void'(traffic.make_block(2'd2, 28'h00A_002, 32'h1111_1171, 2));
    void'(traffic.make_block(2'd3, 28'h00A_003, 32'h1111_8211, 3));
    void'(traffic.make_block(2'd0, 28'hB7F_FFFF, 32'h3333_3333, 1));
    void'(traffic.make_block(2'd1, 28'h00A_004, 32'h2222_2222, 0));
    traffic.add_lines(lines, 2'd0, 28'h00A_000, 8'hFF);
    traffic.add_lines(lines, 2'd1, 28'h00A_001, 8'hFF);

    // One bad size code at each line position of a slice 0 entry
    for (int k = 0; k < 8; k++) begin
      block = 28'h00A_010 + 28'(k);
      codes = 32'h1111_1111;
      codes[4*k +: 4] = bad_codes[k];
      void'(traffic.make_block(2'd0, block, codes, 0));
      traffic.add_lines(lines, 2'd0, block, 8'hFF);
    end
    traffic.add_lines(lines, 2'd2, 28'h00A_002, 8'hFF);
    traffic.add_lines(lines, 2'd3, 28'h00A_003, 8'hFF);
    traffic.add_lines(lines, 2'd0, 28'hB7F_FFFF, 8'hFF);
    traffic.add_lines(lines, 2'd1, 28'h00A_004, 8'hFF);

    // Reserved opcodes and capacity errors touch no DRAM
    commands = commands_total();
    for (int n = 0; n < 16; n++) begin
      void'(traffic.raw(2'(2 + n % 2), lines[$urandom_range(lines.size() - 1)], $urandom_range(4, 1)));
      void'(traffic.raw(2'(2 + n % 2), host_address(2'(n), 28'hFFF_FFF0 + 28'(n), 3'(n)), 4));
      void'(traffic.raw(2'(n % 2), host_address(2'(n), 28'hB80_0000 + 28'(n * 1000), 3'(n)), $urandom_range(4, 1)));
      void'(traffic.raw(2'(n % 2), host_address(2'(n), 28'hFFF_FFFF, 3'(n)), 2));
    end
    wait_until_idle();
    if (commands_total() != commands)
      fail($sformatf("%0d DRAM commands for requests that must error", commands_total() - commands));

    // Invalid size codes, reads and writes, on every line
    for (int round = 0; round < 2; round++)
      foreach (lines[n])
        void'(traffic.raw(2'(round), lines[n], 1));
    wait_until_idle();

    // A block with no entry in DRAM reads as codes of zero
    void'(traffic.read(host_address(2'd2, 28'h00B_000, 3'd5)));
    wait_until_idle();

    // Errors mixed into full-rate traffic
    for (int n = 0; n < 400; n++) begin
      case ($urandom_range(5))
        0: void'(traffic.raw(2'($urandom_range(3, 2)), lines[$urandom_range(lines.size() - 1)], 1));
        1: void'(traffic.raw(2'($urandom_range(1)), host_address(2'($urandom()), 28'hC00_0000, 3'd0), 4));
        default: void'(traffic.raw(2'($urandom_range(1)), lines[$urandom_range(lines.size() - 1)], 1));
      endcase
    end
    wait_until_idle();

    // Capacity set low
    block = 28'h0FF;
    void'(traffic.make_block(2'd2, block, 32'h1111_1111, 0));
    void'(traffic.make_block(2'd2, 28'h100, 32'h1111_1111, 0));
    reconfigure(28'h100, RELOC_BASE_RESET);
    void'(traffic.read(host_address(2'd2, block, 3'd0)));
    void'(traffic.read(host_address(2'd2, 28'h100, 3'd0)));
    void'(traffic.raw(OP_WRITE, host_address(2'd2, 28'h100, 3'd1), 1));
    void'(traffic.raw(2'd3, host_address(2'd2, 28'h100, 3'd1), 1));
    wait_until_idle();
    reconfigure(CAPACITY_RESET, RELOC_BASE_RESET);

    // A push into a full free-chunk buffer is dropped
    push_chunks(3, 62);
    wait_chunk_count(3, 64);
    for (int tries = 0; tries < 100; tries++) begin
      apb_access(1'b1, REG_CHUNK_PUSH + 12'hC, 32'h0FF_FFF0, rdata, slverr);
      if (!slverr)
        break;
    end
    wait_chunk_count(3, 64);
    for (int i = 0; i < 3; i++)
      void'(traffic.write(host_address(2'd3, 28'h00A_003, 3'(i)), 4));
    wait_until_idle();
    wait_chunk_count(3, 61);

    // A push refused with pslverr adds no chunk, wherever it falls in the
    // crossing of the completed push before it. Each round writes a push to
    // slice 0, then a push to slice 1 after 0, 1, 2 ... idle pclk cycles,
    // until one is taken; the setup phase of the second push still finds
    // the first write's write_ok. CHUNK_COUNT 0 must grow by one, and
    // CHUNK_COUNT 1 by one only if the second push was answered without
    // pslverr. The case fails if no second push is refused, or none is
    // taken in 40 rounds.
    refused_rounds = 0;
    second_taken   = 1'b0;
    for (int gap = 0; gap < 40; gap++) begin
      wait_push_idle("ahead of the push pair", idle);
      if (!idle)
        break;
      read_chunk_count(0, count0_before);
      read_chunk_count(1, count1_before);
      apb_access(1'b1, REG_CHUNK_PUSH, 32'(traffic.next_chunk[0]), rdata, first_refused);
      if (first_refused) begin
        fail("chunk push to slice 0 refused with push_busy clear");
        break;
      end
      note_push(0, traffic.next_chunk[0]);
      traffic.next_chunk[0]++;
      repeat (gap) @(negedge pclk);
      apb_access(1'b1, REG_CHUNK_PUSH + 12'h4, 32'(traffic.next_chunk[1]), rdata, second_refused, 1'b1);
      if (!second_refused)
        note_push(1, traffic.next_chunk[1]);
      traffic.next_chunk[1]++;
      wait_push_idle($sformatf("push pair %0d idle cycles apart", gap), idle);
      if (!idle)
        break;
      read_chunk_count(0, count0_after);
      read_chunk_count(1, count1_after);
      if (count0_after != count0_before + 1 || count1_after != count1_before + (second_refused ? 0 : 1))
        fail($sformatf("push pair %0d idle cycles apart, second pslverr %0d: CHUNK_COUNT 0 went from %0d to %0d, %s",
                       gap, second_refused, count0_before, count0_after,
                       $sformatf("CHUNK_COUNT 1 from %0d to %0d", count1_before, count1_after)));
      if (!second_refused) begin
        second_taken = 1'b1;
        break;
      end
      refused_rounds++;
    end
    if (refused_rounds == 0)
      fail("no push pair had its second push refused");
    if (!second_taken)
      fail($sformatf("no push pair had its second push taken, %0d refused", refused_rounds));
    $display("bench: push pairs: the second push refused at %0d gaps", refused_rounds);

    // Unmapped APB addresses
    apb_access(1'b0, 12'h0F0, '0, rdata, slverr);
    if (!slverr || rdata != 32'd0)
      fail($sformatf("unmapped APB read gave %h, pslverr %0d", rdata, slverr));
    apb_access(1'b1, 12'h7FC, 32'hFFFF_FFFF, rdata, slverr);
    if (!slverr)
      fail("unmapped APB write gave no pslverr");
    apb_read(REG_CTRL, data);
    if (data[0] != 1'b1 || data[1] != 1'b0)
      fail($sformatf("CTRL reads %h", data));

    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // Back-pressure on every port
  // ------------------------------------------------------------------------

  task automatic test_backpressure();
    logic [32:0] lines [$];
    logic [32:0] dense [$];
    logic [32:0] evicting [$];
    logic [27:0] block;
    logic [31:0] data;

    bring_up(CAPACITY_RESET, RELOC_BASE_RESET, 8);
    for (int slice = 0; slice < 4; slice++) begin
      for (int b = 0; b < 8; b++) begin
        block = {20'(16'h0B00 + b), 8'(32 * b + 6)};
        void'(traffic.make_block(2'(slice), block, traffic.random_codes(1, 4), $urandom_range(3)));
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end
      for (int b = 0; b < 6; b++) begin
        block = {20'(16'h0D00 + b), 8'h55};
        void'(traffic.make_block(2'(slice), block, traffic.random_codes(1, 3), $urandom_range(3)));
        if (b < 2)
          traffic.add_lines(dense, 2'(slice), block, 8'hFF);
        else
          traffic.add_lines(evicting, 2'(slice), block, 8'h01);
      end
    end

    // Random stalls on all three DRAM channels and on host_rsp_ready
    set_stalls(35, 24);
    rsp_ready_pct = 50;
    traffic.mixed(lines, 600, 60, 1'b1);

    // APB traffic meanwhile: pushes back to back and status reads
    while (traffic.queue.size() > 100) begin
      push_chunks($urandom_range(3), 1);
      apb_read(REG_STATUS, data);
      apb_read(REG_CHUNK_COUNT + 12'(4 * $urandom_range(3)), data);
    end
    wait_until_idle(60000);

    // Few lines in one set, so that same-line, same-block and same-set
    // requests meet all the time while other blocks of the set evict, with
    // long stalls of the response port
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 8);
    set_stalls(20, 10);
    for (int round = 0; round < 4; round++) begin
      traffic.mixed(dense, 150, 50, 1'b1);
      traffic.read_back(evicting);
      rsp_ready_pct = 0;
      cycles(150);
      rsp_ready_pct = 70;
      cycles(100);
    end
    wait_until_idle(60000);
    figure("apb_push_retries", real'(push_retries));
    set_stalls(0, 0);
    rsp_ready_pct = 100;
    foreach (dense[n])
      lines.push_back(dense[n]);
    foreach (evicting[n])
      lines.push_back(evicting[n]);
    write_data_backpressure(lines);
    credit_rounds(lines);
    write_answer_in_read_stream(lines);
    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // Directed cases of the design review
  // ------------------------------------------------------------------------

  task automatic test_review_cases();
    logic [32:0] lines [$];
    logic [32:0] address;
    logic [27:0] block;
    int          fills_before;
    int          serial;
    real         start_time;
    longint      latency;

    bring_up(28'hFFF_FFFF, 30'h2E30_0000, 4);

    // B2 runs first, because a lost relocated flag makes the later cases
    // relocate lines again until the chunks run out
    review_two_relocations(lines);

    // R1: back-to-back reads of two lines of an uncached block
    phase = "R1";
    block = 28'h0C0_010;
    void'(traffic.make_block(2'd0, block, 32'h1234_1234, 1));
    traffic.add_lines(lines, 2'd0, block, 8'hFF);
    fills_before = subchannel(0).reads_of(meta_burst(block));
    void'(traffic.read(host_address(2'd0, block, 3'd0)));
    void'(traffic.read(host_address(2'd0, block, 3'd1)));
    wait_until_idle();
    if (subchannel(0).reads_of(meta_burst(block)) - fills_before != 1)
      fail($sformatf("R1: %0d metadata fills for one block",
                     subchannel(0).reads_of(meta_burst(block)) - fills_before));

    // R1: read right behind an outgrowing write, block uncached
    phase = "R1";
    block = 28'h0C0_011;
    void'(traffic.make_block(2'd1, block, 32'h1111_1111, 0));
    traffic.add_lines(lines, 2'd1, block, 8'hFF);
    void'(traffic.write(host_address(2'd1, block, 3'd4), 4));
    void'(traffic.read(host_address(2'd1, block, 3'd4)));
    void'(traffic.read(host_address(2'd1, block, 3'd5)));
    wait_until_idle();

    // R2: write, write, read on one line across its relocation
    phase = "R2";
    block = 28'h0C0_012;
    void'(traffic.make_block(2'd2, block, 32'h2222_2222, 3));
    traffic.add_lines(lines, 2'd2, block, 8'hFF);
    void'(traffic.read(host_address(2'd2, block, 3'd7)));
    wait_until_idle();
    void'(traffic.write(host_address(2'd2, block, 3'd2), 4));
    void'(traffic.write(host_address(2'd2, block, 3'd2), 1));
    void'(traffic.read(host_address(2'd2, block, 3'd2)));
    void'(traffic.write(host_address(2'd2, block, 3'd3), 3));
    void'(traffic.write(host_address(2'd2, block, 3'd3), 2));
    void'(traffic.write(host_address(2'd2, block, 3'd3), 4));
    void'(traffic.read(host_address(2'd2, block, 3'd3)));
    wait_until_idle();

    // R2: a fill with arrivals every cycle
    phase = "R2";
    block = 28'h0C0_013;
    void'(traffic.make_block(2'd3, block, 32'h3142_3142, 2));
    traffic.add_lines(lines, 2'd3, block, 8'hFF);
    for (int i = 0; i < 8; i++) begin
      if (i % 3 == 0)
        void'(traffic.write(host_address(2'd3, block, 3'(i)), 1));
      void'(traffic.read(host_address(2'd3, block, 3'(i))));
    end
    wait_until_idle();

    // R3: four-sector reads from all slices, host_rsp_ready toggling
    phase = "R3";
    for (int slice = 0; slice < 4; slice++) begin
      block = {20'h0_0C1, 8'(slice)};
      void'(traffic.make_block(2'(slice), block, 32'h4444_4444, slice));
      traffic.add_lines(lines, 2'(slice), block, 8'hFF);
    end
    rsp_ready_pct = 50;
    for (int n = 0; n < 120; n++)
      void'(traffic.read(host_address(2'(n % 4), {20'h0_0C1, 8'(n % 4)}, 3'($urandom_range(7)))));
    wait_until_idle();
    rsp_ready_pct = 100;

    // R4: rvalid stalls and long read latency
    phase = "R4";
    for (int port = 0; port < 4; port++) begin
      dram_stall[port]   = 8'd50;
      dram_latency[port] = 8'd30;
    end
    for (int n = 0; n < 120; n++)
      void'(traffic.read(lines[$urandom_range(lines.size() - 1)]));
    wait_until_idle();
    set_stalls(0, 0);

    // R5: same-block full-line write stream, then read back
    phase = "R5";
    for (int n = 0; n < 64; n++)
      void'(traffic.write(host_address(2'd1, {20'h0_0C1, 8'd1}, 3'(n % 8)), 4));
    wait_until_idle();

    // Hit latency: host accept to DRAM command, idle design
    address    = host_address(2'd0, {20'h0_0C1, 8'd0}, 3'd5);
    void'(traffic.read(address));
    wait_until_idle();
    serial     = traffic.read(address);
    wait_done(serial);
    latency    = longint'((subchannel(0).last_command_time - accept_time[serial]) / period_ns) - 1;
    figure("hit_command_edges", real'(latency));
    if (latency > 10)
      fail($sformatf("hit to DRAM command took %0d edges, more than 10", latency));

    // R6: core reset with DRAM reads and writes outstanding
    phase = "R6";
    traffic.mixed(lines, 300, 50, 1'b1);
    wait_accepted(accepted_count + 60);
    for (int n = 0; n < 2000; n++) begin
      if (queued_total() != 0)
        break;
      @(negedge clk);
    end
    core_reset(RST_MIN_CYCLES);
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 4);
    traffic.read_back(lines);
    wait_until_idle();

    // R8: core reset alone keeps capacity and relocation base
    phase = "R8";
    reconfigure(28'h0D0_0000, 30'h2E30_0000);
    for (int slice = 0; slice < 4; slice++) begin
      block = {20'h0_0C2, 8'(slice)};
      void'(traffic.make_block(2'(slice), block, 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'(slice), block, 8'hFF);
    end
    traffic.mixed(lines, 200, 50, 1'b0);
    wait_accepted(accepted_count + 50);
    core_reset(RST_MIN_CYCLES);
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 4);
    wait_until_idle();
    for (int slice = 0; slice < 4; slice++) begin
      block = {20'h0_0C2, 8'(slice)};
      for (int i = 0; i < 8; i += 2)
        void'(traffic.write(host_address(2'(slice), block, 3'(i)), 3));
      void'(traffic.raw(OP_READ, host_address(2'(slice), 28'h0D0_0000, 3'd0), 1));
    end
    wait_until_idle();
    check_storage("R8");

    // R7: MBIST stopped with ones in the tag macros, left by a core reset
    phase = "R7";
    reconfigure(28'hFFF_FFFF, 30'h2E30_0000);
    block = {20'hF_FFFF, 8'hF0};
    void'(traffic.make_block(2'd2, block, 32'h1234_4321, 1));
    traffic.add_lines(lines, 2'd2, block, 8'hFF);
    wait_until_idle();
    set_mbist_mode(1'b1);
    cycles(CLOSE_GRACE);
    apb_write(REG_CTRL, 32'h3);
    start_time = apb_complete_time;
    while ($realtime - start_time < period_ns * 1000.0)
      @(negedge clk);
    set_mbist_mode(1'b0);
    core_reset(RST_MIN_CYCLES);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after MBIST stopped");
    for (int i = 0; i < 8; i++)
      void'(traffic.read(host_address(2'd2, block, 3'(i))));
    wait_until_idle();

    review_slot_cases(lines);
    review_relocated_demand(lines);
    review_bank_straddle(lines);
    review_fill_after_relocation(lines);
    review_push_core_reset();
    review_apb_resets();
    review_wide_pointers(lines);
    phase = "";
    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // Findings on the changed architecture
  // ------------------------------------------------------------------------

  function automatic void clear_knobs();
    for (int port = 0; port < 4; port++) begin
      dram_stall[port]         = '0;
      dram_latency[port]       = '0;
      dram_hold[port]          = 1'b0;
      dram_hold_commands[port] = 1'b0;
      dram_slow_extra[port]    = '0;
      dram_wready_low[port]    = '0;
      dram_wready_random[port] = 1'b0;
    end
  endfunction

  // A case that hangs the design is reported, and a core reset clears it so
  // that the cases after it still run
  task automatic settle_case(int limit);
    wait_until_idle(limit);
    if (outstanding.size() == 0 && traffic.queue.size() == 0 && !offer_active)
      return;
    $display("bench: %s: design hung, cleared by a core reset", phase);
    traffic.queue.delete();
    offer_active = 1'b0;
    clear_knobs();
    core_reset(RST_MIN_CYCLES);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after the hang");
  endtask

  // Bookkeeping of a push that the design took
  function automatic void note_push(int slice, logic [27:0] chunk);
    traffic.chunk_known[{2'(slice), chunk}] = 1'b1;
    subchannel(slice).writable[ref_model.reloc_base + 30'(chunk)] = 1'b1;
    traffic.reloc_budget[slice]++;
  endfunction

  function automatic int open_count(ref int serials [$]);
    int count;
    count = 0;
    foreach (serials[k])
      if (!completed.exists(serials[k]))
        count++;
    return count;
  endfunction

  // CHUNK_COUNT lags the core side by a few pclk cycles
  task automatic read_chunk_count(int slice, output int count);
    logic [31:0] data;
    repeat (8) @(negedge pclk);
    apb_read(REG_CHUNK_COUNT + 12'(4 * slice), data);
    count = int'(data[6:0]);
  endtask

  task automatic wait_push_idle(string what, output bit idle);
    logic [31:0] data;
    idle = 1'b0;
    for (int n = 0; n < 40 && !idle; n++) begin
      apb_read(REG_STATUS, data);
      idle = !data[STATUS_PUSH_BUSY];
    end
    if (!idle)
      fail($sformatf("STATUS.push_busy stays 1 (%s)", what));
  endtask

  // Response rate with every queue full, one two-beat response in three as
  // in the stated mix, every line a hit in one burst. The queues are filled
  // with host_rsp_ready low, so that the slots alone set the rate. A
  // trickle slice gets one request in 16 and drains between them.
  task automatic slot_bound_window(ref logic [32:0] one_beat [4][$], ref logic [32:0] two_beat [4][$],
                                   input int trickle, output real pct);
    longint start_cycle;
    longint start_responses;
    int     slice;

    rsp_ready_pct = 0;
    for (int n = 0; n < 1200; n++) begin
      if (trickle < 0)
        slice = n % 4;
      else if (n % 16 == 15)
        slice = trickle;
      else
        slice = (trickle + 1 + n % 3) % 4;
      if ($urandom_range(2) == 0)
        void'(traffic.read(two_beat[slice][(n / 4) % 16]));
      else
        void'(traffic.read(one_beat[slice][(n / 4) % 16]));
    end
    cycles(200);
    rsp_ready_pct = 100;
    cycles(100);
    start_cycle     = core_cycle;
    start_responses = response_count;
    cycles(500);
    pct = 100.0 * real'(response_count - start_responses) / real'(core_cycle - start_cycle);
    if (traffic.queue.size() == 0)
      fail("the host queue ran dry inside the window");
    wait_until_idle();
  endtask

  // A1 and A3: response slots under a response-bound stream
  task automatic review_slot_cases(ref logic [32:0] lines [$]);
    logic [32:0] one_beat [4][$];
    logic [32:0] two_beat [4][$];
    logic [27:0] block;
    real         pct;

    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 2; b++) begin
        block = {20'(20'h0_0C60 + b), 8'(8'h60 + 2 * slice)};
        void'(traffic.make_block(2'(slice), block, 32'h2222_2222, 0));
        traffic.add_lines(one_beat[slice], 2'(slice), block, 8'hFF);
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
        block = {20'(20'h0_0C60 + b), 8'(8'h61 + 2 * slice)};
        void'(traffic.make_block(2'(slice), block, 32'h4444_4444, 0));
        traffic.add_lines(two_beat[slice], 2'(slice), block, 8'hFF);
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end
    for (int slice = 0; slice < 4; slice++) begin
      foreach (one_beat[slice][n]) void'(traffic.read(one_beat[slice][n]));
      foreach (two_beat[slice][n]) void'(traffic.read(two_beat[slice][n]));
    end
    wait_until_idle();

    // A1: all four slices busy
    phase = "A1";
    slot_bound_window(one_beat, two_beat, -1, pct);
    figure("slot_bound_response_pct", pct);
    if (pct < 95.0)
      fail($sformatf("%0.1f responses in 100 cycles with the mix's response beats, 95 needed", pct));

    // A3: slice 3 drains after every request, so a spare grant would keep
    // one slot from the three busy slices
    phase = "A3";
    slot_bound_window(one_beat, two_beat, 3, pct);
    figure("slot_bound_trickle_response_pct", pct);
    if (pct < 95.0)
      fail($sformatf("%0.1f responses in 100 cycles with slice 3 draining between requests, 95 needed", pct));
  endtask

  // A2: relocated reads whose chunk reads are slow have no data in their
  // slices, so they hold no response slot. The ports beside them must keep
  // the read backlog rate that they reach alone or as a pair. Full lines in
  // one burst are the case that sizes the slots, so a pair of them loses
  // rate to any slot held empty.
  task automatic review_relocated_demand(ref logic [32:0] lines [$]);
    // Cycles from the release of the held commands to full rate
    localparam int SETTLE = 40;

    logic [32:0] relocated [$];
    logic [32:0] full [$];
    logic [27:0] block;
    bit   [3:0]  slow;
    int          ports [$];
    int          waiting [$];
    int          commands_before [4];
    int          beats_before [4];
    int          port;
    int          beats;
    int          quiet;
    bit          issued;
    longint      last_seen;
    real         pct;
    real         lowest;

    phase = "A2";

    // Relocated lines in slices 0 to 2 and full lines in one burst in all
    // four, 8 and 48 a slice in slice order
    for (int slice = 0; slice < 4; slice++) begin
      if (slice < 3) begin
        block = {20'h0_0C70, 8'(8'h70 + slice)};
        void'(traffic.make_block(2'(slice), block, 32'hAAAA_AAAA, 0));
        traffic.add_lines(relocated, 2'(slice), block, 8'hFF);
        void'(traffic.read(host_address(2'(slice), block, 3'd7)));
      end
      for (int b = 0; b < 6; b++) begin
        block = {20'(20'h0_0C71 + b), 8'(8'h74 + b)};
        void'(traffic.make_block(2'(slice), block, 32'h4444_4444, 0));
        traffic.add_lines(full, 2'(slice), block, 8'hFF);
        void'(traffic.read(host_address(2'(slice), block, 3'd0)));
      end
    end
    foreach (relocated[n]) lines.push_back(relocated[n]);
    foreach (full[n]) lines.push_back(full[n]);
    wait_until_idle();

    // Two slow ports beside a pair, then three beside one port alone
    lowest = 1000.0;
    for (int round = 0; round < 2; round++) begin
      slow = (round == 0) ? 4'b0011 : 4'b0111;
      ports.delete();
      for (int p = 0; p < 4; p++)
        if (!slow[p])
          ports.push_back(p);

      // Chunk reads on the slow ports return 600 cycles late
      for (int p = 0; p < 4; p++) begin
        dram_slow_low[p]   = ref_model.reloc_base;
        dram_slow_high[p]  = ref_model.reloc_base + 30'h0FFF_FFFF;
        dram_slow_extra[p] = slow[p] ? 16'd600 : 16'd0;
        commands_before[p] = subchannel(p).read_commands;
      end
      waiting.delete();
      for (int i = 0; i < 3; i++)
        for (int p = 0; p < 3; p++)
          if (slow[p])
            waiting.push_back(traffic.read(relocated[8 * p + i]));

      // Each relocated read has sent its pointer read and its chunk read
      issued = 1'b0;
      for (int n = 0; n < 300 && !issued; n++) begin
        @(negedge clk);
        issued = 1'b1;
        for (int p = 0; p < 3; p++)
          if (slow[p] && subchannel(p).read_commands - commands_before[p] < 6)
            issued = 1'b0;
      end
      if (!issued)
        fail("relocated reads did not send their chunk reads within 300 cycles");

      // The other ports hold their commands until the host stops taking
      // requests, so that their queues are full when the window opens
      foreach (ports[k])
        dram_hold_commands[ports[k]] = 1'b1;
      for (int n = 0; n < 160 * ports.size(); n++) begin
        port = ports[n % ports.size()];
        void'(traffic.read(full[48 * port + (n / ports.size()) % 48]));
      end
      last_seen = accepted_count;
      quiet     = 0;
      while (quiet < 16) begin
        @(negedge clk);
        quiet     = (accepted_count == last_seen) ? quiet + 1 : 0;
        last_seen = accepted_count;
      end
      foreach (ports[k])
        dram_hold_commands[ports[k]] = 1'b0;
      cycles(SETTLE);

      // Read beats of each port in the window, every relocated read waiting
      foreach (ports[k])
        beats_before[ports[k]] = subchannel(ports[k]).read_beats;
      cycles(BACKLOG_CYCLES);
      if (traffic.queue.size() == 0)
        fail("the host queue ran dry inside the window");
      if (open_count(waiting) != waiting.size())
        fail($sformatf("%0d relocated reads were answered inside the window, so they did not wait beside it",
                       waiting.size() - open_count(waiting)));
      foreach (ports[k]) begin
        beats = subchannel(ports[k]).read_beats - beats_before[ports[k]];
        pct   = 100.0 * real'(beats) / real'(BACKLOG_CYCLES);
        $display("bench: A2: port %0d beside %0d relocated reads waiting for their chunks: %0d beats in %0d cycles, %0.1f%% of slots",
                 ports[k], waiting.size(), beats, BACKLOG_CYCLES, pct);
        if (pct < lowest)
          lowest = pct;
        if (pct < 95.0)
          fail($sformatf("a read backlog of full lines moved a burst in %0.1f%% of slots on port %0d beside relocated reads waiting for their chunks, the specification asks 95%%",
                         pct, ports[k]));
      end
      wait_until_idle();
    end
    figure("dram_burst_beside_slow_chunks_pct", lowest);
    settle_case(2500);
    clear_knobs();
  endtask

  // A4: two-beat reads whose second burst is in the next bank, with many
  // reads of the first bank queued around them
  task automatic review_bank_straddle(ref logic [32:0] lines [$]);
    logic [32:0] straddle [$];
    logic [32:0] same_bank [$];
    logic [27:0] block;
    cmc_subchannel port;

    phase = "A4";
    block = {20'h0_0C80, 8'h80};
    void'(traffic.make_block_at(2'd0, block, 32'h4444_4444, {30'h0020_001F, 2'd2}));
    traffic.add_lines(straddle, 2'd0, block, 8'h01);
    block = {20'h0_0C80, 8'h81};
    void'(traffic.make_block_at(2'd0, block, 32'h4444_4444, {30'h0020_0C1F, 2'd1}));
    traffic.add_lines(straddle, 2'd0, block, 8'h01);
    for (int b = 0; b < 2; b++) begin
      block = {20'h0_0C80, 8'(8'h82 + b)};
      void'(traffic.make_block_at(2'd0, block, 32'h1111_1111, {30'h0020_0400 + 30'(b * 30'h400), 2'd0}));
      traffic.add_lines(same_bank, 2'd0, block, 8'hFF);
    end
    foreach (straddle[n]) lines.push_back(straddle[n]);
    foreach (same_bank[n]) lines.push_back(same_bank[n]);
    port = subchannel(0);
    port.pair_first[30'h0020_001F] = 1'b1;
    port.pair_first[30'h0020_0C1F] = 1'b1;
    traffic.read_back(straddle);
    void'(traffic.read(same_bank[0]));
    void'(traffic.read(same_bank[8]));
    wait_until_idle();

    for (int round = 0; round < 4; round++) begin
      dram_hold_commands[0] = (round < 2);
      for (int n = 0; n < 4 * round + 2; n++)
        void'(traffic.read(same_bank[(5 * n + round) % 16]));
      void'(traffic.read(straddle[round % 2]));
      for (int n = 0; n < 20 - 4 * round; n++)
        void'(traffic.read(same_bank[(3 * n + round + 1) % 16]));
      cycles(80);
      dram_hold_commands[0] = 1'b0;
      settle_case(2500);
    end
    port.pair_first.delete();
  endtask

  // B2: two relocations in one block, a few cycles apart
  task automatic review_two_relocations(ref logic [32:0] lines [$]);
    logic [27:0] block;

    phase = "B2";
    push_chunks(2, 32);
    for (int round = 0; round < 16; round++) begin
      block = {20'h0_0C90, 8'(8'h90 + round)};
      void'(traffic.make_block(2'd2, block, 32'h1111_1111, round % 4));
      traffic.add_lines(lines, 2'd2, block, 8'hFF);
      void'(traffic.read(host_address(2'd2, block, 3'd7)));
      wait_until_idle();
      dram_stall[2] = (round < 8) ? 8'd0 : 8'd30;
      void'(traffic.write(host_address(2'd2, block, 3'(round % 3)), 4));
      traffic.gap(round % 8);
      void'(traffic.write(host_address(2'd2, block, 3'(3 + round % 4)), 2 + round % 3));
      void'(traffic.read(host_address(2'd2, block, 3'(round % 3))));
      void'(traffic.read(host_address(2'd2, block, 3'(3 + round % 4))));
      settle_case(2500);

      // Both flags must stand after the second entry write
      void'(traffic.read(host_address(2'd2, block, 3'(round % 3))));
      void'(traffic.read(host_address(2'd2, block, 3'(3 + round % 4))));
      settle_case(2500);
    end
    clear_knobs();
    check_storage("B2");
  endtask

  // B1: a relocation's entry write, evictions of its set, and a fill of
  // its block right behind. The victims' fills are issued ahead of the
  // relocation, and write data is held for a while in some rounds, so that
  // the entry write waits inside the DRAM port while reads go by.
  task automatic review_fill_after_relocation(ref logic [32:0] lines [$]);
    logic [27:0] block;
    logic [27:0] victim [4];
    int          hold_start;

    phase = "B1";
    for (int round = 0; round < 16; round++) begin
      block = {20'(20'h0_0CA0 + round), 8'hA0};
      void'(traffic.make_block(2'd3, block, 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'd3, block, 8'hFF);
      for (int v = 0; v < 4; v++) begin
        victim[v] = {20'(20'h0_0CC0 + 4 * round + v), 8'hA0};
        void'(traffic.make_block(2'd3, victim[v], 32'h1111_1111, 0));
        traffic.add_lines(lines, 2'd3, victim[v], 8'h01);
      end
      push_chunks(3, 1);
      void'(traffic.read(host_address(2'd3, block, 3'd7)));
      wait_until_idle();

      dram_stall[3] = (round < 8) ? 8'(10 * (round % 4)) : 8'd0;
      if (round % 2 == 1)
        for (int v = 0; v < 4; v++)
          void'(traffic.read(host_address(2'd3, victim[v], 3'd0)));
      traffic.gap(round % 4);
      void'(traffic.write(host_address(2'd3, block, 3'd0), 4));
      traffic.gap(round % 3);
      if (round % 2 == 0)
        for (int v = 0; v < 4; v++)
          void'(traffic.read(host_address(2'd3, victim[v], 3'd0)));
      traffic.gap(8 + 2 * (round % 8));
      void'(traffic.read(host_address(2'd3, block, 3'd5)));
      void'(traffic.read(host_address(2'd3, block, 3'd0)));
      if (round >= 8) begin
        hold_start = 10 + 3 * (round % 8);
        cycles(hold_start);
        if (round % 2 == 0)
          dram_hold[3] = 1'b1;
        else
          dram_hold_commands[3] = 1'b1;
        cycles(40);
        dram_hold[3]          = 1'b0;
        dram_hold_commands[3] = 1'b0;
      end
      settle_case(2500);
      void'(traffic.read(host_address(2'd3, block, 3'd0)));
      settle_case(2500);
    end
    clear_knobs();
    check_storage("B1");
  endtask

  // E1: a core reset around a chunk push. The reset starts from 25 ns ahead
  // of the push's completion to 23 ns after it, so the pclk side sees it in
  // each cycle of the handshake. Every STATUS read until the host port opens
  // must show push_busy at 0 once core_reset_seen is 1, and the buffer must
  // stay empty, since a push cut by the reset is dropped.
  task automatic review_push_core_reset();
    logic [31:0] rdata;
    logic [31:0] status;
    bit          slverr;
    bit          idle;
    bit          taken;
    int          count;
    bit          both_seen;
    bit          closed_seen;

    phase = "E1";
    for (int start = 0; start < 17; start++) begin
      apb_write(REG_STATUS, 32'd1 << STATUS_RESET_SEEN);
      @(negedge pclk);
      fork
        begin
          apb_access(1'b1, REG_CHUNK_PUSH, 32'(traffic.next_chunk[0]), rdata, slverr);
          if (!slverr)
            note_push(0, traffic.next_chunk[0]);
          traffic.next_chunk[0]++;
        end
        begin
          #(3.0 * real'(start));
          core_reset_start(RST_MIN_CYCLES);
        end
      join
      traffic.reloc_budget[0] = 0;

      both_seen   = 1'b0;
      closed_seen = 1'b0;
      status      = '0;
      for (int n = 0; n < 200 && !(closed_seen && status[STATUS_HOST_OPEN]); n++) begin
        apb_read(REG_STATUS, status);
        if (status[STATUS_RESET_SEEN] && status[STATUS_PUSH_BUSY])
          both_seen = 1'b1;
        if (!status[STATUS_HOST_OPEN])
          closed_seen = 1'b1;
      end
      if (both_seen)
        fail($sformatf("core reset %0.1f ns after the push started: push_busy read 1 with core_reset_seen",
                       3.0 * real'(start)));
      if (!status[STATUS_HOST_OPEN])
        fail("host port stays closed after the core reset");
      read_chunk_count(0, count);
      if (count != 0)
        fail($sformatf("core reset %0.1f ns after the push started: CHUNK_COUNT 0 reads %0d, expected 0",
                       3.0 * real'(start), count));

      wait_push_idle($sformatf("core reset %0.1f ns after the push started", 3.0 * real'(start)), idle);
      if (!idle)
        break;
      taken = 1'b0;
      for (int tries = 0; tries < 40 && !taken; tries++) begin
        apb_access(1'b1, REG_CHUNK_PUSH, 32'(traffic.next_chunk[0]), rdata, slverr);
        taken = !slverr;
      end
      if (!taken) begin
        fail("chunk push refused 40 times after the core reset");
        break;
      end
      note_push(0, traffic.next_chunk[0]);
      traffic.next_chunk[0]++;
      wait_chunk_count(0, 1);
    end
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after the pushes");
  endtask

  // D4, D1, D3 and D2: APB resets around chunk pushes and reads
  task automatic apb_reset_after(real delay_ns, int length);
    #(delay_ns);
    presetn            = 1'b0;
    host_enable_shadow = 1'b0;
    host_enable_cycle  = core_cycle;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // APB write that samples apb_pready 10 ps before each rising edge, with
  // presetn falling before_edge_ns ahead of the first edge of its access phase
  task automatic apb_write_reset_at_edge(logic [11:0] addr, logic [31:0] wdata, real before_edge_ns,
                                         output bit slverr);
    bit done;
    slverr = 1'b0;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    done        = 1'b0;
    fork
      apb_reset_after(PCLK_PERIOD / 2.0 - before_edge_ns, PRESET_MIN_PCLK);
      for (int waited = 0; waited < 40 && !done; waited++) begin
        #(PCLK_PERIOD / 2.0 - 0.01);
        done   = apb_pready;
        slverr = apb_pslverr;
        @(negedge pclk);
      end
    join
    if (!done)
      fail($sformatf("APB write to %h never completed", addr));
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic review_apb_resets();
    logic [31:0] data;
    bit          slverr;
    bit          idle;
    int          count_before;
    int          count_after;
    int          completions;
    int          starts [4]     = '{2, 4, 5, 6};
    real         delays [10]    = '{0.3, 2.0, 5.0, 9.0, 13.0, 18.0, 26.0, 37.0, 55.0, 80.0};
    real         before_edge [5] = '{0.02, 0.1, 0.4, 1.5, 4.0};

    wait_until_idle();

    // D4: reads whose setup phase falls inside presetn
    phase = "D4";
    foreach (starts[k]) begin
      fork
        apb_reset(6);
        begin
          @(negedge pclk);
          repeat (starts[k]) @(negedge pclk);
          apb_access(1'b0, (k % 2 == 0) ? REG_ID : REG_CAPACITY, '0, data, slverr, 1'b1);
        end
      join
      if (slverr || data != ((k % 2 == 0) ? ID_VALUE : 32'(CAPACITY_RESET)))
        fail($sformatf("read started %0d pclk cycles into presetn returned %h, pslverr %0d", starts[k], data,
                       slverr));
    end

    // D1 and D3: presetn after a completed push, one push must land
    phase = "D1";
    foreach (delays[k]) begin
      wait_push_idle("ahead of the push", idle);
      if (!idle)
        break;
      read_chunk_count(1, count_before);
      completions = apb_completions;
      fork
        apb_access(1'b1, REG_CHUNK_PUSH + 12'h4, 32'(traffic.next_chunk[1]), data, slverr);
        begin
          wait (apb_completions > completions);
          apb_reset_after(delays[k], PRESET_MIN_PCLK);
        end
      join
      if (slverr) begin
        fail("chunk push refused with push_busy clear");
        break;
      end
      note_push(1, traffic.next_chunk[1]);
      traffic.next_chunk[1]++;
      apb_settle();
      phase = "D3";
      wait_push_idle($sformatf("presetn %0.1f ns after a push", delays[k]), idle);
      phase = "D1";
      if (!idle)
        break;
      read_chunk_count(1, count_after);
      if (count_after != count_before + 1)
        fail($sformatf("presetn %0.1f ns after one push: CHUNK_COUNT 1 went from %0d to %0d", delays[k],
                       count_before, count_after));
    end

    // D2: presetn just ahead of the edge that would end a push
    phase = "D2";
    foreach (before_edge[k]) begin
      wait_push_idle("ahead of the push", idle);
      if (!idle)
        break;
      read_chunk_count(1, count_before);
      apb_write_reset_at_edge(REG_CHUNK_PUSH + 12'h4, 32'(traffic.next_chunk[1]), before_edge[k], slverr);
      if (!slverr)
        note_push(1, traffic.next_chunk[1]);
      traffic.next_chunk[1]++;
      apb_settle();
      wait_push_idle($sformatf("presetn %0.2f ns ahead of the edge", before_edge[k]), idle);
      if (!idle)
        break;
      read_chunk_count(1, count_after);
      if (count_after != count_before + (slverr ? 0 : 1))
        fail($sformatf("presetn %0.2f ns ahead of the edge: pslverr %0d, CHUNK_COUNT 1 went from %0d to %0d",
                       before_edge[k], slverr, count_before, count_after));
    end

    phase = "";
    configure(28'hFFF_FFFF, 30'h2E30_0000);
    host_enable(1'b1);
  endtask

  // ------------------------------------------------------------------------
  // Counterexamples of the protocol models
  // ------------------------------------------------------------------------

  task automatic test_model_cases();
    logic [32:0] lines [$];
    int          lock_depths [4] = '{0, 7, 15, 23};
    logic [27:0] first_block;
    logic [27:0] second_block;
    logic [27:0] third_block;
    logic [27:0] evict_block [4];
    logic [27:0] block;
    longint      answered;
    int          fills_before;
    int          tag_base;

    bring_up(CAPACITY_RESET, RELOC_BASE_RESET, 0);
    for (int b = 0; b < 4; b++) begin
      evict_block[b] = {20'(20'h0_0F00 + b), 8'h00};
      void'(traffic.make_block(2'd0, evict_block[b], 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'd0, evict_block[b], 8'h01);
    end

    // C2: two misses of one block, requests 0 to 2 cycles apart
    phase = "C2";
    for (int spacing = 0; spacing < 3; spacing++) begin
      first_block = {20'(20'h0_0100 + spacing), 8'h00};
      void'(traffic.make_block(2'd0, first_block, 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'd0, first_block, 8'hFF);
      push_chunks(0, 1);
      fills_before = subchannel(0).reads_of(meta_burst(first_block));
      void'(traffic.write(host_address(2'd0, first_block, 3'd0), 1));
      traffic.gap(spacing);
      void'(traffic.read(host_address(2'd0, first_block, 3'd1)));
      wait_until_idle();
      if (subchannel(0).reads_of(meta_burst(first_block)) - fills_before != 1)
        fail($sformatf("%0d fills of one block, requests %0d cycles apart",
                       subchannel(0).reads_of(meta_burst(first_block)) - fills_before, spacing));
      void'(traffic.write(host_address(2'd0, first_block, 3'd0), 2));
      void'(traffic.read(host_address(2'd0, first_block, 3'd0)));
      void'(traffic.read(host_address(2'd0, first_block, 3'd1)));
      wait_until_idle();
    end

    // C3: a fill lands in the way of an outgrowing write whose lookup is in flight
    phase = "C3";
    for (int iteration = 0; iteration < 9; iteration++) begin
      tag_base     = 32'h0200 + 4 * iteration;
      first_block  = {20'(tag_base), 8'h00};
      second_block = {20'(tag_base + 1), 8'h00};
      third_block  = {20'(tag_base + 2), 8'h00};
      foreach (evict_block[b])
        void'(traffic.read(host_address(2'd0, evict_block[b], 3'd0)));
      wait_until_idle();
      void'(traffic.make_block(2'd0, first_block, 32'h1111_1111, 0));
      void'(traffic.make_block(2'd0, second_block, 32'h1111_1111, 0));
      void'(traffic.make_block(2'd0, third_block, 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'd0, first_block, 8'h01);
      traffic.add_lines(lines, 2'd0, second_block, 8'h01);
      traffic.add_lines(lines, 2'd0, third_block, 8'h01);
      push_chunks(0, 1);
      dram_latency[0] = 8'(iteration % 3 * 3);
      void'(traffic.read(host_address(2'd0, first_block, 3'd0)));
      traffic.gap(1 + iteration / 3);
      void'(traffic.write(host_address(2'd0, third_block, 3'd0), 2));
      traffic.gap(iteration % 3);
      void'(traffic.read(host_address(2'd0, second_block, 3'd0)));
      wait_until_idle();
      void'(traffic.read(host_address(2'd0, second_block, 3'd0)));
      void'(traffic.read(host_address(2'd0, third_block, 3'd0)));
      foreach (evict_block[b])
        void'(traffic.read(host_address(2'd0, evict_block[b], 3'd0)));
      void'(traffic.read(host_address(2'd0, third_block, 3'd0)));
      void'(traffic.read(host_address(2'd0, second_block, 3'd0)));
      wait_until_idle();
    end
    dram_latency[0] = '0;

    // Way lock: an outgrowing write waits for its chunk while its set fills
    phase = "way lock";
    first_block  = {20'h0_0300, 8'h00};
    second_block = {20'h0_0301, 8'h00};
    third_block  = {20'h0_0302, 8'h00};
    void'(traffic.make_block(2'd0, first_block, 32'h1111_1111, 0));
    void'(traffic.make_block(2'd0, second_block, 32'h1111_1111, 0));
    void'(traffic.make_block(2'd0, third_block, 32'h1111_1111, 0));
    traffic.add_lines(lines, 2'd0, first_block, 8'h01);
    traffic.add_lines(lines, 2'd0, second_block, 8'h01);
    traffic.add_lines(lines, 2'd0, third_block, 8'h01);
    void'(traffic.write(host_address(2'd0, first_block, 3'd0), 1));
    void'(traffic.write(host_address(2'd0, third_block, 3'd0), 2));
    void'(traffic.read(host_address(2'd0, second_block, 3'd0)));
    foreach (evict_block[b])
      void'(traffic.read(host_address(2'd0, evict_block[b], 3'd0)));
    cycles(300);
    push_chunks(0, 1);
    wait_until_idle();
    void'(traffic.read(host_address(2'd0, third_block, 3'd0)));
    void'(traffic.read(host_address(2'd0, second_block, 3'd0)));
    wait_until_idle();

    // In-flight compare: a read arrives while the outgrowing write's replayed lookup is in flight
    phase = "in-flight compare";
    for (int spacing = 4; spacing <= 12; spacing += 2) begin
      first_block  = {20'(20'h0_0400 + spacing), 8'h00};
      second_block = {20'(20'h0_0480 + spacing), 8'h00};
      void'(traffic.make_block(2'd0, first_block, 32'h1111_1111, 0));
      void'(traffic.make_block(2'd0, second_block, 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'd0, first_block, 8'h01);
      traffic.add_lines(lines, 2'd0, second_block, 8'h01);
      push_chunks(0, 1);
      void'(traffic.read(host_address(2'd0, first_block, 3'd0)));
      void'(traffic.write(host_address(2'd0, second_block, 3'd0), 2));
      traffic.gap(spacing);
      void'(traffic.read(host_address(2'd0, second_block, 3'd0)));
      wait_until_idle();
    end

    // Replacement order, way locks in every slice, a relocation from entry 21
    phase = "replacement order";
    model_lru_order(lines);
    phase = "way lock";
    foreach (lock_depths[k])
      model_way_lock(lock_depths[k], lines);
    phase = "deep relocation";
    model_deep_relocation(lines);

    // C1: answered writes whose data the subchannel still holds, then a core reset
    phase = "C1";
    block = 28'h000_0501;
    void'(traffic.make_block(2'd1, block, 32'h2222_2222, 0));
    traffic.add_lines(lines, 2'd1, block, 8'hFF);
    push_chunks(1, 2);
    void'(traffic.read(host_address(2'd1, block, 3'd7)));
    wait_until_idle();
    dram_hold[1] = 1'b1;
    answered     = response_count;
    for (int i = 0; i < 4; i++)
      void'(traffic.write(host_address(2'd1, block, 3'(i)), 2));
    void'(traffic.write(host_address(2'd1, block, 3'd4), 4));
    cycles(300);
    figure("writes_answered_with_data_held", real'(response_count - answered));
    core_reset_start(RST_MIN_CYCLES);
    dram_hold[1] = 1'b0;
    while (!rst_n)
      @(negedge clk);
    $display("bench: %0d lines undefined after the reset", ref_model.unknown_lines);
    push_chunks(1, 8);
    for (int i = 0; i < 8; i++)
      void'(traffic.read(host_address(2'd1, block, 3'(i))));
    for (int i = 0; i < 8; i++)
      void'(traffic.write(host_address(2'd1, block, 3'(i)), 4));
    wait_until_idle();

    phase = "line order";
    line_order_across_indices(lines);
    phase = "bank order";
    bank_order_of_writes(lines);
    phase = "read behind a straddling write";
    read_behind_straddling_write(lines);
    phase = "miss beside a chunk wait";
    miss_beside_chunk_wait(lines);
    phase = "waiting lookups";
    waiting_lookups_quiet(lines);
    phase = "relocation across entries";
    relocation_across_indices(lines);

    phase = "";
    final_checks(lines);
  endtask

  // ------------------------------------------------------------------------
  // Queue index order
  // ------------------------------------------------------------------------

  // Three requests to one line whose queue entries are not in age order. A
  // slow read takes entry k behind k fast reads, which leave before an
  // outgrowing write and a read of the line take entries 0 and 1. The write
  // waits for a chunk, and the read must wait for the write, not only for
  // the slow read at the higher index. Each entry from 2 to 23 holds the
  // slow read once, since every entry has its own line links.
  task automatic line_order_across_indices(ref logic [32:0] lines [$]);
    logic [27:0] line_block [3];
    logic [27:0] fast_block;
    logic [32:0] line;

    wait_until_idle();
    core_reset(RST_MIN_CYCLES);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after the reset");

    fast_block = {20'h0_0E52, 8'h52};
    void'(traffic.make_block_at(2'd2, fast_block, 32'h1111_1111, {30'h0038_0040, 2'd0}));
    traffic.add_lines(lines, 2'd2, fast_block, 8'hFF);
    void'(traffic.read(host_address(2'd2, fast_block, 3'd7)));
    for (int b = 0; b < 3; b++) begin
      line_block[b] = {20'(20'h0_0E51 + 16 * b), 8'(8'h51 + 16 * b)};
      void'(traffic.make_block_at(2'd2, line_block[b], 32'h1111_1111, {30'h0038_0000 + 30'(2 * b), 2'd0}));
      traffic.add_lines(lines, 2'd2, line_block[b], 8'hFF);
      void'(traffic.read(host_address(2'd2, line_block[b], 3'd7)));
    end
    wait_until_idle();

    dram_slow_low[2]   = 30'h0038_0000;
    dram_slow_high[2]  = 30'h0038_0005;
    dram_slow_extra[2] = 16'd160;
    for (int index = 2; index < 24; index++) begin
      line = host_address(2'd2, line_block[(index - 2) / 8], 3'((index - 2) % 8));
      for (int i = 0; i < index; i++)
        void'(traffic.read(host_address(2'd2, fast_block, 3'(i % 7))));
      void'(traffic.read(line));
      traffic.gap(80);
      void'(traffic.write(line, 4));
      void'(traffic.read(line));
      wait_offered();
      cycles(40);
      push_chunks(2, 1);
      wait_until_idle();
    end
    clear_knobs();
  endtask

  // Writes of one bank that wait together leave oldest first. Commands are
  // held while twelve reads of bank 10, two writes of bank 11 that fill the
  // port's write lines, and then two writes of bank 10 are queued, so that
  // the last two are picked from the bank's batch in one cycle.
  task automatic bank_order_of_writes(ref logic [32:0] lines [$]);
    logic [27:0] read_block [2];
    logic [27:0] other_block;
    logic [27:0] write_block;
    logic [29:0] first;
    logic [29:0] second;
    int          first_at;
    int          second_at;
    cmc_subchannel port;

    read_block[0] = {20'h0_0E61, 8'h61};
    read_block[1] = {20'h0_0E62, 8'h62};
    other_block   = {20'h0_0E63, 8'h63};
    write_block   = {20'h0_0E64, 8'h64};
    void'(traffic.make_block_at(2'd3, read_block[0], 32'h1111_1111, {30'h0038_4140, 2'd0}));
    void'(traffic.make_block_at(2'd3, read_block[1], 32'h1111_1111, {30'h0038_4540, 2'd0}));
    void'(traffic.make_block_at(2'd3, other_block, 32'h1111_1111, {30'h0038_4960, 2'd0}));
    void'(traffic.make_block_at(2'd3, write_block, 32'h1111_1111, {30'h0038_4D40, 2'd0}));
    for (int b = 0; b < 2; b++)
      traffic.add_lines(lines, 2'd3, read_block[b], 8'hFF);
    traffic.add_lines(lines, 2'd3, other_block, 8'hFF);
    traffic.add_lines(lines, 2'd3, write_block, 8'hFF);
    for (int b = 0; b < 2; b++)
      void'(traffic.read(host_address(2'd3, read_block[b], 3'd7)));
    void'(traffic.read(host_address(2'd3, other_block, 3'd7)));
    void'(traffic.read(host_address(2'd3, write_block, 3'd7)));
    wait_until_idle();

    port   = subchannel(3);
    first  = 30'h0038_4D40;
    second = 30'h0038_4D41;
    port.write_log.delete();
    port.log_writes = 1'b1;
    dram_hold_commands[3]    = 1'b1;
    for (int n = 0; n < 12; n++)
      void'(traffic.read(host_address(2'd3, read_block[n / 6], 3'(n % 6))));
    void'(traffic.write(host_address(2'd3, other_block, 3'd0), 1));
    void'(traffic.write(host_address(2'd3, other_block, 3'd4), 1));
    void'(traffic.write(host_address(2'd3, write_block, 3'd0), 1));
    void'(traffic.write(host_address(2'd3, write_block, 3'd4), 1));
    wait_offered();
    cycles(40);
    dram_hold_commands[3] = 1'b0;
    wait_until_idle();
    port.log_writes = 1'b0;

    first_at  = -1;
    second_at = -1;
    foreach (port.write_log[n]) begin
      if (port.write_log[n] == first && first_at < 0)
        first_at = n;
      if (port.write_log[n] == second && second_at < 0)
        second_at = n;
    end
    if (first_at < 0 || second_at < 0 || second_at < first_at)
      fail($sformatf("writes of bank 10 left out of age order (older at %0d, younger at %0d)", first_at,
                     second_at));
  endtask

  // ------------------------------------------------------------------------
  // Read and write order in the DRAM port
  // ------------------------------------------------------------------------

  // A read never passes a write to its own burst that the DRAM port took
  // before it. The write's slot straddles bursts D and D+1, and a read of
  // the next line, which lies in D+1, follows ten cycles later, long after
  // the port has taken the write. A stream of full-line writes keeps the
  // write buffer's port busy, so the write's rows are read from it late
  // and the read meets it in the port still unsent.
  task automatic read_behind_straddling_write(ref logic [32:0] lines [$]);
    localparam logic [29:0] SECOND = 30'h0038_8002;
    logic [27:0]   write_block;
    logic [27:0]   stream_block [2];
    int            write_at;
    int            read_at;
    cmc_subchannel port;

    wait_until_idle();
    write_block     = {20'h0_0E91, 8'h91};
    stream_block[0] = {20'h0_0E92, 8'h92};
    stream_block[1] = {20'h0_0E93, 8'h93};
    void'(traffic.make_block_at(2'd0, write_block, 32'h1111_1113, {SECOND - 30'd1, 2'd3}));
    void'(traffic.make_block_at(2'd0, stream_block[0], 32'h4444_4444, {30'h0038_8100, 2'd0}));
    void'(traffic.make_block_at(2'd0, stream_block[1], 32'h4444_4444, {30'h0038_8200, 2'd0}));
    traffic.add_lines(lines, 2'd0, write_block, 8'hFF);
    for (int b = 0; b < 2; b++) begin
      traffic.add_lines(lines, 2'd0, stream_block[b], 8'hFF);
      void'(traffic.read(host_address(2'd0, stream_block[b], 3'd7)));
    end
    void'(traffic.read(host_address(2'd0, write_block, 3'd7)));
    wait_until_idle();

    port = subchannel(0);
    port.command_log.delete();
    port.log_commands = 1'b1;
    void'(traffic.write(host_address(2'd0, write_block, 3'd4), 1));
    void'(traffic.write(host_address(2'd0, write_block, 3'd0), 3));
    for (int n = 0; n < 16; n++) begin
      if (n == 4)
        void'(traffic.read(host_address(2'd0, write_block, 3'd1)));
      void'(traffic.write(host_address(2'd0, stream_block[n / 8], 3'(n % 8)), 4));
    end
    wait_until_idle();
    port.log_commands = 1'b0;

    write_at = -1;
    read_at  = -1;
    foreach (port.command_log[n]) begin
      if (port.command_log[n] == {1'b1, SECOND} && write_at < 0)
        write_at = n;
      if (port.command_log[n] == {1'b0, SECOND} && read_at < 0)
        read_at = n;
    end
    if (write_at < 0 || read_at < 0 || read_at < write_at)
      fail($sformatf("read of burst %h sent at command %0d, before the older write of it at %0d", SECOND,
                     read_at, write_at));
    else
      $display("bench: burst %h written at command %0d and read at %0d", SECOND, write_at, read_at);
  endtask

  // ------------------------------------------------------------------------
  // Waiting requests and the metadata port
  // ------------------------------------------------------------------------

  // Cycles from the host taking a request to its response
  task automatic answer_cycles(int serial, int limit, output longint cycles_taken);
    longint taken;
    cycles_taken = -1;
    for (int n = 0; n < limit && !accept_time.exists(serial); n++)
      @(negedge clk);
    taken = core_cycle;
    for (int n = 0; n < limit && !completed.exists(serial); n++)
      @(negedge clk);
    if (completed.exists(serial))
      cycles_taken = core_cycle - taken;
  endtask

  // A miss waits only for older requests to its line and for a fill of its
  // own block. Here it follows a relocation that waits for a chunk and whose
  // own fill was the last one installed, and must still read its slot. Slow
  // reads of a cached block hold the entries below the miss, so that the
  // miss takes each entry from 1 to 23 once. The slot read is timed at the
  // DRAM port, since the miss's fill data returns behind the slow reads.
  task automatic miss_beside_chunk_wait(ref logic [32:0] lines [$]);
    localparam int ANSWER_LIMIT = 250;
    logic [27:0] filler_block;
    logic [27:0] write_block;
    logic [27:0] read_block;
    cmc_block    stored;
    logic [31:0] slot;
    int          write_serial;
    int          read_serial;
    int          reads_before;
    longint      taken;
    longint      slowest;

    wait_until_idle();
    core_reset(RST_MIN_CYCLES);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after the reset");

    filler_block = {20'h0_0E70, 8'h70};
    void'(traffic.make_block_at(2'd1, filler_block, 32'h1111_1111, {30'h0038_8400, 2'd0}));
    traffic.add_lines(lines, 2'd1, filler_block, 8'hFF);
    void'(traffic.read(host_address(2'd1, filler_block, 3'd7)));
    wait_until_idle();
    dram_slow_low[1]   = 30'h0038_8400;
    dram_slow_high[1]  = 30'h0038_8401;
    dram_slow_extra[1] = 16'd60;

    slowest = 0;
    for (int index = 1; index < 24; index++) begin
      write_block = {20'(20'h0_0F10 + index), 8'(8'h10 + index)};
      read_block  = {20'(20'h0_0F40 + index), 8'(8'h40 + index)};
      void'(traffic.make_block(2'd1, write_block, 32'h1111_1111, 0));
      stored = traffic.make_block(2'd1, read_block, 32'h1111_1111, 0);
      slot   = stored.slot_start(0);
      traffic.add_lines(lines, 2'd1, write_block, 8'h01);
      traffic.add_lines(lines, 2'd1, read_block, 8'h01);

      write_serial = traffic.write(host_address(2'd1, write_block, 3'd0), 4);
      wait_status(STATUS_WAIT + 1, 1'b1, 40, "relocation waits for a chunk");
      for (int i = 1; i < index; i++)
        void'(traffic.read(host_address(2'd1, filler_block, 3'(i % 7))));
      reads_before = subchannel(1).reads_of(slot[31:2]);
      read_serial  = traffic.read(host_address(2'd1, read_block, 3'd0));
      while (!accept_time.exists(read_serial))
        @(negedge clk);
      taken = core_cycle;
      while (subchannel(1).reads_of(slot[31:2]) == reads_before && core_cycle - taken <= ANSWER_LIMIT)
        @(negedge clk);
      if (subchannel(1).reads_of(slot[31:2]) == reads_before)
        fail($sformatf("miss at entry %0d sent no read within %0d cycles beside a chunk wait", index,
                       ANSWER_LIMIT));
      else if (core_cycle - taken > slowest)
        slowest = core_cycle - taken;
      if (completed.exists(write_serial))
        fail("relocation answered before a chunk was pushed");

      push_chunks(1, 1);
      wait_until_idle();
    end
    $display("bench: misses beside a chunk wait read their slots within %0d cycles", slowest);
    clear_knobs();
  endtask

  // Requests that wait for a fill leave the metadata port to new lookups
  // until the fill is installed. The fill owner takes queue entry 0 and its
  // read is held in the scheduler behind two held reads, while six more
  // lines of its block wait. A lookup that ends in status 3 is then timed
  // against the same lookup with no request waiting.
  task automatic waiting_lookups_quiet(ref logic [32:0] lines [$]);
    localparam int SLICE = 3;
    logic [27:0] probe_block;
    logic [27:0] fill_block;
    logic [32:0] probe_line;
    longint      alone;
    longint      beside;
    longint      answer;
    int          serial;

    wait_until_idle();
    probe_block = {20'h0_0E81, 8'h81};
    fill_block  = {20'h0_0E82, 8'h82};
    void'(traffic.make_block(2'(SLICE), probe_block, 32'h0111_1111, 0));
    void'(traffic.make_block(2'(SLICE), fill_block, 32'h1111_1111, 0));
    traffic.add_lines(lines, 2'(SLICE), probe_block, 8'h7F);
    traffic.add_lines(lines, 2'(SLICE), fill_block, 8'hFF);
    probe_line = host_address(2'(SLICE), probe_block, 3'd7);
    void'(traffic.read(host_address(2'(SLICE), probe_block, 3'd0)));
    wait_until_idle();

    // Reference time of a status-3 lookup, commands held
    dram_hold_commands[SLICE] = 1'b1;
    void'(traffic.raw(2'd2, host_address(2'(SLICE), probe_block, 3'd0), 1));
    void'(traffic.read(host_address(2'(SLICE), probe_block, 3'd1)));
    void'(traffic.read(host_address(2'(SLICE), probe_block, 3'd2)));
    traffic.gap(40);
    wait_offered();
    serial = traffic.read(probe_line);
    answer_cycles(serial, 200, alone);
    cycles(20);

    // Fill owner at entry 0, then the lines that wait for its fill
    void'(traffic.read(host_address(2'(SLICE), fill_block, 3'd0)));
    traffic.gap(8);
    for (int i = 1; i < 7; i++)
      void'(traffic.read(host_address(2'(SLICE), fill_block, 3'(i))));
    traffic.gap(30);
    wait_offered();

    beside = 0;
    for (int n = 0; n < 3; n++) begin
      serial = traffic.read(probe_line);
      answer_cycles(serial, 400, answer);
      if (answer < 0 || answer > beside)
        beside = answer;
      if (answer < 0)
        break;
      cycles(5);
    end
    $display("bench: status-3 lookup %0d cycles alone, %0d with six requests waiting for a fill", alone,
             beside);
    if (alone < 0 || beside < 0 || beside > alone)
      fail($sformatf("status-3 lookup took %0d cycles with requests waiting for a fill, %0d without",
                     beside, alone));
    dram_hold_commands[SLICE] = 1'b0;
    wait_until_idle();
  endtask

  // ------------------------------------------------------------------------
  // Replacement, way locks, queue depth and credits
  // ------------------------------------------------------------------------

  // Tree pseudo-LRU of one set as seen from outside. Ways are numbered by
  // the bench, which is enough because four fills of new blocks in a row
  // take the four ways from any start state and leave the tree as it was.
  function automatic int lru_victim(logic [2:0] tree);
    return tree[0] ? (tree[2] ? 3 : 2) : (tree[1] ? 1 : 0);
  endfunction

  function automatic logic [2:0] lru_touch(logic [2:0] tree, int way);
    tree[0] = (way < 2);
    if (way < 2)
      tree[1] = (way == 0);
    else
      tree[2] = (way == 2);
    return tree;
  endfunction

  // Which block of a set is fetched again after a chosen access pattern
  // shows the victim order. The slices run the pattern at once, in one set
  // after another so that no other set of the slice hits meanwhile, and each
  // block's own metadata burst tells its hits from its misses.
  task automatic model_lru_order(ref logic [32:0] lines [$]);
    logic [7:0]  sets [10];
    int          pattern [$];
    logic [27:0] block;
    logic [2:0]  tree [4];
    int          held [4][4];
    int          fills [4];
    bit          hit;
    int          way;
    int          got;

    // Every set has its own replacement logic, so the sets are spread out
    sets    = '{8'h02, 8'h4F, 8'h5C, 8'h64, 8'h94, 8'hC0, 8'hC5, 8'hE3, 8'hF2, 8'hF8};
    pattern = '{0, 1, 2, 3, 0, 4, 0, 2, 3, 4, 1, 5, 3, 1, 0, 5, 2, 4, 3, 0, 4, 1, 2};
    foreach (sets[s])
      for (int slice = 0; slice < 4; slice++)
        for (int b = 0; b < 6; b++) begin
          block = {20'(20'h0_0A00 + 16 * s + b), sets[s]};
          void'(traffic.make_block(2'(slice), block, 32'h1111_1111, 0));
          traffic.add_lines(lines, 2'(slice), block, 8'h01);
        end

    foreach (sets[s]) begin
      for (int slice = 0; slice < 4; slice++) begin
        tree[slice] = '0;
        for (int w = 0; w < 4; w++)
          held[slice][w] = -1;
      end

      foreach (pattern[step]) begin
        block = {20'(20'h0_0A00 + 16 * s + pattern[step]), sets[s]};
        for (int slice = 0; slice < 4; slice++) begin
          fills[slice] = subchannel(slice).reads_of(meta_burst(block));
          void'(traffic.read(host_address(2'(slice), block, 3'd0)));
        end
        wait_until_idle();

        for (int slice = 0; slice < 4; slice++) begin
          hit = 1'b0;
          way = lru_victim(tree[slice]);
          for (int w = 0; w < 4; w++)
            if (held[slice][w] == pattern[step]) begin
              hit = 1'b1;
              way = w;
            end
          held[slice][way] = pattern[step];
          tree[slice]      = lru_touch(tree[slice], way);
          got = subchannel(slice).reads_of(meta_burst(block)) - fills[slice];
          if (got != (hit ? 0 : 1))
            fail($sformatf("slice %0d set %h step %0d: block %0d fetched %0d times, expected %0d", slice,
                           sets[s], step, pattern[step], got, hit ? 0 : 1));
        end
      end
    end
  endtask

  // An outgrowing write waits for a chunk with its way locked while five
  // other blocks of its set are filled, so a fill that took the locked way
  // would get the relocation's entry write. The DRAM ports hold their
  // commands while the given number of reads goes first, so the write holds
  // its lock from that queue entry. Every slice runs the case at once.
  task automatic model_way_lock(int depth, ref logic [32:0] lines [$]);
    logic [27:0] block [4][6];
    logic [27:0] filler [4];
    int          serials [$];
    longint      first;

    for (int slice = 0; slice < 4; slice++) begin
      for (int b = 0; b < 6; b++) begin
        block[slice][b] = {20'(20'h0_0400 + 64 * slice + 8 * depth + b), 8'h21};
        void'(traffic.make_block(2'(slice), block[slice][b], 32'h1111_1111, 0));
        traffic.add_lines(lines, 2'(slice), block[slice][b], 8'h03);
      end
      filler[slice] = {20'(20'h0_0600 + 64 * slice + depth), 8'h22};
      void'(traffic.make_block(2'(slice), filler[slice], 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'(slice), filler[slice], 8'hFF);
      void'(traffic.read(host_address(2'(slice), block[slice][0], 3'd1)));
      void'(traffic.read(host_address(2'(slice), filler[slice], 3'd0)));
    end
    wait_until_idle();

    for (int port = 0; port < 4; port++)
      dram_hold_commands[port] = 1'b1;
    first = accepted_count;
    for (int n = 0; n < depth; n++)
      for (int slice = 0; slice < 4; slice++)
        void'(traffic.read(host_address(2'(slice), filler[slice], 3'(n % 8))));
    for (int slice = 0; slice < 4; slice++)
      void'(traffic.write(host_address(2'(slice), block[slice][0], 3'd0), 2));
    wait_accepted(first + 4 * (depth + 1));
    cycles(40);
    for (int port = 0; port < 4; port++)
      dram_hold_commands[port] = 1'b0;
    for (int n = 0; n < 4000 && outstanding.size() > 4; n++)
      @(negedge clk);

    for (int b = 1; b < 6; b++) begin
      serials.delete();
      for (int slice = 0; slice < 4; slice++)
        serials.push_back(traffic.read(host_address(2'(slice), block[slice][b], 3'd1)));
      foreach (serials[k])
        wait_done(serials[k]);
    end
    for (int slice = 0; slice < 4; slice++)
      push_chunks(slice, 1);
    wait_until_idle();
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 6; b++)
        for (int i = 0; i < 2; i++)
          void'(traffic.read(host_address(2'(slice), block[slice][b], 3'(i))));
    wait_until_idle();
  endtask

  // A relocation from a queue entry high in the queue. The DRAM ports hold
  // their commands while 21 reads take the low entries of every slice, so
  // the outgrowing write that follows gets entry 21. Two blocks filled one
  // after the other take ways in opposite halves of the tree, and a line of
  // each is relocated in turn.
  task automatic model_deep_relocation(ref logic [32:0] lines [$]);
    logic [27:0] pair [2];
    logic [27:0] filler;
    longint      first;

    for (int slice = 0; slice < 4; slice++) begin
      for (int b = 0; b < 2; b++) begin
        pair[b] = {20'(20'h0_0340 + 4 * slice + b), 8'h62};
        void'(traffic.make_block(2'(slice), pair[b], 32'h1111_1111, 0));
        traffic.add_lines(lines, 2'(slice), pair[b], 8'h03);
      end
      filler = {20'(20'h0_0360 + slice), 8'h63};
      void'(traffic.make_block(2'(slice), filler, traffic.random_codes(1, 4), 0));
      traffic.add_lines(lines, 2'(slice), filler, 8'hFF);
      push_chunks(slice, 2);
    end
    for (int b = 0; b < 2; b++) begin
      for (int slice = 0; slice < 4; slice++)
        void'(traffic.read(host_address(2'(slice), {20'(20'h0_0340 + 4 * slice + b), 8'h62}, 3'd1)));
      wait_until_idle();
    end
    for (int slice = 0; slice < 4; slice++)
      void'(traffic.read(host_address(2'(slice), {20'(20'h0_0360 + slice), 8'h63}, 3'd0)));
    wait_until_idle();

    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 4; port++)
        dram_hold_commands[port] = 1'b1;
      first = accepted_count;
      for (int n = 0; n < 21; n++)
        for (int slice = 0; slice < 4; slice++)
          void'(traffic.read(host_address(2'(slice), {20'(20'h0_0360 + slice), 8'h63}, 3'(n % 8))));
      for (int slice = 0; slice < 4; slice++)
        void'(traffic.write(host_address(2'(slice), {20'(20'h0_0340 + 4 * slice + round), 8'h62}, 3'd0), 4));
      wait_accepted(first + 88);
      cycles(60);
      for (int port = 0; port < 4; port++)
        dram_hold_commands[port] = 1'b0;
      wait_until_idle();
      for (int slice = 0; slice < 4; slice++)
        for (int b = 0; b < 2; b++)
          for (int i = 0; i < 2; i++)
            void'(traffic.read(host_address(2'(slice), {20'(20'h0_0340 + 4 * slice + b), 8'h62}, 3'(i))));
      wait_until_idle();
    end
  endtask

  // A relocation reads its entry again, and writes it back, in the way that
  // its lookup found, several cycles after that lookup. Four new blocks fill
  // one set after a core reset, so the last three sit in ways that the first
  // fill of an empty set does not take. With commands held, reads of a
  // filler block take the entries below an outgrowing write to one of the
  // three, so that every slice starts a relocation from each entry from 0 to
  // 23. The relocated line and a line of the first block are read back after
  // each round.
  task automatic relocation_across_indices(ref logic [32:0] lines [$]);
    logic [27:0] set_block [4][4];
    logic [27:0] filler [4];
    logic [27:0] target;
    logic [2:0]  line;
    longint      first;

    wait_until_idle();
    core_reset(RST_MIN_CYCLES);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after the reset");

    for (int slice = 0; slice < 4; slice++) begin
      for (int b = 0; b < 4; b++) begin
        set_block[slice][b] = {20'(20'h0_0D80 + 4 * slice + b), 8'hB6};
        void'(traffic.make_block(2'(slice), set_block[slice][b], 32'h1111_1111, 0));
        traffic.add_lines(lines, 2'(slice), set_block[slice][b], 8'hFF);
      end
      filler[slice] = {20'(20'h0_0DA0 + slice), 8'hB7};
      void'(traffic.make_block(2'(slice), filler[slice], 32'h1111_1111, 0));
      traffic.add_lines(lines, 2'(slice), filler[slice], 8'hFF);
      push_chunks(slice, 24);
    end

    // One fill at a time, in block order
    for (int b = 0; b < 4; b++) begin
      for (int slice = 0; slice < 4; slice++)
        void'(traffic.read(host_address(2'(slice), set_block[slice][b], 3'd0)));
      wait_until_idle();
    end
    for (int slice = 0; slice < 4; slice++)
      void'(traffic.read(host_address(2'(slice), filler[slice], 3'd0)));
    wait_until_idle();

    for (int index = 0; index < 24; index++) begin
      line = 3'(index / 3);
      for (int port = 0; port < 4; port++)
        dram_hold_commands[port] = 1'b1;
      first = accepted_count;
      for (int n = 0; n < index; n++)
        for (int slice = 0; slice < 4; slice++)
          void'(traffic.read(host_address(2'(slice), filler[slice], 3'(n % 8))));
      for (int slice = 0; slice < 4; slice++)
        void'(traffic.write(host_address(2'(slice), set_block[slice][1 + index % 3], line), 2));
      wait_accepted(first + 4 * (index + 1));
      cycles(60);
      for (int port = 0; port < 4; port++)
        dram_hold_commands[port] = 1'b0;
      wait_until_idle();

      for (int slice = 0; slice < 4; slice++) begin
        target = set_block[slice][1 + index % 3];
        void'(traffic.read(host_address(2'(slice), target, line)));
        void'(traffic.read(host_address(2'(slice), set_block[slice][0], line)));
      end
      wait_until_idle();
    end
  endtask

  // Write beats under dramK_wready back-pressure. In-place writes of
  // two-sector slots that straddle two bursts go to every slice, one a
  // cycle as credits allow, so each write is two write commands and four
  // beats. The subchannels take every command at once and hold wready low
  // in a pattern, so a port owes the beats of two lines behind the beat
  // that waits in its data register. A port that owes beats and takes none
  // for HANG_LIMIT cycles has hung, and a core reset clears it.
  task automatic write_data_backpressure(ref logic [32:0] lines [$]);
    localparam int WRITES     = 64;
    localparam int HANG_LIMIT = 200;
    localparam int RUN_LIMIT  = 12000;
    logic [32:0] straddling [4][$];
    logic [27:0] block;
    int          commands [4];
    int          beats [4];
    int          owed [4];
    int          last_beats [4];
    longint      quiet [4];
    longint      first;
    bit          hung;
    bit          owing;

    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 8; b++) begin
        block = {20'(20'h0_0E80 + b), 8'(8'hD0 + b)};
        void'(traffic.make_block(2'(slice), block, 32'h2222_2222, 1));
        traffic.add_lines(straddling[slice], 2'(slice), block, 8'hAA);
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end

    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int slice = 0; slice < 4; slice++)
        for (int b = 0; b < 8; b++)
          void'(traffic.read(host_address(2'(slice), {20'(20'h0_0E80 + b), 8'(8'hD0 + b)}, 3'd0)));
      wait_until_idle();
      if (pattern == 0)
        phase = "wready low 5, high 1";
      else
        phase = "wready low 1 to 8 at random, high 1";
      for (int port = 0; port < 4; port++) begin
        dram_wready_low[port]    = (pattern == 0) ? 8'd5 : 8'd8;
        dram_wready_high[port]   = 8'd1;
        dram_wready_random[port] = (pattern == 1);
        commands[port]   = subchannel(port).write_commands;
        beats[port]      = subchannel(port).write_beats;
        last_beats[port] = beats[port];
        quiet[port]      = 0;
      end
      first = response_count;
      for (int n = 0; n < 4 * WRITES; n++)
        void'(traffic.write(straddling[n % 4][(n / 4) % straddling[n % 4].size()], 2));

      // Until every write is answered and every beat taken
      hung  = 1'b0;
      owing = 1'b1;
      for (int waited = 0; !hung && (owing || traffic.queue.size() != 0 || offer_active || outstanding.size() != 0);
           waited++) begin
        @(negedge clk);
        owing = 1'b0;
        for (int port = 0; port < 4 && !hung; port++) begin
          owed[port] = 2 * (subchannel(port).write_commands - commands[port]) -
                       (subchannel(port).write_beats - beats[port]);
          quiet[port] = (owed[port] > 0 && subchannel(port).write_beats == last_beats[port]) ? quiet[port] + 1 : 0;
          last_beats[port] = subchannel(port).write_beats;
          owing |= (owed[port] != 0);
          if (quiet[port] >= HANG_LIMIT) begin
            fail($sformatf("write data hung on port %0d: %0d write commands taken, %0d beats owed and none taken for %0d cycles, %0d of %0d writes answered",
                           port, subchannel(port).write_commands - commands[port], owed[port], HANG_LIMIT,
                           response_count - first, 4 * WRITES));
            hung = 1'b1;
          end
        end
        if (!hung && waited > RUN_LIMIT) begin
          fail($sformatf("%0d of %0d writes answered after %0d cycles", response_count - first, 4 * WRITES,
                         RUN_LIMIT));
          hung = 1'b1;
        end
      end

      for (int port = 0; port < 4; port++) begin
        dram_wready_low[port]    = '0;
        dram_wready_random[port] = 1'b0;
      end
      if (hung) begin
        traffic.queue.delete();
        offer_active = 1'b0;
        core_reset(RST_MIN_CYCLES);
        wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after the hang");
        continue;
      end
      $display("bench: %s: %0d writes answered, every write command with its two beats", phase,
               response_count - first);
    end
    phase = "";
  endtask

  // Every write-buffer credit comes back with its write. With the DRAM
  // ports holding their commands, each slice takes QUEUE_DEPTH (24) writes
  // and the host buffer two more, in every round. A slice that kept back a
  // credit a round would fall below the queue depth before the last round.
  // The rounds follow a core reset with no other request between, so every
  // slice starts from the credits it hands out after reset.
  task automatic credit_rounds(ref logic [32:0] lines [$]);
    localparam int HELD = 4 * 24 + 2;
    logic [32:0] writable [4][$];
    logic [27:0] block;
    longint      first;
    longint      last_seen;
    int          quiet;

    core_reset(RST_MIN_CYCLES);
    wait_status(STATUS_HOST_OPEN, 1'b1, 200, "host port after the core reset");

    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 4; b++) begin
        block = {20'(20'h0_0E00 + b), 8'(8'h90 + slice)};
        void'(traffic.make_block(2'(slice), block, 32'h2222_2222, 0));
        traffic.add_lines(writable[slice], 2'(slice), block, 8'hFF);
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end

    for (int round = 0; round < 10; round++) begin
      for (int port = 0; port < 4; port++)
        dram_hold_commands[port] = 1'b1;
      first = accepted_count;
      for (int n = 0; n < 26; n++)
        for (int slice = 0; slice < 4; slice++)
          void'(traffic.write(writable[slice][n], 1 + (n + round) % 2));
      last_seen = accepted_count;
      quiet     = 0;
      while (quiet < 64) begin
        @(negedge clk);
        quiet     = (accepted_count == last_seen) ? quiet + 1 : 0;
        last_seen = accepted_count;
      end
      if (accepted_count - first != longint'(HELD))
        fail($sformatf("credit round %0d: %0d writes taken with the DRAM ports held, expected %0d", round,
                       accepted_count - first, HELD));
      for (int port = 0; port < 4; port++)
        dram_hold_commands[port] = 1'b0;
      wait_until_idle();
    end
  endtask

  // A write is answered once its DRAM command has been taken, and not later,
  // even while read lines of its slice queue up behind a busy response port.
  // Four-sector reads from every slice keep each slice's read path full, and
  // one write a slice goes in early in the stream. The stream runs once with
  // host_rsp_ready always high and once with it high in a quarter of the
  // cycles, where every read path stays full until the stream ends.
  task automatic write_answer_in_read_stream(ref logic [32:0] lines [$]);
    logic [27:0] block;
    logic [32:0] full_lines [4][$];

    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 2; b++) begin
        block = {20'(20'h0_0E40 + b), 8'(8'hA0 + slice)};
        void'(traffic.make_block(2'(slice), block, 32'h4444_4444, 0));
        traffic.add_lines(full_lines[slice], 2'(slice), block, 8'hFF);
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
        void'(traffic.read(host_address(2'(slice), block, 3'd0)));
      end
    wait_until_idle();
    write_answer_round(full_lines, 100);
    write_answer_round(full_lines, 25);
  endtask

  // Once the write's command has been taken, the responses of its slice
  // that the host can still see ahead of its answer are those already in
  // the slice's eight response slots and the line on the response link.
  // A slice that sends read lines first while any is ready lets the whole
  // remaining stream pass.
  task automatic write_answer_round(ref logic [32:0] full_lines [4][$], input int ready_pct);
    localparam int ANSWER_LIMIT = 64;
    localparam int PASS_LIMIT   = 10;
    int          serial [4];
    int          writes_before [4];
    longint      taken [4];
    longint      rank_at_command [4];
    longint      passed;
    int          unanswered;

    for (int slice = 0; slice < 4; slice++) begin
      writes_before[slice] = subchannel(slice).write_commands;
      taken[slice]         = -1;
    end
    rsp_ready_pct = ready_pct;
    for (int n = 0; n < 240; n++) begin
      void'(traffic.read(full_lines[n % 4][(n / 4) % 8]));
      if (n >= 80 && n < 84)
        serial[n % 4] = traffic.write(full_lines[n % 4][8 + n % 4], 1);
    end

    unanswered = 4;
    for (int waited = 0; waited < 8000 && unanswered != 0; waited++) begin
      @(negedge clk);
      unanswered = 0;
      for (int slice = 0; slice < 4; slice++) begin
        if (taken[slice] < 0 && subchannel(slice).write_commands != writes_before[slice]) begin
          taken[slice]           = core_cycle;
          rank_at_command[slice] = slice_responses[slice];
        end
        if (!completed.exists(serial[slice]))
          unanswered++;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (!completed.exists(serial[slice]) || taken[slice] < 0) begin
        fail($sformatf("slice %0d: write in the read stream not carried out", slice));
        continue;
      end
      passed = done_rank[serial[slice]] - rank_at_command[slice];
      if (ready_pct >= 100 && done_cycle[serial[slice]] - taken[slice] > ANSWER_LIMIT)
        fail($sformatf("slice %0d: write answered %0d cycles after its command was taken", slice,
                       done_cycle[serial[slice]] - taken[slice]));
      else if (passed > PASS_LIMIT)
        fail($sformatf("slice %0d: %0d responses of the slice passed a write answer, host_rsp_ready at %0d%%",
                       slice, passed, ready_pct));
      else
        $display("bench: slice %0d write answered %0d cycles after its command, %0d responses ahead, host_rsp_ready at %0d%%",
                 slice, done_cycle[serial[slice]] - taken[slice], passed, ready_pct);
    end
    wait_until_idle();
    rsp_ready_pct = 100;
  endtask

  // ------------------------------------------------------------------------
  // Wide pointers
  // ------------------------------------------------------------------------

  // Base pointers with high bits set, one of them just below a carry
  // through bit 16, so that the slot sum uses its whole carry chain
  task automatic review_wide_pointers(ref logic [32:0] lines [$]);
    logic [31:0] bases [2];
    logic [27:0] block;

    bases = '{32'h5555_D556, 32'h2AAB_FFF5};
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 2; b++) begin
        block = {20'h0_0C3, 8'(2 * slice + b)};
        void'(traffic.make_block_at(2'(slice), block, traffic.random_codes(1, 4), bases[b] + 32'(64 * slice)));
        traffic.add_lines(lines, 2'(slice), block, 8'hFF);
      end
    for (int slice = 0; slice < 4; slice++)
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 8; i++) begin
          block = {20'h0_0C3, 8'(2 * slice + b)};
          void'(traffic.read(host_address(2'(slice), block, 3'(i))));
          void'(traffic.write(host_address(2'(slice), block, 3'(i)), 1));
          void'(traffic.read(host_address(2'(slice), block, 3'(i))));
        end
    wait_until_idle();
  endtask

  // ------------------------------------------------------------------------
  // MBIST start and scan capture
  // ------------------------------------------------------------------------

  // Only a write of CTRL.mbist_start starts a run. A write elsewhere that
  // leaves bit 1 set on apb_pwdata must not, so mbist_done stays 1.
  task automatic mbist_no_stray_start();
    logic [31:0] data;
    apb_write(REG_ID, 32'h0000_0002);
    cycles(200);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_MBIST_DONE])
      fail("STATUS.mbist_done fell after a write of 2 to ID, as if MBIST had started");
  endtask

  // In test_mode the APB flip-flops run on clk, so every APB output changes
  // only just after a rising edge of clk. The bench drives the APB port from
  // clk for a few reads. test_mode changes while both clocks are low, where
  // the clock mux has no edge to make.
  bit scan_apb_watch;

  always @(apb_prdata or apb_pready or apb_pslverr)
    if (scan_apb_watch && !clk && $time > 0)
      fail("APB output changed while clk was low in test_mode");

  task automatic scan_capture_apb();
    logic [11:0] addresses [2];
    logic [31:0] values [2];

    addresses = '{REG_ID, REG_CAPACITY};
    values    = '{ID_VALUE, 32'(ref_model.capacity)};
    wait_until_idle();
    while (apb_busy)
      @(negedge pclk);
    @(negedge pclk);
    @(negedge clk);
    test_mode = 1'b1;
    cycles(4);
    scan_apb_watch = 1'b1;
    for (int n = 0; n < 6; n++) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = addresses[n % 2];
      @(negedge clk);
      apb_penable = 1'b1;
      @(negedge clk);
      if (!apb_pready || apb_prdata != values[n % 2] || apb_pslverr)
        fail($sformatf("test_mode read of %h on clk: prdata %h pready %0d pslverr %0d", addresses[n % 2],
                       apb_prdata, apb_pready, apb_pslverr));
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      @(negedge clk);
    end
    scan_apb_watch = 1'b0;
    @(negedge pclk);
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    // Every variable is set here, so that random and all-ones starts of the
    // gate-level runs leave nothing to chance in the bench
    test_name             = "workload";
    seed                  = 1;
    phase                 = "";
    trace                 = 1'b0;
    trace_line            = '1;
    core_cycle            = 0;
    bench_errors          = 0;
    offer_active          = 1'b0;
    offer_hold_room       = 1'b0;
    offer_hold            = 0;
    offer_tag             = '0;
    offer                 = '{OP_READ, '0, '0, '0, -1};
    next_tag              = '0;
    offered_cycles        = 0;
    accepted_count        = 0;
    response_count        = 0;
    slice_responses       = '{default: 0};
    last_progress         = 0;
    rsp_ready_pct         = 100;
    rsp_held              = 1'b0;
    rsp_held_value        = '0;
    reset_pulse_request   = 0;
    reset_pulse_remaining = RST_MIN_CYCLES;
    reset_low_cycles      = 0;
    since_release         = 0;
    mbist_mode_request    = 1'b0;
    mbist_high_cycles     = 0;
    host_enable_shadow    = 1'b0;
    host_enable_cycle     = 0;
    apb_busy              = 1'b0;
    apb_complete_time     = 0;
    apb_completions       = 0;
    push_retries          = 0;
    scan_apb_watch        = 1'b0;
    for (int port = 0; port < 4; port++) begin
      dram_stall[port]   = '0;
      dram_latency[port] = '0;
      dram_hold[port]    = 1'b0;
      dram_hold_commands[port] = 1'b0;
      dram_slow_low[port]      = '0;
      dram_slow_high[port]     = '0;
      dram_slow_extra[port]    = '0;
      dram_read_latency[port]  = 8'd16;
      dram_wready_low[port]    = '0;
      dram_wready_high[port]   = '0;
      dram_wready_random[port] = 1'b0;
    end

    rst_n            = 1'b0;
    presetn          = 1'b0;
    host_req_valid   = 1'b0;
    host_req_addr    = '0;
    host_req_tag     = '0;
    host_req_op      = '0;
    host_req_sectors = '0;
    host_req_data    = '0;
    host_rsp_ready   = 1'b0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = '0;
    apb_pwdata       = '0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    mbist_mode       = 1'b0;
    scan_in          = '0;

    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("trace_line=%h", trace_line))
      trace = 1'b1;
    void'($urandom(seed));
    ref_model = new();
    traffic   = new(ref_model);
    $display("bench: test=%s seed=%0d", test_name, seed);

    case (test_name)
      "workload":       test_workload();
      "mbist":          test_mbist();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      "reset_transfer": test_reset_transfer();
      "relocation":     test_relocation();
      "errors":         test_errors();
      "backpressure":   test_backpressure();
      "review_cases":   test_review_cases();
      "model_cases":    test_model_cases();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
