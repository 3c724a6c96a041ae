--------------------------------------------------------------------------------
-- sched_pipeline.m
-- Replay scheduler fire-and-clear pipeline, cycle by cycle
--------------------------------------------------------------------------------

const
  ENTRIES      : 3;
  STREAMS      : 2;
  LINE_MAX     : 1;
  FIFO_DEPTH   : 2;
  WAIT_LIMIT   : 2;

  -- Design choices, changed only by the fault runs in model.mk
  FRAME_BITS       : 2;
  ROOM_IN_FLIGHT   : true;
  EXCLUDE_GRANTED  : true;

type
  entry_id     : 0..ENTRIES-1;
  stream_id    : 0..STREAMS-1;
  line_num     : 0..LINE_MAX;
  frame_num    : 0..3;
  fifo_level   : 0..FIFO_DEPTH;
  fifo_slot    : 0..FIFO_DEPTH-1;
  live_count   : 0..ENTRIES+FIFO_DEPTH+2;
  flight_count : 0..FIFO_DEPTH+2;
  wait_count   : 0..WAIT_LIMIT;

  -- Inputs of one cycle.  SDP input 0 is none, and 1 to 6 take stream and
  -- kind of tag in turn: previous frame with line 0, current frame with
  -- line 1, next frame with line 1.  Strobe input 0 is none, 1 and 2 are line
  -- strobes and 3 and 4 frame strobes of streams 0 and 1.
  sdp_input    : 0..3*STREAMS;
  strobe_input : 0..2*STREAMS;

  -- The frame tag is held relative to the stream's frame, and the frame
  -- strobe moves it back by one.  The due rule depends only on that
  -- difference, so a stream keeps no frame number here.
  entry_t : record
    valid  : boolean;
    stream : stream_id;
    frame  : frame_num;
    line   : line_num;
  end;

  -- One SDP at a time is marked when it is granted, and followed to the
  -- framer.  The mark stands for the payload, kind and descriptor index.
  sdp_t : record
    valid  : boolean;
    stream : stream_id;
    mark   : boolean;
  end;

  grant_t : record
    valid : boolean;
    index : entry_id;
    mark  : boolean;
  end;

var
  entry        : array [entry_id] of entry_t;
  due          : array [entry_id] of boolean;
  room         : boolean;
  granted      : grant_t;
  payload      : sdp_t;
  fifo_count   : fifo_level;
  fire_fifo    : array [fifo_slot] of sdp_t;
  stream_line  : array [stream_id] of line_num;

  -- Reference state
  live         : array [stream_id] of live_count;
  mark_live    : boolean;
  mark_stream  : stream_id;
  mark_ahead   : flight_count;

  -- Cycles that a due entry has waited with no grant while the framer pops
  -- every SDP as soon as it is in the fire FIFO
  wait         : wait_count;


--------------------------------------------------------------------------------
-- Due rule
--------------------------------------------------------------------------------

function due_rule(frame : frame_num; line : line_num; position : line_num)
  : boolean;
begin
  if FRAME_BITS = 1 then
    return frame % 2 = 0 & line <= position;
  end;
  return frame = 0 & line <= position | frame >= 2;
end;

function reference_due(e : entry_id) : boolean;
begin
  return entry[e].valid
    & (entry[e].frame = 0 & entry[e].line <= stream_line[entry[e].stream]
       | entry[e].frame >= 2);
end;

function held(s : stream_id) : live_count;
var n : live_count;
begin
  n := 0;
  for e : entry_id do
    if entry[e].valid & entry[e].stream = s then n := n + 1; end;
  end;
  if granted.valid then
    if entry[granted.index].stream = s then n := n + 1; end;
  end;
  if payload.valid & payload.stream = s then n := n + 1; end;
  for i : fifo_slot do
    if i < fifo_count then
      if fire_fifo[i].stream = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function marks_held() : live_count;
var n : live_count;
begin
  n := 0;
  if granted.valid & granted.mark then n := n + 1; end;
  if payload.valid & payload.mark then n := n + 1; end;
  for i : fifo_slot do
    if i < fifo_count then
      if fire_fifo[i].mark then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_flight(s : stream_id) : flight_count;
var n : flight_count;
begin
  n := 0;
  if granted.valid then
    if entry[granted.index].stream = s then n := n + 1; end;
  end;
  if payload.valid & payload.stream = s then n := n + 1; end;
  for i : fifo_slot do
    if i < fifo_count then
      if fire_fifo[i].stream = s then n := n + 1; end;
    end;
  end;
  return n;
end;


--------------------------------------------------------------------------------
-- One core cycle
--------------------------------------------------------------------------------

-- The ingress takes one beat a cycle and an SDP takes four, so at most one
-- SDP write is made per cycle.  One framer strobe is taken per cycle.
ruleset sdp : sdp_input; strobe : strobe_input; mark : boolean;
        pop : boolean do
  rule "cycle"
    (!mark | !mark_live & room
             & exists e : entry_id do entry[e].valid & due[e] end)
    & (strobe = 0 | strobe > STREAMS
       | stream_line[(strobe - 1) % STREAMS] < LINE_MAX)
    & (strobe <= STREAMS
       | !exists e : entry_id do
           entry[e].valid & entry[e].stream = (strobe - 1) % STREAMS
           & entry[e].frame = 2
         end)
    & (!pop | fifo_count > 0)
  ==>
  var next_entry      : array [entry_id] of entry_t;
      next_due        : array [entry_id] of boolean;
      next_granted    : grant_t;
      next_payload    : sdp_t;
      next_line       : array [stream_id] of line_num;
      grant           : boolean;
      g               : entry_id;
      target          : entry_id;
      found           : boolean;
      s               : stream_id;
      t               : stream_id;
      occupancy       : flight_count;
  begin
    next_entry := entry;

    -- Grant and clear
    grant := false;
    if room then
      for e : entry_id do
        if !grant & entry[e].valid & due[e] then
          grant := true;
          g := e;
        end;
      end;
    end;
    if grant then
      assert reference_due(g) "entry granted before it is due";
      next_entry[g].valid := false;
      next_granted.valid := true;
      next_granted.index := g;
      next_granted.mark := mark;
      if mark then
        mark_live := true;
        mark_stream := entry[g].stream;
        mark_ahead := in_flight(entry[g].stream);
      end;
    else
      next_granted.valid := false;
      undefine next_granted.index;
      undefine next_granted.mark;
    end;

    -- Payload copy from the entry granted in the previous cycle.  The
    -- descriptor macro takes its address at the same edge and its data
    -- joins the payload in the next cycle.
    if granted.valid then
      next_payload.valid := true;
      next_payload.stream := entry[granted.index].stream;
      next_payload.mark := granted.mark;
      undefine next_entry[granted.index].stream;
      undefine next_entry[granted.index].frame;
      undefine next_entry[granted.index].line;
    else
      next_payload.valid := false;
      undefine next_payload.stream;
      undefine next_payload.mark;
    end;

    -- Progress while the framer keeps consuming
    if grant | fifo_count > 0 & !pop
       | !exists e : entry_id do reference_due(e) end then
      wait := 0;
    elsif wait = WAIT_LIMIT then
      error "due entry not granted while the framer consumes";
    else
      wait := wait + 1;
    end;

    -- Framer pop
    if pop then
      alias head : fire_fifo[0] do
        if head.mark then
          assert head.stream = mark_stream "marked SDP changed stream";
          assert mark_ahead = 0 "marked SDP delivered before an earlier grant";
          mark_live := false;
          undefine mark_stream;
        elsif mark_live then
          if head.stream = mark_stream then
            assert mark_ahead > 0 "SDP delivered ahead of an earlier grant";
            mark_ahead := mark_ahead - 1;
          end;
        end;
        live[head.stream] := live[head.stream] - 1;
      end;
      for i : fifo_slot do
        if i + 1 < fifo_count then
          fire_fifo[i] := fire_fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fire_fifo[fifo_count];
    end;

    -- Fire FIFO write with the descriptor data
    if payload.valid then
      if fifo_count = FIFO_DEPTH then
        error "fire FIFO overflow";
      end;
      fire_fifo[fifo_count] := payload;
      fifo_count := fifo_count + 1;
    end;

    -- Entry write, or discard when no entry is free
    if sdp > 0 then
      s := (sdp - 1) / 3;
      found := false;
      for e : entry_id do
        if !found & !entry[e].valid
           & !(EXCLUDE_GRANTED & granted.valid & granted.index = e) then
          found := true;
          target := e;
        end;
      end;
      if found then
        assert !(granted.valid & granted.index = target)
          "entry overwritten while its payload copy is pending";
        next_entry[target].valid := true;
        next_entry[target].stream := s;
        next_entry[target].frame := ((sdp - 1) % 3 + 3) % 4;
        next_entry[target].line := (sdp - 1) % 3 = 0 ? 0 : 1;
        live[s] := live[s] + 1;
      end;
    end;

    -- Line and frame strobes
    next_line := stream_line;
    if strobe > 0 then
      t := (strobe - 1) % STREAMS;
    end;
    if strobe > 0 & strobe <= STREAMS then
      next_line[t] := stream_line[t] + 1;
    elsif strobe > STREAMS then
      next_line[t] := 0;
      for e : entry_id do
        if next_entry[e].valid & next_entry[e].stream = t then
          next_entry[e].frame := (next_entry[e].frame + 3) % 4;
        end;
      end;
    end;

    -- Due flags for the next cycle, from this cycle's entries and the
    -- next cycle's positions
    for e : entry_id do
      next_due[e] := false;
      if entry[e].valid then
        next_due[e] := due_rule(next_entry[e].frame, entry[e].line,
                                next_line[entry[e].stream]);
      end;
    end;

    -- Room flag for the next cycle
    occupancy := fifo_count;
    if next_granted.valid then occupancy := occupancy + 1; end;
    if next_payload.valid then occupancy := occupancy + 1; end;
    if ROOM_IN_FLIGHT then
      room := occupancy < FIFO_DEPTH;
    else
      room := fifo_count < FIFO_DEPTH;
    end;

    -- Deadline lines that no longer matter are cleared to merge states
    for e : entry_id do
      if next_entry[e].valid then
        if next_entry[e].frame >= 2
           | next_entry[e].frame = 0
             & next_entry[e].line <= next_line[next_entry[e].stream] then
          next_entry[e].line := 0;
        end;
      end;
    end;

    entry := next_entry;
    due := next_due;
    granted := next_granted;
    payload := next_payload;
    stream_line := next_line;
  end;
end;


--------------------------------------------------------------------------------
-- Reset
--------------------------------------------------------------------------------

startstate "reset"
begin
  for e : entry_id do
    entry[e].valid := false;
    undefine entry[e].stream;
    undefine entry[e].frame;
    undefine entry[e].line;
    due[e] := false;
  end;
  room := true;
  granted.valid := false;
  undefine granted.index;
  undefine granted.mark;
  payload.valid := false;
  undefine payload.stream;
  undefine payload.mark;
  fifo_count := 0;
  undefine fire_fifo;
  for s : stream_id do
    stream_line[s] := 0;
    live[s] := 0;
  end;
  mark_live := false;
  undefine mark_stream;
  mark_ahead := 0;
  wait := 0;
end;


--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "late SDP is due"
  forall e : entry_id do
    entry[e].valid & entry[e].frame >= 2
      -> due_rule(entry[e].frame, entry[e].line, stream_line[entry[e].stream])
  end;

invariant "no SDP lost or duplicated"
  forall s : stream_id do
    live[s] = held(s)
  end;

invariant "marked SDP held exactly once"
  marks_held() = (mark_live ? 1 : 0);
