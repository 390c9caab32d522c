// ============================================================================
// fakeram7_256x32.sv
// Behavioural model of the 256x32 kit SRAM
// ============================================================================

// Bits set in stuck_high read as 1 from every instance. A bench sets them
// to plant a defect for MBIST, and they stay 0 otherwise.
package fakeram7_256x32_defect;
  logic [31:0] stuck_high = '0;
endpackage

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];

  // A write replaces the word and returns the old one. With ce_in low the
  // output goes unknown, as in the kit, so users must take read data only in
  // the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] | fakeram7_256x32_defect::stuck_high;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
