# Gubbion-DPOA

Gubbion-DPOA is the DisplayPort OUT tunnel adapter of a USB4 dock router: one
flat ASAP7 block that takes tunneled DisplayPort packets from the router on a
128-bit bus at 850 MHz, rebuffers up to four MST streams in SRAM, regenerates
their rates, fires panel-replay and adaptive-sync packets at their line
position, and drives a four-lane UHBR10 PHY with 128b/132b data at 625 MHz.
An APB4 register file on a 100 MHz clock holds its settings. The
specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`.

![Routed layout of release 2.0, run 43, equal to run 46](runs/r19_routed.png)

**Release 2.0** is commit `9dd935b`, signed off from a fresh clone with an
empty build and `HOME` (run 46, `runs/r20_release.rst`): `make signoff`
ended SIGNOFF PASS on `signoff/dpoa.toml` (31 passed; frozen, antenna and
levels N/A) with every own script passing except the listed misses of
that commit's `make outside-spec` (below), `signoff run --release` ended
SIGNOFF PASS with all 14 planted faults caught, and `signoff run --record`
wrote its figures to that commit's `runs/signoff.csv`. It is a new revision of the block: the RTL freeze
was opened for two changes only, and the block has a new layout on the same
outline, pins and pin order.

- The register file's handshakes with the core and link domains get a reset
  exchange in place of the counted reset holds that let finding M2 through
  (`doc/design_review.rst`, sections 8.1 and 9; specification, section 2.4).
  Each end now waits for its reset state to come back from the other end
  before it clears its toggles and before it sends again, so neither end
  judges from a count of its own cycles what the other end has seen. A
  formal check of the handshake pair, with free, stoppable clocks, free
  resets and late-resolving first stages, proves the new exchange (all 17
  assertions, the bounds among them, and 4 covers reached, in 398 s in run
  46) and fails on release 1.1's exchange, which the sign-off command plants
  as a fault (`make formal-handshake`, `doc/model_checking.rst`, section 7).
- Release 1.2's function is in `rtl/`: the twelve event counters stop at
  0xFFFF, and `VERSION` reads 0x00020020 (version 2, revision 0).
- The new layout gives the West-port registers a branch of the core tree of
  their own, drives each SRAM clock buffer from a tap buffer of its own, and
  places 42 groups of spare cells for a later metal-only ECO
  (`runs/r19_layout_20.rst`).

One item stayed open in release 2.0: the crossing buffer still cleared its
pointers a count of its own cycles after a reset (design review, section 9,
CB). A core or link reset through the test bypass wholly inside capture,
with the other fast tree given no pulse and no functional reset afterwards,
broke its levels, and the run that makes it stood in `signoff/pending` at
seeds 1 to 8.

**After release 2.0**, this checkout closes CB. The crossing buffer has a
four-phase reset exchange at each end, built from the register file's
exchange module with an echo that waits for the answering side's own
pointer clear (specification, section 8.1). The plan was reviewed before it
was built, by a reviewer given the requirements and the plan, and its
findings X1 to X6 are in `doc/design_review.rst`, section 9.3. The run of
resets wholly inside capture now passes at seeds 1 to 40 and runs in
`make metastability`, the test-exit rule asks for a functional reset after
a shift only, and `signoff/pending` is empty. Run 47
(`runs/r21_crossing_exchange.rst`) laid the new RTL out on the same
outline, pins and pin order, with global routing keeping 15 % of M6 in
place of 25 %. Its sign-off run passed every check but `rebuilt`, whose
committed scan-chain table still held release 2.0's chains and was
rewritten by `make update-views`, and every own script passed. A second whole run of the sign-off command then ended SIGNOFF PASS (31
passed). It was made in a working checkout
and is not a release: the next release builds it from a fresh clone with
`signoff run --release`.

For chip integration, release 2.0 brings a new netlist, GDS, SPEF and timing
views on the outline (171.936 x 179.280 um), pins and pin order of release
1.1, which the floorplan check holds to `views/dpoa_pins.txt`. The minimum
length of each reset stays 60 ns. New are a start-up rule (all three resets
asserted together from power-up, with every clock running, for at least
100 ns), the rule that every domain is reset in func after the test modes,
the meaning of `STATUS` bits 0 and 1 (a reset exchange in progress), and
the West-port registers clocked ahead of the core tree's mean (46.2 ps at
FF in run 46)
(`doc/integration.rst`, `doc/interface.rst`, section 4.5).

The earlier releases are built from their own commits with `make signoff`:
release 1.3 is `08bd013` (run 37, `runs/r18_release.rst`), release 1.2 is
`9029c87` (run 33, `runs/r14_release.rst`), release 1.1 is `6dea49d` (run
27, `runs/r12_release.rst`) and release 1.0 is `88ae1dd` (run 19,
`runs/r10_release.rst`). The commits of 1.2 and 1.3 build release 1.1's
layout and the release 1.2 ECO on it, and judge both. Releases 1.1 to 1.3
were signed off. Release 1.3 left M2 open as a listed miss of its frozen
RTL, which release 2.0 fixes.

The table gives each target of the specification for release 1.2 (run 33,
the ECO on release 1.1's layout) and release 2.0 (run 46, layout of run 43). Rows marked
"sign-off" are the sign-off command's figures; the others come from the
project's own scripts on the same layout. Figures that involve the SRAMs
are estimates, because their timing views are typical only.

| Target (specification) | Limit | Release 1.2 (ECO, run 33) | Release 2.0 (run 46, layout of run 43) | Source |
|---|---|---|---|---|
| Setup, SS 5 % OCV: func, shift, capture | slack >= 0 | +55.4, +561.3, +55.4 ps | +78.8, +452.4, +78.8 ps | sign-off `slack` |
| Hold, FF: func, shift, capture | slack >= 0 | +14.3, +14.3, +11.1 ps | +12.7, +12.7, +12.7 ps | sign-off `slack` |
| Hold cells on the final layout | <= 1,500, from 2.0 <= 1,109 | 1,110 | 1,005 | `make targets` |
| Hold cells on the West inputs (from 2.0) | <= 100 | 423 | 68 | `make targets` |
| Placed cells (taps and fill aside) | about 50,000 | 50,527 | 50,795: 50,165 of the function and 630 spare | sign-off `placement` |
| Spare cells, and the farthest core point from a group (from 2.0) | about 1 %, 25 um | n/a | 630 in 42 groups (1.24 %), 23.6 um | `make targets` |
| Standard-cell area | reported | 10,480.3 um2 | 10,517.6 um2 | sign-off `placement` |
| Power at TT, sustained workload | reported | 55.44 mW | 55.63 mW | sign-off `power` |
| Ingress throughput (`bench_ingress_gbps`) | >= 108.8 Gb/s | 108.84 Gb/s | 108.84 Gb/s | sign-off `bench` |
| Die area (outline fixed at RTL freeze) | <= 30,825 um2 | 30,824.7 um2, outline, pins and pin order unchanged | 30,824.7 um2, outline, pins and pin order of release 1.1 | sign-off `goals`, `frozen` |
| Utilization at the floorplan | 56 % | 56.10 % | 56.13 % | `make targets` |
| Aspect ratio | 1.0 to 1.3 | 1.043 | 1.043 | `make targets` |
| SLVT share of standard cells | <= 25 % | 3.0 % (1,511 of 50,527) | 4.0 % | `make targets` |
| Skew within each domain, registers and SRAM clock pins | <= 80 ps | 69.5 ps (core, func, SS) | 50.5 ps (core, SS), West branch apart | `make targets` |
| West branch's lead on the core mean at FF (from 2.0) | 42 to 65 ps | n/a | 46.2 ps (81.4 ps at SS) | `make targets` |
| core_clk insertion at SS, pin to mean sink | 350 +/- 25 ps | 338.2 ps | 330.5 to 331.0 ps | `make targets` |
| lnk_clk and pclk insertion at SS | <= 350 ps | 190.6 and 205.4 ps | 189.4 and 205.7 ps | `make targets` |
| core_clk insertion at FF (for integration) | reported | 214.6 to 215.1 ps | 210.7 to 211.2 ps | `make targets` |
| Signal routing layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | sign-off `routing` |
| Static IR drop per rail | <= 3 % | 1.97 % (13.8 mV) | 1.97 % (13.8 mV) | sign-off `ir` |
| DRC | no class beyond a stock block's | none, 65 of 324 windows | none, 65 of 324 windows | sign-off `drc` |
| Capture-mode simulation, zero delay | exact 0, 1, 2 pulses, no runt | pass (routed netlist) | pass | `make capture-sim` |
| Capture-mode simulation, SDF at SS and FF | no pulse under the minimum width, no extra edge | pass (562 ps against 97.2 ps), the same windows | pass (narrowest core pulse 564 ps at SS), the twelve windows a corner | `make capture-sim-timed` |
| `scan_en` slack, both edges at every SE, TE, chain-end and switch pin, SS and FF (from 1.3) | slack >= 0 | +266.4 ps; SE and TE pins +2,518.4 ps | +544.9 ps (`scan_out` tails, SS); SE and TE pins +2,735.4 ps | `make scan-enable-timing` |
| Bench runs with late-resolving synchronizers, RTL, seeds 1 to 8 (from 1.3) | every run passes | 95 of 96: the same run fails (open) | 96 of 96; the run of resets wholly inside capture, outside the bench list, fails at every seed (listed, CB) | `make metastability` |
| The same on the synthesized and final netlists, seed 1 (from 1.3) | every run passes | 20 of the 22 released runs: registers fails on both netlists (open); the saturation run passed on the synthesized netlist in 77 min and had not finished on the final one (run 36) | 24 of 24, the saturation runs in 5,687 s (synthesized) and 11,740 s (final) (run 45) | `make metastability-gates` |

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
| `make` | every result from the committed files: the layout of release 2.0 and its views |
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
| `rtl/` | SystemVerilog, one module per file, release 2.0 |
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
fixed at RTL freeze at 171.936 x 179.280 um and is a locked goal.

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
bypass_inside_capture. It is closed after release 2.0 in this checkout
(run 47), and the list is empty.

Other points that are open or were not checked:

- DRC runs on the 65 of the die's 324 windows that the command draws.
  Two more draws on each release layout (`--seed 2` and `--seed 3`) passed;
  their overlap was not worked out (`runs/r10_release.rst`,
  `runs/r12_release.rst`).
- This is one flat level, so flat timing across a hierarchy does not apply.
- The bench's pacing check for too few data words arms only where a ring
  holds many words (the discards run), and the SDP latency in core cycles is
  exact only while the framer writes every cycle.
- In the bench's capture run, exact pulse counts are judged after arming
  with `scan_clk` parked; after a real shift only what a reset in capture
  sets is judged, because the chains leave scan data. The netlist capture
  simulations count the pulses after a real shift.
- The testbench holds the design's own assertions off until the power-up
  reset has acted; the reset runs start from random register values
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
  with `IRQ_STATUS`, steps `SDP_DROP_COUNT` by 3 from 0xFFFD, reads the
  underrun and idle counts at the exact values that the lanes showed, and
  runs with the lane checker on.
- Mutants on the release 2.0 RTL: the sign-off command caught 27 of 30 and
  19 of 20; the four survivors and why no port shows them are in
  `doc/design_review.rst`, section 9.2. One of them, `!masked` held at 1 in
  the link channel's status capture, survives because no run takes a link
  status toggle while the channel masks it.
- The West-port registers hang on a branch of the core tree of their own,
  50 ps ahead of the mean at FF by design (specification, section 12.6) and
  listed as clocked apart in `signoff/dpoa.toml`. Their inputs take 68
  hold cells against 423 in release 1.1; the paths from those registers into
  the second ingress stage lose the same lead and take about 290 hold cells
  instead.
- Each SRAM clock buffer is driven by a tap buffer of its own, so no tree
  buffer drives one. The lead of `u_ram_s0_hi` came 0.2 ps under its plan
  of 15 ps after every retry (`runs/r19_layout_20.rst`).
- The 42 spare groups are for a metal-only ECO. No ECO has used them, the
  ECO flow has no step that maps a patch onto them yet (`doc/eco.rst`), and
  their flops' clock pins hang on the core tree.
- Global routing of the release 2.0 layout passed with no overflow, but
  runs 38 to 40 overflowed by one or two tracks over the pin edge of
  `u_ram_s2_hi`, where only M6 runs horizontally, so its margin there is
  small.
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
  an input's last change resolve late (design review, section 8, M3).
