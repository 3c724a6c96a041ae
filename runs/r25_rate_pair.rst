..
   ----------------------------------------------------------------------------
   r25_rate_pair.rst
   Layout and sign-off of the pacing with MVID and NVID of one snapshot
   ----------------------------------------------------------------------------

=======================================================================
Runs 53 and 54: the pacing takes MVID and NVID from the same snapshot
=======================================================================

The framer copied ``NVID`` from the loaded snapshot at every edge and
``MVID`` from the rate loop, which loads it at the edge after the snapshot
load. For one cycle after each load a stream was paced with the old
``MVID`` and the new ``NVID``, and where the new ``NVID`` lay below the old
``MVID`` a data word in that cycle raised the accumulator by up to their
difference (design review, section 12). The rate loop now keeps a copy of
each ``NVID``, loaded at the same edges as ``MVID``, and the framer copies
both from it. Run 53 laid the copy out on the free clock and missed the
hold-cell limit; run 54 puts it behind a clock gate of its own and is the
layout of this checkout, on the same outline, pins and pin order. Both were
made on eight threads in the working checkout; the sign-off of a fresh
clone follows in section 4.

.. image:: r25_routed.png

The picture is the routed layout of run 54, drawn by ``make route-image``
in the fresh clone of section 4 and reduced to 64 colours.

1 Test
======

The rate_loop run of the bench ends with the case of the defect. Stream 0
owns every slot at ``MVID_NOMINAL`` = ``NVID`` = 20000 with ``FILL_BASE``
8, fed by 16-word packets about 200 words ahead of the lanes; 300 to 700 ns
after it starts, a snapshot loads 950/1000 and the feed goes on for 4 us;
then the ring runs dry and the next of 20 passes starts. The accumulator is
20000 at the load, so the stream may send at most 400 data words before a
fill, plus the slots of the two cycles in which the framer still has the
old pair. A slot on the lanes 600 ns (``FRAMER_LAG``) after the load was
assembled after it, so the lane model counts the data words from then to
the first fill and the case fails a pass above 402.

================================================ ============================================
Run                                              Result
================================================ ============================================
RTL of ``e44c01e``, the new bench (commit        rate_loop FAIL in passes 0, 6, 8, 9 and 19
``eb623f3``), the sign-off command               of 20 (639 to 642 data words in a row);
``--only lock,design,bench``                     the other 17 runs PASS
The same in the simulator, seed 1                FAIL in passes 1, 3, 11, 14 and 18 (637 to
                                                 643); no design assertion fails
RTL of ``e44c01e`` with the new assertion        ``rate_pair`` fails at each of those loads
``rate_pair`` added, the simulator
RTL with the mend (``3479221``, ``e8d2b68``),    PASS; at most 264 data words in a row
the simulator and the sign-off command's bench   after a load; bench 18 of 18
================================================ ============================================

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 200 s
           fail run/test=rate_loop: BENCH FAIL: 5 errors, first: pass 0: stream 0
           sent 641 data words in a row after the load of MVID 950 and NVID 1000
           with its accumulator at 20000, at most 402 allowed

The other values that a snapshot changes were followed to the units that
read them (design review, section 12); no other pair must agree and reach a
unit in different cycles.

2 Layout
========

Run 53 (commit ``3479221``) put the 96 registers of the ``NVID`` copy on
the free clock, with the load condition as a multiplexer. Its core tree
came out one level deeper than run 51's, and the hold cells went over the
limit of 1,109:

=============================================== ==================== ====================
Figure, flow reports and ``make targets``       Run 51 (rebuilt)     Run 53
=============================================== ==================== ====================
Core tree buffers, depth of its paths            963, 10 to 13        1,050, 9 to 14
Core tree latency by the tree builder (ps)      305.5 to 334.5       340.7 to 370.9
Core insertion in the flow, pads                319.5 ps, then 342.0 354.2 ps, none
                                                with one pad
Hold cells added after the tree / global route  589 / 636            785 / 887
Spare hold cells taken out / added in the ECO   721 / 481            1,009 / 755
Hold cells on the final layout                  1,029                1,506
Setup / hold, sign-off ``slack`` (ps)           +55.3 / +9.8         +31.0 / +8.0
=============================================== ==================== ====================

By the class of path, the cells on D inputs inside a domain went from 504
to 953 and those on SRAM inputs from 122 to 183. Followed to their
endpoints, most of the growth lies on short paths between gated groups:
the framer's table copy (123 to 289 cells, from the gated configuration
words), the core agent's status words (3 to 131) and the pclk copies of
them (23 to 90), and the ingress's packet registers. The framer's table
gate's registers sat 14 ps after the configuration gate's at FF in run 53
against 5 ps in run 51. A pad before the controller adds delay common to
every sink, while a deeper tree adds it where the paths part, under the
5 % derate.

The copy loads only in reset and at the edge after a snapshot load, the
condition of the ``MVID`` load, as the design's other wide registers that
load rarely. Run 54 (commit ``e8d2b68``) puts it behind a clock gate with
that enable and ``scan_en`` as its test enable, so the core tree takes one
gate in place of 96 sinks. The flow then gave 513 and 550 hold cells after
the tree and after global routing, took 594 out and added 418 in the ECO,
and left 904 on the final layout, none on the West inputs. Global routing
ended with no overflow, and detailed routing with no violation.

3 Figures
=========

Sign-off figures come from the sign-off command's run on run 54's layout
(``signoff run --record`` in the working checkout, and section 4), the
others from ``make targets`` on the same layout.

=============================================== ==================== ====================
Figure                                          Run 51               Run 54
=============================================== ==================== ====================
Setup at SS, func / shift / capture (ps)        +55.3/+337.1/+55.3   +53.2/+339.2/+53.2
Hold at FF, func / shift / capture (ps)         +12.2/+12.2/+9.8     +12.4 each
Hold cells, total / West inputs                 1,029 / 9            904 / 0
Placed cells (function + spare)                 49,895               50,485 (49,855 + 630)
Synthesized cells (sign-off ``size``)           42,613               43,503
Utilization at the floorplan                    55.61 %              55.89 %
SLVT share                                      5.0 %                3.8 %
core_clk insertion at SS, mean (ps)             333.9 to 334.4       328.5 to 329.0
Core skew over every sink, SS / FF (ps)         113.5 / 68.2         111.2 / 69.3
West branch lead at FF / SS (ps)                54.1 / 94.3          52.1 / 92.6
lnk_clk, pclk insertion at SS (ps)              194.4, 199.4         168.9, 231.4
Clock-tree slew, worst pin at SS (ps)           79.5                 105.1
Standard-cell area (um2)                        10,455.8             10,489.3
Wire length (um)                                582,565              597,334
Power at TT (mW)                                55.69                55.64
IR drop, VDD / VSS                              1.97 % / 1.74 %      1.97 % / 1.74 %
Ingress throughput (Gb/s)                       108.84               108.84
Mutants, all / control                          27 of 30 / 19 of 20  27 of 30 / 19 of 20
Coverage, lines / branches                      99.3 % / 98.8 %      99.3 % / 98.8 %
=============================================== ==================== ====================

The worst setup path is the scheduler's grant, as in run 51. The core
skew over every sink still misses its 80 ps at SS in every mode and stays
listed in ``signoff/pending``. The core insertion at SS lies 3.5 ps inside
the lower edge of its 350 +/- 25 ps window. Synthesized cells and wire
length moved by more than the record check's 2 %, so ``signoff run
--record`` wrote the new figures to ``runs/signoff.csv``.

Two more items failed in that first sign-off run, on the working
checkout's build of ``e8d2b68``, and were mended before the fresh clone:

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
           fail views/dpoa_scan_chains.txt: differs from build/dpoa/handoff/dpoa_scan_chains.txt
   FAIL  faults       17 of 18 items passed, 372 s
           fail clock_path_slew_limit: the command exited with 2 and did not print 'pins over their limit'

- The core chains are 8 flops longer each (1,427), so ``make update-views``
  wrote the chain table again (``cda3a18``).
- With the planted clock-path slew limit of 50 ps, the ``pclk`` port itself
  went over it (55.4 ps at SS), and ``scripts/clock_targets.tcl`` read only
  violators named by an instance pin, so it stopped on 2,049 of 2,050
  violators read. It now reads a violator by any name and judges the
  clock's port as the first pin of its tree (``a69fda0``); with the fault,
  ``make targets`` names 2,048 core_clk pins and 2 pclk pins over their
  limit, and without it passes.

4 Verdicts
==========

The table lists each check of run 54. ``make signoff`` ran in a fresh clone
of ``01ed77a`` with an empty build and ``HOME``; its synthesized netlist,
final DEF, final netlist and SPEF came out byte for byte as the working
checkout's build of ``e8d2b68``, on which ``make metastability-gates`` ran
(sha256 below).

============================================= ==================================================
Check                                         Result
============================================= ==================================================
``make signoff``, the sign-off command on     SIGNOFF PASS, 31 passed (frozen, antenna and
``signoff/dpoa.toml``                         levels N/A; lock 2 of 2, faults 18 of 18, record
                                              17 of 17; mutants 27 of 30 and 19 of 20 with
                                              survivors 1, 14, 15 and 91; coverage 99.3 % of
                                              lines and 98.8 % of branches; bench 18 of 18)
``make signoff``, own scripts                 every one passed: scan shift, capture at zero
                                              delay and with SDF over twelve windows a corner
                                              (narrowest core pulse 566 ps at SS), reset,
                                              targets (904 hold cells, none on the West
                                              inputs; the core skew open as listed),
                                              floorplan, chains, views, exceptions,
                                              ``scan_en`` proof and timing (+461.4 ps at the
                                              chain tails and +2,497.6 ps at the SE and TE
                                              pins, SS), metastability 104 of 104, formal
                                              check 17 proved and 4 covers (332 s); exit 0 in
                                              4,670 s
``make equiv`` in the same clone              the placed netlist is equivalent to the RTL
                                              (exit 0; ``tools/log_excerpts.rst``, section 4)
``make metastability-gates``, every run but   22 of 22 (bench of ``eb623f3``); the rate_loop
                                              run took 855 s and 759 s
saturation, on the synthesized and final
netlists of this layout
CI dry run (clean clone, empty ``HOME``,      exit 0 in 1,221 s on ``d812c4d``; mutants 27 of
                                              30 and 19 of 20, ``make metastability`` 104
                                              of 104, ``make equiv`` exit 0
``.ci/run``)
============================================= ==================================================

========================== ==================================================================
File                       sha256, fresh clone and working checkout
========================== ==================================================================
synthesized netlist        ``fe68c147d30ad6640ae6c176550c29a969af497c085e9b3831b3028adc2b2146``
final DEF                  ``0826bd446d979f2ad3a00b58da179b01e31b6574a3849848254a71daefe34c4c``
final netlist              ``78ec44db4ef8c8e77bbde099f718e1ae1afd418b9f724eb0f18c40b087edd35c``
final SPEF                 ``4ebf69b297dbcf64e59b2eb37a2e96213ba3c2dfb5dff5d55ba234682810d19b``
========================== ==================================================================

.. code-block:: text

   PASS  faults       18 of 18 items passed, 617 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

5 Not run
=========

- ``signoff run --release`` was not run; this checkout is not a release.
- The saturation runs of ``make metastability-gates`` were not run on this
  layout's netlists. They take about three hours on the final netlist.
- DRC ran on the 65 of 324 windows that the command draws (seed 1 only).
- The lane model's pacing check does not see a slot paced with values of
  two snapshots (it takes the new ``NVID`` at once and ``MVID`` as a range
  for 3 us); the new case and the assertion ``rate_pair`` stand for it.
