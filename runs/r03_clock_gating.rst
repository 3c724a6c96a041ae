..
   ----------------------------------------------------------------------------
   r03_clock_gating.rst
   Clock gating in the RTL
   ----------------------------------------------------------------------------

================================
Run 3: wide registers gated
================================

89 clock-gate wrappers were added to the three largest units, each proved
equal to its ungated RTL with ``scan_en`` at 0 and run through its unit
testbench with identical results.

==================  ==========  ==========
Unit                Before      After
==================  ==========  ==========
Scheduler           32,452      16,388
Framer              11,040      6,823
Register file       10,612      7,224
Whole adapter       62,729      39,448
==================  ==========  ==========

Placed with 24 queue entries, the outline shrank to 166.3 x 172.8 um, with
43,022 cells including 6,241 taps. The worst core_clk path after placement
was -43 ps (within the 59 ps allowed for a first placement), in the rate
loop's integrator update.
