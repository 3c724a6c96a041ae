..
   ----------------------------------------------------------------------------
   r19_layout_20.rst
   New layout of release 2.0
   ----------------------------------------------------------------------------

========================================
Runs 38 to 43: the layout of release 2.0
========================================

Release 2.0 gets a new layout on release 1.1's outline and pins. Runs 38 to
42 were made on the RTL that folds in release 1.2's saturating counters, and
run 43 on that RTL with the register file's new reset exchange merged in.
Three changes were made to the layout's structure: the West-port registers
hang on a branch of the core tree of their own, each SRAM clock buffer is
driven by a tap buffer of its own, and 42 groups of spare cells stand on a
grid over the core. Every run was made with ``THREADS=6`` on six cores. The
macros stand where the specification's floorplan table puts them, and the
floorplan check now holds every pin to ``views/dpoa_pins.txt``, release
1.1's table, which both final layouts match exactly.

.. image:: r19_routed.png

The picture is the routed layout of run 43, drawn by ``make route-image``
and reduced to 64 colours.

1 Baseline
==========

Run 38 built the flow of ``21b1ba1`` unchanged on the folded RTL. Synthesis
gave 8,350.7 um2 of cells (8,355.5 in release 1.1), and the floorplan put
the macros and pins exactly where release 1.1 had them. The tree stage
added 741 hold cells, and global routing stopped on its own overflow check,
over the pin edge of ``u_ram_s2_hi``, where only M6 runs horizontally:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:ing_tsync[30] net:net3354 net:net3903 net:net3919 net:net682 net:net683 net:net685
     comment: capacity:6 usage:7 congestion:1
     bbox = (70.1100, 80.3700) - (70.6800, 80.9400) on Layer -

On the tree stage's database the 360 West-port registers lay at the core
tree's mean (357.6 against 358.9 ps at SS, 227.8 against 227.4 ps at FF),
and their inputs without delay cells missed hold at FF by up to 48 ps: a
port buffer and the skid entry's multiplexer give 28 ps, against 76 ps
that the capture edge, the 25 ps window and the derates ask.

.. code-block:: text

   ing_data[14] -> u_ingress.skid_data[14]/D, FF, run 38 tree stage
     211.5 reference latency (early)  -25.0 input delay  12.2 input85 (BUFx2)
     41.3 hold6977 (HB4)  34.4 hold6978 (HB3)  15.3 AO32x1
     244.5 capture latency (late)  10.0 uncertainty  8.2 hold time
     27.6 slack with the two cells, -48.1 without them

2 West-port branch
==================

Run 39 took the registers that the West inputs reach in one stage off the
tree while it is built, then hung them on a branch from the core root,
beside the switch output gate, and let the tree builder buffer it
(``clock_tree_synthesis -clk_nets``, 18 buffers in three levels). The branch
came to a lead of 59.7 ps at FF without a pad. Global routing overflowed
again by one track on one edge at the same pin edge.

The lead costs hold on the paths out of the branch's registers into the
second ingress stage, which kept 36 to 85 ps at FF with the registers at
the mean. The inputs need at least about 42 ps of lead and those paths lose
hold beyond about 30 ps, so no lead clears both sides. Runs 42 and 43 show
the trade, counting the hold cells whose worst path starts at a West-port
register:

============ =============== ============ ==================================
Run          Lead at FF (SS) West inputs  Paths out of the West registers
============ =============== ============ ==================================
42 (55 ps)   53.5 (93.4) ps  54           346
43 (50 ps)   46.2 (81.4) ps  68           290
============ =============== ============ ==================================

A larger lead only moves cells from the inputs into the block, so run 43
aims at 50 ps, the least lead that the specification derives (42 ps) with
its allowances for the reference register and the branch's spread. Its
trunk then took one pad, which measured 14.8 ps at FF against the 12 ps
assumed before; the setting now says 15 ps.

The sign-off command bounds port registers to 5 % of the period (58.8 ps)
from the mean at every corner. The branch passes at FF and misses at TT and
SS, where its lead scales with the cell delays (run 42):

.. code-block:: text

   FAIL  clocks       23 of 27 items passed, 976 s
         fail port_skew/func/SS/core_clk: 0.095352 ns (at most 0.0588), u_ingress.skid_tsync[91]$_DFFE_PP_/CLK at 0.2424, mean 0.3377; 360 of 360 port registers over

``signoff/dpoa.toml`` now lists the 360 registers under
``[[timing.offset]]`` with the reason, and the check passed:

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 1020 s
         note: 360 listed registers are not held to the mean arrival

3 SRAM clock buffers
====================

In release 1.1 two SRAM clock buffers hung on one small tree buffer, whose
gated branch then arrived 14 ps late; run 25 tried one macro buffer per
tree net, and six leads fell outside their plan. Run 40 keeps the choice of
source nets and puts a tap buffer of its own beside the driver of each
chosen net, which drives the wire to the SRAM's own buffer at its pin. The
tree net then carries one more buffer input, like a register, and no tree
buffer drives an SRAM clock buffer. All 14 leads came within 15 to 40 ps
after the measured retries (18.9 to 38.4 ps on run 40, 15.5 to 34.5 ps on
run 43; on run 42 ``u_ram_s0_hi`` stayed 0.2 ps under the band), and the
tree stage added 557 hold cells against 669 in run 39. Global routing
still overflowed by one track on one edge over ``u_ram_s2_hi``'s pin edge.

4 Spare cells
=============

The spare groups are created by ``flow/spares.tcl`` after global placement.
Run 41 put 36 groups on a 6 by 6 grid; the stage stops when a core point
lies over 25 um from every group, and it stopped:

.. code-block:: text

   Error: spares.tcl, 221 a core point lies 25.0 um from every spare group, over 25.0

The point was under the abutting SRAM columns of streams 1 and 2, whose
centre line is 20 um from the groups that the grid puts in channels A and
B; along the channels the 6 by 6 grid leaves 29.5 um between groups. Run 42
uses 6 by 7, which brings the rows to 25.3 um and the farthest point to
23.6 um, with 630 cells. Every spare survived to the final layout of runs
42 and 43, and global routing of both ended with no edge over its
capacity. The floorplan check found the 42 spare flops off the chains with
SI and SE tied, and failed on a DEF in which one spare's SE was moved to
``scan_en``; its new check of the pins against the committed table failed
on a DEF with ``ing_tsync[5]`` moved by one track.

5 Figures
=========

The table sets run 43, the final layout, beside release 1.2 (run 33, the
README's figures) and run 42. Sign-off figures come from the whole sign-off
runs (section 7), the others from ``make targets`` and the own scripts.

===================================== ====================== ====================== ======================
Figure                                Release 1.2 (run 33)   Run 42                 Run 43
===================================== ====================== ====================== ======================
Setup slack, SS: func, shift, capture +55.4, +561.3, +55.4   +145.1, +566.1, +145.1 +78.8, +452.4, +78.8
Hold slack, FF: func, shift, capture  +14.3, +14.3, +11.1    +13.2, +12.7, +12.3    +12.7, +12.7, +12.7
Hold cells (``make targets``)         1,110                  944                    1,005
of them on the West inputs            423                    54                     68
Placed cells                          50,527                 50,490                 50,795
of them spare cells                   none                   630 (1.25 %)           630 (1.24 %)
Farthest core point from a spare      n/a                    23.6 um                23.6 um
Standard-cell area                    10,480.3 um2           10,485.4 um2           10,517.6 um2
Power at TT, sustained workload       55.44 mW               55.59 mW               55.63 mW
Static drop                           1.97 %                 1.97 %                 1.97 %
Utilization at the floorplan          56.10 %                56.08 %                56.13 %
SLVT share                            3.0 %                  3.4 %                  4.0 %
Skew, worst domain                    69.5 ps                54.5 ps                50.5 ps (core, SS)
core_clk insertion at SS              338.2 ps               339.1 to 339.7 ps      330.5 to 331.0 ps
lnk_clk and pclk insertion at SS      190.6 and 205.4 ps     162.6 and 206.5 ps     189.4 and 205.7 ps
core_clk insertion at FF              214.6 to 215.1 ps      215.5 to 215.9 ps      210.7 to 211.2 ps
``scan_en`` slack: tails, SE and TE   +266.4, +2,518.4 ps    +190.6, +2,488.3 ps    +544.9, +2,735.4 ps
Narrowest core capture pulse, SS      562 ps                 569 ps                 564 ps
===================================== ====================== ====================== ======================

The hold cells by class at FF in func are given below.

==================================== ============= ====== ======
Class                                Release 1.1   Run 42 Run 43
==================================== ============= ====== ======
Scan hop inside one clock-net group  11            18     10
Scan hop between clock-net groups    284           250    289
D input inside a domain              252           431    494
West port input                      423           54     68
Other port input                     0             18     9
SRAM input                           128           167    129
No hold check in this mode           11            6      6
Total                                1,109         944    1,005
==================================== ============= ====== ======

Run 43 is worse than release 1.2 in four figures. Setup in shift keeps
+452.4 ps against +561.3: its worst path is the raw ``core_rst_n``, bounded
to one core period, through the synchronizer's bypass into the core
agent's new reset exchange and the enable of its configuration gate, whose
levels the merged RTL adds. Hold at FF in func and shift keeps +12.7 ps
against +14.3: the worst path (``u_ingress.out_data[114]`` into
``u_ram_s0_hi``) ends at an SRAM input, which the routed repair leaves at
its margin of 8 ps on the flow's parasitics. Power is 0.19 mW (0.3 %)
more, with 37 um2 more cells: the merged exchange logic and the 630 spare
cells, 42 of them flops on the core tree; the power check of release 1.2
kept no split by kind, so the share of each was not measured. The core
insertion at SS lies 19 ps under 350 ps, against 12 ps: the tree stage pads
it on the placement estimate, which read 344.4 ps, and the extracted
routes read 13 ps less. Against run 42 the SRAM inputs take 38 fewer hold
cells, since every lead came within the band, and the domain D inputs 63
more, on the merged logic.

6 Own checks
============

On run 43 ``make targets``, ``check-floorplan``, ``check-chains``,
``check-views``, ``ci-checks``, ``equiv``, ``scan-sim``, ``capture-sim``,
``capture-sim-timed``, ``scan-enable-proof``, ``scan-enable-timing`` and
``exceptions`` passed. ``reset-sim`` failed (section 8). The chain table
changed with the merged RTL's flop counts and was written again by ``make
update-views``; the pin table stayed release 1.1's.

.. code-block:: text

   hold cells 1005, limit 1109: ok
   West port input hold cells 68, limit 100: ok
   PASS  pins as in the pin table     dpoa_pins.txt             all 378
   PASS  spare flops off the chains   SI and SE tied            all 42
   PASS  the excepted pins are exactly the D inputs of the cells whose SE is held at 1
   netlist sim: timed: PASS

On run 42 the same flow with ``THREADS=8`` gave a final DEF identical to
the one made with six, and run 43's layout did not change when the West
settings of ``8f44638`` were set (the same final DEF).

7 Sign-off
==========

Between layouts, ``--only slack,electrical,clocks`` ran on run 42, and
``--only structure,constrained,equiv,rtl,placement`` then showed that the
spare cells need no entry: the extra flops with tied inputs passed the
equivalence and RTL checks, and ``check_setup`` stayed clean. The whole
command ran once on run 42 with ``--record`` (SIGNOFF PASS, 30 passed, 46
minutes on six cores). After the merge it ran once more on run 43 with
``--record``, which wrote the figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       21 of 21 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 65 of the die's 324 windows; --seed draws others
   FAIL  crossings    15 of 16 items passed, 531 s
         fail other/core_rst_n#2: lnk_rst_n: matches no crossing that an earlier entry has not taken
   ERROR faults       11 of 12 items passed, 72 s
         error reset_ready_unknown: the command fails without the fault: make: *** [...netlist.mk:70: reset-sim] Error 1
   SIGNOFF FAIL dpoa (not signed off): 28 passed; failed: crossings, faults; not applicable: frozen, antenna, levels, record

On the merged RTL's netlist the link's bypass maps to a NAND with
``scan_mode``, which the func case analysis blocks, so ``lnk_rst_n`` no
longer reaches anything through it and its crossing entry matched nothing.
``6da89ec`` takes it off that entry, and ``--only crossings`` then passed
(16 of 16). The planted fault of the four-state reset simulation cannot be
judged while that simulation fails without it (section 8). Every other
check passed on run 43, and the run wrote its figures into
``runs/signoff.csv``; no whole run was repeated after the crossing fix,
since the reset simulation still fails.

8 Not done
==========

``make reset-sim`` fails on run 43: in the four-state simulation of the
synthesized netlist the PHY lanes and ``STATUS`` stay unknown after the
power-up reset (444 of 1,256 checks). It passed on run 42's RTL, and the
netlist comes from synthesis, before layout, so the fault lies with the
merged reset exchange, whose author reported ``STATUS`` bit 0 unknown in a
netlist from unknown storage. It is left to the RTL.

DRC ran on the 65 of the die's 324 windows that the command draws; other
draws were not run. The planted fault of the timed capture simulation runs
only at a release and was not run. The runs with late-resolving
synchronizers (``make metastability`` and ``make metastability-gates``)
were not run on these layouts. Global routing over the SRAM channels passed
on runs 42 and 43 with no overflow, but runs 38 to 40 overflowed over
``u_ram_s2_hi``'s pin edge by one or two tracks, so the margin is small;
there only M6 runs horizontally. On run 42's tree-stage database a
reserve of 15 % on M6 in place of 25 % routed globally with no overflow
and in detail with no violation, should that margin run out. The West
branch's lead is set at FF and follows the cell delays at the other
corners. Release 1.2's ECO configuration (``signoff/dpoa_eco.toml``) was
not run on these layouts.
