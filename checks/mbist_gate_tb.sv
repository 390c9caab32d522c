// ============================================================================
// mbist_gate_tb.sv
// March C- over APB on the fairway_cmc netlist
// ============================================================================

`timescale 1ns / 1ps

module mbist_gate_tb;

  localparam realtime ClockHalf       = 0.625;
  localparam realtime ApbClockHalf    = 5.0;
  localparam int      CoreResetClocks = 32;
  localparam int      ApbResetClocks  = 4;
  localparam int      SweepClocks     = 400;
  localparam int      CycleLimit      = 4000;
  localparam int      Timeout         = 8000;

  localparam logic [11:0] CtrlAddress   = 12'h004;
  localparam logic [11:0] StatusAddress = 12'h008;
  localparam logic [11:0] FailAddress   = 12'h040;

  `include "dut.svh"

  // faults.svh gives set_faults(mask), which forces the read data of every
  // macro whose bit is set in the 40-bit mask (slice k, bit 10k + index).
  `include "faults.svh"

  int failures = 0;
  int longest_run = 0;
  int core_clocks = 0;

  initial begin
    clk        = 1'b0;
    pclk       = 1'b0;
    rst_n      = 1'b0;
    presetn    = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    mbist_mode = 1'b1;
    apb_psel   = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr  = '0;
    apb_pwdata = '0;
  end

  always #(ClockHalf) clk = ~clk;
  always #(ApbClockHalf) pclk = ~pclk;
  always @(posedge clk) core_clocks <= core_clocks + 1;

  // --------------------------------------------------------------------------
  // APB accesses
  // --------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    if (apb_pready !== 1'b1) begin
      $display("FAIL APB access to %h never completed", address);
      failures++;
    end
    if (apb_pslverr !== 1'b0) begin
      $display("FAIL APB access to %h gave pslverr %b", address, apb_pslverr);
      failures++;
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // --------------------------------------------------------------------------
  // One MBIST run
  // --------------------------------------------------------------------------

  // A core reset precedes every run, as leaving MBIST needs one. The fail
  // bits read back must equal the macros that were given a fault.
  task automatic mbist_run(input string name, input logic [39:0] faulty);
    logic [31:0] status;
    logic [31:0] word;
    logic [39:0] fail_bits;
    int start;
    int cycles;

    rst_n = 1'b0;
    repeat (CoreResetClocks) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (SweepClocks) @(posedge clk);
    set_faults(faulty);

    apb_write(CtrlAddress, 32'h2);
    start = core_clocks;
    do begin
      apb_read(StatusAddress, status);
    end while (status[3] !== 1'b1 && core_clocks - start < Timeout);
    cycles = core_clocks - start;
    if (status[3] !== 1'b1) begin
      $display("FAIL %s: mbist_done not set after %0d cycles", name, cycles);
      failures++;
    end
    longest_run = (cycles > longest_run) ? cycles : longest_run;
    $display("NOTE %s: done after %0d core cycles", name, cycles);

    for (int part = 0; part < 4; part++) begin
      apb_read(FailAddress + 12'(4 * part), word);
      if ($isunknown(word[9:0])) begin
        $display("FAIL %s: MBIST_FAIL %0d reads %b", name, part, word[9:0]);
        failures++;
      end
      fail_bits[10 * part +: 10] = word[9:0];
    end
    if (fail_bits !== faulty) begin
      $display("FAIL %s: fail bits %h, expected %h", name, fail_bits, faulty);
      failures++;
    end
    if (status[4] !== |faulty) begin
      $display("FAIL %s: mbist_fail_any is %b", name, status[4]);
      failures++;
    end
    set_faults('0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (ApbResetClocks) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    repeat (2) @(posedge pclk);

    mbist_run("clean", '0);
    mbist_run("faults on even macros", {20{2'b01}});
    mbist_run("faults on odd macros", {20{2'b10}});

    $display("FIGURE mbist_cycles %0d", longest_run);
    if (longest_run > CycleLimit) begin
      $display("FAIL a run took %0d core cycles, over %0d", longest_run, CycleLimit);
      failures++;
    end
    $display("FIGURE mbist_failures %0d", failures);
    $display("SIMULATION DONE");
    $finish;
  end

endmodule
