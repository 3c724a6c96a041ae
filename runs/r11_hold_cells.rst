..
   ----------------------------------------------------------------------------
   r11_hold_cells.rst
   Hold-cell recovery on the released block
   ----------------------------------------------------------------------------

====================================
Runs 20 to 26: hold-cell recovery
====================================

Release 1.0 (run 19) carries 3,796 cells of hold repair on the final layout,
against the plan's 1,500. Runs 20 to 26 took the avoidable ones out with no
RTL change, and run 26 holds 1,109. Runs 20 to 25 were made on the flow of
``4fc9500`` with the changes that each row names, and run 26 on ``7023111``.

1 Count by class
================

``make targets`` now counts the hold cells of the final layout at FF in
each mode (``scripts/hold_cells.tcl``). A hold cell is a cell that hold
repair inserted, which the repair names ``hold<N>``. Each cell takes the
class of the worst of the 20 worst hold paths to each of its endpoints that
passes through it. The table gives the cells per class on the release 1.0
layout (before) and on run 26 (after).

==================================== ======= ======= ======= ======= ======= =======
Class                                func    shift   capture func    shift   capture
                                     before  before  before  after   after   after
==================================== ======= ======= ======= ======= ======= =======
Scan hop inside one clock-net group  25      25      25      11      11      11
Scan hop between clock-net groups    786     786     786     284     286     284
D input inside a domain              1,995   413     1,996   252     0       252
D input on a crossing timed in shift 0       1,630   0       0       0       0
Port input                           573     555     572     423     15      423
SRAM input                           387     387     387     128     128     128
Other                                0       0       0       0       0       0
No hold check in this mode           30      0       30      11      669     11
Total                                3,796   3,796   3,796   1,109   1,109   1,109
==================================== ======= ======= ======= ======= ======= =======

The shift column tells what the cells were for. Before, 1,630 cells padded
D inputs that only shift timed, between domains. In func and capture the
same cells pad the in-domain path to the same input, which had slack.
After, the cells that shift leaves unchecked are those of the functional D
inputs and the West ports, which shift no longer times. A planted fault
gives 700 repair buffers that drive register inputs the names of hold
cells, and the count then reads 1,809 and fails.

2 D inputs of scan cells in shift
=================================

In shift ``scan_en`` holds SE of every scan flop at 1, yet the timer keeps
their D checks and the flow timed those inputs on ``scan_clk`` between
domains. The shift constraints now set a false path to the D inputs of the
scan flop masters (19,692 pins), and the flow constraints cut the hold
checks of the same pins on ``scan_clk`` only.
``scripts/scan_enable_proof.tcl`` (``make scan-enable-proof``) reads the
shift session and shows that the pins named are exactly the D inputs of the
19,692 cells whose SE is held at 1. A patch that adds the D input of a
synchronizer's first stage makes it fail.

The sign-off command took the exception on the release layout
(``--only sdc,exceptions,constrained,slack``): all four checks passed, and
the exceptions check left the proof to the project.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 950 s
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
         or false paths inside one clock, at constraints/dpoa_shift.sdc:55

The exception report (``make exceptions``, slow corner) gives the counts
below, before on run 18 and after on run 26. Shift times 20,749 endpoints
instead of 40,441. The reset bound in shift now matches 48 endpoints
instead of 3,359, because its paths through the synchronizers' bypass end
at the D inputs that the new exception cuts.

======== ============ ============ ============ ============ ============ ============
Mode     Exceptions   Exceptions   Covered      Covered      Timed        Timed
         before       after        before       after        before       after
======== ============ ============ ============ ============ ============ ============
func     8            8            4,045        4,045        40,439       40,439
shift    2            3            3,359        19,740       40,441       20,749
capture  8            8            4,041        4,041        40,431       40,431
======== ============ ============ ============ ============ ============ ============

3 Scan hops
===========

The chains are now put in a new order once the trees stand
(``flow/scan_order.tcl``). Each chain keeps its flops. Run 20 sorted each
chain's clock-net groups by mean arrival alone, and run 21 follows the tree
depth first with siblings from the latest arrival to the earliest.

===  =====================================  ==========  =========
Run  Order                                  Tree cells  Stage
===  =====================================  ==========  =========
19   by place, gated branches together      1,598       release
20   by arrival                             1,072       stopped at global route
21   tree depth first                       753         final, 1,800 cells
===  =====================================  ==========  =========

Sorted by arrival alone, consecutive groups sat in unrelated subtrees, and
the derate on their long unshared clock paths outweighed the order. Depth
first, the clock-net changes per chain halved (chain 0: 273 to 142), and
those captured later than launched fell from about half to under a third.
A hop on one clock net still needs a cell for the 15 ps margin, since the
clock-to-output of the launching flop barely beats hold time and
uncertainty:

.. code-block:: text

   u_framer.owner_q[1] -> u_framer.acc_q[35]/SI, both on clkbuf_leaf_99, FF, tree stage
     25.1  QN (SDFHx4)   14.7  hold7286 (HB1)   -31.2 reconvergence   9.7 hold time
     20.1 slack with the cell, about 5 ps without it

Run 20 also ended global routing with one track over on 3 gcell edges in
channel B, beside the pin edge of ``u_ram_s3_hi``.

4 Repair
========

The 3,796 cells of release 1.0 sat in 2,369 strings: 1,346 single cells,
635 pairs, 374 of three and 14 of four. HB1 (13 ps at FF) made most of
them, although HB4 gives 36 ps for 1.75 times the area. Two runs offered
HB4 alone. In run 22 the repair then took BUFx2 and BUFx4 (1,255 of 1,619
cells), and in run 23, with the plain buffers barred as well, the tree
stage added 766 cells against 753, in 684 strings against 679. The strings
are mostly one-load cells that later stages added to paths that earlier
stages had padded, not single ends that need more delay. Run 23 also
overflowed global routing by one track on 2 edges. The delay cells stay as
they were.

The West ports lose hold because their registers are clocked after the
core tree's mean: ``ing_tsync[1]`` to ``u_ingress.skid_tsync[1]`` at FF has
its capture clock at 239.8 ps against a mean of 203.9 ps, with the
specification's 25 ps window on the minimum input delay. That needs a
different tree and was not changed.

The SRAM inputs lost hold because the macro clock pins missed their planned
lead: the stream-buffer SRAMs were clocked 3 to 10 ps after the registers'
mean instead of 15 to 40 ps ahead, since the wire from the chosen tree net
to the pin was left out of the estimate. The tree stage now measures each
lead after placement and tries the nearest sources again with two buffer
sizes. In run 24 every lead lies between 15.1 and 40.0 ps, and the tree
stage added 609 cells against 753. Run 25 allowed one macro buffer per
tree net and none on the smallest buffer, to keep a gated branch below two
macro buffers from arriving 14 ps late. Six leads then fell outside the
plan, the tree stage added 788 cells and global routing overflowed on one
edge, so run 25 was dropped. Skew stays 69.5 ps at SS in runs 24 and 26.

Hold cells also went in on estimates that extraction later beat:

.. code-block:: text

   ing_tsync[21] -> u_ingress.skid_tsync[69]/D, FF, run 24 final
     hold6649 BUFx4  hold6650 BUFx4  hold7354 HB2  hold7355 HB2  hold7356 HB2
     50.3 slack

The ECO stage therefore first takes out each hold cell whose worst hold path
keeps 12 ps without its own delay, one per string and round, reroutes and
extracts, and then repairs on the new extraction. In run 26 it took out 716
cells, and hold repair put 456 back where the shorter routes left less than
the 8 ps margin. The router reported no violation after either edit.

5 Runs
======

==== ================================== ======== ====== ========== ======== ===========
Run  Change                             Tree     Final  Setup SS   Hold FF  Result
                                        cells    cells  flow (ps)  flow
==== ================================== ======== ====== ========== ======== ===========
19   release 1.0                        1,598    3,796  +126.1     +14.5    released
20   shift exception, order by arrival  1,072    n/a    n/a        n/a      overflow 3
21   order depth first                  753      1,800  +104.8     +15.1    kept
22   HB4, plain buffers free            756      1,619  +60.6      +15.0    dropped
23   HB4 alone                          766      n/a    n/a        n/a      overflow 2
24   SRAM leads measured                609      1,463  +38.7      +15.5    kept
25   one macro buffer per net           788      n/a    n/a        n/a      overflow 1
26   spare hold cells out in the ECO    609      1,109  +38.7      +14.7    release 1.1
==== ================================== ======== ====== ========== ======== ===========

Setup and hold are the flow's own figures at the final stage.

6 Not done
==========

The West-port registers still take 423 hold cells in func and capture.
Clocking them at the tree's mean would need a branch of their own, and was
not tried. The count is at FF with the flow's and the sign-off command's
parasitics; a top that times the block flat may see hold 4 to 6 ps worse,
for which the 8 ps routed margin is kept.
