..
   ----------------------------------------------------------------------------
   model_checking.rst
   Replay scheduler protocol model checking
   ----------------------------------------------------------------------------

===============================
Replay scheduler model checking
===============================

1. Models
=========

The replay scheduler's protocol was checked in two Murphi models before its
RTL was written. Both are run with ``make model``, which is not part of CI.

The message model (``formal/sched_messages.m``) follows each SDP from the
ingress into the deadline queue, through the grant, the payload copy, the
descriptor read and the fire FIFO, to the framer. Line strobes, frame strobes
with their bank swaps, and descriptor packets into the write buffer run
beside it. Each step is a message to a unit in a given state, and a message
that the state does not expect stops the run with an error. Steps interleave
in every order, so the model has no cycle timing.

The pipeline model (``formal/sched_pipeline.m``) runs the fire-and-clear loop
one core cycle per step. It holds the entry table, the registered due flags,
the scheduler's copies of the line counters, the registered room flag, the
grant register, the payload register and the fire FIFO. In each cycle the
environment chooses an SDP write, a framer strobe and a framer pop. No stall
or bypass is modelled beyond those of the specification.

Both models are sized where requests first collide: three entries against a
two-entry fire FIFO, so that a third due SDP must wait, and two streams with
their own positions and bank selects. The sizes are listed below.

==================== ================= =================
Item                 Message model     Pipeline model
==================== ================= =================
Entries              3                 3
Streams              2                 2
Line counter         0 to 1            0 to 1
Frame tag            2 bits            2 bits
Fire FIFO            2 entries         2 entries
Write buffer         2 entries         not modelled
Descriptors          1 per stream      not modelled
==================== ================= =================

Frame tags are held relative to the stream's frame number, and the frame
strobe moves them back by one. The due rule depends only on that difference,
so this gives the same due flags with a quarter of the states. A buffered
descriptor write likewise holds whether its bank is its stream's front bank.
Deadline lines that can no longer change a due flag are cleared, and the
fields of free entries and empty stages are undefined.

2. Properties
=============

The checks are listed below with the models that hold them. The pipeline
model marks one SDP at a time when it is granted and follows it to the
framer. The mark can fall on any SDP, so its checks cover every SDP.

============== ================================================== ==========
Property       Check                                              Models
============== ================================================== ==========
Ownership      An entry is written only when free, granted only   both
               when queued and valid, and never written while its
               payload copy is pending.
No loss        For each stream, SDPs accepted less SDPs consumed  both
               equal the SDPs held in entries, stages and FIFO.
               A discard is the only other outcome.
No duplicate   The marked SDP is held in exactly one place.        pipeline
Data           A fired SDP reads the descriptor last written to   both
               the bank that is front at its read. The marked
               SDP reaches the framer with its own stream.
Order          SDPs of one stream leave the fire FIFO in grant    pipeline
               order.
Due rule       A late entry (tag two or three frames behind) is   both
               due, and no entry is granted before it is due.
FIFO           The fire FIFO is never written when full, and the  both
               room count equals the free places.
Deadlock       From every state the queue, the stages, the FIFO   message
               and the write buffer can all drain.
Progress       While an entry is due and the framer pops each     pipeline
               SDP in its first cycle in the FIFO, at most 2
               cycles pass without a grant.
============== ================================================== ==========

The frame strobe of a stream is held off while one of its entries is two
frames late. One more strobe would alias such an entry to the next frame. The
queue drains in far less than a frame, so the framer never does this.

3. Results
==========

Each run uses 2 verifier threads and must finish within 300 s. The figures
below are from one ``make model`` run, with other jobs on the machine.

============== ====== =========== ============ ========
Model          Result States      Rules fired  Time (s)
============== ====== =========== ============ ========
sched_messages pass   1,428,715   22,270,776   99
sched_pipeline pass   255,784     13,015,912   55
============== ====== =========== ============ ========

``make model`` also repeats the fault runs below. Each one edits a model,
which must then stop with the named error. The first four turn a design
choice back to the faulty rule. The others break the modelled hardware to
show that each remaining check can fail. Every fault run stopped within 30 s.

===================== ============================== ==============================
Fault run             Edit                           Error seen
===================== ============================== ==============================
frame_parity          one frame-parity bit           invariant "late SDP is due"
stale_descriptor      no forwarding from the write   descriptor differs from the
                      buffer                         last write to the front bank
room_without_flight   room flag from the FIFO count  fire FIFO overflow
                      alone
reuse_granted         previous grant not excluded    entry overwritten while its
                      from allocation                payload copy is pending
grant_without_room    grant ignores the room count   GRANT without room in the
                                                     fire FIFO
alloc_granted         allocation takes an entry      ALLOC to an entry that is not
                      awaiting its copy              free
stuck_write_buffer    write buffer never drains      liveness "queue and write
                      (one entry)                    buffer drain"
pop_wrong_slot        framer takes the last FIFO     order check on the marked SDP
                      slot
grant_without_valid   grant ignores the valid bit    entry granted before it is due
lose_fifo_write       second FIFO write lost         invariant "no SDP lost or
                                                     duplicated"
slow_grant            wait limit of 1 cycle          due entry not granted while
                                                     the framer consumes
===================== ============================== ==============================

4. Decisions
============

The following rules were fixed to build the models. Each is written to go
into the specification as it stands.

#. The room flag is registered from the occupancy of the next cycle, which
   is the fire FIFO count after this cycle's write and pop plus the grant
   and payload registers after this cycle. A grant is allowed only while
   that occupancy is below 2.
#. A grant takes an entry only when its valid bit and its registered due
   flag are both set, because the due flag of the entry granted in the
   previous cycle is still set.
#. The due flag for the next cycle is computed from the entry's valid bit
   and fields of this cycle and from the stream's line counter and frame
   number after this cycle's strobes. An SDP written in cycle c can
   therefore be granted in cycle c+2 at the earliest, and an entry whose
   line is reached by a line strobe in cycle k can be granted in cycle k+1.
#. The descriptor macro takes its address at the edge that copies the
   payload, one cycle after the grant, with the bank select of that cycle.
   The SDP and its descriptor are written into the fire FIFO one cycle
   later and are seen by slot assembly in the third cycle after the grant.
#. A descriptor read takes the newest entry of the write buffer that
   matches its bank, stream and index, if any, instead of the macro data.
#. The write buffer drains in arrival order.
#. An SDP must be granted within two frames of the frame named by its tag.
#. Fixed priority bounds the wait of one entry only while SDPs arrive no
   faster than the framer consumes them. A higher index can otherwise wait
   for as long as lower entries are refilled with due SDPs.

5. Counterexamples and test cases
=================================

Each counterexample found is given below as a testbench case, under the name
of the fault run that shows it. Cycle numbers count from the cycle named
first.

===================== ==========================================================
Fault run             Testbench case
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
room_without_flight   Write three SDPs of stream 0 that are due on the same
                      line into entries 0 to 2 while the framer does not pop.
                      Expected: entries 0 and 1 are granted in consecutive
                      cycles and entry 2 waits for a pop. Each SDP reaches the
                      framer once, in entry order, and the fire FIFO never
                      holds more than 2.
reuse_granted         Grant entry 0 in cycle 0 and end an SDP in cycle 1.
                      Expected: the SDP takes the lowest free entry other than
                      entry 0, and entry 0's SDP reaches the framer intact.
                      With every other entry valid, the SDP is discarded,
                      counted in SDP_DROP_COUNT and raises SDP_DROPPED,
                      although entry 0 is free again in cycle 2.
grant_without_valid   Let one SDP be due with the fire FIFO empty and the
                      framer idle. Expected: it is granted exactly once,
                      although its due flag is still set in the next cycle.
slow_grant            Let three late SDPs wait in entries 0 to 2 while the
                      framer pops each SDP in its first cycle in the fire
                      FIFO. Expected: grants in cycles 0, 1 and 4.
===================== ==========================================================

The stale descriptor is a fault in the descriptor rules as first written.
A write that enters the buffer before a frame strobe still targets the bank
that was back at that time. If it cannot drain before an SDP of its stream is
read, because reads come first, that read returns the value of two frames
earlier. Decision 5 removes the fault.

6. Not covered
==============

The models leave out the following, which other tests must cover.

* Payload and kind contents, and descriptor values. The message model holds
  only which addresses have a write waiting in the buffer.
* More than one descriptor index per stream, and the descriptor macros and
  write buffer in cycle timing.
* Strobes of two streams in the same cycle. The pipeline model takes one
  strobe per cycle, but allows an SDP in every cycle.
* Frame tags that alias after three frames, the values of SDP_DROP_COUNT and
  BAD_PACKET_COUNT, the interrupt events, and resets.
* The wait of one entry while lower entries are refilled (decision 8).
