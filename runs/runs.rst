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
=== ============= =================== ======== ======== ====== ======== ===== ========= ===========================

Run 1 is the synthesis estimate, not a placement. Run 3 had 24 queue entries
and was made with the RTL of the commit named before the scheduler was gated
in ``189f051``. Hold, overflow and DRC count are not measured before the clock
tree and routing.
