..
   ----------------------------------------------------------------------------
   r12_release.rst
   Release 1.1 sign-off
   ----------------------------------------------------------------------------

===========================
Run 27: release 1.1
===========================

Release 1.1 is commit ``6dea49d``. Run 27 made it from a fresh clone with
an empty build folder and an empty ``HOME``: ``make signoff`` (rebuild to
GDS, the sign-off command on 6 cores and every own script, 45 minutes, exit
0), then ``signoff run signoff/dpoa.toml --release``, which applies the
release bars and the planted faults marked for a release, and then
``signoff run signoff/dpoa.toml --record``. The recording run also ended
SIGNOFF PASS (30 passed; ``record`` not compared, since it writes the
figures) and left ``runs/signoff.csv`` as committed from run 26.

1 Verdicts
==========

Both runs of the command ended SIGNOFF PASS. The release run took 36
minutes on 8 cores.

.. code-block:: text

   make signoff:
   PASS  gatesim      22 of 22 items passed, 1353 s
   PASS  faults       11 of 11 items passed, 78 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/dpoa.toml --release:
   PASS  gatesim      22 of 22 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  faults       12 of 12 items passed, 851 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

The own scripts after the first run all passed.

.. code-block:: text

   netlist sim: shift: PASS
   netlist sim: capture: PASS
   netlist sim: timed: PASS
   netlist sim: reset: PASS
   PASS  chain tails               no synchronizer first stage  none    (make check-chains, 8 of 8)
   check_views: PASS, views within 3.0 ps of the block
   hold cells 1109, limit 1500: ok
   PASS  the excepted pins are exactly the D inputs of the cells whose SE is held at 1

2 Figures
=========

The layout is identical to run 26 (same final DEF), and the figures equal
those that run 26 recorded. The table sets them beside release 1.0.

=============================== ====================== ======================
Figure                          Run 19 (release 1.0)   Run 27 (release 1.1)
=============================== ====================== ======================
Setup slack, SS: func           +138.5 ps              +55.3 ps
Setup slack, SS: shift          +284.1 ps              +564.6 ps
Setup slack, SS: capture        +140.4 ps              +55.3 ps
Hold slack, FF: func            +13.8 ps               +14.3 ps
Hold slack, FF: shift           +13.8 ps               +14.3 ps
Hold slack, FF: capture         +12.5 ps               +9.9 ps
Hold cells (``make targets``)   3,796                  1,109
Placed cells                    52,858                 50,248
Standard-cell area              10,606.0 um2           10,455.3 um2
Power (workload, TT)            55.49 mW               55.44 mW
Static drop                     1.97 %                 1.97 %
Wire length                     567,283 um             565,112 um
Timed endpoints, all modes      121,311                101,619
Excepted endpoints              24,698                 44,390
Mutants, all / control          27 of 30 / 19 of 20    27 of 30 / 19 of 20
Coverage, lines / branches      99.2 % / 98.7 %        99.2 % / 98.7 %
Faults caught                   9 of 9                 12 of 12
=============================== ====================== ======================

The worst setup path at SS is a rate-loop comparator
(``u_registers.u_core_agent.domain_config[289]`` to
``u_rate_loop.mvid[52]``, 20 cells), whose launching register sits on a
gated branch 23 ps after the registers' mean; setup repair stops at a
margin of 0. The worst hold path at FF is an APB input in capture
(``apb_strb[3]`` to ``u_registers.slot_registers[4].value[29]``, +9.9 ps),
whose minimum input delay is 0.

3 Not checked
=============

DRC ran on the 65 of 324 windows that the command draws. On the same
layout, ``signoff run --only drc --seed 2`` and ``--seed 3`` each drew 65
other windows and passed (no marker beyond the stock rules), so at least 65
and at most 195 of the 324 windows have been checked. SRAM timing, drop
and power rest on typical-only views and the specified SRAM powers, and are
estimates. The timed capture simulation ran one seed.
