-- ============================================================================
-- cmc_pipeline.m
-- Slice lookup pipeline, one rule per clock cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  NUM_REQUESTS     : 3;
  NUM_WAYS         : 2;
  NUM_BLOCKS       : 3;
  HOST_LINES       : 4;
  NUM_CHUNKS       : 3;
  DRAM_DEPTH       : 2;

  -- Switches that remove one rule of the design. The Makefile flips them to
  -- show which counterexample each rule prevents.
  WAY_LOCK         : true;
  WRITE_THROUGH    : true;
  INFLIGHT_COMPARE : true;
  MISS_RECHECK     : true;
  INSTALL_SQUASH   : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  RequestId  : 0..NUM_REQUESTS-1;
  RequestNum : 0..NUM_REQUESTS;
  WayId      : 0..NUM_WAYS-1;
  BlockId    : 0..NUM_BLOCKS-1;
  LineIndex  : 0..1;
  LineId     : 0..2*NUM_BLOCKS-1;
  HostLine   : 0..HOST_LINES-1;
  ChunkId    : 0..NUM_CHUNKS-1;
  ChunkNum   : 0..NUM_CHUNKS;
  Value      : 0..NUM_REQUESTS;
  ReturnSlot : 0..DRAM_DEPTH-1;
  ReturnNum  : 0..DRAM_DEPTH;
  Arrival    : 0..3*HOST_LINES;

  Opcode     : enum { READ, WRITE_FIT, WRITE_GROW };
  Flags      : array [LineIndex] of boolean;

  Sector : record
    pointer : boolean;
    value   : Value;
    chunk   : ChunkId;
  end;

  EntryState : enum {
    E_IDLE,
    E_INGRESS,
    E_WAIT,
    E_LOOKUP_READ,
    E_LOOKUP_RESULT,
    E_FILL_ISSUE,
    E_FILL_WAIT,
    E_FILL_INSTALL,
    E_READY,
    E_DATA_WAIT,
    E_POP,
    E_UPDATE_READ,
    E_UPDATE_WRITE,
    E_DONE
  };

  CommandKind : enum {
    FILL_READ,
    SLOT_READ,
    POINTER_READ,
    CHUNK_READ,
    SLOT_WRITE,
    CHUNK_WRITE,
    RELOC_DATA,
    RELOC_POINTER,
    META_WRITE
  };

  QueueEntry : record
    state     : EntryState;
    op        : Opcode;
    line      : LineId;
    value     : Value;
    expected  : Value;
    command   : CommandKind;
    hit       : boolean;
    way       : WayId;
    flag      : boolean;
    squashed  : boolean;
    chunk     : ChunkId;
    entry     : Flags;
    responses : 0..2;
  end;

  QueueEntryArray : array [RequestId] of QueueEntry;

  ReadData : record
    requester : RequestId;
    data      : Sector;
    flags     : Flags;
  end;

  ChunkState : enum { C_UNUSED, C_BUFFERED, C_HANDED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  queue        : array [RequestId] of QueueEntry;
  issued       : RequestNum;

  tag_valid    : array [WayId] of boolean;
  tag_block    : array [WayId] of BlockId;
  way_entry    : array [WayId] of Flags;
  way_locks    : array [WayId] of RequestNum;
  lru_way      : WayId;

  buffer_full  : boolean;
  buffer_chunk : ChunkId;
  pushed       : ChunkNum;
  chunk_state  : array [ChunkId] of ChunkState;

  returns      : array [ReturnSlot] of ReadData;
  return_count : ReturnNum;

  slot         : array [LineId] of Sector;
  chunk_data   : array [ChunkId] of Value;
  metadata     : array [BlockId] of Flags;

  latest       : array [LineId] of Value;
  relocated    : array [LineId] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function block_of(line : LineId) : BlockId;
begin
  return line / 2;
end;

function index_of(line : LineId) : LineIndex;
begin
  return line % 2;
end;

-- Host lines 0 and 1 are two lines of block 0. Host lines 2 and 3 are the
-- first lines of blocks 1 and 2, which share block 0's set.
function host_line(h : HostLine) : LineId;
begin
  if h < 2 then
    return h;
  endif;
  return 2 * (h - 1);
end;

function data_sector(v : Value) : Sector;
var s : Sector;
begin
  s.pointer := false;
  s.value := v;
  undefine s.chunk;
  return s;
end;

function pointer_sector(c : ChunkId) : Sector;
var s : Sector;
begin
  s.pointer := true;
  s.value := 0;
  s.chunk := c;
  return s;
end;

function active(e : QueueEntry) : boolean;
begin
  return e.state != E_IDLE & e.state != E_DONE;
end;

function in_lookup(e : QueueEntry) : boolean;
begin
  return e.state = E_LOOKUP_READ | e.state = E_LOOKUP_RESULT;
end;

-- Every DRAM command of the request has been handed to the DRAM port.
function all_issued(e : QueueEntry) : boolean;
begin
  if e.state = E_DATA_WAIT then
    return e.command != POINTER_READ;
  endif;
  return !active(e);
end;

function filling(e : QueueEntry) : boolean;
begin
  return e.state = E_FILL_ISSUE | e.state = E_FILL_WAIT | e.state = E_FILL_INSTALL;
end;

function fill_pending(q : QueueEntryArray; b : BlockId) : boolean;
begin
  return exists o : RequestId do
    filling(q[o]) & block_of(q[o].line) = b
  endexists;
end;

-- Hazard compare of the queue and the lookups in flight.
function eligible(q : QueueEntryArray; r : RequestId) : boolean;
begin
  if fill_pending(q, block_of(q[r].line)) then
    return false;
  endif;
  return !exists o : RequestId do
    o < r & active(q[o]) & q[o].state != E_INGRESS & q[o].line = q[r].line
    & !all_issued(q[o]) & (INFLIGHT_COMPARE | !in_lookup(q[o]))
  endexists;
end;

function hit_way(b : BlockId) : 0..NUM_WAYS;
begin
  for w : WayId do
    if tag_valid[w] then
      if tag_block[w] = b then
        return w;
      endif;
    endif;
  endfor;
  return NUM_WAYS;
end;

function free_way(w : WayId) : boolean;
begin
  return !WAY_LOCK | way_locks[w] = 0;
end;

-- Invalid way first, then the pseudo-LRU way, then any unlocked way.
function victim() : 0..NUM_WAYS;
begin
  for w : WayId do
    if !tag_valid[w] & free_way(w) then
      return w;
    endif;
  endfor;
  if free_way(lru_way) then
    return lru_way;
  endif;
  for w : WayId do
    if free_way(w) then
      return w;
    endif;
  endfor;
  return NUM_WAYS;
end;

procedure touch(w : WayId);
begin
  lru_way := NUM_WAYS - 1 - w;
end;

procedure respond(r : RequestId; s : Sector; check : boolean);
begin
  if check then
    assert !s.pointer "read returned a pointer sector as line data";
    assert s.value = queue[r].expected "read did not return the latest write accepted before it";
  endif;
  assert queue[r].responses = 0 "second response to one request";
  queue[r].responses := queue[r].responses + 1;
  queue[r].state := E_DONE;
  undefine queue[r].op;
  undefine queue[r].line;
  undefine queue[r].value;
  undefine queue[r].expected;
  undefine queue[r].command;
  undefine queue[r].hit;
  undefine queue[r].way;
  undefine queue[r].flag;
  undefine queue[r].squashed;
  undefine queue[r].chunk;
  undefine queue[r].entry;
end;

procedure clear_lookup(r : RequestId);
begin
  undefine queue[r].hit;
  undefine queue[r].way;
  undefine queue[r].flag;
  undefine queue[r].squashed;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- Every step reads the state at the start of the cycle (q) and writes the
-- next state, as registers do. An entry is changed by one step at most.
ruleset arrival : Arrival; deliver : boolean; push : boolean do
  rule "clock"
    (arrival = 0 | issued < NUM_REQUESTS)
    & (!deliver | return_count > 0)
    & (!push | (!buffer_full & pushed < NUM_CHUNKS))
  ==>
  var
    q       : QueueEntryArray;
    d       : ReadData;
    r       : RequestId;
    w       : 0..NUM_WAYS;
    b       : BlockId;
    e       : Flags;
    chosen  : 0..NUM_REQUESTS;
    granted : boolean;
    done    : boolean;
  begin
    q := queue;

    -- DRAM read data
    if deliver then
      d := returns[0];
      for i : ReturnSlot do
        if i < DRAM_DEPTH - 1 then
          returns[i] := returns[i + 1];
        endif;
      endfor;
      undefine returns[DRAM_DEPTH - 1];
      return_count := return_count - 1;

      r := d.requester;
      switch q[r].state
      case E_FILL_WAIT:
        queue[r].entry := d.flags;
        queue[r].state := E_FILL_INSTALL;
      case E_DATA_WAIT:
        switch q[r].command
        case SLOT_READ, CHUNK_READ:
          respond(r, d.data, true);
        case POINTER_READ:
          assert d.data.pointer "pointer read returned line data";
          queue[r].chunk := d.data.chunk;
          queue[r].state := E_READY;
          if q[r].op = READ then
            queue[r].command := CHUNK_READ;
          else
            queue[r].command := CHUNK_WRITE;
          endif;
        else
          error "read data for a command that reads nothing";
        endswitch;
      else
        error "read data that no queue entry expects";
      endswitch;
    endif;

    -- Metadata port: entry writes, then replays, then new lookups
    done := false;
    for i : RequestId do
      if !done & q[i].state = E_UPDATE_WRITE then
        done := true;
        w := q[i].way;
        b := block_of(q[i].line);
        assert tag_valid[w] & tag_block[w] = b "relocation entry update found its block evicted";
        e := q[i].entry;
        e[index_of(q[i].line)] := true;
        way_entry[w] := e;
        relocated[q[i].line] := true;
        way_locks[w] := way_locks[w] - 1;
        queue[i].entry := e;
        if WRITE_THROUGH then
          queue[i].state := E_READY;
          queue[i].command := META_WRITE;
        else
          respond(i, data_sector(0), false);
        endif;
      endif;
    endfor;

    for i : RequestId do
      if !done & q[i].state = E_FILL_INSTALL then
        done := true;
        b := block_of(q[i].line);
        for k : LineIndex do
          assert q[i].entry[k] = relocated[2 * b + k] "fill installs stale metadata";
        endfor;
        w := victim();
        if w < NUM_WAYS then
          tag_valid[w] := true;
          tag_block[w] := b;
          way_entry[w] := q[i].entry;
          touch(w);
          -- A lookup in flight may have read this way before the write and
          -- would lock a way that now holds another block, so it is replayed.
          if INSTALL_SQUASH then
            for o : RequestId do
              if in_lookup(q[o]) then
                queue[o].squashed := true;
              endif;
            endfor;
          endif;
        endif;
        queue[i].state := E_WAIT;
        undefine queue[i].entry;
        undefine queue[i].command;
      endif;
    endfor;

    for i : RequestId do
      if !done & q[i].state = E_UPDATE_READ then
        done := true;
        queue[i].entry := way_entry[q[i].way];
        queue[i].state := E_UPDATE_WRITE;
      endif;
    endfor;

    chosen := NUM_REQUESTS;
    for i : RequestId do
      if !done & chosen = NUM_REQUESTS & q[i].state = E_WAIT & eligible(q, i) then
        chosen := i;
      endif;
    endfor;
    for i : RequestId do
      if !done & chosen = NUM_REQUESTS & q[i].state = E_INGRESS & eligible(q, i) then
        chosen := i;
      endif;
    endfor;
    for i : RequestId do
      if q[i].state = E_INGRESS & i != chosen then
        queue[i].state := E_WAIT;
      endif;
    endfor;

    if !done & chosen < NUM_REQUESTS then
      r := chosen;
      w := hit_way(block_of(q[r].line));
      queue[r].state := E_LOOKUP_READ;
      queue[r].squashed := false;
      queue[r].hit := w < NUM_WAYS;
      if w < NUM_WAYS then
        queue[r].way := w;
        queue[r].flag := way_entry[w][index_of(q[r].line)];
      endif;
    endif;

    -- Lookup pipeline
    for i : RequestId do
      if q[i].state = E_LOOKUP_READ then
        queue[i].state := E_LOOKUP_RESULT;
      endif;

      if q[i].state = E_LOOKUP_RESULT then
        if queue[i].squashed then
          queue[i].state := E_WAIT;
          clear_lookup(i);
        elsif !q[i].hit then
          clear_lookup(i);
          if MISS_RECHECK & fill_pending(q, block_of(q[i].line)) then
            queue[i].state := E_WAIT;
          elsif victim() = NUM_WAYS then
            queue[i].state := E_WAIT;
          else
            queue[i].state := E_FILL_ISSUE;
            queue[i].command := FILL_READ;
          endif;
        else
          assert q[i].flag = relocated[q[i].line] "lookup used stale metadata";
          touch(q[i].way);
          queue[i].state := E_READY;
          switch q[i].op
          case READ:
            if q[i].flag then
              queue[i].command := POINTER_READ;
            else
              queue[i].command := SLOT_READ;
            endif;
          case WRITE_FIT:
            if q[i].flag then
              queue[i].command := POINTER_READ;
            else
              queue[i].command := SLOT_WRITE;
            endif;
          case WRITE_GROW:
            if q[i].flag then
              queue[i].command := POINTER_READ;
            else
              way_locks[q[i].way] := way_locks[q[i].way] + 1;
              queue[i].state := E_POP;
              undefine queue[i].command;
            endif;
          endswitch;
          if queue[i].state != E_POP then
            undefine queue[i].way;
          endif;
          undefine queue[i].hit;
          undefine queue[i].flag;
          undefine queue[i].squashed;
        endif;
      endif;
    endfor;

    -- Scheduler, oldest first, one command a cycle
    granted := false;
    for i : RequestId do
      if !granted & (q[i].state = E_READY | q[i].state = E_FILL_ISSUE) then
        if q[i].command = FILL_READ | q[i].command = SLOT_READ
           | q[i].command = POINTER_READ | q[i].command = CHUNK_READ then
          if return_count < DRAM_DEPTH then
            granted := true;
            undefine d;
            d.requester := i;
            switch q[i].command
            case FILL_READ:
              d.flags := metadata[block_of(q[i].line)];
              queue[i].state := E_FILL_WAIT;
            case SLOT_READ, POINTER_READ:
              d.data := slot[q[i].line];
              queue[i].state := E_DATA_WAIT;
            case CHUNK_READ:
              d.data := data_sector(chunk_data[q[i].chunk]);
              queue[i].state := E_DATA_WAIT;
            endswitch;
            returns[return_count] := d;
            return_count := return_count + 1;
          endif;
        else
          granted := true;
          switch q[i].command
          case SLOT_WRITE:
            slot[q[i].line] := data_sector(q[i].value);
            respond(i, data_sector(0), false);
          case CHUNK_WRITE:
            chunk_data[q[i].chunk] := q[i].value;
            respond(i, data_sector(0), false);
          case RELOC_DATA:
            chunk_data[q[i].chunk] := q[i].value;
            queue[i].command := RELOC_POINTER;
          case RELOC_POINTER:
            slot[q[i].line] := pointer_sector(q[i].chunk);
            queue[i].state := E_UPDATE_READ;
            undefine queue[i].command;
          case META_WRITE:
            metadata[block_of(q[i].line)] := q[i].entry;
            respond(i, data_sector(0), false);
          endswitch;
        endif;
      endif;
    endfor;

    -- Free-chunk buffer
    done := false;
    for i : RequestId do
      if !done & q[i].state = E_POP & buffer_full then
        done := true;
        assert chunk_state[buffer_chunk] = C_BUFFERED "chunk handed out twice";
        chunk_state[buffer_chunk] := C_HANDED;
        queue[i].chunk := buffer_chunk;
        queue[i].state := E_READY;
        queue[i].command := RELOC_DATA;
        buffer_full := false;
        undefine buffer_chunk;
      endif;
    endfor;

    if push then
      buffer_full := true;
      buffer_chunk := pushed;
      chunk_state[pushed] := C_BUFFERED;
      pushed := pushed + 1;
    endif;

    -- Host request into the slice ingress register
    if arrival > 0 then
      r := issued;
      queue[r].state := E_INGRESS;
      switch (arrival - 1) % 3
      case 0:
        queue[r].op := READ;
      case 1:
        queue[r].op := WRITE_FIT;
      else
        queue[r].op := WRITE_GROW;
      endswitch;
      queue[r].line := host_line((arrival - 1) / 3);
      queue[r].responses := 0;
      if queue[r].op = READ then
        queue[r].expected := latest[queue[r].line];
      else
        queue[r].value := issued + 1;
        latest[queue[r].line] := issued + 1;
      endif;
      issued := issued + 1;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine queue;
  for r : RequestId do
    queue[r].state := E_IDLE;
    queue[r].responses := 0;
  endfor;
  issued := 0;

  for w : WayId do
    tag_valid[w] := false;
    way_locks[w] := 0;
  endfor;
  undefine tag_block;
  undefine way_entry;
  lru_way := 0;

  buffer_full := false;
  undefine buffer_chunk;
  pushed := 0;
  for c : ChunkId do
    chunk_state[c] := C_UNUSED;
    chunk_data[c] := 0;
  endfor;

  undefine returns;
  return_count := 0;

  for l : LineId do
    slot[l] := data_sector(0);
    latest[l] := 0;
    relocated[l] := false;
  endfor;
  for b : BlockId do
    for i : LineIndex do
      metadata[b][i] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no block in two ways"
  forall v : WayId do
    forall u : WayId do
      (u < v & tag_valid[u] & tag_valid[v]) -> tag_block[u] != tag_block[v]
    endforall
  endforall;

function owners(c : ChunkId) : RequestNum;
var n : 0..2*NUM_BLOCKS + NUM_REQUESTS;
begin
  n := 0;
  for l : LineId do
    if slot[l].pointer then
      if slot[l].chunk = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for r : RequestId do
    if queue[r].state = E_READY then
      if queue[r].command = RELOC_DATA | queue[r].command = RELOC_POINTER then
        if queue[r].chunk = c then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  if n > NUM_REQUESTS then
    return NUM_REQUESTS;
  endif;
  return n;
end;

invariant "no chunk owned by two lines"
  forall c : ChunkId do
    owners(c) <= 1
  endforall;

invariant "no buffered chunk is owned"
  forall c : ChunkId do
    chunk_state[c] = C_BUFFERED -> owners(c) = 0
  endforall;

function line_consistent(l : LineId) : boolean;
begin
  if metadata[block_of(l)][index_of(l)] then
    return slot[l].pointer & chunk_data[slot[l].chunk] = latest[l];
  endif;
  return !slot[l].pointer & slot[l].value = latest[l];
end;

invariant "DRAM holds the latest write of every line when idle"
  forall r : RequestId do !active(queue[r]) endforall
  -> forall l : LineId do line_consistent(l) endforall;

liveness "every request gets its response"
  forall r : RequestId do
    !active(queue[r])
  endforall;
