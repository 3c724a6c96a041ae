..
   ----------------------------------------------------------------------------
   eco.rst
   Functional ECO flow on a routed database
   ----------------------------------------------------------------------------

========
ECO flow
========

The ECO flow adds logic to a routed database of the block without moving,
removing or resizing any cell of it. The logic is written as one small RTL
module over the released nets, synthesized alone, stitched into the start
database, placed in free sites beside its loads and routed incrementally.
Timing is then repaired with every start cell held, so that repair can only
add cells. The block's own targets build the GDS, the hand-off views and
the own checks from the result, in ``build/dpoa_eco/``.

The flow made release 1.2 on the layout of release 1.1 (section 5). Release
2.0 holds that change in its RTL and has no patch, so the flow is not
exercised at release 2.0. Every ECO target then stops with a message that
no patch is given.

1. Inputs
=========

A patch is given to make by the variables below, on the command line or in
an include of the ECO's own. Paths count from the repository's root.

==================== ==================================================== ============================
Variable             Content                                              Default
==================== ==================================================== ============================
``ECO_PATCH_RTL``    the patch module, one SystemVerilog file named       none
                     after the module
``ECO_PATCH_POINTS`` where each port of the patch module joins the start  none
                     database (section 1.1)
``ECO_START``        the start database without suffix, with its          ``build/dpoa/final``
                     ``.odb``, ``.def`` and ``.spef``
``ECO_RTL_FILES``    the changed RTL that the ECO layout must equal       the RTL of ``rtl/``
``ECO_PATCH_MODULE`` the patch module's name                              the base name of the file
==================== ==================================================== ============================

The folder of ``ECO_START`` must also hold the chain records
(``scan_chains.json``, ``scan_chains_ordered.json``) and
``reports/floorplan.rpt``. The ECO adds no flop and restitches nothing, so
they are copied unchanged. The default start is the block's final database,
which ``make`` rebuilds from the RTL and scripts of the release commit.

An RTL change that comes with the ECO is held as a patch in ``eco/``, which
make applies to a copy of ``rtl/``, and ``ECO_RTL_FILES`` names the copy.
The released RTL stays as it is, so that the start database can still be
rebuilt. The rule that applies the patch is added with the ECO, as release
1.2's was (``flow/eco.mk`` at its commit).

1.1 Patch points
----------------

The patch points file is a JSON object with the keys ``module``, ``inputs``
and ``outputs``. Each key of ``inputs`` and ``outputs`` names a port of the
patch module. A bus is given once as ``NAME[{bit}]``, and its target may
use ``{bit}``, ``{word}`` (bit / 16) and ``{index}`` (bit mod 16). The
targets are listed in the following table.

=================== ==================================================================
Target              Net of the start database
=================== ==================================================================
``port:NAME``       input port NAME, taken after its port buffer
``qn:REGISTER``     the QN net of a register, by its RTL name
``d:REGISTER``      for an input, the register's released D net; for an output, the
                    register whose D pin the output takes over
=================== ==================================================================

The stitch fails on a port with no entry, an output that is not a D pin, a
pin tied to a constant, a bus taken whole and an output that no cell
drives.

2. Stages
=========

Each stage reads the files of the one before it. The table gives each
stage, the make target that reaches it and its script.

===================== ==================== ================================== ================================================
Stage                 Target               Script                             Result
===================== ==================== ================================== ================================================
Patch synthesis       ``eco-patch``        synthesis command of ``tools/``    ``patch/MODULE.v``, flat and untimed, with the
                                                                              block's libraries and barred cells
Stitch                ``eco-patch``        ``scripts/eco_stitch.py``          ``patch/edits.tcl``, the cells and their nets
Patch                 ``eco-final``        ``flow/eco_patch.tcl``             ``eco.odb`` and ``eco.spef``
Hold of each mode     ``eco-final``        ``flow/eco_hold.tcl``              ``hold_func``, ``hold_shift``, ``hold_capture``
Final                 ``eco-final``        ``flow/final.tcl``                 ``final.odb``, DEF, netlist, SPEF, constraints
Views                 ``eco-gds``          targets of ``flow/flow.mk``        GDS, hand-off views, routed picture
Reference synthesis   ``eco-synth``        the block's synthesis script       ``synth/dpoa.v`` of ``ECO_RTL_FILES``
Picture               ``eco-picture``      ``scripts/eco_picture.py``         ``dpoa_eco_cells.png``
Own checks            ``eco-own-checks``   targets of ``flow/flow.mk``        the reports of section 4
===================== ==================== ================================== ================================================

The patch stage runs on the start database and its parasitics:

1. Every cell of the patch is created and connected, and each patched
   register's D pin is moved from its released net to the patch output.
   Nets that the flow holds, such as the test-mode pins, take the new loads
   with the hold lifted for the connection alone.
2. Each new cell is put at the mean of the placed drivers of its inputs and
   loads of its output, and legalized into free sites with every other cell
   locked. Fill is taken out first and put back after routing.
3. The nets of the new cells, the released D nets among them, lose their
   wires and are routed again, global and detailed, incrementally.
4. The layout is extracted, and timing is repaired with every start cell
   held (``dont_touch``) and without cell moves, pin swaps, gate cloning or
   buffer removal. Setup is repaired to ``SETUP_MARGIN``, and hold only at
   ends under ``ROUTED_HOLD_MARGIN`` (8 ps). Added cells are legalized and
   routed as in steps 2 and 3, and the layout is extracted again.

The flow's constraints time the patch as the functional mode does. The hold
stage therefore reads the constraints of func, shift and capture in turn,
one session each, and puts delay cells in front of the patched D pins that
are under 8 ps. Each round adds up to six cells a pin and is routed and
extracted before the next, for up to three rounds. The cells are named
``hold<N>``, so ``make targets`` counts them with the hold cells.

Every edit reports the cells added, the start cells resized, moved and
removed, the nets rerouted and the router's violations in
``build/dpoa_eco/reports/eco_patch.rpt`` and ``eco_hold_MODE.rpt``.

3. Running the flow
===================

The flow is run with the patch's variables:

.. code-block:: text

   make eco-gds ECO_PATCH_RTL=eco/NAME.sv ECO_PATCH_POINTS=eco/NAME_points.json
   make eco-own-checks eco-picture ECO_PATCH_RTL=eco/NAME.sv ECO_PATCH_POINTS=eco/NAME_points.json

Without ``ECO_PATCH_RTL`` or ``ECO_PATCH_POINTS`` each ECO target prints
``eco: no patch is given`` with the missing variables and exits with 1.

An ECO is signed off on a configuration of its own beside
``signoff/dpoa.toml``. It includes the same locked limits, reads the ECO's
files from ``build/dpoa_eco/``, names the changed RTL and bench in a design
record of its own, and holds a ``[frozen]`` table whose start is the start
DEF, with placement, clock tree, pins, pin order and outline kept. Its own
goals are the cells added (the patch and its repair, with a limit set for
the change), cells removed and moved (0), and cells resized and nets
rerouted (recorded). ``make signoff`` must then build and judge the ECO
beside the block, and ``make ci`` must run ``lock``, ``design`` and
``bench`` on the ECO's configuration, so that its patches keep applying.
Release 1.2's configuration, design record and patches stand at its commit
as an example.

4. Checks
=========

No single step proves the patch. The following checks judge the ECO
layout:

- ``equiv`` of the sign-off command proves the ECO netlist equal, register
  by register, to ``ECO_RTL_FILES`` as the block's synthesis maps them, and
  ``rtl`` compares it with that RTL. A register that the patch leaves out,
  a wrong formula, a flop read at the wrong polarity or a wrong reset fails
  both. The stitch does not check polarity or resets itself.
- ``frozen`` compares the ECO layout with the start DEF. The stages report
  their own counts, but only the command's figures count.
- ``slack`` times every new path in every mode at both corners. The flow's
  repair runs on the flow's parasitics with an 8 ps hold margin.
- ``make eco-own-checks`` runs the block's own scripts on the ECO layout:
  scan, capture, timed capture and reset simulations, targets with hold
  cells, skew and insertion, chains, views, exceptions, the scan-enable
  proof and the scan-enable timing. The zero-delay capture simulation takes
  the routed netlist, since the ECO has no stitched netlist of its own.
- The runs with late-resolving synchronizers need the ECO's design record,
  and are added with its configuration.

The flow creates the patch cells and places them in free sites, so the
base layers change. It has no step that maps a patch onto spare cells. A
metal-only ECO on a layout with spare cells needs that step in place of
steps 1 and 2 of the patch stage, and it has not been written.

5. Where the flow was exercised
===============================

The flow was written for release 1.2, which made the twelve event counters
stop at 0xFFFF and gave ``VERSION`` a revision, with 278 patch cells on
release 1.1's final database. The runs below used it, as the run table and
records show.

========= ============= ========================================================================
Run       Commit        Use of the flow
========= ============= ========================================================================
27        ``6dea49d``   release 1.1 from a fresh clone: the start database
28        ``72399cc``   stitch, then the flow's own repair: 40 hold cells added, most on paths
                        that the patch does not touch, and ten APB pins met patch cells with no
                        buffer between (``electrical`` failed)
29        ``b4ab87d``   ports taken after their port buffers, repair of missed ends only: no
                        cell added, hold in capture 0.7 ps short at sign-off
30        ``281d2d0``   the hold stage of each mode: one HB1 cell in capture; every check of
                        the layout passed
31        ``89d324a``   the whole sign-off on the ECO configuration: SIGNOFF PASS, 279 cells
                        added, none removed, moved or resized, 693 nets rerouted
32        ``89d324a``   release attempt from a fresh clone: ``make signoff`` passed on both
                        configurations, and a fault of the block's release run failed
33        ``9029c87``   release 1.2 from a fresh clone: SIGNOFF PASS on both configurations
34 to 36  ``a97e7de``   release 1.3's new own checks and the runs with late-resolving
          to            synchronizers, on the ECO layout too
          ``08bd013``
37        ``08bd013``   release 1.3 from a fresh clone: SIGNOFF PASS on both configurations
========= ============= ========================================================================

Release 1.2's patch, its formula, the timing of its new paths and its
saturation run are described in this document at the release 1.2 and 1.3
commits, and in the records ``runs/r13_eco.rst`` and ``runs/r14_release.rst``.
