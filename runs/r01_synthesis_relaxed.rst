..
   ----------------------------------------------------------------------------
   r01_synthesis_relaxed.rst
   First full synthesis missed core_clk by 1.15 ns
   ----------------------------------------------------------------------------

==========================================
Run 1: first full synthesis of the adapter
==========================================

The first synthesis of the whole adapter reported core_clk missed by 1150 ps
by its layout estimate, and the netlist held a 34-bit ripple adder in the rate
loop, 2.29 ns long. The estimate's worst paths ran from ``core_rst_n`` to
registers of the rate loop, with a budget of about 110 ps. The tool's own
lines are kept in the tool notes (``tools/log_excerpts.rst``, section 1).

Cause. The flow constraints leave ``scan_mode`` free, so the reset
synchronizers' test bypass connects each raw reset port to every register
that the domain reset clears. Synthesis timed those paths against core_clk
edges near the port's delay and could not meet them. A path out of reach
makes synthesis relax the whole clock, so every other core path, the rate
loop's adder among them, was built for about 1.24 ns.

Fix. The synthesis script times the functional mode alone: it holds
``scan_mode`` and ``scan_en`` at 0 and cuts the raw reset ports, which in that
mode reach only the asynchronous capture stages. Layout and sign-off still
time the bypass through the mode constraints. The flow SDC keeps the raw
resets bounded to one core_clk period on every path. An attempt to time the
bypass on scan_clk instead put the 4.5 ns input delay into the capture
stages' asynchronous bound and read -3.3 ns after placement, so it was
withdrawn.

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
core_clk estimate   -1150 ps    +1 ps
Cells               62,897      62,729
SLVT share          6.4 %       1.3 %
==================  ==========  ==========
