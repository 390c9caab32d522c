// ============================================================================
// scan_flush_tb.sv
// Shift and capture through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam realtime ClockHalf = 5.0;

  // chains.svh gives NumChains, LongestChain, ChainLength and ChainInverts.
  `include "chains.svh"
  `include "dut.svh"

  localparam int Tail = 64;
  localparam int ShiftClocks = LongestChain + Tail;

  logic [NumChains-1:0] pattern [ShiftClocks];
  logic [NumChains-1:0] second  [ShiftClocks];
  int mismatches = 0;
  int unknown_captures = 0;
  int unloaded_bits = 0;
  int checked_bits = 0;

  initial clk = 1'b0;
  always #(ClockHalf) clk = ~clk;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  function automatic logic [NumChains-1:0] random_word();
    logic [NumChains-1:0] word;
    for (int chain = 0; chain < NumChains; chain++)
      word[chain] = $urandom() & 1;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Each step samples scan_out before its shift clock, so step 0 of an
  // unload shows the captured value of the flop next to scan_out. Bit n of
  // a chain's input appears at its output at step n + length, inverted when
  // the chain holds an odd number of inversions. Before that the output
  // unloads what the chain held, which must be known after a capture.
  task automatic shift(input string phase, input bit check_loaded);
    for (int step = 0; step < ShiftClocks; step++) begin
      scan_in = (phase == "flush") ? pattern[step] : second[step];
      #1;
      for (int chain = 0; chain < NumChains; chain++) begin
        if (step >= ChainLength[chain]) begin
          logic expected;
          expected = ((phase == "flush") ? pattern[step - ChainLength[chain]][chain]
                                         : second[step - ChainLength[chain]][chain]) ^ ChainInverts[chain];
          checked_bits++;
          if (scan_out[chain] !== expected) begin
            if (mismatches < 20)
              $display("FAIL %s: scan_out[%0d] is %b at clock %0d, expected %b", phase, chain,
                       scan_out[chain], step, expected);
            mismatches++;
          end
        end else if (check_loaded) begin
          unloaded_bits++;
          if ($isunknown(scan_out[chain])) begin
            $display("UNKNOWN %0d %0d %b", chain, step, scan_out[chain]);
            unknown_captures++;
          end
        end
      end
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int seed = 17;

  initial begin
    void'($urandom(seed));
    for (int step = 0; step < ShiftClocks; step++) begin
      pattern[step] = random_word();
      second[step]  = random_word();
    end
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    mbist_mode = 1'b0;
    rst_n      = 1'b1;
    scan_in    = '0;

    shift("flush", 1'b0);

    // One capture clock with the chains full, then the captured values are
    // unloaded while a second pattern goes in behind them.
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    shift("after capture", 1'b1);

    $display("FIGURE chains %0d", NumChains);
    $display("FIGURE longest_chain %0d", LongestChain);
    $display("FIGURE checked_bits %0d", checked_bits);
    $display("FIGURE shift_mismatches %0d", mismatches);
    $display("FIGURE unloaded_bits %0d", unloaded_bits);
    $display("FIGURE unknown_captures %0d", unknown_captures);
    if (checked_bits == 0 || unloaded_bits == 0)
      $display("FAIL no bit was checked");
    $display("SIMULATION DONE");
    $finish;
  end

endmodule
