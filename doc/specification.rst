..
   ----------------------------------------------------------------------------
   specification.rst
   Gubbion-DPOA functional and physical specification
   ----------------------------------------------------------------------------

===========================================
Gubbion-DPOA DisplayPort OUT tunnel adapter
===========================================

1. Overview
===========

The adapter (top module ``dpoa``) takes USB4-tunneled DisplayPort packets from
the router transport layer and drives a UHBR10 DisplayPort PHY with 128b/132b
data for up to four MST streams. It is one flat block in ASAP7. Ingress packets
are steered by type. Main-link data goes to four stream rings, secondary-data
packets (SDPs) to the replay scheduler, and clock-sync packets to the rate loop.
The framer builds multi-stream transport packets (MTPs) from stream data and
fired SDPs and writes 128-bit words into a two-clock crossing buffer. The link
reads that buffer 64 bits per ``lnk_clk`` cycle, stripes the data over four
16-bit lanes, scrambles it and inserts sync headers through a 132:128 gearbox.
An APB4 register file on ``pclk`` holds every setting and status.

The main figures are listed below.

=============================== =================================================
Item                            Value
=============================== =================================================
Ingress                         128 bits per ``core_clk`` cycle, 108.84 Gb/s
Link                            4 lanes x 16 bits x 625 MHz, 40 Gb/s line rate
Link payload                    40 x 128/132 x 63/64 = 38.18 Gb/s
Streams                         4, each a ring of 256 x 128 bits (4 KB)
Deadline queue                  ``SCHED_ENTRIES`` = 32 entries
Crossing buffer                 128 x 128 bits, two clocks
Memories                        12 macros (8 x 256x64, 2 x 256x32, 2 x 128x64)
=============================== =================================================

This document describes release 2.0, in which ``VERSION`` reads version 2,
revision 0. It keeps the counters of release 1.2, which stop at 0xFFFF, and
replaces the counted reset holds of the register-file handshakes with a reset
exchange (section 2.4). The ``STATUS`` bits of the core and link domains then
tell that a reset exchange is in progress. The releases are compared in the
Gubbion-DPOA interface, section 4.5.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

Four clocks enter the block, each on its own port.

=========== ======= ========= ============== ================================
Clock       Rate    Period    Modes          Source
=========== ======= ========= ============== ================================
core_clk    850 MHz 1.176 ns  func, capture  router clock tree (west)
lnk_clk     625 MHz 1.600 ns  func, capture  DP PHY (east)
pclk        100 MHz 10.0 ns   func           control fabric (north)
scan_clk    100 MHz 10.0 ns   shift, capture chip test controller (north)
=========== ======= ========= ============== ================================

The three functional clocks are asynchronous to each other. Setup uncertainty
is 30 ps on ``core_clk``, 50 ps on ``lnk_clk`` and 300 ps on ``pclk`` and
``scan_clk``. Hold uncertainty is 10 ps on every clock.

2.2 Clock controllers
---------------------

An on-chip clock controller (``dpoa_occ``) stands at the root of the core tree
and another at the root of the link tree. Each contains a glitch-free switch
between its functional clock and ``scan_clk`` and a pulse gate on the
functional leg. The pclk tree has a plain glitch-free switch to ``scan_clk``
under ``scan_mode``. One tree per domain serves all three modes.

The scan leg of each switch is enabled through a latch that is transparent
while ``scan_clk`` is low and is forced off while ``scan_mode`` is 0. The
switch therefore comes up on its functional leg in ``func`` with no
``scan_clk`` edge at all, whatever its storage holds at power-up. ``scan_clk``
must be parked low in ``func`` and during each handover between the legs.

In ``capture``, the pulse gate passes exactly N functional pulses, where N is
taken from ``scan_core_pulses`` or ``scan_lnk_pulses`` (0 passes none, 1 or 2
pass that many, and 3 passes two). The pulse counts are registered
on the pclk tree, which runs on ``scan_clk`` in the test modes, and are
synchronized into the fast domain by the controller. The pulse window opens
only after ``scan_en`` has fallen, passed a two-stage synchronizer in the fast
domain, and the switch has handed the tree to the functional leg. The
controller's own gate has its test enable tied low and is held open in
``func`` because ``scan_mode`` is 0, so a rising ``scan_en`` never lets an
extra functional pulse through.

Timing budgets that start from the fall of ``scan_en`` rely on a least
handover time in each controller. The handover takes the functional edges
listed below, where E1 is the edge at which the switch's first synchronizer
stage takes ``scan_en`` low.

===== ============================================================
Edge  Event
===== ============================================================
E1    First synchronizer stage takes ``scan_en`` low
E2    ``functional_selected`` is set
E3    Pulse count is loaded into the window
E4    First capture pulse
E5    Second capture pulse (N of 2 or 3)
===== ============================================================

The first capture pulse must therefore leave the controller no earlier than 3
functional cycles after the first edge that samples ``scan_en`` low at the
synchronizer's input (3.53 ns on ``core_clk`` and 4.80 ns on ``lnk_clk``).
This holds for both controllers and every pulse count. Where the first stage
resolves late at that edge, E1 is the next edge and the count is 4 cycles. A
budget must take 3 cycles as the least.

2.3 Modes
---------

The block is signed off in three modes.

======== =========== ========= =================================================
Mode     scan_mode   scan_en   Clocks at the registers
======== =========== ========= =================================================
func     0           0         core_clk, lnk_clk, pclk
shift    1           1         scan_clk on every tree
capture  1           0         N pulses of core_clk and lnk_clk, pclk flops on
                               scan_clk; crossings are untimed
======== =========== ========= =================================================

``scan_en`` is 0 whenever ``scan_mode`` is 0, so the test modes end with
``scan_en`` falling no later than ``scan_mode``.

2.4 Resets
----------

Each domain has its own active-low reset port (``core_rst_n``, ``lnk_rst_n``,
``apb_rst_n``). The port is sampled by a reset synchronizer in its domain, so
both the assertion and the release reach the domain's logic on a clock edge.
Every other register resets synchronously from the synchronizer's output,
because no ASAP7 scan flop has an asynchronous reset. In the test modes the
synchronizer is bypassed so that the tester drives each domain reset from its
port.

No port accepts a transfer while the logic behind it is in reset. A domain is
in reset from the first edge at which its synchronized reset is asserted up to
the first edge at which it is released. The synchronizer has two stages behind
an asynchronously cleared capture stage, so the domain enters reset at the
second clock edge after the reset pin falls and leaves it at the third edge
after the pin rises (one edge later where the pin changes close to an edge).
A reset that falls and rises while the domain's clock is stopped is held by
the capture stage, so the domain is in reset from the second to the third
edge after the clock starts again. At power-up each clock switch needs up to two edges of its functional clock to
hand the tree to the functional leg (section 2.2), so a reset that is asserted
from power-up enters the domain up to two edges later.

* ``ing_ready`` is driven from registers and falls at the same edge at which the
  ingress enters reset. A beat accepted before that edge is discarded by the
  reset. No beat is accepted while the core domain is in reset.
* The PHY lanes carry all zeros while the link domain is in reset, one edge
  behind it because they are registered (interface, section 6). They carry
  idle blocks while the link sees a reset exchange of the crossing buffer in
  progress (section 8.1), which after a core or link reset lasts past the
  release until the exchange has ended.
* ``apb_ready`` is low while the pclk domain is in reset.

A reset of one domain alone clears that domain and the near side of every
crossing it owns.

=============== ================================================================
Reset alone     Outcome
=============== ================================================================
core_rst_n      Ingress, rings, rate loop, scheduler and framer are cleared. The
                link finishes the block under way, sends idle blocks and
                clears its read pointer. The core clears its write pointer
                once the link has answered. Data flows again once the
                crossing buffer's reset exchange has ended, and the framer
                then starts a new MTP at slot 0 with MTP count 0. Once the
                reset exchange of the core pair has ended, the register file
                sends the last configuration snapshot again.
lnk_rst_n       The link is cleared and its lanes carry zeros. The framer stops
                and the core clears its write pointer. The words in the
                crossing buffer, the block under way and the framer's words
                in flight are lost, and each lost data word has counted in
                its stream's position. The framer restarts at slot 0 of a new
                MTP once the crossing buffer's reset exchange has ended, and
                the link sends idle blocks from its release until then. Once
                the reset exchange of the link pair has ended, the register
                file sends the last link snapshot again.
apb_rst_n       Registers return to their reset values. The core and link
                domains keep running on their last snapshot, and no snapshot,
                status transfer or interrupt event is created by the reset.
=============== ================================================================

The register file talks to the core and link domains through two handshake
pairs, core and pclk, and link and pclk. Each pair carries the snapshot toward
the fast domain and the status words toward pclk, each with a request toggle
and an acknowledge toggle (interface, section 4.4). The two ends of a pair
tell each other of their resets through a reset exchange, in which each end
drives two levels to the other end, each through its own two-stage
synchronizer. The levels are set and cleared as follows.

========= ========================================= ==============================
Level     Set                                       Cleared
========= ========================================= ==============================
State     in reset, once the echo from the other    out of reset, once the echo
          end is low                                has been seen high at three
                                                    edges in a row and the end's
                                                    toggles have been clear for
                                                    two cycles
Echo      one edge after the other end's state is   two edges after that state is
          seen set                                  seen clear
========= ========================================= ==============================

A reset that comes while the echo of the previous exchange is still high is
remembered, and the state is set once that echo falls, also when the reset has
ended by then. Neither level is forced by a reset, because the other end would
read a forced level as an answer that it was not given. An end clears its
toggles, and the pclk end the held snapshot words of its pair, while its state
is set and the echo has been seen high at three edges in a row. The other end
has then seen the state and ignores the cleared toggles. Nothing in the
exchange counts cycles, so it holds however long either clock is stopped and
however short the reset, and every reset of one end is seen by the other end
once both clocks run.

An end ignores the other end's toggle edges, and only keeps its copy of each
toggle up to date, in these cases:

* while it is in reset and for four of its edges after the release, so that
  every synchronizer holds a value sampled after the release;
* while its own state is set or remembered;
* while it sees the other end's state set, and for two edges after it sees
  it clear.

The two edges cover a cleared toggle that resolves late at its first stage
and up to one sender cycle of route skew between the toggle and the state,
because the sender clears its toggles two of its own cycles before its state
falls. The echo is the register that holds these two edges, so it falls only
once the mask has ended. An end sends a request only when it takes edges and
the echo of its own state is low, that is once the other end has seen it
leave reset and no longer masks it.

A sender that sees the other end's state set drops the transfer in flight.
The core and link ends return the event flags of a dropped status transfer to
their unsent flags. The pclk end marks the last snapshot to be sent again at
every edge at which it sees the core or link state set, whether or not a
snapshot is in flight, and sends it unchanged once the exchange has ended,
without raising SNAPSHOT_DONE.

Once both ends of a pair are out of reset and both clocks run, the exchange
ends and the transfers resume within the bounds below. Each bound counts a late
resolution at every first stage, and a fast domain's cycles at 850 MHz (core)
or 625 MHz (link).

========================================================== ==================
Event                                                      Bound
========================================================== ==================
A status request, from its toggle to its capture in pclk   4 ``pclk`` cycles
The first status word after a core or link reset, to its   15 ``pclk`` cycles
capture in pclk
The snapshot sent again after a core or link reset, to its 12 ``pclk`` cycles
load in the domain
Its acknowledge, to its capture in pclk                    16 ``pclk`` cycles
The first status word after a pclk reset, to its capture   14 ``pclk`` cycles
in pclk
========================================================== ==================

The bounds after a reset count from the later of the release of that reset in
its domain and the rise of its state. The state rises at the first edge of
the reset, or, where the reset comes while the previous exchange is ending,
once the echo of that exchange has fallen. Each bound is the sum of the
synchronizer, echo and flush delays of one exchange and one transfer, with
the fast domain's cycles rounded up to whole ``pclk`` cycles.

At power-up the three resets must be asserted together, with every clock
running, until each domain has had six edges of its tree in reset, so that
every synchronizer of the exchanges holds a sampled value. With the
clock switches' hand-over and the reset synchronizers, pins held low for
100 ns from power-up give the pclk domain at least six edges in reset, and
the fast domains many more, so 100 ns is the start-up length. The 60 ns
minimum below holds for every reset after start-up. After a shift the
domains must be reset as section 10 requires, because the scan chains leave
the exchange registers in any state.

2.5 Minimum reset length
------------------------

A reset must be held long enough for its synchronizer. Neither the
register-file handshakes nor the crossing buffer add a term, since each of
their exchanges sets its state at the first edge of a reset and keeps it
until the other end has echoed it (sections 2.4 and 8.1). The needs are
listed below.

=========== ========================================================== ========
Reset       Terms                                                      Need
=========== ========================================================== ========
core_rst_n  4 core cycles (synchronizer) + 4 core cycles margin        9.4 ns
lnk_rst_n   4 link cycles (synchronizer) + 4 link cycles margin        12.8 ns
apb_rst_n   3 ``pclk`` cycles (synchronizer) + 1 ``pclk`` cycle margin 40 ns
=========== ========================================================== ========

The minimum length of every reset stays 60 ns, which covers all three, also
while another domain's clock is stopped. Releases 1.0 to 1.3 needed the
counted holds of the register file as well, which for ``core_rst_n`` came to
40 core cycles (47.1 ns). The crossing buffer's pointer hold, which its
exchange replaces, needed 14.2 ns for ``core_rst_n`` and 19.2 ns for
``lnk_rst_n``. A domain whose clock is stopped cannot enter reset,
because the assertion is synchronized. Its reset is seen by the other end of
each pair once its clock runs again.

3. Ingress
==========

3.1 Bus
-------

This is specified in the Gubbion-DPOA interface, section 2.1.

3.2 Packet formats
------------------

This is specified in the Gubbion-DPOA interface, section 2.2.

3.3 Steering and discards
-------------------------

This is specified in the Gubbion-DPOA interface, section 2.3.

4. Stream buffers
=================

4.1 Rings
---------

Each stream has a ring of 256 words of 128 bits, held in two single-port
256x64 macros (low and high 64 bits) at the same address. The ring has a write
pointer, a read pointer and a 9-bit fill level (0 to 256). Ingress writes
take one cycle, and framer reads take two (address register, macro, read
register).

Each ring also keeps a queue of two frame-start marks, each the ring address of
a word that began a frame and that frame's number. A read of a marked word
returns the mark with the data, and the framer aligns the stream's position to
it (section 7.4). A third mark meeting a full queue replaces the newest one.

4.2 Write and read priority
---------------------------

An ingress write and a framer read of different streams proceed in the same
cycle. When both address the same stream, the write wins, unless the crossing
buffer holds fewer than ``CB_LOW_LEVEL`` = 32 words as seen from the core
domain. The framer's read then wins and the ingress write is held for that
cycle. The held beat waits in the ingress and ``ing_ready`` falls through the
skid buffer, so no beat is lost.

The link drains 0.3565 words per core cycle (625 MHz x 32/33 / 2 over
850 MHz), so 32 words last 8 link block periods, about 90 core cycles. A full
buffer falls below 32 words only when the framer has been blocked for about
270 core cycles. With a write-first rule only, bursts of 200 beats to each
stream in turn block the framer long enough to empty the crossing buffer, and
the link then sends idle blocks during active video. With the level rule,
reads win before the buffer empties. A workload whose bursts block the framer
for less than 270 cycles in a row (section 11) never loses an ingress cycle.

5. Rate loop
============

One loop is shared by the four streams and handles one clock-sync packet at a
time in a four-stage pipeline. For a clock-sync packet of stream s with source
timestamp T and arrival count C, it computes the following, in this order, with
two's-complement arithmetic.

#. ``e48 = C - T - LATENCY[s]``, 48 bits wide, with ``LATENCY`` zero-extended.
#. ``e = sat24(e48)``, the signed 48-bit value saturated to a signed 24-bit
   range (-8,388,608 to 8,388,607).
#. ``integ[s] = sat32(integ[s] + (e >>> LOOP.KI))``, a signed 32-bit
   integrator.
#. ``m = MVID_NOMINAL[s] + (e >>> LOOP.KP) + (integ[s] >>> 8)``, using the new
   integrator value.
#. ``MVID[s] = clamp(m, 0, NVID[s])``.
#. ``FILL_TARGET[s] = min(FILL_BASE + (abs(e) >> LOOP.JITTER), 255)``.

``>>>`` is an arithmetic shift. A new snapshot and a core reset set
``integ[s]`` to 0, ``MVID[s]`` to ``min(MVID_NOMINAL[s], NVID[s])`` and
``FILL_TARGET[s]`` to ``FILL_BASE`` for every stream, a snapshot at the edge
after the core domain loads it. The loop keeps a copy of each ``NVID[s]``,
loaded at the same edges as ``MVID[s]``, and gives it to the framer with
``MVID[s]`` (section 7.3). Clock-sync packets may
arrive back to back. Two packets of the same stream are handled in arrival
order, each seeing the integrator left by the one before.

6. Replay scheduler
===================

6.1 Deadline queue
------------------

The queue holds ``SCHED_ENTRIES`` entries. Each has a valid bit, the stream,
a 2-bit frame number, a 16-bit deadline line, a 4-bit kind, a 6-bit
descriptor index and the 288-bit SDP payload. An SDP from the ingress takes
the lowest-index free entry other than the entry granted in the previous
cycle, whose payload is still being copied. With no such entry the SDP is
discarded and counted (section 3.3).

6.2 Positions and the due rule
------------------------------

Each stream has a line counter and a 2-bit frame number, kept by the framer
(section 7.4). The scheduler keeps its own copies, driven by the framer's line
and frame strobes, and takes the frame number that the framer gives with each
frame strobe. Let ``d = (entry frame - stream frame) mod 4``. An entry is
due in the following cases.

=== ======================================== =================================
d   Meaning                                  Due
=== ======================================== =================================
0   current frame                            when deadline line <= stream line
1   next frame                               no, it waits
2   two frames old                           at once
3   previous frame                           at once
=== ======================================== =================================

An SDP written late, or one that missed the end of its frame, therefore fires
at once rather than a frame later. A single frame-parity bit cannot tell the
previous frame from the next one, so an SDP that missed the last line of its
frame would fire two frames late. The source must not send an SDP more than
one frame ahead.

The scheduler holds a stream while it is active in the ingress's copy of the
settings or in the framer's copy for the current MTP (section 7.1), and drops
its SDPs only when neither has it active. In that case every entry of the
stream is cleared in one cycle, and an SDP of the stream in its fire slot is
removed once its descriptor is in. Each is discarded and counted in
``SDP_DROP_COUNT``, so a stream that loses its slots never blocks the others,
and no SDP of a stream is dropped while the framer still serves it.

6.3 Fire and clear
------------------

The fire-and-clear loop closes in one core cycle. The due flags are registered
and computed one cycle ahead from the copies of the line counters. Each
stream has one fire slot toward the framer, which holds one SDP from its
payload copy until the framer has decided its last word or given it up. In
each cycle the valid, due and held entry with the lowest index whose
stream's slot has room is granted and cleared. A slot has room when it is
empty or its SDP leaves in that cycle, and no grant of its stream is being
copied into it. A grant needs both the valid bit and the due flag, because a
due flag stays set for one cycle after its grant. A due entry that is not
granted simply waits, and waiting SDPs of one stream never hold back another
stream's. The payload is copied into the slot one cycle after the grant and
the descriptor is read one cycle after that. The framer may start the SDP in
the cycle of the descriptor read, and the descriptor is in the slot before
the SDP's third word is launched. The entry granted in one cycle is never
reallocated in the next.

6.4 Selective-update descriptors
--------------------------------

The descriptors sit in two 256x32 macros, bank A and bank B. Each bank holds
64 descriptors per stream at address ``{stream, index}``. Frames of even
number use bank A and frames of odd number bank B, for each stream on its own.
A fired SDP reads the descriptor at its descriptor index from the bank of its
own frame number, so a late SDP still finds its frame's descriptor. A
descriptor packet writes the bank of the frame number it carries, through a
two-entry write buffer. The source must not send descriptors more than one
frame ahead, so a frame's bank is never rewritten while its SDPs can still
fire. A descriptor read takes the newest buffered write to the same bank,
stream and index in place of the macro's word, so a descriptor that arrives
just before its SDP fires is never read stale. The buffer drains in arrival
order. Reads have priority at
each macro, and a write waits in the buffer. Descriptor packets arrive at most
one per cycle and the buffer drains in any cycle without a read of that macro.
A descriptor packet that meets a full write buffer is discarded and counted in
``SDP_DROP_COUNT``.

6.5 Latency
-----------

A due SDP is granted in the cycle after its match (the framer's line or
frame strobe, or its write into the queue), when its stream's slot has room
and no lower entry is granted. Its first word can be decided by the framer 3
cycles after the grant and is written into the crossing buffer 2 cycles after
that decision (grant 0, payload copied 1, descriptor read 2, slot decision 3,
write data register 4, macro write 5), so without contention it is in the
crossing buffer 6 cycles after the match, within the 8 that the requirements
allow. Contention adds the cycles spent waiting for the crossing buffer, one
cycle for each SDP of another stream granted ahead of it, the wait for its
stream's next slot that opens from the slot decision on, and, behind another
SDP of its own stream, the wait for that SDP's last word. The last two steps
are held by assertions in the RTL, which every testbench run checks.

7. Framer
=========

7.1 MTP format
--------------

An MTP is 64 words of 128 bits. Slot k of the MTP is word k. Slots 0 to 62
carry data, SDP or fill words, and slot 63 is the MTP trailer. The trailer
holds the type of each of slots 0 to 62 in bits ``2k+1:2k`` (0 fill, 1 data,
2 SDP) and the MTP count modulo 4 in bits 127:126. A fill word is all zeros.

The slot table (64 entries of 4 bits, bit 3 valid and bits 1:0 stream) names
the owner of each slot. Entry 63 is ignored. A snapshot's enables and slot
table are taken by the ingress, for the packets whose header beat follows,
when the core domain loads the snapshot. The framer takes them at its next
MTP boundary, in the cycle in which it decides the trailer, and in every
cycle while the core or link domain is in reset. A stream is active in the
framer from that boundary to the next one, and the scheduler follows both
copies (section 6.2).

7.2 Slot contents
-----------------

For each slot k from 0 to 62 whose owner is an active stream s, the framer
sends the first of the following that applies. A slot without an active owner
carries a fill word.

#. The next word of an SDP of stream s that has started, or else the first
   word of the SDP in stream s's fire slot (section 6.3).
#. A data word of stream s, if the stream is running, its pacing allows it,
   and its ring holds a word (section 7.3).
#. A fill word.

An SDP is sent as three words in three slots of its stream.

====== ===========================================================================
Word   Content
====== ===========================================================================
0      127:96 tag, 95:0 payload 287:192
1      payload 191:64
2      127:64 payload 63:0, 63:32 descriptor, 31:0 zero
====== ===========================================================================

The tag holds kind in bits 31:28, stream in 25:24, frame number in 23:22 and
deadline line in 15:0. Its other bits are zero.

An SDP whose stream is not active in the next MTP is cut at the boundary. Its
other words are never sent, it is counted once in ``SDP_DROP_COUNT``, and
when the stream is active again its slots start with the first word of an
SDP. A link reset abandons an SDP under way with the words in flight,
without a count.

7.3 Pacing and start
--------------------

Each stream has a credit accumulator of 25 bits. At each slot of stream s that
does not carry an SDP word, ``a = acc + MVID[s]``. If ``a >= NVID[s]`` and the
stream is running and its ring holds a word, a data word is sent and
``acc = a - NVID[s]``. Otherwise a fill word is sent and
``acc = min(a, NVID[s])``. The stream's rate is therefore
``MVID/NVID`` of its slots. A core reset clears the accumulator, and a
snapshot or a link reset keeps it.

``MVID[s]`` and ``NVID[s]`` at a slot always come from the same snapshot.
The rate loop gives each stream's ``NVID`` with its ``MVID`` and loads both
at the same edge after the core domain loads a snapshot (section 5), and the
framer copies the pair at its next edge. So ``MVID[s]`` never exceeds
``NVID[s]`` at a slot, a data word never raises the accumulator, and after a
snapshot the accumulator lies at or below the larger of its value at the
load and the new ``NVID[s]``.

A stream is not running after a reset or while it is inactive in the
framer's copy (section 7.1). Its ring and the words read ahead for it keep
their contents while it is inactive and are sent once it runs again. An
active stream starts running one cycle after it is active with its fill level
at or above ``FILL_TARGET[s]``. A running stream whose pacing allows a data
word while its ring is empty stops running, counts one underrun in the
underrun half of its ``STREAM_COUNTS`` and raises the underrun event. It runs
again one cycle after its fill level reaches the target.

7.4 Line and frame position
---------------------------

Each stream has a word count, a 16-bit line counter and a 2-bit frame number,
all 0 after a reset. Each data word sent increments the word count. When the
count reaches ``WORDS_PER_LINE[s]`` it returns to 0, a line strobe is given and
the line counter increments. When the line counter would reach
``LINES_PER_FRAME[s]`` it returns to 0 instead, and a frame strobe is given
with the line strobe while the frame number increments. The comparisons are
greater-or-equal, so a smaller value from a new snapshot takes effect at the
next word.

A data word that carries a frame-start mark (section 4.1) aligns the position
to the source. When it is sent, the line counter becomes 0, the frame number
becomes the mark's, the word count becomes 1, and a line strobe and a frame
strobe are given with the new frame number. Words lost to a full ring or a cut
packet therefore shift the position only up to the next frame start.

7.5 Writes into the crossing buffer
-----------------------------------

The framer launches a word only when the crossing buffer has a free entry, so
no stage stalls on the link. The framer stops while the link domain is in
reset and until the crossing buffer's reset exchange has ended, that is while
``link_in_reset`` is 1 (section 8.1). The write pointer is cleared in the
exchange, and the framer restarts at slot 0 of MTP count 0.

8. Crossing buffer and link
===========================

8.1 Crossing buffer
-------------------

The crossing buffer is 128 entries of 128 bits in two two-clock 128x64
macros. The write pointer and read pointer are 8-bit Gray counts, each passed
through a two-stage synchronizer that has no reset. The core side sees its
level as the write pointer minus the synchronized read pointer, and the link
side sees its level as the synchronized write pointer minus the read pointer.
The link reads the low half and then the high half of an entry, and the read
pointer moves on after the high half.

The two sides tell each other of their resets through a reset exchange, built
from the same module as the register-file pairs (section 2.4). The write end
``u_write_exchange`` runs on ``core_clk`` and the core reset, and the read end
``u_read_exchange`` on ``lnk_clk`` and the link reset. Each end drives a
reset state and an echo to the other side, each through its own two-stage
synchronizer without reset. A reset of one side starts an exchange in which
that side is the initiator and the other side the responder. Both sides can
start one at the same time, and each then also answers the other.

An exchange runs as follows.

#. The initiator's state rises at the first edge of its reset. Where the echo
   of its previous exchange is still high, the reset is owed, and the state
   rises once that echo has fallen.
#. Once the responder sees the state, its permission falls at the next edge.
   The core then launches no word, and the link starts no new block. A block
   that starts in the cycle in which the state is first seen still runs.
#. The responder clears its own pointer and then raises its echo. The core
   clears its write pointer at once. The link clears its read pointer only
   after the last read of the block under way, so its echo waits for that
   read.
#. After its release the initiator flushes its synchronizers for four of its
   edges. Once it has then seen the echo high at three edges in a row, it
   clears its own pointer, holds the clear for two cycles and lowers its
   state.
#. The responder keeps masking for two edges after it sees the state fall,
   and its echo falls with the mask.
#. The responder's permission rises once its mask has ended, and the
   initiator's once it sees the echo low. The exchange has ended when both
   permissions are high.

A side that resumes starts its level from 0. The read pointer is then 0, and
the write pointer counts only the words written since the exchange. No count
of own cycles stands for what the other side has seen, so the exchange holds
however short the reset is and however long either clock is stopped. A
second reset of the initiator keeps its state set, or is owed until the echo
falls. A reset of the responder during an exchange starts a second exchange
alongside the first.

Both ends are instances of ``dpoa_registers_exchange`` with ``ANSWER_WAIT``
= 1. The module then registers its ``answer_done`` input into ``answered``,
and its echo is a register that rises while the other side's state is seen
and ``answered`` is set, and falls at the same edge as the mask. The table
lists the signals that cross and the logic of the buffer that the exchange
drives.

=========================== ====== ========================================================
Name                        Side   Function
=========================== ====== ========================================================
``write_reset_state``       core   state of the write end, to the link
``write_reset_echo``        core   echo of the link's state, to the link
``read_reset_state``        link   state of the read end, to the core
``read_reset_echo``         link   echo of the core's state, to the core
``write_allowed``           core   ``send_allowed`` of the write end, one edge later
``read_allowed``            link   ``send_allowed`` of the read end, one edge later
``link_in_reset``           core   ``!write_allowed``: a reset exchange is in progress
``core_in_reset``           link   ``!read_allowed``: a reset exchange is in progress
write answer                core   link's state seen and ``!write_allowed``. Clears
                                   ``wr_pointer`` and ``wr_gray``, as does the write
                                   end's own clear. The core reset alone clears neither.
read answer                 link   core's state seen, ``!read_allowed`` and
                                   ``!rd_enable``. Clears ``rd_pointer`` and ``rd_gray``,
                                   as does the read end's own clear.
``wr_accept``               core   ``wr_valid && write_allowed && wr_rst_n &&
                                   !wr_level[7]``
``rd_pointer`` step         link   ``rd_enable && rd_high && rd_rst_n``
``wr_level``, ``rd_level``  both   0 while the side's permission is low
``rd_gray_last``,           both   follow their synchronizer at every edge, without reset
``wr_pointer_seen``
=========================== ====== ========================================================

``link_in_reset`` and ``core_in_reset`` keep their names from earlier
releases. Each is 1 while its side sees a reset exchange of either side in
progress, and so also after the reset that started it has ended. The
permissions are registers, so ``wr_accept`` and the link's block start keep
their logic depth, and the steady state gains no cycle.

A pointer moves by more than one Gray step only when it is cleared, and only
while the other side masks it. The responder clears while the initiator's
state is high. The initiator clears after a steady echo, two of its cycles
before its state falls, and the responder masks until two edges after it
sees that fall. A cleared pointer whose bits arrive late, or resolve late,
is therefore never taken as a level. The constraints bound every path between
the asynchronous clocks to one core period (1.176 ns), which covers the four
exchange nets as it covers the pointers.

With both clocks running, an exchange ends within 21 link cycles, 12 core
cycles and 4 crossing delays of the later of the rise of the initiator's
state and its release. At 625 MHz and 850 MHz, with every crossing delay at
its bound, that is 52.4 ns. The bound includes a late first stage at each
crossing and a block under way. The longest exchange seen in the cycle
models of the exchange was 43.5 ns (design review, section 9.3).

At start-up both exchanges need three edges of each tree in reset, which the
six edges of section 2.4 cover. The scan chains load the exchanges and the
pointers, so after a shift the domains must be reset as section 10 requires.

8.2 Blocks and lanes
--------------------

This is specified in the Gubbion-DPOA interface, section 3.1.

8.3 Scrambler
-------------

This is specified in the Gubbion-DPOA interface, section 3.2.

8.4 Start and underflow
-----------------------

This is specified in the Gubbion-DPOA interface, section 3.3.

9. Register file
================

9.1 APB
-------

This is specified in the Gubbion-DPOA interface, section 4.1.

9.2 Register map
----------------

This is specified in the Gubbion-DPOA interface, section 4.2.

9.3 Interrupts
--------------

This is specified in the Gubbion-DPOA interface, section 4.3.

9.4 Snapshots and status
------------------------

This is specified in the Gubbion-DPOA interface, section 4.4.

9.5 Order at shared resources
-----------------------------

This is specified in the Gubbion-DPOA interface, section 5.

9.6 Releases
------------

This is specified in the Gubbion-DPOA interface, section 4.5.

10. Test
========

Every functional flop becomes a scan flop after the floorplan, except the
reset synchronizers' first stages. There are 16 chains: 12 in the core domain,
2 in the link domain and 2 in the pclk domain. No chain crosses a domain and
no chain ends on a synchronizer's first stage. The head of chain i takes
``scan_in[i]`` AND ``scan_en``, and ``scan_out[i]`` is its tail AND
``scan_en``, so in ``func`` and ``capture`` the scan ports end at constants.
ASAP7 scan flops have only an inverted output, so each chain inverts at every
stage. Every clock gate's test enable is ``scan_en``, except the controllers'
own pulse gates.

The chains are stitched by place after global placement, and the flops of
each chain are put in a new order once the clock trees stand. Flops on one
clock net form a group. The groups follow the tree depth first, so that
consecutive groups share as much of the tree as they can, and sibling groups
go from the latest mean arrival at FF to the earliest, so that a hop between
them is launched no earlier than it is captured. Inside a group the flops
follow the nearest neighbour. All falling-edge flops of a chain lead it as
one run, ahead of the groups, and the tail is again no synchronizer's first
stage. Each chain keeps its flops, so its domain and length stay as
stitched.

In shift ``scan_en`` holds SE of every scan flop at 1, so no scan flop
captures its D input. The timer does not apply the SE condition of a cell's
checks, and would time those inputs on ``scan_clk``, across domains too.
The shift constraints therefore cut the D-input checks of exactly the cells
whose SE is held at 1, and nothing else. A script reads the shift session
and shows that the pins cut are exactly those inputs.

The flops of the clock controllers and of the pclk switch, and the four bits
of the pulse-count registers, are not scan flops. They run on the raw port clocks or must
load their ports at every edge of the pclk tree, and a chain through them
would switch the trees in shift.

In shift the output ports carry scan data and the reset pins have no effect.
What the ports show in shift and capture, and how the resets act there, is
specified in the Gubbion-DPOA interface, section 7.

The chains run through the registers of the reset exchanges (sections 2.4
and 8.1) and the crossing buffer's pointers. After a shift, every domain must
therefore be reset in ``func``, with its clock running, before its handshakes
or the crossing buffer are used. A reset through the test bypass in
``capture``, with no shift since the last functional reset, needs no further
reset, because the exchanges then start from a state that they reached in
function. A shift followed by a reset of one domain alone is outside this
rule, and its outcome is not specified. With the link's echo loaded high and
a block under way, a core reset of one edge against a slow link clock can
end the exchange before the link has cleared its read pointer.

The design's assertions keep to the same rule. A domain is armed at the
fourth edge of its tree at which its reset is asserted in ``func``, with
``scan_en`` low, and disarmed at every edge with ``scan_en`` high. Every
assertion is checked only while all three domains are armed, because each
domain reads the others' state through its crossings. A reset left over from
``capture``, of fewer than four edges after ``scan_mode`` falls, arms
nothing. A reset does not disarm a domain. An assertion that holds off while
its domain is in reset, and compares values across several edges, is judged
only where the domain was out of reset at every edge of that span, so a
reset of a single edge (section 2.4) inside the span holds it off. The
assertions of the register-file handshakes, the reset exchanges and the
crossing buffer's pointer copies that do not hold off in reset are judged
at every armed edge.

11. Performance
===============

The sustained workload sends four streams at the link's payload capacity of
38.18 Gb/s in full-rate bursts short enough that no ring fills, and short
enough that the framer is never blocked for 270 core cycles in a row
(section 4.2). The figure
``ingress_gbps`` is the ingress bits accepted during the bursts over the summed
duration of the bursts, and is 108.8 when no beat is refused.

12. Physical design
===================

12.1 Outline
------------

The outline was fixed at RTL freeze and never grows. It follows from the
specified utilization of 56 % and the areas that the floorplan stage reads
from the synthesized netlist.

=================================== ============
Item                                Value
=================================== ============
Standard cells (synthesis)          8,355.5 um2
Growth from the scan flops          1,437.8 um2
Tap cells                           193.1 um2
SRAM macros (12)                    6,882.0 um2
Core, 169.776 x 177.120 um          30,070.7 um2
Utilization at the floorplan        56.10 %
Die, 171.936 x 179.280 um           30,824.7 um2
Aspect ratio (height / width)       1.043
=================================== ============

The core sits 1.08 um inside the die edge. The height was raised from an
aspect of 1.0 until the scheduler fits in the band beside the descriptor
SRAMs, within the limit of 1.3.

12.2 Floorplan
--------------

The floorplan follows the data flow from west to east. The ingress takes a
strip along the west edge next to its pins. The stream-buffer bank fills the
middle, with one column of two 256x64 SRAMs per stream (low word south, high
word north). Columns 0 and 1 face each other across a 12 um channel (A), as
do columns 2 and 3 (channel B), so that each channel carries the read and
write logic of two streams and the 128-bit read multiplexer spans only two
channels. The rate loop takes the band south of the bank. The two descriptor
SRAMs stand against the north edge with their pins facing each other across
a 12 um channel, and the scheduler fills the band beside and below them. The
crossing-buffer SRAMs are stacked near the east edge at the height of the
bank, facing the link logic and the PHY pins.

Every macro has a 2 um halo, which is also a placement blockage. Macros are
mirrored about the y axis only, never rotated, so that their pin edges turn
to the logic that they serve. The table gives the placed macros.

=========================================== ============== ====== =====================
Macro                                       Master         Orient Lower left (um)
=========================================== ============== ====== =====================
``u_stream_buffer.u_ram_s0_lo``, ``_hi``    256x64         MY     9.50, 8.64 / 54.00
``u_stream_buffer.u_ram_s1_lo``, ``_hi``    256x64         R0     38.02, 8.64 / 54.00
``u_stream_buffer.u_ram_s2_lo``, ``_hi``    256x64         MY     54.74, 8.64 / 54.00
``u_stream_buffer.u_ram_s3_lo``, ``_hi``    256x64         R0     83.38, 8.64 / 54.00
``u_scheduler.u_desc_bank_a``               256x32         MY     71.28, 136.08
``u_scheduler.u_desc_bank_b``               256x32         R0     92.02, 136.08
``u_crossing_buffer.u_ram_lo``, ``_hi``     two-clock      MY     152.50, 17.28 / 54.00
                                            128x64
=========================================== ============== ====== =====================

12.3 Pins
---------

Pins stand in rows on the tracks of their layer at a pitch of 0.384 um,
centred on the logic that they serve. The interface document gives the
pins of each edge.

====== ====== ==== ======================================================
Edge   Layer  Pins Contents
====== ====== ==== ======================================================
West   M4     182  ingress bus, time-sync count, ing_ready, core_clk,
                   core_rst_n
East   M4     66   PHY lanes, lnk_clk, lnk_rst_n
North  M5     130  APB, irq, pclk, apb_rst_n (91); test pins (39)
====== ====== ==== ======================================================

12.4 Power grid
---------------

Signals are routed on M2 to M7, and M8 and M9 carry only power. The
supply pins are the M9 straps. The core grid is given below, with the
denser grid over each SRAM, which draws its whole current through its M4
power bars.

====== ======== ======== ========= ====================================
Layer  Width    Pitch    Over SRAM Direction
====== ======== ======== ========= ====================================
M1, M2 0.018 um rows     no        horizontal rails
M5     0.120 um 5.4 um   2.7 um    vertical
M6     0.288 um 10.8 um  5.4 um    horizontal; 0.160 um over the SRAMs
M7     0.544 um 21.6 um  5.4 um    vertical
M8     1.600 um 21.6 um  no        horizontal
M9     1.600 um 21.6 um  no        vertical, supply pins
====== ======== ======== ========= ====================================

M6 is the only horizontal layer free above an SRAM, whose obstruction
covers M1 to M4. Its straps there are therefore the narrowest that the kit
allows, at the pitch that keeps every via to the macro. Wider straps left a
clock trunk short of tracks at the edge of ``u_ram_s3_hi``, and twice the
pitch raised the drop at the crossing-buffer SRAMs by 7 mV (runs 15 to 17
of the run table).

The static drop of each rail must stay within 3 % of 0.7 V. The block's own
share is given in the integration notes. For the analysis each 256x64 SRAM
draws 1.5 mW, each 256x32 SRAM 0.8 mW and each two-clock SRAM 1.2 mW. These
are estimates.

12.5 Clock trees
----------------

Each tree starts at its controller, which the clock-tree stage moves to the
centre of the domain's sinks, together with the switch's output gate. The
trees are built of SLVT buffers (x4 to x16) for at most 40 ps of skew and
60 ps of slew, estimated with the resistance of M5. Every net above the
last level keeps double spacing on M4 to M7. The registers that the West
inputs reach are clocked apart, on a branch of the core tree of their own
(section 12.6).

The SRAM clock pins are taken off the tree while it is built. Each is then
driven by a buffer of its own at the pin, which a tap buffer of its own
drives from beside the tree net that clocks the pin 15 to 40 ps ahead of
the registers' mean at SS. This buys hold at the macro inputs out of their
setup slack. The tap carries the wire to the macro, so no tree buffer
drives an SRAM clock buffer or its wire, and the registers on a tree buffer
keep their arrival. In release 1.1 two SRAM clock buffers hung on one small
tree buffer, whose gated branch then arrived 14 ps late. The lead is
measured after placement, and where the wire to the macro has taken it out
of that range, the nearest sources are tried in turn with two tap sizes,
each measured.

The router balances its side of the synchronous ingress to the core tree's
mean arrival. The core tree is therefore padded, on the functional leg
between the core_clk pin and the controller, up to an insertion delay of
350 ps at SS, with pads of about 20 ps each. The mean counts every sink of
the domain, the West branch included. The scan_clk leg and the other trees
keep their own delay. The limits are 350 +/- 25 ps for core_clk at SS and
at most 350 ps for lnk_clk and pclk, with at most 80 ps of skew in any
domain at every corner and mode. The core skew counts every sink of the
domain, the West branch included, and misses the limit at SS (section
12.6).

12.6 West-port branch
---------------------

The router launches the West inputs from registers balanced to the core
tree's mean arrival M. The constraints charge the 25 ps insertion window to
these ports, so an input may change from 25 ps before that edge (the
specified 0 ps less the window) up to 495 ps after it. At the registers
that capture them, the shortest port path is a port buffer and the skid
entry's multiplexer. Clocked at the mean, those registers miss hold at FF,
and release 1.1 padded their inputs with 423 delay cells.

The registers that the West inputs reach in one stage (360 in release 2.0:
both skid entries, their valid bits and write pointer, and ``ing_ready``'s
register) therefore hang on a branch that leaves the core tree at its root,
beside the switch's output gate. They are clocked X ahead of the mean. With
5 % derates, the input is launched from the reference register's early
arrival 0.95 M and captured at the late arrival 1.05 (M - X), so it meets
hold with a margin m when

.. code-block:: text

   0.95 M - 25 + d_min >= 1.05 (M - X) + t_hold + u_hold + m
   X >= (0.1 M + 25 + t_hold + u_hold + m - d_min) / 1.05

The figures at FF are given below, from run 43.

===================================== ========== ==========================================
Term                                  Value      Source
===================================== ========== ==========================================
M, core insertion at FF               211 ps     ``make targets``
t_hold, scan flop D at FF             8 ps       cell library
u_hold, hold uncertainty              10 ps      section 2.1
m, routed hold margin                 8 ps       section 12.8
d_min, port buffer and entry mux      28 ps      shortest West input path at FF
X, least lead                         42.0 ps    the formula
Reference register and branch spread  +8 ps      about 5 ps and half of 6 to 12 ps
Lead chosen at FF                     50 ps      pads of 15 ps, judged at 42 to 65 ps
===================================== ========== ==========================================

The 470 ps input budget bounds the lead from above. At SS the branch's lead
is about 1.75 times that at FF (81 ps in run 43), and the West inputs, with
the registers at the mean, kept at least 205 ps of setup slack (run 38), so a lead
up to about 110 ps at FF keeps their setup. The paths from the branch's
registers into the second ingress stage lose the lead in hold. Clocked at
the mean they kept 36 to 85 ps at FF (run 38), so no lead clears both sides, and
those paths take the delay cells instead of the inputs. Inside the block
they are timed flat on extracted routes, while the inputs' hold rests on
the router's side of the boundary. A lead beyond the least one only moves
cells from the inputs to those paths: at 53.5 ps (run 42) the inputs took
54 delay cells and the paths out of the registers 346, at 46.2 ps (run 43)
68 and 290, so the lead is chosen at the least one with its allowances.

The branch's buffers are built by the tree builder under its own root
buffer, and pads on the branch trunk set the lead at FF within half a pad
of 50 ps. Its registers are judged by their own spread (at most 80 ps) and
their lead on the core mean at FF (42 to 65 ps) at every mode. They lie
more than 5 % of the period from the mean at SS, beyond the sign-off
command's bound for port registers, so the sign-off configuration lists
them as registers clocked apart for pin timing. At most 100 delay cells may
stand on the West inputs.

The lead counts in the core skew. At SS it is 1.5 to 2.0 times the lead at
FF, and the latest other sinks lie 15 to 19 ps behind the mean, so with the
least lead the domain spans more than 80 ps at SS. In run 54 the branch led
by 52.1 ps at FF and 92.6 ps at SS, and the core skew over every sink was
111.2 ps at SS in func, shift and capture and 69.3 ps at FF. Three leads
were tried on the layout of run 47 (runs 48 to 50), each with the figures
below.

===================================== ========= ========= ========= =========
Figure                                Run 47    Run 48    Run 49    Run 50
===================================== ========= ========= ========= =========
Lead at FF / SS (ps)                  43.7/79.3 29.8/58.1 26.0/37.2 37.8/63.3
Core skew over every sink, SS (ps)    97.3      74.8      53.2      81.6
Delay cells on the West inputs        73        141       180       97
Hold cells in all                     1,084     987       1,037     1,117
===================================== ========= ========= ========= =========

A lead that meets the skew puts more than 100 delay cells on the West
inputs, and the one lead with fewer than 100 misses the skew and the limit
of 1,109 hold cells. The lead therefore stays as derived above, and the core
skew at SS stands as a listed miss in ``signoff/pending``.

12.7 Spare cells
----------------

Spare cells for a metal-only ECO stand in small groups on a grid over the
core. Each group holds the kinds that an ECO of this block uses. Release
1.2's patch was 193 OR2, 60 OR3 to OR5, 18 inverters and 7 others
(AO221, MAJ, NOR2, AO32), and a counter or adder change also takes XOR,
AND, NAND and AOI or OAI gates, buffers and a flop. The group is given
below.

================== ===== ===========================================================
Cell               Count Use
================== ===== ===========================================================
SDFHx1             1     a flop, a scan flop as every other but kept off the chains
OR2x2              3     the commonest gate of release 1.2's patch
OR4x1              1     wide OR, also OR3 with an input tied
INVx1              2
BUFx2              1     a repeater for a long ECO net
AND2x2, NAND2x1    1, 1
NOR2x1, XOR2x1     1, 1  adder sums and carries
AOI21x1, OAI21x1   1, 1
TIELOx1            1     holds every input of the group
================== ===== ===========================================================

The 42 groups (630 cells, 1.24 % of the placed cells in run 43) stand on a grid
of 6 columns by 7 rows, at a pitch of 28.3 x 25.3 um, one at the centre of
each grid cell. A grid point that falls on a macro or its halo moves
straight out, in whichever direction is shortest, to 1 um beyond the
halo. The grid is the coarsest of those tried that keeps every point of
the core, the SRAMs included, within 25 um of a group's centre: the centre
of the abutting columns of streams 1 and 2 is 19 to 20 um from the groups
in channels A and B, and the rows of groups are 25.3 um apart along them.
A 6 by 6 grid left a point under those columns 25.0 um from every group
(run 41).

Every input of a group is tied low by its own tie cell, the flop's clock
pin aside, which hangs on the core tree so that an ECO flop finds its clock
built. The gates and tie cells are kept from repair (dont_touch), and the
flop is left free, since the tree builder must move its clock pin to a
leaf. The spare flops stay off the scan chains with SI and SE tied low, and
the shift constraints leave them out of the scan cells whose D inputs they
cut. The groups are created after global placement, legalized with the
logic, and then held where they landed. ``make targets`` counts them apart
from the function's cells and checks their reach, and the floorplan check
checks that their flops stay off the chains.

12.8 Routing and repair
-----------------------

Setup, slew and capacitance are repaired after the tree and again after
global routing, and hold with a margin of 15 ps at both corners, for which
the kit's delay cells are freed. The final layout holds at most 1,109 hold
cells, as many as release 1.1, and at most 100 on the West inputs, which
make targets counts by the class of path that each one pads.
Global
routing must end with no gcell edge over its capacity. After detailed
routing the block is extracted, and an ECO stage first takes out the hold
cells that the extraction shows to be spare, each one whose worst hold path
keeps 12 ps without it. It reroutes and extracts again, and then repairs
what remains at both corners, with a hold margin of 8 ps. Each of its edits
legalizes only new and resized cells and reroutes only the nets that they
touch.

12.9 Functional ECO of release 1.2
----------------------------------

Release 1.2 keeps the layout of release 1.1 and adds the logic of its
change as a functional ECO: no start cell may be moved, removed or
resized, at most 400 cells may be added, and the outline, pins, pin order
and clock trees stay as they are. Every target of this section holds on the
ECO layout too. The ECO plan gives the method and its checks.
