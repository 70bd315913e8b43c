====
Runs
====

Each row is one run that reached the stage named. Timing is at ss (1.60 V, 100 C) with 5% on-chip
variation and the specification's uncertainty; before the clock tree the clocks are ideal. Hold is
the worst hold slack over ss, tt and ff. Area is standard-cell area without taps. A dash means the
stage does not give the figure. The records below the table say what each run decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
   * - R1 trial synthesis
     - 8d8f2d5
     - 3, 4, 5, 6
     - synthesis
     - met (estimate)
     - 0
     - \-
     - \-
     - \-
     - 68,154 / 85,017 / 102,649 / 117,471
     - \-
   * - R2 first placement
     - 50dd59e
     - 4
     - detailed placement
     - -3.63
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R3 placement
     - 50dd59e
     - 4
     - detailed placement
     - +1.02
     - 0
     - -0.76 (ff)
     - \-
     - \-
     - 116,592 placed
     - 0.913 (synthesis)
   * - R4 model level study
     - not recorded
     - 3
     - reference model only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R5 bench time
     - 246923c
     - 3
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R6 first route
     - 1cab285
     - 3
     - GDS, sign-off timing
     - +0.56 (sign-off)
     - 0
     - +0.067
     - 0
     - 0
     - not counted
     - not counted
   * - R7 mutants
     - 2e74913
     - 3
     - sign-off function checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R8 CI
     - 892be0d
     - 3
     - global placement, early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R9 release
     - 2e74913
     - 3
     - GDS, sign-off stopped
     - not reached
     - \-
     - not reached
     - 0
     - not reached
     - \-
     - \-
   * - R10 ECO check
     - 2f7b47d
     - 3
     - GDS, sign-off timing
     - +1.21 (sign-off)
     - 0
     - +0.095
     - 0
     - 5 shorts, 245 wiring faults after the ECO
     - 93,490 logic
     - 1.062
   * - R11 release
     - f72cc34
     - 3
     - GDS, whole sign-off
     - +1.217 (sign-off)
     - 0
     - +0.097 (ff)
     - 0
     - 0 (router), 2 npc.2 (deck)
     - 93,679 logic
     - 1.063
   * - R12 release
     - ad3cd9f (flow), 47cf486 (sign-off)
     - 3
     - GDS, whole sign-off
     - -0.224 (sign-off)
     - -0.224
     - +0.081 (sign-off, shift at ff)
     - 0
     - 0 (router, after the mend stage), not judged (deck)
     - 94,448 logic
     - 1.062
   * - R13 release
     - 1311d84
     - 3
     - GDS, whole sign-off (stopped), rest alone
     - +0.133 (sign-off)
     - 0
     - +0.085 (sign-off, shift at ff)
     - 0
     - 5 shorts (sign-off routing and LVS), not judged (deck)
     - 93,856 logic
     - 1.071
   * - R14 release (interrupted)
     - e620b21 (final ECO), 17f2960 (earlier stages)
     - 3
     - final ECO round 2, machine shut down
     - +0.100 (flow, round 1)
     - \-
     - +0.090 (flow)
     - 0
     - 11 (router, round 1)
     - not counted
     - not counted
   * - R15 release
     - e620b21
     - 3
     - GDS, whole sign-off (stopped), rest alone
     - +0.328 (sign-off)
     - 0
     - +0.085 (sign-off, ff)
     - 0
     - 0 (sign-off routing, LVS and DRC)
     - 93,889 logic
     - 1.072
   * - R16 final ECO trial
     - 3b9fee1 (final ECO), e620b21 (earlier stages, from R15)
     - 3
     - GDS, part of sign-off
     - +0.140 (flow)
     - 0
     - +0.090 (flow)
     - 0
     - 0 (sign-off routing, LVS and DRC)
     - not counted
     - not counted
   * - R17 release (stopped)
     - 6b06f3a
     - 3
     - final ECO, round 1 (global-route error)
     - +0.030 (flow, mend)
     - 0
     - +0.090 (flow)
     - 710 (final ECO round 1)
     - 5 (router, mend)
     - not counted
     - not counted
   * - R18 final ECO trial
     - 6f053c6 (final ECO), 6b06f3a (earlier stages, from R17)
     - 3
     - GDS, part of sign-off
     - +0.034 (sign-off)
     - 0
     - +0.085 (sign-off, ff)
     - left to the router in round 1
     - 0 (router); electrical failed, 3 pins
     - not counted
     - not counted
   * - R19 release
     - 6f053c6
     - 3
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.197 (sign-off)
     - 0
     - +0.085 (sign-off, ff)
     - 0
     - 0 (sign-off routing, LVS and DRC)
     - 93,950 logic
     - 1.073
   * - R20 final ECO trial, ten rounds
     - 6f053c6 with a local round limit of 10, on R17's mend layout
     - 3
     - GDS
     - +0.010 (flow)
     - 0
     - +0.090 (flow)
     - \-
     - 0 (router); 1 slew miss (flow)
     - not counted
     - not counted
   * - R21a clock-tree trial, smaller groups
     - 655d509 with ``r21a_groups.patch``, on R19's placement
     - 3
     - routing
     - -0.040 (flow)
     - -0.040
     - +0.010 (flow, shift ff)
     - \-
     - not counted
     - not counted
     - not counted
   * - R21b clock-tree trial, spaced tree nets
     - 655d509 with ``r21b_spacing.patch``, on R19's placement
     - 3
     - routing
     - +0.980 (flow)
     - 0
     - +0.070 (flow, ff)
     - \-
     - not counted
     - not counted
     - not counted
   * - R22 rerun after the hooks
     - e68550f
     - 3
     - GDS, whole sign-off: SIGNOFF PASS (layout identical to R19's)
     - +0.197 (sign-off)
     - 0
     - +0.085 (sign-off, ff)
     - 0
     - 0 (sign-off routing, LVS and DRC)
     - 93,950 logic
     - 1.073
   * - R23a scheduler repair, first try
     - 14256ca
     - 3
     - mend (stopped): the ECO's shift round and the mend stage did not route
     - +0.420 (flow, routing)
     - 0
     - +0.090 (flow, routing, ff)
     - 8 (routing)
     - 12,900 (mend)
     - 69,747 synthesised
     - not counted
   * - R23 scheduler repair
     - 64c7d37 (flow of e5f3d81, antenna stage)
     - 3
     - GDS, whole sign-off: SIGNOFF PASS; own clock-tree check fails at ss; views
       and their 23 checks pass
     - +0.925 (sign-off)
     - 0
     - +0.073 (sign-off, ff)
     - 0
     - 0 (sign-off routing, LVS and DRC)
     - 96,409 logic
     - 1.103

Records
=======

* ``r1_sizing.rst``: cell counts by lane count and the choice of LANES = 3.
* ``r2_first_placement.rst``: the first full placement, its long adder path and the fix.
* ``r4_numerics.rst``: the reference model's level study that revised the soft-value scaling.
* ``r5_bench_time.rst``: the bench's run time and the SRAM simulation model.
* ``r6_route.rst``: clock trees, routing, the ECO and the first sign-off timing.
* ``r7_mutants.rst``: mutant results and the DTX-edge thresholds that raised them.
* ``r8_ci.rst``: CI on a clean checkout.
* ``r9_random_start.rst``: the gate-level miss from random flop states and its bench cause.
* ``r10_eco.rst``: routing faults and slew misses left by the ECO, and their fixes.
* ``r11_release.rst``: the whole sign-off run on a clean clone of the release commit.
* ``r12_index_review.rst``: every signal-indexed access of the RTL, its range and guard, and
  the four faults fixed after freeze.
* ``r12_npc.rst``: the master pairs whose abutment breaks npc.2, and the padding.
* ``r12_correlation.rst``: the flow's extraction against sign-off's, before and after.
* ``r12_size.rst``: the placed instances by stage and cause, and the placement change.
* ``r12_release.rst``: the closure pass, its clock-tree attempts, the ECO and mend stages,
  and the whole sign-off run of the release.
* ``r13_release.rst``: strong clock leaves, repair margins before routing, the mend stage's
  repair, and the sign-off run of the release.
* ``r14_release.rst``: the final ECO stage, its probes on R13's layout, and the release run
  that the machine's shutdown cut off.
* ``r15_release.rst``: the release run from a clean clone, its sign-off in two parts, the
  one slew miss on a constant net, and the final ECO trial (R16) that followed.
* ``r17_release.rst``: the release run stopped by a global-route error in the final ECO,
  the fix, and the final ECO trials R18 and R20 on its layout, whose detours at SRAM bank
  2 kept a few slew misses.
* ``r19_release.rst``: the release run from a clean clone that gave SIGNOFF PASS, its
  own checks, and the release bars.
* ``r21_clock_trials.rst``: where R19's clk_core tree spends its time at ss, and the two
  tree trials R21a and R21b at the routing stage.
* ``r22_rerun.rst``: the clean rerun of the flow after the layout hooks, which repeated
  R19's layout and gave SIGNOFF PASS.
* ``r23_scheduler.rst``: the layout of the scheduler repair, the first try that did not
  route at the south corners of bank 6, the corner blockages, and the sign-off run.
