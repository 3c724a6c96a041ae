..
   ----------------------------------------------------------------------------
   interface.rst
   Ports, packet formats, lanes and registers
   ----------------------------------------------------------------------------

======================
Gubbion-DPOA interface
======================

This document gives what is seen at the adapter's ports and registers. The
internal design is in the Gubbion-DPOA specification.

1. Ports
========

The ports are listed below by edge. Every port is a scalar or a packed
vector, and the budgets are those of the specification's limits.

==================== ===== ====== ========= ====================================
Port                 Dir   Width  Clock     Function
==================== ===== ====== ========= ====================================
core_clk             in    1      core_clk  850 MHz core clock (west)
core_rst_n           in    1      async     core domain reset, active low
ing_valid            in    1      core_clk  ingress beat valid
ing_ready            out   1      core_clk  ingress beat accepted
ing_sop              in    1      core_clk  first beat of a packet
ing_eop              in    1      core_clk  last beat of a packet
ing_data             in    128    core_clk  ingress beat
ing_tsync            in    48     core_clk  router time-sync count
lnk_clk              in    1      lnk_clk   625 MHz link clock (east)
lnk_rst_n            in    1      async     link domain reset, active low
phy_lane0 to 3       out   16     lnk_clk   PHY lanes, bit 0 sent first
pclk                 in    1      pclk      100 MHz APB clock (north)
apb_rst_n            in    1      async     pclk domain reset, active low
apb_sel, apb_enable  in    1      pclk      APB4 select and enable
apb_write            in    1      pclk      APB4 write
apb_addr             in    12     pclk      byte address
apb_wdata            in    32     pclk      write data
apb_strb             in    4      pclk      byte strobes
apb_prot             in    3      pclk      not used
apb_ready            out   1      pclk      always 1 out of reset
apb_rdata            out   32     pclk      read data
apb_slverr           out   1      pclk      unmapped address
irq                  out   1      pclk      interrupt, active high
scan_clk             in    1      scan_clk  100 MHz test clock
scan_mode            in    1      static    test modes
scan_en              in    1      scan_clk  shift enable
scan_in              in    16     scan_clk  chain heads
scan_out             out   16     scan_clk  chain tails, 0 outside shift
scan_core_pulses     in    2      pclk      core capture pulse count
scan_lnk_pulses      in    2      pclk      link capture pulse count
==================== ===== ====== ========= ====================================

2. Ingress
==========

2.1 Bus
-------

The ingress bus is valid/ready. A beat is transferred at a ``core_clk`` edge at
which ``ing_valid`` and ``ing_ready`` are both 1. ``ing_sop`` marks the first
beat of a packet and ``ing_eop`` its last. ``ing_tsync`` is the router's 48-bit
time-sync count, sampled with every beat. ``ing_ready`` is registered and sits
in front of a two-entry skid buffer, so the router may present one beat per
cycle and the adapter takes one beat per cycle unless a ring write is held
(specification, section 4.2).

2.2 Packet formats
------------------

Every packet starts with a header beat. Its common fields are listed below.

========== ======================================================================
Bits       Field
========== ======================================================================
127:124    Type: 1 main-link data, 2 SDP, 3 clock-sync, 4 descriptor
123:122    Stream (0 to 3)
========== ======================================================================

The fields of each type are listed below. Bits that are not listed are
reserved and ignored.

============ ============= ====================================================
Type         Length        Fields
============ ============= ====================================================
Main-link    1 header and  Header: 121 frame start, 120:119 frame number.
             1 or more     Each following beat is one 128-bit stream word,
             data beats    written to the stream's ring in order. With frame
                           start set, the first word is the first word of
                           line 0 of the given frame.
SDP          exactly 4     Header: 121:120 frame number, 119:104 deadline line,
                           103:100 kind, 99:94 descriptor index. Beat 1 holds
                           payload bits 127:0, beat 2 bits 255:128, beat 3
                           bits 31:0 hold payload bits 287:256.
Clock-sync   exactly 1     Header: 119:72 source timestamp. The ``ing_tsync``
                           value of the header beat is the arrival time.
Descriptor   exactly 1     Header: 121:120 frame number, 99:94 descriptor
                           index, 31:0 descriptor.
============ ============= ====================================================

2.3 Steering and discards
-------------------------

A stream is active when ``CTRL.ENABLE`` and its ``CTRL.STREAM_ENABLE`` bit are 1
and the active slot table assigns it at least one slot. Packets are handled as
follows. No case holds ``ing_ready`` low.

* A packet of an unknown type, a main-link header without a data beat, an
  SDP, clock-sync or descriptor packet of the wrong length, or a beat outside
  a packet, is discarded whole and counted in ``BAD_PACKET_COUNT``. A
  main-link packet cut short by a new ``ing_sop`` keeps the words already
  written and is counted the same way.
* Any packet for an inactive stream is discarded whole and counted in
  ``DISCARD_COUNT``.
* A main-link word that meets a full ring is discarded and counted in the
  overflow half of the stream's ``STREAM_COUNTS``.
* An SDP that meets a full deadline queue is discarded and counted in
  ``SDP_DROP_COUNT``.

A packet's stream is judged active or inactive at its header beat, where a
discarded packet is counted. A packet of a known type for an inactive stream
is counted in ``DISCARD_COUNT`` only, whatever its length.

The scheduler also counts in ``SDP_DROP_COUNT`` a descriptor packet that meets
a full write buffer, each SDP that it drops because its stream has become
inactive, whether it waits in the queue or in its stream's fire slot, and
each SDP that the framer cuts after its first word because its stream is
inactive in the next MTP, whose other words are never sent (specification,
sections 6.2, 6.4 and 7.2). An SDP under way at a link reset is lost with
the words in flight and is not counted. Each count
is a 16-bit counter in the core domain that stops at 0xFFFF (section 4.2), and
each discard raises its interrupt event (section 4.3).

3. PHY lanes
============

3.1 Blocks and lanes
--------------------

Each lane carries a stream of 132-bit blocks, sent least significant bit first
at 16 bits per ``lnk_clk`` cycle (bit 0 of ``phy_laneN`` is the earliest). A
block is a 4-bit sync header followed by 128 payload bits. Four blocks take 33
cycles, so the link reads the crossing buffer on 32 of every 33 cycles.

======== =============== =================================================
Block    Header, in      Payload before scrambling
         time order
======== =============== =================================================
Data     0, 0, 1, 1      four crossing-buffer words, striped as below
Idle     1, 1, 0, 0      zeros
======== =============== =================================================

A data block on all four lanes carries four consecutive crossing-buffer words
w0 to w3, as eight 64-bit reads r0 to r7 (``r(2j) = wj[63:0]`` and
``r(2j+1) = wj[127:64]``). Payload bits ``16m+15:16m`` of lane i are bits
``16i+15:16i`` of read m. The link sends a data block when its level is at
least 4 words at the time the block's header is due, and an idle block
otherwise. It also sends idle blocks while it sees a reset exchange of the
crossing buffer in progress (specification, section 8.1). After a core or
link reset these idle blocks go on until the exchange has ended, which can be
after the release.

3.2 Scrambler
-------------

Each lane has its own additive scrambler on the payload bits of every block,
data and idle alike. Header bits do not advance it. Its 23-bit state s
produces ``o = s[22]`` for each payload bit, which is XORed into the bit, and
then steps to ``{s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}``. The state is set
at the end of a link reset to ``0x7FFFFF`` on lane 0, ``0x7FFFFE`` on lane 1,
``0x7FFFFD`` on lane 2 and ``0x7FFFFC`` on lane 3. With
``CTRL.SCRAMBLE_ENABLE`` at 0 the state still steps but ``o`` is not applied.
A new ``SCRAMBLE_ENABLE`` applies from the next 16-bit payload chunk after the
link takes the snapshot, which can fall inside a block.

3.3 Start and underflow
-----------------------

After a link reset the first cycle carries bits 15:0 of the first block of a
new 33-cycle group. ``LINK_IDLE_COUNT`` counts idle blocks in 16 bits and
stops at 0xFFFF (section 4.2). An idle block sent after a data block is an
underflow and raises the link underflow event. An idle block that starts while
the link sees a reset exchange of the crossing buffer in progress raises no
underflow event, also where the reset that started the exchange has already
ended.

4. Register file
================

4.1 APB
-------

The register file is an APB4 completer with zero wait states. ``apb_ready`` is
1 whenever the pclk domain is out of reset. A transfer whose access phase
meets a pclk reset completes in the first cycle after the release.
``apb_addr`` is a byte address, and bits 1:0 are ignored. Write strobes select
bytes. ``apb_prot`` is not used. An access to an unmapped address completes
with ``apb_slverr`` at 1, reads 0 and writes nothing. Writes to read-only
registers are ignored without an error.

4.2 Register map
----------------

The registers are listed below. Bits outside the listed fields read 0 and
ignore writes. Stream registers repeat for s = 0 to 3 at
``0x100 + 0x40 * s``.

======== ====================== ==== ========= ================================
Offset   Name                   Type Reset     Fields
======== ====================== ==== ========= ================================
0x000    ID                     RO   44504F41  ASCII "DPOA"
0x004    VERSION                RO   00020020  31:16 version 2,
                                               15:8 revision 0, 7:0 queue size
0x008    CTRL                   RW   0         0 ENABLE, 1 SCRAMBLE_ENABLE,
                                               7:4 STREAM_ENABLE
0x00C    SNAPSHOT               RW   0         write 1 to bit 0 to request;
                                               bit 0 reads 1 while a request
                                               waits to be sent; 8 core busy,
                                               9 link busy (RO)
0x010    IRQ_STATUS             W1C  0         see section 4.3
0x014    IRQ_ENABLE             RW   0         same bits as IRQ_STATUS
0x018    LOOP                   RW   0         4:0 KP, 12:8 KI, 20:16 JITTER
0x01C    FILL_BASE              RW   0         7:0
0x020    STATUS                 RO   -         0 core reset exchange, 1 link
                                               reset exchange (section 4.4)
0x040    BAD_PACKET_COUNT       RO   0         15:0, saturating
0x044    SDP_DROP_COUNT         RO   0         15:0, saturating
0x048    DISCARD_COUNT          RO   0         15:0, saturating
0x04C    LINK_IDLE_COUNT        RO   0         15:0, saturating
0x100+   MVID_NOMINAL           RW   0         23:0
0x104+   NVID                   RW   0         23:0
0x108+   LATENCY                RW   0         31:0
0x10C+   WORDS_PER_LINE         RW   0         15:0
0x110+   LINES_PER_FRAME        RW   0         15:0
0x120+   MVID                   RO   0         23:0
0x124+   FILL                   RO   0         8:0 level, the words in the
                                               ring; a running stream also
                                               holds up to two words read
                                               ahead of its slots, which the
                                               level leaves out; 23:16 target
0x128+   POSITION               RO   0         15:0 line, 17:16 frame
0x12C+   STREAM_COUNTS          RO   0         15:0 overflow, 31:16 underrun,
                                               both saturating
0x200    SLOT_TABLE0 to 7       RW   0         at 0x200 + 4k, slot 8k+i in
                                               bits 4i+3:4i
======== ====================== ==== ========= ================================

The read-only status values are copies taken in the core and link domains and
carried to pclk by the status handshake (section 4.4). They are at most a few
microseconds old, and all fields of one domain are taken in the same cycle.

There are twelve event counters: ``BAD_PACKET_COUNT``, ``SDP_DROP_COUNT``,
``DISCARD_COUNT``, ``LINK_IDLE_COUNT`` and the overflow and underrun halves of
the four ``STREAM_COUNTS``. Each stops at 0xFFFF, and an increment that would
pass 0xFFFF leaves it at 0xFFFF. ``BAD_PACKET_COUNT`` steps by 2 in one cycle
when the header beat that cuts a packet short is itself bad, so from 0xFFFE it
lands on 0xFFFF. ``SDP_DROP_COUNT`` adds every drop of a cycle at once: a
full deadline queue or a full descriptor write buffer (never both, since SDPs
and descriptors arrive on different beats), up to 32 entries and four fire
slots of streams that have become inactive, and up to four cut SDPs, so it
steps by up to 41, and it stops at 0xFFFF in the same way. An event sets its
``IRQ_STATUS`` bit whether or not its counter has stopped. The counters are read-only and no
write clears them. A core reset clears the eleven counters of the core domain,
and a link reset clears ``LINK_IDLE_COUNT``.

4.3 Interrupts
--------------

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered in the pclk domain.

===== ===================== ====================================================
Bit   Event                 Set when
===== ===================== ====================================================
0     BAD_PACKET            a bad or cut packet is found (section 2.3)
1     SDP_DROPPED           an SDP or descriptor packet is dropped (section 2.3)
2     DISCARD               a packet for an inactive stream is discarded
3     OVERFLOW              a main-link word meets a full ring
4     UNDERRUN              a running stream finds its ring empty
5     LINK_UNDERFLOW        the link sends an idle block after data
6     SNAPSHOT_DONE         both domains have taken a requested snapshot
===== ===================== ====================================================

Events of the core and link domains are collected in sticky flags in their
domain and carried with the status words, so an event is reported once and
is lost only to a reset. A reset of the core or link domain clears the flags
of that domain that were not yet sent. A pclk reset clears ``IRQ_STATUS``,
and with it every event that pclk had taken before the reset. An event whose
transfer was in flight at a pclk reset is sent again. A W1C write that meets
a new event of the same bit in the same cycle leaves the bit set.

4.4 Snapshots and status
------------------------

The settings take effect only through a snapshot. Writing 1 to
``SNAPSHOT`` bit 0 copies the settings into held snapshot words and toggles a
request toward the core and link domains. Each domain synchronizes the toggle,
loads the held words and toggles its acknowledge back. APB writes during a
snapshot change the settings registers only and never the held words. A
request while a snapshot is busy is remembered and sent, with the settings of
that moment, when the current one completes. Once the reset exchange of the
core or link domain has ended after a reset of that domain, the register file
sends it the last snapshot again without software action, and without raising
SNAPSHOT_DONE.

The core and link domains each return status continuously. A domain copies
its status and event flags into held words only as it toggles a status
request, and clears the sent event flags when the pclk domain acknowledges.
pclk takes every status request within 4 ``pclk`` cycles of its toggle,
unless a reset drops the transfer first.

Each of the two domains and pclk tell each other of their resets through a
reset exchange (specification, section 2.4). ``STATUS`` bit 0 (core) or 1
(link) is 1 while pclk sees that domain's reset exchange in progress. It is
set from up to 3 ``pclk`` cycles after the domain's reset state rises, which
for a short reset, or one that comes while the previous exchange is ending,
can be after the reset itself has ended. It clears up to 3 ``pclk`` cycles
after the exchange ends, and it stays set for as long as the domain's clock
is stopped in the middle of an exchange.

A reset of one end of a pair has the outcomes below at the other end.

======================= =======================================================
Reset                   Outcome at the other end
======================= =======================================================
core or link domain     pclk drops a snapshot in flight to that domain, and
                        sends the last snapshot again, with the held words
                        unchanged and without SNAPSHOT_DONE, once the exchange
                        has ended. The first status word after the reset is
                        captured within 15 ``pclk`` cycles, and the snapshot
                        is loaded within 12 (specification, section 2.4).
pclk                    Each domain drops a status transfer in flight and keeps
                        its event flags for the next one. Its last snapshot
                        stays in force. The first status word is captured
                        within 14 ``pclk`` cycles (specification, section
                        2.4).
======================= =======================================================

These outcomes hold for a reset of any length, and also where the other end's
clock is stopped across the reset: the exchange then ends once that clock runs.
A pclk reset clears both busy bits and sets no ``STATUS`` bit. If a fast
domain's clock is stopped, a pclk reset leaves that domain's exchange in
progress for as long as the clock is stopped, so a snapshot requested
meanwhile sets its busy bit, which stays set until the clock runs, and
SNAPSHOT_DONE is not raised meanwhile.

The core and link snapshots are handled apart, each with its own busy bit and
remembered request. A domain whose clock is stopped never acknowledges, so
its busy bit stays set from a request until the clock runs or a pclk reset
clears it, but the other domain is still configured.

4.5 Releases
------------

This document describes release 2.0. The releases differ at the ports and
registers only in the ``VERSION`` register, the event counters and the
meaning of ``STATUS`` bits 0 and 1, as listed below.

======= ============ ============== ================ ============================
Release VERSION      Bits 15:8      Event counters   STATUS bits 0 and 1
======= ============ ============== ================ ============================
1.0     0x00010020   revision 0     wrap at 0xFFFF   domain seen in reset
1.1     0x00010020   revision 0     wrap at 0xFFFF   domain seen in reset
1.2     0x00010120   revision 1     stop at 0xFFFF   domain seen in reset
2.0     0x00020020   revision 0     stop at 0xFFFF   reset exchange in progress
======= ============ ============== ================ ============================

In releases 1.0 and 1.1 each counter keeps the low 16 bits of its sum, so a
step of 2 from 0xFFFF reads 0x0001. Software that must serve every release
tells them apart by ``VERSION`` bits 31:8.

5. Order at shared resources
============================

Where requests meet on one resource, the outcome is as follows.

====================================================== ==================================
Case                                                   Outcome
====================================================== ==================================
Ingress write and framer read, same stream             write first, unless fewer than 32
                                                       words in the crossing buffer
SDPs due in the same cycle                             lowest entry index whose stream's
                                                       fire slot has room first, one a
                                                       cycle, each exactly once
Descriptor read and write, same macro                  read first, write buffered
SDP written the cycle after a grant                    lowest free entry other than the
                                                       granted one
APB write during a snapshot                            a snapshot in flight carries the
                                                       values of its request time; a
                                                       remembered request carries those
                                                       of the moment it is sent
Clock-sync packet in the rate loop and a snapshot load the packet is discarded and not
                                                       counted
W1C write and new event on one bit                     bit stays set
Reset during a crossing transfer                       specification, sections 2.4
                                                       and 8.1
====================================================== ==================================

6. Resets at the ports
======================

The outcome of each reset alone, and the minimum reset length of 60 ns, are
given in the specification, sections 2.4 and 2.5. ``ing_ready`` and
``apb_ready`` are low in every cycle in which the domain behind them is in
reset. ``ing_ready`` rises at the edge at which the core domain leaves reset.
The lanes are driven from output registers one stage behind the link logic,
so they follow the link domain's reset state one edge later: they carry zeros
from the first edge after the link domain enters reset, and the first bits of
the first block appear at the first edge after it leaves reset. After a core
reset, from the end of the block under way, and after the release of a link
reset, the lanes carry idle blocks until the crossing buffer's reset exchange
has ended (section 3.1).

7. Test modes at the ports
==========================

The modes are set by ``scan_mode`` and ``scan_en`` as the specification,
section 2.3, lists. Every output is driven from a register, and in the
netlist every such register is a stage of a scan chain. The outputs show the
following in each test mode.

========================= ====================== ================================
Outputs                   Shift                  Capture
========================= ====================== ================================
ing_ready                 scan data              changes only on core pulses
phy_lane0 to 3            scan data              changes only on link pulses
apb_ready, apb_rdata      scan data              changes only at ``scan_clk`` edges
apb_slverr, irq           scan data              changes only at ``scan_clk`` edges
scan_out                  tail of each chain     0
========================= ====================== ================================

Scan data may change at every ``scan_clk`` edge and has no functional
meaning. After the last shift edge the state of every domain is what the
chains left, so a capture is judged only on a state that was set after that
edge, either on functional clocks or by a reset in capture.

The reset pins act through the synchronizer bypass in both test modes, but in
shift the scan flops load their chain and no reset takes effect. In capture
with ``scan_en`` low, a domain whose reset pin is low is reset at every edge
of its tree. For the core and link domains these are the capture pulses, and
for the pclk domain the ``scan_clk`` edges. The pulse counts are loaded from
``scan_core_pulses`` and ``scan_lnk_pulses`` at every edge of the pclk tree,
in shift and in capture, and are 0 while ``apb_rst_n`` is low. A controller is
armed while ``scan_en`` is high, also with ``scan_clk`` parked, so a capture
may follow a state that no shift edge has changed.

The scan chains also load the registers of the reset exchanges, those
between pclk and the core and link domains and those of the crossing buffer,
and the crossing buffer's pointers. After a shift every domain must therefore
be reset in ``func``, with its clock running, before software uses a snapshot
or reads status and before the lanes are expected to carry data. A pass
through the test modes with no shift edge needs no reset afterwards, also
where a domain was reset through the bypass in capture. A shift followed by a
reset of one domain alone is outside this rule (specification, section 10).
