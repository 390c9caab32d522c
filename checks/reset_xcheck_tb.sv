// ============================================================================
// reset_xcheck_tb.sv
// Control outputs known after the minimum resets
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime ClockHalf      = 0.625;
  localparam realtime ApbClockHalf   = 5.0;
  localparam int      CoreResetClocks = 32;
  localparam int      ApbResetClocks  = 4;
  localparam int      RunClocks       = 600;

  `include "dut.svh"

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  initial begin
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    mbist_mode = 1'b0;
  end

  always #(ClockHalf) clk = ~clk;
  always #(ApbClockHalf) pclk = ~pclk;

  // Both resets are held for exactly their minimum length from time zero,
  // with every flop and SRAM word unknown.
  int core_clocks = 0;
  int apb_clocks = 0;
  always @(posedge clk) core_clocks <= core_clocks + 1;
  always @(posedge pclk) apb_clocks <= apb_clocks + 1;

  initial begin
    wait (core_clocks == CoreResetClocks);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    wait (apb_clocks == ApbResetClocks);
    @(negedge pclk) presetn = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Unknowns on the control outputs
  // --------------------------------------------------------------------------

  // Sampling starts at the last rising edge of each minimum reset, by which
  // time the reset must have acted.
  int core_unknown = 0;
  int apb_unknown = 0;
  int core_samples = 0;
  int apb_samples = 0;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      if (core_unknown + apb_unknown < 20)
        $display("FAIL %s is unknown at %0.3f ns", name, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (core_clocks >= CoreResetClocks - 1) begin
      core_samples++;
      report_unknown("host_req_ready", host_req_ready);
      report_unknown("host_rsp_valid", host_rsp_valid);
      report_unknown("dram0_cmd_valid", dram0_cmd_valid);
      report_unknown("dram1_cmd_valid", dram1_cmd_valid);
      report_unknown("dram2_cmd_valid", dram2_cmd_valid);
      report_unknown("dram3_cmd_valid", dram3_cmd_valid);
      report_unknown("dram0_wvalid", dram0_wvalid);
      report_unknown("dram1_wvalid", dram1_wvalid);
      report_unknown("dram2_wvalid", dram2_wvalid);
      report_unknown("dram3_wvalid", dram3_wvalid);
      report_unknown("dram0_rready", dram0_rready);
      report_unknown("dram1_rready", dram1_rready);
      report_unknown("dram2_rready", dram2_rready);
      report_unknown("dram3_rready", dram3_rready);
      if ($isunknown({host_req_ready, host_rsp_valid,
                      dram0_cmd_valid, dram1_cmd_valid, dram2_cmd_valid, dram3_cmd_valid,
                      dram0_wvalid, dram1_wvalid, dram2_wvalid, dram3_wvalid,
                      dram0_rready, dram1_rready, dram2_rready, dram3_rready}))
        core_unknown++;
    end
  end

  always @(posedge pclk) begin
    if (apb_clocks >= ApbResetClocks - 1) begin
      apb_samples++;
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
      if ($isunknown({apb_pready, apb_pslverr}))
        apb_unknown++;
    end
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------

  initial begin
    wait (core_clocks == CoreResetClocks + RunClocks);
    $display("FIGURE core_samples %0d", core_samples);
    $display("FIGURE core_unknown_samples %0d", core_unknown);
    $display("FIGURE apb_samples %0d", apb_samples);
    $display("FIGURE apb_unknown_samples %0d", apb_unknown);
    if (core_samples == 0 || apb_samples == 0)
      $display("FAIL no samples taken");
    $display("SIMULATION DONE");
    $finish;
  end

endmodule
