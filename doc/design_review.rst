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
     - Latency assertion in the framer, active in every bench run: held in all 11 runs
   * - O2
     - Reading 64 bits every link cycle leaves no room for the 4-bit headers,
       and a workload sized to 40 Gb/s overfills the rings.
     - serious
     - Scrambler, sync headers and 132:128 gearbox with reads on 32 of 33
       cycles. Payload capacity is 38.18 Gb/s.
     - Bench lane checker in every run: passes, 108.84 Gb/s in the workload
   * - O3
     - Three SDPs due on one line granted in consecutive cycles overwrite a
       single hand-off register and one is lost.
     - moderate
     - Grant qualified by a registered room flag of a two-entry fire FIFO.
     - Bench run ``sdp`` and the pipeline model: both pass
   * - O4
     - One bank select for four streams makes a write of stream 0 meet a read
       of stream 1 on one single-port macro.
     - moderate
     - A bank select bit per stream, 64 descriptors per stream per bank,
       reads first, writes buffered.
     - Bench run ``descriptors``: passes
   * - L1
     - ``apb_rst_n`` alone returns the request toggle to 0 and the core loads
       default settings; ``core_rst_n`` alone raises a false ``irq``.
     - serious
     - Both ends' reset states cross with every handshake, receivers ignore a
       sender in reset and realign on release, snapshot re-sent on release.
     - Bench runs ``resets`` and ``reset_sweep``: pass
   * - L2
     - A controller gate with ``scan_en`` as test enable passes one or two
       extra 850 MHz pulses when ``scan_en`` rises after capture.
     - serious
     - The controller's own gate has its test enable tied low and is held
       open in ``func`` by ``scan_mode``.
     - Clocking testbench (caught the planted fault), netlist capture
       simulation and bench run ``capture``: pass
   * - L3
     - ``scan_out`` driven by a core flop cannot meet 4.5 ns against a
       1.176 ns clock, and the pulse-count pins feed core flops.
     - serious
     - Chain heads and tails gated by ``scan_en``, pulse counts registered on
       the pclk tree.
     - Early sign-off in CI and the whole sign-off run, all three modes: ``sdc``, ``constrained`` and ``slack`` pass
   * - L4
     - A registered ``ing_ready`` accepts a beat after ``core_rst_n`` falls.
     - moderate
     - Replaced by the second review's case 6 below: ``ing_ready`` falls at
       the edge at which the ingress enters reset.
     - Bench assertion in every run: holds
   * - L5
     - An SDP for line 1084 arriving in line 1085 waits a whole frame under an
       exact-match rule.
     - moderate
     - Due when the deadline is at or before the line counter, with the
       frame rule of case 4 below.
     - Bench run ``sdp`` and the message model: pass
   * - B1
     - A throughput goal of 108.5 Gb/s passes a design that refuses one beat
       in 320.
     - serious
     - Goal 108.8 Gb/s in the limits. Cell count kept as a ceiling. Skew
       measured by the project's own script.
     - Goal ``bench_ingress_gbps`` 108.84 passes; skew script 40.2 ps
   * - B2
     - Case analysis on ports does not pass the switches' select flops, so
       ``scan_clk`` reaches core registers in ``capture``.
     - serious
     - Each mode's constraints set case analysis on the switches' select
       pins.
     - Sign-off slack in ``capture`` and the netlist capture simulation: pass
   * - B3
     - 32 entries, no hold buffers and a scheduler region too small north of
       the bank.
     - moderate
     - Size on the projected placed count, plan the macros' clock pins early,
       size the region from the chosen entries.
     - Runs 2 to 4 and 6 to 11; 3,298 hold cells in run 13, over the plan's 1,500, and 1,109 in run 27 (section 5)
   * - B4
     - The scheduler loop used 96 % of the cycle.
     - moderate
     - Line counter copies in the scheduler, due flags a cycle ahead, payload
       copied a cycle after the grant.
     - Synthesis estimate of the loop +550 ps; the loop was not among the worst placed paths, whose slack is not extracted per loop
   * - B5
     - A block at 375 ps insertion passes the insertion script but misses the
       router's side by 25 ps.
     - moderate
     - West ports constrained at -25 ps min and 495 ps max.
     - The constraints and the insertion script: 360.5 ps at SS, 229.3 ps at FF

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
     - Bench run ``contention``: passes
   * - R2
     - A switch's scan-leg select flop at 1 after power-up is never cleared
       without ``scan_clk``, and in capture the leg closes only on a further
       ``scan_clk`` edge that overwrites the loaded pattern.
     - serious
     - Scan leg enabled through a latch transparent while ``scan_clk`` is
       low and forced off by ``scan_mode`` at 0. ``scan_clk`` is parked low
       in ``func`` and during handovers.
     - Clocking testbench from random power-up state: passes, and caught the planted select-flop fault
   * - R3
     - A full deadline queue holding ``ing_ready`` low starves every stream
       and can hang the adapter.
     - serious
     - An SDP meeting a full queue and any packet for an inactive stream are
       accepted, discarded, counted and reported.
     - Bench run ``discards``: passes
   * - R4
     - With one parity bit an SDP that misses the end of its frame fires two
       frames late.
     - serious
     - 2-bit frame number; the previous frame and the one before fire at
       once.
     - Message model (one-bit rule seen to fail) and bench run ``sdp``: pass
   * - R5
     - A request toggle cleared by ``apb_rst_n`` can cross one core edge
       ahead of the reset state and look like a new request.
     - serious
     - A sender keeps its toggle and held words until its reset state has
       crossed, and clears them only then. Minimum reset length 60 ns.
     - Register-file unit test and bench run ``reset_sweep``: pass
   * - R6
     - ``ing_ready`` falling asynchronously with ``core_rst_n`` can upset the
       router's flops.
     - serious
     - Reset assertion synchronized, ``ing_ready`` driven from registers and
       falling at the edge at which the ingress enters reset.
     - Bench assertion in every run, and ``ing_ready`` timed as an output in
       every mode: pass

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
     - Framer latency assertion and bench run ``sdp``: pass
   * - C2
     - Line and frame positions start at 0 when the core leaves reset while
       the source is at frame 3, line 500, so SDPs fire 300 lines early and
       descriptor banks swap at the wrong time.
     - serious
     - Main-link headers carry a frame-start flag and frame number. The
       marked word aligns the position when it is sent.
     - Bench runs ``sdp`` (frame-start alignment) and ``descriptors``: pass
   * - C3
     - ``apb_rst_n`` during a status transfer leaves the core waiting for an
       acknowledge that never comes, so status freezes and ``irq`` is lost.
     - serious
     - A sender that sees its receiver leave reset drops the outstanding
       transfer and sends again, keeping unsent event flags.
     - Bench runs ``resets`` and ``reset_sweep``: pass
   * - C4
     - Four back-to-back bursts of 100 beats block the framer for 404
       cycles, the level rule then holds ingress and the 108.8 Gb/s figure is
       missed.
     - moderate
     - The workload's bursts are bounded so that the framer is never blocked
       for 270 cycles in a row. The bound is stated in the specification.
     - Bench run ``workload``: 108.84 Gb/s
   * - C5
     - With ``lnk_clk`` stopped the link never acknowledges a snapshot and
       every later request, for the core too, waits for ever.
     - moderate
     - Core and link snapshots have their own busy bit and remembered
       request.
     - Register-file unit test with lnk_clk stopped; not run at the top level
   * - C6
     - The crossing-buffer pointers jump at reset and a torn Gray value can
       look like four words while the core is in reset.
     - moderate
     - Each side keeps its pointer for three cycles after entering reset so
       the reset state crosses first, and holds it at 0 while it sees the
       other side in reset.
     - Link unit test with skewed synchronizers; bench run ``resets``: pass
   * - C7
     - Scan flops in the clock controllers would switch the trees during
       shift.
     - moderate
     - Controller flops, the pclk switch and the pulse-count registers are
       not scanned.
     - Chain check in CI and the netlist scan shift and capture simulations: pass
   * - C8
     - A late SDP reads the front bank after the swap and gets the next
       frame's descriptor.
     - moderate
     - The bank is chosen by the frame number of the SDP and of the
       descriptor, bit 0.
     - Bench run ``descriptors``: passes

4. Mutants left by the first runs
=================================

The mutant check of the sign-off command left eight mutants alive after the
first round of tests. They are listed below by their number in the
command's draw. Four are now caught by the bench run named. The other four
change no port in a zero-delay simulation, and the reason is given. With
these tests the check catches 27 of 30 mutants over all modules and 19 of 20
in control logic (mutant run on commit a24ca3e).

.. list-table::
   :header-rows: 1
   :widths: 7 38 55

   * - Mutant
     - Change
     - Test, or why no port shows it
   * - 16
     - The test bypass of the core reset synchronizer is inverted, so the
       core domain takes the raw pin in ``func`` and the synchronized reset
       in the test modes.
     - Bench run ``registers``. The core pin is released in capture mode,
       and the beat taken at the second pulse must be counted in
       ``BAD_PACKET_COUNT``.
   * - 94
     - The link channel of the register file takes an acknowledge edge while
       it sees the link in reset.
     - Bench run ``registers``. A snapshot written as the link enters reset
       must not raise ``SNAPSHOT_DONE`` while the link stays in reset.
   * - 96
     - Slot 0 of a descriptor write buffer loads on every accepted write,
       over a write still waiting in it.
     - Bench run ``descriptors``. Back-to-back descriptor writes meet the
       read of a fired SDP, and each written index is read back by an SDP.
   * - 103
     - The control registers load the bus when no write is under way.
     - Bench run ``registers``. Write patterns left on the pins with
       ``apb_sel`` low must change no register.
   * - 12
     - The core agent toggles its snapshot acknowledge while it is in reset.
     - None. The reset state crosses to pclk ahead of any such toggle, and
       the register file ignores acknowledges while it sees the core in
       reset. Only synchronizers that resolve the two in the other order
       would show it, which a zero-delay simulation cannot do.
   * - 13
     - The first stage of the link agent's status acknowledge synchronizer
       is inverted.
     - None. The agent compares successive samples of a toggle, and an
       inverted copy has the same edges. Only the first two cycles after
       power-up differ, while the link is held in reset.
   * - 14
     - The read clock of the low crossing-buffer macro is inverted, so the
       low half is read at the falling edge of ``lnk_clk``.
     - None. Address and enable hold for the whole cycle, and the entry read
       cannot be written again before the read pointer has passed it, so
       the read half a cycle early returns the same word. It shows only as
       a half-cycle timing path.
   * - 97
     - Bit 1 of the core reset age in the crossing buffer is inverted, so
       the write pointer clears at the second edge of a core reset instead
       of the fourth.
     - None. The reset state still leaves one edge ahead of the pointer,
       and the link passes the pointer through one register more than the
       reset state, so it sees the core in reset first. The margin of three
       edges guards against synchronizers that resolve in different cycles
       (case C6).

5. Review of the hold-cell recovery
===================================

The shift-mode exception on the scan cells' D inputs, the chain order after
the clock tree, the measured SRAM clock leads and the limit of 1,500 hold
cells changed the plan after release 1.0. The changed sections of the
specification and the new constraints were reviewed against the
requirements alone. The table gives each fault with its worked case.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - Registers spread over 44 ps at SS and an SRAM pin that leads their
       mean by 43 ps give 81 ps of skew, over the limit of 80 ps. The plan
       did not say at which corner the lead is set.
     - serious
     - The lead is set at SS, and the skew target counts the SRAM clock
       pins with the registers at every mode and corner after routing.
     - ``make targets``: 69.5 ps at SS in runs 24 and 26
   * - E2
     - Depth-first order ends a subtree on its earliest leaf and starts the
       next on its latest, so a hop between subtrees can be captured 20 ps
       after its launch.
     - moderate
     - None in the order. Sorting all groups of a chain by arrival alone
       (run 20) put 1,072 hold cells in at the tree against 753 for the
       depth-first order, because hops between unrelated subtrees carry the
       derate of a longer unshared clock path. The hops that still need
       cells are counted in their own class.
     - ``make targets``: 284 cells on hops between clock nets in run 26
   * - E3
     - Read per group, "falling-edge flops lead" would put a falling-edge
       flop after a rising one inside a chain, which then shifts one stage
       short.
     - moderate
     - The specification now says that all falling-edge flops of a chain
       lead it as one run; the order step does so.
     - ``make scan-sim`` on the routed netlist: 25 of 25
   * - E4
     - Nothing in the plan kept a synchronizer's first stage from becoming
       a chain's new tail.
     - moderate
     - The order step moves such a flop off the tail, as the stitch does,
       and stops if it cannot. The specification says so.
     - ``make check-chains``: chain tails, none
   * - E5
     - The order after the tree comes after the chain check of continuous
       integration, so the final chains were never checked.
     - moderate
     - ``make check-chains`` checks the chain rules on the routed layout,
       and the scan shift simulation runs on the routed netlist.
     - ``make check-chains`` 8 of 8; ``make scan-sim`` pass
   * - E6
     - An SRAM launching up to 80 ps ahead of its capturing registers could
       need hundreds of hold cells on 704 read-data bits.
     - moderate
     - Measured instead of derived: no hold cell pads a path launched by an
       SRAM.
     - ``make targets``: class "other" holds 0 cells in run 26
   * - E7
     - Checked per sink, an SRAM pin 40 ps ahead of a 350 ps mean sits
       below 325 ps.
     - minor
     - The insertion limit applies to the mean of a domain's sinks, as the
       target script takes it.
     - ``make targets``: 338.1 ps at SS
   * - E8
     - The scan-cell query of the mode constraints matches every scan flop
       of a top that reads them flat, and on a netlist without scan cells
       the shift exception names nothing.
     - minor
     - The integration notes say to scope the query to the block. An empty
       set in shift means that the scan swap failed, and the exception then
       fails the sign-off command's check of names that match nothing.
     - Integration notes, section 1
   * - E9
     - No mode times ``scan_en`` settling at every SE pin before the first
       capture pulse.
     - minor
     - Open until release 1.3, which times both edges of ``scan_en`` at
       every pin it reaches against the tester's rules (section 7).
     - ``make scan-enable-timing`` (run 34)

6. Review of the release 1.2 ECO
================================

The saturating counters and the revision field of release 1.2 are made as a
functional ECO on the routed database of release 1.1. One review worked
concrete cases against the requirements, the specification and interface
document as changed for release 1.2, the ECO plan, the RTL patch and the
patch logic, without the RTL of the block. The cases below were worked and
passed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Worked values
     - Covered by
   * - Counter steps at the limit
     - ``BAD_PACKET_COUNT`` at 0xFFFE and 0xFFFF with steps 0, 1 and 2;
       ``SDP_DROP_COUNT`` from 0xFFFB with steps 0 to 4, and 0xFFFC + 4,
       0xFFFD + 3, 0xFFFE + 2, 0xFFFF + 4; the step-1 counters with the
       enable low at 0xFFFF and 0xFFFE, and behind a clock gate
     - saturation run; ``equiv``
   * - Reset in mid-step
     - reset and an event in one cycle, reset released with an event
       pending, capture with the reset pin low
     - saturation run (resets in mid-traffic); ``equiv``
   * - W1C and an event at saturation
     - the event flops are not gated by the counters, so a write of one and
       an event in the same or a neighbouring cycle set the bit as before
     - saturation run (each of the twelve bits)
   * - ``VERSION``
     - a setup-phase read gives 0x00010120 and the access phase holds it; a
       write and byte strobes leave bit 8 alone; 0x005 to 0x007 match,
       0x804 does not
     - registers run; ``equiv``
   * - Timing of the new paths
     - counter QN to its own D through four cells at least; the core reset
       path in one core_clk period; the APB decode within its budget
     - ``slack`` in every mode

The table below gives each finding with its case and how it was closed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - A ``VERSION`` read presented while the pclk domain is in reset
       (``apb_ready`` low) sets bit 8 through the patch, where the reviewer
       took the read data register to clear in reset.
     - none
     - Not a fault. The read data register has no reset and loads the read
       value whenever ``apb_sel`` is high outside an access phase with
       ``apb_ready`` high, so the released RTL returns the version and queue
       size bits in reset too, and the patched RTL returns bit 8 with them.
       The ECO plan now says so.
     - ``equiv`` and ``rtl`` on the ECO netlist (run 30)
   * - F2
     - ``saturating_add`` is called bare in the ingress and stream buffer,
       whose headers show no package import.
     - none
     - Not a fault. Both modules import the package in their bodies.
     - ``design`` and ``bench`` on the patched copies
   * - F3
     - The patch reads counters at the flops' QN pins and assumes that each
       flop holds its RTL value. A flop mapped with its complement would
       make the patch freeze that counter at 0.
     - weakness
     - Synthesis keeps every register's polarity (release 1.1's script),
       and the equivalence check of the ECO netlist against the patched RTL
       fails on any register whose next state differs. The stitch script
       does not check polarity itself.
     - ``equiv`` on the ECO netlist (run 30)
   * - F4
     - Fill is taken out and put back: if ``frozen`` counted fill, cells
       removed and added would fail.
     - weakness
     - ``frozen`` leaves fill out: a probe that removed three fill cells and
       renamed three others read 0 cells added, removed and moved. Fill is
       taken out before every legalization, the repair's too.
     - ``frozen`` probe; ``frozen`` on the ECO layout
   * - F5
     - A new cell placed at the mean of its neighbours would be pulled to
       the die's corner by neighbours that are not yet placed.
     - weakness
     - The placement takes only placed neighbours, drivers of inputs and
       loads of outputs, and places the rest in later rounds.
     - ``flow/eco_patch.tcl``; ECO picture ``runs/r13_eco_cells.png``
   * - F6
     - Each counter's QN net is also a chain hop. Rerouted with its new
       load, a hop could come back shorter and miss shift hold at FF. The
       plan said that shift is not affected.
     - moderate
     - The plan now names the hops. Sign-off times shift hold on the ECO
       layout, and the scan shift simulation runs on its netlist.
     - ``slack`` hold/shift/FF (run 30); ``make scan-sim`` on the ECO netlist
   * - F7
     - The APB pins, with a minimum input delay of 0, reach
       ``apb_rdata[8]`` through the decode and one OR2, and no mode but the
       flow's was planned for hold.
     - serious
     - Confirmed: run 29 missed hold in capture by 0.7 ps on
       ``apb_enable`` to ``apb_rdata[8]``. Each mode's constraints are now
       read in a session of their own, and delay cells go in front of the
       patched D pins under 8 ps (one in capture).
     - ``slack`` in every mode (run 30)
   * - F8
     - The OR2 adds 25 to 40 ps to each counter's adder path at SS, and
       with start cells held the repair cannot speed the adder up.
     - weakness
     - Setup at SS is checked in every mode by sign-off; the counters were
       not the worst paths of release 1.1. A resize of the adder would need
       an entry under ``except``, which was not needed.
     - ``slack`` setup at SS (run 30)
   * - F9
     - ``dont_touch`` might not stop pin swaps, gate cloning or buffer
       removal on start cells.
     - weakness
     - Setup repair runs with those moves off, and ``frozen`` reads 0 cells
       resized, moved and removed.
     - ``frozen`` (run 30)
   * - F10
     - The domain reset is formed again by a new mux instead of being
       tapped, which adds loads on the reset and test pins and a path from
       the reset pins in capture.
     - weakness
     - Kept. Tapping the buffered reset tree beside each counter needs a
       trace through the released D logic. The new paths are timed in every
       mode, the crossing check passes, and a wrong reset would fail the
       equivalence check.
     - ``crossings`` and ``slack`` (run 30)
   * - F11
     - The plan gave the step of ten counters as a constant 1, named no run
       for the cell count, and called every new path internal to one domain.
     - minor
     - The plan now explains the step of 0 or 1, names the run of each
       figure and lists the port paths.
     - ``doc/eco.rst``
   * - F12
     - The planted fault wraps one counter only; the step of 2, the step of
       4 and the other counters rest on the bench.
     - weakness
     - The bench's saturation run drives all twelve counters to 0xFFFF
       through the ports, with a step of 2 from 0xFFFE on
       ``BAD_PACKET_COUNT`` and on ``SDP_DROP_COUNT``. Release 1.3 adds a
       step of 3 of ``SDP_DROP_COUNT`` from 0xFFFD; a copy that wraps on
       that step fails the run. Scratch copies that wrapped
       each of the six call sites, stopped at 0xFFFE or saturated only from
       0xFFFF each failed the run; only the first is kept, as a fault entry.
       Both drawn mutants in the new logic are caught.
     - ``bench`` saturation run; fault ``overflow_count_wraps``; ``mutants``
       (27 of 30, 18 of 20)
   * - F13
     - The mutants drawn on the patched RTL leave one survivor that the
       released draw did not hold: 109, bit 2 of the read pointer's value in
       a link reset forced to 0 before the reset age reaches its third edge,
       instead of held.
     - weakness
     - Open. No port shows it. At the first edge after any link reset the
       read pointer is cleared again, and the forced bit reaches only the
       macro's read address while reads are off, never the read level or
       the pointer that crosses to the core. A scratch copy of the bench
       gave 60 link-reset pulses of 0.2 to 3.7 ns at 16 phases while blocks
       were read, and lanes and registers were identical with and without
       the mutant over 19,456 link cycles. A proof on the crossing buffer
       and the link found no counterexample and did not finish in 15
       minutes. The bench keeps the link reset at the specification's
       minimum of 60 ns (resets and reset_sweep runs), and no run below the
       minimum was added, since it shows nothing and lies outside the
       specification.
     - Not covered (release 1.3, run 37)

7. Review of the scan_en timing plan
====================================

Release 1.3 times both edges of ``scan_en`` from its port to every pin that
it reaches, against budgets drawn from the controllers' least window and the
tester's sequence. One review worked concrete cases against the
requirements, the specification and that plan before the script was run on
the layouts. The cases below passed as planned.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Worked
     - Covered by
   * - Shortest window
     - the first stage takes the fall at E1, E2 sets the select, E3 loads
       the count and E4 gives the first pulse, 3 cycles (3.53 ns core,
       4.80 ns link); late resolution only lengthens it
     - controller testbench (least count 3 in both domains); fault
       ``selected_from_first_stage``
   * - SE late against the synchronizer, and early
     - F1 takes the pin late and the synchronizer early; an early pin is
       bounded by F3 at the fall and R3 at the rise
     - F1, F3, R3
   * - A clock gate whose TE lags its SE pins
     - the tree is low from the last load pulse to E4, so the gate's latch
       is open and TE must settle by E4 at the gate; at the rise TE is
       timed against E5
     - F1, R3 (TE classes)
   * - pclk flops on ``scan_clk``
     - fall before the capture pulse, rise after it
     - F2, R4
   * - Capture pulse and unload edge
     - at least 3 cycles from the fall leave the link window about 15 ns;
       2 cycles from the rise cover the link hand-over of about 11.6 ns,
       and 1 cycle does not
     - R2, R3
   * - Chain ends at the rise
     - the tail from ``scan_en`` to ``scan_out`` has 10 - 4.5 - 4.5 - 0.3 =
       0.7 ns at SS against the next cycle's strobe
     - R1 (tails)

The table below gives each finding with its case and how it was closed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The planned sequence changed ``scan_en`` in a cycle that carries a
       pulse, up to 4.5 ns into a pulse of 5 ns. At the rise the core
       switch's request to return to ``scan_clk`` then lands 2.6 to 4.9 ns
       into the capture pulse, its latch opens on that pulse's falling
       edge, and only the latch delay against the skew at the scan-leg gate
       keeps a runt off the tree.
     - fault
     - ``scan_en`` changes only in a cycle without a pulse: the fall one
       cycle after the last load edge, the rise one cycle after the capture
       pulse, with at least 2 cycles to the first unload edge (integration
       notes, section 5.1).
     - F3, R2, R4 with the gaps of the sequence
   * - S2
     - The hold check at the last load edge left out the chain heads (SI of
       each chain's first flop behind the AND with ``scan_in``) and the D
       inputs of the switches' scan latches.
     - fault
     - Both are classes of F3, with their counts (16 and 2).
     - F3 (heads +10.31 ns, latches +10.54 ns at SS)
   * - S3
     - A window requirement measured from ``scan_en`` passes a controller
       with one synchronizer stage fewer, because the synchronizer's input
       waits for the scan latch.
     - weakness
     - The requirement counts from the edge at which the first stage takes
       the fall (specification, section 2.2), and the assertion is
       triggered there.
     - controller testbench; fault ``selected_from_first_stage``
   * - S4
     - A rule of 0 to 4.5 ns after a cycle start has no reference, and read
       at the pin it is early by the ``scan_clk`` insertion.
     - weakness
     - The integration notes give the reference (the mean arrival at the
       registers, 290.6 ps at SS and 185.7 ps at FF after the pin); with
       S1's fix the hold checks have about 10 ns.
     - integration notes, section 5.1
   * - S5
     - Falling-edge scan flops would take their last load and their capture
       half a pulse later than the budgets assume.
     - fault if any exist
     - The layouts have none. The script counts them and fails on any.
     - ``make scan-enable-timing`` (0 falling-edge scan cells)
   * - S6
     - R3 left out the wait for the scan latch, and F1 the hold time of the
       first stage.
     - minor
     - With S1's fix the fall comes while the latch is open, so no wait
       remains. The first stage's hold (a few ps) is not taken from F1,
       whose least slack is +2518.4 ps.
     - F1, R3

8. Synchronizers that resolve late
==================================

Release 1.3 adds a model to the testbench in which the first stage of every
two-stage synchronizer can resolve late: where the stage's input moved since
its previous edge, it shows its old value for one more cycle, drawn at
random from a generator seeded per stage (``+metastability_seed``, 1 by
default). It acts on the data synchronizers, the clock switches' first
stages, and the reset synchronizers at the release (the capture stage) and
at the assertion (the first synchronizing stage). The findings below come
from every bench run with the model on, over seeds 1 to 40 on the RTL and
seeds 1 to 8 on the release 1.2 bench, and from the gate-level runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - Resets run, seed 1: the pclk domain's reset synchronizer resolves
       late at the assertion, so the domain enters reset at the third edge
       after the pin falls, not the second. An ID read presented across the
       reset then completes at the edge before the entry, with the right
       data, where the bench required it to complete at the first edge out
       of reset.
     - weakness (bench)
     - The specification (section 2.4) allows the entry one edge later, and
       the bench's other reset checks already did. The check now also takes
       a completion before a late entry.
     - ``make metastability``, resets run
   * - M2
     - Registers run, seeds 6, 24, 27 and 34 of 40 on the RTL (and seed 1
       on the synthesized netlist): after a beat taken at the second
       capture pulse, the core domain is reset through the test bypass and
       the block returns to ``func``. The pclk switch hands back one cycle
       late, and the synchronizers of the core status handshake (the pclk
       side's copy of the core reset, the core agent's request and the pclk
       side's acknowledge) resolve late in turn. The status channel is then
       left waiting, no new status word reaches the pclk side, and
       ``BAD_PACKET_COUNT`` reads 0x000000C9, its count before the reset,
       instead of 1. Without the model the run passes with no cycle to
       spare.
     - fault (RTL)
     - Release 1.3 left the run as a listed miss, since its RTL was frozen.
       Section 8.1 traces the lost toggle to its cycle and lists every case
       of the same cause. Release 2.0 fixes it with the reset exchange of
       section 9, and the run passes at seeds 1 to 40. The release 1.2
       bench and the netlists of release 1.1 keep their rows in
       ``signoff/pending``.
     - ``make metastability``, registers run, seed 6
   * - M3
     - With every input bit that moved since the previous edge allowed to
       resolve late, a read pointer bit of the crossing buffer that moved
       about 460 ns before an edge (``core_clk`` held) resolved late, and
       the pointer took a value that no flop can show (the design's own
       assertion in the crossing buffer fired).
     - none (model)
     - Only the bits of the input's last change may resolve late. A bit
       that moved at an earlier change had a source cycle or more to
       settle.
     - model rule, ``tb/dpoa_metastability.sv``
   * - M4
     - The sign-off command's bench may not reach inside the design, and a
       binding into the synchronizers does (its check ``bench/inside``). Its
       gate-level runs flatten the netlist into unnamed registers.
     - none (method)
     - The sign-off bench runs without the model and prints that no stage
       is bound. ``make metastability`` runs every bench run with the model
       on the RTL, and ``make metastability-gates`` on the synthesized and
       final netlists with the model bound into the kit's flop cells.
     - ``make metastability``, ``make metastability-gates``
   * - M5
     - Reset_sweep run, link resets of release 2.0 in steps of the core
       period: ``lnk_rst_n`` rose 4 ps before a link edge, the link took it
       at that edge and sent its first block on time, and the lane checker,
       which required one edge more for a pin within 20 ps of an edge,
       failed.
     - weakness (bench)
     - The specification (section 2.4) allows either edge there. The checker
       now takes the first block from the nominal edge on, and one edge
       later only where the model holds the synchronizer's stage.
     - reset_sweep run
   * - M6
     - The simulator reports a failed assertion of the design and runs on,
       and ``make metastability`` judged only the bench's verdict, so a run
       could pass with failed assertions that the sign-off bench counts as
       a failure.
     - weakness (method)
     - The runner fails a run whose output holds a failed assertion. Seeds
       1 to 8 of every run on the release 2.0 RTL were judged again, and
       only the registers run failed, on the crossing buffer (section 9,
       CB), in cases that now run apart.
     - ``make metastability``

8.1 Trace of M2
---------------

The trace below is of the release 1.3 RTL, registers run, model seed 6.
Times are those of the run. Core edges are counted on the core tree from the
first edge of the capture test, and pclk edges on the pclk tree.

=========== ====================================================================
Time (ns)   Event
=========== ====================================================================
41360.230   ``core_rst_n`` falls with every clock running.
41363.758   The core agent's reset state (``in_reset``) rises, core edge 55.
41377.170   ``u_core_channel.domain_seen_in_reset`` rises, so pclk masks the
            core pair from here.
41401.390   32 core edges after the reset state rose, ``hold_clear`` clears
            ``status_request`` and ``config_acknowledge``. pclk sees both
            edges while it masks, as intended.
41560.230   ``scan_mode`` rises. The pclk tree goes to the parked
            ``scan_clk``, and its last edge is at 41587.170.
41760.230   ``core_rst_n`` rises. In the test modes the core reset follows
            the pin.
41914.126   First capture pulse (core edge 226). The core agent leaves reset
            and its hold starts to count 32 own edges with pclk stopped.
            Eight capture pulses count toward it.
42960.230   ``scan_mode`` falls. The core tree runs on ``core_clk`` from
            42963.118 (core edge 234).
42967.170   The pclk switch's first stage resolves late, so the switch hands
            the tree back one ``pclk`` cycle late.
42990.166   Core edge 257, the 32nd after the release. ``hold_quiet`` falls
            and ``status_send`` rises.
42991.342   The agent toggles ``status_request`` from 0 to 1 and sets
            ``status_busy``.
42997.170   First pclk edge after the test modes. In ``u_core_channel``,
            ``u_domain_reset_sync.first_stage`` samples the released reset
            state but resolves late and still shows 1.
            ``u_request_sync.first_stage`` samples the new request.
43007.170   ``request_synced`` is 1 and ``request_previous`` is 0, which is
            an edge, but ``domain_seen_in_reset`` is still 1. The edge is not
            taken and ``request_previous`` takes the 1.
43017.170   ``domain_seen_in_reset`` falls, one cycle too late.
=========== ====================================================================

The request is lost in the pclk domain at the edge of 43017.170, which
takes the new toggle into ``request_previous`` as though it were the
agent's reset value. The agent keeps ``status_busy`` set and waits for an
acknowledge that never comes, so no status word is sent again until a
further reset, and ``BAD_PACKET_COUNT`` keeps 0xC9.

The hold lets this through because it counts the agent's own edges. Its 32
edges (37.6 ns) stand for the 30 ns in which a running pclk sees a change of
the core reset state. Here 8 of them were capture pulses with pclk stopped,
and the other 24 (28.2 ns) started as the pclk switch began to hand back.
The first pclk edge came 5.8 ns after the request. With the switch on time,
that edge would have sampled the release 4.2 ns before the request, which
is the one cycle that the run passed by without the model. Either late
stage alone is not enough, since each costs one cycle of that margin.

The same cause, an end that counts its own cycles to decide that the other
end has seen its reset state, was looked for in every case below. The cases
were run on a bench of the register file alone with free clocks that can be
stopped, at 60 start points over a status transfer (or 60 resume times of a
stopped clock, from 40 ns before the release to 390 ns after it), with the
model off and with seeds 1 to 8. Each trial then runs every clock for 4 us
and checks that both status paths still move, that both domains keep the
last snapshot and that no snapshot stays busy. The snapshot phases were
reasoned through and are also covered by the bench's resets and reset_sweep
runs. A reset is 60 ns long unless stated.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Case
     - Release 1.1
     - Reason and result
   * - Core or link reset alone, every clock running, any phase, late
       resolution at any first stage
     - passes
     - The clear comes 32 core cycles (37.6 ns) or 24 link cycles (38.4 ns)
       after the reset state is launched, after the 30 ns that pclk needs
       with a late first stage. The send after the release comes as late,
       and the toggle then passes its own synchronizer. No failure in 540
       trials of each.
   * - pclk reset alone, every clock running, any phase, late resolution
     - passes
     - The fast ends see pclk's reset state within 4 of their cycles
       (4.7 ns and 6.4 ns), well inside pclk's hold of 2 cycles (20 ns). No
       event was lost in 540 trials.
   * - Core and pclk, link and pclk, or all three together, every clock
       running
     - passes
     - Each end masks while in reset itself, and the counts hold as above.
       No failure in 540 trials of each.
   * - A 60 ns reset at the margin
     - passes
     - The reset state must still be seen when a late cleared toggle
       arrives, up to 30 ns after the clear. At 60 ns the release comes
       about 22 ns after the clear, so the release reaches pclk at least
       one cycle after the toggle. The 42 ns and 51 ns needs of the
       specification, section 2.5, leave no such margin.
   * - Core reset with pclk stopped, pclk resuming within the core's 32
       cycles after the release (M2)
     - fails
     - The send is counted on core edges only. A late pclk switch and a
       late first stage on the reset state let the request arrive before
       the release, and it is taken as the reference copy. The status
       path stops.
   * - Core reset with pclk stopped across the whole reset
     - fails
     - pclk never sees the reset: no snapshot is sent again, so the core
       runs on a cleared configuration, and the cleared ``status_request``
       and ``config_acknowledge`` arrive as edges. The agent then takes an
       acknowledge with no transfer (its assertion fires) and the status
       pair can fall out of step. Every resume time from 3.5 ns before the
       release on failed, with and without the model.
   * - Link reset with pclk stopped across it or resuming during the hold
     - fails
     - As for the core: link snapshot lost, and the link status path
       stopped in some trials. Every resume time from 3.8 ns after the
       release on failed without the model, and from 3.5 ns before it with
       seed 3.
   * - pclk reset with ``lnk_clk`` stopped across it (a stopped PHY clock)
     - fails
     - The link agent never sees pclk in reset, so it keeps its
       outstanding transfer and waits for an acknowledge that the reset
       channel will not send. ``LINK_IDLE_COUNT`` stays at its reset value.
       Where ``config_request`` was 1, the cleared request is taken as a
       snapshot of the cleared held words (by reasoning, not run). 14 of
       60 resume times failed without the model and 29 of 60 with seed 3.
   * - pclk reset with the core tree stopped (capture with no core pulse)
     - fails
     - As for the link: the core status path stops. 10 of 60 resume times
       failed without the model and 24 of 60 with seed 3.
   * - Core or link reset of 1 to 4 own cycles with pclk stopped (the test
       bypass in capture)
     - fails
     - The hold never fills, so nothing is cleared, and pclk never sees the
       reset, so no snapshot is sent again. 60 of 60 trials failed with and
       without the model.
   * - Late resolution at the first stage of a toggle, every clock running
     - passes
     - A late toggle only arrives later, and the mask lasts until the
       release is seen (the row on the 60 ns margin).
   * - Late resolution at a reset synchronizer
     - passes
     - It moves the entry or the release of the whole domain by one edge,
       and the reset state follows it.
   * - Crossing buffer pointers, outside the register file
     - not run
     - Each side holds its Gray pointer for 3 own cycles of a reset and
       then clears it, counting on the other side to see its reset state
       first. With ``lnk_clk`` stopped across a core reset, both changes
       reach the link at its first edge, and a late first stage on
       ``core_active`` would show the cleared pointer one link cycle before
       the reset state. This is the same cause outside M2. It is fixed by
       the crossing buffer's reset exchange (specification, section 8.1),
       reviewed in section 9.3.

9. Reset exchange, release 2.0
==============================

Release 2.0 replaces the counted holds of section 8.1 with a reset exchange
on each handshake pair (specification, section 2.4). Each end publishes a
reset state and an echo, each through its own two-stage synchronizer, and
neither end counts its own cycles to judge what the other end has seen. The
changed plan was reviewed on a cycle model of one pair with late first
stages and stoppable clocks, on a four-state model of power-up, and by the
formal check of one pair, which has free stoppable clocks, free resets and
free late resolutions at every first stage. The cases below were worked.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Case
     - Method
     - Outcome
   * - Reset of either end alone, 60 ns, start swept over every phase of
       a snapshot and a status transfer
     - model, 1508 runs per pair and end
     - pass
   * - The same with a reset of one own cycle
     - model, 1508 runs per pair and end
     - pass
   * - A second reset of the same or the other end 0 to 200 ns after a
       first, covering every phase of the exchange and overlap in both
       orders
     - model, 9600 runs
     - pass
   * - 1 to 4 random resets per run (1 to 3 bypass edges, or 0.2 to 150 ns
       pins), clock stops of up to 1.5 us, snapshot writes
     - model, 2000 runs per pair
     - pass
   * - Scan state, pclk reset, fast clock parked, fast reset of 1 or 2
       capture pulses, late hand-back
     - model, 1000 runs per pair and pulse count
     - fault H2
   * - Core reset with no snapshot outstanding
     - model, 300 runs per pair
     - fault H1
   * - Late resolution at each first stage against the margins of the
       exchange
     - by hand, and in every run
     - fault H5 with route skew
   * - Four-state power-up, resets and clocks from time zero
     - four-state model, 480 phase pairs per pair
     - pass, fault H3 with late pclk or a shorter fast reset
   * - STATUS bits during a second 60 ns fast reset
     - model, 600 runs per pair
     - fault H4
   * - An echo held low while its own end is in reset
     - formal check
     - fault F1
   * - Every property of the pair from a random state after a power-up
       reset of 2, 4, 5 and 6 edges of each clock
     - formal check
     - faults F2 and F3. On the harness of that stage, every safety
       property was proved with 4 and 6 edges and failed with 2, and the
       three bounds of 24 ``pclk`` edges failed where the check let the
       fast clock run slower than ``pclk``. On the final harness (model
       checking, sections 7.4 to 7.6), 4 edges give a counterexample of
       ``status_acknowledge_owed`` and 5 edges prove every assertion, so 5
       is the least start-up and the specification's 6 (section 2.4) keep
       one to spare

The findings, their severity and their disposition are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - A resend only for an outstanding snapshot: a snapshot written before
       a core reset is complete, so nothing is outstanding, and after the
       reset the core runs on reset values while ``held_core`` holds the
       snapshot.
     - high
     - The channel marks a resend at every edge at which it sees the domain
       exchanging its reset, as release 1.1 did. The resend carries the held
       words unchanged and raises no SNAPSHOT_DONE.
     - formal check (cover of a snapshot taken after a fast reset), bench
       runs resets and reset_sweep
   * - H2
     - Scan state, then a fast reset of one or two capture pulses: a stale
       echo in the synchronizer completes the exchange at once, and the
       toggles are cleared while pclk does not mask. pclk then takes a
       status request and a snapshot acknowledge tagged as a clear.
     - medium
     - An echo counts only once it is seen at three edges in a row, and
       these are forced low in reset. Reception is masked in reset and for
       four own edges after it. The specification also requires every
       domain to be reset in functional mode after the test modes.
     - formal check, ``make metastability`` (registers run)
   * - H3
     - Four-state power-up with the fast reset released before pclk has
       entered reset: the loop of state, synchronizer and echo keeps an
       unknown value.
     - medium
     - No level of the loop is forced (F1, F3). In the RTL the reset
       branch takes an unknown echo as low, so a four-state simulation
       leaves every register known whatever the order of the releases. A
       netlist simulation from unknown storage cannot resolve the loop and
       shows ``STATUS`` bit 0 unknown (register file alone, run beside this
       review). Open for the netlist four-state run.
     - four-state RTL run of power-up, ``make reset-sim`` (RTL part)
   * - H4
     - ``STATUS`` bit 0 reads 0 through a whole second 60 ns core reset,
       because the state is owed and rises only after the reset.
     - low
     - Bits 0 and 1 are defined as "reset exchange in progress" (interface,
       sections 4.2 and 4.4).
     - bench runs resets and reset_sweep
   * - H5
     - The toggle path longer than the state path by one launch cycle: the
       cleared toggle arrives after the receiver's mask has ended.
     - medium
     - The state falls only once the clear has held for two cycles, so the
       toggles lead the fall by two sender cycles and one cycle of route
       skew stays covered. No constraint is added.
     - formal check (the model has no skew), specification, section 2.5
   * - F1
     - An echo forced low in reset: the peer reads it as the end of its
       exchange, raises a new state, and takes an echo of its previous
       state as the answer to the new one (33-step counterexample).
     - high
     - The echo is never forced.
     - formal check
   * - F2
     - The echo fell one edge after the peer's state was seen to fall, but
       the mask lasts two edges more. With the receiver's clock stopped in
       between, the sender sends into the mask and the request is lost.
     - high
     - The echo is the mask register itself, so it falls only once the
       mask has ended.
     - formal check
   * - F3
     - Every forced level tried to give the loop a known power-up value
       broke the order in a counterexample: the echo held low while both
       ends are in reset (a stale view of the peer's reset after a clock
       stop), the echo held high in reset and in the flush (its fall read
       as an answer), the state set in reset and lowered again when the
       echo was not fresh (the peer caught the short state and answered it
       late), and the state withdrawn while the peer is seen in reset.
     - high
     - None of them is used. See H3 for what this leaves open.
     - formal check
   * - M2
     - Section 8.1.
     - fault (RTL)
     - The exchange of this section. Every check of the registers run
       passes at seeds 1 to 40, the one on ``BAD_PACKET_COUNT`` after the
       capture test included (section 9.1).
     - ``make metastability`` (registers run, seeds 1 to 40)
   * - CB
     - The crossing buffer's pointer hold (last row of section 8.1). A core
       reset through the test bypass, wholly inside capture with the link
       tree given no pulse: the write side clears its pointer after three
       pulses, the link never sees ``core_active`` fall, and after the exit
       it takes the cleared write pointer against its old read pointer. The
       read level passes 128 and the crossing buffer's own assertion on it
       fails (bench run bypass_inside_capture, section 9.1).
     - fault (RTL)
     - Fixed by the crossing buffer's reset exchange (specification,
       section 8.1), reviewed in section 9.3. The register file's exchange
       is reused with an echo that waits until the read side has cleared its
       own pointer after the block under way. No side counts its own cycles,
       and the buffer's terms leave the minimum reset length (specification,
       section 2.5).
     - Two cycle models (section 9.3). Bench run bypass_inside_capture,
       in ``make metastability``: pass at seeds 1 to 40.

9.1 Testbench cases
-------------------

The testbench places one-sided resets against the transfers of both pairs.
It already has the twelve runs that the sign-off command allows, so each set
of cases ends an existing run, after everything that the run checked before.
The core and link resets wholly inside capture form a run of their own,
bypass_inside_capture, which is not in the sign-off bench's list. In
release 2.0 the crossing buffer did not come through these cases (CB), and
the run stood apart as a listed miss. With the buffer's exchange (section
9.3) ``make metastability`` runs it beside the bench's twelve runs, and it
gained one-pulse resets, a link reset with the core tree unclocked and a
second reset during an exchange. Every reset is held for exactly 60 ns, except those through
the test bypass, which act at capture pulses or ``scan_clk`` edges. The sets
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 34 40 14

   * - Run
     - Cases
     - Placement
     - Starts
   * - reset_sweep
     - A core, link or pclk reset into a snapshot transfer, which runs on
       both channels at once
     - From the pclk edge that completes the SNAPSHOT write, at every core
       period (1.176 ns, shorter than the link period) over 52 ns, which
       spans the request and the acknowledge of both channels
     - 45 for each reset
   * - resets
     - The same resets into a core status transfer
     - From the rise of ``irq`` after a DISCARD event, at every core period
       over 58 ns. The transfers of a channel follow each other at the pclk
       rate, so the event places the next one inside the window.
     - 50 for each reset
   * - resets
     - The same resets into a link status transfer
     - As above, at every link period (1.6 ns), after a LINK_UNDERFLOW
       event that a held core clock gives
     - 37 for each reset
   * - registers
     - After the capture test, a reset of each domain alone through the
       test bypass, the other fast tree given no pulse, started with every
       clock running, and for pclk also wholly inside capture
     - pclk held for 0, 1, 2, 3, 5 or 9 cycles from the exit of the test
       modes, so that its switch hands the tree back that late
     - 24
   * - bypass_inside_capture
     - A core or link reset wholly inside capture, as above
     - As above
     - 12

After each reset, once every clock runs, the run checks the outcome below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Shows
   * - SNAPSHOT busy bits and STATUS bits 0 and 1 clear
     - No exchange or transfer left waiting
   * - Fill target of stream 0 and MVID of stream 2 from the last snapshot.
       After a pclk reset into a snapshot transfer, from either snapshot,
       but both from the same one.
     - The core took the snapshot sent again, and no snapshot of cleared
       held words
   * - The lanes scrambled as the last snapshot says, 200 ns after the busy
       bits clear
     - The link took the snapshot sent again
   * - ``IRQ_STATUS`` holds no event, and SNAPSHOT_DONE only where a
       SNAPSHOT write was under way
     - No false status capture, event or acknowledge
   * - ``BAD_PACKET_COUNT`` up by exactly the 1 to 3 bad packets sent after
       the reset (from 0 after a core reset), with their event reported
       once
     - The core status path counts again
   * - ``LINK_IDLE_COUNT`` equal to the idle blocks on the lanes once they
       stand still. Where the lanes were not followed (bypass resets of the
       core and pclk, with the link stopped in capture), a held core clock
       must raise the count and set LINK_UNDERFLOW.
     - The link status path counts again

Each check was seen to fail on a bad input, as the table below shows. The
faults in RTL copies act only from the start of the new cases, so that the
earlier checks of the run do not end it first. The copies are not kept. The
runs on the release 1.1 handshake were made while the resets wholly inside
capture were still part of the registers run.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Check
     - Bad input
     - Run, model seed
   * - Busy bits
     - RTL copy whose channel never sends the snapshot again
     - reset_sweep, 1
   * - STATUS bits
     - RTL copy whose STATUS bit 0 stays set once set
     - resets, 1
   * - Fill target and MVID
     - Release 1.1 handshake, core reset inside capture
     - registers, 1
   * - No event from the reset
     - RTL copy in which a resend raises SNAPSHOT_DONE. Release 1.1
       handshake, pclk reset into capture, pclk 2 cycles late (a
       BAD_PACKET event with no bad packet).
     - resets, 1; registers, 1
   * - ``BAD_PACKET_COUNT`` and its event
     - Release 1.1 handshake, core reset into capture, pclk 3 cycles late,
       which is M2 without the model
     - registers, 1 and 2
   * - Event reported once
     - RTL copy in which a resend raises SNAPSHOT_DONE
     - resets, 1
   * - Idle blocks come to an end
     - RTL copy whose link never again finds a block ready
     - resets, 1
   * - ``LINK_IDLE_COUNT`` against the lanes
     - RTL copy whose link reset keeps the idle count. Release 1.1
       handshake, link reset into capture, pclk 5 cycles late.
     - resets, 1; registers, 1
   * - ``LINK_IDLE_COUNT`` and LINK_UNDERFLOW after a core clock hold
     - RTL copy whose link agent stops sending status
     - registers, 1
   * - Either snapshot after a pclk reset
     - RTL copy whose agents take a snapshot edge while pclk is in reset
     - reset_sweep, 1
   * - ``irq`` rises after the placing event
     - RTL copy with ``irq`` held low
     - resets, 1
   * - Scrambling on the lanes
     - Release 1.1 handshake, link reset inside capture
     - registers, 1

The results with the late-resolution model are given below, from
``make metastability`` with the runner's run list on commit ``f5ad693``,
and for release 1.1 the same bench on a copy of its RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Run
     - Release 1.1 handshake, seeds 1 to 8
     - Release 2.0, seeds 1 to 40
   * - reset_sweep
     - 8 of 8 pass
     - 40 of 40 pass
   * - resets
     - 8 of 8 pass
     - 40 of 40 pass
   * - registers
     - 0 of 8 pass. At seed 6 the capture test fails as M2. At the other
       seeds status stops, or ``LINK_IDLE_COUNT`` stays at its value from
       before the reset, after a core, link or pclk reset through the
       bypass with pclk 0 to 9 cycles late.
     - 40 of 40 pass
   * - bypass_inside_capture
     - 0 of 8 pass. The core runs on a cleared configuration after its
       reset, and the crossing buffer's assertions fail.
     - 0 of 40 pass. Every check of the bench passes, and the crossing
       buffer's and the framer's level assertions fail at every seed (CB),
       as in the sign-off bench without the model.

The new cases lengthen the registers run from 43 us to 106 us of simulated
time, resets from 30 us to 304 us and reset_sweep from 125 us to 252 us, and
bypass_inside_capture takes 32 us. In the sign-off bench on the same commit
the longest of them, reset_sweep, takes 3.0 s.

9.2 Mutants of release 2.0
--------------------------

The mutant check of the sign-off command ran on commit ``017cb85``, with the
bench of section 9.1 and the RTL of release 2.0, and gave the same result as
on ``d7112cc``, before bypass_inside_capture left the bench's list. It caught
27 of 30 mutants over all modules and 19 of 20 in control logic, and set 20
aside by its rule for RAM pins and scan mode. The runs reached 99.3 % of the
RTL's lines and 98.9 % of its branches. The four survivors are listed
below by their number in the command's draw. Mutants 14, 15 and 98 are
mutants 13, 14 and 97 of section 4 under new numbers, and their reasons still
hold.

.. list-table::
   :header-rows: 1
   :widths: 7 38 55

   * - Mutant
     - Change
     - Test, or why no port shows it
   * - 1
     - The link channel takes a status request edge while its exchange
       masks it.
     - None in the mutant check. With every first stage on time, the only
       edge that reaches the channel while it masks is the link agent's
       cleared request. Its events are cleared with it and its words are
       those of the last status word, which pclk already holds, and the
       acknowledge that the channel returns reaches the agent before the
       echo that lets it send again, so the agent drops it as a stray edge.
       Only a late first stage on that acknowledge puts it after the next
       request. With the late-resolution model, the resets and reset_sweep
       runs catch it (an RTL copy with the change failed at seeds 4 and 2
       of 1 to 4, with ``LINK_IDLE_COUNT`` left at its value from before a
       link reset and ``irq`` never rising), and the design's assertions
       ``edges_taken_only_unmasked`` and ``acknowledge_only_when_busy``
       fail in every run with link resets. The mutant check runs with
       neither.
   * - 14
     - The first stage of the link agent's status acknowledge synchronizer
       is inverted.
     - None, as for mutant 13 of section 4. The agent also ignores edges in
       reset and for four of its edges after it, which covers the cycles
       after power-up in which the inverted copy differs.
   * - 15
     - The read clock of the low crossing-buffer macro is inverted.
     - None, as for mutant 14 of section 4.
   * - 98
     - Bit 1 of the core reset age in the crossing buffer is inverted, so
       the write pointer clears at the second edge of a core reset instead
       of the fourth.
     - None, as for mutant 97 of section 4. The bypass resets of section
       9.1 hold the core in reset for four capture pulses, after which both
       versions have cleared the pointer.

9.3 Crossing buffer exchange
----------------------------

The pointer hold of the crossing buffer (CB) is replaced by a reset exchange
between its two sides (specification, section 8.1). Each side runs one end
of the register file's exchange module with ``ANSWER_WAIT`` = 1. The echo is
then a register that rises only once the responder has cleared its own
pointer, which on the link side comes after the last read of the block under
way. The owed reset, the four-edge flush, the echo seen at three edges in a
row, the two-cycle hold of the clear and the two-edge mask tail are reused as
they are. With ``ANSWER_WAIT`` = 0 the echo stays the mask register, so the
register file's ends do not change. The counted holds (``core_active``,
``link_active`` and the two reset ages) are removed, and with them the
buffer's terms in the minimum reset length. After a shift every domain must
still be reset in ``func``, but a reset through the bypass in capture with no
shift before it needs no further reset (specification, section 10), which
brings bypass_inside_capture inside the rule.

The plan was worked on two cycle models in Python, both kept outside the
repository. One was written by the plan's author. The other was written by a
reviewer with no part in the plan, who worked from the requirements and the
plan and checked the plan's claims against the specification, the interface,
the RTL and the test and sign-off scripts that bear on the change. Both run two free
clocks with stops, slowed stretches and capture pulses, and give every
crossing bit a delay of its own, of up to 1.1 ns in the author's model and up
to the bound between the clocks (1.176 ns) in the reviewer's. A first stage
may resolve late for one edge, only for the bits of a bus's last change
(M3). Resets are functional or through the bypass, and in the reviewer's
model they pass through a model of the reset synchronizer. At every edge both models check that each level stays
within 0 to 128 and that every word is read in written order and none from
before the last clear. When a side resumes, its read pointer must be 0 and
the write pointer must count only the words written since the clear. Every
run must end with transfers flowing. The reviewer's model also checks that no
pointer jumps while the receiver's permission is high, and that the copy
that a level uses was taken after the last jump.

The author's model gave the results below. The plan did not change after the
first runs, so every failure is of a variant or of release 2.0. Two faults of
the model were fixed first, a late bit of an earlier Gray step (M3) and a
read-order check that refused release 2.0's legal reads after the core's
clear.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Runs
     - Result
   * - Plan, 8 kinds of case, 600 runs each (seeds 1001 to 1600)
     - 4800 pass
   * - Plan, shift then a bypass reset of one side with the other clock
       stopped, 600 runs
     - 9 fail. A loaded echo at the stopped side reads as an answer, as in
       H2. The case is outside the test-exit rule.
   * - Plan, start-up of N reset edges with one clock stopping after its own
       N edges, 1500 runs per N
     - N = 1 fails 4, N = 2 fails 2, N = 3 to 6 pass
   * - Release 2.0, 60 ns resets, clocks running, 900 runs
     - 1 fail, with the link at 329 MHz, outside its rated clock
   * - Release 2.0, one clock stopped across a reset or inside capture, 600
       runs
     - 474 fail (CB)
   * - Plan with the register file's echo (``ANSWER_WAIT`` = 0), 2400 runs
     - 43 fail. The link echoes during its block and resumes with its
       pointer not cleared.
   * - Plan without the two-edge mask tail, 2400 runs
     - 11 fail. A cleared write pointer, still arriving bit by bit, is taken
       as a level of 255. This depends on which register is removed (X3).
   * - Plan without the three-edge echo, without the flush, or without the
       two-cycle hold of the clear, 2400 runs each
     - pass. All three are kept, because they cover H2 and H5 and the
       register file needs them.

The reviewer's model found that the mask-tail result depends on which
register is removed (X3). Removing the tail but keeping the registered mask
failed 0 of 2280 runs, and removing the two-cycle hold of the clear alone
also 0 of 2280. Each leaves at least 5 receiver edges from the last bit of a
clear to the first use of the pointer, where both together leave at least 6.
Removing both failed 113 runs, and removing the mask register altogether 25,
each with 4 edges. The buffer is therefore covered twice, and either the
hold or the tail alone keeps one edge over the margin at which runs fail.

The reviewer's checks were seen to fail on deliberate faults, in 2280 runs
each: an answer inside the block under way failed 715 runs, the register
file's echo 28, both the hold and the tail removed 113, and the mask
register removed 25. The cases below were then worked, every row with all
late-resolution and path-delay settings. The 43,200 runs passed every check
under the plan's rules, apart from the cases that those rules leave out
(a start-up of fewer than three edges, and X1).

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Case
     - Runs
     - Outcome
   * - Core reset alone, one pulse, 60 ns, or 0.2 to 150 ns, some clocks
       slowed
     - 1200
     - pass. The state reached the link before a block 176 times, and
       during reads 0 to 3 of a block 134, 322, 292 and 276 times. Longest
       exchange 43.5 ns.
   * - Link reset alone, the same lengths
     - 1200
     - pass, longest 32.0 ns
   * - Both resets, within 3 ns and within 80 ns, either order
     - 1200
     - pass, longest 38.8 ns
   * - A second reset of either side 0 to 50 ns after the first, each order
     - 2400
     - pass, every phase of the first exchange hit
   * - A clock stopped across a reset, and 1 to 3 stops of either clock at
       any point of an exchange
     - 3600
     - pass
   * - Bypass reset in capture, 1 to 6 pulses, the other tree unclocked
     - 1800
     - pass, with no reset after capture
   * - Several resets of both sides with stops, slow stretches and fixed
       clock ratios of 1x to 20x
     - 6000
     - pass
   * - Power-up from a random state, pins low for 100 ns
     - 1800
     - pass
   * - Power-up from a random state, N reset edges, then one clock or both
       stop
     - 1000 to 1800 per N
     - N = 1 fails 4 of 1500 with one clock stopping and 5 of 1000 with
       both, N = 2 fails 2 of 1000 with both, N = 3 to 6 pass
   * - Shift, then a reset of both domains
     - 1000
     - pass
   * - Shift, one domain reset with the other clock stopped, then the other
       domain reset
     - 3000
     - pass
   * - Shift, then a reset of one domain alone with the link at 625 MHz
     - 2000
     - pass
   * - Shift with the link echo set and a block under way, then a core reset
       alone
     - 300 per link rate and length
     - one-pulse reset fails 2 at 417 MHz and 7 at 312 MHz, 60 ns passes at
       every rate (X1)
   * - Steady state, framer at full rate, nominal clocks
     - 4 x 3 us
     - 294 data blocks and 1 idle block (the first), throughput unchanged

The reviewer derived a worst case of 18 link cycles, 12 core cycles and 4
crossing delays (47.6 ns), inside the specification's bound (section 8.1).
The longest exchange was 42.9 ns in the author's model and 43.5 ns in the
reviewer's. The findings, their severity and their disposition are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - X1
     - Shift, then a one-pulse core reset alone, with the core at 1.176 ns
       and the link at 2.4 ns. The chains leave the link echo, both state
       copies and the core state at 1, and the link in a block with
       ``rd_pointer`` at 101. The core flushes, takes the loaded echo as
       steady, clears its write pointer and lowers its state while the link
       still reads. The link's first cycle without a read comes after it
       has seen the state fall, so it never answers, and the core resumes
       with ``rd_pointer`` at 105 and ``wr_pointer`` at 0.
     - doc
     - The plan claimed that a shift followed by a reset of one side alone
       passes. That row was dropped. The case is outside the test-exit rule,
       which asks for a functional reset of every domain after a shift, and
       the specification (section 10) says so. The rule held in all 4000
       runs that test it.
     - reviewer's model, 4000 runs
   * - X2
     - The plan's assertion that a pointer moves by more than one bit only
       while the other side's permission is low cannot see the hazard. In
       the 113 failing runs with the hold and the tail removed, no pointer
       jumped while the receiver's permission was high. The receiver later
       resumed on a stale copy. A clear can also change a single Gray bit
       (255 to 0 is 0x80 to 0x00).
     - weakness
     - An assertion in the RTL checks the receiver instead. While a side's
       permission is high, the synchronized copy that its level uses must
       equal a value that the source pointer has held since its last clear.
       The assertions on ``rd_level`` against ``CB_DEPTH`` and on the core
       level identity stay, and catch this run and its mirror.
     - RTL assertions ``write_pointer_copy_current`` and
       ``read_pointer_copy_current``: while a side's permission is high, its
       copy of the other pointer is not ahead of that pointer unless the
       pointer has wrapped since its last clear. Both fired on an RTL copy
       that clears a pointer at its own reset. The bench does not reach the
       timing of this case: the variant with the hold and the tail removed
       passed the resets, reset_sweep and bypass_inside_capture runs at
       seeds 1 to 8 (24 runs), so only the models cover it (open)
   * - X3
     - The plan's result without the mask tail (11 of 2400 fail) reads as
       if the tail alone were needed. Without the tail but with the
       registered mask, 0 of 2280 runs fail, and without the hold of the
       clear alone also 0.
     - doc
     - The results above give the register that each variant removes, and
       both margins.
     - reviewer's model, 2280 runs per variant
   * - X4
     - The gate-level start (section 10) draws one value per loop flop in
       sorted scope order. The buffer's ends sort ahead of every
       register-file end, so their 20 new draws move the start of all 32
       register-file loop flops at a given seed. The script also has one
       list of 8 flops for every end, against 10 for a buffer end
       (``reset_echo`` and ``answered`` added), and its name pattern does
       not match the new instances.
     - weakness
     - The gate-level start script keeps a start list per scope, and the
       buffer's ends are drawn so that the register file's ends start as
       before at every seed.
     - ``make reset-sim``: pass on the RTL and the synthesized netlist
       (1,256 checks each) with 52 loop flops drawn, the register file's 32
       drawn as before at seed 1. Leaving both buffer ends out of the list
       fails it. ``make metastability-gates`` was not run on this RTL
   * - X5
     - The crossing entries of the sign-off configuration name
       ``core_active`` and ``link_active`` of the crossing buffer as
       synchronized sources, which the change removes, and not the four
       exchange nets. The pointers' reason, one bit changing per step, no
       longer holds at a clear.
     - weakness
     - The crossing entries name ``reset_state`` and ``reset_echo`` of
       ``u_write_exchange`` and ``u_read_exchange``, and the pointers'
       reason states that a clear happens only while the other side masks.
     - crossing check of the sign-off command: CROSSINGS-RESULT
   * - X6
     - The interface tied idle blocks and the underflow event to the core
       domain being in reset. The link now sends idle blocks until the
       exchange has ended, in the reviewer's runs up to 32 ns after its own
       release, and after a core reset shorter than its exchange it sends
       idle blocks after data with no underflow event. The plan also said
       that the link starts no new block once it sees the state, where one
       can still start in that cycle.
     - doc
     - The interface (sections 3.1, 3.3 and 6) and the specification
       (sections 2.4 and 8.1) describe both in terms of the exchange. The
       bound counts the block that starts in that cycle.
     - bench runs resets, registers and bypass_inside_capture, which check
       that no link underflow event is raised after their resets: pass at
       seeds 1 to 8

The runs on the RTL of the exchange are listed below. The bench run
bypass_inside_capture leaves ``signoff/pending`` once it passes at seeds 1
to 8. Mutant 98 of section 9.2 acted on the core reset age, which the change
removes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Result
   * - bypass_inside_capture with one-pulse resets, mirrored clock stops
       and a second reset during an exchange, late-resolution model, seeds
       1 to 8
     - pass at seeds 1 to 40. On release 2.0's RTL it fails at seeds 1 and
       2, and with the register file's echo (``ANSWER_WAIT`` = 0) on the
       buffer's ends at seeds 1, 3 and 4 of 1 to 4
   * - ``make metastability``, every run, seeds 1 to 8
     - 104 of 104 (the twelve runs of the sign-off bench and
       bypass_inside_capture). The registers run also passes at seeds 1
       to 40
   * - Assertions ``read_clear_between_blocks`` (the link never clears its
       read pointer under a read) and ``echo_rises_when_answered``, seen to
       fail on a bad input
     - each fired on an RTL copy with the fault: the read answer without
       ``!rd_enable``, and an echo that rises without the answer
   * - Mutant check of the sign-off command on the changed RTL
     - pass (2 of 2 items), with survivors 1, 14 and 15 of section 9.2 and
       a new survivor 91 below. Mutant 98 is gone with the reset age
   * - ``make formal-handshake`` on the module with ``ANSWER_WAIT``
     - 17 assertions proved and 4 covers reached in 355 s

The new survivor of the mutant check is listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 55

   * - Mutant
     - Change
     - Test, or why no port shows it
   * - 91
     - The write end's clear becomes ``reset_state && !echo_steady``, so
       the write pointer clears early in a core reset, before the link has
       answered.
     - None in the mutant check. With every first stage on time, the core's
       state leaves one core edge before the clear, and the link's
       permission falls before a wrong level can start a block. With the
       late-resolution model, an RTL copy with the change failed the
       resets, reset_sweep and bypass_inside_capture runs at seeds 1 and 2:
       ``write_pointer_copy_current`` fired 1,003 times and the bound on
       ``rd_level`` 23 times, besides the exchange's own
       ``clear_only_when_echoed``. The mutant check runs with neither the
       model nor the assertions. The planted fault
       ``crossing_write_clear_at_reset`` of the sign-off configuration
       makes the same hazard.

10. Start of the reset exchange in gate-level runs
==================================================

Release 2.0 replaces the counted reset holds with a four-phase reset
exchange at each end of a handshake pair. The loop of the exchange (the
reset state, the peer's state synchronizer, the peer's echo register, the
echo synchronizer and back to the reset state) has no reset, because every
forced level that was tried breaks the exchange's formal check. The check
proves the exchange from any start state under its start-up rule (model
checking, section 7.1), so silicon may power up the loop at any value.

In the RTL the reset branch reads ``if (echo) ... else reset_state <= 1``,
so a four-state simulation takes the announcing branch and the loop comes
out known. In the netlist the same logic is a multiplexer, the loop stays
unknown, and STATUS bits 0 and 1, the status captures and the counters
behind them read X. The netlist runs of ``make reset-sim`` and
``make metastability-gates`` therefore start the loop from seeded values,
as silicon powers up, and every other register still starts unknown.

10.1 Registers and rule
-----------------------

``tests/netlist/exchange_start.py`` finds the loop's flops in the netlist by
name and writes a module that is bound into the block. The following
registers of every exchange end are drawn.

==========================  ==================================================
Register                    Part of the loop
==========================  ==================================================
``reset_state``, ``owed``   state and the announcement owed to a high echo
``u_state_sync`` stages     the peer's state, first and second stage
``peer_in_reset_delayed``   delayed copy of the peer's state
``peer_masked``             the echo, which reads both copies above
``u_echo_sync`` stages      the peer's echo, first and second stage
==========================  ==================================================

Each cell's data input is forced to a value drawn from the run's seed
(``+metastability_seed`` where it is given), so the cell takes it at its
first clean rising edge. The force is held until every loop cell has taken
its value and the end's own flush register (``since_reset``) is known, and
is then released. Each end's reset is synchronized and is unknown for its
first edges, and the pclk ends see their clock later than the others. A
release before that point lets an unknown reset or an unknown peer spoil
the loop again. The run fails if a name is missing (the module does not
elaborate), if the netlist lacks an exchange or one of its registers (the
script stops), if a cell does not show its value at the release, if an end
is released after its flush, or if a loop is still held at the end.

The RTL runs, the sign-off command's gate-level run (two states, random
start) and the scan benches need none of this and do not include it.

10.2 Results
------------

The table lists the runs of the synthesized netlist with the start of
commit eb7c897.

============================================  ============  ========================================================
Run                                           Result        Notes
============================================  ============  ========================================================
``make reset-sim``, seed 1                    fail          lanes X from 79 ns (section 10.3)
Reset bench on the netlist, seeds 2 to 16     pass          STATUS, captures and counters known
Seed 1, power-up reset of 100 ns              pass          scratch copy of the bench, also seeds 4, 5, 15, 17, 18
``reset_ready_unknown.patch``, synthesized    caught        ``check failed: apb_ready``, RTL and netlist
Fault ``exchange-incomplete``, seed 1         caught        0x048 reads ``0000xxxx``
The same list, seeds 2 and 4                  caught        STATUS (0x020) reads ``0000000X``
Registers run, ``metastability-gates``        pass          seed 1, 153 s on one core, 14208 late resolutions
============================================  ============  ========================================================

The fault ``exchange-incomplete`` (in ``make netlist-sim-faults``) leaves
the eight loop registers of the core channel's end out of the list. A
single register left out is not a dependable fault, because its held
neighbours make it known at its next edge. Four such lists at seeds 2 to 4
failed at seed 2 with the lanes X of section 10.3, and only the core
channel's ``reset_state`` failed once more (seed 3, 0x048 unknown).

10.3 Open items
---------------

``make reset-sim`` failed at its default seed while its power-up reset
was the minimum length of 60 ns. The pclk ends first see a clean edge at
28 ns and their own reset at about 48 ns, so the pclk domain had fewer than
the five edges in reset that the exchange needs at start-up (model checking,
section 7.6; the specification's six keep one to spare).
With the drawn start, the link channel held its announcement owed to a high
echo, and its toggles were still unknown when the link agent's flush ended.
The agent then took an unknown request and the lanes read X. The
specification (section 2.5) now gives the start-up length as 100 ns, which
the testbench already applied, and the reset simulation holds its power-up
reset for that length. Later resets keep the 60 ns minimum.

Every run of ``make metastability-gates``, the registers run and both
saturation runs among them, passed at seed 1 on release 2.0's synthesized
and final netlists (run 45, 24 of 24), so the rows of release 1.1's
netlists left ``signoff/pending``. The final netlist's loop flops may be
scan cells, which the script accepts (``SDFHx1`` to ``SDFHx4``), and any
other cell stops it.

11. Stream activity, fire slots and run state
=============================================

Five defects were seen at the block's ports on the RTL after release 2.0,
and the core skew had been judged without the West branch. The defects, the
change that mends each and the test that covers it are listed below. Each
test failed on the RTL before the change (commit ``20a8c5d``) and passes on
the RTL after it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A snapshot turns stream 1 off while 30 of its SDPs wait for the next
       frame. The scheduler made them due at once from the load, while the
       framer still served the stream up to its MTP boundary and sent 2 to
       4 of them before their frame. ``SDP_DROP_COUNT`` read 26 to 28.
     - serious
     - The framer takes the activity only at its boundary and publishes
       it. The scheduler holds a stream while the ingress's copy or the
       framer's has it active, and clears every entry of a stream that
       neither holds in one cycle, counting each (specification, sections
       6.2 and 7.1). The due rule no longer makes an entry due because its
       stream is inactive, so an SDP accepted before the framer's boundary
       after an enable waits for its frame.
     - run sdp: no SDP sent after the disable by the enable bit or by the
       slot table, ``SDP_DROP_COUNT`` exactly 30; assertions
       ``no_hold_while_dropped`` and ``fire_pop``
   * - S2
     - An SDP of stream 1 whose first word went in slot 5 when the framer's
       boundary made the stream inactive kept its word count, and its other
       two words were sent when the stream was enabled again.
     - serious
     - At the trailer's decision the framer cuts the SDP under way of every
       stream that is inactive in the next MTP, hands its slot back and
       counts it once (specification, section 7.2).
     - run sdp: the cut SDP's last two words never appear and it counts
       exactly once; assertion ``sdp_words_active``
   * - S3
     - After a reset ``FILL_TARGET`` is 0, so every stream counted as
       running before its first snapshot, underran at once and sent its
       first word alone.
     - not serious
     - A stream runs only while it is active in the framer's copy, which
       changes at a boundary at least two cycles after the load, when
       ``FILL_TARGET`` already holds the new ``FILL_BASE`` (specification,
       section 7.3).
     - run underflow: no underrun, no UNDERRUN event, the word waits in the
       ring, also with ``FILL_BASE`` 6 after a core reset
   * - S4
     - Stream 0, with one slot an MTP, held both entries of the shared fire
       FIFO with SDPs waiting for its slot, and a due SDP of stream 1 waited
       107 to 126 of its stream's slots.
     - not serious
     - One fire slot per stream, held from the payload copy until the SDP's
       last word, and a grant needs room in its own stream's slot
       (specification, sections 6.3 and 6.5).
     - run sdp: the SDP starts within 8 of its stream's slots after the word
       that made it due (3 at seed 1); assertions ``one_per_stream``,
       ``offer_on_time``, ``sdp_first`` and ``sdp_latency``
   * - S5
     - Shift edges, a capture and a func reset of all three domains,
       repeated: the framer's ``trailer_types`` failed at a shift edge of a
       later pass, because the design's assertions were disabled only by
       their reset.
     - not serious
     - Every assertion is armed once each domain has been reset in func for
       four edges of its tree and disarmed at any edge with ``scan_en`` high
       (specification, section 10).
     - run capture: 12 passes, with no assertion failing; planted faults
       show the assertions live after the func reset
   * - S6
     - The core skew was taken without the West branch, whose lead puts the
       domain's span over 80 ps at SS.
     - not serious
     - The skew counts every sink. No lead meets both the skew and the
       hold-cell limits, so the skew at SS is a listed miss (specification,
       section 12.6).
     - ``make targets``; ``signoff/pending``

The changed plan was reviewed before it was built by a reviewer with no part
in it, given the requirements and the plan alone, who worked its cases cycle
by cycle. The findings and their disposition are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A flag that marks an SDP granted while its stream was inactive was
       defined over a window of three cycles without saying whether one or
       all must be inactive. With "all", an SDP granted one cycle after a
       one-cycle drop of the stream is sent a frame early.
     - serious
     - There is no such flag. Entries of a stream that is not held are
       cleared from the queue, and the due rule is by position only, so a
       granted SDP was due by position whatever the activity.
     - run sdp (S1); assertion ``grant_due``
   * - R2
     - If the framer's published activity followed the table copy made in
       every cycle while the trailer waits for credit, a disable and
       re-enable within that wait dropped SDPs and stopped the stream.
     - serious
     - The published activity is loaded only in the cycle of the trailer's
       decision, with the table that the next MTP runs on.
     - assertions ``fire_pop`` and ``sdp_words_active``
   * - R3
     - A link reset that left the words-left count set would send words 1
       and 2 of an SDP without word 0.
     - serious
     - The framer already clears every count at a link reset and restarts
       at slot 0. It now also hands the slot back, uncounted
       (specification, section 7.2).
     - runs resets and reset_sweep; assertion ``release_used``
   * - R4
     - A stream disabled with words in its ring sends them, and starts
       running at once, when it is enabled again; a disable can raise
       UNDERRUN while the framer still serves the stream.
     - not serious
     - Kept. Emptying a ring is outside this change. The specification
       (section 7.3) now says that the ring and the read-ahead words keep
       their contents while the stream is inactive. An underrun before the
       framer's boundary is that of a stream that is still active.
     - none
   * - R5
     - If a core reset kept the loaded configuration, the framer's copy
       would show the stream active at once with ``FILL_TARGET`` 0.
     - serious if so built
     - A core reset clears the loaded configuration, so the copy is 0 until
       the next snapshot.
     - run underflow (S3, after a core reset)
   * - R6
     - Back-to-back SDPs of one stream: the next SDP is granted when the
       slot frees and offered three cycles later, behind the words of the
       one before.
     - not serious
     - Built with the slot held until the last word, so that the framer
       needs no copies of an SDP's words: the next SDP of the stream is
       granted in the cycle of the last word's decision and can start three
       cycles later. Specification 6.5 counts that wait as contention.
     - assertion ``offer_on_time``
   * - R7
     - The bound of 6.5 counted from the opening of the stream's next slot
       cannot hold where that slot opens before the SDP can be ready.
     - not serious
     - Specification 6.5 gives 6 cycles without contention and names each
       term that contention adds. Each step is held by an assertion.
     - assertions ``due_exact``, ``grant_lowest``, ``offer_on_time``,
       ``sdp_first``, ``sdp_latency``
   * - R8
     - With one slot per stream, 30 dropped SDPs pass through the slot one
       every four cycles, hold the queue full meanwhile and are sent if the
       stream is enabled again before the end.
     - not serious
     - Entries of a stream that is not held are cleared all in one cycle,
       so ``SDP_DROP_COUNT`` can step by up to 41 (interface, section 4.2).
     - run sdp (S1); run saturation (step of 34 from 0xFFFD)
   * - R9
     - The grant's room term takes the framer's slot handshake, which
       deepens the fire-and-clear loop.
     - note
     - The handshake is an AND of framer registers. The loop closes at
       +55.3 ps at SS in sign-off (run 51).
     - sign-off ``slack``
   * - R10
     - Arming: on the reset's first edge, on a reset left over from
       capture, per domain while another domain holds scan data, on a
       clock that is stopped in shift, and for checks of the controllers.
     - serious
     - Armed after four edges of func reset in every domain, on each
       tree's root clock after its controller. The controllers carry no
       design assertion and are judged by the capture simulations.
     - run capture (S5)

The mutant check of the sign-off command on the RTL of run 51 (commit
``afcff00``) caught 26 of 30 mutants over all modules and 19 of 20 in
control logic. Survivors 1, 14, 15 and 91 are those of section 9.2, with the
same reasons. Survivor 5 was new: a stream bit that the grant reads from an
entry stuck at 0, which sends an SDP of stream 1 or 3 in that entry to the
fire slot of stream 0 or 2. The command names the bit of the flattened entry
array, which can be entry 3's stream or entry 28's, and no run had put an
SDP of those streams into either entry as it was granted. The sdp run now
writes an SDP of stream 1, 2 or 3 in turn into each of entries 1 to 31
while SDPs of stream 0 wait below it. RTL copies with either change fail
that run: SDPs of streams 1 or 3 are never sent and two assertions fail.
The result of the check with that run is in ``runs/r23_fire_slots.rst``.

The changed plan's two Murphi models were brought to the fire slots and the
held rule (model checking, sections 1 to 6). They pass, and each new check
failed on a broken variant. The message model leaves out the framer's SDP
words and keeps one write-buffer entry, and the pipeline model has no
deadline lines, to stay within five minutes.

12. MVID and NVID of one snapshot at the pacing
===============================================

A case run at the ports after run 52 showed the framer pacing a stream, for
one cycle after each snapshot load, with the old ``MVID`` and the new
``NVID``. The framer copied ``NVID`` from the loaded snapshot at every edge,
while the rate loop loads ``MVID`` one edge after the load, so the framer's
copies changed one cycle apart. Where the new ``NVID`` lies below the old
``MVID``, a data word in that cycle raised the accumulator by up to their
difference, against specification 7.3, and the stream then ran above its
rate for up to (old ``MVID`` - new ``NVID``) / (``NVID`` - ``MVID``) of its
slots and drained its ring early. The data words themselves were right.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - Stream 0 owns every slot at ``MVID_NOMINAL`` = ``NVID`` = 20000,
       fed about 200 words ahead, and 300 to 700 ns after it starts a
       snapshot loads 950/1000. Where a slot of the stream is decided in
       the cycle after the load, it is paced with 20000 and 1000, leaves
       the accumulator at 39000, and the stream sends 781 data words in a
       row in place of at most 400. On the RTL of ``e44c01e`` the bench
       counted 637 to 643 data words in a row from 600 ns after the load
       in passes 1, 3, 11, 14 and 18 of 20 (seed 1).
     - serious
     - The rate loop keeps a copy of each ``NVID``, loaded at the same
       edges as ``MVID`` (in reset and at the edge after a load) behind a
       clock gate with that enable, and gives both to the framer, which
       copies both at its next edge (specification, sections 5 and 7.3).
       The pacing's ``MVID`` and ``NVID`` then always come from one
       snapshot, and the rate loop's clamp keeps ``MVID`` at or below that
       ``NVID``.
     - run rate_loop, case ``pacing_across_rate_change``: at most 402 data
       words in a row from 600 ns after the load (264 at seed 1 after the
       mend); assertion ``rate_pair`` (``MVID`` at or below ``NVID`` at
       the pacing, for each stream), which fails on the RTL of
       ``e44c01e`` in the same case

The change is inside the core domain: the rate loop has one more output
and 96 more registers behind one more clock gate, the framer takes
``NVID`` from it in place of the snapshot, and no port, register of the
interface, clock or memory changes. The gate puts one sink on the core tree
in place of 96, which keeps the hold cells within their limit
(``runs/r25_rate_pair.rst``). The architecture already gives the rate
loop each stream's Mvid/Nvid, so the plan is unchanged and was not sent to
a reviewer again.

Every other value that a snapshot changes was followed to the units that
read it, to find pairs that must agree and reach a unit in different cycles
after a load. The core domain loads the whole snapshot at one edge; the
rate loop's outputs follow at the next edge.

- The rate loop reads each stream's ``MVID_NOMINAL``, ``NVID`` and
  ``LATENCY`` and the loop settings from the loaded snapshot. A load
  flushes the three clock-sync packets in flight and clears the integrator
  at the same edge as it sets ``MVID`` and ``FILL_TARGET``, so no update
  mixes the settings of two snapshots (``update_nominal`` and
  ``update_nvid`` are taken at one edge).
- The enables and the slot table reach the ingress and the scheduler at the
  load, and the framer at its next MTP boundary, by design (specification,
  sections 6.2 and 7.1); the framer takes the table and the activity at the
  same edge.
- ``WORDS_PER_LINE`` and ``LINES_PER_FRAME`` are read at the load, each in
  a greater-or-equal comparison of its own (specification, section 7.4).
- ``FILL_TARGET`` (rate loop, at the edge after the load) is compared with
  the ring's fill level only; no setting of the snapshot must agree with it.
- ``MVID`` and ``FILL_TARGET`` are read into ``STATUS`` words together,
  both from the rate loop.
- The link domain reads ``SCRAMBLE`` alone.

No other pair was found. This is a reading of the RTL, not a proof.
