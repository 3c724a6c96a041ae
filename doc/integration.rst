..
   ----------------------------------------------------------------------------
   integration.rst
   Integration notes for the router top level
   ----------------------------------------------------------------------------

=================
Integration notes
=================

1. Views
========

The block is handed over as one flat hard macro. ``make handoff`` builds its
views from a clean checkout into ``build/dpoa/handoff/``.

================ ==============================================================
View             Contents
================ ==============================================================
GDS              routed layout, cells kept as instances, SRAMs as black boxes
LEF              abstract with pins on M4 (west, east) and M5 (north), supply
                 pins on the M9 straps
Liberty          one timing view per corner (SS and FF), each written from a
                 session with that corner alone
Netlist          routed netlist with scan chains
SPEF             extracted parasitics per corner
SDC              ``constraints/dpoa_func.sdc``, ``dpoa_shift.sdc``,
                 ``dpoa_capture.sdc``
================ ==============================================================

2. Pins
=======

Pins sit in bit order along their edge, centred on the logic that they serve.
The order along each edge, from the lower coordinate, is given below. Bus bits
run from bit 0 upwards.

====== ===== ===================================================================
Edge   Layer Order
====== ===== ===================================================================
West   M4    ``ing_tsync``, ``ing_valid``, ``ing_sop``, ``ing_eop``,
             ``ing_ready``, ``core_clk``, ``core_rst_n``, ``ing_data``
East   M4    ``phy_lane0``, ``phy_lane1``, ``lnk_clk``, ``lnk_rst_n``,
             ``phy_lane2``, ``phy_lane3``
North  M5    test group west of the APB group: ``scan_in``, ``scan_clk``,
             ``scan_mode``, ``scan_en``, ``scan_core_pulses``,
             ``scan_lnk_pulses``, ``scan_out``
North  M5    APB group: ``apb_addr``, ``apb_sel``, ``apb_enable``,
             ``apb_write``, ``apb_prot``, ``apb_strb``, ``pclk``,
             ``apb_rst_n``, ``apb_wdata``, ``apb_ready``, ``apb_slverr``,
             ``irq``, ``apb_rdata``
====== ===== ===================================================================

The exact coordinates are those of the routed DEF. The floorplan report gives
each group's span.

3. Clocks and resets
====================

``core_clk`` drives the router's side of the ingress synchronously. The router
balances its ingress registers to the block's mean core_clk insertion delay,
which the block holds at 350 ps +/- 25 ps at the slow corner, measured from
the ``core_clk`` pin through the clock controller to the mean sink. The West
port budgets of 0 and 470 ps count from that mean arrival, and the block's
constraints charge the 25 ps window to the ports (-25 ps and 495 ps). The
fast-corner insertion delay, which the router must match for hold, is
recorded in the README's results table with the run that measured it.

``lnk_clk`` comes from the PHY and the lanes are timed against the block's
``lnk_clk`` pin (800 ps output delay). ``pclk`` and ``scan_clk`` are timed
with 4.5 ns budgets on the north pins. ``scan_clk`` must be parked low in
functional mode and during each handover between functional and scan clocks
(specification, section 2.2).

The three resets are asynchronous inputs with a minimum length of 60 ns each,
with every clock running. The block synchronizes both their assertion and
their release, so a reset that comes while a domain's clock is stopped takes
effect once the clock starts.

4. Test
=======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, 12 on
the core tree, 2 on the link tree and 2 on the pclk tree. Each chain inverts
at every stage. The chip test controller drives ``scan_mode``, ``scan_en``,
``scan_clk`` and the two pulse counts. In capture it must leave ``scan_clk``
low from the fall of ``scan_en`` until both controllers have given their
pulses (8 ns covers both), and only then pulse ``scan_clk`` for the pclk
domain.

5. Power
========

The supply pins are the M9 straps of VDD and VSS. The block's static drop
share is 3 % per rail at the specified SRAM powers; at the router level the
block's drop adds to the top's.
