..
   ----------------------------------------------------------------------------
   model_checking.rst
   Model checks of the scheduler and the handshakes
   ----------------------------------------------------------------------------

==============
Model checking
==============

1. Models
=========

The replay scheduler's protocol is checked in two Murphi models of the
scheduler with one fire slot per stream and the activity rule of the
specification, section 6. Both are run with ``make model``, which is not part
of CI.

The message model (``formal/sched_messages.m``) follows each SDP from the
ingress into the deadline queue, through the grant and the payload copy into
its stream's fire slot, and through the descriptor read to the framer's take
or to a drop. Line strobes, frame strobes with their bank swaps, descriptor
packets into the write buffer, snapshots that change the ingress copy of a
stream's activity, MTP boundaries that change the framer's copy and link
resets that reload it run beside it. Each step is a message to a unit in a
given state, and a message that the state does not expect stops the run with
an error. Steps interleave in every order, so the model has no cycle timing.
A queued entry or a ready SDP of a stream that neither copy holds is dropped
within the step that finds it so, as the hardware drops it in that cycle.

The pipeline model (``formal/sched_pipeline.m``) runs the fire-and-clear loop
one core cycle per step. It holds the entry table, the registered due flags,
the grant register, the descriptor lookup and read stages, the fire slots
with their used, offer and ready flags, both copies of each stream's activity
and the framer's words left of each stream. In each cycle the environment
chooses an SDP write, a frame strobe or a snapshot, and a framer decision,
which is a slot of a stream in the framer's copy or the trailer. At the
trailer the framer's copy takes the value that the ingress copy takes at the
same edge, because both are loaded from the same configuration. No stall or
bypass is modelled beyond those of the specification.

Both models are sized where requests first collide. With three entries and
two streams, two SDPs of one stream and one of the other meet, and an SDP
waits for its own stream's slot while the other stream is granted. The sizes
are listed below.

==================== ================= ===========================
Item                 Message model     Pipeline model
==================== ================= ===========================
Entries              3                 3
Streams              2                 2
Fire slots           1 per stream      1 per stream
Activity copies      2 per stream      2 per stream
Line counter         0 to 1            not modelled
Frame tag            2 bits            2 bits, due tags merged
SDP words left       not modelled      0 to 2 per stream
Write buffer         1 entry           not modelled
Descriptors          1 per stream      not modelled
==================== ================= ===========================

Both models were cut down to finish within 300 s. With a two-entry write
buffer and the SDP words, the message model passed 6.1 million states in
192 s without finishing. With one buffer entry it finished in 295 s, and
without the SDP words as well it holds 1.8 million states. The framer's words
and the cut at the boundary are therefore checked in the pipeline model only.
With deadline lines the pipeline model passed 1.6 million states in 340 s
without finishing, so its entries are due from their frame tag alone and the
line rule is checked in the message model.

Frame tags are held relative to the stream's frame number, and the frame
strobe moves them back by one. The due rule depends only on that difference,
so this gives the same due flags with a quarter of the states. A buffered
descriptor write likewise holds whether its bank is its stream's front bank.
Deadline lines that can no longer change a due flag are cleared, the pipeline
model merges every due tag into one, and the fields of free entries and empty
stages are undefined. An entry granted or cleared keeps its fields for one
cycle in the pipeline model, because its payload copy and its due flag still
use them.

2. Properties
=============

The checks are listed below with the models that hold them. Counts are kept
for each stream, so they cover every SDP.

============== ================================================== ==========
Property       Check                                              Models
============== ================================================== ==========
Ownership      An entry is written only when free, granted only   both
               when queued, valid and due, and never written
               while its payload copy is pending.
No loss        For each stream, SDPs accepted less SDPs taken     both
               and dropped equal the SDPs held in entries, the
               grant register and the fire slot. A discard at a
               full queue is the only other outcome.
Order          At most one SDP of a stream is between its grant   both
               and its take, so the SDPs of one stream reach the
               framer in grant order.
Fire slot      A slot is never written while it holds an SDP,     both
               and a stream has room exactly when its slot and
               the grant register hold no SDP of it.
Data           A fired SDP reads the descriptor last written to   message
               the bank that is front at its read.
Due rule       No entry is granted before it is due. The message  both
               model also checks that a late entry (tag two or
               three frames behind) is due.
Framer copy    The framer takes an SDP only of a stream in its    both
               copy. The pipeline model also checks that it
               sends SDP words only of such a stream.
Drops          An entry or ready SDP of a stream that neither     both
               copy holds is dropped in that cycle and counted
               once. No SDP of a held stream is dropped, so a
               take and a removal never meet.
Cut            At the trailer an SDP under way of a stream that   pipeline
               leaves the copy is counted once, and none of its
               words follows.
Deadlock       From every state the queue, the fire slots and     message
               the write buffer can all drain.
Progress       While a stream is held and its own slot has room,  pipeline
               a due SDP of it waits at most 2 cycles for a
               grant of the stream, whatever the other stream's
               slot holds.
Back to back   When the framer takes an SDP of a stream while     pipeline
               another SDP of it is due and held, and no other
               stream is granted in that cycle, the next SDP is
               taken in the third following slot of the stream.
============== ================================================== ==========

The progress bound of 2 cycles is one cycle for the due flag of a new entry
and one for a grant of a lower entry of the other stream. That stream then
has no room for at least two cycles, because its own grant is on its way to
its slot. The bound is the least that passes (fault run ``slow_grant``). With
four streams each further stream can take one grant ahead, which was not run.

The back-to-back check holds one SDP per three slots of a stream. The next
SDP is granted in the take cycle t and offered from t+3 with the descriptor
from the read stage, while words 1 and 2 of the previous SDP use the slots up
to t+2 at the earliest. A grant of another stream in cycle t
moves the next grant to t+1, and the SDP then goes in the fourth slot
(section 5).

The frame strobe of a stream is held off while one of its entries is two
frames late. One more strobe would alias such an entry to the next frame. The
queue drains in far less than a frame, so the framer never does this.

3. Results
==========

Each run uses 2 verifier threads and must finish within 300 s. The figures
below are from one ``make model`` run at b64680f, with other jobs on the
machine. Neither model, as committed, has a counterexample.

============== ====== =========== ============ ========
Model          Result States      Rules fired  Time (s)
============== ====== =========== ============ ========
sched_messages pass   1,787,391   36,154,203   103
sched_pipeline pass   630,636     22,884,073   108
============== ====== =========== ============ ========

``make model`` also repeats the fault runs below. Each one edits a model,
which must then stop with the named error. The first four turn a design
choice back to the faulty rule. The others break the modelled hardware to
show that each remaining check can fail. Every fault run stopped within
1 s, and the whole target took 240 s.

===================== ============================== ==============================
Fault run             Edit                           Error seen
===================== ============================== ==============================
frame_parity          one frame-parity bit           invariant "late SDP is due"
stale_descriptor      no forwarding from the write   descriptor differs from the
                      buffer                         last write to the front bank
room_without_arrival  room ignores the grant on its  invariant "one SDP of a stream
                      way to the slot                between grant and take"
reuse_granted         previous grant not excluded    entry overwritten while its
                      from allocation                payload copy is pending
grant_without_room    grant ignores the room of the  GRANT without room in the
                      stream                         fire slot
alloc_granted         allocation takes an entry      ALLOC to an entry that is not
                      awaiting its copy              free
stuck_write_buffer    write buffer never drains      liveness "queue and write
                      (one entry)                    buffer drain"
copy_wrong_slot       every payload copied into the  invariant "no SDP lost or
                      slot of stream 0               duplicated"
grant_without_valid   grant ignores the valid bit    entry granted before it is due
lose_slot_write       payload copy lost              invariant "no SDP lost or
                                                     duplicated"
slow_grant            wait limit of 1 cycle          due SDP of a held stream not
                                                     granted
===================== ============================== ==============================

The checks that the activity rule and the fire slots added were each seen to
fail once on a broken copy of a model, which is not kept in the repository.
Each copy changes one rule of the design, as listed below, and every one
stopped within 30 s.

===================== ========== ================================== ==============================
Broken rule           Model      Edit                               Error seen
===================== ========== ================================== ==============================
owner from the        pipeline   the framer serves a stream by the  SDP taken for a stream outside
ingress copy                     ingress copy of its activity       the framer's copy
take by the ingress   message    as above                           TAKE for a stream outside the
copy                                                                framer's copy
held by the ingress   pipeline   held from the ingress copy alone   SDP of a held stream cleared
copy
drop by the ingress   message    as above                           CLEAR of an entry of a held
copy                                                                stream
no removal            pipeline   a ready SDP is never removed       ready SDP of a stream that is
                                                                    not held kept
no removal            message    as above                           invariant "no SDP waits for a
                                                                    stream that is not held"
removal kept          pipeline   a removed SDP stays in its slot    invariant "no SDP lost or
                                                                    duplicated"
cut keeps words       pipeline   the cut leaves the words left      invariant "SDP words only for
                                                                    a stream in the framer's copy"
shared room           pipeline   room needs every slot to have      due SDP of a held stream not
                                 room                               granted
offer registered      pipeline   the SDP is offered only with its   SDP missed the third slot of
                                 registered descriptor              its stream
room without leave    pipeline   room needs an empty slot           SDP missed the third slot of
                                                                    its stream
===================== ========== ================================== ==============================

4. Decisions
============

The following rules were fixed to build the models. Each is written to go
into the specification as it stands.

#. A stream is held while the ingress copy of its activity, registered once,
   or the framer's copy for the current MTP has it active.
#. Every entry of a stream that is not held is cleared in the cycle that finds
   it so, and each one is counted in ``SDP_DROP_COUNT``. A ready SDP of such a
   stream is removed from its slot and counted. An SDP between its grant and
   its descriptor stays until it is ready, and is then removed if its stream
   is still not held.
#. The framer's copy is loaded only in the cycle of the trailer's decision,
   from the configuration that the ingress copy takes at the same edge. The
   framer takes SDPs only of streams in its copy, which are held, so a take
   never meets a removal.
#. At the trailer's decision an SDP under way of a stream that leaves the copy
   has its words left cleared and is counted once.
#. Room for a grant of stream s in cycle t is given when the slot of s is
   empty or its SDP leaves in t by a take or a removal, and no grant of s was
   made in t-1. It is not registered.
#. A grant takes an entry only when its valid bit and its registered due
   flag are set and its stream is held and has room. The due flag of an
   entry granted or cleared in the previous cycle can still be set. For the
   granted entry the room also blocks a second grant, but an entry cleared
   while its stream was not held would be granted again if the stream is held
   in the next cycle.
#. The due flag for the next cycle is computed from the entry's valid bit
   and fields of this cycle and from the stream's line counter and frame
   number after this cycle's strobes. An SDP written in cycle c can
   therefore be granted in cycle c+2 at the earliest, and an entry whose
   line is reached by a line strobe in cycle k can be granted in cycle k+1.
#. The payload of a grant in cycle g is copied into its stream's slot at the
   edge that ends g+1, and the descriptor macro takes its address at the same
   edge. The SDP is offered to the framer from g+3 with the read stage's
   word, and its descriptor is registered in the slot from g+4.
#. A descriptor read takes the newest entry of the write buffer that
   matches its bank, stream and index, if any, instead of the macro data.
#. The write buffer drains in arrival order.
#. An SDP must be granted within two frames of the frame named by its tag.
#. Fixed priority across streams delays a due SDP by one cycle for each grant
   of a lower entry of another stream. Within one stream, a higher entry can
   wait for as long as lower entries are refilled with due SDPs.

5. Counterexamples and test cases
=================================

Each counterexample found is given below as a testbench case, under the name
of the fault run or broken rule that shows it. Cycle numbers count from the
cycle named first.

===================== ==========================================================
Run                   Testbench case
===================== ==========================================================
frame_parity          Mid-frame on stream 0, send an SDP of stream 0 tagged
                      with the previous frame number and deadline line 0.
                      Expected: it is granted in the second cycle after the
                      one that writes its entry, not two frames later.
stale_descriptor      With bank A front for stream 0, let a descriptor packet
                      of stream 0 (index 5, new value) end in the cycle of
                      stream 0's frame strobe, and grant an SDP of stream 0
                      with descriptor index 5 in that cycle. Repeat with the
                      packet one cycle earlier and an SDP of stream 1, whose
                      front bank is B, granted in that earlier cycle, so that
                      its read holds the write in the buffer. Expected: the
                      SDP of stream 0 carries the new value in both cases.
room_without_arrival  Enable stream 0 by a snapshot in mid-MTP and write two
                      SDPs of stream 0 that are due at once into entries 0
                      and 1. Expected: entry 0 is granted, and entry 1 waits
                      until the SDP of entry 0 is taken after the next
                      boundary. Each SDP reaches the framer once, in entry
                      order.
reuse_granted         Grant entry 0 in cycle 0 and end an SDP in cycle 1.
                      Expected: the SDP takes the lowest free entry other than
                      entry 0, and entry 0's SDP reaches the framer intact.
                      With every other entry valid, the SDP is discarded,
                      counted in SDP_DROP_COUNT and raises SDP_DROPPED,
                      although entry 0 is free again in cycle 2.
grant_without_valid   Disable stream 0 by a snapshot while due SDPs of stream 0
                      wait for its fire slot. Let the trailer's decision in
                      cycle 0 drop stream 0 from the framer's copy, and let a
                      snapshot that enables stream 0 again load in cycle 0.
                      Expected: every waiting SDP is cleared in cycle 1 and
                      counted once, and none is sent.
slow_grant            Write an SDP of stream 0 for the next frame into entry 0,
                      then in cycle 0 an SDP of stream 1 that is due at once
                      into entry 1, and give stream 0's frame strobe in cycle
                      1. Expected: entry 0 is granted in cycle 2 and entry 1 in
                      cycle 3.
owner from the        Enable stream 0 by a snapshot in mid-MTP, with a due SDP
ingress copy          of stream 0 written at once. Expected: no word of the
                      SDP is sent before the next boundary, and the SDP goes
                      in the first slot of stream 0 after it.
held by the ingress   Disable stream 0 by a snapshot while one of its SDPs
copy                  waits and the current MTP still serves stream 0.
                      Expected: the SDP stays queued, is sent in a slot of
                      stream 0 before the boundary once it is due, and is
                      otherwise cleared at the boundary and counted once.
no removal            Let an SDP of stream 0 become ready in its slot in the
                      first cycle in which stream 0 is in neither copy.
                      Expected: it is removed in that cycle and counted once,
                      and the next SDP of stream 0 after it is enabled again
                      is granted.
cut keeps words       Disable stream 0 by a snapshot, and let the framer take
                      an SDP of stream 0 in the last slot of stream 0 before
                      the trailer. Expected: words 1 and 2 are never sent,
                      one drop is counted, and after stream 0 is enabled
                      again its first slots carry no word of that SDP.
shared room           Leave an SDP of stream 0 in its slot, with stream 0
                      active only in the ingress copy, and make an SDP of
                      stream 1 due. Expected: stream 1's SDP is granted
                      within 2 cycles and sent in stream 1's next slot.
offer registered      Give stream 0 consecutive slots and three SDPs that are
                      due at once. Expected: the SDPs start in slots 0, 3 and
                      6 of the run, with the second and third granted in the
                      cycles in which the first and second are taken.
===================== ==========================================================

The back-to-back check without its condition on other streams has a
counterexample. The framer takes an SDP of stream 0 in cycle t while entry 1
of stream 1 and entry 2 of stream 0 are due. Entry 1 is granted in t, entry 2
in t+1, and its SDP is offered from t+4, one cycle after stream 0's third
slot. It is sent in the next slot of stream 0, which can be up to an MTP
later when stream 0 owns no further slot close by. This is the cost of fixed
priority across streams. The latency target of the specification, section
6.5, holds without contention, and a grant of another stream in the take
cycle is contention.

The stale descriptor is a fault in the descriptor rules as first written.
A write that enters the buffer before a frame strobe still targets the bank
that was back at that time. If it cannot drain before an SDP of its stream is
read, because reads come first, that read returns the value of two frames
earlier. Decision 9 removes the fault.

6. Not covered
==============

The models leave out the following, which other tests must cover.

* Payload and kind contents, and descriptor values. The message model holds
  only which addresses have a write waiting in the buffer.
* More than one descriptor index per stream, a second buffered descriptor
  write, and the descriptor macros and write buffer in cycle timing.
* Deadline lines in cycle timing. The pipeline model's entries are due from
  their frame tag alone.
* The framer's SDP words in the message model, and link resets in the
  pipeline model. A link reset is modelled only as the reload of the
  framer's copy, and the SDPs that it cuts are not followed.
* Two strobes, or a strobe and a snapshot, in the same cycle, and a snapshot
  that changes two streams at once in the pipeline model.
* The ingress's discard of an SDP of an inactive stream at its header. The
  models write SDPs of every stream, whatever its activity.
* The slot table and the MTP length. Slots and trailers are free choices.
* Four streams and more than three entries, with the progress bound and the
  back-to-back rule that they would give.
* Frame tags that alias after three frames, the values of SDP_DROP_COUNT and
  BAD_PACKET_COUNT, the interrupt events, and core resets.
* The wait of one entry while lower entries of its stream are refilled
  (decision 12).

7. Register-file handshakes
===========================

Each fast domain reaches the register file through a pair of ends: an agent
in the fast domain and a channel in the pclk domain. The pair carries the
configuration snapshot to the fast domain and the status words and events
back, each as a toggle with its acknowledge, together with the reset exchange
that tells each end when the other is in reset (specification, section 2.4;
interface, section 4.4). ``make formal-handshake`` proves the pair on the RTL
in ``rtl/`` with SymbiYosys. It runs among the project's own checks in
``make signoff``.

7.1 Model
---------

The check (``formal/handshake/``) holds one agent and one channel connected
as in ``dpoa_registers``, each with its exchange end, 2-bit configuration,
status and event words, and the register file's held snapshot words. Words
are loaded and compared whole, so a wider word adds no control state. The
clock gates that the RTL places on words of 16 bits or more are not
instantiated at this width. The inputs that arm the RTL's own assertions
after a functional reset (``checks_on``) are tied to 1, since the check loads
no scan state.

Time advances in solver steps. Each clock toggles at every step at which its
free enable is set, so it rises at most once in two steps, can stop for any
number of steps and keeps no ratio to the other clock. Each domain reset is a
register on its own clock that takes a free value at every edge, as the reset
synchronizer gives it, so a reset lasts one own edge or more and changes only
at an edge of its clock. Snapshot requests, settings, and the domain's status
words and events are free at every step. Registers without a reset start from
any value.

Start-up follows the rule of the specification, section 2.4. Both resets are
asserted from the first step and both clocks run, each rising at least once in
4 steps, until each clock has made ``POWER_UP_EDGES`` = 5 edges. After that
every reset and every clock stop is free. With 4 edges the check fails (section
7.6), so 5 is the least start-up that the exchange allows, and the
specification's six edges keep one to spare.

7.2 Synchronizer abstraction
----------------------------

The check reads ``formal/handshake/dpoa_sync.sv`` in place of
``rtl/dpoa_sync.sv``. Where the input of a first stage has changed since its
previous edge, the stage may keep its old value at that edge and then takes
the input at the next edge. The choice is free for each stage and each edge.
A first stage that samples a changing input can go metastable and resolve to
either value, so the new value reaches the second stage one edge late at
most. The free choice covers every order in which the stages of a pair
resolve, which the bench's metastability model (design review, section 8)
samples by seed. Wire delays are not modelled, so a change reaches every
first stage at the same step.

7.3 Properties
--------------

The properties are assertions over the RTL's signals and a few registers of
the check. A request is in flight from the edge that toggles it until the
receiver takes it or is masked, since a masked receiver moves its reference
copy and must never take that toggle later. An acknowledge is owed from the
take until the sender takes the acknowledge or is masked. An end is ready when
the RTL allows it to send (``send_allowed``). The assertions are listed below.

=========================== ==================================================
Assertion                   Holds at every step
=========================== ==================================================
config_taken_unmasked       The agent takes no snapshot toggle while it sees
                            the pclk end in reset or is masked.
status_acknowledge_unmasked The agent takes no status acknowledge while it
                            sees the pclk end in reset or is masked.
status_captured_unmasked    The channel takes no status toggle while it sees
                            the agent in reset or is masked.
config_acknowledge_unmasked The channel takes no snapshot acknowledge while it
                            sees the agent in reset or is masked.
status_capture_requested    A status toggle is taken only while a request is
                            in flight.
config_take_requested       A snapshot toggle is taken only while a request is
                            in flight.
status_acknowledge_owed     The agent takes a status acknowledge only while it
                            is busy and an acknowledge is owed.
config_acknowledge_owed     The channel takes a snapshot acknowledge only
                            while its snapshot is outstanding and an
                            acknowledge is owed.
status_words_held           The agent's status words and events do not change
                            while their request is in flight.
config_words_held           The held snapshot words do not change while their
                            request is in flight.
status_taken_in_time        A status request in flight is taken within its
                            bound.
status_flows                While both ends are ready, a status word is taken
                            at least once within its bound.
snapshot_taken_in_time      An outstanding snapshot is acknowledged within its
                            bound.
snapshot_sent_in_time       While both ends are ready, a waiting snapshot is
                            sent within its bound.
exchange_in_time            Both ends are ready within the bound.
agent_reset_seen            Every agent reset is seen by the pclk end within
                            the bound.
apb_reset_seen              Every pclk reset is seen by the agent within the
                            bound.
=========================== ==================================================

Four covers show that the assertions are not met vacuously. Each must be
reached: a status transfer acknowledged, a snapshot transfer acknowledged, a
reset of the agent alone followed by a snapshot loaded again and a status word
taken, and a reset of the pclk end alone followed by a status word taken. The
covers are searched with both clocks at their highest rate, which shortens the
search, and any trace found is also one of the free clocks.

7.4 Bounds
----------

The bounds count ``pclk`` edges inside a window in which both ends are out of
reset, each clock rises at least once in ``CLOCK_GAP`` = 4 steps, and the fast
clock rises at least once between two ``pclk`` edges, as ``core_clk`` and
``lnk_clk`` do. The fast clock can then run from one to two times as fast as
``pclk``, and each period can change from cycle to cycle. A count restarts when
the window closes, so a stopped clock or a reset only delays the bound, and
nothing is bounded outside the window. Each bound below is the least that the
design allows: it is proved, and one cycle less has a counterexample.

====================== ====== =================================================
Assertion              Bound  Counted from
====================== ====== =================================================
status_taken_in_time   4      the status toggle to its capture
status_flows           8      both ends ready, or the previous capture, to the
                              next capture
snapshot_taken_in_time 8      the snapshot toggle to the capture of its
                              acknowledge
snapshot_sent_in_time  1      both ends ready with a snapshot waiting, to its
                              toggle
exchange_in_time       29     the window's start to both ends ready
agent_reset_seen       10     the agent's reset to the pclk end seeing it,
                              counted within the window
apb_reset_seen         10     the pclk reset to the agent seeing it, counted
                              within the window
====================== ====== =================================================

The exchange bound is the longest, because a reset that meets the echo of the
previous exchange waits for that echo to fall before its own exchange starts.
The bounds are in ``pclk`` cycles for a fast clock of one to two times
``pclk``. The specification's figures for 850 MHz and 625 MHz are sums of the
exchange's delays and were not run here.

7.5 Results
-----------

The figures below are from the run of ``make formal-handshake`` at commit
906b991 on two cores. Each bound is proved by abc pdr in a task of its own,
the ten other assertions in one task, and the covers by bounded model checking
with Yices to a depth of 90 steps. The tasks run two at a time, and the run
took 368 s against the target's limit of 600 s, so it stays out of CI.

=========================== =========== ======================================
Property                    Result      Note
=========================== =========== ======================================
10 safety assertions        proved      masks, requests, acknowledges, held
                                        words
status_taken_in_time        proved      bound 4
status_flows                proved      bound 8
snapshot_taken_in_time      proved      bound 8
snapshot_sent_in_time       proved      bound 1
exchange_in_time            proved      bound 29
agent_reset_seen            proved      bound 10
apb_reset_seen              proved      bound 10
status_transfer_done        reached     step 50
snapshot_transfer_done      reached     step 50
agent_reset_done            reached     step 77
apb_reset_done              reached     step 77
=========================== =========== ======================================

The sign-off command plants release 1.1's exchange as a fault
(``tests/faults/count_exchange.patch``, written by
``tests/faults/count_exchange.py`` from the last revision that holds it, with
the check's binding of release 1.1 in ``tests/faults/count_exchange/``). On
that patch at commit 6515cf5 the run fails in 23 s. The four mask assertions,
``snapshot_sent_in_time`` and three covers still pass. The other six safety
assertions and six bounds have counterexamples of 18 to 115 steps, and
``agent_reset_done`` is not reached in 89 steps, since the count-based hold
needs 32 agent edges before each send.

7.6 Release 1.1's exchange
--------------------------

Release 1.1 clears a sender's toggles a fixed count of its own edges after it
enters reset, and sends again the same count after it leaves reset. The
shortest counterexample of ``status_capture_requested`` shows the cause of M2
(design review, section 8). It comes from the run of
``make formal-handshake-trace PROPERTY=status_capture_requested
PARAMETERS="-G POWER_UP_EDGES=34"`` on the fault patch at commit 6515cf5,
where the start-up reset is lengthened to 34 edges so that the hold of 32
agent edges starts from its reset state. The key signals are listed below by
step. The agent rises at every odd step up to 71 and then at step 74,
``pclk`` at every odd step up to 67 and then at steps 72, 74 and 76, and the
first stages are those of ``status_request`` (req) and of the agent's reset
state (rst).

==== ===== ======== ===== ======= ===== ===== ====== ======== ===== ====== =======
Step agent agent    hold  status  pclk  first synced previous first  seen   status
     rst_n in_reset clear request rst_n req                   rst    in     capture
                                                                     reset
==== ===== ======== ===== ======= ===== ===== ====== ======== ===== ====== =======
63   0     1        1     1       0     1     1      1        1     1      0
65   0     1        1     0       0     1     1      1        1     1      0
67   0     1        1     0       0     1     1      1        1     1      0
69   1     1        0     0       0     1     1      1        1     1      0
71   0     0        0     0       0     1     1      1        1     1      0
72   0     0        0     0       0     0     1      1        0     1      0
74   0     1        0     0       1     0     0      1        0     0      1
==== ===== ======== ===== ======= ===== ===== ====== ======== ===== ====== =======

The agent's hold clears ``status_request`` at step 65, 32 of its edges after
it entered reset, and the agent leaves reset at step 69, so its reset state
falls at step 71. ``pclk`` does not rise between steps 67 and 72. At its edge
of step 67
the first stage of the request synchronizer resolves late and keeps the old
1. At step 72 it takes the cleared 0, at the same edge at which the
reset-state synchronizer takes the release. At step 74 ``request_synced`` and
``domain_seen_in_reset`` change together as the pclk end leaves its own
start-up reset, so at the edge of step 76 the pclk end is no longer masked and
takes the cleared toggle as a status request that was never sent. The agent's
next reset, from step 71, reaches ``pclk`` only later and plays no part. The
count of the agent's own edges stands for what ``pclk`` has seen, which holds
only while ``pclk`` runs at its rated speed. A slow or stopped ``pclk``, or one
late stage, moves the clear or a new request out of the masked window. This is
the cause of M2, and the other failures of the fault run are of the same kind,
in both directions and at both ends.

The exchange of release 2.0 needs a start-up of 5 edges of each clock. With
4, ``make formal-handshake-trace PROPERTY=status_acknowledge_owed
PARAMETERS="-G POWER_UP_EDGES=4"`` finds a trace of 53 steps. The echo is four
registers from the peer's state (first stage, second stage, delayed copy and
echo), so after four edges it can still hold a value made from the power-up
contents of a synchronizer. The pclk end ends its start-up exchange on such an
echo, ends a second exchange after a short reset on the agent's late echo of
the first, and the agent then takes an acknowledge for a status request that
the pclk end dropped.

7.7 Not covered
---------------

The check leaves out the following.

* Wire delays between the ends. A change reaches every first stage at the
  same step, and only the late resolution of section 7.2 delays one crossing
  against another. The route skew that the exchange's two-cycle lead covers
  (specification, section 2.4) is therefore not checked here.
* Fast clocks more than twice as fast as ``pclk``. The bounds of the
  specification for 850 MHz and 625 MHz are sums of the exchange's delays.
* The link pair. It uses the same modules with other word widths and a
  clock of its own, which the free clocks of the model cover.
* The APB access, the interrupt and the status copies of the register file,
  beyond the held snapshot words.
* Any state that a shift loads. The check starts from the start-up rule of
  section 7.1, and the specification requires every domain to be reset in
  ``func`` after a shift. A reset through the test bypass in capture, with
  no shift before it, is a reset of one edge or more with the other clock
  stopped, which the free resets and clocks of the check cover.
* The crossing buffer's reset exchange (specification, section 8.1). Its
  ends use the exchange module with ``ANSWER_WAIT`` = 1, which the check does
  not instantiate, and the buffer adds the pointers and the link's block
  under way. It has no formal check. Its evidence is the two cycle models and
  the testbench runs of the design review, section 9.3. The register file
  keeps ``ANSWER_WAIT`` = 0, with which the module has the logic proved
  here. The results of section 7.5 predate the parameter. On the module with
  the parameter added, the check proved the 17 assertions and reached the 4
  covers in 355 s.
