..
   ----------------------------------------------------------------------------
   r17_metastability.rst
   Bench runs with late-resolving synchronizers
   ----------------------------------------------------------------------------

==============================================
Run 36: bench runs with late-resolving stages
==============================================

Every synchronizer in the block has two stages, and the bench had let each
first stage take its input at the edge after the input moved. Release 1.3
adds a model in which a first stage whose input moved since its previous
edge shows its old value for one more cycle, at random, from a generator
seeded per stage (``tb/dpoa_metastability.sv``; design review, section 8).
It acts on the 36 bits of the data synchronizers, the three clock switches'
first stages, and the three reset synchronizers at the release and at the
assertion, 45 stages in all. The sign-off command's bench may not bind into
the design, so ``make metastability`` and ``make eco-metastability`` run
every bench run with the model in the simulator, and
``make metastability-gates`` runs them on the synthesized and final
netlists with the model bound into the kit's flop cells. A run passes on
BENCH PASS with at least one late resolution; with ``+metastability=0``
every run fails as the model did not act.

1 RTL
=====

Run 36 ran every run of the released bench on the RTL over model seeds 1 to
40 (440 runs, about 10 s a seed on four cores), and every run of the
release 1.2 bench over seeds 1 to 8 (96 runs, 4 min, most of it in the
saturation run).

================= ============ ==================================================
Bench             Runs passed  Failures
================= ============ ==================================================
Release 1.1       436 of 440   registers at seeds 6, 24, 27 and 34
Release 1.2 (ECO) 95 of 96     registers at seed 6
================= ============ ==================================================

At seed 1 the late resolutions per run range from 1,614 (capture) to
43,979 (reset_sweep), and 366,094 in the ECO's saturation run. The first
version failed the resets run at seed 1 and at four of seeds 2 to 6:

.. code-block:: text

   pclk reset after three snapshots: APB access completes at 18227.2 ns, not at the first edge out of reset

The pclk domain's reset synchronizer had resolved late at the assertion, so
the domain entered reset one edge later, as the specification allows, and
the read completed before it (design review, section 8, M1). The check now
takes that case, and the resets run passes at every seed. The registers run
fails on a real fault of the RTL, which stays open (M2):

.. code-block:: text

   BENCH ERROR 47188.2 ns: BAD_PACKET_COUNT after a beat taken at the second capture pulse:
   register 040 reads 000000c9, expected 00000001 under mask 0000ffff after 4000 ns

Seed 6 of that run stands in ``signoff/pending`` for both benches, so
``make metastability`` reports it as open and fails on any other miss, or
on a listed miss that passes.

2 Netlists
==========

``make metastability-gates`` ran every run at seed 1 on the synthesized
and final netlists of each layout, eight runs at a time on eight cores. The
model binds into the kit's flop cells by instance name, holds the cell's
output for one cycle, and finds the same 45 first stages in every netlist;
the late resolutions per run match the RTL's closely (capture 1,610 and
1,641 against 1,614; resets 10,063 against 10,096).

================ ============== ============== ======================================
Layout           Synthesized    Final          Failures
================ ============== ============== ======================================
Release 1.1      10 of 11       10 of 11       registers on both (M2)
Release 1.2      11 of 12       10 of 11       registers on both (M2); saturation
                                               on the final netlist unfinished
================ ============== ============== ======================================

Release 1.1's 22 runs took 17 min 9 s of wall time (92 min of processor
time); the longest single run is reset_sweep, about 11 to 12 minutes on a
netlist. The ECO's saturation run first stopped at the runner's limit of
15 minutes on the synthesized netlist, so the limit is now an hour and the
saturation runs were repeated alone. Both stopped again at an hour while
run 37 loaded the machine. With a four-hour limit on two cores, the
saturation run passed on the synthesized netlist in 4,605 s with 473,827
late resolutions; the one on the final netlist had not finished when this
record was written.

3 Mutants
=========

The sign-off command's mutant check runs the bench without the model. On
the bench of release 1.3 it caught 27 of 30 over all modules and 19 of 20 in
control logic on the released RTL, and 27 of 30 and 18 of 20 on the patched
RTL of release 1.2, the same as release 1.2's bench. The survivors and what
was tried for each are given below.

======================= ======================================================
Released (patched)      What shows it, or why nothing does
======================= ======================================================
12 (13)                 The core agent's acknowledge toggles in reset. The
                        toggle never crosses before the reset state does, so
                        the pclk side ignores it. With the model on (a copy
                        of the RTL with the change in the core agent only),
                        every run passed over seeds 1 to 16 but for the
                        registers run at seed 6, which fails without the
                        change too (M2).
13 (14)                 The link agent's acknowledge synchronizer's first
                        stage inverted. The copy has the same edges, and
                        differs only in the first two cycles after power-up,
                        which the start-up reset clears.
14 (15)                 The clock of the crossing buffer's low macro
                        inverted at its read port. Address and enable hold
                        over the cycle and two low-half reads never follow
                        each other, so only the timing differs.
97 (97)                 The crossing buffer's write pointer cleared at the
                        second edge of a core reset, not the fourth. It
                        shows only for a core reset of two or three edges,
                        under the minimum of 60 ns. With the model on (the
                        change in a copy of the RTL), the runs passed as for
                        mutant 12.
\- (109)                A bit of the read pointer forced to 0 in a link
                        reset shorter than three edges. No port shows it
                        (design review, section 6, F13).
======================= ======================================================
