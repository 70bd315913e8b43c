R17: release run stopped in the final ECO, and trial R18
=========================================================

Run R17 built the block in a clean clone of commit 6b06f3a with an empty build folder and
an empty home folder, by ``make signoff THREADS=8 SIGNOFF_RECORD=1`` (the sign-off on 4
cores, the new default). The flow stopped in the final ECO stage, so the sign-off command
never ran. Trial R18 took R17's mend layout through the corrected final ECO stage.

Stages of R17
-------------

The clock times are the machine's for this run.

==========  ==============  ======================================================
Stage       Time            Result (flow's figures, ss, sign-off extraction rules)
==========  ==============  ======================================================
synthesis   under 1 min
floorplan   1 s
placement   28 s
clock tree  30 s            clk_core insertion mean 3.655 ns, max 4.037 ns,
                            register spread 1.069 ns (ECO stage's figures)
routing     3 min
ECO         37 min          shift: 243 cells added, 872 nets routed again, 2
                            router violations left
mend        43 min          before: 36 slew or load misses, setup -0.060 ns;
                            after: 5 router violations, 17 misses, setup
                            +0.030 ns, hold +0.090 ns (ff)
final ECO   stopped         round 1 (below)
==========  ==============  ======================================================

The clock-tree and routing results of R17 are byte for byte those of the later release
run R19 (the DEF files of both after the clock tree and after routing have the same
checksum), so at eight threads these stages now repeat.

Cause of the stop
-----------------

The final ECO's first round cuts the global routing capacity to 30% in a box round each
router violation, 12 um wider on each side, and routes the nets through those boxes
anew. On R17's mend layout the five violations lie in the south band near the mouths of
the SRAM channels, where the band is full already. From ``build/flow/final_eco.log``::

    final_eco round 1: 5 violations, repairs: split_tie_nets {with_ports_free ...
    [INFO GRT-0752] Incremental routing of 395 nets left an overflow of 1657. ...
    Total          3665769         19362            0.53%             5 /  4 / 710
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

After 50 passes an overflow of 710 was left, at most 5 tracks over on one gcell edge, and
the global router's error ended the stage. Run R15's layout, whose mend stage left three
violations elsewhere, had given no overflow in the same round.

Fix (commit 6f053c6): the incremental global routing of a final ECO round accepts
overflow (``global_route -end_incremental -allow_congestion``). The detailed router then
takes those nets as it takes any other, and a violation that it leaves becomes the next
round's crowded place. Putting the option on ``-start_incremental`` instead did not carry
it to the end of the session: that first attempt stopped with the same error.

Trial R18
---------

Trial R18 ran the final ECO stage of commit 6f053c6 on a copy of R17's build (its mend
layout) at four threads, then fill and GDS. It is not a release run.

=====  ==========  ======  ========  ========  ====================================
Round  Violations  Misses  Setup ns  Hold ns   Round's work
       after       after   after     after
=====  ==========  ======  ========  ========  ====================================
0      5           17      +0.030    +0.090    mend layout
1      25          103     +0.020    +0.090    tie split, drivers; 348 nets given new
                                               global routes, overflow accepted
2      0           200     -1.100    +0.090    drivers; 542 nets given new global
                                               routes; the router warned of up to 180%
                                               demand near (2221.8, 193.2) um
3      1           71      -0.200    +0.090    drivers and setup repair, 127 cells
4      0           37      -0.280    +0.090    48 cells
5      0           13      -1.580    +0.090    24 cells
6      0           3       +0.050    +0.090    8 cells; the last round allowed
=====  ==========  ======  ========  ========  ====================================

Shift mode after round 6: setup +12.750 ns, hold +0.090 ns. The stage ended with no
router violation and three slew misses at ss (flow's extraction):
``load_slew175038/A`` 1.49 ns, ``load_slew174972/A`` 0.98 ns and ``rebuffer165055/A``
0.84 ns, against 0.75 ns.

The misses are detours, not weak drivers. The net from ``load_slew175063`` at (2271,
351) um to ``load_slew175038`` at (2278, 204) um, 150 um apart, is routed over about
2,800 um: north to y = 938 um, east to x = 2,806 um, south to the die's edge and back.
The other two nets run 2,200 and 1,070 um. All three lie in the crowded place that the
router named in round 2, whose capacity the rounds cut again and again (the cuts of every
round stay in force for the later ones). Each round's repair buffers such a net, and the
next routing leads the new pieces round the place again. The setup misses of rounds 2
and 5 come the same way: in round 5 the worst path, ``u_combiner.a_index[3]`` to
``u_combiner.b_acc[0]``, crossed a 0.467 pF net with a 3.54 ns edge.

Trial R20: ten rounds
---------------------

Trial R20 ran the same stage with the round limit raised from six to ten, again on a
copy of R17's mend layout at four threads (a local edit, not committed). Its first six
rounds repeated R18's figure for figure; the four more did not converge:

=====  ==========  ======  ========
Round  Violations  Misses  Setup ns
=====  ==========  ======  ========
6      0           3       +0.050
7      0           2       -0.200
8      0           4       -2.880
9      0           1       -0.210
10     0           1       +0.010
=====  ==========  ======  ========

More rounds are therefore not the fix. In R20's final layout seven nets run more than
three times their pins' half perimeter plus 300 um; the five longest detours (1,170 to
2,225 um over the half perimeter) all start at x 1,630 to 2,240 um, y 205 to 231 um,
which is the south band under SRAM bank 2 and the mouth of the channel between banks 2
and 3 (the SRAM row starts at y = 249.2 um). R17's mend layout already had two such
nets there (1,193 and 1,025 um over), before any capacity cut of the final ECO. It is
the place where the R13 record found the knot of 80 nets at bank 2's south-east corner.
Each round cuts the capacity there again, the cuts of earlier rounds stay, and every
repair buffer added there makes more demand.

What was not done: the crowding at bank 2's south-east corner is not mended in the
placement, and the final ECO keeps its six-round limit. Detours were counted with a
throw-away script over the DEF (routed length against the half perimeter of the
instance pins), which is not part of the repository.
