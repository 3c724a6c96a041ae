# Gubbion-DPOA

Gubbion-DPOA is the DisplayPort OUT tunnel adapter of a USB4 dock router: one
flat ASAP7 block that takes tunneled DisplayPort packets from the router on a
128-bit bus at 850 MHz, rebuffers up to four MST streams in SRAM, regenerates
their rates, fires panel-replay and adaptive-sync packets at their line
position, and drives a four-lane UHBR10 PHY with 128b/132b data at 625 MHz.
An APB4 register file on a 100 MHz clock holds its settings. The
specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`.

![Placed layout](runs/layout.png)

The block is **not signed off**. The table below gives each target of the
specification against the latest measured figure and the run that gave it.

Figures come from run 13 of `runs/runs.rst` (commit `0c07a40`, rebuilt
unchanged as run 14 at `16f0fcb`), unless the row names a sign-off check,
which is the sign-off command's report on that layout (record
`runs/r06_signoff.rst`). Figures that involve the SRAMs are estimates,
because their timing views are typical only.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk, lnk_clk, pclk, scan_clk setup, all modes, SS 5 % OCV | slack >= 0 | +120.6 ps (capture and func at SS), +337 ps (shift) | sign-off `slack` |
| Hold, all modes, SS and FF | slack >= 0 | +12.9 ps (FF) | sign-off `slack` |
| Ingress throughput (`bench_ingress_gbps`) | >= 108.8 Gb/s | 108.84 Gb/s | sign-off `bench` |
| Utilization at the floorplan | 56 % | 56.1 % | `make targets` |
| Aspect ratio | 1.0 to 1.3 | 1.043 | `make targets` |
| SLVT share of standard cells | <= 25 % | 4.4 % (2,337 of 52,795) | `make targets` |
| Skew within each domain, registers and SRAM clock pins | <= 80 ps | 40.2 ps (core_clk, SS) | `make targets` |
| core_clk insertion at SS, pin to mean sink | 350 +/- 25 ps | 360.5 ps | `make targets` |
| lnk_clk and pclk insertion at SS | <= 350 ps | 190.2 and 200.6 ps | `make targets` |
| core_clk insertion at FF (for integration) | reported | 229.3 ps | `make targets` |
| Signal routing layers | M1 to M7, M8 and M9 power | M2 to M7 | sign-off `routing` |
| Static IR drop per rail | <= 3 % | 1.58 % (11.1 mV) | sign-off `ir` |
| Placed cells (taps and fill aside) | about 50,000 | 52,795, of which 3,298 hold cells | flow final report |
| DRC | no class beyond a stock block's | none beyond the stock rules, on the 65 of 324 windows drawn | sign-off `drc` |
| Capture-mode simulation | exact 0, 1, 2 pulses, no runt | pass | `make capture-sim` |

## Build and test

The test command, which continuous integration runs from a clean checkout, is

    make ci

It runs the reference model's own tests, the clock-controller testbench, the
block testbench through the sign-off command (`lock`, `design`, `bench`,
`coverage`, `mutants`),
synthesis and the layout flow through global placement with its checks, the
equivalence proof of the placed netlist against the RTL, the early sign-off
run on the placed design, and the floorplan and scan check.

Other targets:

| Target | Result |
|---|---|
| `make` | every result from the committed files, through placement |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the layout stages, each restarted from the stage whose inputs changed |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC for chip integration |
| `make signoff` | a clean rebuild to GDS, the sign-off command and the project's own scripts |
| `make model` | the Murphi models of the replay scheduler (outside CI) |
| `make scan-sim`, `make capture-sim`, `make reset-sim` | scan shift, capture-mode and four-state reset simulations of the netlist |
| `make targets` | the targets that the sign-off command does not measure |

## Tools

The project needs the installed synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout, Verilator, Python 3, rumur (for
`make model` only) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The machine's `signoff` command is the project's sign-off; only
its verdict SIGNOFF PASS counts as signed off. `tools/README.rst` names the
tools, their versions and which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its tests |
| `formal/` | the Murphi models of the scheduler protocol |
| `constraints/` | SDC per mode (func, shift, capture) and for the flow |
| `flow/` | the layout scripts, one per stage, and their settings |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks of the floorplan and of the targets |
| `tests/` | clocking and netlist testbenches, test inputs in `tests/cases/` |
| `sim/` | simulation models of the SRAM macros |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL was frozen at commit `16f0fcb`, with the outline fixed at
171.936 x 179.280 um (30,825 um2, 56.1 % utilization at the floorplan, aspect
1.043). Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The latest whole sign-off run (`runs/r06_signoff.rst`, section 3) ended
SIGNOFF OPEN: 28 checks passed and one, `gatesim`, is open in
`signoff/pending`. The run before it had failed two checks:

- `mutants` passes in CI: tests added for the survivors catch 26 of 30
  mutants over all modules and 16 of 20 in control logic. Mutants 12, 13,
  14, 16, 94, 96, 97 and 103 still survive without a test of their own.
- `gatesim` still fails on one run, listed in `signoff/pending`: the bench's
  capture run drives the link on `scan_clk` with `scan_en` high and expects
  functional lane output, which only the RTL gives; on the stitched netlist
  those pulses shift the chains. The controllers' pulses and the capture on
  the netlist are shown by `make capture-sim`, which passes.

Other points that are open or were not checked:

- DRC ran on the 65 of 324 windows that the command draws.
- This is one flat level, so flat timing across a hierarchy does not apply.
- The reference model's own tests cover the rate loop, scrambler, lane coding,
  trailer, pacing and due rule. The bench does not check the ring depth
  exactly, its pacing check catches too many data words but not too few, and
  the SDP latency is checked in link words on the lanes and in core cycles
  only by the framer's assertion.
- Gate-level timing of the controllers (pulse widths, no runt) is shown by a
  zero-delay netlist simulation and by sign-off's pulse-width checks, not by a
  timed simulation.
- The reset synchronizers' test bypass stands as a listed crossing without
  verification, with its reason in `signoff/dpoa.toml`.
- Hold repair added 3,298 cells in run 13, against the plan's 1,500, most of
  them on scan shift hops between gated clock branches (`runs/r05_routing.rst`).
- Bench runs started from Verilator's random register values
  (`+verilator+rand+reset+2`) fail some reset checks early on several seeds;
  the sign-off command's gate-level random starts pass. Not yet looked into.
- The netlist simulations reuse the clocking testbench's tasks by copy.
