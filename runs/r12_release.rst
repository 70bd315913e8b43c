R12: closure pass on the frozen design
======================================

Run R12 rebuilt the block from the RTL after the changes that sign-off and the review asked for
after run R11, and ran the whole sign-off on a clean clone from an empty build folder. The
clone was made at commit a8bdc30 and moved forward with each flow change; the flow that made
the final layout is that of commit ad3cd9f, and ``make final`` redid only the stages whose
inputs changed (checksum stamps). The sign-off run is described under its own heading below.

Changes after the RTL freeze
----------------------------

Every RTL change below was made after the freeze, for the reason given, and each needed the
new layout of this run.

=====================  ==============================================================  ===============
Change                 Reason                                                          Commit
=====================  ==============================================================  ===============
Decoder soft-bit       sign-off rtl check of run R11: 64 registers                     8a57eb7
store, beats 0 to 2    ``u_fht_dec.soft_bit[0..7]`` differed (LF-15)
AHB-Lite response      review of the bridge against AHB-Lite (LF-2): HREADYOUT high    8a57eb7
in reset               in reset, ERROR only as the answer to a transfer
Four index faults      index review of every signal-indexed access (LF-16,             8a57eb7
and ten range checks   ``runs/r12_index_review.rst``)
Checks as immediate    the concurrent form failed the unit benches' lint and           8770269
assertions             elaboration; the netlist is byte for byte the same
=====================  ==============================================================  ===============

The simulator's and the linter's width and range warnings were turned on for the whole RTL
(Verilator ``-Wall`` and the simulator's ``-W all``): neither reports a width or range
warning. Synthesis reports reads that can pass the end of an array by the index width
(``SV-276``, 20 places, and ``SV-254`` at the decoder's store, now guarded); the index review
classes each of them, with bounded proofs and a bench run with out-of-range monitors, and
found the four real faults fixed above. The bench, unit benches, coverage, mutants and
equivalence ran again on the changed RTL (``make ci`` on commit fd07d1b: PASS, mutants
1,479 s; equivalence of the placed netlist PASS).

Outline
-------

The floorplan now writes the outline frozen at RTL freeze (die 7,006.26 x 1,185.92 um, core
6,985.10 x 1,164.16 um) instead of deriving it from the netlist; the R12 netlist fills 44.1%
of it at the floorplan. The locked limits hold it as the goal ``die_area_um2`` at most
8,308,900 um2.

Clock trees
-----------

The clk_core tree was rebuilt three times in this run, each judged after routing with the
flow's extraction, which now uses the sign-off rules (``runs/r12_correlation.rst``):

==========================================================  ==========  ======  =========
Tree                                                        Insertion   Spread  Source
==========================================================  ==========  ======  =========
R11 spine (sign-off extraction)                             3.782       0.884   R11
Columns, sizing on the placement estimate                   4.256       1.069   R12a route
Nodes halfway, gate node per channel, sizing on global      4.112       1.152   R12 route
routes, leaves sized too (the released layout)
The same without sizing the leaves                          4.069       1.109   R12c route
==========================================================  ==========  ======  =========

At the tree stage each version met its aim on its own estimate (3.66 to 3.85 ns and 0.49 to
0.71 ns), and each lost it in routing: single nets of the tree route up to 0.35 ns slower or
faster than both the placement and the global-route estimates (the west root and the gate
nodes slower, the east side faster), and the balance by cell size, which slows early legs with
small cells, is the most sensitive to that. The depth of the tree (a mux and eight stages
over a 7 mm strip) sets the insertion near 3.6 ns before any imbalance. What limits the class
is the method: balance on estimates that routing does not keep. The next step is a tree whose
legs are alike by construction (matched wire and like cells at each level, halves alike about
the mux) and a balance judged on routed wires; the clock-tree change review (TR-1 to TR-8 in
the design review) lists the cases.

The shift legs now use 0.36 ns delay cells and the core mux keeps the bare test_clk pin, so
at the tree stage the three shift trees lay within 0.054 ns of each other (3.35 to 3.44 ns
mean).

ECO
---

The ECO keeps the tree as built (no cluster balancing, node twins or leg changes). On the
sign-off extraction rules the routed layout read 147 slew misses in func and 280 in shift, so
the ECO made 618 drivers stronger and routed 1,988 nets again in its functional round and 854
in its shift round. Its time-limited routing calls left 11 and then 137 router violations,
and its first extraction refused the faulty layout (RCX-0577), which stopped the first ECO run;
the ECO now extracts with faults allowed between rounds, and a mend stage (``flow/mend.tcl``)
routes the leftover violations to the end (137, then 51 after its first call).

After the mend stage the layout had no router violation, no antenna and no wiring fault,
and the own npc.2 abutment check (``scripts/check_npc_abutment.tcl``) found none of the
listed pairs in the final DEF.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FULL_CORES=12 SIGNOFF_RECORD=1`` ran in the clone at commit
47cf486 with an empty HOME (from 20:39 UTC); make redid no flow stage. After 2,890 s the
machine's memory limit stopped the sign-off command itself (the kernel log names it, at 31 GB
resident, with the DRC deck, LVS and the rtl check running beside it at 12 parallel jobs;
run R11 used 8). The run therefore gave no verdict line, wrote no report and did not renew
``runs/signoff.csv``, which still holds R11's figures. The checks that had reported:

::

  PASS  lock, design, size, bench (18), coverage, structure, equiv, grid, antenna,
        crossings, placement, gatesim (24 of 24), mutants, power, macros, parasitics,
        corners, exceptions, constrained, sdc, ir
  FAIL  electrical   13 of 19 items passed, 2100 s
  FAIL  slack        41 of 42 items passed, 2106 s
  FAIL  clocks       14 of 16 items passed, 2783 s

rtl, lvs, routing and drc had not reported. The rtl, lvs and routing checks were then run alone on the same layout, at four parallel jobs (``signoff run signoff/edpcch_det.toml -j 4 --only rtl,lvs,routing --out build/signoff/partial``, from 22:19 UTC): rtl PASS; lvs PASS; routing PASS.

::

  PASS  rtl          7 of 7 items passed, 2510 s

::

  PASS  lvs          10 of 10 items passed, 3102 s

::

  PASS  routing      6 of 6 items passed, 1529 s

Three checks failed on figures of the layout, each now in signoff/pending:

::

  fail slew/func/ss_100C_1v60: 45 pins over; worst u_bank[1].p1_rdata_q[31]$_DFFE_PP_/SCD 1.928 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew139596/X 253 fF (at most 198.7)
  fail setup/func/ss_100C_1v60: -0.22353 ns (at least 0), u_combiner.a_row[2]$_DFF_P_/Q to u_combiner.b_acc[6]$_DFFE_PP_/D; 1 of 37534 endpoints miss
  fail slew/func/tt_025C_1v80: 263.04 ps (at most 150), u_combiner.b_row[5]$_DFF_P_/CLK; 11074 of 18511 pins over

The clock-pin slew at tt is new against R11: the balance made leaves as small as
``clkinv_2``, whose edges at tt exceed the 150 ps clock-slew limit; R11's clkbuf_16 leaves
passed it. The setup miss is on the combiner's row read, which the LF-16 range guard
lengthened, and the ECO's last setup repair saw it on wires that the mend stage rerouted.
The slew misses lie on slew-repair and placement-buffer nets of the same kind, none on a
clock tree. None of the three was mended: an ECO round and a new sign-off run would not
have finished inside the session.

Clock trees on the sign-off extraction (``scripts/clock_tree_check.tcl``):

=========================  ===========  ===========  ===========
Tree at ss                 Insertion    Skew         Target
=========================  ===========  ===========  ===========
clk_core, func             4.236 ns     1.197 ns     3.5 / 0.6
clk_cpri, func             1.691 ns     0.014 ns     3.5 / 0.6
hclk, func                 3.146 ns     0.107 ns     3.5 / 0.6
test_clk, shift, all       4.275 ns     1.197 ns     3.5 / 0.6
=========================  ===========  ===========  ===========

The three shift insertions lie 0.730 ns apart (core 4.275, cpri 3.545, hclk 3.752 ns).

Hold buffers (``make hold-causes``): 852 cells, 6,537.5 um2, 0.62% of the 1,062,496.5 um2 of
standard-cell area (R11: 1,359 cells, 0.83%). The views of the layout were built and read
back by ``make views check-views`` (23 items passed); the figures are in the integration
notes.

Own checks. ``make signoff`` then ran the project's own checks on the same layout:

::

  own-checks: clock trees, func at ss       CLOCK TREE FAIL
  own-checks: clock trees, func at tt       CLOCK TREE FAIL (skew 0.636 ns)
  own-checks: clock trees, func at ff       CLOCK TREE PASS
  own-checks: clock trees, shift at ss      CLOCK TREE FAIL
  own-checks: clock trees, shift at tt      CLOCK TREE FAIL
  own-checks: clock trees, shift at ff      CLOCK TREE PASS
  own-checks: hold buffers                  HOLD BUFFERS PASS (0.62%)
  own-checks: utilisation                   UTILISATION PASS (48.06%)
  own-checks: floorplan and scan            CHECK PASS (18,505 flops on 10 chains)
  own-checks: four-state reset, RTL         FOUR STATE PASS
  own-checks: four-state reset, final       FOUR STATE PASS
  own-checks: scan shift, final netlist     SCAN SHIFT PASS

What went unchecked
-------------------

* DRC of the released layout: the whole run was stopped before the deck finished, and it
  was not run again inside the session. The own npc.2 abutment check passes, which covers
  the one rule that failed in R11 and nothing else.
* The power figure of the sustained workload: the power check passed, but the run wrote no
  report, so its figure was not read.
* The correlation table of flow against sign-off was made on R11's layout only.
* The runs for DR-2 and SR-4 (``frames4_long``, ``aligned``) run outside the sign-off bench,
  whose twelve runs the locked configuration holds, and outside CI.
* Eight mutants survive, the same kinds that ``r7_mutants.rst`` explains; no new test was
  written for them in this run.
