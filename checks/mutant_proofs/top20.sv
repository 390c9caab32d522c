// ============================================================================
// top20.sv
// Miter of host ingress and slice 0 credits against top mutant 20
// ============================================================================

// Host ingress with the credit counters of slice 0, as fairway_cmc and
// cmc_slice connect them. The reset reaches the slice through the top's
// slice reset register and the slice's entry register. The credits of
// slices 1 to 3 are free inputs.
module top20_group #(
  parameter bit MUTANT      = 1'b0,
  parameter int QUEUE_DEPTH = 24
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              host_open,
  input  logic              host_req_valid,
  input  logic [32:0]       host_req_addr,
  input  logic [11:0]       host_req_tag,
  input  logic [1:0]        host_req_op,
  input  logic [1:0]        host_req_sectors,
  input  logic [511:0]      host_req_data,
  input  logic [3:1]        other_credit,
  input  logic [3:1]        other_wcredit,
  input  logic              free_valid,
  input  logic              free_write,
  output logic              slice_reset_n,
  output logic [1220:0]     observed
);

  logic              host_req_ready;
  logic [3:0]        req_valid;
  logic [3:0][30:0]  req_addr;
  logic [3:0][11:0]  req_tag;
  logic [3:0][1:0]   req_op;
  logic [3:0][1:0]   req_sectors;
  logic [3:0][255:0] req_data;
  logic [3:0]        req_last;
  logic              req_credit;
  logic              req_wcredit;
  logic              slice_rst_n;

  cmc_host_ingress u_ingress (
    .clk, .rst_n (core_rst_n), .host_open,
    .host_req_valid, .host_req_ready, .host_req_addr, .host_req_tag, .host_req_op,
    .host_req_sectors, .host_req_data,
    .req_valid, .req_addr, .req_tag, .req_op, .req_sectors, .req_data, .req_last,
    .req_credit  ({other_credit, req_credit}),
    .req_wcredit ({other_wcredit, req_wcredit})
  );

  always_ff @(posedge clk) begin
    slice_rst_n   <= core_rst_n;
    slice_reset_n <= slice_rst_n;
  end

  cmc_credit_counter #(
    .INITIAL (QUEUE_DEPTH)
  ) u_queue_credit (
    .clk,
    .reset_n (slice_reset_n),
    .freed   ({1'b0, free_valid}),
    .pulse   (req_credit)
  );

  if (MUTANT) begin : g_buffer_credit
    cmc_credit_counter_mutant #(
      .INITIAL (32)
    ) u_buffer_credit (
      .clk,
      .reset_n (slice_reset_n),
      .freed   ({1'b0, free_valid & free_write}),
      .pulse   (req_wcredit)
    );
  end else begin : g_buffer_credit
    cmc_credit_counter #(
      .INITIAL (32)
    ) u_buffer_credit (
      .clk,
      .reset_n (slice_reset_n),
      .freed   ({1'b0, free_valid & free_write}),
      .pulse   (req_wcredit)
    );
  end

  // Every output of the top's request links and host port
  assign observed = {host_req_ready, req_valid, req_addr, req_tag, req_op, req_sectors, req_data, req_last};

  // --------------------------------------------------------------------------
  // Queue entries of slice 0
  // --------------------------------------------------------------------------

  // The slice takes a queue entry with the first beat of every request and
  // frees it, with its write-buffer line for a write, only after it was
  // taken (interface specification, section 8.2). Which entry is freed, and
  // when, is free.
  logic [5:0] held;
  logic [5:0] held_writes;

  always_ff @(posedge clk) begin
    if (!slice_reset_n) begin
      held        <= '0;
      held_writes <= '0;
    end else begin
      held        <= held + 6'(u_ingress.take_queue_credit[0]) - 6'(free_valid);
      held_writes <= held_writes + 6'(u_ingress.take_write_credit[0]) - 6'(free_valid & free_write);
    end
  end

  always_comb begin
    if (free_valid) begin
      assume (slice_reset_n);
      assume (free_write ? (held_writes != 6'd0) : (held != held_writes));
    end
  end

  // --------------------------------------------------------------------------
  // Credits of slices 1 to 3
  // --------------------------------------------------------------------------

  // A slice returns a credit only for an entry or line that it holds, so
  // the top never holds more than the queue depth or 32 (interface
  // specification, section 8.2).
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      if (other_credit[k])
        assume (u_ingress.queue_credits[k] < 6'(QUEUE_DEPTH));
      if (other_wcredit[k])
        assume (u_ingress.write_credits[k] < 6'd32);
    end
  end

  // --------------------------------------------------------------------------
  // Credits of slice 0 at the top
  // --------------------------------------------------------------------------

  // The top holds a write credit for slice 0 whenever it holds a queue
  // credit, in this cycle and in the count it predicts for the next. The
  // prediction is not used in a cycle that ends in reset.
  logic enough_credits;

  assign enough_credits = (~u_ingress.queue_ok[0] | u_ingress.write_ok[0]) &
                          (~core_rst_n | ~u_ingress.queue_ok_next[0] | u_ingress.write_ok_next[0]);

endmodule

module top20 (
  input logic         clk,
  input logic         core_rst_n,
  input logic         host_open,
  input logic         host_req_valid,
  input logic [32:0]  host_req_addr,
  input logic [11:0]  host_req_tag,
  input logic [1:0]   host_req_op,
  input logic [1:0]   host_req_sectors,
  input logic [511:0] host_req_data,
  input logic [3:1]   other_credit,
  input logic [3:1]   other_wcredit,
  input logic         free_valid,
  input logic         free_write
);

`ifdef DEEP_QUEUE
  localparam int QUEUE_DEPTH = 29;
`else
  localparam int QUEUE_DEPTH = 24;
`endif

  logic [1220:0] gold_observed;
  logic [1220:0] gate_observed;
  logic          slice_reset_n;

  top20_group #(.MUTANT (1'b0), .QUEUE_DEPTH (QUEUE_DEPTH)) gold (.*, .observed (gold_observed));
  top20_group #(.MUTANT (1'b1), .QUEUE_DEPTH (QUEUE_DEPTH)) gate (.*, .slice_reset_n (), .observed (gate_observed));

`define SAME(PATH) (gold.PATH == gate.PATH)

  // --------------------------------------------------------------------------
  // Start state and reset
  // --------------------------------------------------------------------------

  // Both designs start from one state in a core reset. A core reset lasts at
  // least 32 cycles (interface specification, section 12.1), counted here
  // on the top's synchronized reset.
  logic       first = 1'b1;
  logic       settled = 1'b0;
  logic [5:0] reset_cycles;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!core_rst_n && !slice_reset_n)
      settled <= 1'b1;
    if (!core_rst_n)
      reset_cycles <= (reset_cycles == 6'd32) ? reset_cycles : reset_cycles + 6'd1;
    else
      reset_cycles <= '0;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (reset_cycles == 6'd0);
      assume (`SAME(u_ingress.slot_valid) && `SAME(u_ingress.slot_second) && `SAME(u_ingress.slot_oldest));
      assume (`SAME(u_ingress.host_req_ready) && `SAME(u_ingress.link_select_q) && `SAME(u_ingress.pick_q));
      assume (`SAME(u_ingress.slot_addr) && `SAME(u_ingress.slot_tag) && `SAME(u_ingress.slot_op));
      assume (`SAME(u_ingress.slot_sectors) && `SAME(u_ingress.slot_data));
      assume (`SAME(u_ingress.queue_credits) && `SAME(u_ingress.write_credits));
      assume (`SAME(slice_rst_n) && `SAME(slice_reset_n) && `SAME(held) && `SAME(held_writes));
      assume (`SAME(u_queue_credit.pending) && `SAME(u_queue_credit.pulse));
      assume (`SAME(g_buffer_credit.u_buffer_credit.pending) && `SAME(g_buffer_credit.u_buffer_credit.pulse));
    end
    if (reset_cycles != 6'd0 && reset_cycles < 6'd32)
      assume (!core_rst_n);
  end

  // The first reset has reached the top and the slice once settled is set,
  // within three cycles. The top's reset runs two cycles ahead of the
  // slice's.
  logic top_was_reset;
  logic slice_was_reset;
  logic consistent;

  always_ff @(posedge clk) begin
    top_was_reset   <= !core_rst_n;
    slice_was_reset <= !slice_reset_n;
  end

  assign consistent = settled && !(top_was_reset && !slice_was_reset);

`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (reset_cycles <= 6'd32);
    if (!first)
      assert (top_was_reset == (reset_cycles != 6'd0));
    if (!settled)
      assert ((first || reset_cycles != 6'd0) && reset_cycles < 6'd3);
  end
`endif

`ifdef CREDITS_ONLY

  // --------------------------------------------------------------------------
  // Credit invariant
  // --------------------------------------------------------------------------

  // Proved on each design alone, from its first reset on, by induction
  // over the conserved credit sums. Those sums do not hold in the two cycles
  // in which the top is already reset and the slice is not.
`define CREDITS(COPY) \
  if (settled) begin \
    assert (COPY.enough_credits); \
    assert (COPY.held_writes <= COPY.held); \
    assert (COPY.slice_rst_n == !top_was_reset); \
    if (top_was_reset) \
      assert (COPY.u_ingress.queue_credits[0] == 6'd0 && COPY.u_ingress.write_credits[0] == 6'd0); \
    if (COPY.u_ingress.take_queue_credit[0]) \
      assert (COPY.u_ingress.queue_credits[0] != 6'd0); \
    if (COPY.u_ingress.take_write_credit[0]) \
      assert (COPY.u_ingress.write_credits[0] != 6'd0); \
    assert (COPY.u_ingress.write_credits[0] >= COPY.u_ingress.queue_credits[0]); \
  end \
  if (consistent) begin \
    assert (8'(COPY.u_ingress.queue_credits[0]) + 8'(COPY.u_queue_credit.pending) + \
            8'(COPY.u_queue_credit.pulse) + 8'(COPY.held) == 8'(QUEUE_DEPTH)); \
    assert (8'(COPY.u_ingress.write_credits[0]) + 8'(COPY.g_buffer_credit.u_buffer_credit.pending) + \
            8'(COPY.g_buffer_credit.u_buffer_credit.pulse) + 8'(COPY.held_writes) == 8'd32); \
    assert (8'(COPY.g_buffer_credit.u_buffer_credit.pending) <= 8'(COPY.u_queue_credit.pending) + 8'd8); \
    assert (8'(COPY.g_buffer_credit.u_buffer_credit.pending) + 8'(COPY.g_buffer_credit.u_buffer_credit.pulse) <= \
            8'(COPY.u_queue_credit.pending) + 8'(COPY.u_queue_credit.pulse) + 8'd8); \
  end

  // The link selects are registered from the next slot state, so they name
  // the slot that may fire toward each slice, and host_req_ready promises a
  // free slot.
`define INGRESS(COPY) \
  begin \
    logic [1:0] unblocked; \
    for (int i = 0; i < 2; i++) \
      unblocked[i] = COPY.u_ingress.slot_valid[i] & \
                     ~(COPY.u_ingress.slot_valid[1-i] & \
                       (COPY.u_ingress.slot_slice_packed[1-i] == COPY.u_ingress.slot_slice_packed[i]) & \
                       (COPY.u_ingress.slot_oldest == 1'(1-i))); \
    assert (!(COPY.u_ingress.host_req_ready && (&COPY.u_ingress.keep))); \
    for (int i = 0; i < 2; i++) \
      if (COPY.u_ingress.slot_second[i]) \
        assert (COPY.u_ingress.slot_valid[i] && COPY.u_ingress.slot_two_beat[i]); \
    for (int k = 0; k < 4; k++) begin \
      if (COPY.u_ingress.take_queue_credit[k]) \
        assert (COPY.u_ingress.queue_ok[k]); \
      if (COPY.u_ingress.take_write_credit[k]) \
        assert (COPY.u_ingress.write_ok[k]); \
    end \
    for (int k = 0; k < 4; k++) begin \
      assert (COPY.u_ingress.pick_q[k] == (unblocked[1] && COPY.u_ingress.slot_slice_packed[1] == 2'(k))); \
      assert (COPY.u_ingress.link_select_q[k] == \
              {unblocked[1] && COPY.u_ingress.slot_slice_packed[1] == 2'(k) && COPY.u_ingress.slot_second[1], \
               unblocked[1] && COPY.u_ingress.slot_slice_packed[1] == 2'(k) && !COPY.u_ingress.slot_second[1], \
               unblocked[0] && COPY.u_ingress.slot_slice_packed[0] == 2'(k) && COPY.u_ingress.slot_second[0], \
               unblocked[0] && COPY.u_ingress.slot_slice_packed[0] == 2'(k) && !COPY.u_ingress.slot_second[0]}); \
    end \
  end

`ifdef OUTPUTS_ONLY
  always_comb begin
    if (settled) begin
      assert (gold.enough_credits);
      assert (gate.enough_credits);
    end
  end
`else
  always_comb begin
    if (!first) begin
      `INGRESS(gold)
      `INGRESS(gate)
    end
  end

  always_comb begin
    `CREDITS(gold)
    `CREDITS(gate)
  end
`endif

`else

  // --------------------------------------------------------------------------
  // Credit invariant, as proved
  // --------------------------------------------------------------------------

  // The credit task proves this on each design alone. Taking it here in
  // every cycle is sound because every state that the miter reaches before
  // its first failing assertion is one that each design reaches alone. The
  // negative case leaves it out.
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (settled) begin
      assume (gold.enough_credits);
      assume (gate.enough_credits);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Request payload
  // --------------------------------------------------------------------------

  // A slot's payload registers load the host request whenever the slot's
  // capture flag is set. The flags are asserted equal below, so from an
  // equal start the payloads stay equal until the first cycle in which an
  // assertion fails. Taking them as equal therefore hides no failure, and it
  // spares the solver 1,122 register pairs.
  always_comb begin
    assume (`SAME(u_ingress.slot_addr) && `SAME(u_ingress.slot_tag) && `SAME(u_ingress.slot_op));
    assume (`SAME(u_ingress.slot_sectors) && `SAME(u_ingress.slot_data));
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (gold_observed == gate_observed);
    assert (`SAME(u_ingress.capture));
  end

  // Every register agrees but the write credits of slice 0 at the top and
  // in the slice's counter.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (`SAME(u_ingress.slot_valid) && `SAME(u_ingress.slot_second) && `SAME(u_ingress.slot_oldest));
    assert (`SAME(u_ingress.host_req_ready) && `SAME(u_ingress.link_select_q) && `SAME(u_ingress.pick_q));
    assert (`SAME(u_ingress.queue_credits) && `SAME(u_ingress.write_credits[3:1]));
    assert (`SAME(slice_rst_n) && `SAME(slice_reset_n) && `SAME(held) && `SAME(held_writes));
    assert (`SAME(u_queue_credit.pending) && `SAME(u_queue_credit.pulse));
  end
`endif

`endif

endmodule
