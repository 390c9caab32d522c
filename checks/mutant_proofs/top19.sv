// ============================================================================
// top19.sv
// Miter of relocation and chunk buffer against top mutant 19
// ============================================================================

// Relocation engine and free-chunk buffer as cmc_slice connects them
module top19_group #(
  parameter bit MUTANT      = 1'b0,
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_mode,
  input  logic                         macro_block,
  input  logic                         bist_enable,
  input  logic                         bist_write,
  input  logic                         bist_read,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_data,
  input  logic                         bist_compare,
  input  logic                         bist_expect,
  input  logic                         bist_clear,
  input  logic                         push_valid,
  input  logic [27:0]                  push_chunk,
  input  logic [29:0]                  reloc_base,
  input  logic [QUEUE_DEPTH-1:0]       entry_relocate,
  input  logic [QUEUE_DEPTH-1:0][30:0] entry_line,
  input  logic [QUEUE_DEPTH-1:0][1:0]  entry_sectors,
  input  logic [QUEUE_DEPTH-1:0][29:0] entry_addr,
  input  logic [QUEUE_DEPTH-1:0][1:0]  entry_offset,
  input  logic [QUEUE_DEPTH-1:0][1:0]  entry_way,
  input  logic                         job_take,
  input  logic                         accepted_valid,
  input  logic                         accepted_engine,
  input  logic                         update_accept,
  input  logic                         result_valid,
  input  logic                         result_update,
  input  logic [63:0]                  result_entry,
  output logic [200:0]                 observed
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);

  logic                   bist_fail;
  logic                   chunk_empty;
  logic [6:0]             chunk_count;
  logic                   chunk_pop;
  logic                   chunk_grant;
  logic [27:0]            chunk_data;
  logic                   chunk_wait;
  logic                   job_valid;
  logic [1:0]             job_kind;
  logic [29:0]            job_addr;
  logic [1:0]             job_offset;
  logic [1:0]             job_sectors;
  logic [INDEX_WIDTH-1:0] job_index;
  logic [2:0]             job_word;
  logic [63:0]            job_data;
  logic                   update_read;
  logic                   update_write;
  logic [7:0]             update_set;
  logic [1:0]             update_way;
  logic [63:0]            update_entry;
  logic                   done_valid;
  logic [INDEX_WIDTH-1:0] done_index;

  if (MUTANT) begin : g_mutant
    cmc_chunk_buffer_mutant u_chunk_buffer (
      .clk, .reset_n, .test_mode, .macro_block,
      .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
      .bist_compare, .bist_expect, .bist_clear, .bist_fail,
      .push_valid, .push_chunk,
      .pop_request (chunk_pop),
      .pop_grant   (chunk_grant),
      .pop_chunk   (chunk_data),
      .empty       (chunk_empty),
      .count       (chunk_count)
    );
  end else begin : g_original
    cmc_chunk_buffer u_chunk_buffer (
      .clk, .reset_n, .test_mode, .macro_block,
      .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
      .bist_compare, .bist_expect, .bist_clear, .bist_fail,
      .push_valid, .push_chunk,
      .pop_request (chunk_pop),
      .pop_grant   (chunk_grant),
      .pop_chunk   (chunk_data),
      .empty       (chunk_empty),
      .count       (chunk_count)
    );
  end

  cmc_relocation #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_relocation (
    .clk, .reset_n, .reloc_base,
    .entry_relocate, .entry_line, .entry_sectors, .entry_addr, .entry_offset, .entry_way,
    .chunk_empty, .chunk_pop, .chunk_grant, .chunk_data, .chunk_wait,
    .job_valid, .job_kind, .job_addr, .job_offset, .job_sectors, .job_index, .job_word, .job_data,
    .job_take, .accepted_valid, .accepted_engine,
    .update_read, .update_write, .update_set, .update_way, .update_entry,
    .update_accept, .result_valid, .result_update, .result_entry,
    .done_valid, .done_index
  );

  // Every output that leaves the pair in cmc_slice
  assign observed = {bist_fail, chunk_empty, chunk_count, chunk_wait,
                     job_valid, job_kind, job_addr, job_offset, job_sectors, job_index, job_word, job_data,
                     update_read, update_write, update_set, update_way, update_entry,
                     done_valid, done_index};

endmodule

module top19 #(
  parameter int QUEUE_DEPTH = 24
) (
  input logic                         clk,
  input logic                         reset_n,
  input logic                         test_mode,
  input logic                         macro_block,
  input logic                         bist_enable,
  input logic                         bist_write,
  input logic                         bist_read,
  input logic [7:0]                   bist_addr,
  input logic                         bist_data,
  input logic                         bist_compare,
  input logic                         bist_expect,
  input logic                         bist_clear,
  input logic                         push_valid,
  input logic [27:0]                  push_chunk,
  input logic [29:0]                  reloc_base,
  input logic [QUEUE_DEPTH-1:0]       entry_relocate,
  input logic [QUEUE_DEPTH-1:0][30:0] entry_line,
  input logic [QUEUE_DEPTH-1:0][1:0]  entry_sectors,
  input logic [QUEUE_DEPTH-1:0][29:0] entry_addr,
  input logic [QUEUE_DEPTH-1:0][1:0]  entry_offset,
  input logic [QUEUE_DEPTH-1:0][1:0]  entry_way,
  input logic                         job_take,
  input logic                         accepted_valid,
  input logic                         accepted_engine,
  input logic                         update_accept,
  input logic                         result_valid,
  input logic                         result_update,
  input logic [63:0]                  result_entry
);

  logic [200:0] gold_observed;
  logic [200:0] gate_observed;

  top19_group #(.MUTANT (1'b0), .QUEUE_DEPTH (QUEUE_DEPTH)) gold (.*, .observed (gold_observed));
  top19_group #(.MUTANT (1'b1), .QUEUE_DEPTH (QUEUE_DEPTH)) gate (.*, .observed (gate_observed));

  macro_pair #(
    .ADDR_WIDTH (6),
    .WIDTH      (28)
  ) u_macro (
    .clk,
    .gold_ce    (gold.g_original.u_chunk_buffer.u_sram.macro_ce),
    .gold_we    (gold.g_original.u_chunk_buffer.u_sram.macro_we),
    .gold_addr  (gold.g_original.u_chunk_buffer.u_sram.macro_addr),
    .gold_wdata (gold.g_original.u_chunk_buffer.u_sram.macro_wdata),
    .gold_rdata (gold.g_original.u_chunk_buffer.u_sram.macro_rdata),
    .gate_ce    (gate.g_mutant.u_chunk_buffer.u_sram.macro_ce),
    .gate_we    (gate.g_mutant.u_chunk_buffer.u_sram.macro_we),
    .gate_addr  (gate.g_mutant.u_chunk_buffer.u_sram.macro_addr),
    .gate_wdata (gate.g_mutant.u_chunk_buffer.u_sram.macro_wdata),
    .gate_rdata (gate.g_mutant.u_chunk_buffer.u_sram.macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  // Both designs start from one state and take a core reset in the first
  // two cycles, which also loads the relocation index. The outputs are
  // compared from the first cycle after that reset.
  logic [1:0] start = 2'd2;

  always_ff @(posedge clk) begin
    if (start != 2'd0)
      start <= start - 2'd1;
  end

  always_comb begin
    if (start != 2'd0)
      assume (!reset_n);
    if (start == 2'd2) begin
      assume (gold.u_relocation.step       == gate.u_relocation.step);
      assume (gold.u_relocation.index      == gate.u_relocation.index);
      assume (gold.u_relocation.chunk      == gate.u_relocation.chunk);
      assume (gold.u_relocation.chunk_addr == gate.u_relocation.chunk_addr);
      assume (gold.u_relocation.entry      == gate.u_relocation.entry);
      assume (gold.g_original.u_chunk_buffer.write_pointer == gate.g_mutant.u_chunk_buffer.write_pointer);
      assume (gold.g_original.u_chunk_buffer.read_pointer  == gate.g_mutant.u_chunk_buffer.read_pointer);
      assume (gold.g_original.u_chunk_buffer.count         == gate.g_mutant.u_chunk_buffer.count);
      assume (gold.g_original.u_chunk_buffer.u_sram.bypass_q     == gate.g_mutant.u_chunk_buffer.u_sram.bypass_q);
      assume (gold.g_original.u_chunk_buffer.u_sram.read_issued  == gate.g_mutant.u_chunk_buffer.u_sram.read_issued);
      assume (gold.g_original.u_chunk_buffer.u_sram.collar_valid == gate.g_mutant.u_chunk_buffer.u_sram.collar_valid);
      assume (gold.g_original.u_chunk_buffer.u_sram.collar_one   == gate.g_mutant.u_chunk_buffer.u_sram.collar_one);
      assume (gold.g_original.u_chunk_buffer.u_sram.collar_zero  == gate.g_mutant.u_chunk_buffer.u_sram.collar_zero);
      assume (gold.g_original.u_chunk_buffer.u_sram.bist_fail    == gate.g_mutant.u_chunk_buffer.u_sram.bist_fail);
    end
  end

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // test_mode is static within a mode (interface specification, sections
  // 2.1, 8.1 and 11), so it is held over the whole trace.
  logic test_mode_q;

  always_ff @(posedge clk) begin
    test_mode_q <= test_mode;
  end

  always_comb begin
    if (start != 2'd2)
      assume (test_mode == test_mode_q);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    if (start == 2'd0)
      assert (gold_observed == gate_observed);
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // The relocation engine waits for a chunk only while the buffer holds one,
  // so the two pop grants agree and so does every register of the pair.
  // These assertions are proved with the outputs and guide the solver. The
  // negative case leaves them out, so that only an output can fail there.
  localparam logic [3:0] R_POP = 4'd1;

`ifndef OUTPUTS_ONLY
  always_comb begin
    if (start == 2'd0) begin
      assert (gold.u_relocation.step != R_POP || gold.g_original.u_chunk_buffer.count != 7'd0);
      assert (u_macro.same_access_q);
      assert (gold.u_relocation.step       == gate.u_relocation.step);
      assert (gold.u_relocation.index      == gate.u_relocation.index);
      assert (gold.u_relocation.chunk      == gate.u_relocation.chunk);
      assert (gold.u_relocation.chunk_addr == gate.u_relocation.chunk_addr);
      assert (gold.u_relocation.entry      == gate.u_relocation.entry);
      assert (gold.g_original.u_chunk_buffer.write_pointer == gate.g_mutant.u_chunk_buffer.write_pointer);
      assert (gold.g_original.u_chunk_buffer.read_pointer  == gate.g_mutant.u_chunk_buffer.read_pointer);
      assert (gold.g_original.u_chunk_buffer.count         == gate.g_mutant.u_chunk_buffer.count);
      assert (gold.g_original.u_chunk_buffer.u_sram.bypass_q     == gate.g_mutant.u_chunk_buffer.u_sram.bypass_q);
      assert (gold.g_original.u_chunk_buffer.u_sram.read_issued  == gate.g_mutant.u_chunk_buffer.u_sram.read_issued);
      assert (gold.g_original.u_chunk_buffer.u_sram.collar_valid == gate.g_mutant.u_chunk_buffer.u_sram.collar_valid);
      assert (gold.g_original.u_chunk_buffer.u_sram.collar_one   == gate.g_mutant.u_chunk_buffer.u_sram.collar_one);
      assert (gold.g_original.u_chunk_buffer.u_sram.collar_zero  == gate.g_mutant.u_chunk_buffer.u_sram.collar_zero);
      assert (gold.g_original.u_chunk_buffer.u_sram.bist_fail    == gate.g_mutant.u_chunk_buffer.u_sram.bist_fail);
    end
  end
`endif

endmodule
