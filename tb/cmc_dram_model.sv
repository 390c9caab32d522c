// ============================================================================
// cmc_dram_model.sv
// DDR5 subchannel controller model with protocol checks
// ============================================================================

`timescale 1ns / 1ps

module cmc_dram_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port,
  input  logic [7:0]   stall_pct,
  input  logic [7:0]   read_latency,
  input  logic [7:0]   latency_extra,
  input  logic         hold_writes,
  input  logic         hold_commands,
  input  logic [29:0]  slow_low,
  input  logic [29:0]  slow_high,
  input  logic [15:0]  slow_extra,
  input  logic [7:0]   wready_low,
  input  logic [7:0]   wready_high,
  input  logic         wready_random,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [4:0]   cmd_bank,
  input  logic [19:0]  cmd_row,
  input  logic [4:0]   cmd_col,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wvalid,
  output logic         wready,
  output logic [255:0] rdata,
  output logic         rvalid,
  input  logic         rready
);

  localparam int           RESET_GRACE  = 3;
  localparam logic [255:0] IDLE_DATA    = {8{32'hBAD0_DA7A}};

  typedef struct {
    logic        write;
    logic [29:0] burst;
    longint      cycle;
  } command_t;

  typedef struct {
    logic [255:0] data;
    longint       ready_cycle;
  } read_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
  } write_beat_t;

  // ==========================================================================
  // Queues
  // ==========================================================================

  cmc_ref_pkg::cmc_subchannel state;
  command_t     commands [$];
  write_beat_t  write_beats [$];
  read_beat_t   read_beats [$];

  longint       cycle;
  int           owed_beats;
  int           reset_cycles;
  bit           rvalid_held;
  bit           cmd_held;
  logic [30:0]  cmd_held_value;
  bit           wdata_held;
  logic [287:0] wdata_held_value;
  bit           wdata_late;
  longint       last_ready_cycle;
  bit           wready_open;
  int           wready_left;

  function automatic void report(string message);
    state.errors++;
    if (state.errors <= 10)
      $display("ERROR dram%0d t=%0t: %s", port, $time, message);
  endfunction

  function automatic bit stall();
    return stall_pct != 0 && $urandom_range(99) < int'(stall_pct);
  endfunction

  // ==========================================================================
  // In-order execution
  // ==========================================================================

  // A read takes memory only when every earlier write has its data, so reads
  // see the writes sent before them.
  function automatic void execute();
    command_t     head;
    logic [511:0] data;
    longint       ready_cycle;
    while (commands.size() != 0) begin
      head = commands[0];
      if (head.write) begin
        if (write_beats.size() < 2)
          break;
        state.poke(head.burst, {write_beats[1].data, write_beats[0].data},
                   {write_beats[1].strobe, write_beats[0].strobe});
        void'(write_beats.pop_front());
        void'(write_beats.pop_front());
        if (head.burst >= cmc_ref_pkg::META_BASE)
          state.meta_writes++;
      end else begin
        data = state.peek(head.burst);
        state.count_read(head.burst);
        if (head.burst >= cmc_ref_pkg::META_BASE)
          state.meta_reads++;
        ready_cycle = head.cycle + longint'(read_latency);
        if (latency_extra != 0)
          ready_cycle += longint'($urandom_range(int'(latency_extra)));
        if (slow_extra != 0 && head.burst >= slow_low && head.burst <= slow_high)
          ready_cycle += longint'(slow_extra);
        if (ready_cycle < last_ready_cycle)
          ready_cycle = last_ready_cycle;
        last_ready_cycle = ready_cycle;
        read_beats.push_back('{data[255:0], ready_cycle});
        read_beats.push_back('{data[511:256], ready_cycle});
      end
      void'(commands.pop_front());
    end
  endfunction

  // ==========================================================================
  // Port behaviour
  // ==========================================================================

  // Outputs change on the falling edge and the design's outputs, which all
  // come from flip-flops, are sampled there, so every handshake of the next
  // rising edge is known here.
  initial begin
    cycle               = 0;
    owed_beats          = 0;
    reset_cycles        = 0;
    rvalid_held         = 1'b0;
    cmd_held            = 1'b0;
    cmd_held_value      = '0;
    wdata_held          = 1'b0;
    wdata_held_value    = '0;
    wdata_late          = 1'b0;
    last_ready_cycle    = 0;
    wready_open         = 1'b1;
    wready_left         = 0;
    cmd_ready           = 1'b0;
    wready              = 1'b0;
    rvalid              = 1'b0;
    rdata               = IDLE_DATA;

    // Start after time zero, once the bench has driven the reset low
    #1;
    forever begin
      @(negedge clk);
      cycle++;
      state = cmc_ref_pkg::cmc_subchannel::of(int'(port));

      // Reset drops everything queued. The bench is told which bursts lose a
      // write, because the lines in them are undefined even if answered.
      if (!rst_n) begin
        foreach (commands[n])
          if (commands[n].write)
            state.dropped[commands[n].burst] = 1'b1;
        commands.delete();
        write_beats.delete();
        read_beats.delete();
        owed_beats       = 0;
        rvalid_held      = 1'b0;
        cmd_held         = 1'b0;
        wdata_held       = 1'b0;
        wdata_late       = 1'b0;
        last_ready_cycle = 0;
        state.queued     = 0;
        state.pair_open  = 1'b0;
        cmd_ready        = 1'b0;
        wready           = 1'b0;
        rvalid           = 1'b0;
        rdata            = IDLE_DATA;
        reset_cycles++;
        if (reset_cycles > RESET_GRACE && (cmd_valid || wvalid || rready))
          report("port active during core reset");
        continue;
      end
      reset_cycles = 0;

      execute();

      // Command channel
      if (cmd_held && !(cmd_valid && {cmd_write, cmd_row, cmd_bank, cmd_col} == cmd_held_value))
        report("command changed or withdrawn before cmd_ready");
      cmd_ready = !stall() && !hold_commands;
      if (cmd_valid && cmd_ready) begin
        commands.push_back('{cmd_write, {cmd_row, cmd_bank, cmd_col}, cycle});
        state.last_command_time = $realtime;
        if (cmd_write)
          state.write_commands++;
        else
          state.read_commands++;
        if (cmd_write && state.log_writes)
          state.write_log.push_back({cmd_row, cmd_bank, cmd_col});
        if (state.log_commands)
          state.command_log.push_back({cmd_write, cmd_row, cmd_bank, cmd_col});
        if (cmd_write && {cmd_row, cmd_bank, cmd_col} >= cmc_ref_pkg::META_BASE)
          state.entry_write_commands[{cmd_row, cmd_bank, cmd_col}] =
            state.entry_writes_to({cmd_row, cmd_bank, cmd_col}) + 1;

        // Bursts that the bench names as the first of a straddling slot
        if (!cmd_write) begin
          if (state.pair_open && {cmd_row, cmd_bank, cmd_col} != state.pair_second)
            report($sformatf("read of burst %h between the two reads of a straddling slot (%h expected)",
                             {cmd_row, cmd_bank, cmd_col}, state.pair_second));
          state.pair_open   = state.pair_first.exists({cmd_row, cmd_bank, cmd_col});
          state.pair_second = {cmd_row, cmd_bank, cmd_col} + 30'd1;
        end
        if (cmd_write && !state.may_write({cmd_row, cmd_bank, cmd_col}))
          report($sformatf("write to burst %h, which holds no line, entry or pushed chunk",
                           {cmd_row, cmd_bank, cmd_col}));
      end
      cmd_held       = cmd_valid && !cmd_ready;
      cmd_held_value = {cmd_write, cmd_row, cmd_bank, cmd_col};

      // Write data channel
      if (wdata_held && !(wvalid && {wstrb, wdata} == wdata_held_value))
        report("write data changed or withdrawn before wready");
      // Once for each gap, so that a stalled port does not use up the
      // bench's error limit before its watchdog names the stall
      if (!wvalid && owed_beats != 0 && !wdata_late)
        report($sformatf("write data does not follow its command at once (%0d beats owed)", owed_beats));
      wdata_late = !wvalid && owed_beats != 0;
      if (cmd_valid && cmd_ready && cmd_write)
        owed_beats += 2;

      // Free-running wready pattern, wready_low cycles low (1 to wready_low
      // at random) and then wready_high cycles high
      if (wready_low == 0) begin
        wready_open = 1'b1;
        wready_left = 1;
      end else if (wready_left == 0) begin
        wready_open = !wready_open;
        if (wready_open)
          wready_left = int'(wready_high);
        else if (wready_random)
          wready_left = $urandom_range(int'(wready_low), 1);
        else
          wready_left = int'(wready_low);
      end
      wready_left--;
      wready = !stall() && !hold_writes && owed_beats != 0 && wready_open;
      if (wvalid) begin
        if (owed_beats == 0) begin
          if (!(cmd_valid && cmd_write))
            report("write data without a write command");
        end else if (wready) begin
          write_beats.push_back('{wdata, wstrb});
          owed_beats--;
          state.write_beats++;
        end
      end
      wdata_held       = wvalid && !wready && (owed_beats != 0 || (cmd_valid && cmd_write));
      wdata_held_value = {wstrb, wdata};

      // Read data channel, held until taken
      if (!rvalid_held) begin
        if (read_beats.size() != 0 && read_beats[0].ready_cycle <= cycle && !stall()) begin
          rvalid = 1'b1;
          rdata  = read_beats[0].data;
        end else begin
          rvalid = 1'b0;
          rdata  = IDLE_DATA;
        end
      end
      if (rvalid && rready) begin
        void'(read_beats.pop_front());
        state.read_beats++;
        rvalid_held = 1'b0;
      end else begin
        rvalid_held = rvalid;
      end

      state.queued = commands.size() + read_beats.size() / 2 + owed_beats;
    end
  end

endmodule
