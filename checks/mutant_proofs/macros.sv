// ============================================================================
// macros.sv
// Kit SRAM stand-ins for the mutant proofs
// ============================================================================

// The read port of each stand-in is left undriven, so the proof script turns
// it into a free input of every cycle. macro_pair then ties the two copies'
// read data together wherever the two macros were accessed alike.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

// ----------------------------------------------------------------------------
// Original and mutated macro, side by side
// ----------------------------------------------------------------------------

// Both macros must receive the same writes, which keeps their contents
// equal. A read then returns the same word in both when both made the same
// access at the last edge, including both idle (the kit's unknown output is
// taken as one unknown). Any other access leaves the two words unrelated.
module macro_pair #(
  parameter int ADDR_WIDTH = 8,
  parameter int WIDTH      = 64
) (
  input logic                  clk,
  input logic                  gold_ce,
  input logic                  gold_we,
  input logic [ADDR_WIDTH-1:0] gold_addr,
  input logic [WIDTH-1:0]      gold_wdata,
  input logic [WIDTH-1:0]      gold_rdata,
  input logic                  gate_ce,
  input logic                  gate_we,
  input logic [ADDR_WIDTH-1:0] gate_addr,
  input logic [WIDTH-1:0]      gate_wdata,
  input logic [WIDTH-1:0]      gate_rdata
);

  logic gold_write;
  logic gate_write;
  logic same_access;
  logic same_access_q = 1'b1;

  assign gold_write  = gold_ce & gold_we;
  assign gate_write  = gate_ce & gate_we;
  assign same_access = (gold_ce == gate_ce) &&
                       (!gold_ce || (gold_we == gate_we && gold_addr == gate_addr));

  always_ff @(posedge clk) begin
    same_access_q <= same_access;
  end

  // writes
  always_comb begin
    assert (gold_write == gate_write);
    if (gold_write)
      assert (gold_addr == gate_addr && gold_wdata == gate_wdata);
  end

  // reads
  always_comb begin
    if (same_access_q)
      assume (gold_rdata == gate_rdata);
  end

endmodule
