..
   ----------------------------------------------------------------------------
   r08_overflow_and_eco.rst
   Global-route overflow at an SRAM edge, and the ECO stage
   ----------------------------------------------------------------------------

==============================================
Runs 15 to 17: routing overflow and ECO stage
==============================================

Global routing of runs 13 and 14 ended with 2 tracks over capacity on 2
gcell edges, and the flow handed that route to the detailed router, which
finished without a violation. The congestion report of run 14 names one
net on both edges.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:clknet_0__20496_
           comment: capacity:2 usage:3 congestion:1
           bbox = (83.2200, 71.2500) - (83.7900, 71.8200) on Layer -

1 Cause
=======

``clknet_0__20496_`` is the top net of the gated branch of queue entry 28
(``u_scheduler.g_entry[28].u_gate``). Its root buffer sits in channel B at
(79.7, 71.3) and its three loads lie 45 um west, 40 um south-east and
25 um east, so the net crosses ``u_stream_buffer.u_ram_s3_hi`` from its pin
edge at x = 83.38 um. The SRAM obstructs M1 to M4, so M6 is the only
horizontal layer above it, and the macro grid put a pair of 0.288 um M6
straps every 5.4 um there (one at y = 71.7 um). The two edges are the first
two gcells inside the macro, on that strap pair.

The trunk rule (double width and double spacing) made the net take more
tracks in global routing, but the detailed router drew none of it.

.. code-block:: text

   Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are
   written as taper, without the rule's spacing ...
   25662 um of the wire of nets with a non-default rule are written as TAPER.

2 Changes
=========

Global routing now stops the stage when its congestion report lists any
edge, so an overflow can no longer reach detailed routing. On run 14's
report it stops with 2 edges.

Run 15 doubled the pitch of the M6 straps over the SRAMs to the core's
10.8 um. The overflow was gone, but the static drop at the crossing-buffer
SRAMs rose by 7 mV, which would leave the chip grid only 0.4 % of the 3 %.
Run 16 also gave the trunks double spacing alone, which the router keeps
(56 um of taper). Run 17 went back to the 5.4 um pitch with straps of
0.160 um, the narrowest M6 width that the kit's grid allows. That frees
the tracks and keeps every via to the macros.

The second pass of the detailed-routing stage (hold repair on extracted
parasitics, then every wire destroyed and the block routed again) became
its own ECO stage. It extracts the routed block, repairs slew, setup and
hold at both corners with a hold margin of 8 ps, legalizes only new and
resized cells with every other cell locked, destroys the wires of the
nets that they touch, and routes those again. In run 17 it reported:

.. code-block:: text

   eco_before     fast  setup WNS    390.4 TNS        0.0  hold WNS     13.0 TNS        0.0
   cells added                 196
   cells resized                 6
   cells removed                 0
   nets rerouted               401
   router violations             0
   eco_after      fast  setup WNS    390.4 TNS        0.0  hold WNS     14.5 TNS        0.0

3 Results
=========

The table compares the runs. Setup is at SS and hold at FF. Rows 14 and 16
give the sign-off command's slack; the other rows give the flow's own.
Static drop is the sign-off command's worst rail.

==== =========== ============== =========== ========== ======== ===========
Run  M6 over     Trunk rule     Setup (ps)  Hold (ps)  Overflow Drop
     the SRAMs                                                  
==== =========== ============== =========== ========== ======== ===========
14   0.288 / 5.4 width, spacing +120.6      +12.9      2        1.58 %
15   0.288 / 10.8 width, spacing +107.6     +14.7      0        not run
16   0.288 / 10.8 spacing       +147.1      +11.3      0        2.57 %
17   0.160 / 5.4 spacing        +126.1      +14.5      0        1.97 %
==== =========== ============== =========== ========== ======== ===========

Hold cells (tree, global route and the extracted repair together) were
3,298 in run 14 and 3,628 in run 17, against the plan's 1,500.

Run 16 was checked with ``signoff run --only slack,electrical,ir,routing,placement``
and run 17 with ``--only ir``; every check that ran passed. Run 17's slack
was taken by the flow only, and is judged by the sign-off run that follows
it. DRC and LVS were not run on runs 15 to 17.
