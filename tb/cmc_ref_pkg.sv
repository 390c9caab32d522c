// ============================================================================
// cmc_ref_pkg.sv
// Reference model of line storage and host responses
// ============================================================================

`timescale 1ns / 1ps

package cmc_ref_pkg;

  // ==========================================================================
  // Address map and codes
  // ==========================================================================

  localparam logic [29:0] META_BASE        = 30'h3E00_0000;
  localparam logic [29:0] RELOC_BASE_RESET = 30'h2E00_0000;
  localparam logic [27:0] CAPACITY_RESET   = 28'hB80_0000;

  localparam logic [1:0]  OP_READ          = 2'd0;
  localparam logic [1:0]  OP_WRITE         = 2'd1;

  localparam logic [1:0]  STATUS_OK        = 2'd0;
  localparam logic [1:0]  STATUS_CAPACITY  = 2'd1;
  localparam logic [1:0]  STATUS_OPCODE    = 2'd2;
  localparam logic [1:0]  STATUS_SIZE      = 2'd3;

  typedef struct {
    logic [1:0]   op;
    logic [32:0]  addr;
    logic [1:0]   sectors;
    logic [511:0] data;
    int           serial;
  } request_t;

  typedef struct {
    logic [1:0]   status;
    logic [1:0]   sectors;
    logic [511:0] data;
    bit           check_data;
    bit           is_write;
    bit           relocates;
    int           entry_writes_before;
    request_t     request;
    longint       accept_cycle;
  } expected_t;

  // ==========================================================================
  // Address fields
  // ==========================================================================

  function automatic logic [1:0] slice_of(logic [32:0] addr);
    return addr[4:3];
  endfunction

  function automatic logic [27:0] block_of(logic [32:0] addr);
    return addr[32:5];
  endfunction

  function automatic logic [2:0] line_of(logic [32:0] addr);
    return addr[2:0];
  endfunction

  function automatic logic [32:0] host_address(logic [1:0] slice, logic [27:0] block, logic [2:0] line);
    return {block, slice, line};
  endfunction

  function automatic logic [29:0] block_key(logic [1:0] slice, logic [27:0] block);
    return {slice, block};
  endfunction

  function automatic logic [29:0] meta_burst(logic [27:0] block);
    return META_BASE + 30'(block[27:3]);
  endfunction

  // ==========================================================================
  // One block as stored
  // ==========================================================================

  class cmc_block;
    logic [1:0]   slice;
    logic [27:0]  block;
    logic [31:0]  base;
    logic [3:0]   code [8];
    logic [127:0] sector [8][4];
    bit           known [8];

    function new(logic [1:0] slice_in, logic [27:0] block_in, logic [31:0] base_in);
      slice = slice_in;
      block = block_in;
      base  = base_in;
      for (int i = 0; i < 8; i++) begin
        code[i]  = 4'd1;
        known[i] = 1'b1;
        for (int j = 0; j < 4; j++)
          sector[i][j] = '0;
      end
    endfunction

    function automatic int count(int line);
      return int'(code[line][2:0]);
    endfunction

    function automatic bit relocated(int line);
      return code[line][3];
    endfunction

    function automatic bit code_valid(int line);
      for (int j = 0; j <= line; j++)
        if (count(j) < 1 || count(j) > 4)
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic logic [31:0] slot_start(int line);
      logic [31:0] start;
      start = base;
      for (int j = 0; j < line; j++)
        start = start + 32'(count(j));
      return start;
    endfunction

    function automatic int visible_sectors(int line);
      return relocated(line) ? 4 : count(line);
    endfunction

    function automatic logic [63:0] entry();
      logic [63:0] value;
      value[31:0] = base;
      for (int i = 0; i < 8; i++)
        value[32+4*i +: 4] = code[i];
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Request outcome in arrival order
  // ==========================================================================

  class cmc_ref_model;
    cmc_block    blocks [logic [29:0]];
    logic [27:0] capacity;
    logic [29:0] reloc_base;
    int          relocations;
    int          unknown_lines;

    function new();
      capacity      = CAPACITY_RESET;
      reloc_base    = RELOC_BASE_RESET;
      relocations   = 0;
      unknown_lines = 0;
    endfunction

    function automatic cmc_block find(logic [32:0] addr);
      logic [29:0] key;
      key = block_key(slice_of(addr), block_of(addr));
      if (blocks.exists(key))
        return blocks[key];
      return null;
    endfunction

    function automatic void add(cmc_block entry_block);
      blocks[block_key(entry_block.slice, entry_block.block)] = entry_block;
    endfunction

    // Expected response, with the line state moved on as the design must
    function automatic expected_t accept(request_t request, longint cycle);
      expected_t outcome;
      cmc_block  stored;
      int        line;
      int        written;
      int        visible;

      outcome.status       = STATUS_OK;
      outcome.sectors      = 2'd0;
      outcome.data         = '0;
      outcome.check_data   = 1'b1;
      outcome.is_write     = (request.op == OP_WRITE);
      outcome.relocates    = 1'b0;
      outcome.entry_writes_before = 0;
      outcome.request      = request;
      outcome.accept_cycle = cycle;

      // Opcode before capacity
      if (request.op[1]) begin
        outcome.status = STATUS_OPCODE;
        return outcome;
      end
      if (block_of(request.addr) >= capacity) begin
        outcome.status = STATUS_CAPACITY;
        return outcome;
      end

      // A block the bench never stored reads as a zero entry
      stored = find(request.addr);
      line   = int'(line_of(request.addr));
      if (stored == null || !stored.code_valid(line)) begin
        outcome.status = STATUS_SIZE;
        return outcome;
      end

      // Read
      if (request.op == OP_READ) begin
        if (!stored.known[line]) begin
          outcome.check_data = 1'b0;
          return outcome;
        end
        visible         = stored.visible_sectors(line);
        outcome.sectors = 2'(visible - 1);
        for (int j = 0; j < visible; j++)
          outcome.data[128*j +: 128] = stored.sector[line][j];
        return outcome;
      end

      // Write
      written = int'(request.sectors) + 1;
      if (!stored.known[line]) begin
        if (written < 4)
          return outcome;
        stored.known[line] = 1'b1;
        unknown_lines--;
        if (stored.count(line) < 4)
          stored.code[line][3] = 1'b1;
      end else if (!stored.relocated(line) && written > stored.count(line)) begin
        stored.code[line][3] = 1'b1;
        outcome.relocates    = 1'b1;
        relocations++;
      end
      for (int j = 0; j < 4; j++)
        stored.sector[line][j] = (j < written) ? request.data[128*j +: 128] : '0;
      return outcome;
    endfunction

    // Line left undefined by a write that lost its response in a core reset
    function automatic void forget(logic [32:0] addr);
      cmc_block stored;
      int       line;
      stored = find(addr);
      line   = int'(line_of(addr));
      if (stored != null && stored.known[line]) begin
        stored.known[line] = 1'b0;
        unknown_lines++;
      end
    endfunction
  endclass

  // ==========================================================================
  // Subchannel memory and counters
  // ==========================================================================

  // One object a DRAM port, used by its model and by the bench. Methods of a
  // class are never inlined by Verilator, which keeps the bench small.
  class cmc_subchannel;
    logic [511:0] memory [logic [29:0]];
    int           burst_reads [logic [29:0]];
    bit           dropped [logic [29:0]];
    bit           writable [logic [29:0]];
    int           errors;
    int           read_beats;
    int           write_beats;
    int           read_commands;
    int           write_commands;
    int           meta_reads;
    int           meta_writes;
    int           queued;
    real          last_command_time;
    int           entry_write_commands [logic [29:0]];
    bit           pair_first [logic [29:0]];
    bit           pair_open;
    logic [29:0]  pair_second;
    bit           log_writes;
    logic [29:0]  write_log [$];
    bit           log_commands;
    logic [30:0]  command_log [$];

    static cmc_subchannel ports [4];

    static function cmc_subchannel of(int port);
      if (ports[port] == null)
        ports[port] = new();
      return ports[port];
    endfunction

    function new();
      errors            = 0;
      read_beats        = 0;
      write_beats       = 0;
      read_commands     = 0;
      write_commands    = 0;
      meta_reads        = 0;
      meta_writes       = 0;
      queued            = 0;
      last_command_time = 0.0;
      log_writes        = 1'b0;
      log_commands      = 1'b0;
    endfunction

    function logic [511:0] peek(logic [29:0] burst);
      if (memory.exists(burst))
        return memory[burst];
      return '0;
    endfunction

    function void poke(logic [29:0] burst, logic [511:0] data, logic [63:0] strobe);
      logic [511:0] value;
      value = peek(burst);
      for (int b = 0; b < 64; b++)
        if (strobe[b])
          value[8*b +: 8] = data[8*b +: 8];
      memory[burst] = value;
    endfunction

    function int reads_of(logic [29:0] burst);
      if (burst_reads.exists(burst))
        return burst_reads[burst];
      return 0;
    endfunction

    // A write may go only where the bench stored something, or to a chunk
    // that firmware has pushed
    function bit may_write(logic [29:0] burst);
      return memory.exists(burst) || writable.exists(burst);
    endfunction

    function int entry_writes_to(logic [29:0] burst);
      if (entry_write_commands.exists(burst))
        return entry_write_commands[burst];
      return 0;
    endfunction

    function void count_read(logic [29:0] burst);
      burst_reads[burst] = reads_of(burst) + 1;
    endfunction

    function logic [127:0] peek_sector(logic [31:0] pointer);
      logic [511:0] data;
      data = peek(pointer[31:2]);
      return data[128*pointer[1:0] +: 128];
    endfunction

    function void poke_sector(logic [31:0] pointer, logic [127:0] sector);
      logic [511:0] data;
      data = '0;
      data[128*pointer[1:0] +: 128] = sector;
      poke(pointer[31:2], data, 64'hFFFF << (16 * pointer[1:0]));
    endfunction

    function logic [63:0] peek_entry(logic [27:0] block);
      logic [511:0] data;
      data = peek(meta_burst(block));
      return data[64*block[2:0] +: 64];
    endfunction

    function void poke_entry(logic [27:0] block, logic [63:0] entry);
      logic [511:0] data;
      data = '0;
      data[64*block[2:0] +: 64] = entry;
      poke(meta_burst(block), data, 64'hFF << (8 * block[2:0]));
    endfunction
  endclass

  // ==========================================================================
  // Stored blocks, generated traffic and the storage check
  // ==========================================================================

  class cmc_traffic;
    cmc_ref_model model;
    request_t     queue [$];
    int           next_serial;
    int           next_region;
    logic [27:0]  next_chunk [4];
    logic [27:0]  next_preload_chunk [4];
    bit           chunk_known [logic [29:0]];
    int           reloc_budget [4];
    int           visible [logic [32:0]];
    int           errors;
    int           lines_checked;
    int           mismatches;

    function new(cmc_ref_model model_in);
      model         = model_in;
      next_serial   = 0;
      next_region   = 0;
      errors        = 0;
      lines_checked = 0;
      mismatches    = 0;
      for (int slice = 0; slice < 4; slice++) begin
        next_chunk[slice]         = 28'h001_0000 * 28'(slice + 1);
        next_preload_chunk[slice] = 28'h080_0000 + 28'h001_0000 * 28'(slice);
        reloc_budget[slice]       = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("ERROR t=%0t: %s", $time, message);
    endfunction

    // ------------------------------------------------------------------------
    // Data and blocks
    // ------------------------------------------------------------------------

    function logic [127:0] random_sector();
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function logic [511:0] random_line();
      logic [511:0] value;
      for (int j = 0; j < 4; j++)
        value[128*j +: 128] = random_sector();
      return value;
    endfunction

    function logic [31:0] random_codes(int low, int high);
      logic [31:0] codes;
      for (int i = 0; i < 8; i++)
        codes[4*i +: 4] = 4'($urandom_range(high, low));
      return codes;
    endfunction

    // Codes hold one nibble a line, line 0 lowest, as in the entry. Each block
    // gets its own region of 16 bursts, and a relocated line its own chunk.
    function cmc_block make_block(logic [1:0] slice, logic [27:0] block, logic [31:0] codes, int offset);
      logic [31:0] base;
      base = {30'h0010_0000 + 30'(next_region * 16), offset[1:0]};
      next_region++;
      return make_block_at(slice, block, codes, base);
    endfunction

    // The caller keeps the slots of a block placed here clear of every other
    function cmc_block make_block_at(logic [1:0] slice, logic [27:0] block, logic [31:0] codes, logic [31:0] base);
      cmc_subchannel port;
      cmc_block      stored;
      logic [31:0]   start;
      logic [27:0]   chunk;
      logic [511:0]  chunk_data;
      int            count;

      port   = cmc_subchannel::of(int'(slice));
      stored = new(slice, block, base);
      for (int i = 0; i < 8; i++)
        stored.code[i] = codes[4*i +: 4];

      for (int i = 0; i < 8; i++) begin
        if (!stored.code_valid(i))
          break;
        count = stored.visible_sectors(i);
        for (int j = 0; j < count; j++)
          stored.sector[i][j] = random_sector();
        start = stored.slot_start(i);
        visible[host_address(slice, block, 3'(i))] = count;
        if (stored.relocated(i)) begin
          chunk = next_preload_chunk[slice];
          next_preload_chunk[slice]++;
          chunk_known[{slice, chunk}] = 1'b1;
          port.poke_sector(start, 128'(chunk));
          chunk_data = '0;
          for (int j = 0; j < 4; j++)
            chunk_data[128*j +: 128] = stored.sector[i][j];
          port.poke(model.reloc_base + 30'(chunk), chunk_data, '1);
        end else begin
          for (int j = 0; j < count; j++)
            port.poke_sector(start + 32'(j), stored.sector[i][j]);
        end
      end

      port.poke_entry(block, stored.entry());
      model.add(stored);
      return stored;
    endfunction

    function void add_lines(ref logic [32:0] lines [$], input logic [1:0] slice, input logic [27:0] block,
                            input logic [7:0] mask);
      for (int i = 0; i < 8; i++)
        if (mask[i])
          lines.push_back(host_address(slice, block, 3'(i)));
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Sectors that the block must ignore (all of a read, those past the
    // count of a write) carry a pattern of their own rather than zero, so a
    // design that stores them is seen. The pattern draws no random number,
    // which keeps the traffic of every run as it was.
    function request_t make_request(logic [1:0] op, logic [32:0] addr, int sectors, logic [511:0] data);
      request_t request;
      request.op      = op;
      request.addr    = addr;
      request.sectors = 2'(sectors - 1);
      for (int j = 0; j < 4; j++)
        request.data[128*j +: 128] = {4{32'hDEAD_0000 | 32'(next_serial * 4 + j)}};
      for (int j = 0; j < sectors && op == OP_WRITE; j++)
        request.data[128*j +: 128] = data[128*j +: 128];
      request.serial  = next_serial;
      next_serial++;
      return request;
    endfunction

    function int read(logic [32:0] addr);
      request_t request;
      request = make_request(OP_READ, addr, $urandom_range(4, 1), '0);
      queue.push_back(request);
      return request.serial;
    endfunction

    // The visible size a later request will find: a write that outgrows its
    // slot relocates the line, which then shows four sectors
    function int write(logic [32:0] addr, int sectors);
      request_t request;
      request = make_request(OP_WRITE, addr, sectors, random_line());
      queue.push_back(request);
      if (visible.exists(addr)) begin
        if (visible[addr] == 0) begin
          if (sectors == 4)
            visible[addr] = 4;
        end else if (sectors > visible[addr]) begin
          visible[addr] = 4;
          reloc_budget[addr[4:3]]--;
        end
      end
      return request.serial;
    endfunction

    function int raw(logic [1:0] op, logic [32:0] addr, int sectors);
      request_t request;
      request = make_request(op, addr, sectors, random_line());
      queue.push_back(request);
      return request.serial;
    endfunction

    // Mixed traffic over a list of lines. A write that would outgrow its slot
    // is cut to fit unless the slice still has a free chunk set aside for it.
    function void mixed(ref logic [32:0] lines [$], input int count, input int read_pct, input bit relocate);
      logic [32:0] addr;
      int          sectors;
      int          size;
      int          slice;
      for (int n = 0; n < count; n++) begin
        addr  = lines[$urandom_range(lines.size() - 1)];
        slice = int'(addr[4:3]);
        size  = visible.exists(addr) ? visible[addr] : 4;
        if ($urandom_range(99) < read_pct) begin
          void'(read(addr));
        end else if (size == 0) begin
          if (relocate && reloc_budget[slice] > 0) begin
            reloc_budget[slice]--;
            void'(write(addr, 4));
          end else begin
            void'(read(addr));
          end
        end else begin
          sectors = $urandom_range(4, 1);
          if (sectors > size && !(relocate && reloc_budget[slice] > 0))
            sectors = size;
          void'(write(addr, sectors));
        end
      end
    endfunction

    // Workload traffic, in which every write fits its slot
    function void fitting(ref logic [32:0] by_size [4][$], input int count, input int read_pct);
      int sectors;
      int size;
      for (int n = 0; n < count; n++) begin
        if ($urandom_range(99) < read_pct) begin
          size = $urandom_range(3);
          void'(read(by_size[size][$urandom_range(by_size[size].size() - 1)]));
        end else begin
          sectors = $urandom_range(4, 1);
          size    = $urandom_range(3, sectors - 1);
          void'(write(by_size[size][$urandom_range(by_size[size].size() - 1)], sectors));
        end
      end
    endfunction

    function void gap(int cycles);
      request_t idle;
      idle        = make_request(OP_READ, '0, 1, '0);
      idle.serial = -1;
      for (int n = 0; n < cycles; n++)
        queue.push_back(idle);
    endfunction

    // Each pass over a shuffled list visits every line once, so a line comes
    // back only after the whole list and never meets an older request to
    // itself
    function void shuffle(ref logic [32:0] lines [$]);
      logic [32:0] held;
      int          other;
      for (int n = lines.size() - 1; n > 0; n--) begin
        other        = $urandom_range(n);
        held         = lines[n];
        lines[n]     = lines[other];
        lines[other] = held;
      end
    endfunction

    function void read_back(ref logic [32:0] lines [$]);
      foreach (lines[n])
        void'(read(lines[n]));
    endfunction

    // Lines whose writes lost their responses in a core reset
    function void forget(logic [32:0] addr);
      model.forget(addr);
      if (visible.exists(addr))
        visible[addr] = 0;
    endfunction

    // Lines that share a burst with a write the subchannel dropped in a core
    // reset: slot, chunk or the block's metadata burst. Neighbours in the
    // same burst are forgotten too, since the bench cannot tell the strobes.
    function void forget_dropped(int port_index);
      cmc_subchannel port;
      cmc_block      stored;
      logic [31:0]   start;
      logic [31:0]   last;
      logic [127:0]  pointer;
      bit            hit;
      port = cmc_subchannel::of(port_index);
      if (port.dropped.size() == 0)
        return;
      foreach (model.blocks[key]) begin
        stored = model.blocks[key];
        for (int i = 0; i < 8 && int'(stored.slice) == port_index && stored.code_valid(i); i++) begin
          start = stored.slot_start(i);
          last  = start + 32'(stored.count(i) - 1);
          hit   = port.dropped.exists(meta_burst(stored.block)) || port.dropped.exists(start[31:2]) ||
                  port.dropped.exists(last[31:2]);
          if (stored.relocated(i)) begin
            pointer = port.peek_sector(start);
            hit    |= port.dropped.exists(model.reloc_base + 30'(pointer[27:0]));
          end
          if (hit)
            forget(host_address(stored.slice, stored.block, 3'(i)));
        end
      end
      port.dropped.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Storage check
    // ------------------------------------------------------------------------

    function void check_line(string what, cmc_subchannel port, cmc_block stored, int line,
                             ref int owner [logic [29:0]]);
      logic [31:0]  start;
      logic [127:0] pointer;
      logic [27:0]  chunk;
      logic [511:0] chunk_data;
      bit           differs;

      lines_checked++;
      start   = stored.slot_start(line);
      differs = 1'b0;
      if (stored.relocated(line)) begin
        pointer = port.peek_sector(start);
        chunk   = pointer[27:0];
        if (pointer[127:28] != '0 || !chunk_known.exists({stored.slice, chunk})) begin
          mismatches++;
          fail($sformatf("%s: slice %0d block %h line %0d pointer sector %h names no pushed chunk",
                         what, stored.slice, stored.block, line, pointer));
          return;
        end
        if (owner.exists({stored.slice, chunk})) begin
          mismatches++;
          fail($sformatf("%s: slice %0d chunk %h holds two lines", what, stored.slice, chunk));
        end
        owner[{stored.slice, chunk}] = line;
        chunk_data = port.peek(model.reloc_base + 30'(chunk));
        for (int j = 0; j < 4; j++)
          differs |= (chunk_data[128*j +: 128] != stored.sector[line][j]);
      end else begin
        for (int j = 0; j < stored.count(line); j++)
          differs |= (port.peek_sector(start + 32'(j)) != stored.sector[line][j]);
      end
      if (differs) begin
        mismatches++;
        fail($sformatf("%s: slice %0d block %h line %0d differs in memory (relocated %0d)",
                       what, stored.slice, stored.block, line, stored.relocated(line)));
      end
    endfunction

    // Every line the model knows is compared with the subchannel memory, and
    // no two relocated lines may share a chunk. The caller clears and prints
    // the counts, because Verilator folds a member read back in this method.
    function void check_storage(string what);
      cmc_subchannel port;
      cmc_block      stored;
      logic [63:0]   entry;
      logic [63:0]   expected;
      logic [63:0]   mask;
      int            owner [logic [29:0]];

      foreach (model.blocks[key]) begin
        stored   = model.blocks[key];
        port     = cmc_subchannel::of(int'(stored.slice));
        entry    = port.peek_entry(stored.block);
        expected = stored.entry();
        mask     = '1;
        for (int i = 0; i < 8; i++)
          if (!stored.known[i])
            mask[32+4*i+3] = 1'b0;
        if ((entry & mask) != (expected & mask)) begin
          mismatches++;
          fail($sformatf("%s: slice %0d block %h entry %h, expected %h", what, stored.slice, stored.block,
                         entry, expected));
        end else begin
          for (int i = 0; i < 8 && stored.code_valid(i); i++)
            if (stored.known[i])
              check_line(what, port, stored, i, owner);
        end
      end
    endfunction
  endclass

endpackage
