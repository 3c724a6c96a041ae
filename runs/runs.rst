..
   ----------------------------------------------------------------------------
   runs.rst
   Table of layout runs
   ----------------------------------------------------------------------------

====
Runs
====

Each run below was made with the flow of the named commit, on 8 threads. Timing
is the flow's own slow-corner figure with ideal clocks after detailed placement,
and areas are standard cells and macros. Cell counts after placement include
the tap cells. The record of each run that decided something is in the file
named in the last column.

=== ============= =================== ======== ======== ====== ======== ===== ========= ===========================
Run Commit        Stage reached       WNS (ps) TNS (ps) Hold   Overflow DRC   Area um2  Record
=== ============= =================== ======== ======== ====== ======== ===== ========= ===========================
1   ``0ec3cdf``   synthesis           -1150    n/a      n/a    n/a      n/a   16,232    ``r01_synthesis_relaxed``
2   ``ec6deb6``   detailed placement  +25      0        n/a    n/a      n/a   18,075    ``r02_first_placement``
3   ``4a7f590``   detailed placement  -43      -43      n/a    n/a      n/a   16,004    ``r03_clock_gating``
4   ``377f27b``   detailed placement  +57      0        n/a    n/a      n/a   17,197    ``r04_queue_size``
5   ``ac64842``   detailed placement  -23      -112     n/a    n/a      n/a   17,225    ``r04_queue_size``
6   ``f5a0e9b``   clock tree          +30      0        +12.6  n/a      n/a   16,826    ``r05_routing``
7   ``f5a0e9b``   final               +107     0        +8.7   0        0     n/a       ``r05_routing``
8   ``f5a0e9b``   final               +153     0        +9.9   0        0     17,547    ``r05_routing``
9   ``f5a0e9b``   final               +146     0        -1.1   0        0     17,568    ``r05_routing``
10  ``f5a0e9b``   final               +116     0        +13.1  0        0     17,678    ``r05_routing``
11  ``f5a0e9b``   final               +96      0        +12.9  0        0     17,692    ``r05_routing``
12  ``97eb318``   final, sign-off     +93.8    0        +9.6   0        84    n/a       ``r06_signoff``
13  ``0c07a40``   final               +108.6   0        +13.8  2        0     17,657    ``r06_signoff``
14  ``16f0fcb``   final, sign-off     +120.6   0        +12.9  2        0     17,657    ``r06_signoff``
15  ``afcf8f6``   final               +107.6   0        +14.7  0        0     17,653    ``r08_overflow_and_eco``
16  ``7a98f16``   final, sign-off     +147.1   0        +11.3  0        0     17,677    ``r08_overflow_and_eco``
17  ``a63b807``   final               +126.1   0        +14.5  0        0     17,681    ``r08_overflow_and_eco``
18  ``3a7d98b``   final, sign-off     +138.5   0        +12.5  0        0     17,681    ``r09_signoff``
19  ``88ae1dd``   release 1.0         +138.5   0        +12.5  0        0     17,681    ``r10_release``
20  ``4fc9500``   global route        n/a      n/a      n/a    3        n/a   n/a       ``r11_hold_cells``
21  ``4fc9500``   final               +104.8   0        +15.1  0        0     17,577    ``r11_hold_cells``
22  ``4fc9500``   final               +60.6    0        +15.0  0        0     17,594    ``r11_hold_cells``
23  ``4fc9500``   global route        n/a      n/a      n/a    2        n/a   n/a       ``r11_hold_cells``
24  ``de0941c``   final, sign-off     +38.7    0        +15.5  0        0     17,553    ``r11_hold_cells``
25  ``de0941c``   global route        n/a      n/a      n/a    1        n/a   n/a       ``r11_hold_cells``
26  ``7023111``   final, sign-off     +38.7    0        +14.7  0        0     17,530    ``r11_hold_cells``
27  ``6dea49d``   release 1.1         +55.3    0        +9.9   0        0     17,530    ``r12_release``
28  ``72399cc``   ECO, sign-off       +38.7    0        +14.7  n/a      0     n/a       ``r13_eco``
29  ``b4ab87d``   ECO, sign-off       +38.7    0        +9.2   n/a      0     17,555    ``r13_eco``
30  ``281d2d0``   ECO, sign-off       +38.7    0        +14.7  n/a      0     17,555    ``r13_eco``
31  ``89d324a``   ECO, sign-off       +55.4    0        +11.1  n/a      0     17,555    ``r13_eco``
32  ``89d324a``   release attempt     +55.4    0        +11.1  n/a      0     17,555    ``r14_release``
33  ``9029c87``   release 1.2         +55.4    0        +11.1  n/a      0     17,555    ``r14_release``
34  ``a97e7de``   scan_en timing      +55.4    0        +11.1  n/a      0     17,555    ``r15_scan_enable``
35  ``14043a3``   timed capture       +55.4    0        +11.1  n/a      0     17,555    ``r16_capture_phases``
36  ``08bd013``   late-resolving      +55.4    0        +11.1  n/a      0     17,555    ``r17_metastability``
37  ``08bd013``   release 1.3         +55.4    0        +11.1  n/a      0     17,555    ``r18_release``
38  ``21b1ba1``   global route        n/a      n/a      n/a    2        n/a   n/a       ``r19_layout_20``
39  ``3bf849b``   global route        n/a      n/a      n/a    1        n/a   n/a       ``r19_layout_20``
40  ``074d584``   global route        n/a      n/a      n/a    1        n/a   n/a       ``r19_layout_20``
41  ``074d584``   spare groups        n/a      n/a      n/a    n/a      n/a   n/a       ``r19_layout_20``
42  ``a842f28``   final, sign-off     +145.1   0        +12.3  0        0     17,560    ``r19_layout_20``
43  ``8f44638``   final, sign-off     +78.8    0        +12.7  0        0     17,593    ``r19_layout_20``
44  ``5062ba5``   release candidate   +78.8    0        +12.7  0        0     17,593    ``r20_release``
45  ``a07a2f8``   late-resolving      +78.8    0        +12.7  n/a      0     17,593    ``r20_release``
46  ``9dd935b``   release 2.0         +78.8    0        +12.7  0        0     17,593    ``r20_release``
47  ``ff6e45c``   final, sign-off     +136.2   0        +12.2  0        0     17,596    ``r21_crossing_exchange``
48  ``20a8c5d``   final               +104.7   0        +12.7  n/a      n/a   n/a       ``r22_core_skew``
49  ``20a8c5d``   final               +133.1   0        +12.0  n/a      n/a   n/a       ``r22_core_skew``
50  ``20a8c5d``   final               +127.5   0        +12.0  n/a      n/a   n/a       ``r22_core_skew``
51  ``6a1190c``   final, sign-off     +55.3    0        +9.8   0        0     17,531    ``r23_fire_slots``
52  ``1dc0e2a``   final, sign-off     +55.3    0        +9.8   0        0     17,531    ``r24_stopped_reset``
53  ``3479221``   final               +31.0    0        +8.0   n/a      n/a   n/a       ``r25_rate_pair``
54  ``01ed77a``   final, sign-off     +53.2    0        +12.4  0        0     17,564    ``r25_rate_pair``
=== ============= =================== ======== ======== ====== ======== ===== ========= ===========================

From run 6 on, timing is taken with propagated clocks: WNS at SS and hold at
FF, at the clock tree from the placement estimate and at the final stage
from extracted parasitics. Runs 7 to 11 were made on ``f5a0e9b`` with the
routing stages and changes that the record describes. The
area of run 7 was not kept.

Runs 12 and 14 give the sign-off command's slack and DRC marker count; the
other rows give the flow's slack and the router's own count. From run 13 on, global routing ends with an
overflow of 2 tracks on 2 gcell edges of a clock trunk under its non-default
rule, and detailed routing finishes with no violation. Run 14 rebuilt nothing
after synthesis, whose netlist came out equal to run 13's.

Run 15 was made on ``afcf8f6`` with the M6 pitch of ``9050f0d`` and the
trunk rule before it, and the ECO stage of ``7a98f16``. From run 15 on,
detailed routing is followed by the ECO stage, and the DRC column gives the
router's count after it. Run 16's row gives the sign-off command's slack
(``--only slack,electrical,ir,routing,placement``).

Run 18 is the first clean ``make signoff`` from a fresh clone, and ended
SIGNOFF PASS; its layout is identical to run 17's. Run 19 is release 1.0,
from a fresh clone, with ``make signoff`` and ``signoff run --release``.

Runs 20 to 25 were made on ``4fc9500`` and ``de0941c`` with the changes
that their record names, and their rows give the flow's own figures. Run 24
was checked with ``signoff run --only slack,electrical`` (both passed). Run
26 is the layout of release 1.1, and run 27 rebuilt it from a fresh clone
of ``6dea49d`` with an identical final DEF; its row gives the sign-off
command's slack.

Runs 28 to 30 are the release 1.2 ECO on the database of run 26, each judged
by the sign-off command on ``signoff/dpoa_eco.toml`` without the function
group; their rows give the flow's figures after the ECO stage, whose
incremental global routes report no overflow of their own. Run 31 is the
whole sign-off of run 30's layout with the bench patch, and its row gives
the sign-off command's slack. Runs 32 and 33 rebuilt both layouts from fresh
clones with identical final DEFs; run 32's release run failed a fault's
command, which ``9029c87`` mends, and run 33 is release 1.2. Their rows give
the ECO's figures from the sign-off command.

Runs 34 to 36 timed ``scan_en``, simulated capture over start phases and
ran the bench with late-resolving synchronizers on the unchanged layouts of
runs 26 and 30, and their rows repeat release 1.2's figures. Run 37 is
release 1.3, which rebuilt both layouts from a fresh clone with identical
final DEFs; its row gives the ECO's figures from the sign-off command.

Runs 38 to 43 are the new layout of release 2.0, each made on six threads:
runs 38 to 42 on the RTL that folds in release 1.2's counters, and run 43
on that RTL with the register file's reset exchange merged in. Run 41 was
made on ``074d584`` with the spare stage of ``a842f28`` at a 6 by 6 grid,
and stopped there. The rows of runs 42 and 43 give the sign-off command's
slack; run 42's whole run ended SIGNOFF PASS, and run 43's, which wrote the
figures of ``runs/signoff.csv``, failed on a crossing entry and on the
four-state reset simulation of the merged RTL (``r19_layout_20``).

Run 44 is the candidate for release 2.0 from a fresh clone, whose final DEF
equals run 43's; its ``make signoff`` ended SIGNOFF PASS and failed only the
formal check, whose harness still had release 1.1's ports. Run 45 ran the
gate-level metastability runs on run 44's netlists; both rows repeat run
43's figures. Run 46 is release 2.0, from a fresh clone of ``9dd935b``
with ``make signoff``, ``signoff run --release`` and ``--record``, all
SIGNOFF PASS; its final DEF and netlists equal run 43's, and its row gives
the sign-off command's slack.

Run 47 is the layout of the crossing buffer's reset exchange after release
2.0, on eight threads in a working checkout, with 15 % of M6 kept at global
routing; its row gives the sign-off command's slack.

Run 51 is the layout of the fire slots and stream activity after release
2.0, signed off from a fresh clone; its row gives the sign-off command's
slack. Runs 48 to 50 are leads of the West branch tried on four threads in copies
of the checkout with their settings changed, and their timing is the flow's
own of the routed layout (``runs/r22_core_skew.rst``).

Run 52 is run 51's layout, rebuilt unchanged from a fresh clone after a
change to assertion code alone and signed off again; its row gives the
sign-off command's slack.

Run 53's slack is the sign-off command's ``slack`` check alone, on the
working checkout's layout, which was not kept; it missed the hold-cell
limit (1,506). Run 54 is that RTL with the new copy behind a clock gate,
made in the working checkout and rebuilt byte for byte from a fresh clone
of ``01ed77a`` for its sign-off.

Run 1 is the synthesis estimate, not a placement. Run 3 had 24 queue entries
and was made with the RTL of the commit named before the scheduler was gated
in ``189f051``. Hold, overflow and DRC count are not measured before the clock
tree and routing.
