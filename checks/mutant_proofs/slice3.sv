// ============================================================================
// slice3.sv
// Miter of write buffer and DRAM port against slice mutant 3
// ============================================================================

// Write buffer and its one reader, the DRAM port, as cmc_slice connects
// them. The collar enable and the macro block are formed from the slice's
// registered BIST enable as in cmc_slice.
module slice3_group #(
  parameter  bit MUTANT      = 1'b0,
  parameter  int QUEUE_DEPTH = 24,
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   mbist_mode,
  input  logic                   bist_enable_q,
  input  logic                   bist_write_q,
  input  logic                   bist_read_q,
  input  logic [7:0]             bist_addr_q,
  input  logic                   bist_data_q,
  input  logic                   bist_compare_q,
  input  logic                   bist_expect_q,
  input  logic                   fail_clear,

  input  logic                   job_read_valid,
  input  logic [INDEX_WIDTH-1:0] job_read_index,
  input  logic [1:0]             job_read_phase,
  input  logic [29:0]            job_read_addr,
  input  logic [1:0]             job_read_offset,
  input  logic [1:0]             job_read_size,
  input  logic [2:0]             job_read_word,
  input  logic                   job_write_valid,
  input  logic [INDEX_WIDTH-1:0] job_write_index,
  input  logic [29:0]            job_write_addr,
  input  logic [1:0]             job_write_offset,
  input  logic [1:0]             job_write_size,
  input  logic [1:0]             job_write_sectors,
  input  logic                   engine_valid,
  input  logic [1:0]             engine_kind,
  input  logic [29:0]            engine_addr,
  input  logic [1:0]             engine_offset,
  input  logic [1:0]             engine_sectors,
  input  logic [INDEX_WIDTH-1:0] engine_index,
  input  logic [2:0]             engine_word,
  input  logic [63:0]            engine_data,
  input  logic                   beat_valid,
  input  logic                   beat_row,
  input  logic [1:0]             arrive_sectors,
  input  logic [INDEX_WIDTH-1:0] arrive_index,
  input  logic [255:0]           beat_data,
  input  logic                   free_valid,
  input  logic [INDEX_WIDTH-1:0] free_index,
  input  logic                   read_space,
  input  logic                   dram_cmd_ready,
  input  logic                   dram_wready,
  output logic [348:0]           observed
);

  logic                   macro_block;
  logic                   collar_enable;
  logic                   buffer_fail;
  logic                   buffer_read;
  logic [4:0]             buffer_slot;
  logic                   buffer_row;
  logic                   buffer_grant;
  logic [255:0]           buffer_data;

  logic                   read_take;
  logic                   write_take;
  logic                   engine_take;
  logic                   read_push;
  logic [1:0]             read_kind;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [1:0]             read_offset;
  logic [1:0]             read_size;
  logic                   read_burst;
  logic                   read_last;
  logic [2:0]             read_word;
  logic                   dram_cmd_valid;
  logic                   dram_cmd_write;
  logic [4:0]             dram_cmd_bank;
  logic [19:0]            dram_cmd_row;
  logic [4:0]             dram_cmd_col;
  logic [255:0]           dram_wdata;
  logic [31:0]            dram_wstrb;
  logic                   dram_wvalid;
  logic                   accepted_valid;
  logic                   accepted_engine;
  logic [INDEX_WIDTH-1:0] accepted_index;

  assign macro_block   = bist_enable_q | mbist_mode;
  assign collar_enable = bist_enable_q & mbist_mode;

  if (MUTANT) begin : g_buffer
    cmc_write_buffer_mutant u_write_buffer (
      .clk, .test_mode, .macro_block,
      .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
      .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
      .bist_expect (bist_expect_q), .bist_clear (fail_clear), .bist_fail (buffer_fail),
      .beat_valid, .beat_row, .beat_data, .beat_slot (5'(arrive_index)),
      .read_request (buffer_read), .read_slot (buffer_slot), .read_row (buffer_row),
      .read_grant (buffer_grant), .read_data (buffer_data)
    );
  end else begin : g_buffer
    cmc_write_buffer u_write_buffer (
      .clk, .test_mode, .macro_block,
      .bist_enable (collar_enable), .bist_write (bist_write_q), .bist_read (bist_read_q),
      .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_compare (bist_compare_q),
      .bist_expect (bist_expect_q), .bist_clear (fail_clear), .bist_fail (buffer_fail),
      .beat_valid, .beat_row, .beat_data, .beat_slot (5'(arrive_index)),
      .read_request (buffer_read), .read_slot (buffer_slot), .read_row (buffer_row),
      .read_grant (buffer_grant), .read_data (buffer_data)
    );
  end

  cmc_dram_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dram_port (
    .clk, .reset_n,
    .job_read_valid, .job_read_index, .job_read_phase, .job_read_addr, .job_read_offset,
    .job_read_size, .job_read_word, .read_take,
    .job_write_valid, .job_write_index, .job_write_addr, .job_write_offset, .job_write_size,
    .job_write_sectors, .write_take,
    .engine_valid, .engine_kind, .engine_addr, .engine_offset, .engine_sectors, .engine_index,
    .engine_word, .engine_data, .engine_take,
    .beat_valid, .beat_row, .beat_sectors (arrive_sectors), .beat_index (arrive_index), .beat_data,
    .free_valid, .free_index,
    .buffer_read, .buffer_slot, .buffer_row, .buffer_grant, .buffer_data,
    .read_space, .read_push, .read_kind, .read_index, .read_offset, .read_size, .read_burst,
    .read_last, .read_word,
    .dram_cmd_valid, .dram_cmd_ready, .dram_cmd_write, .dram_cmd_bank, .dram_cmd_row,
    .dram_cmd_col, .dram_wdata, .dram_wstrb, .dram_wvalid, .dram_wready,
    .accepted_valid, .accepted_engine, .accepted_index
  );

  // Every output that leaves the pair in cmc_slice
  assign observed = {buffer_fail, read_take, write_take, engine_take,
                     read_push, read_kind, read_index, read_offset, read_size, read_burst, read_last, read_word,
                     dram_cmd_valid, dram_cmd_write, dram_cmd_bank, dram_cmd_row, dram_cmd_col,
                     dram_wdata, dram_wstrb, dram_wvalid,
                     accepted_valid, accepted_engine, accepted_index};

endmodule

module slice3 #(
  parameter  int QUEUE_DEPTH = 24,
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input logic                   clk,
  input logic                   reset_n,
  input logic                   test_mode,
  input logic                   mbist_mode,
  input logic                   bist_enable_q,
  input logic                   bist_write_q,
  input logic                   bist_read_q,
  input logic [7:0]             bist_addr_q,
  input logic                   bist_data_q,
  input logic                   bist_compare_q,
  input logic                   bist_expect_q,
  input logic                   fail_clear,
  input logic                   job_read_valid,
  input logic [INDEX_WIDTH-1:0] job_read_index,
  input logic [1:0]             job_read_phase,
  input logic [29:0]            job_read_addr,
  input logic [1:0]             job_read_offset,
  input logic [1:0]             job_read_size,
  input logic [2:0]             job_read_word,
  input logic                   job_write_valid,
  input logic [INDEX_WIDTH-1:0] job_write_index,
  input logic [29:0]            job_write_addr,
  input logic [1:0]             job_write_offset,
  input logic [1:0]             job_write_size,
  input logic [1:0]             job_write_sectors,
  input logic                   engine_valid,
  input logic [1:0]             engine_kind,
  input logic [29:0]            engine_addr,
  input logic [1:0]             engine_offset,
  input logic [1:0]             engine_sectors,
  input logic [INDEX_WIDTH-1:0] engine_index,
  input logic [2:0]             engine_word,
  input logic [63:0]            engine_data,
  input logic                   beat_valid,
  input logic                   beat_row,
  input logic [1:0]             arrive_sectors,
  input logic [INDEX_WIDTH-1:0] arrive_index,
  input logic [255:0]           beat_data,
  input logic                   free_valid,
  input logic [INDEX_WIDTH-1:0] free_index,
  input logic                   read_space,
  input logic                   dram_cmd_ready,
  input logic                   dram_wready
);

  logic [348:0] gold_observed;
  logic [348:0] gate_observed;

  slice3_group #(.MUTANT (1'b0), .QUEUE_DEPTH (QUEUE_DEPTH)) gold (.*, .observed (gold_observed));
  slice3_group #(.MUTANT (1'b1), .QUEUE_DEPTH (QUEUE_DEPTH)) gate (.*, .observed (gate_observed));

  // The mutant reads the macro in idle BIST cycles, so the two macros are
  // modelled together: equal writes, and equal read data after equal
  // accesses only.
  macro_pair #(
    .ADDR_WIDTH (6),
    .WIDTH      (256)
  ) u_macro (
    .clk,
    .gold_ce    (gold.g_buffer.u_write_buffer.u_sram.macro_ce),
    .gold_we    (gold.g_buffer.u_write_buffer.u_sram.macro_we),
    .gold_addr  (gold.g_buffer.u_write_buffer.u_sram.macro_addr),
    .gold_wdata (gold.g_buffer.u_write_buffer.u_sram.macro_wdata),
    .gold_rdata (gold.g_buffer.u_write_buffer.u_sram.macro_rdata),
    .gate_ce    (gate.g_buffer.u_write_buffer.u_sram.macro_ce),
    .gate_we    (gate.g_buffer.u_write_buffer.u_sram.macro_we),
    .gate_addr  (gate.g_buffer.u_write_buffer.u_sram.macro_addr),
    .gate_wdata (gate.g_buffer.u_write_buffer.u_sram.macro_wdata),
    .gate_rdata (gate.g_buffer.u_write_buffer.u_sram.macro_rdata)
  );

`define SAME(PATH) (gold.PATH == gate.PATH)
`define SRAM g_buffer.u_write_buffer.u_sram
`define PORT_1 \
  `SAME(u_dram_port.accepted_engine) && `SAME(u_dram_port.accepted_index) && \
  `SAME(u_dram_port.accepted_valid) && `SAME(u_dram_port.beat_burst) && \
  `SAME(u_dram_port.beat_second) && `SAME(u_dram_port.capture) && \
  `SAME(u_dram_port.capture_row) && `SAME(u_dram_port.capture_sectors) && \
  `SAME(u_dram_port.capture_target) && `SAME(u_dram_port.cmd_addr) && \
  `SAME(u_dram_port.cmd_engine) && `SAME(u_dram_port.cmd_final) && \
  `SAME(u_dram_port.cmd_index) && `SAME(u_dram_port.dram_cmd_valid) && \
  `SAME(u_dram_port.dram_cmd_write) && `SAME(u_dram_port.dram_wdata)
`define PORT_2 \
  `SAME(u_dram_port.dram_wstrb) && `SAME(u_dram_port.dram_wvalid) && \
  `SAME(u_dram_port.line_addr) && `SAME(u_dram_port.line_asked) && \
  `SAME(u_dram_port.line_base) && `SAME(u_dram_port.line_behind) && \
  `SAME(u_dram_port.line_engine) && `SAME(u_dram_port.line_final) && \
  `SAME(u_dram_port.line_half) && `SAME(u_dram_port.line_index) && \
  `SAME(u_dram_port.line_issued) && `SAME(u_dram_port.line_narrow) && \
  `SAME(u_dram_port.line_offset) && `SAME(u_dram_port.line_pair) && \
  `SAME(u_dram_port.line_sectors) && `SAME(u_dram_port.line_size)
`define PORT_3 \
  `SAME(u_dram_port.line_two) && `SAME(u_dram_port.line_valid) && \
  `SAME(u_dram_port.next_base) && `SAME(u_dram_port.owed) && \
  `SAME(u_dram_port.read_addr) && `SAME(u_dram_port.read_busy) && \
  `SAME(u_dram_port.read_job_burst) && `SAME(u_dram_port.read_job_index) && \
  `SAME(u_dram_port.read_job_offset) && `SAME(u_dram_port.read_job_size) && \
  `SAME(u_dram_port.read_job_word) && `SAME(u_dram_port.read_phase) && \
  `SAME(u_dram_port.read_two) && `SAME(u_dram_port.select_q) && \
  `SAME(u_dram_port.staged_full) && `SAME(u_dram_port.staged_index) && \
  `SAME(u_dram_port.staged_valid) && `SAME(u_dram_port.staging)
`define PORT_4 \
  `SAME(u_dram_port.spare) && `SAME(u_dram_port.spare_select) && \
  `SAME(u_dram_port.strobe_q) && `SAME(u_dram_port.tail_beat) && \
  `SAME(u_dram_port.tail_rows)
`define WRAPPER \
  `SAME(`SRAM.read_issued) && `SAME(`SRAM.collar_valid) && \
  `SAME(`SRAM.collar_one) && `SAME(`SRAM.collar_zero) && `SAME(`SRAM.bist_fail)

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------

  // Both designs start from one state and take a core reset in the first
  // two cycles. The outputs are compared from the first cycle after it.
  logic [1:0] start = 2'd2;

  always_ff @(posedge clk) begin
    if (start != 2'd0)
      start <= start - 2'd1;
  end

  always_comb begin
    if (start != 2'd0)
      assume (!reset_n);
    if (start == 2'd2) begin
      assume (`PORT_1);
      assume (`PORT_2);
      assume (`PORT_3);
      assume (`PORT_4);
      assume (`WRAPPER);
      assume (`SAME(`SRAM.bypass_q));
    end
  end

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // test_mode is static within a mode (interface specification, sections
  // 2.1, 8.1 and 11), so it is held over the whole trace. The negative case
  // lets it change.
  logic test_mode_q;

  always_ff @(posedge clk) begin
    test_mode_q <= test_mode;
  end

`ifndef MODE_CHANGE
  always_comb begin
    if (start != 2'd2)
      assume (test_mode == test_mode_q);
  end
`endif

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

  // Every register of the DRAM port and the collar agrees, and so does the
  // read data in each cycle in which the port captures it. The bypass
  // register may differ after an idle BIST cycle in test_mode. These
  // assertions are proved with the outputs and guide the solver. The
  // negative case leaves them out, so that only an output can fail there.
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (start == 2'd0) begin
      assert (`PORT_1);
      assert (`PORT_2);
      assert (`PORT_3);
      assert (`PORT_4);
      assert (`WRAPPER);
      if (gold.u_dram_port.capture)
        assert (`SAME(buffer_data));
    end
  end
`endif

endmodule
