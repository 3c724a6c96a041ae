..
   ----------------------------------------------------------------------------
   r07_capture_run.rst
   Capture run on the netlists, resets from random starts
   ----------------------------------------------------------------------------

====================================================
Capture run on the netlists and random-start resets
====================================================

The testbench's capture run failed the sign-off command's gate-level check on
the final netlist, and bench runs started from Verilator's random register
values failed on 19 of 20 seeds. Both faults were in the testbench. The RTL is
unchanged, and the netlists are those of ``make gds`` on the RTL of commit
``10958e3``.

1 Capture run
=============

1.1 Failure
-----------

In the third whole sign-off run (Runs 12 to 14: sign-off of the GDS,
section 3) the capture run failed on the final netlist from all four starts
and passed on the synthesized netlist, which has no scan chains:

.. code-block:: text

   BENCH ERROR 2241.2 ns: link cycle 1 on scan_clk is not the idle pattern
   BENCH ERROR 2252.2 ns: link cycle 2 on scan_clk is not the idle pattern
   ...
   BENCH FAIL: 81 errors, first: link cycle 1 on scan_clk is not the idle pattern

1.2 Cause
---------

The run held ``scan_mode`` and ``scan_en`` high, clocked the link on
``scan_clk`` and expected idle blocks on the lanes. It then counted the lane
words after each capture from the cycle reached on ``scan_clk``, with four
more ``scan_clk`` edges before every window. In shift every output register is
a stage of a chain, so the lanes carried scan data, and each capture started
from what the chains had left. Only the RTL, which has no chains, runs its
logic on those edges.

1.3 Change
----------

The run now sets every state that it judges on functional clocks or by a
reset in capture, and it judges nothing in shift.

* The core is held in reset, so the link sends scrambled idle blocks on
  ``lnk_clk`` from its own reset. Capture mode freezes the link, and the run
  finds the cycle that the lanes show.
* For each count of 0 to 3, the counts are loaded at ``scan_clk`` edges with
  ``scan_en`` low, the controllers are armed by ``scan_en`` with ``scan_clk``
  parked, and the window opens when ``scan_en`` falls. The lanes must not move
  while the controllers are armed, and must then stand exactly 0, 1, 2 and 2
  cycles further on. On two pulses the lane registers capture what the
  gearbox registers launched on the first.
* A shift of eight ``scan_clk`` edges follows. With the reset pins low, the
  window's two pulses must set the lanes to zero and ``ing_ready`` low, and
  four ``scan_clk`` edges in capture must set ``apb_ready`` low.
* Back on functional clocks every domain is reset and configured again. The
  core part is unchanged: each capture takes 0, 1, 2 or 2 clock-sync packets
  for counts of 0 to 3, and MVID must equal the reference model's value.

The checks of the link in shift (idle pattern and scrambling on
``scan_clk``, and the lane words on the shift edges after each capture) were
removed, because the interface now defines those outputs as scan data
(Gubbion-DPOA interface, section 7). The entry check on the idle pattern, the
check that the lanes stay still while armed and the reset checks in capture
take their place.

1.4 Result
----------

The run's result on each model is listed below, before the change in the
third whole sign-off run and after it in
``signoff run signoff/dpoa.toml --only gatesim -j 3 --out build/signoff/gatesim``
and ``--only design,bench`` on the commit of this record.

==================== ============================= ==================== ===========
Model                Starts                        Before               After
==================== ============================= ==================== ===========
RTL                  bench start                   pass                 pass
Synthesized netlist  three random, all ones        pass                 pass
Final netlist        three random, all ones        fail, 81 errors each pass
==================== ============================= ==================== ===========

The final netlist's log is the same from every start:

.. code-block:: text

   2938.2 ns: capture mode entered at link cycle 623 after the link reset
   3279.2 ns: capture of 0 pulses: the link moved by 0 cycles
   3620.2 ns: capture of 1 pulses: the link moved by 1 cycles
   3961.2 ns: capture of 2 pulses: the link moved by 2 cycles
   4302.2 ns: capture of 3 pulses: the link moved by 2 cycles
   BENCH PASS

The gate-level check passed 22 of 22 items. The final netlist's bench also
passed the capture, reset and workload runs from random seeds 4 to 12.

Each new check was seen to fail on a spoiled input in a scratch build of the
RTL bench. The spoiled inputs and the first error of each are listed below.

=============================================== ==============================================
Spoiled input                                   First error
=============================================== ==============================================
Controller loads the count in binary            the link moved by other than 2 cycles in a
                                                capture of 2 pulses (it moved by 1)
Reset synchronizer without its test bypass      PHY lanes are not zero after a capture with
                                                lnk_rst_n low
One ``scan_clk`` edge while armed               the link moved while its controller armed for
                                                2 pulses
``core_rst_n`` high through shift and capture   ing_ready is not low after a capture with
                                                core_rst_n low
``apb_rst_n`` left high                         apb_ready is not low after scan_clk edges in
                                                capture with apb_rst_n low
Scrambling off in the snapshot                  the lanes do not show the scrambled idle
                                                pattern when capture mode is entered
=============================================== ==============================================

2 Random start
==============

2.1 Failures
------------

Every run was started with ``+verilator+rand+reset+2 +verilator+seed+N`` for
N of 1 to 20. Only seed 4 passed. The causes and the seeds whose first error
each explains are listed below.

===================================================== ========================= ==============================
Cause                                                 Seeds                     Fix
===================================================== ========================= ==============================
The design's assertions judge from the first edges,   1 to 3, 5 to 12, 14, 15,  assertions off until startup
while the synchronized reset is still random          17 to 19 (every run);     has held every reset for
                                                      13, 16, 20 (resets run,   60 ns
                                                      unreset random phase)
The power-up reset was judged by the rule for a       13, 16, 20; with the      two more edges for a fall
running tree, but the clock switch needs up to two    assertions off, also 2,   before the first edge
more edges to hand the tree to its functional leg     3, 5 to 7, 11, 12, 15,
                                                      17, 19
Reset pins low from time zero give no falling edge,   13 (``apb_ready`` high 5  pins start high and fall at
so the capture stage keeps its random value up to     pclk edges after the      50 ps
the first clock edge                                  fall)
===================================================== ========================= ==============================

The assertions that fired first were the ring level range, the link's phase
and gearbox checks, the core agent's acknowledge, the core and link channels'
acknowledge and the crossing buffer's write level. All of them are disabled
only while the synchronized reset is low, which a random start does not
ensure for the first two edges. No register was found that the specification
says a reset clears and that has no reset.

2.2 Result
----------

All eleven runs pass from random register values on seeds 1 to 60 (660 runs
of the RTL bench). The reset runs now start from random values in the bench
itself, with seeds 13 and 16, which both failed before. The gate-level check
then replaces the seed with its own starts.

The run times below are the wall times in the bench log of
``signoff run signoff/dpoa.toml --only design,bench -j 3 --out build/signoff/bench``,
which passed 17 of 17 items.

====================== ========
Run                    Time (s)
====================== ========
workload               0.56
registers              0.55
sdp                    0.88
descriptors            0.46
resets, seed 13        0.54
reset_sweep, seed 16   2.13
underflow              0.35
contention             0.35
discards               0.32
capture                0.18
rate_loop              0.25
Total                  6.56
====================== ========

3 Open points
=============

* The design's assertions still judge from the first edge. They are held off
  by the testbench during startup. The RTL is frozen, so they were not given a
  disable of their own on the raw reset.
* The core path is judged by MVID after functional clocks resume. It shows how
  many packets the pulses took, not a register read in capture.
* The shift in the capture run judges nothing about the chains, which the
  scan shift simulation of the netlist covers.
* Random starts of the RTL come from Verilator's register values only, and
  those of the netlists from the gate-level check's four starts.
