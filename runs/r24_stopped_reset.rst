..
   ----------------------------------------------------------------------------
   r24_stopped_reset.rst
   Sign-off of the assertion mend for resets that span a stopped clock
   ----------------------------------------------------------------------------

=========================================================
Run 52: assertions across a reset with the clock stopped
=========================================================

Run 52 signs off the layout of run 51 again, after a change to assertion
code alone. A core reset that comes while ``core_clk`` is stopped is held
by the synchronizer's capture stage and reaches the core domain at one
edge, the third after the clock starts again (specification, section 2.4).
Two assertions failed on such a reset at the ports, on the RTL of
``43212da``:

- ``offer_on_time`` (scheduler) looked at ``rst_n`` three edges back only,
  so an SDP granted at the first edge after the restart and cleared by the
  reset at the third failed it at the fourth;
- ``sdp_latency`` (framer) looked at no edge between its slot decision and
  the launch, so a launch that met the reset edge failed it.

Every assertion that holds off in reset and compares values across more
than one edge now judges only where its domain was out of reset at every
edge of that span (specification, section 10). In the scheduler, the
framer, the link, the register file and its agent, each such assertion
requires ``rst_n`` high at the judging edge and, through ``$past``, at
every earlier edge of its span, and the framer's latency check also
requires the link out of reset there. The ``|=>`` checks are written as
single-edge checks on ``$past`` values with the same terms.

.. image:: r24_routed.png

The picture is the routed layout of run 52, drawn by ``make route-image``
in its fresh clone and reduced to 64 colours. Drawn from a clean checkout
of ``43212da``, run 51's layout gives the same picture byte for byte. The
picture committed with run 51 (``r23_routed.png``) differs from both, so
it was not drawn from that run's final DEF, and the README now shows this
one.

1 Test
======

The resets run of the bench ends with a case from the ports. Stream 0 owns
every slot, and an SDP of it for frame 3, due at once, is followed k core
cycles after its last beat, for k from 0 to 23, by ``core_clk`` stopping
low, a core reset of 60 to 150 ns while it stays stopped, and the restart
20 to 200 ns later. Each pass then waits for the snapshot that the
register file sends again and checks that no event but the link's
underflow was raised. The table gives its runs before and after the mend.

================================================ ============================================
Run                                              Result
================================================ ============================================
RTL of ``43212da``, bench with the new case,     resets run FAIL at ``offer_on_time``; the
sign-off command ``--only lock,design,bench``    other 17 runs PASS
The same in the simulator, seeds 1 to 4, the     ``offer_on_time`` fails at every seed,
new case alone                                   ``sdp_latency`` at seeds 1, 3 and 4
RTL of ``1dc0e2a``, the sign-off command's       bench 18 of 18 runs PASS; all runs
bench in ``make signoff``                        together 28.4 s of simulation
================================================ ============================================

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 285 s
           fail run/test=resets,verilator+rand+reset+2,verilator+seed+13: %Error:
           dpoa_replay_scheduler.sv:734: Assertion failed in
           dpoa_tb.dut.u_scheduler.g_slot_checks[0].offer_on_time

Two changes to the bench came with the case.

- The lane model took the core reset from the pin's times and expected the
  link idle 30 ns after the pin fell. With ``core_clk`` stopped the link
  drains the crossing buffer and runs dry, and the core domain enters reset
  only after the restart, so the model now takes such a reset from the
  first edge after the restart.
- The late-resolution model drew a late reset stage at the first edge after
  a pin move, however long before that edge the pin had moved. It then held
  ``first_n`` high at the first edge after the restart while ``captured_n``
  was already released, so the reset never reached the domain, and
  ``make metastability`` failed the resets run on the lanes at seeds 1 to
  8. A 60 ns reset with the clock stopped cannot give such a short pulse at
  the sampling edge, so both models, for the RTL and for the netlists, now
  take a late draw back where no edge follows the pin's move within one and
  a half periods. While the clock runs an edge always follows within one
  period, so no other case changes. The resets run then passed at seeds 1 to
  8, with 26 draws taken back at seed 1.

2 Layout
========

The RTL's logic is unchanged, so the layout is run 51's. ``make signoff``
in a fresh clone of ``1dc0e2a`` with an empty build and ``HOME`` rebuilt
the files below equal to those that ``make gds handoff`` gave in a clean
checkout of ``43212da`` (sha256 of each). The GDS, whose cell dates
differ, came out equal in geometry: KLayout's layout comparison of the two
found no difference, and found one in a copy with one shape removed.

========================== ==================================================================
File                       sha256, both checkouts
========================== ==================================================================
synthesized netlist        ``97fd47ab1a9d277ad74eb6601fc38d35780c3175917d685c7926ce98b6f6e008``
final DEF                  ``e26a5c5590ac00fa3a2ef3636f0284ded91cca4304f61601f7b520ea0c695f33``
final netlist              ``44c519691d26fd73448f82536b04516dd46227801ae7e5d4c1cf36b9a1af01a3``
final SPEF                 ``843342389517c7097f62de290d62ee6f10626a6797c1acc3c14cbd29a9a685ac``
LEF                        ``6838ab0f2705d5481fca3d4c1c815ff96b5f75e92e886396cd924cd84651a9fe``
Liberty, slow              ``42b29d06cbf694356d3b737ba9c73685cc45a39ba4270f8796894dcc828b78b3``
Liberty, fast              ``a6cb26d31c4e9390fc8ce0bb1fa6031521709ee95e00d86386cfb62945dd784f``
========================== ==================================================================

``make equiv`` in the same clone proved its placed netlist equal to the
RTL of ``1dc0e2a`` (exit 0; the equivalence tool's last lines are in
``tools/log_excerpts.rst``), and the sign-off command's ``equiv`` and
``rtl`` checks passed on the final netlist.

3 Verdicts
==========

The table lists each check of run 52, all from the fresh clone of
``1dc0e2a``.

============================================= ==================================================
Check                                         Result
============================================= ==================================================
``make signoff``, the sign-off command on     SIGNOFF PASS, 31 passed (frozen, antenna and
``signoff/dpoa.toml``                         levels N/A; lock 2 of 2, faults 18 of 18, record
                                              17 of 17; mutants 27 of 30 and 19 of 20 with
                                              survivors 1, 14, 15 and 91; coverage 99.3 % of
                                              lines and 98.8 % of branches)
``make signoff``, own scripts                 every one passed: scan shift, capture at zero
                                              delay and with SDF over twelve windows a corner
                                              (narrowest core pulse 568 ps at SS), reset,
                                              targets with the core skew open as listed,
                                              floorplan, chains, views, exceptions,
                                              ``scan_en`` proof and timing (+423.2 ps at the
                                              chain tails, SS), metastability 104 of 104,
                                              formal check 17 proved and 4 covers (259 s);
                                              exit 0 in 4,011 s
CI dry run on ``1dc0e2a`` (clean clone,       exit 0 in 1,196 s; mutants 27 of 30 and 19 of 20,
empty ``HOME``, ``.ci/run``)                  ``make metastability`` 104 of 104
``make metastability-gates`` runs, bench of   22 of 22 passed: every run but saturation on the
``faaf867``, netlists of this layout          synthesized and final netlists, the resets run
                                              with the new case among them
============================================= ==================================================

Every figure of the sign-off command and of ``make targets`` equals run
51's: setup at SS +55.3, +337.1 and +55.3 ps and hold at FF +12.2, +12.2
and +9.8 ps in func, shift and capture, 1,029 hold cells (9 on the West
inputs), 49,895 placed cells, 55.69 mW, IR drop 1.97 %, 108.84 Gb/s, core
skew over every sink 113.5 ps at SS. The first ``make signoff``, from a
clone of ``faaf867``, failed only the planted fault ``count_exchange``,
whose patch no longer applied to the agent's new assertion code:

.. code-block:: text

   ERROR faults       17 of 18 items passed, 367 s
           error count_exchange: patch exited with 1: patching file formal/handshake/handshake.sby

Its generator wrote it again, and the formal check fails with it applied
(``status_capture_requested: counterexample``).

4 Not run
=========

- ``signoff run --release`` was not run; this checkout is not a release.
- The saturation runs of ``make metastability-gates`` were not run with
  this bench. They take about three hours on the final netlist, and no
  reset pin moves there while a clock is stopped, so the model's change
  does not reach them; run 51's results (bench of ``afcff00``) stand for
  them. The 22 other gate-level runs used the bench of ``faaf867``; later
  bench commits only move the new case's setup into a shared task, with the
  same draws.
- DRC ran on the 65 of 324 windows that the command draws (seed 1 only).
