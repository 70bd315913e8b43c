================================
Dhole-EDPCCH integration notes
================================

``edpcch_det`` is a hard block of one flat level for the strip between the
front end to the north and the E-DPDCH demodulator to the south. The chip
carries three copies, one per sector, each with its own samples, demodulator
port and AHB slave. These notes tell you how to connect, clock, reset, power and
test one copy, and which views you receive. The ports and registers are given in
the Dhole-EDPCCH interface specification.


Outline and pins
================

The outline is a 6 to 1 rectangle, set at RTL freeze from 44% utilisation of
the frozen netlist. The die is 7,006.26 x 1,185.92 um and the core 6,985.10 x
1,164.16 um, larger than the first estimate of about 6,850 x 1,140 um, because
synthesis gives about 1.8 times the planned 38,000 cells. The ten
macros stand in one east-west row through the middle, so every signal runs in
the bands north and south of the row and no signal of yours may cross the block
above met4. Exact pin positions and layers are in the LEF abstract.

=======  ===============================================================
Side     Pins
=======  ===============================================================
North    ``smp_valid``, ``smp_slot``, ``smp_frame``, ``smp_data[15:0]``,
         ``clk_cpri``, ``cpri_rst_n``, and at the centre ``clk_core``,
         ``core_rst_n`` and ``test_clk``
South    ``dmd_rd_*`` and ``res_*``
West     ``ahb_*``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``,
         ``scan_in[9:0]``, ``scan_out[9:0]``
=======  ===============================================================


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Clock
     - Period
     - Root in the block
     - Tree
   * - ``clk_core``
     - 13.02 ns
     - north centre, ``u_clk_mux_core``
     - spine to the east and west, a branch down each macro channel
   * - ``clk_cpri``
     - 16.276 ns
     - north centre, ``u_clk_mux_cpri``
     - local
   * - ``hclk``
     - 20 ns
     - west end, ``u_clk_mux_hclk``
     - local
   * - ``test_clk``
     - 40 ns
     - north centre, beside ``clk_core``
     - delayed legs to the three muxes

Every tree must keep skew within 0.6 ns and insertion within 3.5 ns at ss. The
timing model carries the measured insertion of each clock, so you can balance
the chip tree against it.

The three functional clocks are asynchronous to each other, and the block
synchronises every crossing itself. You must not add paths between them outside
the block.

The table gives the insertion from each clock pin to the block's registers, the
mean of early and late arrival at each register clock pin with the on-chip
derates of sign-off applied, SRAM clock pins left out. The figures come from
``make views`` on run R23 (layout of the flow of commit e5f3d81), which writes
them to ``edpcch_det_MODE.clocks.tsv`` in the views folder. Note that at ss the
``clk_core`` registers spread over 0.92 ns, up to 3.94 ns, and the
``test_clk`` registers reach 3.99 ns, more than the tree targets above (see
open items).

.. list-table:: Insertion delay in ns, mean (earliest to latest register), run R23
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_core``
     - func
     - 3.61 (3.02 to 3.94)
     - 2.01 (1.70 to 2.19)
     - 1.32 (1.11 to 1.45)
   * - ``clk_cpri``
     - func
     - 1.21 (1.21 to 1.21)
     - 0.66 (0.66 to 0.66)
     - 0.44 (0.44 to 0.44)
   * - ``hclk``
     - func
     - 1.98 (1.97 to 2.00)
     - 1.10 (1.09 to 1.11)
     - 0.74 (0.73 to 0.74)
   * - ``test_clk``
     - shift
     - 3.66 (3.07 to 3.99)
     - 2.03 (1.72 to 2.22)
     - 1.34 (1.13 to 1.47)

The sample inputs are timed from the ``clk_cpri`` pin of the block, because the
front end launches from that clock at the boundary. Keep the front end's launch
clock equal to the ``clk_cpri`` that you deliver to the block's pin. The
demodulator and AHB budgets count from the mean clock arrival at the block's
registers, so the demodulator and the AHB fabric must sit on chip trees of
``clk_core`` and ``hclk`` balanced with the block's own insertion.


Port budgets
============

Each budget is the delay of the SDC, in ns, that the block is signed off
against. For an input, max is the latest arrival after the reference edge and
min the earliest change. For an output, max is the time that the outside needs
before the next edge, and a negative min is the time it holds the value after
the edge. Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output
carries 10 fF.

In the standalone SDC, each budget that counts from the mean clock arrival is
written with ``-reference_pin`` on the register whose arrival lies nearest the
mean at all three corners. On run R23 every reference arrival lies within 2 ps of
its clock's mean. The timer then counts a
``-max`` delay from that pin's late arrival and a ``-min`` delay from its early
arrival. If your tools time the block without its netlist, add the reference
register's late arrival to each ``-max`` input delay and its early arrival to
each ``-min`` one, and take them off the output delays in the same way. The
view check writes these arrivals for each mode and corner into
``check/references_MODE_CORNER.tsv`` of the views folder. The next table gives
them for run R23.

.. list-table:: Reference pin arrivals in ns, late / early, run R23
   :header-rows: 1
   :widths: 8 12 38 14 14 14

   * - Mode
     - Clock
     - Reference pin
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - ``clk_core``
     - ``u_combiner.store[12][5][3]$_DFFE_PP_/CLK``
     - 3.793 / 3.430
     - 2.109 / 1.908
     - 1.388 / 1.256
   * - func
     - ``clk_cpri``
     - ``u_smp_fifo.entry[2][0]$_DFFE_PP_/CLK``
     - 1.269 / 1.146
     - 0.692 / 0.626
     - 0.464 / 0.419
   * - func
     - ``hclk``
     - ``u_cmd_fifo.entry[3][11]$_DFFE_PP_/CLK``
     - 2.083 / 1.883
     - 1.157 / 1.046
     - 0.773 / 0.699
   * - shift
     - ``test_clk``
     - ``u_combiner.store[15][5][0]$_DFFE_PP_/CLK``
     - 3.840 / 3.472
     - 2.137 / 1.933
     - 1.405 / 1.271

.. list-table:: Functional mode (``edpcch_det_func.sdc``)
   :header-rows: 1
   :widths: 40 14 18 14 14

   * - Ports
     - Clock
     - Counted from
     - Input max / min
     - Output max / min
   * - ``smp_valid``, ``smp_slot``, ``smp_frame``, ``smp_data``
     - ``clk_cpri``
     - clock pin
     - 7.3 / 0.8
     -
   * - ``dmd_rd_valid``, ``dmd_rd_addr``, ``res_ready``
     - ``clk_core``
     - mean arrival
     - 5.9 / 0.5
     -
   * - ``dmd_rd_ready``, ``dmd_rd_data_valid``, ``dmd_rd_data``, ``res_*``
       outputs, ``scan_out[7:0]``
     - ``clk_core``
     - mean arrival
     -
     - 5.2 / -0.4
   * - ``scan_out[8]``
     - ``clk_cpri``
     - mean arrival
     -
     - 5.2 / -0.4
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - mean arrival
     - 9.0 / 1.0
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``scan_out[9]``
     - ``hclk``
     - mean arrival
     -
     - 9.0 / -1.0 (``scan_out[9]`` 5.2 / -0.4)
   * - ``core_rst_n``, ``cpri_rst_n``, ``hresetn``
     - none
     - port
     - 10.0 max delay to the synchronisers, no hold
     -

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 by
case analysis, so you must tie or drive them low.

.. list-table:: Scan shift mode (``edpcch_det_shift.sdc``)
   :header-rows: 1
   :widths: 40 14 18 14 14

   * - Ports
     - Clock
     - Counted from
     - Input max / min
     - Output max / min
   * - ``scan_en``, ``scan_in``, and every functional data input
     - ``test_clk``
     - mean arrival
     - 10.0 / 1.0
     -
   * - ``scan_out`` and every functional output
     - ``test_clk``
     - mean arrival
     - 
     - 10.0 / -1.0

In shift mode ``test_mode`` and the three reset pins are held at 1.


Resets
======

``core_rst_n``, ``cpri_rst_n`` and ``hresetn`` are asynchronous and active low.
You can assert and release them in any order and at any time, and each domain
can be reset alone while the others run. Every reset must be held low for at
least 100 ns. Each is released inside the block through a ``rst_sync`` in its
own domain, two or three edges of that domain's clock after the pin rises, and
each crossing sees the other domains' resets through ``sync_2ff``
synchronisers, so you need no reset synchroniser outside the block. The
four-state reset check asserted each reset alone in mid-run on the final
netlist of run R23 and found every control output known. In test mode the
``rst_sync`` cells pass their pins straight through, and the three reset pins
must be held at 1 during shift.

While ``hresetn`` is low, the AHB bridge drives ``ahb_hreadyout`` high and
``ahb_hresp`` low from the third rising ``hclk`` edge after the fall. Before
that edge both are undefined, because the two registers that answer during the
bridge's reset have no reset of their own and are known only after the second
edge. ``hclk`` must therefore run for at least two edges while ``hresetn`` is
low, which a 100 ns reset gives at the nominal ``hclk`` period.

The bridge leaves its own reset two ``hclk`` edges after ``hresetn`` rises. A
transfer that your master presents before then, such as one in the first cycle
after the rise, is answered with a two-cycle ERROR response and has no effect,
so you must retry it. ID answers from the bridge's first cycle after its
release (address phase at the third edge after the rise). The bridge sees the
core reset through its own synchroniser, which starts again with the bridge,
so the other registers answer from the fifth edge after the rise and give ERROR
before it. Each of these counts grows by one when ``hresetn`` rises too close
before an ``hclk`` edge for the synchroniser to take it.


Power
=====

The block has one supply net and one ground net for cells and macros. The
grid uses met1 rails, met4 stripes and met5 straps, and you feed it where your
straps meet the block: met5 at the west and east edges and met4 at the north and
south edges. No other layer carries supply across the boundary.

The block draws 206.9 mW at ss with the activity of the sustained workload
(sign-off power check of run R23): 84.2 mW in the logic (clock 31.2, sequential
45.2, combinational 7.9) and 122.6 mW in the ten SRAMs, whose figure is only
what their typical Liberty and the sign-off configuration's 8 mW a macro state.
Its static drop must stay under 3% of 1.6 V on each rail, counted from those
edge feeds; on run R23 it is 0.90% on ``VDD`` and 0.87% on ``VSS``, so the block
uses 30% of that budget. That is the block's share only. The drop of your grid up
to the block's edges adds to it, so you must budget it separately.


Test access
===========

Scan uses ten chains, one domain each, so no chain crosses between clock trees
and no lockup latch is needed. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The lengths are those that the floorplan and scan check
traced on the final layout of run R23. The scan shift check shifted random data
through every chain of that run's final netlist with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Chain
     - Ports
     - Domain
     - Flops
   * - 0 to 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - clk_core
     - 2,324 (i = 0, 1, 3, 4, 6), 2,325 (i = 2, 5, 7)
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - clk_cpri
     - 185
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - hclk
     - 292

The chain order follows placement, so the lengths can change with each layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - Functional
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``core_rst_n``, ``cpri_rst_n``, ``hresetn``
     - as needed
     - 1
     - 1
   * - ``test_clk``
     - unused
     - 25 MHz or less
     - 25 MHz or less

``test_mode`` is static. With it at 1, the three clock muxes select
``test_clk``, the clock gates are open, the reset synchronisers are bypassed and
the macros are deselected whenever ``scan_en`` is 1. ``scan_en`` is timed as a
data input against ``test_clk`` in shift mode. The legs of ``test_clk`` inside
the block are delayed to balance the three trees in shift. The block is timed
in two modes, functional and scan shift. Capture is not a separately timed
mode.


Views
=====

``make views`` builds every view from the final database of ``make final`` into
``build/views``, and ``make check-views`` reads each one back. Each stage is
redone only when the content of its inputs changes. The parasitics are taken
from the sign-off run (``SIGNOFF_OUT``, or ``VIEW_SPEF_DIR`` for another
folder). None of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - File
     - Content
     - Read-back check
   * - GDS
     - ``edpcch_det.gds``
     - copy of the final layout, cells and macros merged, pins on the pin and
       drawing datatypes
     - checked with the LEF (next row)
   * - LEF
     - ``edpcch_det.lef``
     - outline, every signal pin with its layer and shape as placed, ``VDD``
       and ``VSS`` on met4 and met5, obstructions over every layer in use
     - the outline equals the GDS boundary, each signal pin shape is a GDS
       pin shape of the same layer with the pin's label on it, the supply
       shapes are metal in the GDS and labelled, every feed point of the
       sign-off configuration lies on a supply shape of its layer, and met1
       to met4 are closed over the whole outline
   * - Liberty
     - ``edpcch_det_MODE_CORNER.lib``
     - one cell ``edpcch_det`` for each mode (func, shift) at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95, with setup and hold of every input,
       clock to output of every output and the insertion of each clock pin
     - the model is timed in a wrapper against the same port budgets, and
       each port's setup and hold slack must be within 50 ps of the flat
       netlist's with the SPEF
   * - Netlist
     - ``edpcch_det.v``, ``edpcch_det_pg.v``
     - for simulation, without fill and tap cells; for LVS, with supply
       connections and every cell but fill
     - no fill or tap cell in the first, every instance of the first in the
       second, every instance of the second on ``VDD`` and ``VSS``, and the
       ports of both equal to the LEF pins
   * - SPEF
     - ``edpcch_det_CORNER.spef``
     - sign-off extraction of each corner
     - every net with a load is annotated on the simulation netlist
   * - SDC
     - ``edpcch_det_func.sdc``, ``edpcch_det_shift.sdc``
     - each mode's constraints with reference pins in place of the sign-off
       helper, and propagated clocks
     - a fresh timer session on the simulation netlist and SPEF reads it with
       no warning, and ``check_setup`` finds no unconstrained endpoint, loop or
       clock fault

Use the func model for functional timing and the shift model for scan shift.
The shift model has different arcs, since every clock pin but ``test_clk`` is
idle and every port is timed against ``test_clk``. Each model was written in a
timer session with only its own corner loaded, from the standalone SDC without
its ``set_driving_cell`` line, so that no driver is counted into the arcs. The
models carry the sign-off derates and clock uncertainties. A model written with
several corners loaded would take the slow corner's delays into the fast model and hide
hold misses at the chip level. The models of run R23 show each corner's own delays:
the func clock-to-output of ``dmd_rd_data_valid`` is 8.91 ns at ss, 4.85 ns at tt and
3.22 ns at ff (first table entry of each model). Antenna diodes stay
in both netlists, because their pin load is in the extraction.

Two kinds of port are left out of the model comparison and listed in its
report. A reset pin is bounded by a maximum delay that ignores clock latency,
which a timing model cannot carry, so the model times it as a recovery check
from the clock pin instead. On run R23 this gives the model more slack than the
block's own timing at every reset pin, most at ``core_rst_n``: 3.71 ns at ss,
2.05 ns at tt and 1.35 ns at ff in func mode. The unread inputs
``ahb_htrans[0]`` and ``ahb_hwdata[30:24]`` have no path.

The checks ran on the views of run R23 (layout of the flow of commit e5f3d81), by
``make views check-views``, with the results below; all 23 passed. Each check was
also seen to fail once on a bad input, made from the views of run R11 (commit
f72cc34), as the last column says. These bad-input runs were not repeated on later
runs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Result on run R23
     - Failed on (views of run R11)
   * - LEF and GDS
     - PASS: outline equal, 218 signal pins, ``VDD`` and ``VSS`` on met4 and met5
       with all 1,106 feed points on them, met1 to met4 closed
     - a copy of the LEF with ``ahb_hsel`` moved by one pin pitch (2.72 um)
       onto its neighbour's place: no GDS label on its LEF shape
   * - Netlists
     - PASS: 96,419 instances to simulate (10 SRAMs among them), 162,035 for
       LVS, all on both supplies
     - a tap cell added to the simulation netlist: a physical-only cell, and
       an instance missing from the LVS netlist
   * - Liberty
     - PASS in both modes at ss, tt and ff: 406 port slacks each, no difference
       beyond 50 ps. The largest difference is at ``ahb_hwdata[2]`` min in every
       model, where the model gives more hold slack than the block's own timing:
       44 ps in func and 46 ps in shift at ss, 30 and 31 ps at tt, 19 ps at ff.
       At the same port the model gives 36 to 38 ps less setup slack at ss
       (cause below)
     - the ss model given as the ff one: 369 port slacks beyond 50 ps
   * - SPEF
     - PASS at every corner: no loaded net unannotated (178 drivers without
       a load have no wire)
     - the net of ``ahb_hsel`` taken out of the ff SPEF: one loaded net
       unannotated
   * - SDC
     - PASS for both modes at every corner: no warning in reading the SDC or
       in ``check_setup``
     - a copy with the ``clk_core`` reference pin renamed to one that the
       netlist lacks: a warning, then the session stopped at the error


The AHB write-data ports carry the largest differences. At ss in func, the flat hold
path from ``ahb_hwdata[2]`` on run R23 runs from the port over a 0.12 pF net into a
``buf_2`` repair buffer and an ``a22o_1`` to ``u_ahb_regs.hold_data[2]``, with 2.013 ns
of hold slack; the model gives 2.056 ns. So the model asks this port for more setup
time and less hold time than the flat path does: its hold figure errs on the unsafe
side by up to 46 ps, and its setup figure on the safe side. Against the port budgets
the block's own hold slack at the ``ahb_hwdata`` ports is at least 1.147 ns (shift, ff)
and 1.590 ns at ss, so the difference matters only where your own timing with the
model finds less than 46 ps of hold slack at these ports. The model's tables were not
traced further.

SRAM timing views
=================

The SRAM macros have a typical timing view only, which stands in at ss and ff.
Their own delays carry a derate of 0.90 early and 1.10 late, twice the 5% of
the cells, and that is the only allowance for the missing corners. Every figure
at ss or ff that passes through a macro pin is therefore an estimate, the hold
figures at ff most of all, since a real fast macro answers sooner than its
typical view.


Hold buffers
============

Hold buffers must stay under 8% of the standard-cell area, counted on the routed
database. A hold buffer is a cell that repair named ``hold<N>``, or a delay cell
on a signal net. Each buffer goes to the first cause that applies (scan, ports,
macros, crossings, then by the unit of the registers it delays), and to the mode
and corner whose hold path through it has the least slack. A buffer that
delays registers of two units has a row of its own that names both. The table
is the output of ``make hold-causes`` on run R23, with 1,103,223.1 um2 of
standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 14 16

   * - Cause
     - Least hold slack in (cells)
     - Cells
     - Area (um2)
     - Share of cell area
   * - Ports
     - func ss 3, func tt 16, shift ff 501
     - 520
     - 4,986.0
     - 0.45%
   * - Macros
     - func ff 4
     - 4
     - 16.3
     - 0.00%
   * - Scan
     - func ff 253, shift ff 175
     - 428
     - 1,925.6
     - 0.17%
   * - Crossings
     - shift ff 21
     - 21
     - 83.8
     - 0.01%
   * - Lanes (``u_lane``)
     - func ff 118
     - 118
     - 455.4
     - 0.04%
   * - Lane crossbar (``u_lane_xbar``)
     - shift ff 13
     - 13
     - 50.0
     - 0.00%
   * - Job scheduler (``u_job_sched``)
     - func ff 4
     - 4
     - 16.3
     - 0.00%
   * - Context store (``u_ctx_store``)
     - func ff 3
     - 3
     - 11.3
     - 0.00%
   * - Combiner (``u_combiner``)
     - shift ff 2
     - 2
     - 7.5
     - 0.00%
   * - Total (limit 8%)
     -
     - 1,113
     - 7,552.2
     - 0.68%

Most buffers (712 of 1,113) serve shift mode at ff, where every domain runs on
``test_clk`` and the crossings become timed same-clock paths. No buffer fell to the
reset or clock gate classes, which are tried after the four above. The corner is that
of the worst hold path through each buffer on the final layout, which names the corner
that needs the buffer most, not the one at which repair inserted it.


Known limitations and open items
================================

* The view checks, the hold buffers and every figure in these notes come from
  run R23 (layout of the flow of commit e5f3d81), with views built by ``make views
  check-views hold-causes`` from the extraction of that run's sign-off, which gave
  SIGNOFF PASS; only the bad inputs of the view checks come from run R11. Setup and
  hold pass in both modes at ss, tt and ff.
* The ``clk_core`` tree misses its targets at ss on run R23. The project's
  clock-tree check with the sign-off extraction at ss gives ``clk_core``
  insertions of 3.165 to 4.139 ns, a skew of 0.974 ns. In shift, ``test_clk``
  reaches up to 4.187 ns, and the latest insertions of its three trees (core
  4.187 ns, cpri 3.559 ns, hclk 3.838 ns) lie 0.629 ns apart. The limits are
  0.6 ns of skew and 3.5 ns of insertion. At tt (skew 0.528 ns) and ff the
  trees pass. The ``clk_core`` figures include the SRAM clock pins and are
  estimates for that reason. Sign-off's timing, which uses these trees, passes.
* The Liberty models give up to 46 ps more hold slack than the block's own timing
  at ``ahb_hwdata[2]`` (shift, ss), inside the 50 ps bound of their check but on the
  unsafe side (see view checks).
* The SRAM-related figures at ss and ff are estimates from the typical-only
  timing view of the macros (see SRAM timing views).
* The timing models leave out the exceptions that name a ``-through`` or
  ``-to`` point, the crossings' maximum delays among them, and time the resets
  as recovery checks. Crossings stay inside the block, so your timing of the
  ports is unaffected.
* Capture is not timed as a mode of its own.
* The static drop on run R23 is 0.90% of 1.6 V on ``VDD`` (14.4 mV, at bank 4's
  SRAM) and 0.87% on ``VSS`` (13.9 mV, at bank 3's SRAM). It was computed from the
  feed points of the sign-off configuration, not from the chip's grid.
