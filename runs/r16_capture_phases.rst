..
   ----------------------------------------------------------------------------
   r16_capture_phases.rst
   Timed capture simulation over start phases
   ----------------------------------------------------------------------------

==================================================
Run 35: timed capture simulation over start phases
==================================================

The timed capture simulation ran one seed, so the phases of ``core_clk`` and
``lnk_clk`` at the fall of ``scan_en`` were the ones that seed drew, and no
run showed a switch's first stage taking the fall at its setup edge. After
its six loaded patterns, each corner now runs twelve more capture windows.
Each window is armed by a shift of four ``scan_clk`` edges, which also loads
its pulse counts, and is judged on its pulses alone: the exact count at
every root and sink, no pulse under the minimum width and no extra edge.
The layouts are the release builds of 1.1 and 1.2 with their own SDFs. The
figures below are from ``make capture-sim-timed`` at the commit of this
record, with ``SIM_THREADS=1`` on three cores.

1 Windows
=========

A phase is the time from a rising edge of the clock at its port to the fall
of ``scan_en`` at its port. The windows, their planned phases and their
pulse counts (core/link) are listed below. The bench meets the core phase
exactly, or the link's in windows 11 and 12, and the other one within
4 ps, because the two periods share a factor of 8.

====== ====== ================ ================ ============================
Window Pulses core_clk (ps)    lnk_clk (ps)     Purpose
====== ====== ================ ================ ============================
1      2/2    74               1100             spread
2      1/2    220              100              spread
3      2/1    368              700              spread
4      1/1    514              1300             spread
5      2/0    662              300              spread
6      0/2    808              900              spread
7      2/2    956              1500             spread
8      1/1    1102             500              spread
9      2/2    setup edge       480              core first stage at its limit
10     1/2    half inside      1280             core first stage inside it
11     2/2    647              setup edge       link first stage at its limit
12     2/1    59               half inside      link first stage inside it
====== ====== ================ ================ ============================

The setup-edge phase is the clock's arrival at CLK of ``functional_first``
less its setup limit less the arrival of the ``scan_en`` fall at its D, all
from the SDF. The script follows the netlist's paths with each arc's sense
from the Liberty files and rounds every delay to the simulator's 1 ps step,
because the simulator does so before it sums them. The bench checks the
margin that it then sees between D and CLK. The figures of each first
stage, in ps, are listed below.

======= ====== ====== ============ ============= ========= ===========
Release Corner Domain D            CLK           Setup     Edge phase
======= ====== ====== ============ ============= ========= ===========
1.1     SS     core   622          357           18        893
1.1     SS     link   797          200           23        980
1.1     FF     core   305          227           11        1087
1.1     FF     link   402          122           11        1309
1.2     SS     core   622          357           18        893
1.2     SS     link   799          200           23        978
1.2     FF     core   305          227           11        1087
1.2     FF     link   403          122           11        1308
======= ====== ====== ============ ============= ========= ===========

Every probed window showed exactly its planned margin: 18, 9, 23 and 11 ps
at SS and 11, 5, 11 and 5 ps at FF, on both releases. The windows inside
the setup limit give the setup violation at ``functional_first`` that they
are meant to give, and the edge windows give none.

2 Results
=========

Both releases pass at both corners, with 989 checks each. The narrowest
pulse of each domain, over roots and sinks and over all 18 captures, is
listed below. No window gave a narrower pulse than the loaded patterns.

======= ====== ====== ============ ============ =========== ===========
Release Corner Domain High (ps)    Limit (ps)   Low (ps)    Limit (ps)
======= ====== ====== ============ ============ =========== ===========
1.1     SS     core   604          97.2         562         65.4
1.1     SS     link   808          95.1         783         60.4
1.1     FF     core   594          43.3         579         35.6
1.1     FF     link   803          42.2         796         28.1
1.2     SS     core   604          97.2         562         65.4
1.2     SS     link   809          95.1         782         60.4
1.2     FF     core   594          43.3         579         35.6
1.2     FF     link   803          42.2         796         28.1
======= ====== ====== ============ ============ =========== ===========

3 Timing checks before the judged window
========================================

The summary now groups the violations file by the run's window, cell and
check, and marks a mode-entry row whose data event is the ``scan_en`` rise
reaching that cell's SE pin, from the SDF and to 1 ps. Release 1.1 at SS:

.. code-block:: text

   when        cell                  check   data event      rows    from ps      to ps
   mode entry  SDFHx1_ASAP7_75t_R    $setup  scan_en at SE    145      60635      60666
   mode entry  SDFHx3_ASAP7_75t_R    $setup  scan_en at SE      1      60652      60652
   mode entry  SDFHx1_ASAP7_75t_R    $hold   scan_en at SE     32      60662      60670
   mode entry  SDFHx1_ASAP7_75t_R    $setup  -                  1      62427      62427
   first stage DFFHQNx1_ASAP7_75t_R  $setup  -                  4   87007859  176398270
   first stage DFFHQNx1_ASAP7_75t_R  $hold   -                  1  175112410  175112410

``scan_en`` and ``scan_mode`` rise at 60,000 ps while every functional clock
runs. 178 of the 179 mode-entry rows are that rise reaching the SE pins of
link-domain scan flops 635 to 670 ps later, next to a ``lnk_clk`` edge: 120
in ``u_link``, 26 in the register file's link agent and 32 on the crossing
buffer's link side. The last row is the first stage of
``u_crossing_buffer.u_link_active_sync`` 2.4 ns later, whose source in the
core domain still runs. Release 1.2 gives the same picture at SS with 145
rows at SE and the same last row, and neither release gives a row at FF.
After the entry, every row is at a first stage: of the switches in windows
5, 6, 10 and 12 (at SS), and of the link pulse-count synchronizer during a
shift.

4 Faults
========

Each new check was seen to fail on a spoiled input, as listed below.

============================================ ============================================================
Spoiled input                                First failure
============================================ ============================================================
Core switch's second stage fed the request   ``timing check ... u_core_occ.u_switch.functional_second``
(``make capture-sim-timed-fault``)           ``$setup`` in window 10 at SS and window 8 at FF, and a
                                             ``$hold`` at the ``scan_en`` rise of window 6 at SS, on both
                                             releases; the six loaded patterns alone give none
Functional leg rising 560 ps late            ``capture 2/2 window 1, core_root: pulse 1 high for 31.0 ps,``
(signoff fault ``timed_capture_runt``)       ``below 43.3``, as in the loaded patterns
Delays summed without the 1 ps rounding      ``window 9: core first stage D 16.0 ps before CLK, planned``
(the first version of the script)            ``18.6 from the SDF``, in all four probed windows
``scan_en`` falling 1 ps late (a scratch     ``window 1: phases 75 and 1103 ps, planned 74 and 1100``, in
copy of the bench, fast corner)              all twelve windows
============================================ ============================================================

5 Run time
==========

The wall time of ``make capture-sim-timed``, both corners in parallel on
three cores with one simulator thread each, is listed below. The release
1.2 run shared its cores with a third simulation.

============================= ==========
Run                           Wall time
============================= ==========
Release 1.1, before           5 min 36 s
Release 1.1, with the windows 6 min 0 s
Release 1.2, with the windows 5 min 48 s
============================= ==========

The windows add about 3 us to the 174 us that each corner simulates. Most
of the added time is the reading of the Liberty files and the second SDF
pass for the grouping.

6 Open points
=============

* The windows judge pulses only. The synchronizer pairs are predicted for
  the six loaded patterns, which still run at the phases of seed 1.
* The phase against ``scan_clk`` is not set on its own. The wait before each
  fall is whatever meets both fast phases, from 0.6 to 232 ns after the
  last ``scan_clk`` fall.
* The fall of ``scan_en`` is placed at each first stage's setup limit, not
  its rise. The rises land at the phases that the 25 ns capture wait gives.
* The zero-delay capture simulation runs no windows.
