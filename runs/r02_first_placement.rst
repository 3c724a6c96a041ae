..
   ----------------------------------------------------------------------------
   r02_first_placement.rst
   First placement of the full adapter
   ----------------------------------------------------------------------------

=======================================
Run 2: first placement, no clock gating
=======================================

The full RTL with 24 queue entries was placed on the designed floorplan. The
outline came to 176.3 x 183.6 um at 56.0 % utilization, aspect 1.04, with the
stream-buffer bank of four columns by two rows in the west half and 17,139
scan flops in 16 chains. Placed timing met every clock::

  worst slack max 25.02
  tns max 0.00
  standard cells      67977   (6,742 of them taps)

The size was the finding. Synthesis gave 62,729 cells against the planned
44,000, and the scheduler alone held 32,452, because synthesis built no clock
gate at all (its note is kept in ``tools/log_excerpts.rst``, section 2).
A copy of the RTL with the functional clocks wired straight past the clock
controllers gave 2,106 gates and 43,811 cells, so the cause is the clock path
through the controllers, which synthesis does not gate behind. The wide
registers of the scheduler, the framer and the register file were therefore
gated in the RTL through the clock-gate wrapper, with ``scan_en`` as test
enable (run 3).
