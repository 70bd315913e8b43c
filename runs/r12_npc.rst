R12: NPC spacing between abutted cells
======================================

The sign-off DRC of run R11 flagged two npc.2 spots (``min. npc spacing, should be manually
merged if less than : 0.27um``), each where an ``o21ai_0`` abuts an ``and2_0`` in the north
band. This record finds every cell pair of sky130_fd_sc_hd that breaks the rule when abutted,
and gives the padding that keeps them apart.

Cause
-----

Nearly every cell of the library carries NPC (95/20) up to its left and right edges, so
the NPC of two abutted cells touches and is merged into one shape. The deck checks npc.2 with
``space``, which merges touching shapes first and then also measures notches inside the merged
shape. At the R11 spots the right-hand NPC of ``o21ai_0`` rises to y = 1.705 um at its edge,
while the ``and2_0`` NPC rises to 1.9 um in a pillar 0.16 um inside its left edge. The gap
between them is a notch of 0.16 um. Reading the NPC of the R11 GDS around both spots and
running the same space check gives exactly these edges:

::

  (4236.14,1067.945;4236.14,1067.585) / (4236.3,1067.585;4236.3,1068.14)
  (4553.08,1127.785;4553.08,1127.425) / (4553.24,1127.425;4553.24,1127.98)

Method
------

``scripts/npc_pairs.py`` reads the layer and the 0.27 um limit from the kit's KLayout DRC
deck, cell widths from the kit's LEF (the cell GDS has no prBoundary) and the NPC of every cell
from the kit's GDS. For every cell with NPC within 0.27 um of an edge it abuts the right-hand
edge of A against the left-hand edge of B, with each cell unflipped (N, FS) or mirrored in x
(FN, S), and runs KLayout's euclidian space check on the merged NPC. A pair is listed when
the check finds an edge pair that neither cell shows alone. No cell breaks npc.2 on its own.
Rows alternate N and FS, so an FS row repeats the x geometry of an N row and needs no cases of
its own.

The masters the flow can place are those in R11's ``6_final.def`` and ``1_synth.v``, every
buffer, inverter, clock buffer, delay cell, diode, fill, tap, decap and tie cell, and every
cell with the same pins and Liberty functions as a used cell (the cells repair can swap in),
less the dont_use patterns of the layout setup. That gives 310 masters.

The generator writes ``flow/npc_padding.tcl``. You run it from the repository root as
``$PYTHON_EXE scripts/npc_pairs.py``, which takes about 4 minutes on one core.
``scripts/check_npc_abutment.tcl`` reads a DEF, walks each row in x order and fails on
every listed pair that abuts.

Pairs
-----

Of the 854 x 854 edge cases in the library, 170 ordered pairs break npc.2 (70 master pairs).
Every one of them contains ``and2_0`` or ``conb_1``. The partners in the whole library are:

=========  ============================================================================
Master     Partners (either orientation)
=========  ============================================================================
and2_0     a2111oi_0, a21bo_1, a21boi_0/1/2, a222oi_1, a311oi_1, a32oi_1, and3b_1, buf_1,
           clkbuf_1, decap_3/4/6/8/12, dfbbn_1/2, dfbbp_1, dfsbp_1/2, dfstp_1/2/4,
           dlclkp_1/2/4, dlrbn_1/2, dlrbp_1/2, dlrtn_1/2/4, dlrtp_1/2/4, dlxbn_1/2,
           dlxbp_1, dlxtn_1/2/4, dlxtp_1, nand4bb_2, o21ai_0/1, sdfbbn_1/2, sdfbbp_1,
           sdfrbp_1, lpflow_clkbufkapwr_1, lpflow_decapkapwr_3/4/6/8/12,
           lpflow_inputisolatch_1, lpflow_lsbuf_lh_isowell_4,
           lpflow_lsbuf_lh_isowell_tap_1/2/4, lpflow_lsbuf_lh_hl_isowell_tap_1/2/4
conb_1     a2111oi_0, a21boi_0, a21boi_2, and3_1, o21ai_0
=========  ============================================================================

Among the placeable masters 68 ordered pairs remain, listed with orientations in
``flow/npc_padding.tcl``. With both cells unflipped, as the flow places them, 14 remain:

===================  ===================
Right-hand edge of   Left-hand edge of
===================  ===================
a2111oi_0            and2_0
a21boi_0             and2_0, conb_1
a311oi_1             and2_0
a32oi_1              and2_0
buf_1                and2_0
clkbuf_1             and2_0
decap_12             and2_0
o21ai_0              and2_0
o21ai_1              and2_0
conb_1               a2111oi_0, a21boi_2, and3_1, o21ai_0
===================  ===================

One site (0.46 um) of padding clears every pair. Padding ``and2_0`` and ``conb_1`` on both
sides covers all of them, and no single master does. Both sides are padded because a
mirrored cell shows its left-hand NPC on the right.

Checker runs
------------

The checker on R11's ``6_final.def`` fails, as it must, on the two known spots and finds no
other listed pair abutting, which agrees with the two spots of the deck:

::

  npc: abutment at (4236.14, 1066.24) um: _060829_ sky130_fd_sc_hd__o21ai_0 against _060869_ sky130_fd_sc_hd__and2_0
  npc: abutment at (4553.08, 1126.08) um: _050966_ sky130_fd_sc_hd__o21ai_0 against _050963_ sky130_fd_sc_hd__and2_0
  npc: 2 listed abutments in /var/cache/edpcch/release_build/flow/6_final.def
  CHECK FAIL

A copy of that DEF with the two ``and2_0`` instances changed to ``and2_1`` passes, and a
missing DEF fails.

Cost
----

=========  ================  ====================  ==============================
Master     Instances in R11  Padding area at most  Alternative
=========  ================  ====================  ==============================
and2_0     121               303 um2               bar it, ``and2_1`` has the same
                                                   size and breaks no pair
conb_1     45                113 um2 (padded now)  none, the tie cell is needed
=========  ================  ====================  ==============================

The added padding of ``and2_0`` is at most 0.03% of R11's 1,062,894 um2 of standard-cell
area, and less where a neighbour gap already exists. Only 3 of the 121 ``and2_0`` come from
synthesis; repair sized the rest down. Barring ``and2_0`` in synthesis and in the layout's
dont_use list removes every pair of it at no area cost.

Unchecked
---------

* No placement or sign-off DRC has been run with the padding. That needs a new layout.
* Abutment between rows was bounded, not checked. The NPC of every cell stays 0.135 um or
  more inside its top and bottom edges, so shapes in adjacent rows stand 0.27 um or more
  apart.
* Other rules that involve NPC across a cell edge (licon.4, npc.1 on merged shapes) were
  not checked.
* Whether the detailed placer applies left and right padding in the cell's own frame or in
  the row's was not tested, so both sides are padded.
* The deck was taken to be the kit's ``sky130A_mr.drc``, whose npc.2 text matches the
  sign-off log. The set of cells repair can swap in was derived from Liberty functions, not
  read from the placer.
