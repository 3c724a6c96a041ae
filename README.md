# Gubbion-DPOA

Gubbion-DPOA is the DisplayPort OUT tunnel adapter of a USB4 dock router: one
flat ASAP7 block that takes tunneled DisplayPort packets from the router on a
128-bit bus at 850 MHz, rebuffers up to four MST streams in SRAM, regenerates
their rates, fires panel-replay and adaptive-sync packets at their line
position, and drives a four-lane UHBR10 PHY with 128b/132b data at 625 MHz.
An APB4 register file on a 100 MHz clock holds its settings. The
specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`.

![Routed layout of this checkout, run 54](runs/r25_routed.png)

**Release 2.0** is commit `9dd935b`, signed off from a fresh clone with an
empty build and `HOME` (run 46, `runs/r20_release.rst`): `make signoff`
ended SIGNOFF PASS on `signoff/dpoa.toml` (31 passed; frozen, antenna and
levels N/A) with every own script passing except the listed misses of
that commit's `make outside-spec`, `signoff run --release` ended SIGNOFF
PASS with all 14 planted faults caught, and `signoff run --record` wrote
its figures to that commit's `runs/signoff.csv`. Against release 1.1 it
gives the register file's handshakes a reset exchange in place of counted
reset holds (M2, `doc/design_review.rst`, sections 8.1 and 9), holds
release 1.2's saturating counters and `VERSION` 0x00020020 in its RTL, and
has a new layout on the same outline, pins and pin order, with the
West-port registers on a branch of the core tree of their own
(`runs/r19_layout_20.rst`).

**This checkout** is not a release. It holds five changes after release
2.0, laid out together in run 54 (`runs/r25_rate_pair.rst`) on the same
outline, pins and pin order. Run 51 (`runs/r23_fire_slots.rst`) laid out
the first three, and the fourth changed assertion code alone (run 52,
`runs/r24_stopped_reset.rst`).

- The crossing buffer's counted pointer hold, open in release 2.0 (CB), is
  replaced by a four-phase reset exchange at each end (specification,
  section 8.1; design review, section 9.3), first laid out in run 47.
- Five defects seen at the ports are mended (design review, section 11).
  The scheduler now holds a stream while either the ingress's or the
  framer's copy of its activity has it active, and drops every SDP of a
  stream that neither holds, so a disable no longer lets waiting SDPs out
  before their frame. An SDP under way is cut, counted once, at the MTP
  boundary that makes its stream inactive, and its other words never
  follow. A stream runs only while it is active in the framer's copy, so
  it waits for its fill target after a reset or an enable. Each stream has
  a fire slot of its own, held until the SDP's last word, so one stream's
  waiting SDPs no longer hold back another's. The design's assertions are
  armed only once every domain has been reset in func after a shift. The
  changed plan was reviewed before it was built (findings R1 to R10), and
  each case has a test in the bench that fails on commit `20a8c5d` and
  passes here.
- The core skew is taken over every sink of the domain, the West branch
  included. It is 111.2 ps at SS in func, shift and capture against 80 ps
  in run 54, because the branch leads the core mean by 92.6 ps at SS
  (52.1 ps at FF)
  so that the West inputs meet hold at FF. Three other leads were tried
  (runs 48 to 50, `runs/r22_core_skew.rst`), and none met the skew and both
  hold-cell limits, so the skew at SS stands as a listed miss in
  `signoff/pending` (specification, section 12.6).
- An assertion that compares values across several edges now holds off
  where its domain was in reset at any edge of that span (specification,
  section 10). A core reset that comes while `core_clk` is stopped reaches
  the domain for one edge only, and failed two such checks in the
  scheduler and the framer. The resets run has a case for it, which fails
  on commit `43212da` and passes here. Synthesis removes the assertions,
  and the netlist, DEF, SPEF and views came out byte for byte as run 51's.
- The pacing takes `MVID` and `NVID` from the same snapshot: the rate loop
  keeps a copy of each `NVID`, loaded at the same edges as `MVID` behind a
  clock gate of its own, and the framer copies both from it, so a stream
  keeps to `MVID/NVID` of its slots across a snapshot (specification,
  sections 5 and 7.3; design review, section 12). The rate_loop run has a
  case for it, which fails on commit `e44c01e` and passes here, and the
  assertion `rate_pair` holds `MVID` at or below `NVID` at the pacing.

Run 54 rebuilt and judged this checkout from a fresh clone of commit
`01ed77a` with an empty build and `HOME`: `make signoff` ended SIGNOFF PASS
on `signoff/dpoa.toml` (31 passed; frozen, antenna and levels N/A; planted
faults 18 of 18, record 17 of 17), and every own script passed: scan shift,
capture at zero delay and with SDF over twelve windows a corner (narrowest
core pulse 566 ps at SS), reset, targets (with the core skew open as
listed), floorplan with the pin table, chains, views, exceptions, `scan_en`
proof and timing, `make metastability` 104 of 104 at seeds 1 to 8, and the
formal check of the handshake pair (17 assertions proved, 4 covers,
332 s). The run took 78 minutes, and `make ci` passed on commit `d812c4d`,
which differs from it in documents only, from a clean clone with an empty
`HOME` in 20 minutes. The sign-off command does not measure the core
skew over every sink, which misses its target at SS and stands open in
`signoff/pending`, so the block is not signed off against every target of
the specification. Later commits change documents only.

For chip integration, this checkout keeps release 2.0's outline (171.936 x
179.280 um), pins and pin order, which the floorplan check holds to
`views/dpoa_pins.txt`, the minimum reset length of 60 ns, the start-up rule
and the rule that every domain is reset in func after a shift. Its netlist,
GDS, SPEF and timing views are new. At the ports, a snapshot's enables and
slot table now reach the scheduler and framer as specification 7.1 states,
`SDP_DROP_COUNT` also counts the SDPs of a stream that becomes inactive and
those cut at an MTP boundary, and steps by up to 41 in a cycle (interface,
sections 2.3 and 4.2). After a snapshot a stream keeps to `MVID/NVID` of
its slots from the first slot. The West-port registers are clocked 52.1 ps
ahead of the core tree's mean at FF in run 54 (`doc/integration.rst`).

The earlier releases are built from their own commits with `make signoff`.
The block's functional ECO flow (the `eco-` targets, `doc/eco.rst`), which
the current layout does not need, stays in the tree outside the build and
CI, and runs with release 1.2's patch at the commits of releases 1.2 and
1.3:
release 1.3 is `08bd013` (run 37, `runs/r18_release.rst`), release 1.2 is
`9029c87` (run 33, `runs/r14_release.rst`), release 1.1 is `6dea49d` (run
27, `runs/r12_release.rst`) and release 1.0 is `88ae1dd` (run 19,
`runs/r10_release.rst`). The commits of 1.2 and 1.3 build release 1.1's
layout and the release 1.2 ECO on it, and judge both. Releases 1.1 to 1.3
were signed off. Release 1.3 left M2 open as a listed miss of its frozen
RTL, which release 2.0 fixes.

The table gives each target of the specification for release 2.0 (run 46,
the layout of run 43) and for this checkout (run 54,
`runs/r25_rate_pair.rst`). Rows marked
"sign-off" are the sign-off command's figures; the others come from the
project's own scripts on the same layout. Figures that involve the SRAMs
are estimates, because their timing views are typical only.

| Target (specification) | Limit | Release 2.0 (run 46, layout of run 43) | This checkout (run 54) | Source |
|---|---|---|---|---|
| Setup, SS 5 % OCV: func, shift, capture | slack >= 0 | +78.8, +452.4, +78.8 ps | +53.2, +339.2, +53.2 ps | sign-off `slack` |
| Hold, FF: func, shift, capture | slack >= 0 | +12.7, +12.7, +12.7 ps | +12.4, +12.4, +12.4 ps | sign-off `slack` |
| Hold cells on the final layout | <= 1,109 | 1,005 | 904 | `make targets` |
| Hold cells on the West inputs | <= 100 | 68 | 0 | `make targets` |
| Placed cells (taps and fill aside) | about 50,000 | 50,795: 50,165 of the function and 630 spare | 50,485: 49,855 of the function and 630 spare | sign-off `placement` |
| Spare cells, and the farthest core point from a group | about 1 %, 25 um | 630 in 42 groups (1.24 %), 23.6 um | 630 in 42 groups (1.25 %), 23.6 um | `make targets` |
| Standard-cell area | reported | 10,517.6 um2 | 10,489.3 um2 | sign-off `placement` |
| Power at TT, sustained workload | reported | 55.63 mW | 55.64 mW | sign-off `power` |
| Ingress throughput (`bench_ingress_gbps`) | >= 108.8 Gb/s | 108.84 Gb/s | 108.84 Gb/s | sign-off `bench` |
| Die area (outline fixed at RTL freeze) | <= 30,825 um2 | 30,824.7 um2, outline, pins and pin order of release 1.1 | 30,824.7 um2, the same outline, pins and pin order | sign-off `goals`, `make check-floorplan` |
| Utilization at the floorplan | 56 % | 56.13 % | 55.89 % | `make targets` |
| Aspect ratio | 1.0 to 1.3 | 1.043 | 1.043 | `make targets` |
| SLVT share of standard cells | <= 25 % | 4.0 % | 3.8 % (1,907 of 50,485) | `make targets` |
| Skew within each domain, registers and SRAM clock pins, every corner and mode | <= 80 ps | 50.5 ps (core, SS) without the West branch; not judged over every sink | core over every sink, West branch included: 111.2 ps at SS in each mode, **missed, listed in `signoff/pending`**; 69.3 ps at FF; lnk 29.4 ps, pclk 14.0 ps | `make targets` |
| West branch's lead on the core mean at FF | 42 to 65 ps | 46.2 ps (81.4 ps at SS) | 52.1 ps (92.6 ps at SS) | `make targets` |
| core_clk insertion at SS, pin to mean sink | 350 +/- 25 ps | 330.5 to 331.0 ps | 328.5 to 329.0 ps | `make targets` |
| lnk_clk and pclk insertion at SS | <= 350 ps | 189.4 and 205.7 ps | 168.9 and 231.4 ps | `make targets` |
| core_clk insertion at FF (for integration) | reported | 210.7 to 211.2 ps | 207.7 to 208.1 ps | `make targets` |
| Signal routing layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | sign-off `routing` |
| Static IR drop per rail | <= 3 % | 1.97 % (13.8 mV) | 1.97 % (13.8 mV) | sign-off `ir` |
| DRC | no class beyond a stock block's | none, 65 of 324 windows | none, 65 of 324 windows | sign-off `drc` |
| Capture-mode simulation, zero delay | exact 0, 1, 2 pulses, no runt | pass | pass | `make capture-sim` |
| Capture-mode simulation, SDF at SS and FF | no pulse under the minimum width, no extra edge | pass (narrowest core pulse 564 ps at SS), the twelve windows a corner | pass (narrowest core pulse 566 ps at SS), the twelve windows a corner | `make capture-sim-timed` |
| `scan_en` slack, both edges at every SE, TE, chain-end and switch pin, SS and FF | slack >= 0 | +544.9 ps (`scan_out` tails, SS); SE and TE pins +2,735.4 ps | +461.4 ps (`scan_out` tails, SS); SE and TE pins +2,497.6 ps | `make scan-enable-timing` |
| Bench runs with late-resolving synchronizers, RTL, seeds 1 to 8 | every run passes | 96 of 96; the run of resets wholly inside capture, outside the bench list, fails at every seed (listed, CB) | 104 of 104, the run of resets wholly inside capture among them | `make metastability` |
| The same on the synthesized and final netlists, seed 1 | every run passes | 24 of 24, the saturation runs in 5,687 s (synthesized) and 11,740 s (final) (run 45) | 22 of 22, every run but saturation, on the netlists of run 54 with the bench of `eb623f3`; the saturation runs (about three hours) not run on these netlists | `make metastability-gates` |

## Build and test

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the reference model's own tests, the clock-controller testbench and
its planted faults, the block testbench with late-resolving synchronizers
over eight seeds, the block testbench through the sign-off command (`lock`,
`design`, `bench`, `coverage`, `mutants`), synthesis and the layout flow
through global placement with its checks, the equivalence proof of the
placed netlist against the RTL, the early sign-off run on the placed design,
and the floorplan and scan check. `.ci/run` stops it after 170 minutes and
says so.

Other targets:

| Target | Result |
|---|---|
| `make` | every result from the committed files: the layout of this checkout and its views |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the layout stages, each restarted from the stage whose inputs changed |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order and chain tables for chip integration (`doc/integration.rst`) |
| `make signoff` | a clean rebuild to GDS and views, the sign-off command on `signoff/dpoa.toml`, then the project's own scripts |
| `make formal-handshake` | the formal check of the register file's handshake pair, which fails on an undecided property or a time-out (`doc/model_checking.rst`, section 7) |
| `make model` | the Murphi models of the replay scheduler (outside CI) |
| `make scan-sim`, `make capture-sim`, `make reset-sim` | scan shift, capture-mode and four-state reset simulations of the netlist |
| `make capture-sdf`, `make capture-sim-timed` | SDF of the routed block at SS and FF, and the capture-mode simulation with those delays |
| `make capture-sim-timed-fault`, `make clocking-faults`, `make netlist-sim-faults` | planted faults that the timed capture simulation, the controller testbench and the netlist benches must catch |
| `make targets` | the targets that the sign-off command does not measure, the hold cells by class, the spare cells, and their summary |
| `make check-floorplan`, `make check-chains` | the floorplan, pin table and scan rules, and the chain rules on the routed layout |
| `make scan-enable-proof`, `make scan-enable-timing` | the proof that the shift exception names exactly the D inputs of the cells whose SE is held at 1, and both edges of `scan_en` at every pin they reach, at SS and FF |
| `make metastability` | every bench run with synchronizer first stages that resolve late, and the run of core and link resets wholly inside capture, seeds 1 to 8, on the RTL |
| `make metastability-gates` | the bench runs on the synthesized and final netlists with the same model, seed 1 (outside `make signoff`; its saturation runs take over an hour) |
| `make exceptions` | the timing exceptions of each mode, by reason, with the endpoints that each covers |
| `make check-views`, `make update-views` | the read-back check of the hand-off views, and the committed pin order and chain tables |
| `make eco-gds` and the other `eco-` targets | the block's ECO flow on a routed database, given a patch by `ECO_PATCH_RTL` and `ECO_PATCH_POINTS` (`doc/eco.rst`) |
| `make own-checks` | every own script above, as `make signoff` runs them |

## Tools

The project needs the installed synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout, Verilator, Python 3, ImageMagick's
`convert` (pictures), `patch`, rumur (for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The machine's `signoff` command is the project's sign-off; only
its verdict SIGNOFF PASS counts as signed off. `tools/README.rst` names the
tools, their versions and which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, release 2.0 with the changes of this checkout |
| `tb/` | the self-checking top-level testbench and its model of late-resolving synchronizers |
| `model/` | the Python reference model and its tests |
| `formal/` | the Murphi models of the scheduler protocol, and the formal check of the handshake pair |
| `constraints/` | SDC per mode (func, shift, capture) and for the flow |
| `flow/` | the layout scripts, one per stage, their settings, and the ECO flow |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks of the floorplan, targets and views, and report scripts |
| `tests/` | clocking and netlist testbenches, the runners of the metastability runs, test inputs in `tests/cases/`, planted faults in `tests/faults/` |
| `views/` | the generated pin order and scan-chain tables, compared with each build |
| `sim/` | simulation models of the SRAM macros |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `doc/` | specification, interface, ECO flow, integration notes, design review, model checking |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL freeze of `16f0fcb` was opened for release 2.0, for M2 and for
release 1.2's function only; every unit, the 12 SRAM macros at their sizes,
`SCHED_ENTRIES` 32, the pipeline and the ports are unchanged. Release 1.2's
patches and its sign-off configuration left the repository with it, since
`rtl/` and `tb/` now hold them; their ECO stages stay as the block's ECO
flow (`doc/eco.rst`), which release 2.0 does not exercise. The outline was
fixed at RTL freeze at 171.936 x 179.280 um and is a locked goal. This
checkout opens the freeze again for the crossing buffer's exchange and the
mends of design review, sections 11 and 12: the scheduler's shared two-entry fire
FIFO becomes one fire slot per stream, and the framer reads each SDP word
from its slot, and the rate loop gives each stream's `NVID` with its
`MVID`. The 12 SRAM macros at their sizes, `SCHED_ENTRIES` 32 and the ports
are unchanged.

Closed in release 2.0:

- M2: after a core reset through the test bypass with the pclk switch
  handing back late, the status handshake no longer loses a toggle. Its
  trace, every case of the same cause and the review of the new exchange
  with its findings H1 to H5 and F1 to F3 are in `doc/design_review.rst`,
  sections 8.1 and 9. The registers run and the new reset cases pass with
  late-resolving synchronizers at seeds 1 to 40 on the RTL.
- The testbench takes in the runs and checks of release 1.2's bench patch,
  and ends three runs with new cases: a core, link or pclk reset of exactly
  60 ns started in every cycle of a snapshot and of a status transfer on
  both channels, and resets of each domain through the test bypass with the
  pclk switch handing back 0 to 9 cycles late (design review, section 9.1).
- The West-port inputs take 68 hold cells against 423, the SRAM clock
  buffers are driven apart and skew is 50.5 ps against 69.5 ps, and 630
  spare cells stand in 42 groups within 25 um of every core point.
- Release 1.2's configuration, the committed byte-code under
  `tests/metastability/`, and the repeated pending logic and parasitic
  annotation check left the repository or were written once.

Open in release 2.0, and listed in its `signoff/pending`: the crossing
buffer's counted pointer hold (CB, above), at seeds 1 to 8 of
bypass_inside_capture. It is closed in this checkout.

Open in this checkout, and listed in its `signoff/pending`: the core skew
over every sink of the domain at SS in func, shift and capture (111.2 ps
against 80 ps in run 54, above). The design is therefore not signed off against
every target.

Other points that are open or were not checked:

- DRC runs on the 65 of the die's 324 windows that the command draws.
  Two more draws on each release layout (`--seed 2` and `--seed 3`) passed;
  their overlap was not worked out (`runs/r10_release.rst`,
  `runs/r12_release.rst`).
- This is one flat level, so flat timing across a hierarchy does not apply.
- The bench's pacing check for too few data words arms only where a ring
  holds many words (the discards run), and the SDP latency in core cycles is
  exact only while the framer writes every cycle.
- The lane model's pacing check takes a new snapshot's `NVID` at once and
  its `MVID` as a range for 3 us, so it cannot see a slot paced with the
  values of two snapshots. The rate_loop run's case bounds the data words
  in a row after a load instead, for one stream, one rate change and 20
  passes, and the assertion `rate_pair` holds `MVID` at or below `NVID` at
  the framer in every run.
- In the bench's capture run, exact pulse counts are judged after arming
  with `scan_clk` parked; after a real shift only what a reset in capture
  sets is judged, because the chains leave scan data. The netlist capture
  simulations count the pulses after a real shift.
- The design's assertions are armed only once every domain has been reset
  in func for four edges after a shift (specification, section 10), and the
  testbench also holds them off until the power-up reset has acted; the reset runs start from random register values
  (seeds 13 and 16), and every run passed from seeds 1 to 60
  (`runs/r07_capture_run.rst`).
- The timed capture simulation runs one seed. After its six loaded
  patterns it sweeps twelve capture windows over the phases of `core_clk`
  and `lnk_clk` at the fall of `scan_en`, among them each switch first
  stage's setup edge, and judges those windows on their pulses only
  (`runs/r16_capture_phases.rst`).
- The reset synchronizers' test bypass stands as a listed crossing without
  verification, with its reason in `signoff/dpoa.toml`.
- The sign-off modes still hold `scan_en` by case analysis. Its edges are
  timed by `make scan-enable-timing` against the tester's rules, with the
  scan latch's D to Q arc taken from the delay calculation without the 5 %
  derate, and the first stage's hold time left out of F1
  (`runs/r15_scan_enable.rst`).
- The timed capture windows set the phase of the fast clocks against the
  fall of `scan_en`, not against `scan_clk` independently, and only the fall
  is placed at a first stage's setup edge (`runs/r16_capture_phases.rst`).
- The mode constraints find the scan flops by library cell, so a top that
  reads them flat must scope that query to the block (`doc/integration.rst`).
- The saturation run lasts 2,213 us, set by 65,535 idle blocks on the link
  and one crossing-buffer word for each underrun. It checks the `irq` pin
  with `IRQ_STATUS`, steps `SDP_DROP_COUNT` by 34 from 0xFFFD, reads the
  underrun and idle counts at the exact values that the lanes showed, and
  runs with the lane checker on.
- Mutants on the RTL of this checkout: the sign-off command caught 27 of 30 and 19 of 20 (commit `01ed77a`, run 54). The survivors 1, 14, 15
  and 91 and why no port shows them are in `doc/design_review.rst`, section
  9.2. One of them, `!masked` held at 1 in the link channel's status
  capture, survives because no run takes a link status toggle while the
  channel masks it. Mutant 5 of run 51's first draw, a stream bit of the
  grant, survived until the sdp run put SDPs of streams 1 to 3 through
  entries 1 to 31 (design review, section 11).
- The West-port registers hang on a branch of the core tree of their own,
  50 ps ahead of the mean at FF by design (52.1 ps in run 54, specification,
  section 12.6) and listed as clocked apart in `signoff/dpoa.toml`. Their
  inputs take no hold cell in run 54 against 423 in release 1.1; the paths
  from those registers into the second ingress stage lose the same lead and
  take hold cells instead. The lead is also what puts the core skew over
  every sink beyond 80 ps at SS.
- Each SRAM clock buffer is driven by a tap buffer of its own, so no tree
  buffer drives one. The lead of `u_ram_s0_hi` came 0.2 ps under its plan
  of 15 ps after every retry (`runs/r19_layout_20.rst`).
- The 42 spare groups are for a metal-only ECO. No ECO has used them, the
  ECO flow has no step that maps a patch onto them yet (`doc/eco.rst`), and
  their flops' clock pins hang on the core tree.
- Global routing of the release 2.0 layout passed with no overflow, but
  runs 38 to 40 overflowed by one or two tracks over the pin edge of
  `u_ram_s2_hi`, where only M6 runs horizontally, so its margin there is
  small. Run 51's layout routed without overflow, but a version of its RTL
  with 64 more sinks on the core root left one M7 edge over capacity beside
  the root (`runs/r23_fire_slots.rst`). Run 54 routed without overflow.
- The hold cells follow the core tree's depth closely: the 96 registers of
  the `NVID` copy on the core root gave a tree one level deeper and 1,506
  hold cells against the limit of 1,109, and behind a clock gate 904
  (`runs/r25_rate_pair.rst`).
- The reset exchange's loop has no reset by design, since every forced
  level that was tried broke the order that the formal check proves
  (design review, section 9). A four-state RTL simulation comes out known,
  and the gate-level four-state runs (`make reset-sim`, `make
  metastability-gates`) start the loop's 32 registers from seeded values,
  as silicon powers up, while every other register starts unknown (design
  review, section 10). The formal check proves the exchange from any start
  state under the start-up rule.
- The sign-off command's bench may not bind into the design, so its bench,
  gate simulations, coverage and mutants run without the metastability
  model. `make metastability` runs on the RTL in `make signoff` and in CI;
  `make metastability-gates` runs outside `make signoff`, because its two
  saturation runs take over an hour each. The model lets only the bits of
  an input's last change resolve late (design review, section 8, M3), and
  a reset stage only where an edge of its clock follows the pin's move
  within one and a half periods, since a pin that moved while the clock
  was stopped has settled before the next edge.
