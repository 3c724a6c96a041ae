..
   ----------------------------------------------------------------------------
   r05_routing.rst
   Clock tree to routed layout, hold buffers
   ----------------------------------------------------------------------------

===========================================
Runs 6 to 11: clock tree to routed layout
===========================================

The first clock tree on the 24-entry trial added 9,978 hold cells, and hold
repair stopped at its buffer limit (``RSZ-0508``). The plan allows about
1,500. The endpoints under the 15 ps hold margin were sorted by start and
end point at both corners before any repair. At the fast corner they were
almost all scan shift hops, ``QN`` to ``SI``, counted once under scan_clk
and once under core_clk.

.. code-block:: text

   fast  scan_clk>scan_clk  flop/QN -> flop/SI   11420  need avg 7.6  max 27.0 ps
   fast  core_clk>core_clk  flop/QN -> flop/SI   11139  need avg 7.6  max 27.0 ps
   fast  core_clk>core_clk  port/ing_data -> D     235  need avg 42.2 max 61.5 ps
   fast  scan_clk>scan_clk  flop/QN -> macro/wd_in 161  need avg 6.5  max 24.7 ps

The worst hop ran from ``g_entry[16].sdp_q[199]`` to ``g_entry[14].sdp_q[199]``,
two queue entries under their own clock gates, with the capturing flop
clocked 41 ps after the launching one. The chains were stitched by location
only, so most hops crossed from one gated branch to another, and the tree
bounds the skew between such branches only coarsely.

1 Causes and fixes
==================

The stitch now keeps the flops of one clock net together, in location order,
and orders the groups by their mean place in the strip. The 12 core chains
change clock net 19 to 55 times each, where most hops changed before.

A second source was tried and withdrawn. With ``scan_en`` free in the flow
constraints, scan_clk reaches all three trees, so every crossing (for
example the held configuration words into ``u_core_agent.domain_config``)
is also timed as a synchronous scan_clk path with a hold check, and that
family alone took 1,317 hold cells. Runs 8 to 10 cut hold between the
registers of different domains in the flow constraints, on the grounds that
shift does not select the ``D`` inputs. Sign-off does time them in shift,
because the timer does not apply the scan flops' conditions on ``SE`` to the
``D`` checks, and run 10 failed there:

.. code-block:: text

   fail hold/shift/FF: -0.002665 ns, u_registers.u_core_channel.config_request/QN
        to u_registers.u_core_agent.u_request_sync.first_stage/D; 18 of 40358 endpoints miss

The cut was taken out again for run 11, so these paths keep their hold
cells. Its first version had also removed the write side of the
crossing-buffer SRAMs, which the timer counts as registers of lnk_clk
alone, and sign-off of run 9 found that too:

.. code-block:: text

   fail hold/func/FF: -0.014991 ns, u_framer.cb_wr_data[41]/QN
        to u_crossing_buffer.u_ram_lo.u_macro/wdata_in[41]; 39 of 40352 endpoints miss

The global-route estimate also overstates the delay of long wires into hold
cells. On ``ing_tsync[19]`` the delay cell read 90.7 ps estimated and 45.4 ps
extracted at the same load, so ends padded to the 15 ps margin at global
route came out at -1.1 ps. Hold is now repaired once more on extracted
parasitics after the first detailed route, with an 8 ps margin, and the
block is routed again, which takes about 12 s.

The 15 ps margin before routing was kept. Sign-off of run 7 read 6.6 ps of
hold at FF where the flow's final extraction read 8.7 ps.

2 Results
=========

The hold cells of each run are listed below. Runs 7 to 11 have 32 queue
entries, and the final hold is the flow's own extraction at FF.

=====  ====================================  =====  ======  =======  =====  ========
Run    Change                                Tree   Global  Routed   Final  FF hold
=====  ====================================  =====  ======  =======  =====  ========
6      location stitch (24 entries)          9,978  n/a     n/a      n/a    n/a
7      stitch by clock net                   1,435  1,473   n/a      3,020  +8.7 ps
8      crossing hold cut, SRAMs included     843    773     n/a      1,751  +9.9 ps
9      buffers on the scan ports             836    774     n/a      n/a    -1.1 ps
10     SRAMs kept, repair after routing      910    587     344      1,925  +13.1 ps
11     crossing hold cut taken out           1,413  1,476   273      n/a    +12.9 ps
=====  ====================================  =====  ======  =======  =====  ========

Runs 8 to 10 lacked hold checks that sign-off makes, so their counts are
low. Run 11 holds 3,162 added hold cells, about twice the plan's 1,500. In
run 10 about 890 of them sat on scan hops at the boundaries between
clock-net groups, 310 on functional ``D`` inputs (mostly the West ports'
-25 ps window) and 240 on SRAM inputs, and the crossings of run 11 add
about 1,300.

Sign-off of run 10 (``--only slack,electrical,clocks``) passed electrical
(19 of 19) and clocks (27 of 27). Hold in func and capture was +13.4 ps at
FF, and setup +218.8 ps at SS. Run 11 was not signed off.

The core tree is padded on its functional leg up to the router's insertion
delay. In run 11 the tree stage estimated 313 ps, 336 ps and 357 ps with 0,
1 and 2 pads. The routed layout reads the figures below in ``func``, with
extracted parasitics, where skew counts register and SRAM clock pins.

=======  ===============  ===============  ===============  ===============
Domain   Mean at SS (ps)  Skew at SS (ps)  Mean at FF (ps)  Skew at FF (ps)
=======  ===============  ===============  ===============  ===============
core     364.9            45.8             231.7            29.9
lnk      161.1            34.8             97.5             21.1
pclk     200.7            14.3             117.1            10.3
=======  ===============  ===============  ===============  ===============

3 Open
======

The shift-mode constraints time ``core_rst_n`` to ``ing_ready`` under the
reset bound of 1.176 ns against a 4.5 ns output delay, which fails by
3.79 ns at SS whatever the layout does.

The crossing paths under scan_clk could lose their hold cells only through
an exception in the shift constraints on the scan flops' ``D`` inputs, with
its reason. That is a decision on the constraints, not on the layout.

The scan hops between clock-net groups could be ordered from the later
group to the earlier one once the tree stands, which would save most of
their cells. That needs the chains stitched again after the tree.
