// ============================================================================
// top92.sv
// Miter of the metadata cache of slice 0 against top mutant 92
// ============================================================================

// The sequencer, the slice's reset and BIST entry registers, macro block and
// collar enable as in cmc_slice, and the metadata cache at the slice's queue
// depth. The other 32 fail bits are free.
module top92_group #(
  parameter bit MUTANT = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,
  input  logic               test_mode,
  input  logic               start,
  input  logic [39:0]        bist_fail_in,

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

  output logic               done,
  output logic [39:0]        fail,
  output logic [7:0]         meta_fail,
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

  logic            bist_enable;
  logic            bist_write;
  logic            bist_read;
  logic [7:0]      bist_addr;
  logic            bist_data;
  logic            bist_compare;
  logic            bist_expect;
  logic            bist_clear;
  logic [3:0][9:0] sequencer_fail;

  // bits 0 to 7 of slice 0 are the metadata macros
  always_comb begin
    sequencer_fail         = bist_fail_in;
    sequencer_fail[0][7:0] = meta_fail;
  end

  cmc_mbist u_mbist (
    .clk, .rst_n, .mbist_mode, .start,
    .bist_enable, .bist_write, .bist_read, .bist_addr, .bist_data,
    .bist_compare, .bist_expect, .bist_clear,
    .bist_fail (sequencer_fail),
    .done, .fail
  );

  // Slice reset, one top register and the slice's entry register
  logic slice_rst_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    reset_n     <= slice_rst_n;
  end

  // Slice entry registers, as in cmc_slice
  logic       bist_enable_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_compare_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic       macro_block;
  logic       collar_enable;
  logic       fail_clear;

  always_ff @(posedge clk) begin
    bist_enable_q  <= bist_enable;
    bist_write_q   <= bist_write;
    bist_read_q    <= bist_read;
    bist_addr_q    <= bist_addr;
    bist_data_q    <= bist_data;
    bist_compare_q <= bist_compare;
    bist_expect_q  <= bist_expect;
    bist_clear_q   <= bist_clear;
  end

  assign macro_block   = bist_enable_q | mbist_mode;
  assign collar_enable = bist_enable_q & mbist_mode;
  assign fail_clear    = bist_clear_q | ~reset_n;

  if (MUTANT) begin : g_cache
    cmc_meta_cache_mutant #(
      .QUEUE_DEPTH (24)
    ) u_meta_cache (
      .*,
      .bist_enable  (collar_enable),
      .bist_write   (bist_write_q),
      .bist_read    (bist_read_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_compare (bist_compare_q),
      .bist_expect  (bist_expect_q),
      .bist_clear   (fail_clear),
      .bist_fail    (meta_fail)
    );
  end else begin : g_cache
    cmc_meta_cache #(
      .QUEUE_DEPTH (24)
    ) u_meta_cache (
      .*,
      .bist_enable  (collar_enable),
      .bist_write   (bist_write_q),
      .bist_read    (bist_read_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_compare (bist_compare_q),
      .bist_expect  (bist_expect_q),
      .bist_clear   (fail_clear),
      .bist_fail    (meta_fail)
    );
  end

endmodule

// ----------------------------------------------------------------------------
// Tag macros of both designs
// ----------------------------------------------------------------------------

// The mutant may write a tag macro in a cycle in which the original leaves
// it idle, so the two contents can differ. The word at one address, free
// but fixed over the trace, is held exactly in both. Every access of it
// returns the word held before the edge. An equal access of any other
// address returns one word in both. The original's output after an idle
// cycle is unknown in the kit and is taken as the mutant's. Reads must be
// equal in both designs, and a read of the held address must find both
// words equal. The run record gives the argument that this covers every
// address.
module tag_pair (
  input logic        clk,
  input logic        check,
  input logic [7:0]  tracked_address,
  input logic        gold_ce,
  input logic        gold_we,
  input logic [7:0]  gold_addr,
  input logic [31:0] gold_wdata,
  input logic [31:0] gold_rdata,
  input logic        gate_ce,
  input logic        gate_we,
  input logic [7:0]  gate_addr,
  input logic [31:0] gate_wdata,
  input logic [31:0] gate_rdata
);

  logic [31:0] gold_word;
  logic [31:0] gate_word;
  logic        gold_tracked_q = 1'b0;
  logic        gate_tracked_q = 1'b0;
  logic [31:0] gold_old_q;
  logic [31:0] gate_old_q;
  logic        same_access;
  logic        same_access_q = 1'b1;
  logic        extra_write_q = 1'b0;

  assign same_access = (gold_ce == gate_ce) &&
                       (!gold_ce || (gold_we == gate_we && gold_addr == gate_addr));

  always_ff @(posedge clk) begin
    if (gold_ce && gold_we && gold_addr == tracked_address)
      gold_word <= gold_wdata;
    if (gate_ce && gate_we && gate_addr == tracked_address)
      gate_word <= gate_wdata;
    gold_tracked_q <= gold_ce && gold_addr == tracked_address;
    gate_tracked_q <= gate_ce && gate_addr == tracked_address;
    gold_old_q     <= gold_word;
    gate_old_q     <= gate_word;
    same_access_q  <= same_access;
    extra_write_q  <= !gold_ce && gate_ce;
  end

  // accesses
  always_comb begin
    if (check) begin
      if (gold_ce)
        assert (gate_ce && gold_we == gate_we && gold_addr == gate_addr && gold_wdata == gate_wdata);
      if (gate_ce && !gold_ce)
        assert (gate_we);
      if (gold_ce && !gold_we && gold_addr == tracked_address)
        assert (gold_word == gate_word);
    end
  end

  // read data
  always_comb begin
    if (gold_tracked_q)
      assume (gold_rdata == gold_old_q);
    if (gate_tracked_q)
      assume (gate_rdata == gate_old_q);
    if (same_access_q && !gold_tracked_q)
      assume (gold_rdata == gate_rdata);
    if (extra_write_q)
      assume (gold_rdata == gate_rdata);
  end

endmodule

module top92 (
  input logic               clk,
  input logic               rst_n,
  input logic               mbist_mode,
  input logic               test_mode,
  input logic               start,
  input logic [39:0]        bist_fail_in,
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
  input logic [4:0]         lock_end_index,
  input logic [7:0]         tracked_address
);

`define OUTPUT_LIST(SIDE) \
  logic        SIDE``_done; \
  logic [39:0] SIDE``_fail; \
  logic [7:0]  SIDE``_meta_fail; \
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
  .done            (SIDE``_done), \
  .fail            (SIDE``_fail), \
  .meta_fail       (SIDE``_meta_fail), \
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

  // Both designs start from one state and take a core reset in the first
  // four cycles, so that the metadata cache is reset behind the slice's two
  // reset registers. In those cycles mbist_mode and the BIST enable are low
  // and no request comes, so the two designs cannot yet differ. The outputs
  // are compared from the first cycle after it. The negative case has no
  // reset and no mode rules, and checks only the outputs.
  logic [2:0] start_count = 3'd4;
  logic       checked;
  logic       whole_run = 1'b0;
  logic       quiet = 1'b0;

  always_ff @(posedge clk) begin
    if (start_count != 3'd0)
      start_count <= start_count - 3'd1;
  end

`ifdef OUTPUTS_ONLY
  assign checked = 1'b0;
`else
  assign checked = (start_count == 3'd0);
`endif

  top92_group #(.MUTANT (1'b0)) gold (.*, `OUTPUT_PORTS(gold));
  top92_group #(.MUTANT (1'b1)) gate (.*, `OUTPUT_PORTS(gate));

`define SRAM(SIDE, WAY, KIND) SIDE.g_cache.u_meta_cache.g_way[WAY].KIND

`define DATA_PAIR(WAY) \
  macro_pair #( \
    .ADDR_WIDTH (8), \
    .WIDTH      (64) \
  ) u_data_pair_``WAY ( \
    .clk, \
    .gold_ce    (`SRAM(gold, WAY, u_data).macro_ce), \
    .gold_we    (`SRAM(gold, WAY, u_data).macro_we), \
    .gold_addr  (`SRAM(gold, WAY, u_data).macro_addr), \
    .gold_wdata (`SRAM(gold, WAY, u_data).macro_wdata), \
    .gold_rdata (`SRAM(gold, WAY, u_data).macro_rdata), \
    .gate_ce    (`SRAM(gate, WAY, u_data).macro_ce), \
    .gate_we    (`SRAM(gate, WAY, u_data).macro_we), \
    .gate_addr  (`SRAM(gate, WAY, u_data).macro_addr), \
    .gate_wdata (`SRAM(gate, WAY, u_data).macro_wdata), \
    .gate_rdata (`SRAM(gate, WAY, u_data).macro_rdata) \
  );

`define TAG_PAIR(WAY) \
  tag_pair u_tag_pair_``WAY ( \
    .clk, \
    .check      (checked), \
    .tracked_address, \
    .gold_ce    (`SRAM(gold, WAY, u_tag).macro_ce), \
    .gold_we    (`SRAM(gold, WAY, u_tag).macro_we), \
    .gold_addr  (`SRAM(gold, WAY, u_tag).macro_addr), \
    .gold_wdata (`SRAM(gold, WAY, u_tag).macro_wdata), \
    .gold_rdata (`SRAM(gold, WAY, u_tag).macro_rdata), \
    .gate_ce    (`SRAM(gate, WAY, u_tag).macro_ce), \
    .gate_we    (`SRAM(gate, WAY, u_tag).macro_we), \
    .gate_addr  (`SRAM(gate, WAY, u_tag).macro_addr), \
    .gate_wdata (`SRAM(gate, WAY, u_tag).macro_wdata), \
    .gate_rdata (`SRAM(gate, WAY, u_tag).macro_rdata) \
  );

  `DATA_PAIR(0)
  `DATA_PAIR(1)
  `DATA_PAIR(2)
  `DATA_PAIR(3)
  `TAG_PAIR(0)
  `TAG_PAIR(1)
  `TAG_PAIR(2)
  `TAG_PAIR(3)

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

`define SAME(PATH) (gold.PATH == gate.PATH)
`define CACHE(NAME) `SAME(g_cache.u_meta_cache.NAME)
`define SAME_SRAM(WAY, KIND) \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.bypass_q) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.read_issued) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.collar_valid) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.collar_one) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.collar_zero) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.bist_fail)
`define SAME_WAY(WAY) `SAME_SRAM(WAY, u_data) && `SAME_SRAM(WAY, u_tag)
`define SAME_COLLAR(WAY, KIND) \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.bypass_q) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.read_issued) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.collar_valid) && \
  `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.bist_fail) && \
  (!gold.g_cache.u_meta_cache.g_way[WAY].KIND.collar_valid || \
   `SAME(g_cache.u_meta_cache.g_way[WAY].KIND.mismatch))
`define SAME_COLLARS(WAY) `SAME_COLLAR(WAY, u_data) && `SAME_COLLAR(WAY, u_tag)
`define SAME_TOP \
  `SAME(u_mbist.state) && `SAME(u_mbist.element) && `SAME(u_mbist.phase) && \
  `SAME(u_mbist.address) && `SAME(u_mbist.drain_count) && `SAME(u_mbist.done) && \
  `SAME(u_mbist.fail) && `SAME(u_mbist.compare_delay) && `SAME(u_mbist.expect_delay) && \
  `SAME(bist_enable) && `SAME(bist_write) && `SAME(bist_read) && `SAME(bist_addr) && \
  `SAME(bist_data) && `SAME(bist_compare) && `SAME(bist_expect) && `SAME(bist_clear) && \
  `SAME(bist_enable_q) && `SAME(bist_write_q) && `SAME(bist_read_q) && `SAME(bist_addr_q) && \
  `SAME(bist_data_q) && `SAME(bist_compare_q) && `SAME(bist_expect_q) && `SAME(bist_clear_q) && \
  `SAME(slice_rst_n) && `SAME(reset_n)
`define SAME_CACHE \
  `CACHE(fill_q) && `CACHE(fill_owner_q) && `CACHE(fill_set) && `CACHE(fill_entry_q) && \
  `CACHE(lru) && `CACHE(sweep_set) && `CACHE(sweep_done) && \
  `CACHE(port_op) && `CACHE(port_set) && `CACHE(port_way) && `CACHE(port_tag) && \
  `CACHE(port_entry) && `CACHE(port_index) && `CACHE(read_valid) && `CACHE(read_update) && \
  `CACHE(read_index) && `CACHE(read_line) && `CACHE(read_write) && `CACHE(read_sectors) && \
  `CACHE(read_stale) && `CACHE(read_way) && `CACHE(result_valid) && `CACHE(result_update) && \
  `CACHE(result_index) && `CACHE(result_line) && `CACHE(result_write) && \
  `CACHE(result_sectors) && `CACHE(result_stale_q)
`define SAME_RESULT \
  `CACHE(result_hit) && `CACHE(result_way) && `CACHE(result_entry)

  always_comb begin
`ifndef FREE_MODES
    if (start_count != 3'd0)
      assume (!rst_n);
`endif
    if (start_count == 3'd4) begin
      assume (`SAME_TOP);
      assume (`SAME_CACHE && `CACHE(locked));
      assume (`SAME_RESULT);
      assume (`SAME_WAY(0) && `SAME_WAY(1) && `SAME_WAY(2) && `SAME_WAY(3));
      assume (u_tag_pair_0.gold_word == u_tag_pair_0.gate_word);
      assume (u_tag_pair_1.gold_word == u_tag_pair_1.gate_word);
      assume (u_tag_pair_2.gold_word == u_tag_pair_2.gate_word);
      assume (u_tag_pair_3.gold_word == u_tag_pair_3.gate_word);
      assume (u_data_pair_0.same_access_q && u_data_pair_1.same_access_q);
      assume (u_data_pair_2.same_access_q && u_data_pair_3.same_access_q);
      assume (u_tag_pair_0.same_access_q && !u_tag_pair_0.extra_write_q);
      assume (u_tag_pair_1.same_access_q && !u_tag_pair_1.extra_write_q);
      assume (u_tag_pair_2.same_access_q && !u_tag_pair_2.extra_write_q);
      assume (u_tag_pair_3.same_access_q && !u_tag_pair_3.extra_write_q);
      assume (!u_tag_pair_0.gold_tracked_q && !u_tag_pair_0.gate_tracked_q);
      assume (!u_tag_pair_1.gold_tracked_q && !u_tag_pair_1.gate_tracked_q);
      assume (!u_tag_pair_2.gold_tracked_q && !u_tag_pair_2.gate_tracked_q);
      assume (!u_tag_pair_3.gold_tracked_q && !u_tag_pair_3.gate_tracked_q);
      assume (!whole_run && !quiet);
    end
  end

  // --------------------------------------------------------------------------
  // Modes and requests
  // --------------------------------------------------------------------------

  // test_mode is static within a mode, and no mode has test_mode and
  // mbist_mode both at 1 (interface specification, sections 2.1 and 11).
  // mbist_mode rises only with the host port idle and falls only into a
  // core reset (section 10.1, steps 1 and 5). With no request outstanding
  // the queue holds no entry, so the cache gets no lookup, replay, entry
  // access or fill from two cycles before mbist_mode rises until the slice
  // is in reset. The queue starts a lock only on a decided result (request
  // queue, lock_start).
  logic       test_mode_q;
  logic       mbist_mode_q;
  logic       mbist_mode_q2;
  logic [7:0] tracked_address_q;
  logic       request;
  logic       request_q;
  logic       request_q2;

  assign request = new_valid | replay_valid | update_read | update_write | fill_valid;

  always_ff @(posedge clk) begin
    test_mode_q       <= test_mode;
    mbist_mode_q      <= mbist_mode;
    mbist_mode_q2     <= mbist_mode_q;
    tracked_address_q <= tracked_address;
    request_q         <= request;
    request_q2        <= request_q;
    if (!gold.reset_n)
      quiet <= 1'b0;
    else if (mbist_mode)
      quiet <= 1'b1;
  end

  always_comb begin
    if (start_count != 3'd4) begin
      assume (test_mode == test_mode_q);
      assume (tracked_address == tracked_address_q);
`ifndef FREE_MODES
      if (mbist_mode_q && !mbist_mode)
        assume (!rst_n);
      if (mbist_mode && !mbist_mode_q)
        assume (!request_q && !request_q2);
`endif
    end
    assume (!(test_mode && mbist_mode));
`ifndef FREE_MODES
    if (mbist_mode || quiet)
      assume (!request);
`endif
    if (lock_start)
      assume (gold_result_valid && !gold_result_update);
`ifndef FREE_MODES
    if (start_count != 3'd0)
      assume (!request && !lock_start && !mbist_mode);
    if (start_count == 3'd4)
      assume (!gold.bist_enable && !gold.bist_enable_q);
`endif
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // The result fields are taken only with result_valid (request queue,
  // decide, and relocation engine).
  always_comb begin
    if (start_count == 3'd0) begin
      assert (gold_done == gate_done);
      assert (gold_fail == gate_fail);
      assert (gold_meta_fail == gate_meta_fail);
      assert (gold_sweep_done == gate_sweep_done);
      assert (gold_new_accept == gate_new_accept);
      assert (gold_replay_accept == gate_replay_accept);
      assert (gold_update_accept == gate_update_accept);
      assert (gold_fill_done == gate_fill_done);
      assert (gold_fill_done_owner == gate_fill_done_owner);
      assert (gold_result_valid == gate_result_valid);
      if (gold_result_valid) begin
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
    end
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // Every register agrees but the result's hit, way and entry, which agree
  // with result_valid. A held tag word differs between the designs only
  // from the mutant's sweep write on the rise of mbist_mode until the
  // sweep after the core reset, or element 1 of a run, writes it again.
  // Until then no read reaches it.
  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;
  localparam logic [2:0] PORT_IDLE        = 3'd0;
  localparam logic [2:0] PORT_LOOKUP      = 3'd1;
  localparam logic [2:0] PORT_UPDATE_READ = 3'd2;
  localparam logic [2:0] PORT_SWEEP       = 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode)
      whole_run <= 1'b0;
    else if (gold.u_mbist.state == CLEAR)
      whole_run <= 1'b1;
  end

  logic [2:0] element;
  logic [7:0] address;
  logic       running;
  logic       passed;
  logic       pending_write;
  logic       pending_read;
  logic       sweep_ahead;
  logic       reset_coming;
  logic [3:0] differ;
  logic       port_read;

  assign element       = gold.u_mbist.element;
  assign address       = gold.u_mbist.address;
  assign running       = whole_run && (gold.u_mbist.state == RUN || gold.u_mbist.state == DRAIN);
  assign passed        = gold.u_mbist.state == DRAIN || element != 3'd0 || address > tracked_address;
  assign pending_write = (gold.bist_write && gold.bist_addr == tracked_address) ||
                         (gold.bist_write_q && gold.bist_addr_q == tracked_address);
  assign pending_read  = (gold.bist_read && gold.bist_addr == tracked_address) ||
                         (gold.bist_read_q && gold.bist_addr_q == tracked_address);
  assign sweep_ahead   = (!gold.g_cache.u_meta_cache.sweep_done &&
                          gold.g_cache.u_meta_cache.sweep_set <= tracked_address) ||
                         (gold.g_cache.u_meta_cache.port_op == PORT_SWEEP &&
                          gold.g_cache.u_meta_cache.port_set == tracked_address);
  assign reset_coming  = !rst_n || !gold.slice_rst_n || !gold.reset_n;
  assign port_read     = gold.g_cache.u_meta_cache.port_op == PORT_LOOKUP ||
                         gold.g_cache.u_meta_cache.port_op == PORT_UPDATE_READ;

  assign differ[0] = u_tag_pair_0.gold_word != u_tag_pair_0.gate_word;
  assign differ[1] = u_tag_pair_1.gold_word != u_tag_pair_1.gate_word;
  assign differ[2] = u_tag_pair_2.gold_word != u_tag_pair_2.gate_word;
  assign differ[3] = u_tag_pair_3.gold_word != u_tag_pair_3.gate_word;

`ifndef OUTPUTS_ONLY
  always_comb begin
    if (start_count != 3'd4) begin
      assert (`SAME_TOP);
      assert (`SAME_CACHE);
      if (gold.g_cache.u_meta_cache.fill_q)
        assert (`CACHE(locked));
      if (gold.g_cache.u_meta_cache.result_valid)
        assert (`SAME_RESULT);
      assert (`SAME_COLLARS(0) && `SAME_COLLARS(1) && `SAME_COLLARS(2) && `SAME_COLLARS(3));
      assert (u_data_pair_0.same_access_q && u_data_pair_1.same_access_q);
      assert (u_data_pair_2.same_access_q && u_data_pair_3.same_access_q);
    end
    if (start_count != 3'd0 && start_count != 3'd4)
      assert (differ == '0 && !gold.bist_enable_q);
    if (start_count == 3'd0) begin

      // sequencer and BIST pipeline
      if (gold.u_mbist.state != 2'd0 || whole_run || gold.bist_enable)
        assert (mbist_mode_q);
      if (gold.bist_enable_q)
        assert (mbist_mode_q2);
      if (gold.u_mbist.state == RUN || gold.u_mbist.state == DRAIN)
        assert (whole_run && element <= 3'd5);
      if (gold.u_mbist.state == DRAIN)
        assert (element == 3'd5 && !gold.u_mbist.phase);
      if (element == 3'd0 || element == 3'd5)
        assert (!gold.u_mbist.phase);
      assert (!(gold.bist_read && gold.bist_write) && !(gold.bist_read_q && gold.bist_write_q));
      if (gold.bist_read || gold.bist_write)
        assert (running);
      if (whole_run && (gold.bist_read_q || gold.bist_write_q))
        assert (gold.bist_enable_q);

      // metadata port
      if (gold.g_cache.u_meta_cache.port_op != PORT_IDLE)
        assert (!mbist_mode_q && (!gold.bist_enable_q || reset_coming));
      if (port_read)
        assert (gold.g_cache.u_meta_cache.sweep_done);
      if (quiet || mbist_mode)
        assert (!gold.g_cache.u_meta_cache.fill_q &&
                (gold.g_cache.u_meta_cache.port_op == PORT_IDLE ||
                 gold.g_cache.u_meta_cache.port_op == PORT_SWEEP));
      if (quiet && !mbist_mode)
        assert (reset_coming);

      // held tag words
      if (differ != '0) begin
        assert (!test_mode);
        assert (!port_read && !pending_read);
        assert (!running || !passed || pending_write);
        if (!mbist_mode && !reset_coming)
          assert (sweep_ahead);
      end
    end
  end
`endif

endmodule
