R12: where the placed instances come from
=========================================

The final layout of run R11 (commit f72cc34, ``LANES`` = 3) holds 93,679 placed logic
instances, against 67,347 standard cells in its synthesised netlist. This record accounts for
the 26,332 instances between the two, by the stage that added them and the step that made
them, and says which of them could go. No layout was built for it: every figure comes from the
R11 stage databases and the R11 sign-off extraction.

Counting
--------

A placed logic instance is every instance of the layout except the SRAM macros and the tap,
fill and decap cells, as the specification's Sizes section and the utilisation check count
them. Antenna diodes are not among the exceptions, so the 93,679 include the 308 diodes of
the final layout (93,371 without them). The synthesis report gives 67,357 cells because it
counts the ten SRAM macros as cells; the floorplan holds 67,347 standard cells and the ten
macros. Scan insertion swaps each flop for its scan twin under the same name, and the chain
stitch removed none of the tie cells it may prune, so scan adds no instance of its own.

``scripts/count_cells.py`` reads the synthesised netlist and the DEF of each stage, classes
every instance by its master (macro, tap, fill, decap, diode), by its name in the netlist
(synthesis) or by the name that the flow step gives its new cells, and fails on any instance
that fits none of these. Each added instance is counted in the first stage whose DEF holds it.
The command, run from the repository with ``B`` set to the R11 build folder:

::

  python3 scripts/count_cells.py --netlist $B/1_synth.v $B/2_floorplan.def $B/3_place.def \
      $B/4_cts.def $B/5_route.def $B/5_eco.def $B/6_final.def

It read 677,956 instances of the final DEF and classed them all. Renaming one hold buffer of
5_eco.def (``hold37100`` to ``spare37100``) made it fail, with exit code 1:

::

  count_cells: FAIL /var/cache/edpcch/h_size/bad_renamed.def: 1 instances of no known class: spare37100 (sky130_fd_sc_hd__dlygate4sd3_1)

Instances of the final layout by cause
--------------------------------------

===================================================  =========  ======  =====  =====  ===  ======
Cause (cell names)                                   Floorplan  Place   CTS    Route  ECO  Final
===================================================  =========  ======  =====  =====  ===  ======
Synthesis                                            62,767                                62,767
Placement repair (``rebuffer``)                                 17,342                     17,342
Setup repair buffers (``rebuffer``)                             1,370   2,376              3,746
Setup repair, rebuilt logic (``remap``)                         2,783   1,208              3,991
Slew and load repair (``load_slew``)                            1,097   35     646    189  1,967
Capacitance repair (``max_cap``)                                44      1      5           50
Tie cells (``conb_1``)                                          43                         43
Hold repair (``hold``)                                          4       490    331    470  1,295
clk_core tree and clock-gate trees                                      1,850              1,850
clk_cpri and hclk trees, hclk input buffer                              38                 38
Test clock legs                                                         3             4    7
Clock twins (ECO)                                                                     9    9
Port buffers (ECO)                                                                    68   68
Slow drivers (ECO)                                                                    2    2
Antenna buffers and loads (``antbuf``, ``antload``)                            170    26   196
Antenna diodes                                                                 192    116  308
Placed logic instances                               62,767     22,683  6,001  1,344  884  93,679
===================================================  =========  ======  =====  =====  ===  ======

The 62,767 synthesised cells are what is left of the 67,347 after repair took out 4,580 of
them (917 buffers, 463 inverters and 3,200 gates, the gates replaced by the rebuilt logic).
So 30,912 instances were added and kept, and the net growth is 26,332.

The split of ``rebuffer`` cells between the placer and setup repair comes from the order of
their numbers, which one counter gives across every repair step: numbers 1 to 29,352 were
made before the first tie cell of the placement stage's slew repair, that is inside the
timing-driven global placement, and 31,653 to 36,824 by the setup repair that follows.
The script itself does not make this split.

Physical-only cells, counted apart: 65,616 taps (placed with the floorplan), 518,651 fill
cells (added in the final stage) and no decap cells. The 308 antenna diodes are physical-only
cells that the size figure counts.

Causes
------

Placement. Global placement runs timing-driven, and its timing-driven iterations repaired
slew, load and fanout on the half-spread cells. The placement log gives these repairs 19.2% and
then 1.3% more cell area, and marks the timing-driven iterations at 220 and 274 as not virtual,
so their changes were kept. The second of these reported a worst slack of -8.4 ns on the
half-spread placement, against +2.04 ns after placement. 17,342 of the placer's buffers and
inverters are still in the final layout, the largest single cause, and 12,630 of the 21,088
``rebuffer`` cells are inverters.

Setup repair. Before its repair the placed design missed setup at one endpoint by 0.82 ns.
Setup repair then resized 23,021 cells, removed 2,600 buffers, added 1,983 and rebuilt 2,437
cones of logic. In the clock-tree stage setup was met before repair with its 0.1 ns margin,
and repair still removed 3,936 buffers, added 2,667 and rebuilt 778 cones, a net loss of about
1,300 buffers. The repair log says that most of these changes fall on paths that already met.

Scan. The swap and the stitch add no instance, but 2,647 added cells drive only scan inputs
(SCD, SCE) or scan outputs, through buffers and inverters: 598 hold buffers on the chains
(258 from the routing stage, 306 from the ECO, 34 from the clock-tree stage), 1,795 placement
and setup buffers and inverters, most of them the ``scan_en`` tree and chain links, 238 slew
buffers (127 from the ECO's repair with the test ports free) and 16 others.

Hold. 1,295 ``hold`` cells; with 57 delay cells that slew and setup repair chose and the
seven test clock legs they make the 1,359 cells of the hold-buffer check. The ECO's functional
round found no hold violation and still added 103 hold buffers, padding endpoints that met hold
narrowly.

Antenna. The routing stage and the ECO added 308 diodes and 196 buffers (``antbuf``,
``antload``). The 54 ``antload`` cells drive nothing and only add gate area to long nets.

Tie cells. Slew repair in the placement stage added 43 tie cells (40 of them named after an
SRAM) beside the two of synthesis.

Clock trees. 1,850 buffers of the scripted clk_core spine and the three lane clock-gate trees,
37 of the clk_cpri and hclk trees and one hclk input buffer; the ECO added 9 twins at slow
nodes. These serve the clocks and are not candidates.

Which added cells serve no function
-----------------------------------

``scripts/count_cells.tcl`` reads 5_eco.def (the final layout without fill) and the sign-off
extraction at ss and ff (``S`` is the R11 sign-off folder) in functional mode. It writes the
worst setup and hold slack and the slew at the output of every buffer and inverter, and whether
the cell feeds only scan pins.
``count_cells.py --timing`` sums that table by cause:

::

  LAYOUT=$B/5_eco.def SPEF_DIR=$S/parasitics OUT=buffers.txt REMOVE_MIN=3.0 \
      openroad -no_splash -threads 4 -exit scripts/count_cells.tcl
  python3 scripts/count_cells.py --netlist $B/1_synth.v --timing buffers.txt $B/5_eco.def

======================================  ==========  ==========  =========  =========  ==========
Added buffers and inverters             Setup       Setup       No timing  Scan only  Candidates
                                        > 3 ns      1 to 3 ns
======================================  ==========  ==========  =========  =========  ==========
Placement and setup repair buffers      16,272      3,030       1,770      1,795      2,204
Rebuilt logic (inverters only)          444         175
Slew and load repair                    1,280       477         202        238        359
Capacitance repair                      39          6           5          5          39
Hold repair                             1,040       255                    598        36
Antenna buffers                         88          48          60         11
Port buffers, slow drivers (ECO)        62          2           6
Clock cells                             1,654       243         7
Total                                   20,879      4,236       2,050      2,647      2,638
======================================  ==========  ==========  =========  =========  ==========

No added cell lies on a path with less than 1 ns of setup slack. A candidate is a plain
buffer or delay cell of placement, setup, slew, capacitance or hold repair, timed in functional
mode, not feeding scan pins only, with over 3 ns of setup slack and over 1 ns of hold slack at
its output.

Slack alone does not make a buffer redundant. The script takes the candidates out in the
database, joining each output net to its input net, and times the layout again on placement
estimates:

::

  count_cells: before   setup   1.187 hold   0.085  slew 2 cap 0
  count_cells: 2638 added buffers with setup slack over 3.0 ns, hold slack over 1 ns, fanout 1000 or less and slew under 10.0 ns
  count_cells: 2638 buffers taken out
  count_cells: after    setup -15.615 hold   0.085  slew 13084 cap 293

Most candidates drive fanout trees (1,165 of them drive nine or more pins), and without them
the drivers see far too much load. The same run with only candidates of fanout 2 or less and an
output slew under 0.3 ns (``REMOVE_FANOUT=2 REMOVE_SLEW=0.3``) gave:

::

  count_cells: 465 added buffers with setup slack over 3.0 ns, hold slack over 1 ns, fanout 2 or less and slew under 0.3 ns
  count_cells: after    setup   1.187 hold   0.085  slew 123 cap 112
  count_cells: 410 joined nets, 321 within 0.62 ns slew and over 1 ns setup slack

Setup and hold do not move, but 89 of the joined nets break the slew aim, because many of these
buffers repeat long wires. About 320 buffers, some 1% of the added cells, can go on this
evidence without a new miss.

Judged the same way, the run over all 2,638 candidates kept 907 of its 1,773 joined nets within
the aim (``count_cells: 1773 joined nets, 907 within 0.62 ns slew and over 1 ns setup slack``),
but there the failing nets also slow the edges into their neighbours, so that figure is rough.
Between about 320 and 900 added buffers, 1 to 3% of the added cells, could go without a new
miss, against the 55,679 instances by which the layout exceeds the target of 38,000.

Recommendations
---------------

The flow scripts are unchanged; these are for the next layout, each to be judged by a whole
layout run and ``signoff run --only slack,electrical``.

#. Keep the timing-driven placement's repairs virtual (``global_placement
   -keep_resize_below_overflow 0``), or place without ``-timing_driven``, and leave slew, load
   and setup to ``repair_design`` and ``repair_timing`` on the legal placement. This is the
   one setting that can reach the bulk of the 17,342 placement buffers; the later repair will
   add back what the placed wires need, so the saving can only be measured by a run. Risk:
   placement no longer weights critical nets, so setup at placement may start worse than +2.04
   ns, and congestion may change.
#. Run ``repair_timing -setup`` in the clock-tree stage only when setup fails (in R11 it found
   no violation and still rebuilt 778 cones), and give the placement stage's run
   ``-skip_pin_swap``, which the repair log names as the way to keep logic and pin order as
   synthesised. Risk: the 3,991 rebuilt cells were made for speed, and the 1.2 ns of setup
   slack at sign-off may shrink.
#. In the ECO before the final route, take out added buffers of the what-if's kind (fanout 2
   or less, over 3 ns of setup slack, over 1 ns of hold slack, not on scan-only nets) one at a
   time, keeping each removal only where the joined net stays within 0.62 ns of slew and
   1 ns of setup slack. The gain is about 320 cells. ``remove_buffers`` given the list of
   2,638 instances took out 13,938 buffers of the whole design in this check, so it must be
   given one instance at a time and its count checked. Risk: every joined net is routed
   again, and the sign-off extraction reads about 12% more slew than the placement estimate.
#. Hold padding: the ECO's functional hold repair added 103 buffers with no violation to
   mend. A ``-hold_margin`` just below zero in that round should leave them out. Risk: hold at
   ff is +0.097 ns at sign-off, the thinnest margin of the layout.
#. Scan: the 598 hold buffers on the chains and the ``scan_en`` tree serve shift and stay.

Even if all of these worked in full they would not reach 38,000: the synthesised netlist
alone holds 67,347 standard cells, and the size item stays open for the reasons that the
specification gives.

Tried on the R12 netlist
------------------------

The first recommendation was tried on the R12 netlist (commit 8a57eb7) and the same
floorplan: one placement as the flow then stood, one with ``-keep_resize_below_overflow 0``.
``scripts/count_cells.py`` on the two placed DEFs:

=========================================  =====================  =====================
Placement                                  Kept repairs (before)  Virtual repairs
=========================================  =====================  =====================
Placed logic instances                     90,173                 85,535
Placement repair (``rebuffer``)            21,926                 5,404
Slew and load repair                       1,487                  11,863
Capacitance repair                         91                     715
Setup repair, rebuilt logic                3,034                  1,487
Worst setup slack at ss after placement    +2.19 ns               +1.92 ns
=========================================  =====================  =====================

The repair after placement buffers most of the same long nets again, so the saving is 4,638
instances (5%), for 0.27 ns of setup slack at placement. The flow keeps the placer's repairs
virtual from commit aef7a8b on. The other recommendations were not tried.

The released layout of R12 (flow of commit ad3cd9f) holds 94,448 placed logic instances, 769
more than R11, by ``scripts/count_cells.py`` over every stage's DEF:

===================================  ======  ======  =====  ===  ====  ======
Stage                                Place   CTS     Route  ECO  Mend  Final
===================================  ======  ======  =====  ===  ====  ======
Instances added and kept             15,905  11,520  1,313  926  4     94,448
===================================  ======  ======  =====  ===  ====  ======

The saving at placement went to the tree stage: its setup repair, which found no failing
path, rebuilt 7,361 buffers and 1,763 cells of logic while it took out 4,850 (the second
recommendation above, not tried). The tree itself adds 1,865 cells (1,562 on the clk_core
script, 301 on the gate trees, 2 delay cells), against 1,888 in R11.

What was not checked
--------------------

* The timing table is of functional mode only. Shift mode was not timed, so cells that only
  shift needs may show as untimed or with ample slack.
* The what-if removal is timed on placement estimates, not extraction, and nothing was placed,
  routed or signed off after it. Inverter pairs (12,630 ``rebuffer`` inverters) were not
  studied, because a pair must go together.
* The split of placement buffers between the placer and setup repair rests on the order of the
  cell numbers in one run, checked against the placement log's step order only.
* Of the recommended settings only the first was tried, at placement (above).
* The ``remove_buffers`` behaviour above was seen in openroad, not in the layout tool of the
  flow.
