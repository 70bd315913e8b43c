R23: layout of the scheduler repair
===================================

Commit 14256ca changed ``job_sched`` so that commits are applied and start subframes
chosen at the events that the interface specification names, and so that a flush takes
the ready events of every chip accepted before it. Synthesis of that RTL gave 69,747
cells with 19,078 registers, against 67,220 cells in release run R19. The layout was made
in a clean clone with an empty build folder, in two tries. Each stage's figures below
are the flow's own.

First try (R23a)
----------------

The first try, ``make final THREADS=8`` on commit 14256ca from 00:59 UTC, placed at 49.2%
with setup +0.95 ns at ss. Global routing after the clock trees ended with 8 tracks of
overflow, all of them at the south-east corner of bank 6 (``route_congestion.rpt``)::

    violation type: Horizontal congestion
        comment: capacity:32 usage:33 congestion:1
        bbox = (4685.1000, 241.5000) - (4692.0000, 248.4000) on Layer -

Detailed routing still closed there, but took 1,374 s, where the whole routing stage of
R22 took about 3 minutes, and setup at ss was +0.42 ns after routing. The ECO's func round added 340 cells and routed
clean. Its shift round added 245 hold buffers and routed again within its time limits,
and the router's violations rose from call to call::

    eco_shift: 811 violations left, routing call 2 after removing the wires of 603 nets
    eco_shift: 1484 violations left, routing call 3 after removing the wires of 1422 nets
    eco_shift drc: 2848 violations, wiring faults: 0

The mend stage, which routes to the end, left 1,482 violations after its first call and
12,902 after its second, and the router stopped on its own::

    [WARNING DRT-9910] 12902 violations are left after 0 rounds; this layout does not close.
      285 at ( 4691.24 244.66 ) - ( 4705.27 258.18 ): more nets than tracks
      139 at ( 4270.27 244.90 ) - ( 4283.89 255.75 ): more nets than tracks

Both places lie at the bottom corners of bank 6 (x 4,277.5 to 4,694.1 um, bottom edge at
249.2 um). The pins low on the SRAM's east and west faces turn round these corners into
the south band, and the band's logic reached up to the 10 um halo below the SRAM, where
cell density was 40 to 72%. The run was stopped at 02:50 UTC, before the final ECO.

Fix
---

Commit d269831 adds a soft blockage below each channel's mouth in the south band, 40 um
deep and reaching 30 um under the SRAMs on both sides, beside the existing blockages of
the 40 um at each end of a channel (27 soft blockages in all, commit 87c26df holds the
floorplan check to that count).

Second try (R23)
----------------

``make final THREADS=12`` on the same clone, moved to commit d269831, from 02:53 UTC. Only
the floorplan and later stages were redone, and the clone was moved on to commit 87c26df
(the floorplan check and the specification) before sign-off, which changes no stage's
input.

===========  ===========  ==========================================================
Stage        Ended (UTC)  Result (flow's figures)
===========  ===========  ==========================================================
placement    02:54:17     49.4% utilisation, setup +1.39 ns at ss
clock tree   02:56:16     clk_core insertion mean 3.393 ns, max 3.636 ns at ss
routing      02:59:17     global route without overflow, detailed routing in 150 s
                          with no violation; setup +0.83 ns at ss, hold +0.08 ns
ECO          03:54:21     func 282 cells, shift 186 cells; 25 router violations left
mend         04:22:15     17 cells; 0 violations, 3 slew or load misses left
final ECO    04:25:06     1 round; 0 violations, 0 misses, setup +0.390 ns, hold
                          +0.080 ns; shift setup +7.910 ns
GDS          04:28:49
===========  ===========  ==========================================================

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_RECORD=1`` started the whole sign-off run on four cores
at 04:29 UTC, with nothing else on the machine. The run had not ended when this record was written (06:31 UTC); the checks below had reported by then, and the ones missing from the list had not. From
``build/checks/signoff.log``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  crossings    8 of 8 items passed, 1135 s
    PASS  bench        18 of 18 items passed, 1326 s
    PASS  grid         7 of 7 items passed, 1393 s
    PASS  placement    4 of 4 items passed, 1836 s
    FAIL  antenna      0 of 1 items passed, 1955 s
    PASS  coverage     3 of 3 items passed, 1992 s
    PASS  macros       7 of 7 items passed, 3792 s
    PASS  lvs          10 of 10 items passed, 4716 s
    PASS  power        6 of 6 items passed, 5766 s
    PASS  rtl          7 of 7 items passed, 6426 s
    PASS  gatesim      24 of 24 items passed, 6568 s
    PASS  drc          3 of 3 items passed, 6806 s
    PASS  parasitics   3 of 3 items passed, 7280 s
    PASS  electrical   19 of 19 items passed, 7280 s
    PASS  slack        42 of 42 items passed, 7288 s
    PASS  corners      12 of 12 items passed, 7289 s

The antenna report names the SRAM pin and the met4 wire on it::

    Pin:   u_bank\[9\].u_sram/din0[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
      Layer: met4
        Partial area ratio: 1905.20
        Required ratio:  400.00 (Side area) (VIOLATED)

The flow's own antenna check after the final ECO round counted no violation
(``final_eco_1 drc: 0 violations, antennas 0``), so the flow placed no diode on this net.
Why the two checks differ on this net was not found in this run: the flow's check was
not run again on the final database while the sign-off run held the machine's memory.
The fix is a diode at the pin, placed by an ECO stage on the routed database. That stage
has not been written.

Antenna stage
-------------

The flow's antenna check and OpenROAD's checker disagree on ``net130884``. On the final
ECO's layout, the layout tool's ``check_antennas`` counted 0 violations on that net,
whether it read the database or the DEF. OpenROAD's ``check_antennas``, run on the same
DEF with the same LEFs, counted one violation. The net runs from a repair buffer
(``load_slew130884``) to the scan input of ``u_bank[9].p0_wdata_q[19]`` over 69.5 um of
met4, and a met3 branch with a 0.6 um met4 stub reaches the SRAM pin, which lies on met4.
OpenROAD's checker judges the SRAM gate (0.06 um2) from met4 upward and sets its met4
side-area limit at 400, which is the limit for a gate with no diffusion. At the flop's
gate it sets 2,778.20, so there it counts the driver's diffusion. A trial by hand in
OpenROAD on the sign-off database joined a ``diode_2`` to the net at the driver's pin: the
SRAM pin's via3 limit rose from 22.04 to 37.69, and its met4 limit stayed at 400. A
diode therefore does not mend this pin under that checker. Less met4 on the SRAM pin's
net does.

Commit e5f3d81 adds a stage between the final ECO and the fill
(``make antenna``). OpenROAD's checker reads the final ECO's DEF
(``flow/antenna_check.tcl``) and lists the violated pins. The layout tool then puts a
``buf_2`` beside each listed SRAM input, which takes the pin off the long net, and
reroutes the changed nets (``flow/antenna.tcl``, one repair round of
``flow/eco_round.tcl``). OpenROAD checks the result again, and the stage fails if any
violation is left. The stage also stops on a standard-cell pin, which it does not mend.
From ``build/flow/antenna.log`` and ``antenna_recheck.log`` on R23::

    antenna check: net130884 u_bank\[9\].u_sram din0[8] sky130_sram_2kbyte_1rw1r_32x512_8
    antenna: 1 cells added, 2 nets to route again
    antenna drc: 0 violations, wiring faults: 0
    antenna: u_bank\[9\].u_sram/din0[8] now on antenna_net164392, driven by antenna_buffer166853 at (6682.88, 413.44) um
    antenna timing ss: clk_core period  13.020  WNS   0.390  TNS      0.000  failing endpoints 0
    antenna timing ff: worst hold slack   0.080  TNS     0.000  failing endpoints 0
    antenna_shift timing ss: test_clk period  40.000  WNS   7.910  TNS      0.000  failing endpoints 0
    antenna check: 0 nets, 0 pins violated in build/flow/5_antenna.def

The flow's figures are unchanged by the stage: setup +0.390 ns, hold +0.080 ns (ff),
shift +7.910 ns. The legaliser put the buffer 20 um east of the SRAM's edge, where
8 um was asked for. The short net that joins the buffer to the pin routed with little
met4. The stage has no rule that keeps met4 off that net, and the OpenROAD check after
the stage is what guards it. Before the stage was added to the flow, the check with
ANTENNA_CLEAN=1 was run on the final ECO's DEF, the bad input, and failed as it
should (``Error: antenna_check.tcl, 56 1 antenna violations left``, exit status 1).
``make final`` then redid only the antenna stage, the fill and the GDS (GDS at 07:40 UTC).

Sign-off after the antenna stage
--------------------------------

A whole sign-off run from 07:43 UTC on commit e5f3d81 passed every check it reached
except antenna, whose only failed item was the pending row (``nothing fails under the
pending row edpcch_det:antenna: remove the row``; the antenna report found 0 violations).
It was stopped at 08:52 UTC. Commit 64c7d37 removed the row, and ``make signoff
THREADS=12 SIGNOFF_RECORD=1`` ran again on the same layout from 09:12 UTC, with nothing
else on the machine but the layout picture (``make picture``, 11:35 UTC). From
``build/checks/signoff.log``::

    PASS  antenna      1 of 1 items passed, 3386 s
    PASS  lvs          10 of 10 items passed, 4098 s
    PASS  drc          3 of 3 items passed, 6372 s
    PASS  slack        42 of 42 items passed, 7463 s
    PASS  mutants      2 of 2 items passed, 7914 s
    PASS  clocks       16 of 16 items passed, 8348 s
    PASS  routing      6 of 6 items passed, 9106 s
    SIGNOFF PASS edpcch_det: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures. The own checks ran after it:
clock trees FAIL at ss in both modes (clk_core 3.165 to 4.139 ns, skew 0.974 ns; shift
test_clk 4.187, 3.559 and 3.838 ns, 0.629 ns apart), PASS at tt and ff in both modes; hold
buffers PASS (0.68% of standard-cell area); utilisation PASS (48.56%); floorplan and scan
PASS; four-state reset on the RTL and the final netlist PASS; scan shift PASS. So
``make signoff`` ends with an error, from the own clock-tree check alone.

Not run on this layout: ``--release``. The hand-off views follow (section below).

Own checks before the antenna stage
-----------------------------------

``make signoff`` runs the project's own checks after the sign-off command, so they had
not run when this record was written. The clock-tree check was run by hand at 06:20 UTC
on ``6_final.def`` with the sign-off run's ss extraction, in both modes::

    clk_core   core       18617     20      8     3.165     4.139    0.974  FAIL skew over 0.6, insertion over 3.5 (estimate)
    test_clk   spread   0.629 ns between the insertions of core 4.187, cpri 3.559, hclk 3.838 (limit 0.6)  FAIL

So the trees miss the ss targets as R19's did (clk_core 3.036 to 4.157 ns, skew
1.121 ns; shift spread 0.659 ns). The tt and ff clock checks, hold buffers, utilisation,
floorplan and scan on the final layout, the four-state reset runs and the scan shift run
were not run on R23. The floorplan check passed on R23's placement (CI on commit
87c26df and a run by hand on the placed DEF, 27 soft blockages). ``runs/signoff.csv``
still holds R19's figures, because the sign-off run did not reach its end and record
them.

Before and after
----------------

=======================================  ===============  ==============================
Figure                                   R19 (6f053c6)    R23 (87c26df)
=======================================  ===============  ==============================
Synthesised cells                        67,220           69,747
Placement utilisation (flow)             not recorded     49.4%
Global-route overflow after routing      0                0 (R23a: 8)
Final ECO rounds                         6                1
Flow's final setup, ss                   +0.140 ns        +0.390 ns
Flow's final hold                        +0.090 ns        +0.080 ns
clk_core at ss (own check)               3.036 to 4.157   3.165 to 4.139 ns
Sign-off                                 SIGNOFF PASS     SIGNOFF PASS (e5f3d81 layout)
=======================================  ===============  ==============================

Hand-off views
--------------

``make views check-views THREADS=4 VIEW_RUN="run R23 (layout of the flow of commit
e5f3d81)"`` and, beside it, ``make hold-causes THREADS=4`` ran on 2026-12-24 from
16:26 UTC in a fresh clone of commit d71803f whose build folder was R23's, on the
extraction of the whole sign-off run above. Every stage stamp of the layout matched
its inputs' content, so no layout stage was redone. The clone's ``flow/stream.py`` had
the checkout's date, newer than the GDS, and the GDS rule compares dates for that
script, so its date was set back by hand to keep the signed-off GDS; the content was
that of commit e5f3d81. The views and their checks ended at 16:38 UTC
(``build/views/check_views.log``)::

    check_views: outline: PASS, LEF 7006.26 x 1185.92 um, GDS boundary (0.0, 0.0, 7006.26, 1185.92)
    check_views: signal pins: PASS, 218 LEF pins against GDS pin shapes and labels
    check_views: supply pins: PASS, ['VDD', 'VSS'] on ['met4', 'met5'], 1106 feed points
    check_views: obstructions: PASS, met1 to met4 closed over the outline
    check_views: netlists: PASS, 96419 cells to simulate, 162035 for LVS
    check_views: model func ss_100C_1v60: PASS, 406 port slacks compared, largest difference +44 ps at ahb_hwdata[2] min, ...
    check_views: model shift ss_100C_1v60: PASS, 406 port slacks compared, largest difference +46 ps at ahb_hwdata[2] min, ...
    check_views: 23 passed, 0 failed

Every model's largest difference lies at ``ahb_hwdata[2]`` (19 to 46 ps), where the
model gives more hold slack and less setup slack than the flat netlist. The flat hold
path at ss in func was timed once by hand in OpenROAD on the views' netlist, SPEF and
SDC: the port's 0.12 pF net, a ``buf_2`` repair buffer and an ``a22o_1`` into
``u_ahb_regs.hold_data[2]``, 2.013 ns of slack against the model's 2.056 ns. The
difference at ``smp_data[0]``, the largest on R19 (50.03 ps), is within 4 ps here.

From ``build/views/hold_causes.log``::

    ports                                shift_ff_n40C_1v95       501       4795.8      0.435
    scan                                 func_ff_n40C_1v95        253       1021.0      0.093
    other u_lane                         func_ff_n40C_1v95        118        455.4      0.041
    total                                                        1113       7552.2      0.685
    HOLD CAUSES PASS

The views' clock tables (``edpcch_det_MODE.clocks.tsv``), reference arrivals
(``check/references_MODE_CORNER.tsv``), model tables and the sign-off power and drop
figures went into doc/integration.rst and the README's targets table.

``tests/unit/run_sched.sh --faults`` ran beside CI (below) on the same commit: 32 passed,
0 failed, and each of the four fault copies failed the bench as it should, among them
``fault_sched_copy`` (the code copy of the mutant survivor in ``job_sched``).

CI
--

``.ci/run`` on a clean clone of commit d71803f, with an empty home folder and the build
folder empty, from 16:46 UTC (``build/ci/summary.txt``)::

    bench            PASS   2308 s
    runs             PASS    394 s
    model-test       PASS      9 s
    unit-ci          PASS    155 s
    place            PASS    130 s
    check-placed     PASS    164 s
    equiv            PASS     84 s
    check-floorplan  PASS     23 s
    early            PASS    538 s
    ci: PASS
