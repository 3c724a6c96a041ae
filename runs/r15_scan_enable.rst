..
   ----------------------------------------------------------------------------
   r15_scan_enable.rst
   Timing of scan_en at the pins it reaches
   ----------------------------------------------------------------------------

===============================
Run 34: timing of scan_en
===============================

The sign-off modes hold ``scan_en`` by case analysis, 1 in shift and 0 in
capture, so neither of its edges is timed there. Run 34 ran
``make scan-enable-timing`` at ``a97e7de`` on the routed, extracted layouts
of release 1.1 (run 26's database) and release 1.2 (run 30's), at SS with
its late delays and at FF with its early ones, 5 % OCV at both. One timer
session per corner holds the capture and shift constraints as two modes with
``scan_en`` freed, and puts one path constraint per edge and pin class, with
a budget from the tester's rules (integration notes, section 5.1) and the
latencies read in the same session. Each session took about 12 s and 2.6 GB.

1 Pins
======

The script follows the buffer tree of ``scan_en`` and sorts every pin where
it ends. Both layouts give the same counts, and each matches the netlist.

============================== ======= ======= =======
Class                          core    lnk     pclk
============================== ======= ======= =======
SE of scan cells               17,345  437     1,910
TE of clock gates              65      1       31
Synchronizer input             1       1       n/a
Scan latch input               1       1       n/a
============================== ======= ======= =======

The 19,692 SE pins equal the netlist's scan cells, none of them falling-edge.
The 97 TE pins are the 100 clock gates less the three switch gates, whose
test enable the script finds tied low. The 16 chain heads and 16 tails
complete the list.

2 Results
=========

The first version of the script took the tester's sequence of the plan
under review, with ``scan_en`` changing up to 4.5 ns after a cycle start
that may carry a pulse. Its tightest figure was the hold of the fall after
the last load edge at FF, +44.9 ps on a short branch of the tree (port
buffer, one delay cell, one input buffer) into
``u_scheduler.g_entry[11]``, arriving at 81.0 ps against a clock latency of
205 ps. The review (design review, section 7, S1) showed that this sequence
lets the switches' scan latches open on the falling edge of the capture
pulse, so the sequence now moves ``scan_en`` only in cycles without a pulse.
The worst slack of each check, over its classes, is given below for the
sequence as released.

===== ============================== ============== ============== ============== ==============
Check Worst class                    1.1 SS         1.1 FF         1.2 SS         1.2 FF
===== ============================== ============== ============== ============== ==============
F1    SE, core                       +2518.4 ps     +2980.9 ps     +2518.4 ps     +2980.9 ps
F2    TE, pclk                       +23,792.1 ps   +24,478.0 ps   +23,788.3 ps   +24,476.3 ps
F3    SE, core                       +10,106.0 ps   +10,044.9 ps   +10,106.1 ps   +10,044.9 ps
R1    tail (``scan_out``)            +266.4 ps      +483.8 ps      +266.4 ps      +483.8 ps
R2    synchronizer, lnk              +7,682.1 ps    +8,383.7 ps    +7,679.9 ps    +8,382.7 ps
R3    SE, lnk                        +25,760.4 ps   +25,816.9 ps   +25,761.2 ps   +25,817.2 ps
R4    SE, pclk                       +10,553.5 ps   +10,260.0 ps   +10,554.6 ps   +10,260.4 ps
===== ============================== ============== ============== ============== ==============

No pin misses, so the tree of ``scan_en`` needed no repair and the layouts
are unchanged. The lines below are from the report of release 1.1 at SS.

.. code-block:: text

   F1    fall max capture  se/core      17345     3670.4     2518.4  u_scheduler.g_entry[24].sdp_q[264]$_DFF_P_/SE
   R1    rise max shift    tail            16     5500.0      266.4  scan_out[15]
   R2    rise max shift    sync/lnk         1     8458.8     7682.1  u_lnk_occ.u_switch.functional_first$_DFF_P_/D
   PASS  every pin that scan_en reaches meets each budget, and the counts match the netlist

Three figures were worked by hand from full path reports in sessions of
one mode each: the F3 pin of the first version (arrival 81.03 ps against a
required -184.5 + 220.68 ps), the F1 budget at SS (3 x 1176 + 518.48 -
376.06 ps) and the mean ``scan_clk`` arrivals (289.3 and 184.5 ps in shift,
280.5 and 174.5 ps in capture, at SS and FF), which agree with the script
to 0.1 ps.

3 Faults and limits
===================

With the rise timed against the shift edge of its own cycle
(``tests/faults/scan_enable_short_shift.patch``), the script fails with eight
classes below budget (every R1 class), as the sign-off command's fault entry
expects. A copy with a chain count of 15 failed the count check.

The timer does not time through a transparent latch, so R2 adds the scan
latch's D to Q arc and the wire to the scan-leg gate (62.6 ps core, 77.5 ps
link, at SS) from the delay calculation, without the 5 % derate. At the
``scan_out`` tails the timer subtracts the output delay and the uncertainty
but not the latency of the reference register, so their budget has no mean
term, and using the reference register's early latency would cost about
25 ps. The first stage's hold time is not taken from F1. R1 is timed against
the edge of the cycle after the rise, one cycle earlier than the tester's
first unload edge.
