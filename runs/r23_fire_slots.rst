..
   ----------------------------------------------------------------------------
   r23_fire_slots.rst
   Layout and sign-off of the fire slots and stream activity
   ----------------------------------------------------------------------------

===========================================================
Run 51: fire slots, stream activity and assertion arming
===========================================================

Run 51 lays out the RTL that mends five defects seen at the ports after
release 2.0 (design review, section 11): the scheduler holds a stream while
either the ingress's or the framer's copy of its activity is active and
clears the SDPs of a stream that neither holds, an SDP under way is cut at
the MTP boundary that makes its stream inactive, a stream runs only while
active in the framer's copy, each stream has a fire slot of its own, held
until the framer has decided the SDP's last word, and the design's
assertions are armed only after a func reset of every domain. The core
skew is now taken over every sink of the domain, the West branch included.
The run was made on eight threads in the working checkout; the sign-off of
a fresh clone follows in section 4.

.. image:: r23_routed.png

The picture is the routed layout of run 51, drawn by ``make route-image``
and reduced to 64 colours.

1 Floorplan
===========

The first build of the new RTL moved the stream bank, and with it the West
pins that are centred on it, 4.32 um south: the fire slots sit in the
scheduler, whose area sizes the north band above the bank, and the band
grew by 4.3 um. Pins and pin order are frozen with the outline, so the
bank's south edge is now set to release 2.0's 8.640 um (``BANK_Y`` in
``flow/settings.tcl``), and the north band takes what is left, 82.2 um
against the 85.6 um that its density target asks for. ``make
update-views`` then left the pin table unchanged.

The fire slots hold each SDP until its last word, so the framer's SDP word
registers went. The block has 1,173 fewer function cells than run 47 (48,993 against 50,166), and the
utilization at the floorplan fell from 56.13 % to 55.54 %, inside
56 +/- 0.5 %. A first version, which freed the slot at the first word and
kept the framer's copies, stood at 57.00 % and 53,456 cells.

2 Timing and routing
====================

The new grant term, the framer's handshake into each slot's room, makes
the scheduler's grant the core domain's worst path: from the framer's
trailer register through the slot's last-word term, the slot's room, the
lowest-entry pick and the OR of the granted stream into
``grant_stream_q``, met at +43.0 ps at SS in the flow's own timing of the
routed layout.

.. code-block:: text

   Startpoint: u_framer.trailer_q$_DFFE_PP_
   Endpoint: u_scheduler.grant_stream_q[3]$_DFF_P_
          42.98   slack (MET)

A four-state gate-level run of the synthesized netlist (``make
metastability-gates``, workload) then showed every lane word unknown from
7.86 us. Synthesis had folded the grant's per-entry lookups of activity and
room into the logic of ``grant_stream_q`` and ``slot_used``, which took the
unknown stream fields of empty entries; the first SDP carried the unknown
into the framer. The sign-off command's gate runs, from random and all-ones
starts, passed. The entry's stream field was first given a reset on the
free clock, which put 64 more sinks on the core root, and global routing
then left one M7 edge over capacity beside the root at the centre, also
with M7's adjustment lowered from 25 to 20 %:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:clknet_0__20248_ net:net4208 net:net4545 net:net494 net:net5386 net:net5582
     comment: capacity:11 usage:8 congestion:1

The stream field now stays in the entry's gated storage, whose gate opens
in reset and loads 0, and the adjustment stayed at 25 %. That layout routed
without overflow and is run 51.

3 Figures
=========

The table compares run 51 with run 47. Sign-off figures come from the
sign-off run of section 4, the others from ``make targets`` on the same
layout.

=============================================== ==================== ====================
Figure                                          Run 47               Run 51
=============================================== ==================== ====================
Setup at SS, func / shift / capture (ps)        +136.2/+528.1/+136.2 +55.3/+337.1/+55.3
Hold at FF, func / shift / capture (ps)         +12.2 each           +12.2/+12.2/+9.8
Hold cells, total / West inputs                 1,084 / 73           1,029 / 9
Placed cells (function + spare)                 50,796               49,895
Utilization at the floorplan                    56.13 %              55.61 %
SLVT share                                      3.8 %                5.0 %
core_clk insertion at SS, mean (ps)             333.0                333.9 to 334.4
Core skew, other sinks / every sink, SS (ps)    45.3 / 97.3          n/a / 113.5
Core skew over every sink, FF (ps)              60.3                 68.2
West branch lead at FF / SS (ps)                43.7 / 79.3          54.1 / 94.3
lnk_clk, pclk insertion at SS (ps)              166.2, 211.7         194.4, 199.4
Standard-cell area (um2)                        10,520.3             10,456
Power at TT (mW)                                55.52                55.69
IR drop, VDD / VSS                              1.97 %               1.97 % / 1.74 %
Ingress throughput (Gb/s)                       108.84               108.84
Mutants, all / control                          27 of 30 / 19 of 20  26 of 30 / 19 of 20
Coverage, lines / branches                      99.3 % / 98.9 %      99.3 % / 98.9 %
=============================================== ==================== ====================

The setup slack fell by 81 ps, to the grant path of section 2, and stays
positive in every mode. The hold cells fell by 55 and those on the West
inputs by 64, with the lead at FF 10.4 ps higher, within its window of 42
to 65 ps. The core skew over every sink misses its 80 ps at SS in every
mode and is listed in ``signoff/pending``; run 47's figure over every sink
comes from run 48's rebuild of it (``runs/r22_core_skew.rst``). The
sign-off command's ``rtl`` check proved every compare point but six, the
bits of the scheduler's registered drop increment, which rest on 20,000
random cycles. Mutant 5 survived; section 4 gives the check with the run
added for it.

4 Verdicts
==========

The table lists each check of run 51. The sign-off runs were made on the
layout of commit ``afcff00``, which the fresh clone of ``6a1190c`` rebuilt
byte for byte (final DEF and netlist); the commits between change the bench
and documents only.

============================================= ==================================================
Check                                         Result
============================================= ==================================================
``signoff run signoff/dpoa.toml --record``    SIGNOFF FAIL on ``faults`` alone, 29 passed: the
in the working checkout, first layout         ``hold_cell_names`` fault found 615 repair
                                              buffers where it renamed 700. It now renames
                                              600, and ``--only faults`` passed 18 of 18
``signoff run signoff/dpoa.toml --record``    SIGNOFF PASS, 30 passed (frozen, antenna, levels
in the working checkout, final layout         and record N/A), figures written to
(``afcff00``)                                 ``runs/signoff.csv``; mutants 26 of 30 (19 of 20
                                              in control logic), survivor 5 new
CI dry run on ``6a1190c`` (clean clone,       exit 0 in 1,481 s on five cores shared with
empty ``HOME``, ``.ci/run``)                  other runs; mutants 27 of 30 (19 of 20), coverage
                                              99.3 % of lines and 98.8 % of branches,
                                              ``make metastability`` 104 of 104
``make signoff`` from a fresh clone of        SIGNOFF PASS, 31 passed (frozen, antenna, levels
                                              N/A; faults 18 of 18, record 17 of 17; mutants
                                              27 of 30, 19 of 20; coverage 99.3 % and
                                              98.8 %), and every own script passed:
                                              scan shift, capture at zero delay and timed
                                              (narrowest core pulse 568 ps at SS), reset,
                                              targets with the skew open as listed,
                                              floorplan, chains, views, exceptions,
                                              ``scan_en`` proof and timing (+423.2 ps at the
                                              chain tails, SS), metastability 104 of 104,
                                              formal check 17 proved and 4 covers (313 s);
                                              exit 0 in 4,010 s
``6a1190c`` (empty build and ``HOME``)
``make metastability-gates`` on the netlists  24 of 24 passed: the 22 other runs on both
                                              netlists, and the saturation runs, run apart
                                              to go side by side, in 6,651 s (synthesized)
                                              and 10,660 s (final)
of ``afcff00``
============================================= ==================================================


5 Not run
=========

- ``signoff run --release`` was not run; this checkout is not a release.
- ``make metastability-gates`` ran with the bench of ``afcff00``, before the
  entry sweep of the sdp run was added.
- DRC ran on the 65 of 324 windows that the command draws (seed 1 only).
