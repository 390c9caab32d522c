// ============================================================================
// fakeram7_64x256.sv
// Behavioural model of the 64x256 kit SRAM
// ============================================================================

// Bits set in stuck_high read as 1 from every instance. A bench sets them
// to plant a defect for MBIST, and they stay 0 otherwise.
package fakeram7_64x256_defect;
  logic [255:0] stuck_high = '0;
endpackage

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

  // A write replaces the word and returns the old one. With ce_in low the
  // output goes unknown, as in the kit, so users must take read data only in
  // the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] | fakeram7_64x256_defect::stuck_high;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
