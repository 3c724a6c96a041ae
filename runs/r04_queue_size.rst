..
   ----------------------------------------------------------------------------
   r04_queue_size.rst
   Deadline queue size from the first placements
   ----------------------------------------------------------------------------

============================
Run 4: deadline queue size
============================

``SCHED_ENTRIES`` is chosen between 16 and 32 so that the projected placed
count comes nearest 50,000 cells. Each entry costs about 520 cells after
gating. The first placements gave the figures below.

==============  ===========  =============  ========  ===============
Entries         Synthesized  Placed (taps)  WNS (ps)  Outline (um)
==============  ===========  =============  ========  ===============
24              39,448       43,022         -43       166.3 x 172.8
32              43,978       47,748         +57       172.4 x 179.3
==============  ===========  =============  ========  ===============

The projected placed count is the synthesized count plus the growth measured
at the first placement, which is the placed column. At 32 entries it is
47,748, the nearest to 50,000 that the range allows, so 32 was chosen. Clock
trees and hold repair will add to it; their count is recorded with the
routed runs. The scheduler region grows with the north band, which the
floorplan sizes from the synthesized area.

Run 5 is the same design after the pulse-count registers were kept out of
the chains (commit ``ac64842``). Its worst path, -23 ps, is again the rate
loop's integrator update (``shift_stream`` to ``integ``), through a variable
shift and a 32-bit ripple add. It is within 5 % of the period and is left to
the repair after the clock tree.
