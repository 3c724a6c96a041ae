..
   ----------------------------------------------------------------------------
   design_review.rst
   Design review findings and their coverage
   ----------------------------------------------------------------------------

=============
Design review
=============

1. Plan review
==============

The plan was reviewed against the requirements before any design work, by
reviewers with no part in it, on ordinary operation, on limits, errors and mode
changes, and on budgets. Each finding below was fixed in the plan unless a
reason is given. The last column names the test or run that covers it and
whether that has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - An SDP of stream 0 matching while the framer assembles word 5 waits
       11 words for its next slot, so a flat 8-cycle bound cannot hold.
     - serious
     - The bound counts from the later of the match and the opening of the
       stream's next slot, and the framer writes only when the crossing buffer
       has room.
     - Latency assertion in the framer, active in every bench run (not yet run)
   * - O2
     - Reading 64 bits every link cycle leaves no room for the 4-bit headers,
       and a workload sized to 40 Gb/s overfills the rings.
     - serious
     - Scrambler, sync headers and 132:128 gearbox with reads on 32 of 33
       cycles. Payload capacity is 38.18 Gb/s.
     - Bench lane checker in every run (not yet run)
   * - O3
     - Three SDPs due on one line granted in consecutive cycles overwrite a
       single hand-off register and one is lost.
     - moderate
     - Grant qualified by a registered room flag of a two-entry fire FIFO.
     - Bench run ``sdp`` and the pipeline model (not yet run)
   * - O4
     - One bank select for four streams makes a write of stream 0 meet a read
       of stream 1 on one single-port macro.
     - moderate
     - A bank select bit per stream, 64 descriptors per stream per bank,
       reads first, writes buffered.
     - Bench run ``descriptors`` (not yet run)
   * - L1
     - ``apb_rst_n`` alone returns the request toggle to 0 and the core loads
       default settings; ``core_rst_n`` alone raises a false ``irq``.
     - serious
     - Both ends' reset states cross with every handshake, receivers ignore a
       sender in reset and realign on release, snapshot re-sent on release.
     - Bench run ``resets`` (not yet run)
   * - L2
     - A controller gate with ``scan_en`` as test enable passes one or two
       extra 850 MHz pulses when ``scan_en`` rises after capture.
     - serious
     - The controller's own gate has its test enable tied low and is held
       open in ``func`` by ``scan_mode``.
     - Capture simulation of the controllers and bench run ``capture``
       (not yet run)
   * - L3
     - ``scan_out`` driven by a core flop cannot meet 4.5 ns against a
       1.176 ns clock, and the pulse-count pins feed core flops.
     - serious
     - Chain heads and tails gated by ``scan_en``, pulse counts registered on
       the pclk tree.
     - Early sign-off in CI in all three modes (not yet run)
   * - L4
     - A registered ``ing_ready`` accepts a beat after ``core_rst_n`` falls.
     - moderate
     - Replaced by the second review's case 6 below: ``ing_ready`` falls at
       the edge at which the ingress enters reset.
     - Bench assertion in every reset run (not yet run)
   * - L5
     - An SDP for line 1084 arriving in line 1085 waits a whole frame under an
       exact-match rule.
     - moderate
     - Due when the deadline is at or before the line counter, with the
       frame rule of case 4 below.
     - Bench run ``sdp`` and the message model (not yet run)
   * - B1
     - A throughput goal of 108.5 Gb/s passes a design that refuses one beat
       in 320.
     - serious
     - Goal 108.8 Gb/s in the limits. Cell count kept as a ceiling. Skew
       measured by the project's own script.
     - Bench figure ``ingress_gbps`` (not yet run)
   * - B2
     - Case analysis on ports does not pass the switches' select flops, so
       ``scan_clk`` reaches core registers in ``capture``.
     - serious
     - Each mode's constraints set case analysis on the switches' select
       pins.
     - Sign-off timing in ``capture`` and the capture simulation (not yet run)
   * - B3
     - 32 entries, no hold buffers and a scheduler region too small north of
       the bank.
     - moderate
     - Size on the projected placed count, plan the macros' clock pins early,
       size the region from the chosen entries.
     - First synthesis and placement records in the run table (not yet run)
   * - B4
     - The scheduler loop used 96 % of the cycle.
     - moderate
     - Line counter copies in the scheduler, due flags a cycle ahead, payload
       copied a cycle after the grant.
     - Placed timing of the loop at SS in the first run record (not yet run)
   * - B5
     - A block at 375 ps insertion passes the insertion script but misses the
       router's side by 25 ps.
     - moderate
     - West ports constrained at -25 ps min and 495 ps max.
     - The constraints, and the insertion script at SS and FF (not yet run)

2. Second review of the plan
============================

A second reading of the plan and the requirements gave the cases below. Each
was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Bursts of 200 beats to each stream in turn block framer reads under a
       write-first rule, and the crossing buffer runs dry during active video.
     - serious
     - Below 32 words in the crossing buffer the framer's read wins and the
       ingress write is held through ``ing_ready``.
     - Bench run ``contention`` (not yet run)
   * - R2
     - A switch's scan-leg select flop at 1 after power-up is never cleared
       without ``scan_clk``, and in capture the leg closes only on a further
       ``scan_clk`` edge that overwrites the loaded pattern.
     - serious
     - Scan leg enabled through a latch transparent while ``scan_clk`` is
       low and forced off by ``scan_mode`` at 0. ``scan_clk`` is parked low
       in ``func`` and during handovers.
     - Capture simulation of the controllers (not yet run)
   * - R3
     - A full deadline queue holding ``ing_ready`` low starves every stream
       and can hang the adapter.
     - serious
     - An SDP meeting a full queue and any packet for an inactive stream are
       accepted, discarded, counted and reported.
     - Bench run ``discards`` (not yet run)
   * - R4
     - With one parity bit an SDP that misses the end of its frame fires two
       frames late.
     - serious
     - 2-bit frame number; the previous frame and the one before fire at
       once.
     - Message model and bench run ``sdp`` (not yet run)
   * - R5
     - A request toggle cleared by ``apb_rst_n`` can cross one core edge
       ahead of the reset state and look like a new request.
     - serious
     - A sender keeps its toggle and held words until its reset state has
       crossed, and clears them only then. Minimum reset length 60 ns.
     - Bench run ``resets``, reset swept over a transfer (not yet run)
   * - R6
     - ``ing_ready`` falling asynchronously with ``core_rst_n`` can upset the
       router's flops.
     - serious
     - Reset assertion synchronized, ``ing_ready`` driven from registers and
       falling at the edge at which the ingress enters reset.
     - Bench assertion in every reset run, and ``ing_ready`` timed as an
       output (not yet run)

3. Review of the changed plan
=============================

The plan changed after the second review, and the specification that records
those changes was reviewed again against the requirements alone. Each fault
was shown by a worked case. All were fixed in the specification before the
affected RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - An SDP of a stream that loses its slots sits at the head of the fire
       FIFO for good, grants stop for every stream, and an SDP of stream 1 at
       the head delays stream 0's SDP by about 56 cycles.
     - serious
     - The framer takes the oldest SDP of the slot's stream from either FIFO
       entry. Entries and FIFO SDPs of inactive streams are discarded and
       counted.
     - Framer latency assertion and bench run ``sdp`` (not yet run)
   * - C2
     - Line and frame positions start at 0 when the core leaves reset while
       the source is at frame 3, line 500, so SDPs fire 300 lines early and
       descriptor banks swap at the wrong time.
     - serious
     - Main-link headers carry a frame-start flag and frame number. The
       marked word aligns the position when it is sent.
     - Bench runs ``sdp`` and ``descriptors`` (not yet run)
   * - C3
     - ``apb_rst_n`` during a status transfer leaves the core waiting for an
       acknowledge that never comes, so status freezes and ``irq`` is lost.
     - serious
     - A sender that sees its receiver leave reset drops the outstanding
       transfer and sends again, keeping unsent event flags.
     - Bench run ``resets`` (not yet run)
   * - C4
     - Four back-to-back bursts of 100 beats block the framer for 404
       cycles, the level rule then holds ingress and the 108.8 Gb/s figure is
       missed.
     - moderate
     - The workload's bursts are bounded so that the framer is never blocked
       for 270 cycles in a row. The bound is stated in the specification.
     - Bench run ``workload`` (not yet run)
   * - C5
     - With ``lnk_clk`` stopped the link never acknowledges a snapshot and
       every later request, for the core too, waits for ever.
     - moderate
     - Core and link snapshots have their own busy bit and remembered
       request.
     - Register-file smoke test (not yet run at top level)
   * - C6
     - The crossing-buffer pointers jump at reset and a torn Gray value can
       look like four words while the core is in reset.
     - moderate
     - Each side keeps its pointer for three cycles after entering reset so
       the reset state crosses first, and holds it at 0 while it sees the
       other side in reset.
     - Link unit test with skewed synchronizers; bench run ``resets``
       (not yet run)
   * - C7
     - Scan flops in the clock controllers would switch the trees during
       shift.
     - moderate
     - Controller flops, the pclk switch and the pulse-count registers are
       not scanned.
     - Chain check in CI and the scan shift simulation (not yet run)
   * - C8
     - A late SDP reads the front bank after the swap and gets the next
       frame's descriptor.
     - moderate
     - The bank is chosen by the frame number of the SDP and of the
       descriptor, bit 0.
     - Bench run ``descriptors`` (not yet run)
