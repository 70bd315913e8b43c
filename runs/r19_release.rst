R19: release run from a clean clone
===================================

Run R19 built the block from the RTL in a clean clone of commit 6f053c6 with an empty
build folder and an empty home folder, by ``make signoff THREADS=8 SIGNOFF_RECORD=1``:
the flow at eight threads, then the whole sign-off run on four cores (the default since
commit 6b06f3a), then the project's own checks. Against run R15 it adds the final ECO of
commits cd13b18 and 3b9fee1 (slew counted and repaired with the test ports free, up to
six rounds) and of commit 6f053c6 (overflow accepted in a round's global routing; see
``r17_release.rst``). Trials R18 and R20 ran beside it at four threads, so the clock
times below are longer than R15's.

Stages
------

==========  ==============  ======================================================
Stage       Time            Result (flow's figures, ss, sign-off extraction rules)
==========  ==============  ======================================================
synthesis   7 s
floorplan   2 s
placement   42 s
clock tree  44 s            clk_core insertion mean 3.653 ns, max 4.020 ns,
                            register spread 1.052 ns (ECO stage, before repair)
routing     4 min
ECO         40 min          func: 588 drivers stronger, 259 cells, 2,132 nets
                            routed again; shift: 243 cells, 872 nets
mend        38 min          before: 35 slew or load misses, setup -0.070 ns;
                            after: 3 router violations, 19 misses, setup
                            +0.010 ns, hold +0.090 ns (ff)
final ECO   26 min          6 rounds (table below); 0 router violations, 0 misses,
                            setup +0.140 ns, hold +0.090 ns; shift setup
                            +12.740 ns, hold +0.090 ns
final       1.5 min         fill, GDS
==========  ==============  ======================================================

The ECO and mend figures are those of run R15, and the final ECO's rounds are those of
trial R16 (``r15_release.rst``), figure for figure. Run R17, from the same routed layout
(same checksum), left the mend stage with other figures (five violations, 17 misses).

=====  ======================================  ==========  ======  ========  ========
Round  Repairs                                 Violations  Misses  Setup ns  Hold ns
                                               after       after   after     after
=====  ======================================  ==========  ======  ========  ========
0      mend layout                             3           19      +0.010    +0.090
1      tie split, 11 drivers, 2 cells, 57      0           30      +0.260    +0.090
       nets; 291 nets given new global
       routes (overflow 801 left to the
       router's passes, which cleared it)
2      18 drivers, 22 cells, 101 nets          12          8       +0.130    +0.090
3      4 drivers, 1 cell, 17 nets; 134 nets    0           89      +0.130    +0.090
       given new global routes
4      54 drivers, 32 cells, 275 nets          0           20      +0.140    +0.090
5      10 drivers, 6 cells, 49 nets            0           4       +0.110    +0.090
6      2 drivers, 1 cell, 7 nets               0           0       +0.140    +0.090
=====  ======================================  ==========  ======  ========  ========

Sign-off
--------

The whole sign-off run took 3,131 s on four cores and gave **SIGNOFF PASS**: 29 checks
passed and five had nothing to judge. The lines, from ``build/checks/signoff.log``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  antenna      1 of 1 items passed, 386 s
    PASS  crossings    8 of 8 items passed, 516 s
    PASS  coverage     3 of 3 items passed, 542 s
    PASS  placement    4 of 4 items passed, 656 s
    PASS  bench        18 of 18 items passed, 1276 s
    PASS  lvs          10 of 10 items passed, 1574 s
    PASS  rtl          7 of 7 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 2108 s
    PASS  gatesim      24 of 24 items passed, 2224 s
    PASS  parasitics   3 of 3 items passed, 2329 s
    PASS  electrical   19 of 19 items passed, 2329 s
    PASS  corners      12 of 12 items passed, 2330 s
    PASS  slack        42 of 42 items passed, 2330 s
    PASS  grid         7 of 7 items passed, 2346 s
    PASS  power        6 of 6 items passed, 2412 s
    PASS  mutants      2 of 2 items passed, 2694 s
    PASS  constrained  19 of 19 items passed, 2701 s
    PASS  exceptions   3 of 3 items passed, 2701 s
    PASS  clocks       16 of 16 items passed, 2701 s
    PASS  sdc          23 of 23 items passed, 2701 s
    PASS  macros       7 of 7 items passed, 2795 s
    PASS  ir           2 of 2 items passed, 2842 s
    PASS  routing      6 of 6 items passed, 3131 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edpcch_det: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from ``build/signoff/edpcch_det/report.json`` of this run:

==============================  ==========================================================
Figure                          R19
==============================  ==========================================================
setup, func                     +0.197 ns at ss, +2.751 tt, +3.821 ff
hold, func                      +0.239 ns at ss, +0.124 tt, +0.085 ff
setup, shift                    +12.726 ns at ss
hold, shift                     +0.239 ns at ss, +0.124 tt, +0.085 ff
slew at ss                      no pin over 0.75 ns (electrical, 19 of 19 items)
router violations, DRC, LVS     0, 0 (3 of 3 items), 10 of 10 items
synthesised cells               67,220 (the size check's count)
placed cells                    93,950 logic instances, 1.0725 mm2
die                             7,006.26 x 1,185.92 um, 8,308,864 um2 (goal at most
                                8,308,900)
power at ss, sustained          202.8 mW: 80.2 mW in the logic (clock 29.2, sequential
workload activity               43.8, combinational 7.2) and 122.6 mW in the ten SRAMs,
                                which is only what their typical Liberty and the
                                configuration's 8 mW a macro state
static IR drop                  0.90% (14.4 mV) from the 552 VDD and 554 VSS feed points
clock slew at the registers     139 ps (sign-off clocks check)
==============================  ==========================================================

The mutant check listed eight survivors as notes (``u_ret_fifo.rd_gray_seen[0]``, ``u_lane[0].u_estimate.u_mac.digits[1]``,
``u_lane_cg[2].enable``, ``u_rst_sync_hclk.meta``, the conditions in
``u_buf_writer.wr_macro``, ``u_smp_fifo.full``, ``u_fht_dec.rq_etfci`` and
``u_job_sched.copy_code``); its score passed its bar.

Memory: the sign-off process held 29.6 GB through most of the run, and the machine's
use peaked at 43.1 GB of 47 GB at 00:44, when a routing-check tile (10.1 GB) and the
DRC deck (2.5 GB) ran beside it (samples every 20 s). At 00:52 a 24 GB swap file was
added to the machine as a guard; the kernel's counters show that no page was ever
written to it (``pswpout 0``), so the run used RAM alone. On four cores the run fitted
where runs R12, R13 and R15 on eight or ten did not.

Own checks
----------

``make signoff`` then ran the project's own checks on the final layout with the
sign-off extraction. All passed except the clock-tree check at ss:

=====================  ======  ==========================================================
Check                  Result  Figures
=====================  ======  ==========================================================
clock trees, func ss   FAIL    clk_core 3.036 to 4.157 ns (skew 1.121 ns, insertion
                               4.157 ns); clk_cpri 1.674 to 1.689; hclk 2.998 to 3.091
clock trees, func tt   PASS    clk_core skew 0.596 ns; clk_cpri 0.010; hclk 0.051
clock trees, func ff   PASS
clock trees, shift ss  FAIL    test_clk: core tree up to 4.193 ns (skew 1.121 ns), cpri
                               3.534 ns, hclk 3.703 ns; 0.659 ns between the trees
clock trees, shift tt  PASS    0.317 ns between the trees
clock trees, shift ff  PASS    0.190 ns between the trees
hold buffers           PASS    963 cells, 6,974.2 um2, 0.65% of standard-cell area
utilisation            PASS    48.18% (49.19% with taps); 93,950 logic instances,
                               65,616 taps
floorplan and scan     PASS    10 SRAMs in one row, 218 pins, 18,505 scan flops on 10
                               chains
four-state reset       PASS    RTL and final netlist
scan shift             PASS    every chain of the final netlist
=====================  ======  ==========================================================

The clock-tree figures at ss are those of run R15 to within 2 ps, as the tree and its
routing are the same. ``make signoff`` therefore ends with an error, from the own
clock-tree check alone.

Views
-----

``make views check-views THREADS=4`` and then ``make hold-causes THREADS=4`` ran in
the same clone after ``make signoff``, on its extraction. 22 of 23 read-back checks
passed (``build/views/check_views.log``)::

    check_views: model func ss_100C_1v60: PASS, 406 port slacks compared, largest difference -48 ps at smp_data[0] max, ...
    check_views: model shift ss_100C_1v60: FAIL, 406 port slacks compared, largest difference -50 ps at smp_data[0] max, ...
    check_views: 22 passed, 1 failed

The shift model at ss gives 50.03 ps less slack than the flat timing at
``smp_data[0]`` (bound 50 ps); the cause is in doc/integration.rst (view checks). The
hold-cause check passed: 963 buffers, 0.65% of standard-cell area (table in the README
and doc/integration.rst).

What was not run: the bad-input runs of the view checks were not repeated on this
layout.

Release bars
------------

``signoff run signoff/edpcch_det.toml --release -j 4 --out build/signoff/release`` ran on
R19's build from 01:28 to 02:19, after the whole run, with R19's ``runs/signoff.csv``
as its record. It gave **SIGNOFF PASS** under the release bars, with the record check
now judged::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS edpcch_det: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the whole run (routing at 2,767 s, mutants at 3,037 s).
