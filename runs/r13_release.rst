R13: clock leaves, repair margins and the mend stage's repair
=============================================================

Run R13 rebuilt the block from the RTL in a clean clone with an empty build folder, made at
commit dbd5d92 and moved forward once, to commit 1311d84, when the mend stage changed; make
then redid only the mend and final stages (checksum stamps). The RTL, constraints,
floorplan and placement scripts are those of run R12. The sign-off run is described under
its own heading below.

What changed against R12, and why
---------------------------------

=============================  ==========================================================  =======
Change                         Reason (R12 figure)                                         Commit
=============================  ==========================================================  =======
Clock leaves keep clkinv_8,    sign-off clock-pin slew at tt: 263 ps against 150 ps at     dbd5d92
clusters stop at clkinv_4      11,074 of 18,511 pins, behind leaves that the balance had
                               shrunk to clkinv_2 and clkinv_4
Repair before detailed         147 slew misses at ss after routing, which the ECO then
routing keeps 20% slew and     mended in 1,988 rerouted nets; nets behind the test ports   dbd5d92
load margin, once more with    had no repair before the ECO
the test ports free
Mend stage extracts and        the nets that the mend stage rerouted came back on detours  dbd5d92,
repairs slew, load, setup      of 0.95 and 1.3 mm for pins 0.3 mm apart (1.928 ns edge at  1311d84
and hold once, then routes     u_bank[1].p1_rdata_q[31]/SCD), and the ECO's functional
to the end                     round had left setup at -0.720 ns
=============================  ==========================================================  =======

The repair-round procedures moved from ``flow/eco.tcl`` into ``flow/eco_round.tcl``, which
the ECO and the mend stage share; ``flow/repair_free.tcl`` holds the repair with the test
ports free, which the routing stage now uses too.

Leaf sizes on R12's layout
--------------------------

Before the change, the leaves of R12's final layout were grouped by cell, with the worst
slew at their sinks on R12's sign-off extraction (the timer's worst over the loaded corners,
which is ss):

===================  ======  ==============  ==============  ===============
Leaf cell            Leaves  Median slew ns  Worst slew ns   Worst fanout
===================  ======  ==============  ==============  ===============
clkinv_2             1,147   0.320           0.547           20
clkinv_4             292     0.233           0.399           20
clkinv_8             43      0.158           0.209           18
clkbuf_4, 8 and 16   63      0.118 to 0.131  0.144           14
===================  ======  ==============  ==============  ===============

At tt the edges are about half of the ss figures, so clkinv_8 leaves of up to 20 sinks lie
near 0.11 ns against the 150 ps limit, while clkinv_2 and clkinv_4 leaves do not.

Stages
------

Times of the clean run on 8 threads (log times):

==============================  ==========  =======================================================
Stage                           Minutes     Result
==============================  ==========  =======================================================
Synthesis, floorplan            under 1
Placement                       1.3
Clock trees                     1.2         clk_core 3.408 ns mean, 3.660 max, spread 0.696 (ss,
                                            placement estimate); shift legs within 0.041 ns
Routing                         7           setup +1.100 ns at ss; 143 slew misses in func and
                                            162 in shift (R12: 147 and 280); clk_core 3.653 mean,
                                            4.020 max, spread 1.052
ECO                             52          func round: 49 ports buffered, 588 drivers stronger,
                                            259 cells, 2,132 nets routed again, setup -0.420 ns;
                                            shift round: 141 drivers, 246 cells, 890 nets
Mend, first version (dbd5d92)   65          stopped: three routing calls to the end from the
                                            ECO's wires left 11, 6, 11 and 7 violations
Mend (1311d84)                  64          before repair: 44 slew or load misses, setup
                                            -0.090 ns on 11 endpoints; repair: 29 drivers
                                            stronger, 26 cells, 151 nets; after routing: setup
                                            0.000 ns, hold +0.090 ns (ff), 23 slew or load
                                            misses, 6 router violations
Final and stream                3
==============================  ==========  =======================================================

The six router violations left lie in one spot, the south-east corner of ``u_bank[2]``'s SRAM
(x 2,067 to 2,071 um, y 246 to 250 um), where nets from the south band turn into the channel
between banks 2 and 3 along the SRAM's edge. In R12 the same kind of knot stood at the
south-west corner of bank 7. Three probes outside make, each on a copy of a database of
these runs, bear on it:

* The first mend version on R12's ECO database (4 threads): routing to the end gave 137, 51
  and 0 violations, after which its own extraction read setup -0.370 ns and 50 slew or load
  misses (sign-off had read -0.224 ns and 45 pins on R12); one repair round (39 drivers
  stronger, 81 cells, 278 nets routed again) came back with 17, 3, 2 and 2 violations in
  its routing calls, and the probe was stopped.
* The same on R13's ECO database, with the nets that have a pin within 10 um of a violation
  losing their wires as well (6 threads): 11, 6, then 15 violations; stopped.
* R13's first mend version in make: 11, 6, 11 and 7 violations in three calls; stopped.

So the knot is not a matter of routing calls: each call reworks it for 10 to 16 minutes and
leaves it. What limits it is the crowding of nets at the channel mouths along the SRAM
edges, which the ECO adds to with every buffer it places on a long net there.

Views and hold buffers
----------------------

``make views check-views hold-causes THREADS=4`` ran in the clone on the final layout, with
the sign-off run's extraction, while the sign-off run went on (from 03:10 UTC). The 23
read-back items passed (``check_views: 23 passed, 0 failed``). The timing models agree with
the block's own port timing within 23 to 50 ps (largest at ``smp_data[7]``, shift at ss), and
each of the six models was written in a session with only its corner loaded.

Hold buffers by cause (``make hold-causes``):

::

  cause                                worst hold in        buffers     area um2 % of cells
  ports                                shift_ff_n40C_1v95       498       4714.5      0.440
  scan                                 func_ff_n40C_1v95        207        879.6      0.082
  other u_lane                         func_ff_n40C_1v95         74        284.0      0.027
  total                                                         960       6951.7      0.649
  hold_causes: hold buffers 0.65% of 1071392.6 um2 of standard cells, limit 8.0%

R12 had 852 cells (0.62%).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FULL_CORES=8 SIGNOFF_RECORD=1`` ran in the clone at commit
1311d84 with an empty HOME, from 02:57 UTC; make redid no flow stage. After 3,162 s the
machine's memory limit stopped the sign-off command itself (the kernel log names it, at
31.1 GB resident on the 47 GB machine; R12's run was stopped at 31.5 GB with 12 parallel
jobs). The views and three clock-tree checks had run beside it between 03:10 and 03:37 UTC.
The run gave no verdict line, wrote no report and did not renew ``runs/signoff.csv``, which
still holds R11's figures. The checks that had reported:

::

  PASS  lock, design, size, bench (18), coverage, structure, equiv, antenna, grid, macros,
        gatesim (24 of 24), placement, parasitics, corners, power, crossings, mutants, ir,
        exceptions, constrained, sdc
  OPEN  electrical   17 of 19 items passed, 1960 s
  FAIL  slack        42 of 43 items passed, 1970 s
  FAIL  clocks       16 of 17 items passed, 3162 s

The electrical check is open on the row in signoff/pending:

::

  fail slew/func/ss_100C_1v60: 24 pins over; worst remap156676/C 1.127 ns (at most 0.75), load_slew146180/X 1.123 ns (at most 0.75)
  fail slew/shift/ss_100C_1v60: 24 pins over; worst remap156676/C 1.127 ns (at most 0.75), load_slew146180/X 1.123 ns (at most 0.75)

The slack and clocks checks failed on their pending rows alone, which R12 had left and which
no longer had anything under them:

::

  fail pending/*: nothing fails under the pending row edpcch_det:slack: remove the row
  fail pending/*: nothing fails under the pending row edpcch_det:clocks: remove the row

Both rows are removed. From the timing reports of the run, the worst slacks are:

=====  =============  ==========  ==========
Mode   Corner         Setup ns    Hold ns
=====  =============  ==========  ==========
func   ss_100C_1v60   +0.133      +0.239
func   tt_025C_1v80   +2.761      +0.124
func   ff_n40C_1v95   +3.821      +0.085
shift  ss_100C_1v60   +12.729     +0.239
shift  tt_025C_1v80   +15.464     +0.124
shift  ff_n40C_1v95   +16.515     +0.085
=====  =============  ==========  ==========

The power check passed. Its per-instance table (``power/instances.tsv``, activity from the
``workload`` run at 13.02 ns) sums to 122.8 mW at ss (the corner the check reads): 91.2 mW internal, 30.8 mW
switching and 0.8 mW leakage, of which the ten SRAMs give 42.6 mW as their Liberty states.
The figure is the sum of that table, read here, not a figure the run reported.

The rtl, lvs, routing and drc checks were then run alone on the same layout at four
parallel jobs (``signoff run signoff/edpcch_det.toml -j 4 --only rtl,lvs,routing,drc --out
build/signoff/partial``, from 03:59 UTC, with nothing else running):

::

  FAIL  routing      4 of 9 items passed, 1808 s
          fail shorts: 5 shorts: _032900_ to net145971 on met1 at 2071.380 247.350 um, net146985 to net170673 on met2 at 2071.150 248.030 um, net151155 to net152326 on met3 at 2071.695 246.340 um, net152464 to net167630 on met3 at 2069.310 248.800 um, net146833 to net171352 on met4 at 2069.320 252.490 um
  PASS  rtl          7 of 7 items passed, 2747 s
  FAIL  lvs          9 of 10 items passed, 3217 s
          fail shorts: 5 shorts: net170673 [ANTENNA_460/DIODE (2091.62, 292.40)] with net146985 [_092812_/D (2090.47, 365.84)], ...

The shorts are the knot at the south-east corner of ``u_bank[2]``'s SRAM described above;
the routing check's rule items (11 on met1 to met4) lie in the same spot. Both rows are in
signoff/pending. The drc check had run the deck's rules to line 605 of 912 after 55 minutes, and
the run was stopped at 05:17 UTC so that the session could end between runs.

The drc check was run again alone on the same layout in the next session, at three parallel
jobs beside other runs (``signoff run signoff/edpcch_det.toml --only drc -j 3 --out
build/signoff/drc14``, 05:55 to 07:20 UTC):

::

  PASS  drc          3 of 3 items passed, 5025 s
          note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
          note: density was not checked

So R13's layout has no DRC violation outside the SRAMs; density was not checked by the deck.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout:

::

  own-checks: clock trees, func at ss       CLOCK TREE FAIL
  own-checks: clock trees, func at tt       CLOCK TREE PASS (skew 0.592 ns)
  own-checks: clock trees, func at ff       CLOCK TREE PASS
  own-checks: clock trees, shift at ss      CLOCK TREE FAIL
  own-checks: clock trees, shift at tt      CLOCK TREE PASS (trees 0.312 ns apart)
  own-checks: clock trees, shift at ff      CLOCK TREE PASS
  own-checks: hold buffers                  HOLD BUFFERS PASS (0.65%)
  own-checks: utilisation                   UTILISATION PASS (48.17%)
  own-checks: floorplan and scan            CHECK PASS (18,505 flops on 10 chains)
  own-checks: four-state reset, RTL         FOUR STATE PASS
  own-checks: four-state reset, final       FOUR STATE PASS
  own-checks: scan shift, final netlist     SCAN SHIFT PASS

Clock trees on the sign-off extraction at ss:

=========================  ===========  ===========  ===========  ===========
Tree at ss                 Insertion    Skew         R12          Target
=========================  ===========  ===========  ===========  ===========
clk_core, func             4.149 ns     1.116 ns     4.236/1.197  3.5 / 0.6
clk_cpri, func             1.668 ns     0.016 ns     1.691/0.014  3.5 / 0.6
hclk, func                 3.092 ns     0.094 ns     3.146/0.107  3.5 / 0.6
test_clk, shift, all       4.189 ns     1.116 ns     4.275/1.197  3.5 / 0.6
=========================  ===========  ===========  ===========  ===========

The three shift insertions lie 0.652 ns apart at ss (core 4.189, cpri 3.537, hclk 3.704 ns;
R12 0.730). Keeping the leaves at clkinv_8 took the skew at tt from 0.636 to 0.592 ns, and
the tt checks now pass in both modes.

What went unchecked
-------------------

* DRC of R13's layout: the deck was stopped before its end in this session and ran to the
  end alone in the next (PASS, see above). R12's layout has no DRC verdict. The own npc.2
  abutment check passes on R13's final DEF (``npc: 0 listed abutments``, ``CHECK PASS``, run
  at 05:20 UTC).

* The whole sign-off run gave no verdict, for the second run in a row. What limits it is the
  sign-off command's own memory on this machine (31 GB), not the parallel jobs.
* The 24 slew pins were known from the mend stage's extraction (23 misses) before the
  sign-off run; a second repair round would have taken another hour of routing and a new
  sign-off run, which did not fit the session.
* The correlation table of flow against sign-off was made on R11's layout only. On R13's,
  the mend stage read setup 0.000 ns where sign-off read +0.133 ns, and 23 slew misses where
  sign-off read 24.
* The runs for DR-2 and SR-4 run outside the sign-off bench and outside CI, as in R12.
* Eight mutants survive, the kinds that ``r7_mutants.rst`` explains.
