-- ============================================================================
-- cmc_messages.m
-- Slice message protocol of one metadata set
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  NUM_REQUESTS     : 3;
  NUM_LINES        : 4;
  HOST_LINES       : 3;
  NUM_CHUNKS       : 4;
  DRAM_DEPTH       : 3;
  NUM_RESETS       : 1;

  -- Switches that remove one rule of the design. The Makefile flips them to
  -- show which counterexample each rule prevents.
  WAY_LOCK         : true;
  WRITE_THROUGH    : true;
  LINE_ORDER       : true;

  -- Set to false, the check keeps a line defined after a core reset that
  -- dropped an answered write still queued in the DRAM controller.
  QUEUED_UNDEFINED : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  RequestId  : 0..NUM_REQUESTS-1;
  RequestNum : 0..NUM_REQUESTS;
  LineId     : 0..NUM_LINES-1;
  HostLine   : 0..HOST_LINES-1;
  BlockId    : 0..1;
  LineIndex  : 0..1;
  ChunkId    : 0..NUM_CHUNKS-1;
  ChunkNum   : 0..NUM_CHUNKS;
  Value      : 0..NUM_REQUESTS;
  DramSlot   : 0..DRAM_DEPTH-1;
  DramCount  : 0..DRAM_DEPTH;
  ResetCount : 0..NUM_RESETS;

  Opcode     : enum { READ, WRITE_FIT, WRITE_GROW };
  Flags      : array [LineIndex] of boolean;

  Sector : record
    pointer : boolean;
    value   : Value;
    chunk   : ChunkId;
  end;

  QueueState : enum {
    Q_IDLE,
    Q_WAIT,
    Q_READ_SLOT,
    Q_READ_POINTER,
    Q_READ_CHUNK_ISSUE,
    Q_READ_CHUNK,
    Q_WRITE_POINTER,
    Q_WRITE_CHUNK_ISSUE,
    Q_POP,
    Q_CHUNK_DATA,
    Q_POINTER_WRITE,
    Q_ENTRY_UPDATE,
    Q_DONE
  };

  QueueEntry : record
    state    : QueueState;
    op       : Opcode;
    line     : LineId;
    value    : Value;
    expected : Value;
    checked  : boolean;
    chunk    : ChunkId;
  end;

  Target  : enum { SLOT, CHUNK, META };
  Command : record
    write     : boolean;
    target    : Target;
    line      : LineId;
    chunk     : ChunkId;
    block     : BlockId;
    data      : Sector;
    flags     : Flags;
    fill      : boolean;
    requester : RequestId;
  end;

  ReadData : record
    fill      : boolean;
    requester : RequestId;
    data      : Sector;
    flags     : Flags;
  end;

  ChunkState : enum { C_UNUSED, C_BUFFERED, C_HANDED, C_LOST };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  queue         : array [RequestId] of QueueEntry;
  issued        : RequestNum;
  resets        : ResetCount;

  way_valid     : boolean;
  way_filling   : boolean;
  way_block     : BlockId;
  way_entry     : Flags;
  way_locks     : RequestNum;

  buffer_full   : boolean;
  buffer_chunk  : ChunkId;
  pushed        : ChunkNum;
  chunk_state   : array [ChunkId] of ChunkState;

  commands      : array [DramSlot] of Command;
  command_count : DramCount;
  returns       : array [DramSlot] of ReadData;
  return_count  : DramCount;

  slot          : array [LineId] of Sector;
  chunk_data    : array [ChunkId] of Value;
  metadata      : array [BlockId] of Flags;

  latest        : array [LineId] of Value;
  defined       : array [LineId] of boolean;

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

function active(r : RequestId) : boolean;
begin
  return queue[r].state != Q_IDLE & queue[r].state != Q_DONE;
end;

-- Every DRAM command of the request has been handed to the DRAM port.
function all_issued(r : RequestId) : boolean;
begin
  return queue[r].state = Q_IDLE | queue[r].state = Q_DONE
       | queue[r].state = Q_READ_SLOT | queue[r].state = Q_READ_CHUNK;
end;

function line_blocked(r : RequestId) : boolean;
begin
  return exists o : RequestId do
    o < r & active(o) & queue[o].line = queue[r].line & !all_issued(o)
  endexists;
end;

function fill_pending(b : BlockId) : boolean;
begin
  return way_filling & way_block = b;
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

procedure send(c : Command);
begin
  assert command_count < DRAM_DEPTH "DRAM command queue overflow";
  commands[command_count] := c;
  command_count := command_count + 1;
end;

procedure send_read(target : Target; line : LineId; chunk : ChunkId; r : RequestId);
var c : Command;
begin
  undefine c;
  c.write := false;
  c.target := target;
  c.fill := false;
  c.requester := r;
  if target = CHUNK then
    c.chunk := chunk;
  else
    c.line := line;
  endif;
  send(c);
end;

procedure send_write(target : Target; line : LineId; s : Sector);
var c : Command;
begin
  undefine c;
  c.write := true;
  c.target := target;
  c.line := line;
  if target = CHUNK then
    c.chunk := s.chunk;
    c.data.pointer := false;
    c.data.value := s.value;
  else
    c.data := s;
  endif;
  send(c);
end;

procedure send_fill(b : BlockId);
var c : Command;
begin
  undefine c;
  c.write := false;
  c.target := META;
  c.block := b;
  c.fill := true;
  send(c);
end;

procedure finish(r : RequestId);
begin
  queue[r].state := Q_DONE;
  undefine queue[r].op;
  undefine queue[r].line;
  undefine queue[r].value;
  undefine queue[r].expected;
  undefine queue[r].checked;
  undefine queue[r].chunk;
end;

procedure respond_read(r : RequestId; s : Sector);
begin
  if queue[r].checked then
    assert !s.pointer "read returned a pointer sector as line data";
    assert s.value = queue[r].expected "read did not return the latest write accepted before it";
  endif;
  finish(r);
end;

-- ----------------------------------------------------------------------------
-- Host and firmware
-- ----------------------------------------------------------------------------

ruleset line : HostLine; op : Opcode do
  rule "host request"
    issued < NUM_REQUESTS
  ==>
  begin
    queue[issued].state := Q_WAIT;
    queue[issued].op := op;
    queue[issued].line := line;
    if op = READ then
      queue[issued].expected := latest[line];
      queue[issued].checked := defined[line];
    else
      queue[issued].value := issued + 1;
      latest[line] := issued + 1;
      defined[line] := true;
    endif;
    issued := issued + 1;
  end;
end;

rule "firmware chunk push"
  !buffer_full & pushed < NUM_CHUNKS
==>
begin
  buffer_full := true;
  buffer_chunk := pushed;
  chunk_state[pushed] := C_BUFFERED;
  pushed := pushed + 1;
end;

-- ----------------------------------------------------------------------------
-- Lookup and fill
-- ----------------------------------------------------------------------------

function hit(r : RequestId) : boolean;
begin
  return way_valid & !way_filling & way_block = block_of(queue[r].line);
end;

-- A way that is being filled or is locked by a pending relocation is never
-- chosen as a victim.
function victim_free() : boolean;
begin
  return !way_filling & (!WAY_LOCK | way_locks = 0);
end;

ruleset r : RequestId do
  rule "lookup"
    queue[r].state = Q_WAIT
    & (!LINE_ORDER | !line_blocked(r))
    & !fill_pending(block_of(queue[r].line))
    & (hit(r) | victim_free())
    & command_count < DRAM_DEPTH
  ==>
  var
    flag : boolean;
  begin
    if !hit(r) then
      way_valid := false;
      way_filling := true;
      way_block := block_of(queue[r].line);
      undefine way_entry;
      send_fill(block_of(queue[r].line));
    else
      flag := way_entry[index_of(queue[r].line)];
      switch queue[r].op
      case READ:
        send_read(SLOT, queue[r].line, 0, r);
        if flag then
          queue[r].state := Q_READ_POINTER;
        else
          queue[r].state := Q_READ_SLOT;
        endif;
      case WRITE_FIT:
        if flag then
          send_read(SLOT, queue[r].line, 0, r);
          queue[r].state := Q_WRITE_POINTER;
        else
          send_write(SLOT, queue[r].line, data_sector(queue[r].value));
          finish(r);
        endif;
      case WRITE_GROW:
        if flag then
          send_read(SLOT, queue[r].line, 0, r);
          queue[r].state := Q_WRITE_POINTER;
        else
          way_locks := way_locks + 1;
          queue[r].state := Q_POP;
        endif;
      endswitch;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Relocation and pointer follow
-- ----------------------------------------------------------------------------

ruleset r : RequestId do
  rule "chunk pop"
    queue[r].state = Q_POP & buffer_full
  ==>
  begin
    assert chunk_state[buffer_chunk] = C_BUFFERED "chunk handed out twice";
    chunk_state[buffer_chunk] := C_HANDED;
    queue[r].chunk := buffer_chunk;
    buffer_full := false;
    undefine buffer_chunk;
    queue[r].state := Q_CHUNK_DATA;
  end;

  rule "chunk data write"
    queue[r].state = Q_CHUNK_DATA & command_count < DRAM_DEPTH
  ==>
  var s : Sector;
  begin
    s := data_sector(queue[r].value);
    s.chunk := queue[r].chunk;
    send_write(CHUNK, queue[r].line, s);
    queue[r].state := Q_POINTER_WRITE;
  end;

  rule "pointer write"
    queue[r].state = Q_POINTER_WRITE & command_count < DRAM_DEPTH
  ==>
  begin
    send_write(SLOT, queue[r].line, pointer_sector(queue[r].chunk));
    queue[r].state := Q_ENTRY_UPDATE;
  end;

  rule "entry update"
    queue[r].state = Q_ENTRY_UPDATE & command_count < DRAM_DEPTH
  ==>
  var
    b : BlockId;
    c : Command;
  begin
    b := block_of(queue[r].line);
    assert way_valid & !way_filling & way_block = b "relocation entry update found its block evicted";
    way_entry[index_of(queue[r].line)] := true;

    if WRITE_THROUGH then
      undefine c;
      c.write := true;
      c.target := META;
      c.line := queue[r].line;
      c.block := b;
      c.flags := way_entry;
      c.fill := false;
      send(c);
    endif;

    way_locks := way_locks - 1;
    finish(r);
  end;

  rule "chunk read"
    queue[r].state = Q_READ_CHUNK_ISSUE & command_count < DRAM_DEPTH
  ==>
  begin
    send_read(CHUNK, queue[r].line, queue[r].chunk, r);
    queue[r].state := Q_READ_CHUNK;
  end;

  rule "chunk write"
    queue[r].state = Q_WRITE_CHUNK_ISSUE & command_count < DRAM_DEPTH
  ==>
  var s : Sector;
  begin
    s := data_sector(queue[r].value);
    s.chunk := queue[r].chunk;
    send_write(CHUNK, queue[r].line, s);
    finish(r);
  end;
end;

-- ----------------------------------------------------------------------------
-- DRAM subchannel controller
-- ----------------------------------------------------------------------------

-- Commands execute in order and read data returns in command order. The
-- slice takes read data whenever it arrives.
rule "DRAM execute"
  command_count > 0 & (commands[0].write | return_count < DRAM_DEPTH)
==>
var
  c : Command;
  d : ReadData;
begin
  c := commands[0];
  for i : DramSlot do
    if i < DRAM_DEPTH - 1 then
      commands[i] := commands[i + 1];
    endif;
  endfor;
  undefine commands[DRAM_DEPTH - 1];
  command_count := command_count - 1;

  if c.write then
    switch c.target
    case SLOT:
      slot[c.line] := c.data;
    case CHUNK:
      chunk_data[c.chunk] := c.data.value;
    case META:
      metadata[c.block] := c.flags;
    endswitch;
  else
    undefine d;
    d.fill := c.fill;
    if !c.fill then
      d.requester := c.requester;
    endif;
    switch c.target
    case SLOT:
      d.data := slot[c.line];
    case CHUNK:
      d.data := data_sector(chunk_data[c.chunk]);
    case META:
      d.flags := metadata[c.block];
    endswitch;
    returns[return_count] := d;
    return_count := return_count + 1;
  endif;
end;

rule "DRAM read data"
  return_count > 0
==>
var
  d : ReadData;
  r : RequestId;
begin
  d := returns[0];
  for i : DramSlot do
    if i < DRAM_DEPTH - 1 then
      returns[i] := returns[i + 1];
    endif;
  endfor;
  undefine returns[DRAM_DEPTH - 1];
  return_count := return_count - 1;

  if d.fill then
    assert way_filling "fill data with no fill pending";
    way_entry := d.flags;
    way_valid := true;
    way_filling := false;
  else
    r := d.requester;
    switch queue[r].state
    case Q_READ_SLOT, Q_READ_CHUNK:
      respond_read(r, d.data);
    case Q_READ_POINTER:
      assert d.data.pointer "pointer read returned line data";
      queue[r].chunk := d.data.chunk;
      queue[r].state := Q_READ_CHUNK_ISSUE;
    case Q_WRITE_POINTER:
      assert d.data.pointer "pointer read returned line data";
      queue[r].chunk := d.data.chunk;
      queue[r].state := Q_WRITE_CHUNK_ISSUE;
    else
      error "read data that no request expects";
    endswitch;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Core reset alone
-- ----------------------------------------------------------------------------

-- Requests in flight are dropped with no response, and the subchannel
-- controller drops its queued commands with them.
rule "core reset"
  resets < NUM_RESETS
==>
begin
  for r : RequestId do
    if active(r) then
      if queue[r].op != READ then
        defined[queue[r].line] := false;
      endif;
      finish(r);
    endif;
  endfor;

  for i : DramSlot do
    if QUEUED_UNDEFINED & i < command_count then
      if commands[i].write then
        defined[commands[i].line] := false;
      endif;
    endif;
  endfor;

  undefine commands;
  command_count := 0;
  undefine returns;
  return_count := 0;

  way_valid := false;
  way_filling := false;
  undefine way_block;
  undefine way_entry;
  way_locks := 0;

  if buffer_full then
    chunk_state[buffer_chunk] := C_LOST;
  endif;
  buffer_full := false;
  undefine buffer_chunk;

  resets := resets + 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for r : RequestId do
    queue[r].state := Q_IDLE;
    undefine queue[r].op;
    undefine queue[r].line;
    undefine queue[r].value;
    undefine queue[r].expected;
    undefine queue[r].checked;
    undefine queue[r].chunk;
  endfor;
  issued := 0;
  resets := 0;

  way_valid := false;
  way_filling := false;
  undefine way_block;
  undefine way_entry;
  way_locks := 0;

  buffer_full := false;
  undefine buffer_chunk;
  pushed := 0;
  for c : ChunkId do
    chunk_state[c] := C_UNUSED;
    chunk_data[c] := 0;
  endfor;

  undefine commands;
  command_count := 0;
  undefine returns;
  return_count := 0;

  for l : LineId do
    slot[l] := data_sector(0);
    latest[l] := 0;
    defined[l] := true;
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

function owners(c : ChunkId) : RequestNum;
var n : 0..NUM_LINES + NUM_REQUESTS;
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
    if queue[r].state = Q_CHUNK_DATA | queue[r].state = Q_POINTER_WRITE then
      if queue[r].chunk = c then
        n := n + 1;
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
  (forall r : RequestId do !active(r) endforall & command_count = 0)
  -> forall l : LineId do
       defined[l] -> line_consistent(l)
     endforall;

liveness "every request completes"
  forall r : RequestId do
    !active(r)
  endforall;
