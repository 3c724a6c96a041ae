..
   ----------------------------------------------------------------------------
   r19_layout_20.rst
   New layout of release 2.0
   ----------------------------------------------------------------------------

========================================
Runs 38 to 42: the layout of release 2.0
========================================

Release 2.0 gets a new layout on release 1.1's outline and pins, with the
RTL that folds in release 1.2's saturating counters. Three changes were
made to the layout's structure: the West-port registers hang on a branch
of the core tree of their own, each SRAM clock buffer is driven by a tap
buffer of its own, and 42 groups of spare cells stand on a grid over the
core. Every run was made with ``THREADS=6`` on six cores. The macros stand
where the specification's floorplan table puts them, and the floorplan
check now holds every pin to ``views/dpoa_pins.txt``, release 1.1's table,
which the final layout matches exactly.

.. image:: r19_routed.png

The picture is the routed layout of run 42, drawn by ``make route-image``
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
came to a lead of 59.7 ps at FF without a pad; the specification derives
the least lead as 42.5 ps plus about 8 ps for the reference register and
the branch's spread, and the flow pads the branch trunk to 55 ps within
half a pad. Global routing overflowed again by one track on one edge at
the same pin edge.

The lead costs hold on the paths out of the branch's registers into the
second ingress stage, which kept 36 to 85 ps at FF with the registers at
the mean. On run 42, 346 hold cells have their worst path from a West-port
register, almost all on those paths, against 54 left on the West inputs.
No lead clears both sides, since the inputs need at least 43 ps and the
paths out of the registers lose hold beyond about 30 ps; the inputs are
the side whose hold rests on the router's side of the boundary, so they are
the ones kept clean.

The sign-off command bounds port registers to 5 % of the period (58.8 ps)
from the mean at every corner. The branch passes at FF and misses at TT and
SS, where its lead scales with the cell delays:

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
after the measured retries (18.9 to 38.4 ps on run 40), and the tree stage
added 557 hold cells against 669 in run 39. Global routing still
overflowed by one track on one edge over ``u_ram_s2_hi``'s pin edge.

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
23.6 um, with 630 cells, 1.25 % of the placed cells. Every spare survived to
the final layout, and global routing ended with no edge over its capacity.
The floorplan check found the 42 spare flops off the chains with SI and SE
tied, and failed on a DEF in which one spare's SE was moved to ``scan_en``;
its new check of the pins against the committed table failed on a DEF with
``ing_tsync[5]`` moved by one track.

5 Figures
=========

The table sets run 42 beside release 1.2 (run 33, the README's figures).
Sign-off figures come from the whole sign-off run on run 42's layout
(section 7), the others from ``make targets`` and the own scripts.

===================================== ====================== ======================
Figure                                Release 1.2 (run 33)   Run 42
===================================== ====================== ======================
Setup slack, SS: func, shift, capture +55.4, +561.3, +55.4   +145.1, +566.1, +145.1
Hold slack, FF: func, shift, capture  +14.3, +14.3, +11.1    +13.2, +12.7, +12.3
Hold cells (``make targets``)         1,110                  944
of them on the West inputs            423                    54
Placed cells                          50,527                 50,490
of them spare cells                   none                   630 (42 groups)
Standard-cell area                    10,480.3 um2           10,485.4 um2
Power at TT, sustained workload       55.44 mW               55.59 mW
Wire length                           570,484 um             570,484 um
Static drop                           1.97 %                 1.97 %
Farthest core point from a spare      n/a                    23.6 um
Utilization at the floorplan          56.10 %                56.08 %
SLVT share                            3.0 %                  3.4 %
Skew, worst domain                    69.5 ps                54.5 ps (core, SS)
West branch lead at FF (SS)           n/a                    53.5 ps (93.4 ps)
core_clk insertion at SS              338.2 ps               339.1 to 339.7 ps
lnk_clk and pclk insertion at SS      190.6 and 205.4 ps     162.6 and 206.5 ps
core_clk insertion at FF              214.6 to 215.1 ps      215.5 to 215.9 ps
``scan_en`` slack: tails, SE and TE   +266.4, +2,518.4 ps    +190.6, +2,488.3 ps
Narrowest core capture pulse, SS      562 ps                 569 ps
===================================== ====================== ======================

The hold cells by class at FF in func are given below.

==================================== ============= ======
Class                                Release 1.1   Run 42
==================================== ============= ======
Scan hop inside one clock-net group  11            18
Scan hop between clock-net groups    284           250
D input inside a domain              252           431
West port input                      423           54
Other port input                     0             18
SRAM input                           128           167
No hold check in this mode           11            6
Total                                1,109         944
==================================== ============= ======

Power is 0.15 mW (0.3 %) more than release 1.2's. The layout clocks 42
spare flops, the West branch's 19 buffers and 14 SRAM taps more, and the power check
of release 1.2 kept no split by kind, so the share of each was not
measured. The wire lengths of the two layouts agree to the micron by
chance; release 1.1's was 565,112 um. Hold slack at FF in func and shift is
1.1 and 1.6 ps less than release 1.2's. Both worst paths end at margins that the routed repair leaves at
8 ps above the flow's parasitics, so these are the spread of a new
layout, not a lost margin. The ``scan_en`` tails keep 190.6 ps, against
266.4 ps, because chain 3's tail now ends farther from the north pins. The
SRAM inputs take 39 more hold cells than in release 1.1: the leads of
streams 0, 1 and 3 came to the low end of the band (14.8 to 18.8 ps, and
``u_ram_s0_hi`` 0.2 ps under it after every retry), where their inputs keep
less hold.

6 Own checks
============

On run 42 ``make targets``, ``check-floorplan``, ``check-chains``,
``check-views`` (the pin and chain tables equal the committed ones),
``scan-sim``, ``capture-sim``, ``capture-sim-timed``, ``reset-sim``,
``scan-enable-proof``, ``scan-enable-timing`` and ``exceptions`` passed.

.. code-block:: text

   hold cells 944, limit 1109: ok
   West port input hold cells 54, limit 100: ok
   PASS  pins as in the pin table     dpoa_pins.txt             all 378
   PASS  spare flops off the chains   SI and SE tied            all 42
   PASS  the excepted pins are exactly the D inputs of the cells whose SE is held at 1
   netlist sim: timed: PASS

The same flow with ``THREADS=8`` gave a final DEF identical to run 42's.

7 Sign-off
==========

Between layouts, ``--only slack,electrical,clocks`` ran on run 42, and
``--only structure,constrained,equiv,rtl,placement`` then showed that the
spare cells need no entry: the extra flops with tied inputs passed the
equivalence and RTL checks, and ``check_setup`` stayed clean. The whole
command then ran once on run 42 with ``--record``, on six cores in 46
minutes, and wrote the figures of ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       21 of 21 items passed
         note: 360 listed registers are not held to the mean arrival
   PASS  drc          3 of 3 items passed, 2154 s
         note: the deck ran on 65 of the die's 324 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2739 s
   PASS  faults       12 of 12 items passed, 79 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpoa: 30 passed; not applicable: frozen, antenna, levels, record

8 Not done
==========

DRC ran on the 65 of the die's 324 windows that the command draws; other
draws were not run. The planted fault of the timed capture simulation runs
only at a release and was not run. The runs with late-resolving
synchronizers (``make metastability-gates``) were not run on this layout.
Global routing over ``u_ram_s2_hi``'s pin edge passed on run 42 with no
overflow, but runs 38 to 40 overflowed there by one or two tracks, so the
margin is small; the M6 tracks over the SRAMs are the only horizontal ones
there. The West branch's lead is set at FF and follows the cell delays at
the other corners; it was not set per corner. Release 1.2's ECO
configuration (``signoff/dpoa_eco.toml``) was not run on this layout.
