==========================
Dhole-EDPCCH design review
==========================

The architecture was reviewed against the requirements before any design work,
and again in a second round that worked further cases through it. Each row gives
a failing case found in the architecture as it then stood, its severity, the fix
now in the specification, and the test or run that covers it.

Top-level runs are named by their case (for example ``workload``), unit
benches by their unit, the project's own checks by their script, and flow runs
by the stage they reach. In the sign-off bench check of 07:31 UTC on commit 246923c, all
eleven top-level runs passed in Verilator, and the unit bench ``fht_dec`` gave
``fht_cycles_per_user`` 102. This table records no other outcome. The other
unit benches, the scripts, the flow stages and the sign-off checks are named as
the cover that each case needs, and their results belong in the run table.
Where a run covers only part of a case, the row says which part.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Path 0's E-DPCCH pass wrote back the next slot's long-code state. A
       path 200 chips later descrambled with a code one slot ahead, and with
       path 0 off or dropped the state never advanced.
     - Every job derives its own start state from the code number and slot
       index. Nothing writes code state back.
     - ``spread`` (four paths over 256 chips, path 0 off in one user, across
       slot 14 and the frame wrap). Unit benches ``lc_jump`` (slots 0 to 14,
       several codes), ``lane`` (jobs from the model's start states) and
       ``sched`` (one user across slot 14 and the frame wrap)
   * - DR-2
     - high
     - Frame chip 0 lands on four buffer phases in turn, and results carried
       no base, so the demodulator read the wrong chips three frames in four.
     - ``res_base`` on every result. Word addresses of 5,120 and above return
       zero.
     - ``frames4`` runs two frames and a subframe at a chip gap of 1, with
       frame chip 0 at buffer indices 0 and 7,680 and subframe starts on
       every multiple of 2,560, and checks ``res_base`` and a full read-back
       of every subframe. ``frames4_long``, which runs beside the sign-off
       bench, takes the same users over four frames and a subframe, so that
       frame chip 0 also lands at 5,120 and 2,560, with the same checks.
       ``collisions`` reads words 5,120 and above
   * - DR-3
     - high
     - A job could start a full slot after ready and finish after the
       subframe's first chips were overwritten, with no flag. A blocked result
       port let the next subframe add onto unread soft bits.
     - Earliest-deadline-first service, a 1,800-chip start limit, the oldest
       valid chip, and a decoder that is never blocked (a full queue drops and
       counts). The read window is stated in the interface.
     - ``overload`` (drops at a chip gap of 8), ``backpressure`` (expiry in
       the queue, drops at a full queue), and the testbench's own check in
       every run that a result without ``res_error`` is taken before its
       first chip is overwritten. Unit benches ``sched`` (1,800-chip drop)
       and ``combiner`` (a full queue drops and still clears the store)
   * - DR-4
     - high
     - A dropped job never delivered its path, so the user was never decoded
       and its stale sums leaked into the next subframe.
     - A drop token counts as the path's contribution, the result carries
       ``res_error``, and the store is cleared when the user's next subframe
       is latched, whatever became of the result.
     - Partial at the top level. ``overload`` gives ``res_error`` on the hit
       subframes, but stops after one subframe per user. Unit bench
       ``combiner`` shows the next subframe after a drop starting from a
       cleared store
   * - DR-5
     - high
     - A new context applied at path 0's boundary let a moved path's
       completion pass unseen (the user stopped) or queued a slot twice. A
       boundary between two host writes applied a mix of fields.
     - Shadow copy and per-user commit bit, applied at the user's subframe
       boundary once every old job is queued. Each job copies its fields when
       ready. (Completed by SR-1 and SR-2.)
     - ``ctxchange``, ``commit_between`` (commits written between two
       subframes wait for the next close). Unit bench ``sched`` (commit of a
       live user, random commits)
   * - DR-6
     - high
     - The reset synchronisers were scan flops, so a 0 shifted into one cleared
       its whole domain in mid-shift.
     - ``rst_sync`` passes its pin in test mode and stays off the chains. The
       reset ports are held at 1 by case analysis in shift.
     - ``scripts/scan_shift.sh`` (shift through every chain of the stitched
       netlist), sign-off timing in shift
   * - DR-7
     - high
     - A stock tree from the north-centre root to the end macros needed about
       3.6 ns at ss before any fan-out, against 3.5 ns.
     - Pre-built spine of ganged clkbuf_16 pairs on wide met3, a fishbone
       branch per channel, one cluster level (about 3.2 ns).
     - Clock tree stage of the flow, ``scripts/clock_tree_check.tcl`` at ss,
       tt and ff
   * - DR-8
     - high
     - ``test_clk`` entered at the west edge, so shift insertion was about 6 ns
       on the core tree against 1.6 ns on ``hclk``, and every crossing needed
       about 1.7 ns of hold delay.
     - ``test_clk`` enters beside ``clk_core``, with delayed legs that put all
       three shift insertions within the skew target.
     - Sign-off timing in shift at every corner,
       ``scripts/clock_tree_check.tcl`` in shift
   * - DR-9
     - medium
     - About 11 ns of logic per stage was planned, but scan-flop setup,
       clock-to-Q, skew and 5% variation leave under 10 ns.
     - Budget of 9.5 ns, seven full-adder or mux4 levels plus wire.
     - Flow through global placement, timing of the first netlist at ss with
       scan flops, variation and uncertainty, then sign-off setup
   * - DR-10
     - high
     - Sample-input hold was checked at ff, but with the budget counted from
       the pin it binds at ss, where all 19 inputs missed by about 0.64 ns.
     - Hold checked at every corner, about one dlygate4sd3 per sample input,
       counted under ports.
     - Sign-off hold on ``smp_*`` at ss, tt and ff,
       ``scripts/hold_buffers.tcl`` (breakdown by cause on the routed
       database)
   * - DR-11
     - medium
     - Counting the 65,000 tap cells as placed instances put every ``LANES``
       value far above 38,000 and drove the sizing rule to 3.
     - The target counts placed logic instances only, and taps are stated
       apart.
     - Trial synthesis runs (cells for each ``LANES``), placement run at
       ``LANES`` = 4 (116,592 placed logic instances, 71,445 tap cells counted
       apart)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - A commit that adds a path while the old subframe is still combining
       leaves that subframe one path short forever. Removing a path lets its
       late values corrupt the next subframe with no error.
     - The combiner latches the expected count, threshold, subframe number and
       base at the subframe's first slot-0 ready event, and the commit is
       applied only after every old job is queued.
     - ``ctxchange`` (a path added to a live user, a path turned off with a
       slot-format change). Unit bench ``sched`` (commit at the subframe
       boundary)
   * - SR-2
     - high
     - Applied at the old boundary, two new paths at 5,110 and 5,130 start in
       different slots, so slot 0 never gets both contributions and the
       first result is decoded from 20 of 30 soft bits.
     - One start subframe K per commit. Every path starts at slot 0 of K with
       its slot index taken from its new offset.
     - ``ctxchange`` (a path added to an idle user, an offset moved earlier by
       more than a slot across frame chip 0), ``start_chip`` (K from frame
       chip 0 at a synchronisation, from the ready chip at a close and from
       the last accepted chip at a commit at once). Unit bench ``sched``
   * - SR-3
     - high
     - An asynchronous clear of one FIFO side changed the other domain's inputs
       inside its setup window, and a cleared write pointer made old entries
       look valid and replay.
     - Far resets through two-stage synchronisers, pointers through
       three-stage ones, pushes and pops blocked and the local pointer
       cleared synchronously, no asynchronous reset across domains.
     - ``reset_core``, ``reset_cpri`` and ``reset_hclk`` in mid-traffic, each
       with an access in the first cycle after it. Unit benches ``cdc_fifo``
       (each side reset alone in mid-traffic) and ``ahb_regs`` (core and
       bridge resets under a pending read). Sign-off crossing check
   * - SR-4
     - medium
     - With equal deadlines served in order of readiness, twelve users on one
       offset all finish late and together, and four lose their chips before
       the demodulator can read them.
     - Equal deadlines go by user, then path. The interface states how many
       subframe reads fit and when users must share the port.
     - ``aligned``, which runs beside the sign-off bench: twelve users on one
       frame offset with four paths over 255 chips and eight pilots at the
       nominal chip gap. No job is dropped, every result is taken before its
       first chip is overwritten, and at least eleven subframes are read back
       one after another, as the interface expects. Unit bench ``sched``
       (equal keys by user, then path). ``workload`` reads back every
       result's subframe with the path-0 offsets spread over 256 to 1,280
       chips
   * - SR-5
     - high
     - After a cpri reset the per-user slot counters no longer matched the
       frame, so every later subframe decoded wrong with no error.
     - No slot counters: the slot index comes from the frame chip and the
       offset. At re-synchronisation queued jobs are discarded, each open
       subframe gives one error result, and users restart at a start subframe.
     - ``reset_cpri`` (reset at frame chip 14,500 with both users' second
       subframe open, one error result each, recovery at subframe 0 of the
       next frame), ``resync_open`` (a frame pulse one chip after a slot-0
       ready chip). Unit benches ``buf_writer`` (unexpected frame pulses at an
       odd and an even index) and ``sched`` (re-synchronisation)


Later findings
==============

These were found after the architecture was fixed, by reading the RTL and the
interface, in the testbench runs and in synthesis. The last column gives the
state of each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 24 21 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - LF-1
     - medium
     - A result held in the queue by ``res_ready`` low can outlive its
       subframe's chips, and nothing marks it.
     - The result queue marks a result with ``res_error`` when the chip at
       ``res_base`` is overwritten before the result is taken. ``res_error``
       is the only field that can change while the result waits.
     - ``backpressure`` (seven results expire in the queue)
     - Fixed (with LF-8)
   * - LF-2
     - low
     - The AHB bridge holds HREADYOUT low in reset and then gives an ERROR
       response that answers no transfer. A master that shares ``hresetn``, or
       that was idle, sees ERROR where the AHB-Lite protocol expects a
       zero-wait OKAY.
     - HREADYOUT is 1 and HRESP OKAY in reset. A NONSEQ or SEQ transfer taken
       while the bridge is still in its own reset gets the two-cycle ERROR
       response and has no effect, and no ERROR answers no transfer. The
       interface states the edges after the release from which ID and the
       core registers are served.
     - ``reset_hclk`` (a read and a write in the first cycle after the
       release, each retried, and an ID read in the first cycle after the
       bridge leaves its reset) and the testbench's AHB response assertions in
       every run. Unit bench ``ahb_regs`` (accesses at each of the first five
       edges after the release)
     - Fixed after freeze. Reason: review of the bridge against AHB-Lite,
       case LF-2
   * - LF-3
     - medium
     - A reset pulse shorter than one period of a far clock can be missed by
       that domain's far-reset synchroniser while the cleared pointer still
       arrives, which brings back the replay of SR-3.
     - Every reset must be held low for at least 100 ns. The crossings need
       four ``hclk`` periods (80 ns).
     - Unit bench ``cdc_fifo`` with pulses of 100 to 400 ns. The top-level
       runs use 200 cycles of ``clk_core`` or ``clk_cpri`` and 20 of
       ``hclk``, longer than the minimum
     - Fixed by the rule. The block does not check the pulse length
   * - LF-4
     - low
     - A commit to a running user always skips one subframe, even when its
       offsets do not change.
     - None. The commit is applied after the last path's slot-2 job has become
       ready, when the next subframe has begun, and K must begin at least 256
       chips after the application. The interface gives this as the
       activation time of a commit.
     - ``ctxchange``. Unit bench ``sched``
     - Open, known limitation
   * - LF-5
     - high
     - At a chip gap of 1 a lane job lasts up to about 1,900 chips, so the
       1,800-chip start limit no longer bounds the time of a result. The
       expiry count 10,240 - ((bi - base) mod 10,240) wraps for a result
       enqueued more than 10,240 chips after its first chip. ``overload`` at
       a chip gap of 1 gave user 1's subframe 0 without ``res_error`` 154
       chips after its first chip was overwritten.
     - At enqueue an age (bi - base) mod 10,240 below 7,168 marks the result
       at once, because a valid result is at least 7,488 chips old.
       ``overload`` now runs at a chip gap of 8, where the start limit bounds
       the result time.
     - ``backpressure`` and ``overload``. Unit bench ``res_queue`` (results
       enqueued at ages 7,167, 7,168 and 0, across the buffer wrap, with the
       chip at ``res_base`` written in the enqueue cycle, into the output
       register and behind other results, and random traffic near the wrap
       age). No top-level case enqueues a result after its first chip is
       overwritten
     - Fixed
   * - LF-6
     - low
     - The kit's SRAM simulation model prints one line per macro access (about
       290,000 lines in ``dtx``, a third of its Verilator time), against the
       testbench's time budget. Synthesis refuses a parameter on the macro
       instance, so the RTL cannot switch the printing off.
     - The testbench and the sign-off configuration use the project's own
       behavioural model of the macro (same ports, data after the falling
       edge, no printing). The RTL keeps the plain instance.
     - All eleven top-level runs
     - Fixed
   * - LF-7
     - medium
     - The first estimate was about 36,000 synthesised cells at ``LANES`` =
       4. Trial synthesis gave 85,017 cells at 4 and 68,154 at 3, and the
       placement run at ``LANES`` = 4 placed 116,592 logic instances, against
       a target of about 38,000. The soft-bit store (users x 30 x 14 bits),
       the shadow and active contexts and the per-path job table are
       flip-flops, which the estimate did not allow for.
     - ``LANES`` = 3, the smallest value of the parameter and the nearest to
       38,000, with 12 users. The stores stay flip-flops.
     - Trial synthesis runs, placement run at ``LANES`` = 4, final layout
       at ``LANES`` = 3 (93,490 logic instances, run R10)
     - Open
   * - LF-8
     - medium
     - A result that moves from the queue into the output register in the
       cycle in which the writer overwrites its chip at ``res_base`` loses its
       mark. The output register loads the entry as it was, while the mark is
       written to the entry being left, so the result is offered without
       ``res_error``.
     - The result queue ORs that cycle's mark into the result it loads.
     - Unit bench ``res_queue`` (the next result's chip written in the cycle
       in which that result moves to the output register, with and without a
       new result arriving in the same cycle). No top-level run makes the two
       events meet in one cycle
     - Fixed
   * - LF-9
     - high
     - The combiner scaled each accumulator by a plain shift, without the
       rounding step of the numerics, so soft bits reached the decoder up to
       one LSB low. Decoded words were right at the cases' margins, so the
       first bench passed.
     - The combiner rounds as specified. The cases set each user's DTX
       threshold one step from the exact edge of its own subframe, so that
       any error in the soft values or the noise sum flips a DTX flag.
     - ``workload``, ``dtx``, ``subframes``, ``backpressure`` (the edge
       thresholds)
     - Fixed
   * - LF-10
     - medium
     - Two scan chains ended on the middle stage of a three-stage pointer
       synchroniser, whose output then also drove a scan output.
     - Chain ends skip every synchroniser stage.
     - Sign-off crossings check on the final netlist
     - Fixed
   * - LF-11
     - medium
     - The clk_core spine misses the clock-tree targets after routing:
       3.91 ns insertion and 0.603 ns skew at ss against 3.5 and 0.6, because
       the south branches of the crowded channels are slow on extracted
       wires.
     - The tree was rebuilt by columns in run R12 (the clock section of the
       specification and the clock-tree change review below). It met its aim
       on the placement and global-route estimates but not after routing:
       4.236 ns insertion and 1.197 ns skew at ss on the sign-off extraction.
       Run R13 kept the leaves at clkinv_8 for the clock-pin slew limit:
       4.149 ns and 1.116 ns at ss, skew 0.592 ns at tt.
     - ``scripts/clock_tree_check.tcl`` on the final layout (run R23: 4.139 ns
       insertion and 0.974 ns skew at ss)
     - Open
   * - LF-12
     - medium
     - The testbench compared a read issued just before a word's first write
       with its shadow's old value of that word, which was only the
       simulator's start value. It matched by chance from zero and X starts,
       and the gate-level runs from random flop states failed ``collisions``.
     - The shadow records whether a word's old value is known, and such a
       read is counted as unchecked. No RTL change.
     - ``collisions`` at RTL from random starts (seeds 1 to 5) and the
       sign-off gate-level check (24 of 24)
     - Fixed in the testbench
   * - LF-13
     - high
     - The ECO ran the global-route antenna repair after its detailed route,
       so the jumpers and diodes it added stayed unrouted (opens and dead
       ends), and rerouted nets left shorts at the south-west corner of bank
       7.
     - No antenna repair after the detailed route, and further detailed-route
       calls from the wires left while violations remain.
     - ECO stage log (wiring faults and router violations) and the sign-off
       routing, DRC and LVS checks
     - Fixed in the flow
   * - LF-14
     - medium
     - Nets behind ``test_mode``, long repair-buffer chains and some clock
       branches broke the 0.75 ns slew limit at ss (57 pins, worst 1.18 ns),
       because case analysis hides the test nets from repair and the flow's
       extraction reads lighter than sign-off's.
     - The ECO repairs with the test ports free, strengthens the drivers of
       nets over 0.62 ns and splits slow clock nodes.
     - Sign-off electrical check on the final layout (57 pins over in run
       R10, 30 in run R11, all but five on the lane clock-gate trees; 45 in
       run R12, none on the clock trees, most on slew-repair nets that the
       mend stage rerouted after the ECO's repair; 24 in run R13, after the
       mend stage's own repair, on nets its last routing calls rerouted;
       2 pins on one net in run R15, a net behind ``scan_en`` that case
       analysis held constant, so the final ECO counted no miss there; none
       in runs R19 and R23)
     - Fixed in the flow (run R23: no pin over the limit at any corner). The
       final ECO counts and repairs slew with the
       test ports free (commit cd13b18), runs up to six rounds (commit
       3b9fee1) and leaves global-route overflow to the router (commit
       6f053c6); see ``runs/r19_release.rst``. Trials R18 and R20 on another
       mend layout (run R17's) ended with one to three slew misses on nets
       that detour round SRAM bank 2's south-east corner
       (``runs/r17_release.rst``)
   * - LF-15
     - low
     - The decoder stores soft bits at index 10 x beat + k with a 2-bit beat.
       Beat 3 is never sent, but in the RTL it indexes past the 30-entry
       store. Synthesis and the equivalence proof drop such a write, while the
       sign-off register comparison wraps it onto entries 0 to 7, so 64
       registers differ there.
     - The store is written for beats 0 to 2 only, and a property checks that
       no beat above 2 reaches the decoder. Made after the RTL freeze (commit
       8a57eb7), for the sign-off rtl check of run R11.
     - Sign-off rtl check, unit bench ``fht_dec`` (beat 3 presented)
     - Fixed after freeze
   * - LF-16
     - medium
     - A review of every signal-indexed access found three reads past the end
       of an array in normal traffic (the combiner's row read on noise words,
       the scheduler's context walk and its round scan past the last user) and
       one write kept in range only by the length of the data pass
       (``soft_value[soft_count]``). Synthesis may give any value where the
       RTL gives X, so the register comparison can differ on them.
     - Each access is kept in range, and ten properties check the guarantees
       that come from other modules. Made after the RTL freeze (commit
       8a57eb7).
     - The index review (run record R12), its bounded proofs, and the bench
       with out-of-range monitors
     - Fixed after freeze


Clock-tree change review
========================

The ``clk_core`` tree was rebuilt after run R11 (the clock section of the
specification). The changed plan was reviewed against the requirements alone,
as the first plan was, and the failing cases found are listed here. The last
column gives the state of each.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 24 21 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - TR-1
     - high
     - At the tree stage the insertion at ss was already 3.872 ns on the
       platform's wire estimate, over the 3.5 ns target, and extraction and
       the late derate can only add to it. Balancing only slows early legs,
       so nothing shortens the longest one, and test_clk in shift inherits the
       excess.
     - Give each stage a delay budget at ss that sums to about 3.1 ns with
       extraction and derate, and meet it on the longest legs with strong
       cells and wide wire on the root, node and column nets.
     - ``scripts/clock_tree_check.tcl`` on the sign-off extraction, both modes,
       ss, tt and ff
     - Open (run R23: 4.139 ns at ss)
   * - TR-2
     - high
     - The gated tree leaves the free tree at the mux, so paths from free
       registers into lane registers share almost no clock path and carry the
       on-chip variation of about 3 ns on each side as a hold requirement. The
       gated leg also has one stage more than the free leg.
     - Tap the gates from the free tree below its shared stages, or let each
       gate take the place of a branch, so both legs have equal depth and
       share more of the path.
     - Sign-off hold at ss, tt and ff with 5% on-chip variation; hold buffers
       by cause
     - Open, hold met by repair
   * - TR-3
     - high
     - The three trees in shift are meant to land within the skew target of
       each other, but the core tree alone is about 3.7 ns below its mux, so
       either the legs pad the short trees past 3.5 ns or the spread exceeds
       0.6 ns. Delay cells tuned at ss drift at tt and ff.
     - Lockup latches where a chain passes between trees, and no leg padding,
       with the functional paths between trees untimed in shift.
     - Sign-off timing in shift at ss, tt and ff; scan shift simulation
     - Open (run R23: shift insertions 0.629 ns apart at ss)
   * - TR-4
     - high
     - The west and east halves are not alike about the mux (two outer
       channels west, three east), and the balance comes from smaller cells
       and delay cells tuned at ss, whose delay scales differently from wire
       between corners. Legs balanced at ss can differ by about 0.37 ns at ff
       (estimate of the review).
     - Build the halves alike and balance each level with like cells and
       matched loads, and judge the skew at ss, tt and ff together.
     - ``scripts/clock_tree_check.tcl`` at ss, tt and ff
     - Open
   * - TR-5
     - medium
     - A moved gate's clock pin sits two stages below the mux, while the
       register that makes its enable sits at the end of the tree, which
       shortens the enable's setup budget. In shift, a gate whose enable is
       low would stop its lane's chains.
     - The gates are sdlclkp cells whose test enable is ``test_mode``, so
       every lane clock runs in shift. The enable is timed with propagated
       clocks in both modes.
     - Sign-off slack in func and shift, ``scripts/scan_shift.sh``
     - Covered by design
   * - TR-6
     - medium
     - The outer root nets (about 2 mm), the node nets to three columns, the
       gate feed that crosses the macro row and the gated node nets are long
       single nets with no repeater, which can pass the 0.75 ns slew limit at
       ss once extracted.
     - A length and load limit for every clock net, with repeaters and wide
       wire on the longest.
     - Sign-off electrical check (slew, capacitance) on the routed layout
     - Open (run R23: no clock pin over 0.75 ns at ss, and no register clock
       pin over the 150 ps clock-slew limit at tt, worst 131 ps, with the
       leaves kept at clkinv_8)
   * - TR-7
     - medium
     - The SRAM clock pins may lie on faces away from the channel mouths, and
       the typical-only Liberty makes their load, internal delay and fast-corner
       hold estimates.
     - Give the SRAM clock pins leaves of their own and keep a written margin
       on SRAM timing at ss and ff.
     - Sign-off slack into and out of the macros, marked as estimates in the
       integration notes
     - Open
   * - TR-8
     - low
     - The channel mouths hold the column inverters and branches where the
       channel's signals fan out, and the plan names no layer or rule for the
       column nets. The root cells draw their peak current in one place, and
       electromigration on the clock nets is not checked.
     - Reserve room at the mouths, name the layers, widen the root and node
       nets, spread the root cells along the trunk.
     - Sign-off routing and IR checks; electromigration is not checked
     - Open
