// ============================================================================
// fakeram7_64x28.sv
// Behavioural model of the 64x28 kit SRAM
// ============================================================================

// Bits set in stuck_high read as 1 from every instance. A bench sets them
// to plant a defect for MBIST, and they stay 0 otherwise.
package fakeram7_64x28_defect;
  logic [27:0] stuck_high = '0;
endpackage

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [0:63];

  // A write replaces the word and returns the old one. With ce_in low the
  // output goes unknown, as in the kit, so users must take read data only in
  // the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] | fakeram7_64x28_defect::stuck_high;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
