# Gubbion-DPOA

Gubbion-DPOA is the DisplayPort OUT tunnel adapter of a USB4 dock router: one
flat ASAP7 block that takes tunneled DisplayPort packets from the router on a
128-bit bus at 850 MHz, rebuffers up to four MST streams in SRAM, regenerates
their rates, fires panel-replay and adaptive-sync packets at their line
position, and drives a four-lane UHBR10 PHY with 128b/132b data at 625 MHz.
An APB4 register file on a 100 MHz clock holds its settings. The
specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`.

![Routed layout of release 2.0, run 43](runs/r19_routed.png)

**Release 1.3** is commit `08bd013`. It leaves the layouts of releases
1.1 and 1.2 unchanged and closes three gaps of their hand-off record: both
edges of `scan_en` are timed at every pin that they reach, against the
tester's rules that the integration notes now state (`make
scan-enable-timing`, `runs/r15_scan_enable.rst`); the testbench gains a
model in which synchronizer first stages resolve late, run on the RTL and
on both netlists (`make metastability`, `make metastability-gates`,
`runs/r17_metastability.rst`); and the timed capture simulation sweeps the
start phases of the fast clocks (`runs/r16_capture_phases.rst`).
On a fresh clone of that commit (run 37, `runs/r18_release.rst`), `make
signoff` ended SIGNOFF PASS on both configurations, every own script passed
on both layouts, the two runs with late-resolving synchronizers reporting
their one listed miss as open, and `signoff run --release` and then
`signoff run --record` ended SIGNOFF PASS on each configuration. Release 1.3 is therefore **signed off**, with
one fault of the frozen RTL that the new model found left open for a later
release (below).

**Release 1.2** is commit `9029c87`. It makes the twelve event counters stop
at 0xFFFF instead of wrapping, and `VERSION` read the revision 0x01
(0x00010120), as a functional ECO on the routed database of release 1.1: 279
cells added, none removed, moved or resized (`doc/eco.rst`,
`runs/r13_eco.rst`). Release 1.2 is **signed off**: on a fresh clone of that
commit, `make signoff` ended SIGNOFF PASS on both configurations,
`signoff/dpoa.toml` (release 1.1's layout, rebuilt) and
`signoff/dpoa_eco.toml` (the ECO), every own script passed on both layouts,
and `signoff run --release` and then `signoff run --record` ended SIGNOFF PASS on each (run
33, `runs/r14_release.rst`).

![Cells added by the release 1.2 ECO](runs/r13_eco_cells.png)

The picture shows the 278 patch cells (red) and the one hold cell of the
ECO (blue) over the outline and the SRAMs of release 1.1.

**Release 1.1** is commit `6dea49d` and was signed off (run 27,
`runs/r12_release.rst`): on a fresh clone, `make signoff` and then `signoff
run signoff/dpoa.toml --release` both ended SIGNOFF PASS. Release 1.1 takes
out the avoidable hold cells of release 1.0 with no change to the RTL: 1,109
remain, against 3,796 before and the plan's 1,500
(`runs/r11_hold_cells.rst`).

**Release 1.0** is commit `88ae1dd` (run 19, `runs/r10_release.rst`).

Each release still builds from its own commit with `make signoff`. From
the release 1.2 and 1.3 commits, `make` also rebuilds release 1.1's final database
into `build/dpoa` from the unchanged RTL and scripts, and `make eco-gds`
makes the ECO's layout and hand-off views from it into `build/dpoa_eco`;
`make signoff` judges both, `signoff/dpoa.toml` for release 1.1 and
`signoff/dpoa_eco.toml` for release 1.2.

The table gives each target of the specification against the figures of
release 1.0 (run 19), release 1.1 (run 27), release 1.2 (run 33) and the
new layout of release 2.0 (run 43, `runs/r19_layout_20.rst`) in
`runs/runs.rst`. Release 1.3 changes neither layout, so its run 37 gave
the figures of releases 1.1 and 1.2 again; the rows marked "from 1.3" are
its new checks on those two layouts (runs 34 to 37). Rows marked "sign-off"
are the sign-off command's figures; the others come from the project's own
scripts on the same layout. Figures
that involve the SRAMs are estimates, because their timing views are typical
only.

| Target (specification) | Limit | Release 1.0 | Release 1.1 | Release 1.2 (ECO) | Release 2.0 layout (run 43) | Source |
|---|---|---|---|---|---|---|
| Setup, SS 5 % OCV: func, shift, capture | slack >= 0 | +138.5, +284.1, +140.4 ps | +55.3, +564.6, +55.3 ps | +55.4, +561.3, +55.4 ps | +78.8, +452.4, +78.8 ps | sign-off `slack` |
| Hold, FF: func, shift, capture | slack >= 0 | +13.8, +13.8, +12.5 ps | +14.3, +14.3, +9.9 ps | +14.3, +14.3, +11.1 ps | +12.7, +12.7, +12.7 ps | sign-off `slack` |
| Hold cells on the final layout | <= 1,500, from 2.0 <= 1,109 | 3,796 | 1,109 | 1,110 | 1,005 | `make targets` |
| Hold cells on the West inputs (from 2.0) | <= 100 | not counted apart | 423 | 423 | 68 | `make targets` |
| ECO cells added, removed, moved, resized | <= 400, 0, 0, recorded | n/a | n/a | 279, 0, 0, 0 | n/a | sign-off `frozen`, `goals` |
| ECO nets rerouted | recorded | n/a | n/a | 693 | n/a | sign-off `frozen` |
| Placed cells (taps and fill aside) | about 50,000 | 52,858 | 50,248 | 50,527 | 50,795: 50,165 of the function and 630 spare | sign-off `placement` |
| Spare cells, and the farthest core point from a group (from 2.0) | about 1 %, 25 um | n/a | n/a | n/a | 630 in 42 groups (1.24 %), 23.6 um | `make targets` |
| Standard-cell area | reported | 10,606.0 um2 | 10,455.3 um2 | 10,480.3 um2 | 10,517.6 um2 | sign-off `placement` |
| Power at TT, sustained workload | reported | 55.49 mW | 55.44 mW | 55.44 mW | 55.63 mW | sign-off `power` |
| Ingress throughput (`bench_ingress_gbps`) | >= 108.8 Gb/s | 108.84 Gb/s | 108.84 Gb/s | 108.84 Gb/s | 108.84 Gb/s | sign-off `bench` |
| Die area (outline fixed at RTL freeze) | <= 30,825 um2 | 30,824.7 um2 | 30,824.7 um2 (171.936 x 179.280 um) | 30,824.7 um2, outline, pins and pin order unchanged | 30,824.7 um2, outline, pins and pin order of release 1.1 | sign-off `goals`, `frozen` |
| Utilization at the floorplan | 56 % | 56.10 % | 56.10 % | 56.10 % | 56.13 % | `make targets` |
| Aspect ratio | 1.0 to 1.3 | 1.043 | 1.043 | 1.043 | 1.043 | `make targets` |
| SLVT share of standard cells | <= 25 % | 3.7 % | 3.0 % (1,510 of 50,248) | 3.0 % (1,511 of 50,527) | 4.0 % (2,012 of 50,795) | `make targets` |
| Skew within each domain, registers and SRAM clock pins | <= 80 ps | 41.0 ps | 69.5 ps (core, func, SS) | 69.5 ps (core, func, SS) | 50.5 ps (core, func, SS), West branch apart | `make targets` |
| West branch's lead on the core mean at FF (from 2.0) | 42 to 65 ps | n/a | n/a | n/a | 46.2 ps (81.4 ps at SS) | `make targets` |
| core_clk insertion at SS, pin to mean sink | 350 +/- 25 ps | 338.3 ps | 338.1 ps | 338.2 ps | 330.5 to 331.0 ps | `make targets` |
| lnk_clk and pclk insertion at SS | <= 350 ps | 190.0 and 205.3 ps | 190.1 and 205.0 ps | 190.6 and 205.4 ps | 189.4 and 205.7 ps | `make targets` |
| core_clk insertion at FF (for integration) | reported | 215.7 ps | 214.6 to 215.1 ps | 214.6 to 215.1 ps | 210.7 to 211.2 ps | `make targets` |
| Signal routing layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off `routing` |
| Static IR drop per rail | <= 3 % | 1.97 % (13.8 mV) | 1.97 % (13.8 mV) | 1.97 % (13.8 mV) | 1.97 % (13.8 mV) | sign-off `ir` |
| DRC | no class beyond a stock block's | none, 65 of 324 windows | none, 65 of 324 windows | none, 65 of 324 windows | none, 65 of 324 windows | sign-off `drc` |
| Capture-mode simulation, zero delay | exact 0, 1, 2 pulses, no runt | pass | pass | pass (routed netlist) | pass | `make capture-sim` |
| Capture-mode simulation, SDF at SS and FF | no pulse under the minimum width, no extra edge | pass (565 ps) | pass (narrowest core pulse 562 ps at SS against 97.2 ps); from 1.3 also twelve windows a corner over the start phases, each switch's setup edge included | pass (562 ps against 97.2 ps), the same windows | pass (narrowest core pulse 564 ps at SS against 66.7 ps), the twelve windows a corner | `make capture-sim-timed` |
| `scan_en` slack, both edges at every SE, TE, chain-end and switch pin, SS and FF (from 1.3) | slack >= 0 | not timed | +266.4 ps (`scan_out` tails, SS); SE and TE pins +2,518.4 ps | +266.4 ps; SE and TE pins +2,518.4 ps | +544.9 ps (`scan_out` tails, SS); SE and TE pins +2,735.4 ps | `make scan-enable-timing` |
| Bench runs with late-resolving synchronizers, RTL, seeds 1 to 8 (from 1.3) | every run passes | not run | 87 of 88: registers at seed 6 fails (open) | 95 of 96: the same run fails (open) | not run on the release 2.0 RTL here | `make metastability` |
| The same on the synthesized and final netlists, seed 1 (from 1.3) | every run passes | not run | 20 of 22: registers fails on both netlists (open) | 20 of the 22 released runs: registers fails on both netlists (open); the saturation run passed on the synthesized netlist in 77 min and had not finished on the final one (run 36) | not run on this layout |  `make metastability-gates` |

Release 1.0 counted 3,628 hold cells as the cells that each stage added;
the count of `make targets`, which 1.1 introduced, finds 3,796 cells of hold
repair on the same layout. Setup at SS fell from +138.5 to +55.3 ps on a
rate-loop comparator path (`u_registers.u_core_agent.domain_config[289]` to
`u_rate_loop.mvid[52]`), where the repair stops at a margin of 0; skew rose
because the SRAM clock pins now lead the registers by 15 to 40 ps as planned
and two of their buffers load one small tree buffer.

## Build and test

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the reference model's own tests, the clock-controller testbench and
its planted faults, the block testbench with late-resolving synchronizers
over eight seeds, the block testbench through the sign-off command (`lock`,
`design`, `bench`, `coverage`, `mutants`),
synthesis and the layout flow through global placement with its checks, the
equivalence proof of the placed netlist against the RTL, the early sign-off
run on the placed design, the floorplan and scan check, and `lock`, `design`
and `bench` on the release 1.2 configuration, so that the patches of `eco/`
keep applying.

Other targets:

| Target | Result |
|---|---|
| `make` | every result from the committed files: release 1.1's layout and views, and the release 1.2 ECO on it |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the layout stages, each restarted from the stage whose inputs changed |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order and chain tables for chip integration (`doc/integration.rst`) |
| `make signoff` | a clean rebuild to GDS of release 1.1 and of the ECO, the sign-off command on each configuration, and the project's own scripts on each layout |
| `make model` | the Murphi models of the replay scheduler (outside CI) |
| `make scan-sim`, `make capture-sim`, `make reset-sim` | scan shift, capture-mode and four-state reset simulations of the netlist |
| `make capture-sdf`, `make capture-sim-timed` | SDF of the routed block at SS and FF, and the capture-mode simulation with those delays |
| `make capture-sim-timed-fault` | the same simulation on a copy whose core switch lacks its first stage, which must fail |
| `make eco` | the repair of the routed, extracted block, rerouting only the nets it touches |
| `make targets` | the targets that the sign-off command does not measure, the hold cells by class, and their summary |
| `make check-chains` | the scan-chain rules on the routed layout, in the order taken after the clock tree |
| `make scan-enable-proof` | the proof that the shift exception names exactly the D inputs of the cells whose SE is held at 1 |
| `make scan-enable-timing` | both edges of `scan_en` from its port to every SE, TE, chain-end and switch pin, against the tester's rules, at SS and FF |
| `make metastability`, `make eco-metastability` | every bench run with synchronizer first stages that resolve late, seeds 1 to 8, on the RTL of release 1.1 and of the ECO |
| `make metastability-gates`, `make eco-metastability-gates` | the same runs on the synthesized and final netlists of each layout, seed 1 (outside `make signoff`, about an hour a layout) |
| `make clocking-faults`, `make capture-sim-timed-fault` | the planted faults of the controller testbench, and a switch without its first stage in the timed capture simulation |
| `make exceptions` | the timing exceptions of each mode, by reason, with the endpoints that each covers |
| `make check-views`, `make update-views` | the read-back check of the hand-off views, and the committed pin order and chain tables |
| `make eco-sources`, `make eco-synth` | the patched RTL and bench under `build/dpoa_eco/src`, and the patched RTL synthesized by release 1.1's script |
| `make eco-bench`, `make eco-run BENCH_RUN=NAME` | the ECO's bench through the sign-off command, or one of its runs in the simulator |
| `make eco-patch`, `make eco-final`, `make eco-gds` | the patch logic and its edit list, the ECO stage on release 1.1's final database, and its GDS and hand-off views (`doc/eco.rst`) |
| `make eco-own-checks`, `make eco-picture` | every own script on the ECO layout, and the picture of the added cells |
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
| `rtl/` | SystemVerilog, one module per file, as released in 1.0 and 1.1 (locked) |
| `tb/` | the self-checking top-level testbench, and from release 1.3 its model of late-resolving synchronizers |
| `eco/` | release 1.2: the RTL and bench patches, the ECO's design record, the patch logic and where it joins the layout |
| `model/` | the Python reference model and its tests |
| `formal/` | the Murphi models of the scheduler protocol |
| `constraints/` | SDC per mode (func, shift, capture) and for the flow |
| `flow/` | the layout scripts, one per stage, and their settings |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks of the floorplan, targets and views, and report scripts |
| `tests/` | clocking and netlist testbenches, test inputs in `tests/cases/`, planted faults in `tests/faults/` |
| `views/` | the generated pin order and scan-chain tables, compared with each build |
| `sim/` | simulation models of the SRAM macros |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, the locked limits and the open items |
| `doc/` | specification, interface, ECO plan, integration notes, design review, model checking |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL was frozen at commit `16f0fcb`, and `rtl/` is unchanged since and
locked. Release 1.2's change is a patch in `eco/` applied to copies. The
testbench was opened again for release 1.3 only, for its model of
late-resolving synchronizers and the tests that it and the mutants called
for; every released run keeps every check it had. The outline was fixed at
RTL freeze at 171.936 x 179.280 um and is a locked goal.

Closed in release 1.3: both edges of `scan_en` at every SE, TE, chain-end
and switch pin at SS and FF on both layouts, with no pin below its budget,
so the tree of `scan_en` needed no repair; the least capture window of the
controllers as a requirement (specification, section 2.2) with its
assertion and planted fault; the timed capture simulation over twelve
windows a corner; and the tester's rules for `scan_en` (integration notes,
section 5.1); the saturation run's listed gaps of release 1.2. The
sign-off figures of both configurations are those of release 1.2.

Open in release 1.3, and listed in `signoff/pending` under the project's
own keys: with the synchronizers resolving late, the registers run fails at
seed 6 of eight on the RTL of both releases and at seed 1 on both netlists
of each layout. After a core reset through the test bypass, the status
handshake between the core and pclk domains loses a toggle and
`BAD_PACKET_COUNT` keeps its count from before the reset
(`doc/design_review.rst`, section 8, M2). The RTL is frozen, so the fault is
left for a later release; the run passes without the model.

Closed in release 1.2: the saturating counters and the revision field, as
an ECO that adds 279 cells to release 1.1's layout and moves, removes or
resizes none; every check of the sign-off command on the ECO configuration,
with the patched bench on the patched RTL and on both netlists (the
saturation run included) and the patched synthesis as the reference of
`equiv`; every own script on the ECO layout; and every target of the table
above. Nothing stood in `signoff/pending` at that release.

Closed in release 1.1: every check of the sign-off command in func, shift
and capture at SS and FF, the capture-mode simulations (zero delay and with
the routed block's delays), the hand-off views with their read-back check,
and every target of the specification in the table above, with the hold
cells at 1,109 against the plan's 1,500. Nothing stood in
`signoff/pending` at that release. Run 27 passed 31 checks, and `frozen`, `antenna` and
`levels` had nothing to judge.

Other points that are open or were not checked:

- Release 1.3's saturation run lasts 2,213 us, set by 65,535 idle blocks on
  the link and one crossing-buffer word for each underrun. It now checks the
  `irq` pin with `IRQ_STATUS`, steps `SDP_DROP_COUNT` by 3 from 0xFFFD,
  reads the underrun and idle counts at the exact values that the lanes
  showed, and runs with the lane checker on (`doc/eco.rst`, section 7).
- The ECO's patch reads each counter at its flops' QN pins and forms the
  domain resets again beside the patch; neither the flops' polarity nor the
  reset is checked by the stitch itself, and both rest on the equivalence
  check of the ECO netlist (`doc/design_review.rst`, section 6, F3 and F10).
- The ECO's timing repair runs on the flow's parasitics and each mode's
  constraints, with an 8 ps hold margin; the sign-off figures are the
  command's.

- DRC runs on the 65 of the die's 324 windows that the command draws.
  Two more draws on each release layout (`--seed 2` and `--seed 3`) passed;
  their overlap was not worked out (`runs/r10_release.rst`,
  `runs/r12_release.rst`).
- This is one flat level, so flat timing across a hierarchy does not apply.
- Mutants 12, 13, 14 and 97 survive on the released RTL, and 13, 14, 15, 97
  and 109 on the patched RTL of release 1.2. No port shows them in a
  zero-delay simulation, and 12 and 97 also survived the runs with
  late-resolving synchronizers over seeds 1 to 16; their reasons are in
  `doc/design_review.rst` (section 4; section 6, F13) and
  `runs/r17_metastability.rst`. No run below the link reset's minimum of
  60 ns was added for 109, since a scratch run of 60 such pulses showed
  nothing at the ports.
  With the bench of release 1.3 the command catches 27 of 30 and 19 of 20
  on the released RTL, and 27 of 30 and 18 of 20 on the patched RTL.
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
- In the layout of release 2.0 (run 43) the West-port registers hang on a
  branch of the core tree of their own, 46.2 ps ahead of the mean at FF
  (81.4 ps at SS, listed as clocked apart in `signoff/dpoa.toml`), and their
  inputs take 68 hold cells against 423. The paths from those registers into
  the second ingress stage lose the same lead and take 290 hold cells
  instead (specification, section 12.6).
- Each SRAM clock buffer is now driven by a tap buffer of its own, so no tree
  buffer drives one; skew is 50.5 ps.
- On run 43, with the register file's new reset exchange merged in, `make
  reset-sim` fails: the four-state simulation of the synthesized netlist
  leaves the PHY lanes and `STATUS` unknown after the power-up reset, so the
  sign-off command's planted fault of that simulation cannot be judged and
  its whole run ended SIGNOFF FAIL on `faults` (`runs/r19_layout_20.rst`).
  It passed on the RTL before the merge (run 42, SIGNOFF PASS).
- The 42 spare groups of release 2.0 are for a metal-only ECO; no ECO has
  used them yet, and their flops' clock pins hang on the core tree.
- Global routing of release 2.0's layout passed with no overflow, but runs 38
  to 40 overflowed by one or two tracks over the pin edge of `u_ram_s2_hi`,
  where only M6 runs horizontally, so its margin there is small.
- The sign-off modes still hold `scan_en` by case analysis. Its edges are
  timed by `make scan-enable-timing` against the tester's rules, with the
  scan latch's D to Q arc taken from the delay calculation without the 5 %
  derate, and the first stage's hold time left out of F1
  (`runs/r15_scan_enable.rst`).
- The sign-off command's bench may not bind into the design, so its bench,
  gate simulations, coverage and mutants run without the metastability
  model, which prints that no stage is bound there. `make metastability`
  runs on the RTL in `make signoff` and in CI; `make metastability-gates`
  takes about 17 minutes for release 1.1's two netlists on eight cores and
  more than an hour for the ECO's, whose saturation run took 77 minutes
  on the synthesized netlist, so it runs outside `make signoff`
  (`runs/r17_metastability.rst`). The model lets only the bits of an
  input's last change resolve late (design review, section 8, M3).
- The timed capture windows set the phase of the fast clocks against the
  fall of `scan_en`, not against `scan_clk` independently, and only the fall
  is placed at a first stage's setup edge (`runs/r16_capture_phases.rst`).
- The mode constraints find the scan flops by library cell, so a top that
  reads them flat must scope that query to the block (`doc/integration.rst`).
