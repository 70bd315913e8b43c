R14: final ECO stage for the router's knots, the last slew misses and a tie net (interrupted)
=============================================================================================

Run R14 rebuilt the block from the RTL in a clean clone with an empty build folder and an
empty home folder, made at commit 17f2960 (whose flow is run R13's, commit 1311d84) and run
through the mend stage with ``make build/flow/5_mend.def THREADS=8``. The clone then moved
forward to commit 2680df0, which adds the final ECO stage; ``make signoff THREADS=8
SIGNOFF_FULL_CORES=8 SIGNOFF_RECORD=1`` was to redo only the final ECO and final stages
(checksum stamps) and then run the whole sign-off. The machine was shut down during the final
ECO's second round, and with it went the build folder and every log of the run; the figures
below were read from the logs while the run went on and are the only record of them. Run R15
repeats the release from a clean clone. The RTL, constraints, floorplan, placement, clock-tree,
routing, ECO and mend scripts are those of run R13.

Synthesis, placement, clock trees and routing repeated run R13 exactly: the netlist and the
placed, clock-tree and routed DEFs have the same checksums. The ECO and mend stages did not,
because their routing calls stop at a wall-clock limit, where the machine's load decides how
far they get.

What changed against R13, and why
---------------------------------

=================================  ========================================================  =======
Change                             Reason (R13 figure)                                       Commit
=================================  ========================================================  =======
Final ECO stage after the mend     5 shorts and 11 rule items at the south-east corner of    f922608
stage (``flow/final_eco.tcl``)     bank 2's SRAM that routing calls to the end left; 24
                                   slew pins at ss on nets rerouted after the mend stage's
                                   one repair round
Tie nets with repeaters get a      a 0.85 ns edge at ``load_slew172202/A``, far end of a     2680df0
tie cell at each load              4 mm tie net through six repeaters; the flow's timer
                                   sees a constant there and reads no edge
=================================  ========================================================  =======

The stage, in order:

* reads the router's own check of the mend stage's layout and times it on the sign-off
  extraction rules;
* round 1 and later, three at most, until the layout is clean: gives buffered tie nets a tie
  cell at each load; makes slow drivers stronger (aim 0.70 ns) and runs repair_design
  (``-slew_margin 5``) where slew or load misses are left, and setup or hold repair where a
  slack is below 0; cuts the global routing capacity to 30% within 12 um of each place the
  router left with violations, and gives every signal net whose guides pass within 3 um of
  one new global routes (clock nets and nets on dont_touch cells keep their wires); routes
  the block's port nets anew once, since one port wire (``scan_out[1]``) ended short of half
  a width inside its pin; routes in detail, with diodes and one more call for antennas left;
  extracts and times again;
* times the shift mode on the last extraction, with one more round if a shift slack is below 0.

Probes on R13's layout
----------------------

Each probe read a copy of R13's mend database (``5_mend.odb``, commit 1311d84) in a scratch
folder outside make, at four threads, and routed with the flow's layers.

============================================  =========================================  ==========
Probe                                         Router violations after                    Time
============================================  =========================================  ==========
The router's own check                         6 (the knot at bank 2's south-east corner)  8 s
``finish_route``                              6                                          15 s
The 10 nets in the report given new global    6                                          741 s
routes, capacity cut to 40% within 8 um of
every SRAM corner
The 80 nets whose guides pass the knot lose   561 (the router stopped: the count fell    127 s
their wires, another router seed             too slowly, "more room" wanted)
The same 80 nets given new global routes,     0 (14 diodes added for antennas)           179 s
capacity cut to 30% within 12 um of each
violation
============================================  =========================================  ==========

Eighty nets had guides through a place about 3 by 7 um at the SRAM's corner, where the rows
stop short of the SRAM on both sides and the nets from the south band turn into the channel
between banks 2 and 3. No routing from those guides can fit them; new global routes with less
capacity there take most of them round it.

The first version of the stage (commit f922608) ran on the same copy at four threads:

==========================  ==========  ===========  ==========  ==========  ============
Step                        Violations  Slew misses  Setup ns    Hold ns     Routing time
==========================  ==========  ===========  ==========  ==========  ============
Before (R13's mend layout)  6           23           0.000       +0.090
Round 1: 294 nets new       0           19           -0.060      +0.090      900 s + 148 s
routes (80 at the knot,
214 port nets), 13 drivers
stronger, 1 cell
Round 2: 14 drivers         0           0            +0.160      +0.090      515 s
stronger, 5 cells, 56 nets
Shift on round 2's                                   +12.750     +0.090
extraction
==========================  ==========  ===========  ==========  ==========  ============

Round 1's new routes round the knot made five of its nets slower; round 2 mended them. The
port-wire warning of the router was gone after round 1.

Sign-off's checks on that scratch layout (filled and streamed by hand with
``flow/finish.tcl`` and ``flow/stream.py``, ``--only routing,lvs,electrical,slack,antenna -j 4``):
antenna PASS, slack PASS (42 of 42), electrical OPEN on two pins only, ``load_slew172202/A``
at 0.850 ns and ``load_slew172201/X`` at 0.796 ns, both in R13's list as well, which the
flow's own extraction did not show. They lie on a tie net: one ``conb_1`` at x = 11 um holds
the D pins of ``u_lane[0].state[3]``, ``u_lane[2].state[3]`` and two more flops low through
six repeaters over 4 mm. The flow's timer sees a constant on that net and gives it no edge;
the sign-off timer reads one. Of the 45 tie cells of the layout, this is the only one with
repeaters on its net. With the tie split added (commit 2680df0), the same copy took 4 new tie
cells and lost 7 cells, and routed with 0 violations in one short call.

What ran before the stop
------------------------

=======================================  ==========  ===========  ==========  ==========
Stage                                    Violations  Slew misses  Setup ns    Hold ns
                                                     (flow, ss)   (flow, ss)  (flow)
=======================================  ==========  ===========  ==========  ==========
Mend stage (R13's scripts)               0           37           +0.100      +0.090
Final ECO round 1: tie split (4 cells    11, with 5  6            +0.100      \-
added, 7 removed), 22 drivers stronger,  antennas
6 cells, 63 nets new routes, 214 port
nets routed anew; the routing call
stopped at its 900 s limit
Final ECO round 2                        not ended: machine shut down
=======================================  ==========  ===========  ==========  ==========

The mend stage of this run left no router violations, unlike R13's (6 at the knot), because
its routing calls got further before their wall-clock limit; it left more slew misses (37
against 23).

Round 1's routing call in the release run stopped at its 900 s limit with 11 violations, where
the probe's call on R13's layout had ended with none: rerouting the 214 port nets and the
knot's nets together is the longest call of the stage.

What went unchecked
-------------------

No sign-off check and no own check ran on this run's layout. Its final ECO's figures above
were read from the running log and could not be checked against a kept file afterwards.
