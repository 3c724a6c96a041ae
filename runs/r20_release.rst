..
   ----------------------------------------------------------------------------
   r20_release.rst
   Release 2.0 candidate from a fresh clone
   ----------------------------------------------------------------------------

==========================================
Runs 44 and 45: the release 2.0 candidate
==========================================

Run 44 made commit ``5062ba5``, the candidate for release 2.0, from a fresh
clone with an empty build folder and an empty ``HOME``: ``make signoff``
with 14 jobs, which rebuilt the layout from the RTL, ran the sign-off
command on ``signoff/dpoa.toml`` and then every own script. Then ``signoff
run --release`` ran on the same build. Run 45 is ``make
metastability-gates`` on the synthesized and final netlists, made in the
working checkout at ``a07a2f8``, whose netlists are byte for byte those of
run 44 (the final DEF, the final netlist and the synthesized netlist all
compare equal), and also equal to those of run 43 (``r19_layout_20``), whose picture
``r19_routed.png`` is therefore the candidate's layout.

The candidate is not released. Its formal check of the handshake pair
still holds the harness of release 1.1's ports, because the harness for the
new exchange was not committed in time, and the recording run was not made.
Both are open (section 4).

1 Verdicts
==========

The table gives each step's verdict and time.

============================================= =========================================== ========
Step                                          Verdict                                     Time
============================================= =========================================== ========
``make signoff``                              exit 2, from the formal check below         58 min
sign-off, ``signoff/dpoa.toml``               SIGNOFF PASS, 31 passed; frozen, antenna
                                              and levels N/A
own scripts                                   pass: scan, capture (zero delay and timed
                                              over twelve windows a corner), reset,
                                              targets, floorplan, chains, views,
                                              exceptions, ``scan_en`` proof and timing,
                                              metastability 96 of 96, and the eight
                                              listed misses of ``make outside-spec``
                                              open as listed
``make formal-handshake``                     fail: the committed harness has release
                                              1.1's ports, so on the new RTL no
                                              property is decided and no cover reached
``signoff run signoff/dpoa.toml --release``   still running when this was written
============================================= =========================================== ========

2 Figures
=========

The layout is that of run 43, so its figures stand: setup at SS +78.8,
+452.4 and +78.8 ps in func, shift and capture, hold at FF +12.7 ps in all
three, 1,005 hold cells (68 on the West inputs), 50,795 placed cells of
which 630 are spare cells in 42 groups, 10,517.6 um2 of cells, 55.63 mW,
1.97 % drop, 108.84 Gb/s of ingress throughput, and mutants caught 27 of 30
(19 of 20 in control logic) at 99.3 % of lines and 98.9 % of branches. The
sign-off command's summary line of run 44 is below.

.. code-block:: text

   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels
   figures: bench_ingress_gbps=108.84 bench_cycles=21195 synth_cells=44080
   placed_cells=50795 power_mw=55.627 setup_slack_ns=0.078791
   hold_slack_ns=0.012738 ir_drop_pct=1.968 drc_violations=0

3 Netlist runs with late-resolving stages (run 45)
==================================================

Run 45 started at 11:59 with six runs at a time on one thread each. When
this record was written, every run on the synthesized netlist but the
saturation run had passed (11 of 12), with between 1,624 and 92,300 late
resolutions a run, and the runs on the final netlist and both saturation
runs were still going. Its result is open, and the two rows of release
1.1's netlists stay in ``signoff/pending`` until it ends.

4 Open
======

- The formal check of the handshake pair at the candidate commit holds the
  harness of release 1.1's ports, so ``make formal-handshake`` fails there
  and ``signoff/pending`` lists it. A scratch run of the harness as it was
  being adapted to the new exchange, at 12:38 under full load, proved every
  safety property (no toggle taken while masked, no acknowledge without a
  request, held words stable, every reset seen by the other end) and
  reached every cover; three bounds were undecided at the time limit and
  ``exchange_in_time`` had a counterexample of 97 steps under the
  harness's clock model. That run is not a result of the repository.
- ``signoff run --record`` was not made on the candidate.
- The crossing buffer's counted pointer hold (design review, section 9,
  CB) stays a listed miss at seeds 1 to 8 of ``bypass_inside_capture``.
