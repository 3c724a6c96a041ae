--------------------------------------------------------------------------------
-- sched_pipeline.m
-- Replay scheduler fire-and-clear pipeline, cycle by cycle
--------------------------------------------------------------------------------

const
  ENTRIES      : 3;
  STREAMS      : 2;
  WAIT_LIMIT   : 2;

  -- Design choice, changed only by the fault runs in model.mk
  EXCLUDE_GRANTED  : true;

type
  entry_id     : 0..ENTRIES-1;
  stream_id    : 0..STREAMS-1;
  frame_num    : 0..3;
  live_count   : 0..ENTRIES+2;
  wait_count   : 0..WAIT_LIMIT;
  word_count   : 0..2;
  slot_count   : 0..3;

  -- Inputs of one cycle.  SDP input 0 is none, and 1 to 4 take stream and
  -- tag in turn: previous frame, next frame.  Event input 0 is none, then
  -- come the frame strobes and the snapshots that change the activity of
  -- one stream, each for streams 0 and 1.  Decision input 0 is a cycle
  -- without a framer decision for a modelled stream, 1 and 2 are slots of
  -- streams 0 and 1, and 3 is the trailer.
  sdp_input      : 0..2*STREAMS;
  event_input    : 0..2*STREAMS;
  decision_input : 0..STREAMS+1;

  -- The frame tag is held relative to the stream's frame, and the frame
  -- strobe moves it back by one.  Deadline lines are left to the message
  -- model, so every entry of the current frame is due.
  entry_t : record
    valid  : boolean;
    stream : stream_id;
    frame  : frame_num;
  end;

  grant_t : record
    valid : boolean;
    index : entry_id;
  end;

  stage_t : record
    valid  : boolean;
    stream : stream_id;
  end;

  fire_slot_t : record
    used  : boolean;
    offer : boolean;
    ready : boolean;
  end;

var
  entry         : array [entry_id] of entry_t;
  due           : array [entry_id] of boolean;
  granted       : grant_t;
  lookup        : stage_t;
  read          : stage_t;
  fire_slot     : array [stream_id] of fire_slot_t;
  config_active : array [stream_id] of boolean;
  mtp_active    : array [stream_id] of boolean;
  words_left    : array [stream_id] of word_count;

  -- Reference state
  live          : array [stream_id] of live_count;
  words_owed    : array [stream_id] of word_count;

  -- Cycles that a due SDP of a held stream has waited with room in its own
  -- fire slot and no grant of its stream
  wait          : array [stream_id] of wait_count;

  -- Slots of a stream since a take that met a due SDP of the same stream,
  -- with no grant of another stream in that cycle
  since_take    : array [stream_id] of slot_count;


--------------------------------------------------------------------------------
-- Due rule
--------------------------------------------------------------------------------

function due_rule(frame : frame_num) : boolean;
begin
  return frame = 0 | frame >= 2;
end;

function reference_due(e : entry_id) : boolean;
begin
  return entry[e].valid & entry[e].frame != 1;
end;


--------------------------------------------------------------------------------
-- Reference counts
--------------------------------------------------------------------------------

function arriving(s : stream_id) : boolean;
begin
  if granted.valid then
    return entry[granted.index].stream = s;
  end;
  return false;
end;

function in_place(s : stream_id) : live_count;
var n : live_count;
begin
  n := 0;
  for e : entry_id do
    if entry[e].valid & entry[e].stream = s then n := n + 1; end;
  end;
  if arriving(s) then n := n + 1; end;
  if fire_slot[s].used then n := n + 1; end;
  return n;
end;


--------------------------------------------------------------------------------
-- One core cycle
--------------------------------------------------------------------------------

-- The ingress takes one beat a cycle and an SDP takes four, so at most one
-- SDP write is made per cycle.  One frame strobe or snapshot is taken per
-- cycle, and the framer makes at most one slot decision.  A slot of a
-- stream outside the framer's copy carries fill, the same as no decision.
-- Inputs that would give the same next state as another input are left out:
-- an SDP that finds no free entry, a frame strobe of a stream with no entry
-- for the next frame, a slot that neither sends nor takes an SDP word and is
-- not awaited by the back-to-back check, and a trailer that leaves the
-- framer's copy as it is.
ruleset sdp : sdp_input; event : event_input; decision : decision_input do
  rule "cycle"
    (sdp = 0
     | exists e : entry_id do
         !entry[e].valid & !(granted.valid & granted.index = e)
       end)
    & (event = 0 | event > STREAMS
       | exists e : entry_id do
           entry[e].valid & entry[e].stream = event - 1 & entry[e].frame = 1
         end)
    & (decision = 0 | decision > STREAMS
       | mtp_active[decision - 1]
         & (words_left[decision - 1] > 0 | fire_slot[decision - 1].offer
            | since_take[decision - 1] = 3))
    & (decision != STREAMS + 1
       | exists x : stream_id do
           mtp_active[x] != (config_active[x] != (event = STREAMS + 1 + x))
         end)
  ==>
  var held        : array [stream_id] of boolean;
      take        : array [stream_id] of boolean;
      remove      : array [stream_id] of boolean;
      arrive      : array [stream_id] of boolean;
      keep        : array [stream_id] of boolean;
      room        : array [stream_id] of boolean;
      lookup_hit  : array [stream_id] of boolean;
      complete    : array [stream_id] of boolean;
      due_held    : array [stream_id] of boolean;
      was_valid   : array [entry_id] of boolean;
      stale       : array [entry_id] of boolean;
      flush       : array [entry_id] of boolean;
      grant       : boolean;
      grant_other : array [stream_id] of boolean;
      g           : entry_id;
      copied      : grant_t;
      target      : entry_id;
      found       : boolean;
      pending     : boolean;
      s           : stream_id;
      t           : stream_id;
  begin

    -- Activity and fire slot handshakes
    for x : stream_id do
      held[x] := config_active[x] | mtp_active[x];
      take[x] := decision = x + 1 & mtp_active[x] & words_left[x] = 0
                 & fire_slot[x].offer;
      remove[x] := fire_slot[x].ready & !held[x];
      arrive[x] := false;
      keep[x] := fire_slot[x].used & !take[x] & !remove[x];
      lookup_hit[x] := lookup.valid & lookup.stream = x;
      complete[x] := read.valid & read.stream = x;
      due_held[x] := false;
    end;
    if granted.valid then
      arrive[entry[granted.index].stream] := true;
    end;
    for x : stream_id do
      room[x] := (!fire_slot[x].used | take[x] | remove[x]) & !arrive[x];
    end;

    -- Clear entries of streams that are not held, and grant the lowest
    -- valid, due and held entry whose stream has room
    for e : entry_id do
      was_valid[e] := entry[e].valid;
      stale[e] := !entry[e].valid & !isundefined(entry[e].stream);
      flush[e] := false;
      if entry[e].valid then
        flush[e] := !held[entry[e].stream];
        if due[e] & held[entry[e].stream] then
          due_held[entry[e].stream] := true;
        end;
      end;
    end;

    grant := false;
    for e : entry_id do
      if !grant & entry[e].valid & due[e] then
        if held[entry[e].stream] & room[entry[e].stream] then
          grant := true;
          g := e;
        end;
      end;
    end;

    -- Checks of this cycle's handshakes
    for x : stream_id do
      grant_other[x] := false;
      if grant then
        grant_other[x] := entry[g].stream != x;
      end;
      assert !take[x] | mtp_active[x]
        "SDP taken for a stream outside the framer's copy";
      assert !(take[x] & remove[x]) "SDP taken and removed in one cycle";
      assert !remove[x] | !(config_active[x] | mtp_active[x])
        "SDP of a held stream removed";
      assert !fire_slot[x].ready | config_active[x] | mtp_active[x]
             | remove[x]
        "ready SDP of a stream that is not held kept";
      assert !(arrive[x] & keep[x]) "fire slot overwritten";
    end;
    for e : entry_id do
      if flush[e] then
        assert !(config_active[entry[e].stream]
                 | mtp_active[entry[e].stream])
          "SDP of a held stream cleared";
        assert !(grant & g = e) "SDP cleared and granted in one cycle";
      elsif entry[e].valid then
        assert config_active[entry[e].stream]
               | mtp_active[entry[e].stream]
          "SDP of a stream that is not held kept";
      end;
    end;
    if grant then
      assert reference_due(g) "entry granted before it is due";
    end;

    -- Progress of each stream with room in its own fire slot, whatever the
    -- other stream's slot holds
    for x : stream_id do
      pending := (config_active[x] | mtp_active[x])
        & (!fire_slot[x].used | take[x] | remove[x]) & !arrive[x]
        & exists e : entry_id do
            reference_due(e) & entry[e].stream = x
          end;
      if !pending | grant & !grant_other[x] then
        wait[x] := 0;
      elsif wait[x] = WAIT_LIMIT then
        error "due SDP of a held stream not granted";
      else
        wait[x] := wait[x] + 1;
      end;
    end;

    -- Back-to-back SDPs of one stream, counted in its slots until the
    -- framer's copy changes
    for x : stream_id do
      if decision = STREAMS + 1
         & mtp_active[x] != (config_active[x] != (event = STREAMS + 1 + x))
      then
        since_take[x] := 0;
      elsif decision = x + 1 then
        if since_take[x] = 3 then
          assert take[x] "SDP missed the third slot of its stream";
        end;
        if take[x] & due_held[x] & !grant_other[x] then
          since_take[x] := 1;
        elsif since_take[x] > 0 & since_take[x] < 3 then
          since_take[x] := since_take[x] + 1;
        else
          since_take[x] := 0;
        end;
      end;
    end;

    -- Fire slots.  The payload of the previous cycle's grant is copied into
    -- its stream's slot, the descriptor is read in the next cycle and the
    -- SDP is offered from the cycle after, with the read stage's word.
    for x : stream_id do
      if take[x] | remove[x] then
        live[x] := live[x] - 1;
      end;
      fire_slot[x].ready := keep[x] & (fire_slot[x].ready | complete[x]);
      fire_slot[x].offer := keep[x]
        & (fire_slot[x].ready | complete[x] | lookup_hit[x]);
      fire_slot[x].used := keep[x] | arrive[x];
    end;

    read := lookup;
    copied := granted;
    if granted.valid then
      lookup.valid := true;
      lookup.stream := entry[granted.index].stream;
    else
      lookup.valid := false;
      undefine lookup.stream;
    end;

    for e : entry_id do
      if flush[e] then
        live[entry[e].stream] := live[entry[e].stream] - 1;
        entry[e].valid := false;
      end;
    end;

    if grant then
      entry[g].valid := false;
      granted.valid := true;
      granted.index := g;
    else
      granted.valid := false;
      undefine granted.index;
    end;

    -- Entry write, or discard when no entry is free.  The entry granted in
    -- the previous cycle is still being copied.
    if sdp > 0 then
      s := (sdp - 1) / 2;
      found := false;
      for e : entry_id do
        if !found & !was_valid[e]
           & !(EXCLUDE_GRANTED & copied.valid & copied.index = e) then
          found := true;
          target := e;
        end;
      end;
      if found then
        assert !(copied.valid & copied.index = target)
          "entry overwritten while its payload copy is pending";
        entry[target].valid := true;
        entry[target].stream := s;
        entry[target].frame := (sdp - 1) % 2 = 0 ? 3 : 1;
        live[s] := live[s] + 1;
      end;
    end;

    -- Strobes and snapshots
    if event > 0 then
      t := (event - 1) % STREAMS;
    end;
    if event > 0 & event <= STREAMS then
      for e : entry_id do
        if (was_valid[e] | entry[e].valid) & entry[e].stream = t then
          entry[e].frame := (entry[e].frame + 3) % 4;
        end;
      end;
    elsif event > STREAMS then
      config_active[t] := !config_active[t];
    end;

    -- Framer words.  At the trailer the framer copies the activity that the
    -- ingress copy takes at the same edge, and cuts every SDP under way of a
    -- stream that leaves the copy.
    if decision > 0 & decision <= STREAMS then
      t := decision - 1;
      if words_left[t] > 0 then
        assert words_owed[t] > 0 "word of a cut SDP sent";
        words_left[t] := words_left[t] - 1;
        words_owed[t] := words_owed[t] - 1;
      elsif take[t] then
        words_left[t] := 2;
        words_owed[t] := 2;
      end;
    elsif decision = STREAMS + 1 then
      for x : stream_id do
        if !config_active[x] & words_left[x] > 0 then
          assert words_owed[x] > 0 "SDP cut counted twice";
          words_left[x] := 0;
          words_owed[x] := 0;
        end;
        mtp_active[x] := config_active[x];
      end;
    end;

    -- Due flags for the next cycle, from this cycle's entries and the next
    -- cycle's frames
    for e : entry_id do
      due[e] := false;
      if was_valid[e] then
        due[e] := due_rule(entry[e].frame);
      end;
    end;

    -- A due tag stays due until the entry leaves, so due tags are merged.
    -- The framer gives no third frame strobe to a late entry, which would
    -- alias it to the next frame.  An entry granted or cleared keeps its
    -- fields for one cycle, as the payload copy and the due flag use them.
    for e : entry_id do
      if was_valid[e] | entry[e].valid then
        if entry[e].frame != 1 then
          entry[e].frame := 0;
        end;
      elsif stale[e] then
        undefine entry[e].stream;
        undefine entry[e].frame;
      end;
    end;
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
    due[e] := false;
  end;
  granted.valid := false;
  undefine granted.index;
  lookup.valid := false;
  undefine lookup.stream;
  read.valid := false;
  undefine read.stream;
  for s : stream_id do
    fire_slot[s].used := false;
    fire_slot[s].offer := false;
    fire_slot[s].ready := false;
    config_active[s] := false;
    mtp_active[s] := false;
    words_left[s] := 0;
    live[s] := 0;
    words_owed[s] := 0;
    wait[s] := 0;
    since_take[s] := 0;
  end;
end;


--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "no SDP lost or duplicated"
  forall s : stream_id do
    live[s] = in_place(s)
  end;

invariant "one SDP of a stream between grant and take"
  forall s : stream_id do
    !(arriving(s) & fire_slot[s].used)
  end;

invariant "SDP words only for a stream in the framer's copy"
  forall s : stream_id do
    words_left[s] > 0 -> mtp_active[s]
  end;
