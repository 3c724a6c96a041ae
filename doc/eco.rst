..
   ----------------------------------------------------------------------------
   eco.rst
   Release 1.2 functional ECO plan
   ----------------------------------------------------------------------------

=========================
Release 1.2 ECO plan
=========================

Release 1.2 changes two behaviours of the adapter after its layout went to
chip integration. The twelve event counters stop at 0xFFFF instead of
wrapping, and ``VERSION`` reads the revision 0x01 in bits 15:8. The
Specification (section on registers) and the Interface document (register
map) give the behaviour. This document gives how the change is made on the
routed database of release 1.1, what stays frozen and how the result is
checked. Figures name the run of the run table that gave them.

1. What stays and what changes
==============================

The RTL, bench and layout scripts of release 1.1 stay as they are, so that
``make`` still rebuilds release 1.1's final database (``build/dpoa``). The
change is held in ``eco/``:

====================== ========================================================
File                   Content
====================== ========================================================
``rtl.patch``          the change to the RTL, applied to a copy of ``rtl/``
``tb.patch``           the change to the testbench, applied to a copy of ``tb/``
``design.json``        the design record of the patched copies, with the
                       bench run ``+test=saturation`` added
``dpoa_eco_patch.sv``  the logic that the layout gains, as RTL
``patch_points.json``  where each port of that logic joins the start database
====================== ========================================================

``make eco-sources`` applies both patches to copies under
``build/dpoa_eco/src/``. The sign-off configuration ``signoff/dpoa_eco.toml``
holds the same limits under the ECO's name, the patched RTL and bench, and a
``[frozen]`` table whose start is release 1.1's final DEF.

2. Changed registers
====================

The patched RTL changes the next state of 193 registers and nothing else:
the 16 bits of each of the 12 counters, and bit 8 of the APB read data
register (``u_registers.apb_rdata[8]``), which takes the revision in the
setup phase of a read of ``VERSION``. No register is added or removed, and no
output changes other than ``apb_rdata[8]``.

For every counter the released next-state logic already clears the counter
in reset, adds the step otherwise, and holds the value where an enable or a
clock gate is closed. The saturating count differs from it only where the
step carries out of bit 15, and then it is all ones. The new D input of each
counter bit is therefore

    D' = D | (reset_n & carry(count + step))

where ``D`` is the released D net, ``count`` comes from the flops' QN pins and
``step`` from the step registers (``bad_second`` and ``ev_bad_packet`` for
``BAD_PACKET_COUNT``, ``drop_increment_q`` for ``SDP_DROP_COUNT``). The other
ten counters step by 0 or 1, behind an enable or a clock gate, and the patch
takes their step as 1: carry(count + 1) is 1 only at 0xFFFF, where the
released D is 0xFFFF (hold) or 0x0000 (wrap), and both give 0xFFFF.

The domain reset is formed again beside the patch as the reset synchronizers
form it (``scan_mode ? rst_n pin : domain_n``). The released domain reset is a
buffered tree, and tapping the branch beside each counter would need a trace
through its released D logic; the cost is one mux per domain and a net across
the die, and a wrong reset fails the equivalence check as a wrong formula
does. Inputs from ports join after the port buffers of release 1.1.

Bit 8 of the read data gains the decode of a ``VERSION`` read whenever the
released register loads read data (``apb_sel`` and not an access phase with
``apb_ready`` high, and not a write). The read data register has no reset, so
a read presented while the pclk domain is in reset returns the revision bit
as it returns the version and the queue size, in the RTL and in the patch
alike.

``dpoa_eco_patch.sv`` writes this logic as RTL over the released nets. It is
synthesized alone with the block's libraries and barred cells
(``make eco-patch``), which gives 278 cells (run 29): 193 OR2 cells into the D pins,
the all-ones trees and carry logic of the counters, the two reset muxes and
the ``VERSION`` decode. ``scripts/eco_stitch.py`` turns the patch netlist and
``patch_points.json`` into an edit list, and fails on a port with no entry, a
constant pin or an output that no cell drives.

The formula is not trusted on its own. Sign-off's ``equiv`` proves the final
netlist of the ECO equal, register by register, to the patched RTL as
release 1.1's synthesis script maps it, and ``rtl`` compares it with the
patched RTL itself. A register that the patch left out, or a wrong step, fails
both.

3. Layout stage
===============

``flow/eco_patch.tcl`` runs on release 1.1's final database and parasitics:

1. Every cell of the patch is created and connected, and each changed
   register's D pin is moved from its released net to the patch output.
2. Each new cell is put at the mean of the drivers of its inputs and the
   loads of its output, and legalized into free sites with every start cell
   locked. Fill cells are taken out first and put back after routing, so the
   free sites are those that fill held.
3. The nets of the new cells, the released D nets among them, lose their
   wires and are routed again incrementally, global and detailed.
4. The layout is extracted, and timing is repaired with every start cell
   held (``dont_touch``), so that repair can only add buffers and delay
   cells. Fill is taken out again first. The repair pads no end that meets
   the routed hold margin of 8 ps and moves no cell: the router's own
   padding of narrow ends added 45 cells on release 1.1's database alone,
   and a cell move can change the clock tree. Cells that the repair adds are
   legalized and routed as in steps 2 and 3, and the layout is extracted
   once more.

``flow/final.tcl`` of release 1.1 then writes the final database, DEF,
netlist, SPEF and constraints into ``build/dpoa_eco/``, and the targets of
release 1.1 build the GDS and hand-off views from it. The scan chains are
release 1.1's, because no flop is added, moved or restitched.

4. Timing of the new paths
==========================

The patch adds three kinds of path:

- counter QN to its own D through the all-ones tree and one OR2, a short
  path inside one domain whose hold is the concern at FF,
- ``domain_n`` of the core or link reset synchronizer to every counter of the
  domain, through the new reset mux, a path across the die in one core or
  link cycle, and in capture mode from the reset pins,
- the APB pins and the ``apb_ready`` flop to ``apb_rdata[8]``, within the
  APB budget of 4.5 ns at 10 ns, with a minimum input delay of 0 for hold.

The OR2 in each released D path adds delay to paths that met setup, so setup
on the counters' adders is checked at SS in every mode. The D pins are not on
the shift path, but each counter's QN net is also a chain hop to the next SI
pin, and it is rerouted with its new load, so shift hold on those hops is
timed again. Sign-off times all of these paths in every mode at both
corners.

5. Targets
==========

The ECO keeps every target of release 1.1 on its own layout, and has these
of its own, as goals of ``signoff/dpoa_eco.toml`` on the figures of the
``frozen`` check:

========================== ============ ========================================
Figure                     Limit        Reason
========================== ============ ========================================
cells added                <= 400       the patch and its repair buffers
cells removed, moved       0            the start layout is frozen
cells resized              recorded
nets rerouted              recorded
========================== ============ ========================================

6. Checks
=========

- ``bench``, ``coverage`` and ``mutants`` run the patched bench on the
  patched RTL; ``gatesim`` runs it on the patched synthesis and on the ECO
  netlist.
- ``frozen`` compares the ECO layout with release 1.1's final DEF for
  placement, clock tree, pins, pin order and outline.
- The own scripts of release 1.1 run on the ECO layout through
  ``make eco-own-checks``: scan, capture, timed capture and reset
  simulations, targets with hold cells, skew and insertion, chains, views,
  exceptions and the scan-enable proof. The zero-delay capture simulation
  takes the routed netlist, because the ECO has no stitched netlist of its
  own.
- A fault entry plants a wrapping counter in the patched RTL copy (the ring
  overflow counts), and the saturation run must fail; ``make eco-run``
  runs that one bench run in the simulator.
- Continuous integration runs ``lock``, ``design`` and ``bench`` on the
  ECO's configuration, so that both patches keep applying.

7. Saturation run
=================

The bench patch keeps every check of the released bench, expects
``VERSION`` to read 0x00010120, and adds the run ``+test=saturation``. It
drives each of the twelve counters to 0xFFFF through the ports alone:
bad and cut packets, discarded and overflowing words, SDP and descriptor
drops, underruns of held streams and idle blocks. Each counter is read at
0xFFFE (or 0xFFFD) and then 0xFFFF, and again after further events;
``BAD_PACKET_COUNT`` and ``SDP_DROP_COUNT`` take a step of 2 from 0xFFFE,
and ``SDP_DROP_COUNT`` a step of 3 from 0xFFFD, where the core clock is
held while a snapshot crosses so that a queue-full drop meets two removals
from the fire queue in one cycle. For each counter the ``IRQ_STATUS`` bit,
enabled alone, is cleared by a write of one, is seen to stay clear with the
``irq`` pin low, and is set again by an event at the limit with the pin
high. A core reset and a link reset in mid-traffic clear their counters,
which then count from 0 again. The lane checker runs through the whole run
with every stream marked lossy, and the underrun and idle counts are read
below the limit at the exact numbers of fill words and idle blocks that the
lanes showed (64,665 to 64,696 underruns and 65,234 idle blocks).

The link sets the length of the run. Each underrun takes one crossing-buffer
word, and 65,535 idle blocks take 865 us at 13.2 ns each, so the run lasts
2,213 us (1,124,101 core cycles), against 125 us for the longest released
run. It takes 15 s in the RTL simulation, and, judged from that growth, about
eleven minutes for each start state of the gate simulation of the routed netlist, where the core
clock is stopped for most of the last millisecond. Release 1.2 had a run of
1,888 us that did not check the ``irq`` pin, read no underrun or idle count
at an exact value below the limit, produced no step of 3 and ran with the
lane checker off. Release 1.3 closed those gaps in the bench patch.
