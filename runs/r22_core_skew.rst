..
   ----------------------------------------------------------------------------
   r22_core_skew.rst
   West-branch lead against the core skew over every sink
   ----------------------------------------------------------------------------

=====================================================
Runs 48 to 50: the West lead against the core skew
=====================================================

The core skew had been taken over the core tree's sinks without the
West-port branch (specification, section 12.6). Taken over every sink of
core_clk, run 47's layout spans 97.3 ps at SS in func, shift and capture
and 60.3 ps at FF, against the limit of 80 ps. ``make targets`` with the
new rule failed on a rebuild of run 47 (commit ``20a8c5d`` on four
threads, the same West lead and core mean):

.. code-block:: text

   func    slow   core   core_clk   17395     250.5     333.0     347.8      97.3  350+/-25   skew over 80.0
   clock_targets: 1 targets missed in func at slow

The earliest West register arrives 82.5 ps ahead of the mean at SS and the
latest other sink 14.8 ps behind it. Runs 48 to 50 tried three leads on the
RTL of ``20a8c5d``, each from its own copy of the checkout with the settings
below changed there and not committed, on four threads. The figures come
from ``make targets`` and the flow's own timing of the routed layout. The
sign-off command was not run on them.

================================================ ========= ========= ========= =========
Figure                                           Run 47    Run 48    Run 49    Run 50
================================================ ========= ========= ========= =========
``WEST_OFFSET`` (ps) and branch pads             50, 1 x   30, 2 x   38, 1 x   38, 1 x
                                                 BUFx4 SL  BUFx4 SL  HB2xp67 R HB1xp67 L
Core skew over every sink, SS, each mode (ps)    97.3      74.8      53.2      81.6
Core skew over every sink, FF (ps)               60.3      44.6      42.0      52.7
Branch lead at FF / SS (ps)                      43.7/79.3 29.8/58.1 26.0/37.2 37.8/63.3
Hold cells in all (limit 1,109)                  1,084     987       1,037     1,117
Delay cells on the West inputs (limit 100)       73        141       180       97
Hold cells after the West registers              259       79        74        171
Worst setup at SS, func / shift (ps)             121.9/517 104.7/318 133.1/402 127.5/407
Worst hold at FF, every mode (ps)                +12.6     +12.7     +12.0     +12.0
================================================ ========= ========= ========= =========

Run 48 aimed at about 75 ps at SS and met it, but put 141 delay cells on
the West inputs. One SLVT pad cut the lead only 1.53 times as much at SS as
at FF. Run 49 tried a pad whose delay grows more at SS, and measured a
ratio of about 2.0, but the pad took 32 ps at FF on the root buffer's input
against 22 ps at a light load, so the lead overshot downwards. Run 50
swapped the pad for HB1xp67 LVT on run 49's routed database, predicted at
37.4 ps of lead and 79.8 ps of skew. Built, it gave 37.8 ps and 81.6 ps,
because the other sinks' spread grew from 16.0 to 18.3 ps, and 1,117 hold
cells in all.

The span at SS is the lead at SS plus 16 to 18 ps, and the lead at SS is
1.5 to 2.0 times that at FF. Fewer than 100 delay cells on the inputs need
at least about 37 ps of lead at FF, which leaves at most about 2 ps of room
under 80 ps, and only with a pad ratio that no cell gave here. That room is
smaller than the change between layouts (2.3 ps in the other sinks' spread,
and 320 to 494 cells in the class of D inputs inside a domain, which the
lead does not touch). No lead met the skew and both hold-cell limits, so
the flow keeps the derived lead and the skew at SS is a listed miss in
``signoff/pending`` (run 51, ``runs/r23_fire_slots.rst``).
