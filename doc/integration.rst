..
   ----------------------------------------------------------------------------
   integration.rst
   Integration notes for the router top level
   ----------------------------------------------------------------------------

=================
Integration notes
=================

The adapter is handed over as one flat hard macro of 171.936 x 179.280 um,
placed twice in the router, once per display output. These notes give what
the router's owner needs to place, connect, time, test and power it.
Figures name the run of the run table that gave them.

1. Views
========

``make handoff`` builds every view from the final database of a clean
checkout into ``build/dpoa/handoff/``, and then reads the views back. The
table lists them and how each is made. Release 2.0 has a new netlist,
GDS, SPEF and timing views on the outline, pins and pin order of release
1.1; its chain table is new, since the scan chains were stitched again.

==================== ==========================================================
View                 How it is made
==================== ==========================================================
``dpoa.gds``         routed DEF merged with the cells' layouts by KLayout; the
                     SRAMs are empty cells of their outline, to be replaced by
                     the memory views of the chip
``dpoa.lef``         abstract of the routed block: pins and obstructions on
                     M1 to M7, supply pins on the M9 straps
``dpoa_slow.lib``    timing view at SS 0.63 V 100 C, written in a timer session
                     with the slow libraries alone
``dpoa_fast.lib``    timing view at FF, written in a session of its own, so
                     that no arc takes the slow corner's delays
``dpoa.v``           routed netlist with the scan chains, taps and fill left
                     out
``dpoa_slow.spef``,  extracted parasitics; the kit has one set of extraction
``dpoa_fast.spef``   rules, so both files hold the same extraction
``constraints/``     the constraints of each mode (func, shift, capture) and
                     their common part
``dpoa_pins.txt``    pin order: pin, edge, layer and coordinates, from the
                     routed DEF
``dpoa_scan_chains`` chain, domain, length, head and tail ports, traced through
``.txt``             the routed netlist
==================== ==========================================================

The timing views are written from the functional constraints without their
``set_driving_cell`` lines, because a view would otherwise count the slow
driver into every arc from a port. Their delay arcs carry no OCV derate,
while their setup and hold checks do, so the top must apply the same global
derate of 0.95 early and 1.05 late. The view check compares each view's
setup and hold at the West and East ports with the block's own timing at
that corner. In run 26 the largest difference was 0.36 ps, against a
tolerance of 3 ps.

The mode constraints source the helper of the sign-off command
(``/opt/signoff/sdc.tcl``), which sets the West budgets against the mean
core_clk arrival at every corner. A top that reads them needs that file or
the same two procedures.

The mode constraints find the block's scan flops by their library cell,
and in shift cut the D-input checks of all of them, since ``scan_en`` holds
each scan flop on its scan input. They are written for the block read
alone. A top that reads them flat must first scope that query to the
block's instance, or it would cut the D checks of the top's own scan flops
as well.

2. Pins
=======

Pins stand in bit order along their edge, centred on the logic that they
serve, at a pitch of 0.384 um. The order along each edge, from the lower
coordinate, is given below. Bus bits run from bit 0 upwards, and
``dpoa_pins.txt`` gives every coordinate.

====== ===== ===================================================================
Edge   Layer Order
====== ===== ===================================================================
West   M4    ``ing_tsync``, ``ing_valid``, ``ing_sop``, ``ing_eop``,
             ``ing_ready``, ``core_clk``, ``core_rst_n``, ``ing_data``
             (182 pins, y from 17.388 to 86.892 um)
East   M4    ``phy_lane0``, ``phy_lane1``, ``lnk_clk``, ``lnk_rst_n``,
             ``phy_lane2``, ``phy_lane3`` (66 pins, y from 39.756 to
             64.716 um)
North  M5    test group: ``scan_in``, ``scan_clk``, ``scan_mode``,
             ``scan_en``, ``scan_core_pulses``, ``scan_lnk_pulses``,
             ``scan_out`` (39 pins, x from 47.244 to 61.836 um)
North  M5    APB group: ``apb_addr``, ``apb_sel``, ``apb_enable``,
             ``apb_write``, ``apb_prot``, ``apb_strb``, ``pclk``,
             ``apb_rst_n``, ``apb_wdata``, ``apb_ready``, ``apb_slverr``,
             ``irq``, ``apb_rdata`` (91 pins, x from 118.044 to 152.604 um)
====== ===== ===================================================================

3. Clocks
=========

``core_clk`` drives the router's side of the ingress synchronously. The
router balances its ingress registers to the block's mean core_clk arrival,
which the block holds at 350 +/- 25 ps at SS, from the ``core_clk`` pin
through the clock controller to the mean of the registers and SRAM clock
pins. The West budgets of 0 and 470 ps count from that mean arrival, at each
corner, and the block's constraints charge the 25 ps window to the ports
(-25 and 495 ps). The router must hold its side to the same reference at FF.

The lanes are timed against the ``lnk_clk`` pin (800 ps output delay), and
the north pins against ``pclk`` and ``scan_clk`` with 4.5 ns budgets. The
table gives each tree's mean arrival and skew in the mode where it carries
its own clock (run 54, ``make targets``). The SRAM clock pins lead the
registers' mean by 15 to 40 ps at SS and count in the skew, and so do the
West-port registers below.

========= ========= ============ ============ ========== ==========
Clock     Tree      Mean at SS   Mean at FF   Skew at SS Skew at FF
========= ========= ============ ============ ========== ==========
core_clk  core      329.0 ps     208.1 ps     111.2 ps   69.3 ps
lnk_clk   link      168.9 ps     102.1 ps     29.4 ps    20.2 ps
pclk      pclk      231.4 ps     136.6 ps     13.6 ps    14.0 ps
scan_clk  core      307.5 ps     194.1 ps     111.2 ps   69.3 ps
========= ========= ============ ============ ========== ==========

From release 2.0 the 360 registers that the West inputs reach in one stage
hang on a branch of the core tree of their own, clocked ahead of the mean so
that the inputs need few hold cells (specification, section 12.6). In run 54
the branch leads the mean by 52.1 ps at FF and 92.6 ps at SS, with a spread
of 3.1 ps at FF and 2.0 ps at SS, which puts the core skew over the 80 ps of the
specification at SS. The West budgets still count from the mean arrival, and
the block's timing views include the lead, so a top that times the West
ports from the views needs nothing more. A top that times the block flat
sees the lead on the branch's clock pins.

``scan_clk`` must be parked low in functional mode and during each
handover between the functional and scan legs (specification, section 2.2).

4. Resets
=========

The three resets (``core_rst_n``, ``lnk_rst_n``, ``apb_rst_n``) are
asynchronous, active low, with a minimum length of 60 ns each (specification,
section 2.5). The block synchronizes both their assertion and their release,
so a reset that comes while a domain's clock is stopped takes effect once the
clock starts, and the other domains see it once that clock runs.

From release 2.0 the power-up reset has a longer rule, which is a change for
chip integration: all three resets must be asserted together from power-up,
with every clock running, and held low for at least 100 ns from power-up, so
that each domain has six edges of its clock tree in reset (specification,
section 2.4). Each reset may be applied alone, and what the ports then show
is given in the Gubbion-DPOA interface, section 6. In the test modes the
synchronizers are bypassed and the tester must hold each reset steady while
any clock pulses.

The crossing buffer between the core and link domains now has a reset
exchange of its own, like the register-file handshakes (specification,
section 8.1). It adds no port, changes no pin and needs no new constraint,
since its four nets between the clocks fall under the existing bound between
the clock domains. The minimum reset length stays 60 ns, since the buffer no
longer adds a term to it. After a core or link reset the lanes carry idle
blocks until the exchange has ended, also for a short time after the
release, within the bound that the specification gives.

The rule for leaving the test modes has changed, because the scan chains
load the exchanges and the buffer's pointers. After a shift every domain
must be reset in functional mode, with its clock running, before software
uses a snapshot or reads status and before the lanes are expected to carry
data. A reset through the test bypass in capture, with no shift since the
last functional reset, needs no further reset. A shift followed by a reset
of one domain alone is not enough (specification, section 10).

5. Test
=======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``: 12
on the core tree, 2 on the link tree and 2 on the pclk tree.
``dpoa_scan_chains.txt`` gives each chain's length and ends. Every stage
inverts, because the kit's scan flops have only an inverted output. The chip
test controller drives ``scan_mode``, ``scan_en``, ``scan_clk`` and the two
pulse counts, in this sequence:

1. With ``scan_clk`` low, raise ``scan_mode`` and ``scan_en``. Each switch
   hands its tree to ``scan_clk`` once its latch opens (the capture-mode
   simulation waits 60 ns). Registers on a functional clock that still runs
   see ``scan_en`` change at any time against their edges, and the timed
   simulation shows setup and hold violations there. Their state is replaced
   by the shift, so these are harmless. Raising ``scan_mode`` first and
   ``scan_en`` once the trees have stopped avoids them.
2. Shift at up to 100 MHz. Hold ``scan_core_pulses`` and ``scan_lnk_pulses``
   at the wanted counts (0, 1 or 2; 3 gives 2) during the shift, because the
   pclk tree, on ``scan_clk``, loads them at every edge.
3. After the last load edge, let one ``scan_clk`` cycle pass without a
   pulse, and lower ``scan_en`` in the next cycle that has no pulse, at any
   phase of ``core_clk`` and ``lnk_clk``. Each controller synchronizes the
   fall in its own domain, hands its tree to the functional leg and passes
   the programmed pulses of core_clk and lnk_clk.
   Give no ``scan_clk`` pulse for at least three cycles after the one in
   which ``scan_en`` fell (the capture-mode simulation waits 25 ns), and only
   then give one ``scan_clk`` pulse where the pclk domain must capture.
4. Let the cycle after that pulse pass without a pulse, raise ``scan_en`` in
   it, give no pulse in the next cycle either, so that the switches return
   to ``scan_clk`` (12 ns in the simulation), and unload by shifting, which
   loads the next pattern.

5.1 Tester timing of scan_en
----------------------------

The tester's cycle k starts at S\ :sub:`k` = k x 10 ns, whether or not it
carries a ``scan_clk`` pulse. As for every north input, a cycle start is
taken at the mean arrival of ``scan_clk`` at the registers, which is the
mean insertion of the ``scan_clk`` tree (294.2 ps at SS and 187.7 ps at FF,
section 3) after the edge at the pin. A ``scan_clk`` pulse is high for at
most 5 ns. The table gives the rules that the timing of ``scan_en`` rests on.

========================================= ==================================
Rule                                      Value
========================================= ==================================
Change of ``scan_en``                     only in a cycle without a pulse,
                                          0 to 4.5 ns after its start
Last load edge to the fall's cycle        at least 1 cycle (S\ :sub:`0` to
                                          S\ :sub:`1`)
Fall's cycle to the pclk capture pulse    at least 3 cycles (25.5 ns after
                                          the latest fall)
Capture pulse to the rise's cycle         at least 1 cycle
Rise's cycle to the first unload edge     at least 2 cycles (15.5 ns after
                                          the latest rise)
========================================= ==================================

The capture window needs no more tester time than this. Each controller
gives its first pulse no earlier than three functional cycles after its
synchronizer takes the fall (specification, section 2.2), and its last one
within six cycles of the fall reaching the synchronizer, so the window of
the link domain closes about 10 ns after the fall, before the pclk capture
pulse. ``make scan-enable-timing`` times both edges of ``scan_en`` against
these rules at SS and FF on the routed layout, from the port to every SE and
TE pin, the chain ends, the switches' synchronizer inputs and their scan
latches. The worst slack of each check is given below for release 1.1 (run
34); release 1.2 differs by 4 ps at most.

===== ====================================================== ========== ==========
Check Edge and pins                                          SS         FF
===== ====================================================== ========== ==========
F1    fall, core and link SE and TE, before the first pulse  +2518.4 ps +2980.9 ps
F2    fall, pclk SE and TE, before the capture pulse         +23.79 ns  +24.48 ns
F3    fall, every SE, TE, chain head and scan latch, after   +10.11 ns  +10.04 ns
      the last load edge (hold)
R1    rise, every SE, TE and chain end, before the next      +266.4 ps  +483.8 ps
      cycle's edge (the scan_out tails; SE and TE +3.71 ns)
R2    rise, switch hand-over to ``scan_clk`` before the      +7.68 ns   +8.38 ns
      first unload edge
R3    rise, core and link SE and TE, after the last pulse    +25.76 ns  +25.82 ns
      (hold)
R4    rise, pclk SE and TE, after the capture pulse (hold)   +10.55 ns  +10.26 ns
===== ====================================================== ========== ==========

6. Power
========

The supply pins are the M9 straps of VDD and VSS. The static drop is judged
with the supply ideal at those pins and the SRAM powers below, which are
estimates.

================== ====== =========
SRAM               Count  Power
================== ====== =========
256x64             8      1.5 mW
256x32             2      0.8 mW
two-clock 128x64   2      1.2 mW
================== ====== =========

The block's own worst drop was 13.8 mV (1.97 % of 0.7 V) in run 26, at the
crossing-buffer SRAMs near the east edge. Since the drops of the levels
add, the router's grid has 1.03 % of the 3 % per rail left for the path from
its bumps to the block's M9 pins.

7. Estimates
============

The SRAMs have typical timing views only. Every timing figure on a path
through an SRAM pin, the SRAM clock pins' share of the insertion and skew,
and the drop and power figures, which rest on the SRAM powers above, are
therefore estimates. The cell-delay derate on the SRAMs is 10 % early and
late in place of the 5 % of the cells.
