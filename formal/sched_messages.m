--------------------------------------------------------------------------------
-- sched_messages.m
-- Replay scheduler message protocol
--------------------------------------------------------------------------------

const
  ENTRIES      : 3;
  STREAMS      : 2;
  LINE_MAX     : 1;
  FIFO_DEPTH   : 2;
  BUFFER_DEPTH : 2;

  -- Design choices, changed only by the fault runs in model.mk
  FRAME_BITS     : 2;
  FORWARD_WRITES : true;

type
  entry_id     : 0..ENTRIES-1;
  stream_id    : scalarset(STREAMS);
  line_num     : 0..LINE_MAX;
  frame_num    : 0..3;
  fifo_level   : 0..FIFO_DEPTH;
  fifo_slot    : 0..FIFO_DEPTH-1;
  buffer_level : 0..BUFFER_DEPTH;
  buffer_slot  : 0..BUFFER_DEPTH-1;
  live_count   : 0..ENTRIES+FIFO_DEPTH;

  entry_state : enum { FREE, QUEUED, GRANTED };

  -- The frame tag is held relative to the stream's frame, and the frame
  -- strobe moves it back by one.  The due rule depends only on that
  -- difference, so a stream keeps no frame number here.
  entry_t : record
    state  : entry_state;
    stream : stream_id;
    frame  : frame_num;
    line   : line_num;
  end;

  -- Descriptor values are not held.  A read that finds a write to its
  -- address still in the buffer returns an old value unless it is forwarded.
  -- The bank of a buffered write is held relative to its stream's front
  -- bank, which the frame strobe flips, so a stream keeps no bank select.
  write_t : record
    stream   : stream_id;
    to_front : boolean;
  end;

var
  entry        : array [entry_id] of entry_t;
  stream_line  : array [stream_id] of line_num;
  room         : fifo_level;
  copy_pending : boolean;
  copy_entry   : entry_id;
  read_count   : fifo_level;
  read_stage   : array [fifo_slot] of stream_id;
  fifo_count   : fifo_level;
  fire_fifo    : array [fifo_slot] of stream_id;
  buffer_count : buffer_level;
  write_buffer : array [buffer_slot] of write_t;

  -- Reference count of SDPs accepted and not yet consumed
  live         : array [stream_id] of live_count;


--------------------------------------------------------------------------------
-- Due rule
--------------------------------------------------------------------------------

function line_reached(e : entry_id) : boolean;
begin
  return entry[e].line <= stream_line[entry[e].stream];
end;

function due(e : entry_id) : boolean;
begin
  if entry[e].state != QUEUED then
    return false;
  end;
  if FRAME_BITS = 1 then
    return entry[e].frame % 2 = 0 & line_reached(e);
  end;
  return entry[e].frame = 0 & line_reached(e) | entry[e].frame >= 2;
end;

-- Clear deadline lines that no longer matter, to merge equal states
procedure settle_lines();
begin
  for e : entry_id do
    if entry[e].state = QUEUED then
      if entry[e].frame >= 2 | entry[e].frame = 0 & line_reached(e) then
        entry[e].line := 0;
      end;
    end;
  end;
end;

function stream_held(s : stream_id) : live_count;
var n : live_count;
begin
  n := 0;
  for e : entry_id do
    if entry[e].state = QUEUED & entry[e].stream = s then n := n + 1; end;
  end;
  if copy_pending then
    if entry[copy_entry].stream = s then n := n + 1; end;
  end;
  for i : fifo_slot do
    if i < read_count then
      if read_stage[i] = s then n := n + 1; end;
    end;
    if i < fifo_count then
      if fire_fifo[i] = s then n := n + 1; end;
    end;
  end;
  return n;
end;


--------------------------------------------------------------------------------
-- Message handlers
--------------------------------------------------------------------------------

procedure receive_alloc(e : entry_id; s : stream_id; frame : frame_num;
                        deadline : line_num);
begin
  switch entry[e].state
  case FREE:
    entry[e].state := QUEUED;
    entry[e].stream := s;
    entry[e].frame := frame;
    entry[e].line := deadline;
  else
    error "ALLOC to an entry that is not free";
  endswitch;
end;

procedure receive_grant(e : entry_id);
begin
  switch entry[e].state
  case QUEUED:
    if room = 0 then
      error "GRANT without room in the fire FIFO";
    end;
    if copy_pending then
      error "GRANT while a payload copy is pending";
    end;
    entry[e].state := GRANTED;
    undefine entry[e].frame;
    undefine entry[e].line;
    room := room - 1;
    copy_pending := true;
    copy_entry := e;
  else
    error "GRANT to an entry that is not queued";
  endswitch;
end;

procedure receive_copy(e : entry_id);
begin
  switch entry[e].state
  case GRANTED:
    if read_count = FIFO_DEPTH then
      error "COPY with the descriptor stage full";
    end;
    read_stage[read_count] := entry[e].stream;
    read_count := read_count + 1;
    entry[e].state := FREE;
    undefine entry[e].stream;
  else
    error "COPY from an entry that is not granted";
  endswitch;
end;

procedure receive_push(s : stream_id);
begin
  if fifo_count = FIFO_DEPTH then
    error "PUSH into a full fire FIFO";
  end;
  fire_fifo[fifo_count] := s;
  fifo_count := fifo_count + 1;
end;

procedure receive_room();
begin
  if room = FIFO_DEPTH then
    error "ROOM returned beyond the fire FIFO depth";
  end;
  room := room + 1;
end;


--------------------------------------------------------------------------------
-- Ingress
--------------------------------------------------------------------------------

-- Offset 0 tags the previous frame, 1 the current one and 2 the next one.
-- A late SDP is due at once, so it takes deadline line 0 only.
ruleset s : stream_id; offset : 0..2; deadline : line_num do
  rule "SDP from the ingress"
    offset > 0 | deadline = 0
  ==>
  var target : entry_id;
      found : boolean;
  begin
    found := false;
    for e : entry_id do
      if !found & entry[e].state = FREE then
        found := true;
        target := e;
      end;
    end;

    -- Discarded and counted otherwise, which leaves no state here
    if found then
      receive_alloc(target, s, (offset + 3) % 4, deadline);
      live[s] := live[s] + 1;
      settle_lines();
    end;
  end;
end;

-- Into the back bank, or discarded and counted when the buffer is full
ruleset s : stream_id do
  rule "descriptor packet"
    buffer_count < BUFFER_DEPTH
  ==>
  begin
    write_buffer[buffer_count].stream := s;
    write_buffer[buffer_count].to_front := false;
    buffer_count := buffer_count + 1;
  end;
end;


--------------------------------------------------------------------------------
-- Framer positions
--------------------------------------------------------------------------------

ruleset s : stream_id do
  rule "line strobe"
    stream_line[s] < LINE_MAX
  ==>
  begin
    stream_line[s] := stream_line[s] + 1;
    settle_lines();
  end;

  -- Held off while an entry of the stream is two frames late, because one
  -- more frame would alias it to the next frame.  The queue drains in far
  -- less than a frame, so a real framer never does this.
  rule "frame strobe"
    !exists e : entry_id do
      entry[e].state = QUEUED & entry[e].stream = s & entry[e].frame = 2
    end
  ==>
  begin
    stream_line[s] := 0;
    for i : buffer_slot do
      if i < buffer_count then
        if write_buffer[i].stream = s then
          write_buffer[i].to_front := !write_buffer[i].to_front;
        end;
      end;
    end;
    for e : entry_id do
      if entry[e].state = QUEUED & entry[e].stream = s then
        entry[e].frame := (entry[e].frame + 3) % 4;
      end;
    end;
    settle_lines();
  end;
end;


--------------------------------------------------------------------------------
-- Scheduler
--------------------------------------------------------------------------------

rule "grant"
  room > 0 & !copy_pending & exists e : entry_id do due(e) end
==>
var target : entry_id;
    found : boolean;
begin
  found := false;
  for e : entry_id do
    if !found & due(e) then
      found := true;
      target := e;
    end;
  end;
  receive_grant(target);
end;

rule "payload copy"
  copy_pending
==>
begin
  receive_copy(copy_entry);
  copy_pending := false;
  undefine copy_entry;
end;

rule "descriptor read"
  read_count > 0
==>
var s : stream_id;
    waiting : boolean;
begin
  s := read_stage[0];
  waiting := false;
  for i : buffer_slot do
    if i < buffer_count then
      if write_buffer[i].stream = s & write_buffer[i].to_front then
        waiting := true;
      end;
    end;
  end;
  assert !waiting | FORWARD_WRITES
    "descriptor differs from the last write to the front bank";

  for i : fifo_slot do
    if i + 1 < read_count then
      read_stage[i] := read_stage[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_stage[read_count];

  receive_push(s);
end;

rule "write buffer drain"
  buffer_count > 0
==>
begin
  for i : buffer_slot do
    if i + 1 < buffer_count then
      write_buffer[i] := write_buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine write_buffer[buffer_count];
end;


--------------------------------------------------------------------------------
-- Framer consume
--------------------------------------------------------------------------------

rule "framer pop"
  fifo_count > 0
==>
begin
  live[fire_fifo[0]] := live[fire_fifo[0]] - 1;
  for i : fifo_slot do
    if i + 1 < fifo_count then
      fire_fifo[i] := fire_fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fire_fifo[fifo_count];
  receive_room();
end;


--------------------------------------------------------------------------------
-- Reset
--------------------------------------------------------------------------------

startstate "reset"
begin
  for e : entry_id do
    entry[e].state := FREE;
    undefine entry[e].stream;
    undefine entry[e].frame;
    undefine entry[e].line;
  end;
  for s : stream_id do
    stream_line[s] := 0;
    live[s] := 0;
  end;
  room := FIFO_DEPTH;
  copy_pending := false;
  undefine copy_entry;
  read_count := 0;
  undefine read_stage;
  fifo_count := 0;
  undefine fire_fifo;
  buffer_count := 0;
  undefine write_buffer;
end;


--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "late SDP is due"
  forall e : entry_id do
    entry[e].state = QUEUED & entry[e].frame >= 2 -> due(e)
  end;

invariant "no SDP fires early"
  forall e : entry_id do
    due(e) -> entry[e].frame >= 2 | entry[e].frame = 0 & line_reached(e)
  end;

invariant "no SDP lost or duplicated"
  forall s : stream_id do
    live[s] = stream_held(s)
  end;

invariant "room counts every SDP in flight"
  room + (copy_pending ? 1 : 0) + read_count + fifo_count = FIFO_DEPTH;

liveness "queue and write buffer drain"
  fifo_count = 0 & read_count = 0 & !copy_pending & buffer_count = 0
  & forall e : entry_id do entry[e].state = FREE end;
