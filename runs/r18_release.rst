..
   ----------------------------------------------------------------------------
   r18_release.rst
   Release 1.3 sign-off
   ----------------------------------------------------------------------------

========================
Run 37: release 1.3
========================

Release 1.3 is commit ``08bd013``. Run 37 made it from a fresh clone with an
empty build folder and an empty ``HOME``: ``make signoff`` with 14 jobs,
which rebuilt release 1.1's layout from its unchanged RTL and scripts, made
the release 1.2 ECO on it, ran the sign-off command on ``signoff/dpoa.toml``
and on ``signoff/dpoa_eco.toml``, and then every own script on both
layouts, the new ones included. Then ``signoff run --release`` and then
``signoff run --record`` ran on each configuration. The final DEFs are
identical to those of the working builds (release 1.1's to run 26's, the
ECO's to runs 30 and 31's), so both layouts are those of release 1.2.

1 Verdicts
==========

The table gives each step's verdict and time.

================================================ ============================================ ========
Step                                             Verdict                                      Time
================================================ ============================================ ========
``make signoff``                                 exit 0                                       72 min
sign-off, ``signoff/dpoa.toml``                  SIGNOFF PASS, 31 passed; frozen, antenna
                                                 and levels N/A
sign-off, ``signoff/dpoa_eco.toml``              SIGNOFF PASS, 32 passed; antenna and levels
                                                 N/A
own scripts, both layouts                        pass; ``metastability`` and
                                                 ``eco-metastability`` report their listed
                                                 miss (registers, seed 6) as open
``signoff run signoff/dpoa.toml --release``      SIGNOFF PASS, 31 passed; faults 13 of 13     26 min
``signoff run signoff/dpoa_eco.toml --release``  SIGNOFF PASS, 32 passed; faults 1 of 1       29 min
``signoff run signoff/dpoa.toml --record``       SIGNOFF PASS, 30 passed; record N/A          14 min
``signoff run signoff/dpoa_eco.toml --record``   SIGNOFF PASS, 31 passed; record N/A          28 min
================================================ ============================================ ========

The recording runs left ``runs/signoff.csv`` unchanged, since every figure
that it keeps equals release 1.2's.

.. code-block:: text

   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dpoa_eco: 32 passed; not applicable: antenna, levels
   PASS  every pin that scan_en reaches meets each budget, and the counts match the netlist
   metastability: 87 of 88 runs passed over seeds 1 2 3 4 5 6 7 8
   OPEN  metastability/registers/seed6 (listed as pending)
   eco-metastability: 95 of 96 runs passed over seeds 1 2 3 4 5 6 7 8
   OPEN  eco-metastability/registers/seed6 (listed as pending)

2 Figures
=========

The sign-off command's figures of both configurations equal release 1.2's:
setup at SS +55.3, +564.6 and +55.3 ps (release 1.1) and +55.4, +561.3 and
+55.4 ps (ECO) in func, shift and capture; hold at FF +14.3, +14.3 and
+9.9 ps and +14.3, +14.3 and +11.1 ps; 50,248 and 50,527 placed cells;
55.44 mW; a drop of 1.97 %; 279 cells added by the ECO and none moved,
removed or resized. The mutant check caught 27 of 30 and 19 of 20 on the
released RTL, and 27 of 30 and 18 of 20 on the patched RTL, with the bench
of release 1.3. The bench's ingress throughput is 108.84 Gb/s.

The new own scripts gave the figures of runs 34 to 36 again: every check of
``make scan-enable-timing`` passed on both layouts at both corners, and the
timed capture simulation passed its twelve windows at both corners on both
layouts, with the narrowest core pulse 562 ps at SS against 97.2 ps.

.. code-block:: text

   netlist sim: slow corner, narrowest pulse of each domain (ps)
     domain      high   limit  where                        low   limit  where
     core       604.0    97.2  core_root 1/0              562.0    65.4  core_sink 2/0
     lnk        808.0    95.1  lnk_root 0/1               783.0    60.4  lnk_sink 0/2

3 Not run
=========

``make signoff`` does not run the metastability model on the netlists,
which takes over an hour a layout (run 36). The sign-off command's own
bench, gate simulations, coverage and mutants run without the model,
because its bench may not bind into the design.
