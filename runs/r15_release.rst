R15: release run from a clean clone, and the last slew miss
============================================================

Run R15 built the block from the RTL in a clean clone of commit e620b21 with an empty
build folder and an empty home folder, by ``make signoff THREADS=8 SIGNOFF_FULL_CORES=8
SIGNOFF_RECORD=1``. It is the release run that run R14 could not finish: the scripts are
those of R14 (the final ECO stage with the tie-net split). The clock times below are the
machine's for this run.

Stages
------

==========  ==============  ======================================================
Stage       Time            Result (flow's figures, ss, sign-off extraction rules)
==========  ==============  ======================================================
synthesis   7 s
floorplan   2 s
placement   34 s
clock tree  35 s
routing     3 min
ECO         38 min          func: 588 drivers stronger, 259 cells, 2,132 nets
                            routed again; shift: 140 drivers, 243 cells, 872 nets
mend        40 min          before: 35 slew or load misses, setup -0.070 ns; after:
                            3 router violations, 19 misses, setup +0.010 ns, hold
                            +0.090 ns (ff)
final ECO   14 min          3 rounds (table below); 0 router violations, 0 misses,
                            setup +0.250 ns, hold +0.090 ns; shift setup +12.750 ns,
                            hold +0.090 ns
final       2 min           fill, GDS
==========  ==============  ======================================================

========================================  ==========  ======  ========  ========
Final ECO round                           Violations  Misses  Setup ns  Hold ns
                                          after       after   after     after
========================================  ==========  ======  ========  ========
Before (mend layout)                      3           19      +0.010    +0.090
1: tie split (4 tie cells added, 7 cells  0           30      +0.250    +0.090
removed), drivers, 291 nets new routes
2: drivers, 2 cells, 89 nets              0           20      +0.250    +0.090
3: drivers, 2 cells, 27 nets, 9 antennas  0           0       +0.250    +0.090
mended with diodes
========================================  ==========  ======  ========  ========

The final layout holds 93,889 logic instances (1.072 mm2 of standard cells), 10 SRAMs
and 65,616 taps; utilisation 48.17%.

Sign-off
--------

The whole run was stopped by the machine: after 1,761 s the kernel's out-of-memory
handler killed the sign-off process (29.8 GB resident on the 47 GB machine, which ran
nothing else), when 24 checks had reported and routing, lvs and drc had not. It gave no
verdict line, and ``--record`` wrote nothing. The 24 lines, from build/checks/signoff.log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        18 of 18 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  crossings    8 of 8 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 208 s
    PASS  grid         7 of 7 items passed, 558 s
    PASS  placement    4 of 4 items passed, 572 s
    PASS  parasitics   3 of 3 items passed, 852 s
    FAIL  electrical   17 of 19 items passed, 854 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew172180/A 0.7912 ns (at most 0.75), ANTENNA_310/DIODE 0.7911 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 2 pins over; worst load_slew172180/A 0.7912 ns (at most 0.75), ANTENNA_310/DIODE 0.7911 ns (at most 0.75)
    PASS  corners      12 of 12 items passed, 866 s
    PASS  slack        42 of 42 items passed, 869 s
    PASS  macros       7 of 7 items passed, 1252 s
    PASS  gatesim      24 of 24 items passed, 1274 s
    PASS  power        6 of 6 items passed, 1346 s
    PASS  mutants      2 of 2 items passed, 1571 s
    PASS  rtl          7 of 7 items passed, 1677 s
    PASS  exceptions   3 of 3 items passed, 1760 s
    PASS  constrained  19 of 19 items passed, 1760 s
    PASS  clocks       16 of 16 items passed, 1761 s
    PASS  sdc          23 of 23 items passed, 1761 s

The three checks left were then run alone on the same layout, ``signoff run
signoff/edpcch_det.toml --only routing,lvs,drc -j 4 --out build/signoff/r15_rest``::

    PASS  routing      6 of 6 items passed, 706 s
    PASS  lvs          10 of 10 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 2312 s
            note: density was not checked
    SIGNOFF PARTIAL edpcch_det (not signed off): 3 passed; not run: ...

So on this layout every sign-off check passed, in two runs, except electrical, which
failed on one net; no single run gave ``SIGNOFF PASS``. The block is not signed off.

Worst slacks in sign-off's timing reports (build/signoff/edpcch_det/timing):

=====  ===========  ===========  ===========  ===========  ===========  ===========
Mode   Setup ss     Setup tt     Setup ff     Hold ss      Hold tt      Hold ff
=====  ===========  ===========  ===========  ===========  ===========  ===========
func   +0.328       +2.777       +3.811       +0.239       +0.124       +0.085
shift  +12.728      +15.480      +16.505      +0.239       +0.124       +0.085
=====  ===========  ===========  ===========  ===========  ===========  ===========

The electrical miss
-------------------

The net ``net171447`` runs from ``load_slew174020`` (buf_6, x = 2,645 um) to
``load_slew172180`` (buf_4) and a diode at x = 2,054 um, 0.231 pF of wire: the final
ECO's first round gave it a new global route round the knot that the mend stage left at
x = 2,068 um, and its wire goes south to y = 118 um and back. Its logic is
``and2(scan_en, ...)`` and an inverter, so case analysis holds it constant in both modes.
The flow's timer then reads no edge on it and the stage counted no miss; sign-off's slew
check reads the edge. With the test ports free, the flow's own extraction of the final
layout reads 0.794 ns there and sign-off's 0.792 ns, so the extraction agrees and only the
counting missed it. This is the class of run R13's tie net (a constant net), which the
tie split fixed for tie cells only.

Fix (commit cd13b18): the final ECO counts slew and load misses, and finds slow drivers,
with test_mode, scan_en and scan_in free, and adds the free repair that the ECO and mend
stages already ran.

A trial of that commit on a copy of this run's build folder (synthesis to mend reused,
their checksums unchanged) ran three rounds and ended with 89 misses in the free count (87
with case analysis): its second round's diodes left 12 router violations, and the third
and last round gave 134 nets new routes round them, which made long wires with no round
left to mend them. Commit 3b9fee1 allows up to six rounds; this trial, run R16, repeated the
first trial's three rounds to the same figures and went on:

=====  ======================================  ==========  ======  ========  ========
Round  Repairs                                 Violations  Misses  Setup ns  Hold ns
=====  ======================================  ==========  ======  ========  ========
\-     before (R15's mend layout)              3           19      +0.010    +0.090
1      tie split, 11 drivers, 2 cells, 57      0           30      +0.260    +0.090
       nets, 291 nets new routes
2      18 drivers, 22 cells, 101 nets, 17      12          8       +0.130    +0.090
       antennas mended with diodes
3      4 drivers, 1 cell, 17 nets, 134 nets    0           89      +0.130    +0.090
       new routes round the 12 violations
4      32 cells, 275 nets                      0           20      +0.140    +0.090
5      6 cells, 49 nets                        0           4       +0.110    +0.090
6      1 cell, 7 nets                          0           0       +0.140    +0.090
=====  ======================================  ==========  ======  ========  ========

Misses are counted with the test ports free; shift after round 6: setup +12.740 ns, hold
+0.090 ns. The stage took 29 minutes. Sign-off's checks on R16's layout, ``signoff run
signoff/edpcch_det.toml --only parasitics,electrical,slack,antenna,routing,lvs,drc -j 6
--out build/signoff/dev16_part``::

    PASS  antenna      1 of 1 items passed, 229 s
    PASS  parasitics   3 of 3 items passed, 512 s
    PASS  electrical   19 of 19 items passed, 516 s
    PASS  slack        42 of 42 items passed, 518 s
    PASS  routing      6 of 6 items passed, 1040 s
    PASS  lvs          10 of 10 items passed, 1437 s
    PASS  drc          3 of 3 items passed, 2366 s
    SIGNOFF PARTIAL edpcch_det (not signed off): 7 passed; not run: ...

Worst slacks in that run's timing reports: func setup +0.197 ns at ss, hold +0.085 ns at
ff in both modes; shift setup +12.727 ns at ss. R16 is a trial on a reused build folder,
not a release run: the other checks did not run on its layout, and the ECO and final ECO
stages' routing calls stop at wall-clock limits, so a clean run of the same commit need not
repeat its rounds.


Own checks
----------

=====================  ======  ==========================================================
Check                  Result  Figures
=====================  ======  ==========================================================
clock trees func ss    FAIL    clk_core 3.036 to 4.158 ns: insertion 4.158, skew 1.123;
                               clk_cpri 1.684 / 0.016; hclk 3.091 / 0.094
clock trees func tt    PASS    clk_core skew 0.597 ns
clock trees func ff    PASS    clk_core skew 0.364 ns
clock trees shift ss   FAIL    test_clk insertions core 4.195, cpri 3.534, hclk 3.703 ns,
                               0.660 ns apart; core skew 1.123 ns
clock trees shift tt   PASS    spread 0.318 ns
clock trees shift ff   PASS    spread 0.190 ns
hold buffers           PASS    963 cells, 6,974 um2, 0.65% of standard-cell area
utilisation            PASS    48.17%
floorplan and scan     PASS    10 SRAMs, 218 pins, 18,505 scan flops on 10 chains
four-state reset       PASS    RTL and final netlist
scan shift             PASS    10 chains, 0 mismatches
=====================  ======  ==========================================================

What went unchecked
-------------------

* No single sign-off run covered the whole layout: routing, lvs and drc ran in a second
  run on the same files.
* runs/signoff.csv was not renewed, since the killed run recorded nothing.
* The hand-off views were rebuilt on this layout by ``make views check-views
  hold-causes``: 21 of 23 read-back checks passed; the ss Liberty models of both modes
  differ from the block's timing by 57 and 59 ps at ``smp_data[12]`` (bound 50 ps). The
  insertion, reference-pin, power and IR-drop figures of the integration notes were not
  refreshed from this run.
* ``make ci`` did not run on commit e620b21 itself; ``.ci/run`` passed on a clean checkout
  of commit d3fd770, which holds the flow changes and this record.
* The own checks did not run on R16's layout; its clock trees are R15's, since the final
  ECO keeps the tree as built.
