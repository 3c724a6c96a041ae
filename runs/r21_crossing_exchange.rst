..
   ----------------------------------------------------------------------------
   r21_crossing_exchange.rst
   Layout and sign-off of the crossing buffer's exchange
   ----------------------------------------------------------------------------

==============================================
Run 47: the crossing buffer's reset exchange
==============================================

After release 2.0 the crossing buffer's counted pointer hold (design review,
section 9, CB) was replaced by a four-phase reset exchange at each end of
the buffer (specification, section 8.1; design review, section 9.3). Run 47
built the layout of that RTL on the flow of release 2.0 with one change,
ran the sign-off command on it with ``--record``, and ran every own script.
It was made in a working checkout on eight threads, not from a fresh clone,
and it is not a release.

.. image:: r21_routed.png

The picture is the routed layout of run 47, drawn by ``make route-image``
and reduced to 64 colours.

1 Global routing
================

On the first build of the new RTL, global routing stopped on its own
overflow check, one track short on two gcell edges of M6 at (70.1, 77.0) to
(71.3, 77.5) um, on the root net of a scheduler entry's clock gate:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:clknet_0__20532_ net:net3913 net:net4406 net:net5637 net:net642
     comment: capacity:6 usage:7 congestion:1

M6 is the only horizontal layer between M5 and M7 there, and runs 38 to 40
of release 2.0 overflowed by the same track over an SRAM pin edge. Run 42's
record showed that a reserve of 15 % on M6 in place of 25 % routed that
database globally without overflow and in detail without violation. The
flow now keeps 15 % on M6 and 25 % on the other layers
(``ROUTE_ADJUSTMENT_M6``). Global routing then ended without overflow and
detailed routing without violation. Release 2.0's layout is not affected,
since it is built from its own commit.

2 Figures
=========

The table compares run 47 with release 2.0 (run 46). Sign-off figures come
from the run's report, the others from ``make targets``.

=============================================== ================== ==================
Figure                                          Release 2.0        Run 47
=============================================== ================== ==================
Setup at SS, func / shift / capture (ps)        +78.8/+452.4/+78.8 +136.2/+528.1/+136.2
Hold at FF, func / shift / capture (ps)         +12.7 each         +12.2 each
Hold cells, total / West inputs                 1,005 / 68         1,084 / 73
Placed cells (function + spare)                 50,795             50,796
SLVT share                                      4.0 %              3.8 %
core_clk insertion at SS, mean / skew (ps)      331.0 / 50.5       333.0 / 45.3
West branch lead at FF / SS (ps)                46.2 / 81.4        43.7 / 79.3
lnk_clk, pclk insertion at SS (ps)              189.4, 205.7       166.2, 211.7
Standard-cell area (um2)                        10,517.6           10,520.3
Power at TT (mW)                                55.63              55.52
IR drop                                         1.97 %             1.97 %
Ingress throughput (Gb/s)                       108.84             108.84
Narrowest core pulse in timed capture, SS (ps)  564                567
``scan_en`` slack at the chain tails, SS (ps)   +544.9             +479.4
=============================================== ================== ==================

The hold cells rose by 79 and stay under the limit of 1,109; the West
branch's lead at FF is 43.7 ps, inside the window of 42 to 65 ps that the
specification derives (section 12.6), with less room than before at its low
end. The timed capture simulation at SS reported 273 timing-check
violations, none judged: all lie in the mode entry, at the start of the run
and at the rise of ``scan_en``, which ``make scan-enable-timing`` times
instead (run 46 had 5 there).

3 Verdicts
==========

The table lists each check of run 47.

============================================= ==================================================
Check                                         Result
============================================= ==================================================
``signoff run signoff/dpoa.toml --record``    SIGNOFF FAIL on ``rebuilt`` alone, 29 passed:
                                              the committed chain table still held release
                                              2.0's chains. ``make update-views`` rewrote it,
                                              and ``--only rebuilt,lock`` then passed. The
                                              run wrote its 15 figures to
                                              ``runs/signoff.csv``. Mutants 27 of 30 (19 of
                                              20 in control logic), coverage 99.3 % of lines
                                              and 98.9 % of branches, planted faults 18 of 18
``signoff run signoff/dpoa.toml`` again       SIGNOFF PASS, 31 passed; frozen, antenna and
                                              levels N/A; record 17 of 17, faults 18 of 18
                                              (43 min)
own scripts (``make own-checks``)             pass in 21.6 min: scan shift, capture at zero
                                              delay, capture with SDF over twelve windows a
                                              corner, reset on the RTL and the synthesized
                                              netlist, targets, floorplan, chains, views,
                                              exceptions, ``scan_en`` proof and timing,
                                              metastability 104 of 104 at seeds 1 to 8 (the
                                              bench's twelve runs and bypass_inside_capture),
                                              formal check of the handshake pair (17 proved,
                                              4 covers, 510 s)
``make netlist-sim-faults``                   every planted fault caught, the new
                                              ``crossing-exchange-incomplete`` among them
============================================= ==================================================

The summary lines of the second run:

.. code-block:: text

   PASS  faults       18 of 18 items passed, 472 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingress_gbps=108.84 bench_cycles=21195 synth_cells=43947
   die_area_um2=30825 core_area_um2=30071 cell_area_um2=10520
   wire_length_um=5.7237e+05 power_mw=55.522 period_ns=1.176
   setup_slack_ns=0.13617 hold_slack_ns=0.012239 timed_endpoints=1.0174e+05
   exceptions=47 excepted_endpoints=39789 max_delays_ns=1.176
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

``signoff/pending`` is empty in this run: the eight rows of
bypass_inside_capture left it because the run passes, and the two rows of
release 1.1's netlists left it with run 45.

4 Not run
=========

- ``make metastability-gates`` on this layout's netlists was not run.
- The run was not made from a fresh clone, and ``signoff run --release``
  was not run; the next release makes both.
- The crossing buffer's exchange has no formal check. Its evidence is the
  two cycle models of design review 9.3 and the bench runs listed there.
