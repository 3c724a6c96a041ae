..
   ----------------------------------------------------------------------------
   r14_release.rst
   Release 1.2 sign-off
   ----------------------------------------------------------------------------

================================
Runs 32 and 33: release 1.2
================================

Release 1.2 is commit ``9029c87``. Run 33 made it from a fresh clone with an
empty build folder and an empty ``HOME``: ``make signoff`` on 14 cores,
which rebuilt release 1.1's layout from its unchanged RTL and scripts, made
the ECO on it, ran the sign-off command on ``signoff/dpoa.toml`` and on
``signoff/dpoa_eco.toml``, and then every own script on both layouts. Then
``signoff run --release`` and then ``signoff run --record`` ran on each
configuration.

Run 32 had done the same at ``89d324a``. Its ``make signoff`` passed on both
configurations, but ``signoff run signoff/dpoa.toml --release`` failed the
release-only fault ``timed_capture_runt``: with the ECO's build the project
is over 3 GB, so the command's copies lack the checkpoints of over 1 MB, and
the fault's command remade the chain record from the placement, which the
copy lacks too.

.. code-block:: text

   ERROR faults       11 of 12 items passed, 31 s
         error timed_capture_runt: the command fails without the fault: [ERROR ORD-0007]
         .../build/dpoa/scan_stitch.odb does not exist.
         note: the project is over 3 GB, so its copies lack 102 built files of over 1 MB

``9029c87`` holds the clock-tree checkpoint in that command as well, and
changes nothing else. Run 33 repeated the whole release on it.

The final DEFs of runs 32 and 33 are identical to those of the working
builds: release 1.1's to run 26's, and the ECO's to runs 30 and 31's.

1 Verdicts
==========

In run 33, ``make signoff`` took 54 minutes and exited 0. The sign-off
command ended SIGNOFF PASS on both configurations, and ``record`` found
every figure within 2 % of ``runs/signoff.csv``.

.. code-block:: text

   make signoff, signoff/dpoa.toml:
   PASS  gatesim      22 of 22 items passed, 577 s
   PASS  faults       11 of 11 items passed, 51 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

   make signoff, signoff/dpoa_eco.toml:
   PASS  frozen       5 of 5 items passed, 119 s
   PASS  bench        18 of 18 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 1307 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 25 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa_eco: 32 passed; not applicable: antenna, levels

The release runs apply the release bars and the faults marked for a release.
Both ended SIGNOFF PASS, in 23 and 21 minutes on 14 cores.

.. code-block:: text

   signoff run signoff/dpoa.toml --release:
   PASS  gatesim      22 of 22 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 643 s
   PASS  faults       12 of 12 items passed, 701 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/dpoa_eco.toml --release:
   PASS  frozen       5 of 5 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 24 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa_eco: 32 passed; not applicable: antenna, levels

The recording runs ended SIGNOFF PASS on both configurations (30 passed on
``dpoa``, 31 on ``dpoa_eco``, ``record`` not compared since it writes the
figures), in 13 and 21 minutes, and left ``runs/signoff.csv`` as committed:
release 1.1's rows from run 26 and the ECO's from run 31.

The own scripts passed on both layouts; the lines below are the ECO's.

.. code-block:: text

   netlist sim: shift: PASS
   netlist sim: capture: PASS
   netlist sim: timed: PASS
   netlist sim: reset: PASS
   hold cells 1110, limit 1500: ok
   PASS  chain tails               no synchronizer first stage  none    (make check-chains, 8 of 8)
   check_views: PASS, views within 3.0 ps of the block
   PASS  the excepted pins are exactly the D inputs of the cells whose SE is held at 1

2 Figures
=========

The table sets release 1.2 beside release 1.1. Sign-off gives the timing,
cells, area, power and the ECO's figures; ``make targets`` gives the hold
cells, skew and insertion.

=============================== ====================== ======================
Figure                          Run 27 (release 1.1)   Run 33 (release 1.2)
=============================== ====================== ======================
Cells added, resized            n/a                    279, 0
Cells removed, moved            n/a                    0, 0
Nets rerouted                   n/a                    693
Setup slack, SS: func           +55.3 ps               +55.4 ps
Setup slack, SS: shift          +564.6 ps              +561.3 ps
Setup slack, SS: capture        +55.3 ps               +55.4 ps
Hold slack, FF: func            +14.3 ps               +14.3 ps
Hold slack, FF: shift           +14.3 ps               +14.3 ps
Hold slack, FF: capture         +9.9 ps                +11.1 ps
Hold cells (``make targets``)   1,109                  1,110
Placed cells                    50,248                 50,527
Standard-cell area              10,455.3 um2           10,480.3 um2
Power (workload, TT)            55.44 mW               55.44 mW
Static drop                     1.97 %                 1.97 %
Skew, core (``make targets``)   69.5 ps                69.5 ps
core_clk insertion, SS          338.1 ps               338.2 ps
Wire length                     565,112 um             570,484 um
Timed endpoints, all modes      101,619                101,621
Excepted endpoints              44,390                 44,394
Mutants, all / control          27 of 30 / 19 of 20    27 of 30 / 18 of 20
Coverage, lines / branches      99.2 % / 98.7 %        99.3 % / 98.9 %
Faults caught                   12 of 12               1 of 1 (ECO), 12 of 12
=============================== ====================== ======================

The zero-delay capture simulation of the ECO ran on its routed netlist, and
the timed one found the narrowest core pulse at 562 ps at SS against a
limit of 97.2 ps, as in release 1.1. Both layouts' DRC is the command's draw
of 65 of 324 windows; no further draw was made on the ECO layout.
