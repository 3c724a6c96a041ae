..
   ----------------------------------------------------------------------------
   r10_release.rst
   Release 1.0 sign-off
   ----------------------------------------------------------------------------

===========================
Run 19: release 1.0
===========================

Release 1.0 is commit ``88ae1dd``. Run 19 made it from a fresh clone with
an empty build folder and an empty ``HOME``, on 8 threads: ``make signoff``
(rebuild to GDS, the sign-off command and every own script, 36 minutes 45
seconds, exit 0), then ``signoff run signoff/dpoa.toml --release``, which
applies the release bars and the planted faults marked for a release.

1 Verdicts
==========

Both runs of the command ended SIGNOFF PASS.

.. code-block:: text

   make signoff:
   PASS  faults       8 of 8 items passed, 51 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/dpoa.toml --release:
   PASS  gatesim      22 of 22 items passed, 1385 s
   PASS  mutants      2 of 2 items passed, 1507 s
   PASS  faults       9 of 9 items passed, 1073 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

The own scripts after the first run all passed.

.. code-block:: text

   netlist sim: shift: PASS
   netlist sim: capture: PASS
   netlist sim: timed: PASS
   netlist sim: reset: PASS
   check_views: PASS, views within 3.0 ps of the block

2 Figures
=========

The layout is identical to runs 17 and 18, and every figure of the record
equals run 18's (``runs/r09_signoff.rst`` gives the timing by mode and
corner, the worst paths, the exceptions and the clock targets).

=============================== ======================
Figure                          Run 19
=============================== ======================
Setup slack, worst (func, SS)   +138.5 ps
Hold slack, worst (capture, FF) +12.5 ps
Static drop                     1.97 %
Power (workload, TT)            55.5 mW
Placed cells                    52,858
Die area                        30,824.7 um2
Mutants, all / control          27 of 30 / 19 of 20
Coverage, lines / branches      99.2 % / 98.7 %
Faults caught                   9 of 9
=============================== ======================

The ninth fault, run only at a release, delays the core switch's
functional leg in the SDF at both corners; the timed capture simulation
failed on it with pulses below the cells' minimum width, as planned.

3 Not checked
=============

DRC ran on the 65 of 324 windows that the command draws. On the same
layout, ``signoff run --only drc --seed 2`` and ``--seed 3`` each drew 65
other windows and passed (no marker beyond the stock rules). How far the
three draws overlap was not worked out, so at least 65 and at most 195 of
the 324 windows have been checked. SRAM timing,
drop and power rest on typical-only views and the specified SRAM powers,
and are estimates. The timed capture simulation ran one seed.
