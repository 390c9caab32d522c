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
  localparam int      Timeout         = 4400;

  localparam logic [11:0] CtrlAddress   = 12'h004;
  localparam logic [11:0] StatusAddress = 12'h008;
  localparam logic [11:0] FailAddress   = 12'h040;

  `include "dut.svh"

  int failures = 0;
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

  // The run follows a core reset, as after leaving MBIST. The fail bits
  // read back must equal the macros that hold a planted defect, given as
  // a 40-bit mask with slice k at bits 10k to 10k + 9.
  task automatic mbist_run(input string name, input logic [39:0] expected);
    logic [31:0] status;
    logic [31:0] word;
    logic [39:0] fail_bits;
    int start;
    int cycles;

    rst_n = 1'b0;
    repeat (CoreResetClocks) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (SweepClocks) @(posedge clk);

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
    $display("NOTE %s: done after %0d core cycles", name, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > CycleLimit) begin
      $display("FAIL %s: the run took %0d core cycles, over %0d", name, cycles, CycleLimit);
      failures++;
    end

    for (int part = 0; part < 4; part++) begin
      apb_read(FailAddress + 12'(4 * part), word);
      if ($isunknown(word[9:0])) begin
        $display("FAIL %s: MBIST_FAIL %0d reads %b", name, part, word[9:0]);
        failures++;
      end
      fail_bits[10 * part +: 10] = word[9:0];
    end
    $display("NOTE %s: fail bits %h, expected %h", name, fail_bits, expected);
    if (fail_bits !== expected) begin
      $display("FAIL %s: fail bits %h differ from the expected %h in bits %h", name, fail_bits,
               expected, fail_bits ^ expected);
      failures++;
    end
    if (status[4] !== |expected) begin
      $display("FAIL %s: mbist_fail_any is %b", name, status[4]);
      failures++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // +case names the run and +expect_fail gives its fail mask in hex.
  initial begin
    string name;
    logic [39:0] expected;
    if (!$value$plusargs("case=%s", name))
      name = "unnamed";
    if (!$value$plusargs("expect_fail=%h", expected)) begin
      $display("FAIL %s: no +expect_fail given", name);
      failures++;
      expected = '0;
    end

    repeat (ApbResetClocks) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    repeat (2) @(posedge pclk);

    mbist_run(name, expected);

    $display("FIGURE mbist_failures %0d", failures);
    $display("SIMULATION DONE");
    $finish;
  end

endmodule
