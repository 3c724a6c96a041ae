..
   ----------------------------------------------------------------------------
   r09_signoff.rst
   Clean sign-off of run 18
   ----------------------------------------------------------------------------

=================================
Run 18: clean sign-off, all modes
=================================

Run 18 is ``make signoff`` on a fresh clone of commit ``3a7d98b`` with an
empty build folder and an empty ``HOME``, on 8 threads. It rebuilt the
block from the RTL to GDS, ran the sign-off command and then every own
script, in 28 minutes 21 seconds, and exited 0. The layout came out
identical to run 17. ``signoff run signoff/dpoa.toml --record`` then ran on
the same clone and ended SIGNOFF PASS (30 passed; ``record`` is not judged
in a recording run). The figures that it recorded were equal to those
already committed in ``runs/signoff.csv`` from run 17.

.. image:: r09_routed.png
   :width: 400

1 Verdict
=========

The command's last lines were these.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 978 s
   PASS  rtl          6 of 6 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1082 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 38 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa: 31 passed; not applicable: frozen, antenna, levels

``frozen`` has nothing to judge, since no ECO of a frozen database is
configured, ASAP7 has no antenna rules, and the block is one level. The
command noted that DRC ran on 65 of the die's 324 windows, that 37,537
markers lie in 15 rules that stock blocks break too, and that paths through
the SRAMs are estimates. Mutants: 27 of 30 caught over all modules and 19
of 20 in control logic. Coverage: 99.2 % of lines and 98.7 % of branches.

2 Timing
========

The worst slack and the total negative slack of each mode are given below
(report.json and each mode's ``sta.tsv``). No endpoint misses in any mode
or corner, so every TNS is 0.

======== ========= ========= ========= ========= ======
Mode     Setup SS  Setup FF  Hold SS   Hold FF   TNS
======== ========= ========= ========= ========= ======
func     +138.5 ps +398.6 ps +37.4 ps  +13.8 ps  0
shift    +284.1 ps +711.8 ps +37.4 ps  +13.8 ps  0
capture  +140.4 ps +399.8 ps +37.4 ps  +12.5 ps  0
======== ========= ========= ========= ========= ======

The three worst setup paths at SS and hold paths at FF of each mode are
listed below, with what limits them.

======== ===== ============================== ====================================== ========= =======================================
Mode     Check Start                          End                                    Slack     Limited by
======== ===== ============================== ====================================== ========= =======================================
func     setup ``ing_valid``                  ``u_ingress.ready_q``                  +138.5 ps West input budget (495 ps) and the
                                                                                               ready decision in the rest of the cycle
func     setup ``u_rate_loop.update_integ[1]`` ``u_rate_loop.mvid[52]``             +148.6 ps the rate loop's adder and multiplexer
func     setup ``u_rate_loop.update_integ[1]`` ``u_rate_loop.mvid[69]``             +149.7 ps the same
func     hold  ``u_ingress.out_data[47]``     ``u_ram_s2_lo`` ``wd_in[47]``          +13.8 ps  the SRAM's 50 ps input hold of its
                                                                                               typical view
func     hold  ``u_ingress.out_data[47]``     ``u_ram_s3_lo`` ``wd_in[47]``          +14.2 ps  the same
func     hold  ``u_link.lane_q[30]``          ``u_link.lane_q[26]`` (SI)             +14.3 ps  a scan hop, repaired to the 8 ps margin
shift    setup ``core_rst_n``                 ``u_core_agent.status_events[3]``      +284.1 ps the reset bound of 1,176 ps through the
                                                                                               synchronizer bypass
shift    setup ``core_rst_n``                 ``u_core_agent.status_events[1]``      +284.8 ps the same
shift    setup ``core_rst_n``                 ``u_core_agent.status_events[0]``      +284.9 ps the same
shift    hold  ``u_ingress.out_data[47]``     ``u_ram_s2_lo`` ``wd_in[47]``          +13.8 ps  the SRAM's input hold
shift    hold  ``u_ingress.out_data[47]``     ``u_ram_s3_lo`` ``wd_in[47]``          +14.2 ps  the same
shift    hold  ``u_link.lane_q[30]``          ``u_link.lane_q[26]`` (SI)             +14.3 ps  a scan hop
capture  setup ``ing_valid``                  ``u_ingress.ready_q``                  +140.4 ps West input budget
capture  setup ``u_rate_loop.update_integ[1]`` ``u_rate_loop.mvid[52]``             +148.6 ps the rate loop's adder
capture  setup ``u_rate_loop.update_integ[1]`` ``u_rate_loop.mvid[69]``             +149.7 ps the same
capture  hold  ``apb_wdata[9]``               ``stream_registers[3].words_per_line`` +12.5 ps  the north input delay's minimum of 0
                                                                                               against the scan_clk tree
capture  hold  ``apb_wdata[15]``              ``slot_registers[7].value[15]``        +12.7 ps  the same
capture  hold  ``apb_wdata[15]``              ``slot_registers[5].value[15]``        +12.9 ps  the same
======== ===== ============================== ====================================== ========= =======================================

3 Timing exceptions
===================

The exception report (``make exceptions``) lists every exception of the
sign-off constraints by its written reason, with the endpoints that it
covers in each mode, at SS on this layout.

=================================================== ======== ========== =========
Reason                                              Mode     Exceptions Endpoints
=================================================== ======== ========== =========
The three clocks are asynchronous                   func     6          1,134
Raw resets are asynchronous                         func     2          3,363
The synchronizers are bypassed, resets held         shift    2          3,359
Crossings are not timed as synchronous in capture   capture  6          1,134
The tester holds each domain reset                  capture  2          3,359
=================================================== ======== ========== =========

Case analysis holds the mode pins, the parked clocks and the switches'
selects (6 settings in func, 14 in shift, 8 in capture), and ``scan_en``
alone holds about 22,000 pins in each mode. The table below gives the
totals.

======== ========== ====== ======== ======== ========
Mode     Exceptions Cases  Matched  Covered  Timed
======== ========== ====== ======== ======== ========
func     8          6      8,994    4,045    40,439
shift    2          14     6,718    3,359    40,441
capture  8          8      8,986    4,041    40,431
sum      18         28     24,698   11,445   121,311
======== ========== ====== ======== ======== ========

The command's figures, 46 exceptions and 24,698 excepted endpoints of
121,311, are the sums over the modes of the exceptions with the case
settings, and of the endpoints matched by each exception. Counted once in
each mode, 11,445 endpoints are covered. Most of them are the raw-reset
bound: in func the reset ports logically reach only the synchronizers'
capture stages, but the timer follows them through the test bypass, which
``scan_mode`` holds off, into 3,363 register inputs. The bound of one core
period then applies to those paths as well, and the func constraints now
say so. The hold-only false paths from the reset ports cover nothing,
because those paths start at an unclocked port and have no hold check.

4 Own scripts
=============

Every own script passed after the command in the same ``make signoff``.

================================ ====================================================
Script                           Result
================================ ====================================================
Scan shift (every chain)         pass
Capture, zero delay              pass, 0/1/2/3 pulses give 0/1/2/2
Capture, SDF at SS and FF        pass; narrowest core pulse 565 ps against 97.1 ps,
                                 link 785 ps against 95.1 ps, no extra edge
Four-state reset                 pass on the RTL and the synthesized netlist
Floorplan and scan check         pass
Clock targets, all modes, SS, FF pass (table below)
View read-back                   pass, views within 3.0 ps of the block
Exception report                 written (section 3)
================================ ====================================================

The clock targets of every tree in every mode and corner are given below
(``make targets``).

=======  ======  ======  ========  =====  ========  =========  ========  =========  =========
Mode     Corner  Domain  Clock     Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Insertion
=======  ======  ======  ========  =====  ========  =========  ========  =========  =========
func     SS      core    core_clk  17358  318.8     338.3      359.8     41.0       350+/-25
func     SS      lnk     lnk_clk   440    169.0     190.0      192.1     23.0       <=350
func     SS      pclk    pclk      1915   192.0     205.3      210.3     18.3       <=350
func     FF      core    core_clk  17358  202.3     215.7      234.8     32.4       reported
func     FF      lnk     lnk_clk   440    100.2     115.5      117.6     17.4       <=350
func     FF      pclk    pclk      1915   107.1     116.0      120.0     12.9       <=350
shift    SS      core    scan_clk  17358  270.8     290.3      311.8     41.0       -
shift    SS      lnk     scan_clk  440    252.3     273.3      275.4     23.0       -
shift    SS      pclk    scan_clk  1915   265.5     278.7      283.8     18.3       -
shift    FF      core    scan_clk  17358  172.5     185.9      205.0     32.4       -
shift    FF      lnk     scan_clk  440    163.3     178.7      180.8     17.4       -
shift    FF      pclk    scan_clk  1915   164.1     173.1      177.0     12.9       -
capture  SS      core    core_clk  17358  318.3     337.8      359.3     41.0       350+/-25
capture  SS      lnk     lnk_clk   440    168.5     189.5      191.5     23.0       <=350
capture  SS      pclk    scan_clk  1915   265.5     278.7      283.8     18.3       -
capture  FF      core    core_clk  17358  201.9     215.3      234.3     32.4       reported
capture  FF      lnk     lnk_clk   440    99.7      115.1      117.2     17.4       <=350
capture  FF      pclk    scan_clk  1915   164.1     173.1      177.0     12.9       -
=======  ======  ======  ========  =====  ========  =========  ========  =========  =========

No constraint file limits clock-path slew. The worst clock-pin slew against
the cells' own limits was 85.0 ps at SS (``clkbuf_macro_9/A``, core tree).

5 Not checked
=============

DRC ran on 65 of the 324 windows that the command draws. Timing, drop and
power through the SRAMs rest on typical-only views and the specified SRAM
powers, and are estimates. The timed capture run used one seed.
