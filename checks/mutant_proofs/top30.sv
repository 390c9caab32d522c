// ============================================================================
// top30.sv
// Miter of the metadata cache of slice 0 against top mutant 30
// ============================================================================

// The metadata cache at the slice's queue depth, every input free. reset_n
// stands for the slice's entry register, which passes the core reset on
// unchanged in length.
module top30_group #(
  parameter bit MUTANT = 1'b0
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               macro_block,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_compare,
  input  logic               bist_expect,
  input  logic               bist_clear,
  input  logic               new_valid,
  input  logic [4:0]         new_index,
  input  logic [7:0]         new_set,
  input  logic               replay_valid,
  input  logic [4:0]         replay_index,
  input  logic [7:0]         replay_set,
  input  logic               update_read,
  input  logic               update_write,
  input  logic [7:0]         update_set,
  input  logic [1:0]         update_way,
  input  logic [63:0]        update_entry,
  input  logic               fill_valid,
  input  logic [4:0]         fill_owner,
  input  logic [63:0]        fill_entry,
  input  logic [23:0][30:0]  entry_line,
  input  logic [23:0]        entry_write,
  input  logic [23:0][1:0]   entry_sectors,
  input  logic [23:0]        entry_lock,
  input  logic [23:0][1:0]   entry_way,
  input  logic               lock_start,
  input  logic               lock_end,
  input  logic [4:0]         lock_end_index,

  output logic [7:0]         bist_fail,
  output logic               sweep_done,
  output logic               new_accept,
  output logic               replay_accept,
  output logic               update_accept,
  output logic               fill_done,
  output logic [4:0]         fill_done_owner,
  output logic               result_valid,
  output logic               result_update,
  output logic [4:0]         result_index,
  output logic [30:0]        result_line,
  output logic               result_write,
  output logic [1:0]         result_sectors,
  output logic               result_stale,
  output logic               result_hit,
  output logic [1:0]         result_way,
  output logic [63:0]        result_entry
);

  if (MUTANT) begin : g_cache
    cmc_meta_cache_mutant #(
      .QUEUE_DEPTH (24)
    ) u_meta_cache (.*);
  end else begin : g_cache
    cmc_meta_cache #(
      .QUEUE_DEPTH (24)
    ) u_meta_cache (.*);
  end

endmodule

module top30 (
  input logic               clk,
  input logic               reset_n,
  input logic               test_mode,
  input logic               macro_block,
  input logic               bist_enable,
  input logic               bist_write,
  input logic               bist_read,
  input logic [7:0]         bist_addr,
  input logic               bist_data,
  input logic               bist_compare,
  input logic               bist_expect,
  input logic               bist_clear,
  input logic               new_valid,
  input logic [4:0]         new_index,
  input logic [7:0]         new_set,
  input logic               replay_valid,
  input logic [4:0]         replay_index,
  input logic [7:0]         replay_set,
  input logic               update_read,
  input logic               update_write,
  input logic [7:0]         update_set,
  input logic [1:0]         update_way,
  input logic [63:0]        update_entry,
  input logic               fill_valid,
  input logic [4:0]         fill_owner,
  input logic [63:0]        fill_entry,
  input logic [23:0][30:0]  entry_line,
  input logic [23:0]        entry_write,
  input logic [23:0][1:0]   entry_sectors,
  input logic [23:0]        entry_lock,
  input logic [23:0][1:0]   entry_way,
  input logic               lock_start,
  input logic               lock_end,
  input logic [4:0]         lock_end_index
);

`define OUTPUT_LIST(SIDE) \
  logic [7:0]  SIDE``_bist_fail; \
  logic        SIDE``_sweep_done; \
  logic        SIDE``_new_accept; \
  logic        SIDE``_replay_accept; \
  logic        SIDE``_update_accept; \
  logic        SIDE``_fill_done; \
  logic [4:0]  SIDE``_fill_done_owner; \
  logic        SIDE``_result_valid; \
  logic        SIDE``_result_update; \
  logic [4:0]  SIDE``_result_index; \
  logic [30:0] SIDE``_result_line; \
  logic        SIDE``_result_write; \
  logic [1:0]  SIDE``_result_sectors; \
  logic        SIDE``_result_stale; \
  logic        SIDE``_result_hit; \
  logic [1:0]  SIDE``_result_way; \
  logic [63:0] SIDE``_result_entry;

`define OUTPUT_PORTS(SIDE) \
  .bist_fail       (SIDE``_bist_fail), \
  .sweep_done      (SIDE``_sweep_done), \
  .new_accept      (SIDE``_new_accept), \
  .replay_accept   (SIDE``_replay_accept), \
  .update_accept   (SIDE``_update_accept), \
  .fill_done       (SIDE``_fill_done), \
  .fill_done_owner (SIDE``_fill_done_owner), \
  .result_valid    (SIDE``_result_valid), \
  .result_update   (SIDE``_result_update), \
  .result_index    (SIDE``_result_index), \
  .result_line     (SIDE``_result_line), \
  .result_write    (SIDE``_result_write), \
  .result_sectors  (SIDE``_result_sectors), \
  .result_stale    (SIDE``_result_stale), \
  .result_hit      (SIDE``_result_hit), \
  .result_way      (SIDE``_result_way), \
  .result_entry    (SIDE``_result_entry)

  `OUTPUT_LIST(gold)
  `OUTPUT_LIST(gate)

  top30_group #(.MUTANT (1'b0)) gold (.*, `OUTPUT_PORTS(gold));
  top30_group #(.MUTANT (1'b1)) gate (.*, `OUTPUT_PORTS(gate));

`define SRAM(SIDE, WAY, KIND) SIDE.g_cache.u_meta_cache.g_way[WAY].KIND

`define PAIR(WAY, KIND, WORD_BITS) \
  macro_pair #( \
    .ADDR_WIDTH (8), \
    .WIDTH      (WORD_BITS) \
  ) u_``KIND``_pair_``WAY ( \
    .clk, \
    .gold_ce    (`SRAM(gold, WAY, KIND).macro_ce), \
    .gold_we    (`SRAM(gold, WAY, KIND).macro_we), \
    .gold_addr  (`SRAM(gold, WAY, KIND).macro_addr), \
    .gold_wdata (`SRAM(gold, WAY, KIND).macro_wdata), \
    .gold_rdata (`SRAM(gold, WAY, KIND).macro_rdata), \
    .gate_ce    (`SRAM(gate, WAY, KIND).macro_ce), \
    .gate_we    (`SRAM(gate, WAY, KIND).macro_we), \
    .gate_addr  (`SRAM(gate, WAY, KIND).macro_addr), \
    .gate_wdata (`SRAM(gate, WAY, KIND).macro_wdata), \
    .gate_rdata (`SRAM(gate, WAY, KIND).macro_rdata) \
  );

  `PAIR(0, u_data, 64)
  `PAIR(1, u_data, 64)
  `PAIR(2, u_data, 64)
  `PAIR(3, u_data, 64)
  `PAIR(0, u_tag, 32)
  `PAIR(1, u_tag, 32)
  `PAIR(2, u_tag, 32)
  `PAIR(3, u_tag, 32)

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  // Both designs start from one state, at any value, in or out of reset.
`define SAME(PATH) (gold.PATH == gate.PATH)
`define CACHE(NAME) `SAME(g_cache.u_meta_cache.NAME)
`define SAME_SRAM(WAY, KIND) \
  `CACHE(g_way[WAY].KIND.bypass_q) && `CACHE(g_way[WAY].KIND.read_issued) && \
  `CACHE(g_way[WAY].KIND.collar_valid) && `CACHE(g_way[WAY].KIND.collar_one) && \
  `CACHE(g_way[WAY].KIND.collar_zero) && `CACHE(g_way[WAY].KIND.bist_fail)
`define SAME_WAY(WAY) `SAME_SRAM(WAY, u_data) && `SAME_SRAM(WAY, u_tag)
`define SAME_CACHE \
  `CACHE(fill_q) && `CACHE(fill_owner_q) && `CACHE(fill_set) && `CACHE(fill_entry_q) && \
  `CACHE(locked) && `CACHE(lru) && `CACHE(sweep_set) && `CACHE(sweep_done) && \
  `CACHE(port_op) && `CACHE(port_set) && `CACHE(port_way) && `CACHE(port_tag) && \
  `CACHE(port_entry) && `CACHE(port_index) && `CACHE(read_update) && \
  `CACHE(read_index) && `CACHE(read_line) && `CACHE(read_write) && `CACHE(read_sectors) && \
  `CACHE(read_stale) && `CACHE(read_way) && `CACHE(result_valid) && `CACHE(result_update) && \
  `CACHE(result_index) && `CACHE(result_line) && `CACHE(result_write) && \
  `CACHE(result_sectors) && `CACHE(result_stale_q) && `CACHE(result_hit) && \
  `CACHE(result_way) && `CACHE(result_entry)

  logic first = 1'b1;
  logic was_low = 1'b0;
  logic was_low_twice = 1'b0;

  always_ff @(posedge clk) begin
    first         <= 1'b0;
    was_low       <= !reset_n;
    was_low_twice <= was_low && !reset_n;
  end

  always_comb begin
    if (first) begin
      assume (`SAME_CACHE && `CACHE(read_valid));
      assume (`SAME_WAY(0) && `SAME_WAY(1) && `SAME_WAY(2) && `SAME_WAY(3));
      assume (!was_low && !was_low_twice);
    end
  end

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // A core reset lasts at least 32 cycles (interface specification,
  // section 12.1), and the two registers on its way into the slice keep
  // its length. Two cycles are enough here. A reset that the trace starts
  // in has already lasted long enough. The negative case allows one cycle.
`ifndef SHORT_RESET
  always_comb begin
    if (!first && was_low && !was_low_twice)
      assume (!reset_n);
  end
`endif

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (gold_bist_fail == gate_bist_fail);
    assert (gold_sweep_done == gate_sweep_done);
    assert (gold_new_accept == gate_new_accept);
    assert (gold_replay_accept == gate_replay_accept);
    assert (gold_update_accept == gate_update_accept);
    assert (gold_fill_done == gate_fill_done);
    assert (gold_fill_done_owner == gate_fill_done_owner);
    assert (gold_result_valid == gate_result_valid);
    assert (gold_result_update == gate_result_update);
    assert (gold_result_index == gate_result_index);
    assert (gold_result_line == gate_result_line);
    assert (gold_result_write == gate_result_write);
    assert (gold_result_sectors == gate_result_sectors);
    assert (gold_result_stale == gate_result_stale);
    assert (gold_result_hit == gate_result_hit);
    assert (gold_result_way == gate_result_way);
    assert (gold_result_entry == gate_result_entry);
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // Every register agrees but read_valid, which differs only after the first
  // edge of a reset, and then the reset holds one more edge and clears it
  // in both. Every macro sees the same accesses in both designs.
  localparam logic [2:0] PORT_IDLE = 3'd0;

`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (`SAME_CACHE);
    assert (`SAME_WAY(0) && `SAME_WAY(1) && `SAME_WAY(2) && `SAME_WAY(3));
    assert (u_u_data_pair_0.same_access_q && u_u_data_pair_1.same_access_q);
    assert (u_u_data_pair_2.same_access_q && u_u_data_pair_3.same_access_q);
    assert (u_u_tag_pair_0.same_access_q && u_u_tag_pair_1.same_access_q);
    assert (u_u_tag_pair_2.same_access_q && u_u_tag_pair_3.same_access_q);
    if (!was_low || was_low_twice)
      assert (`CACHE(read_valid));
    if (was_low)
      assert (!gold.g_cache.u_meta_cache.read_valid && gold.g_cache.u_meta_cache.port_op == PORT_IDLE);
  end
`endif

endmodule
