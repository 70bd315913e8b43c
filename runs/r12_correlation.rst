R12: flow extraction against the sign-off extraction
=====================================================

The flow's extraction read lighter wires than the sign-off extraction, so the tree balance,
repair and slew decisions of the route and ECO stages were taken on the wrong numbers. This
run compares the two on the routed layout of R11 (commit f72cc34, ``6_final.def``) and
replaces the flow's extraction with ``flow/rc.tcl``. No layout was built.

How sign-off extracts
---------------------

The sign-off run of R11 extracts each corner in its own OpenROAD session on its copy of the
final DEF, with the default options of ``extract_parasitics`` and one rules file a corner:

=========  ====================================  ==========================
Corner     Rules (``libs.tech/openlane``)        SPEF
=========  ====================================  ==========================
ss         ``rules.openrcx.sky130A.max.calibre``  ``ss_100C_1v60.spef``
tt         ``rules.openrcx.sky130A.nom.calibre``  ``tt_025C_1v80.spef``
ff         ``rules.openrcx.sky130A.min.calibre``  ``ff_n40C_1v95.spef``
=========  ====================================  ==========================

Before extracting, it sets the via resistance of each cut in the database (mcon 9.3, via 4.5,
via2 3.41, via3 3.41 and via4 0.38 ohm), because the rules hold none. These are the contact
resistances of the kit's Magic extraction tech. It then runs ``define_process_corner
-ext_model_index 0`` and ``extract_parasitics -ext_model_file RULES`` and writes the SPEF
(coupling threshold 0.1 fF, merge resistance 50 ohm, both defaults).

What the flow did, and why it read lighter
------------------------------------------

The route and ECO stages named the max rules once (``set_extraction_rules_file``) and ran
``extract_parasitics -for_timing``, whose result served every timing corner. The metal took
the rules' values, so the capacitance at ss was the same as in the new extraction (1,776.5 pF
over the design). The vias did not: the database holds the platform's via values from the
flow's setup, of which via3 (0.377 ohm) and via4 (0.0058 ohm) are about ten and sixty times
lower than the kit's. On the net with the worst slew (``u_lane_cg_1_u_cell_branch_3_net``,
which drives the ``u_lane_cg_1`` clusters) the resistors summed to 672 ohm with the flow's
via values and to 1,103 ohm with the kit's, against 1,125 ohm in the sign-off SPEF. The same
rules and net with ``define_process_corner`` alone, without the kit's via values, gave 672 ohm
too, so the via values are the whole difference there. The fast corner was timed on the max
rules as well.

The placement-stage estimates were light too. With the platform's values, met1 and met2 carry
0.89 ohm/um, where the max rules give 1.67 ohm/um, and met4 carries 0.148 fF/um against
0.184 fF/um.

What flow/rc.tcl does
---------------------

``rc_set_estimates`` sets the kit's via resistances and, for each corner, ``set_layer_rc`` on
met1 to met4 and ``set_wire_rc`` for signal and clock wires. The values are fitted by
``scripts/rc_fit.py`` to an extraction with the corner's rules: each net's extracted
capacitance and resistor sum are fitted by least squares against its routed length on each
layer and its vias. The block in ``flow/rc.tcl`` is the script's output for the R11 layout
and its sign-off SPEF files. The fitted via resistances came out within 9% of the kit's values
(mcon 9.35, via 4.89, via2 3.62, via3 3.53 ohm at ss), which checks the fit. The fit gives
98.3% of the extracted capacitance.

=========  ======================  ======================  ======================
Layer      ss (fF/um, ohm/um)      tt (fF/um, ohm/um)      ff (fF/um, ohm/um)
=========  ======================  ======================  ======================
met1       0.1771, 1.670           0.1706, 1.242           0.1528, 0.940
met2       0.1548, 1.669           0.1368, 1.241           0.1260, 0.939
met3       0.1858, 0.231           0.1769, 0.170           0.1567, 0.126
met4       0.1843, 0.231           0.1688, 0.170           0.1527, 0.126
signal     0.1737, 1.118           0.1620, 0.831           0.1459, 0.628
clock      0.1748, 0.983           0.1626, 0.730           0.1465, 0.552
=========  ======================  ======================  ======================

``rc_extract FOLDER`` sets the same via resistances and extracts each corner with its own
rules and the sign-off options, writes the corner's SPEF under the sign-off name and reads it
for that corner.

Results on R11
--------------

Every figure below was timed in OpenROAD with ``scripts/correlate.tcl``, one session a mode
and corner, and the clock figures come from ``scripts/clock_tree_check.tcl`` at ss. With the
sign-off SPEF files this reproduces the sign-off report of R11 (setup +1.217 ns, hold
+0.097 ns, slew 1.055 ns) and the clock figures of R11. Slack differences are given in ps,
because a percentage of a small slack says little.

=================================  ==========  ==========  ==========
Figure                             Old flow    New flow    Sign-off
=================================  ==========  ==========  ==========
Setup slack, func at ss (ns)       1.212       1.199       1.218
Hold slack, func at ff (ns)        0.097       0.105       0.097
Setup slack, shift at ss (ns)      12.717      12.688      12.764
Hold slack, shift at ff (ns)       0.097       0.106       0.097
clk_core insertion at ss (ns)      3.646       3.719       3.782
clk_core skew at ss (ns)           0.808       0.874       0.884
Worst slew, func at ss (ns)        0.897       0.995       1.055
Worst slew, func at ff (ns)        0.535       0.476       0.516
Wire capacitance at ss (pF)        1,776.5     1,776.5     1,708.5
Wire capacitance at ff (pF)        1,776.5     1,400.9     1,375.1
=================================  ==========  ==========  ==========

Against sign-off, the new extraction is within 2% on clk_core insertion (-1.7%) and skew
(-1.1%) and within 19 ps on setup in func, where the old one was 3.6% and 8.6% under on
insertion and skew. The worst slew at ss moved from 15% under to 5.7% under (0.995 against
1.055 ns), on the same pin (``u_lane_cg_1_u_cell_cluster_13/A``).

Three figures stay outside 5%:

* Worst slew, 5.7% under at ss and 7.8% under at ff. The rules and settings are now the same,
  and the remaining gap is between the two extraction engines. The router's extractor reads
  1% to 4% more capacitance over the whole design than the sign-off extraction, but 4.7% less
  on the long branch net above (0.538 against 0.565 pF), with 2% less resistance. The ECO's
  slew aim of 0.62 ns against the 0.75 ns limit therefore still needs its margin: a net at
  0.71 ns in the flow can read 0.75 ns at sign-off.
* Hold at ff, 8 to 10 ps optimistic (+0.105 against +0.097 ns in func, and +0.106 ns at the
  sign-off's own worst end ``u_lane_xbar.pending_macro[2][0]`` in shift). The old extraction
  agreed here, most likely because it put the max rules' capacitance on the fast corner too. The
  ECO's hold margin of 0.02 ns covers the gap, and a smaller margin would not.
* Worst slew at ff in the old set, which agreed within 4% for the same reason.

Estimates on global routes. With ``rc_set_estimates`` and with the platform's values, the
router's ``estimate_parasitics -global_routing`` on the same layout, all three corners in one
session, gave:

==========================================  ==============  ==============
Estimate                                    Platform        rc.tcl
==========================================  ==============  ==============
Worst setup slack at ss (ns)                0.987           0.978
Worst hold slack at ff (ns)                 0.053           0.100
Latest clk_core clock pin (ns)              4.077           3.648
Spread of clk_core clock pins (ns)          1.009           0.760
==========================================  ==============  ==============

The clock rows take every clk_core clock pin, a wider set than the clock tree check, so they
are close to, not the same as, the insertion and skew above. The router notes that it prices
clock trunks by their routing layers and not by ``set_wire_rc -clock``.

Commands
--------

The old and new flow extractions were made from ``6_final.odb`` by the router, the old one with
the route stage's lines and the new one with ``flow/rc.tcl``:

::

  # old: source flow/setup.tcl, read_db 6_final.odb, then
  set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  extract_parasitics -for_timing
  write_spef old/flow.spef
  # new: source flow/setup.tcl, source flow/rc.tcl, read_db 6_final.odb, then
  rc_extract new

The old set is one SPEF, linked under the three corner names, as the flow used it. The
estimates came from ``read_db``, ``read_sdc constraints/func.sdc`` and ``estimate_parasitics
-global_routing`` after ``flow/setup.tcl``, with and without ``rc_set_estimates``. Then:

::

  python3 scripts/rc_fit.py 6_final.def SIGNOFF/parasitics flow/rc.tcl
  SRAM_LIB=BUILD/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib THREADS=4 \
      scripts/correlate.sh 6_final.def new SIGNOFF/parasitics WORK
  SRAM_LIB=... THREADS=4 scripts/correlate.sh 6_final.def old SIGNOFF/parasitics WORK

``correlate.sh`` reads the DEF into a database once, runs eight timing sessions and two clock
tree checks (about 25 minutes for a new pair of sets), and reuses the logs of a set that it
has already timed. It failed as it should when a SPEF folder was missing (``correlate: missing
/tmp/nothing/ss_100C_1v60.spef``, ``CORRELATE FAIL``), and its slew step failed on the first
try, when the report named an SRAM pin held to the kit view's 0.04 ns limit and the parser
found no line of the expected form. It now takes the flow's SRAM view.

Not done
--------

No stage was run with ``flow/rc.tcl``, so its effect on tree balance, repair and the ECO is
not measured. The fit was made on the same layout that it was checked on. The tt corner was
extracted but not timed. The wire capacitance figures are sums of the SPEF's net totals.
