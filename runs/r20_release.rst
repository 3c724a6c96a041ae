..
   ----------------------------------------------------------------------------
   r20_release.rst
   Release 2.0 from a fresh clone
   ----------------------------------------------------------------------------

=============================
Runs 44 to 46: release 2.0
=============================

Release 2.0 is commit ``9dd935b``, made in run 46 from a fresh clone with an
empty build folder and an empty ``HOME``: ``make signoff`` with 14 jobs,
which rebuilt the layout from the RTL, ran the sign-off command on
``signoff/dpoa.toml`` and then every own script, followed on the same build
by ``signoff run --release`` and ``signoff run --record``. Its final DEF, final
netlist and synthesized netlist are byte for byte those of runs 43 to 45, so
the picture ``r19_routed.png`` of run 43 (``r19_layout_20``) is release
2.0's layout. The GDS differs only in its time stamps.

Run 44 made the candidate ``5062ba5`` the same way. Its formal check of the
handshake pair still held the harness of release 1.1's ports, so ``make
signoff`` ended with exit status 2 after SIGNOFF PASS. Release 2.0 adds the
adapted harness (``b68ce37``), release 1.1's exchange as a planted fault of
that check (``6515cf5``) and documents, and changes nothing that the layout
reads. Run 45 is ``make metastability-gates`` on the netlists of run 44.

1 Verdicts
==========

The table gives each step of run 46 with its verdict and time.

============================================= =========================================== ========
Step                                          Verdict                                     Time
============================================= =========================================== ========
``make signoff``                              exit 0                                      59 min
sign-off, ``signoff/dpoa.toml``               SIGNOFF PASS, 31 passed; frozen, antenna
                                              and levels N/A
own scripts                                   pass: scan shift, capture at zero delay and
                                              timed over twelve windows a corner, reset
                                              on the RTL and the synthesized netlist,
                                              targets, floorplan with the pin table,
                                              chains, views, exceptions, ``scan_en``
                                              proof and timing, metastability 96 of 96,
                                              and ``make formal-handshake`` (17
                                              assertions proved, 4 covers reached,
                                              398 s); ``make outside-spec`` fails its
                                              eight runs, each listed in
                                              ``signoff/pending`` (CB)
``signoff run signoff/dpoa.toml --release``   SIGNOFF PASS, 31 passed; planted faults     57 min
                                              14 of 14 caught, ``count_exchange``
                                              (release 1.1's exchange) among them
``signoff run signoff/dpoa.toml --record``    SIGNOFF PASS, 30 passed; record N/A, as it  53 min
                                              writes the figures (section 4)
============================================= =========================================== ========

The sign-off command's summary lines of the release run are below.

.. code-block:: text

   PASS  faults       14 of 14 items passed, 792 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingress_gbps=108.84 bench_cycles=21195 synth_cells=44080
   die_area_um2=30825 core_area_um2=30071 cell_area_um2=10518
   wire_length_um=5.6201e+05 power_mw=55.627 period_ns=1.176
   setup_slack_ns=0.078791 hold_slack_ns=0.012738 timed_endpoints=1.016e+05
   exceptions=47 excepted_endpoints=39949 max_delays_ns=1.176
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

2 Figures
=========

The figures are those of run 43: setup at SS +78.8, +452.4 and +78.8 ps in
func, shift and capture, hold at FF +12.7 ps in all three, 1,005 hold cells
(68 on the West inputs), 50,795 placed cells of which 630 are spare cells in
42 groups, 10,517.6 um2 of cells, 55.63 mW, 1.97 % drop, 108.84 Gb/s of
ingress throughput, and mutants caught 27 of 30 (19 of 20 in control logic)
at 99.3 % of lines and 98.9 % of branches. Lines of ``make targets`` and of
the timed capture simulation in run 46:

.. code-block:: text

   SLVT share of standard cells (%)   4.0 (2012 of 50795)    at most 25.0     ok
   spare cells (% of placed cells)    630 (1.24)             0.5 to 1.5       ok
   spare reach, farthest point (um)   23.6 at 55,77          at most 25.0     ok
   func    slow   core   core_clk   17022     296.0     331.0     346.6      50.5  350+/-25   ok
   func    slow   west   core_clk     360     244.5     249.7     253.8       9.3  lead:81.4  ok
   netlist sim: slow corner, narrowest pulse of each domain (ps)
     core       603.0    95.6  core_root 1/0              564.0    66.7  core_sink 2/0

3 Netlist runs with late-resolving stages (run 45)
==================================================

Run 45 ran ``make metastability-gates`` at seed 1 on run 44's synthesized
and final netlists, which equal release 2.0's, six runs at a time on one
thread each. Every run but the two saturation runs passed on both netlists
(22 of 24), with between 1,624 and 92,300 late resolutions a run. The
saturation runs were stopped by the end of a session and were run again
on their own, two at a time. On the synthesized netlist the saturation run
passed in 5,687 s with 473,931 late resolutions on 49 first stages.
On the final netlist it passed in 11,740 s with the same 473,931 late
resolutions. Every run of ``make metastability-gates`` has therefore passed
on release 2.0's netlists (24 of 24), and the two rows of release 1.1's
netlists (M2) left ``signoff/pending``. The last lines of the saturation
runs:

.. code-block:: text

   PASS  synth  test=saturation   late 473931    5687 s  METASTABILITY seed 1, 473931 late resolutions on 49 stages: data 473924 on 40, clock switch 0 on 3, reset 7 on 6
   PASS  final  test=saturation   late 473931   11740 s  METASTABILITY seed 1, 473931 late resolutions on 49 stages: data 473924 on 40, clock switch 0 on 3, reset 7 on 6
   metastability gates: 2 of 2 runs passed

4 Recording run
===============

``signoff run --record`` on the same build ended SIGNOFF PASS with 30
checks passed and wrote its 15 figures to ``runs/signoff.csv``. They equal
the figures that the file already held from run 43, so the file is
unchanged, and the release run's ``record`` check had compared them within
its 2 % (17 of 17). The recording run planted 13 faults, all caught; the
timed capture fault (``timed_capture_runt``) runs in the release run only,
where it was caught.

5 Open
======

- The crossing buffer's counted pointer hold (design review, section 9,
  CB) stays a listed miss at seeds 1 to 8 of ``bypass_inside_capture``,
  outside the specification's test-exit rule, and its eight rows stay in
  ``signoff/pending``. Release 2.0 is signed off with them open.
