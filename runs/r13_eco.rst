..
   ----------------------------------------------------------------------------
   r13_eco.rst
   Runs 28 to 30, the release 1.2 ECO
   ----------------------------------------------------------------------------

=====================================
Runs 28 to 30: the release 1.2 ECO
=====================================

Release 1.2 makes the twelve event counters saturate at 0xFFFF and gives
``VERSION`` the revision 0x01, as a functional ECO on the routed database of
release 1.1 (run 26, the layout of run 27). The plan is in the ECO plan
document. Each run below started from the same database, release 1.1's final
database rebuilt by ``make`` from its own scripts, and changed only the ECO's
scripts. Each was judged by the sign-off command on ``signoff/dpoa_eco.toml``
without the function group, whose bench patch was not yet in.

1 Edits
=======

The patch logic, synthesized alone, is 278 cells: 193 OR2, 60 OR3 to OR5,
18 inverters and 7 others, which form the OR in front of each changed D pin,
the all-ones trees and carries of the counters, the two reset muxes and the
``VERSION`` decode. The stitch moved the D pins of the 192 counter bits and
of ``apb_rdata[8]`` from their released nets to the patch outputs. No flop
was added, and the scan chains are release 1.1's.

The new cells went beside the registers that they serve, which the picture
shows in red over the outline and the SRAMs (``runs/r13_eco_cells.png``):

- the ingress and scheduler counters and the link idle counter, in the
  north-east corner around (150, 170) um,
- the ring overflow counters, in a column beside the stream SRAMs at
  (103, 153) um,
- the framer's underrun counters, along (134, 115) um,
- the ``VERSION`` decode by ``apb_rdata[8]`` at the north edge, and the
  reset muxes by the reset synchronizers and the port buffers.

2 Runs
======

Run 28 (``72399cc``) stitched the patch, then ran the flow's repair as
release 1.1's ECO stage does. The stitch alone left hold at FF 5.8 ps short
on one end, and the repair added 40 hold cells, 38 of them on framer,
ingress, register and port paths that the patch does not touch. The router's
hold repair pads ends that meet hold "too narrowly for coupling and
variation": on release 1.1's database with no edit at all it added 45 cells.
The run also failed ``electrical`` (``port_buffers``), because ten APB pins
met patch cells with no buffer between.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 10 ports meet logic with no buffer or pad between: apb_addr[10], ...
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        63 of 63 items passed

Run 29 (``b4ab87d``) joined every port input after its port buffer, and ran
the repair with ``-hold_missed_only`` and without cell moves: it added no
cell. Sign-off then failed one end by 0.7 ps.

.. code-block:: text

   FAIL  slack        62 of 63 items passed
         fail hold/capture/FF: -0.000713 ns (at least 0), apb_enable to u_registers.apb_rdata[8]$_SDFF_PP0_/D

The flow's constraints time the pclk registers on pclk, where this path had
9.2 ps; in capture they run on scan_clk, which reaches them later. Run 30
(``281d2d0``) adds one session for each mode, with that mode's own
constraints, which puts delay cells in front of the patched D pins under
8 ps: none in func, no hold check in shift (the D pins are excepted there),
and one HB1 cell in capture, which took the path from 3.0 to 15.1 ps in the
flow's timing.

.. code-block:: text

   eco_hold_capture.rpt
   worst patched hold            3.0 ps
   capture_1 cells added                   1
   capture_1 nets rerouted                 2
   worst patched hold           15.1 ps after round 1

The own scripts passed on runs 29 and 30 (the same checks as release 1.1's,
through ``make eco-own-checks``).

3 Sign-off of run 30
====================

Every check of the logic, timing, layout and deck groups passed; ``goals``
could not judge ``bench_ingress_gbps`` without the bench.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   ERROR goals        4 of 5 items passed
         error bench_ingress_gbps: this run measured no figure bench_ingress_gbps

The table sets run 30 beside release 1.1 (run 27). Sign-off gives the
timing, cells, area and power; ``make targets`` gives the hold cells.

=============================== ====================== ======================
Figure                          Run 27 (release 1.1)   Run 30 (ECO)
=============================== ====================== ======================
Cells added                     n/a                    279 (278 patch, 1 hold)
Cells removed, moved, resized   n/a                    0, 0, 0
Nets rerouted                   n/a                    693
Setup slack, SS: func           +55.3 ps               +55.4 ps
Setup slack, SS: shift          +564.6 ps              +561.3 ps
Setup slack, SS: capture        +55.3 ps               +55.4 ps
Hold slack, FF: func            +14.3 ps               +14.3 ps
Hold slack, FF: shift           +14.3 ps               +14.3 ps
Hold slack, FF: capture         +9.9 ps                +11.1 ps
Hold cells (``make targets``)   1,109                  1,110
Placed cells                    50,248                 50,527
Standard-cell area              10,455.3 um2           10,480.3 um2
Power (workload, TT)            55.44 mW               55.44 mW
Static drop                     1.97 %                 1.97 %
Skew (``make targets``)         69.5 ps               69.5 ps
core_clk insertion, SS          338.1 ps               338.2 ps
=============================== ====================== ======================

The worst setup and hold path of each mode is release 1.1's. Capture hold
on that path (``apb_strb[3]`` to a slot register) reads 1.2 ps more, and
shift setup from ``core_rst_n`` 3.3 ps less, since the buffer of that pin now
also drives the patch's reset mux. The 693 rerouted nets are the 279 new ones and 414
of release 1.1: the released D nets, the counters' QN nets, the port
buffers' outputs and the test-mode nets that the new cells read, and five
signal nets that the router rewired without a change of pins. No clock net
was rewired; the link tree's mean arrival reads 0.5 ps later at SS in
``make targets`` (190.6 against 190.1 ps).

4 Run 31, the whole sign-off
============================

Run 31 (``89d324a``, the layout of run 30 with the bench patch in) ran the
whole command on the ECO configuration with ``--record``, which wrote the
ECO's figures into ``runs/signoff.csv``. It ended SIGNOFF PASS, 31 passed,
``antenna`` and ``levels`` not applicable, in 24 minutes on 12 cores.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 664 s
   PASS  coverage     3 of 3 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  gatesim      24 of 24 items passed, 1378 s
   PASS  frozen       5 of 5 items passed, 138 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   SIGNOFF PASS dpoa_eco: 31 passed; not applicable: antenna, levels, record

The gate simulation ran the saturation run on the patched synthesis and on
the ECO netlist from four start states each, so the new logic was seen to
stop every counter at 0xFFFF in gates. Coverage of the patched RTL is
99.3 % of lines and 98.9 % of branches. The mutants caught 27 of 30 over all
modules and 18 of 20 in control logic; the two drawn in the new logic (the
stream buffer's call of the saturating add, and the idle count's reset
value) were both caught. The survivors are the release's 13, 14 and 97, and
15 and 109 in logic that the ECO does not touch.

5 Not checked here
==================

Timing repair is judged on the flow's parasitics and each mode's
constraints; the figures above are the sign-off command's. The bench patch
was written before the layout, and its run on the gates is the only
simulation of the new cells with their neighbours; no timed simulation of
the saturation run was made.
