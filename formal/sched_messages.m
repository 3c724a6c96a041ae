--------------------------------------------------------------------------------
-- sched_messages.m
-- Replay scheduler message protocol
--------------------------------------------------------------------------------

const
  ENTRIES      : 3;
  STREAMS      : 2;
  LINE_MAX     : 1;
  BUFFER_DEPTH : 1;

  -- Design choices, changed only by the fault runs in model.mk
  FRAME_BITS     : 2;
  FORWARD_WRITES : true;

type
  entry_id     : 0..ENTRIES-1;
  stream_id    : scalarset(STREAMS);
  line_num     : 0..LINE_MAX;
  frame_num    : 0..3;
  buffer_level : 0..BUFFER_DEPTH;
  buffer_slot  : 0..BUFFER_DEPTH-1;
  live_count   : 0..ENTRIES+1;

  entry_state : enum { FREE, QUEUED, GRANTED };

  -- A fire slot waits for its descriptor after the payload copy
  slot_state  : enum { EMPTY, WAITING, READY };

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
  entry         : array [entry_id] of entry_t;
  stream_line   : array [stream_id] of line_num;
  config_active : array [stream_id] of boolean;
  mtp_active    : array [stream_id] of boolean;
  room          : array [stream_id] of boolean;
  copy_pending  : boolean;
  copy_entry    : entry_id;
  fire_slot     : array [stream_id] of slot_state;
  buffer_count  : buffer_level;
  write_buffer  : array [buffer_slot] of write_t;

  -- Reference count of SDPs accepted and not yet taken or dropped
  live          : array [stream_id] of live_count;


--------------------------------------------------------------------------------
-- Due rule and activity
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

function held(s : stream_id) : boolean;
begin
  return config_active[s] | mtp_active[s];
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

function stream_holds(s : stream_id) : live_count;
var n : live_count;
begin
  n := 0;
  for e : entry_id do
    if entry[e].state = QUEUED & entry[e].stream = s then n := n + 1; end;
  end;
  if copy_pending then
    if entry[copy_entry].stream = s then n := n + 1; end;
  end;
  if fire_slot[s] != EMPTY then n := n + 1; end;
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
    if !room[entry[e].stream] then
      error "GRANT without room in the fire slot";
    end;
    if !held(entry[e].stream) then
      error "GRANT for a stream that is not held";
    end;
    if copy_pending then
      error "GRANT while a payload copy is pending";
    end;
    entry[e].state := GRANTED;
    undefine entry[e].frame;
    undefine entry[e].line;
    room[entry[e].stream] := false;
    copy_pending := true;
    copy_entry := e;
  else
    error "GRANT to an entry that is not queued";
  endswitch;
end;

procedure receive_clear(e : entry_id);
begin
  switch entry[e].state
  case QUEUED:
    if held(entry[e].stream) then
      error "CLEAR of an entry of a held stream";
    end;
    live[entry[e].stream] := live[entry[e].stream] - 1;
    entry[e].state := FREE;
    undefine entry[e].stream;
    undefine entry[e].frame;
    undefine entry[e].line;
  else
    error "CLEAR of an entry that is not queued";
  endswitch;
end;

procedure receive_copy(e : entry_id);
begin
  switch entry[e].state
  case GRANTED:
    if fire_slot[entry[e].stream] != EMPTY then
      error "COPY into an occupied fire slot";
    end;
    fire_slot[entry[e].stream] := WAITING;
    entry[e].state := FREE;
    undefine entry[e].stream;
  else
    error "COPY from an entry that is not granted";
  endswitch;
end;

procedure receive_room(s : stream_id);
begin
  if room[s] then
    error "ROOM returned to a stream that has room";
  end;
  room[s] := true;
end;

procedure receive_take(s : stream_id);
begin
  switch fire_slot[s]
  case READY:
    if !mtp_active[s] then
      error "TAKE for a stream outside the framer's copy";
    end;
    live[s] := live[s] - 1;
    fire_slot[s] := EMPTY;
    receive_room(s);
  else
    error "TAKE from a fire slot that is not ready";
  endswitch;
end;

procedure receive_remove(s : stream_id);
begin
  switch fire_slot[s]
  case READY:
    if held(s) then
      error "REMOVE from a fire slot of a held stream";
    end;
    live[s] := live[s] - 1;
    fire_slot[s] := EMPTY;
    receive_room(s);
  else
    error "REMOVE from a fire slot that is not ready";
  endswitch;
end;

-- Every queued entry and ready SDP of a stream that is not held is dropped
-- in the cycle that finds it so.  This runs after each step.
procedure drop_not_held();
begin
  for s : stream_id do
    if !held(s) then
      for e : entry_id do
        if entry[e].state = QUEUED then
          if entry[e].stream = s then
            receive_clear(e);
          end;
        end;
      end;
      if fire_slot[s] = READY then
        receive_remove(s);
      end;
    end;
  end;
end;


--------------------------------------------------------------------------------
-- Ingress
--------------------------------------------------------------------------------

-- Offset 0 tags the previous frame, 1 the current one and 2 the next one.
-- A late SDP is due at once, so it takes deadline line 0 only.  The ingress
-- judges the activity at the header, so an SDP can still be written after
-- its stream has stopped being held.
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
      drop_not_held();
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
-- Activity
--------------------------------------------------------------------------------

-- The ingress copy follows each snapshot
ruleset s : stream_id do
  rule "snapshot"
    true
  ==>
  begin
    config_active[s] := !config_active[s];
    drop_not_held();
  end;
end;

-- The framer's copy changes only at the trailer's decision, and may take
-- either value there
ruleset s : stream_id; active : boolean do
  rule "MTP boundary"
    mtp_active[s] != active
  ==>
  begin
    mtp_active[s] := active;
    drop_not_held();
  end;
end;

-- The framer's copy is reloaded from the configuration while the link is in
-- reset
rule "link reset"
  exists s : stream_id do mtp_active[s] != config_active[s] end
==>
begin
  for s : stream_id do
    mtp_active[s] := config_active[s];
  end;
  drop_not_held();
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
  !copy_pending
  & exists e : entry_id do
      due(e) & held(entry[e].stream) & room[entry[e].stream]
    end
==>
var target : entry_id;
    found : boolean;
begin
  found := false;
  for e : entry_id do
    if !found & due(e) then
      if held(entry[e].stream) & room[entry[e].stream] then
        found := true;
        target := e;
      end;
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

ruleset s : stream_id do
  rule "descriptor read"
    fire_slot[s] = WAITING
  ==>
  var waiting : boolean;
  begin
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
    fire_slot[s] := READY;
    drop_not_held();
  end;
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
-- Framer
--------------------------------------------------------------------------------

ruleset s : stream_id do
  rule "framer take"
    fire_slot[s] = READY & mtp_active[s]
  ==>
  begin
    receive_take(s);
  end;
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
    config_active[s] := false;
    mtp_active[s] := false;
    room[s] := true;
    fire_slot[s] := EMPTY;
    live[s] := 0;
  end;
  copy_pending := false;
  undefine copy_entry;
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
    live[s] = stream_holds(s)
  end;

invariant "room counts the SDP in flight"
  forall s : stream_id do
    room[s] = (fire_slot[s] = EMPTY
               & !(copy_pending & entry[copy_entry].stream = s))
  end;

invariant "no SDP waits for a stream that is not held"
  forall s : stream_id do
    !held(s)
      -> fire_slot[s] != READY
         & forall e : entry_id do
             entry[e].state = QUEUED -> entry[e].stream != s
           end
  end;

liveness "queue and write buffer drain"
  !copy_pending & buffer_count = 0
  & forall e : entry_id do entry[e].state = FREE end
  & forall s : stream_id do fire_slot[s] = EMPTY end;
