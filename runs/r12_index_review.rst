R12: index and width review of the RTL
======================================

Every signal-indexed select, every indexed part-select (``+:``, ``-:``) and every explicit
width cast in the RTL was traced to the range its index or value can take. The build uses
LANES = 3 (USERS = 12), and the arrays that a parameter sizes were also checked for LANES 4
to 6. The tree reviewed is commit 351e82a with the decoder's beat guard (writes only for
beats 0 to 2) applied. Static lint reports no width or range warning, so the cases left are
indices that are wider than their array and casts that keep fewer bits than the value can
need.

Four accesses are real. Three are reads that run past the end of their array in normal
traffic, with the value landing in a register that nothing uses in that cycle. They change no
output, but synthesis and a model that wraps the index load different values into those
registers, which is the kind of difference that sign-off's register comparison reports. The fourth is a
write in the lane estimator with the same shape as the decoder's beat-3 write: no run
reaches it, and only the lane's pass length keeps it in range.

Real cases and their fixes
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Place
     - Out-of-range access
     - Fix
   * - combiner.sv:318
     - ``b_acc <= store[a_row][a_index]`` reads position 10 of a 10-entry row on every noise
       word (index 10), in every job
     - Replace the ``end else begin`` at line 317 with
       ``end else if ((a_index < 4'd10) && (int'(a_row) < ROWS)) begin``, so that
       ``b_acc`` holds on noise words. Only soft words use it.
   * - job_sched.sv:291 (through line 237)
     - ``k1_offset <= act_off[k_request_user][0]`` reads users 12 to 15 while the context
       walk runs past the last user (walk_count 12 to 17), after every reset, resync and
       change of CTRL.enable
     - ``assign k_request_user = (walk_active && (walk_count < 5'(USERS))) ? UW'(walk_count) : apply_user;``
   * - job_sched.sv:535, 570, 571, and 562, 563 through s1_user to s6_user (index formed at line 469)
     - ``act_en``, ``act_off``, ``run`` and ``start_subframe`` are read for users 12 to 15
       at scan_count 0 and 49 to 57 of every 58-cycle round, into ``s1_enable``,
       ``s1_offset``, ``s1_offset0``, ``ev_running`` and ``ev_first``
     - ``assign scan_user = scan_issue ? UW'(scan_index >> 2) : '0;``. The user then
       stays in range along the whole scan pipeline.
   * - lane_estimate.sv:358, 360
     - ``soft_value[soft_count]`` (10 entries, 4-bit count) is written once for each E-DPCCH
       symbol. Only the data pass length of 1,280 words (lane.sv:159) keeps the count at 10,
       and nothing checks it.
     - Write through a loop, so that no index can pass the end (the listing follows)

The estimator fix replaces lines 357 to 361 with this::

          for (int k = 0; k < 10; k++) begin
            if (soft_count == 4'(k)) begin
              if (mac_acc[35:20] == 16'h0000 || mac_acc[35:20] == 16'hffff) begin
                soft_value[k] <= mac_acc[20:9];
              end else begin
                soft_value[k] <= mac_acc[35] ? 12'h800 : 12'h7ff;
              end
            end
          end

For LANES = 4 the job scheduler's two reads stay in range by width (16 users, 64 entries),
and for LANES 5 and 6 they leave the range as they do for 3. The fixes add no branch arm that
the bench cannot reach. On a copy, they leave the twelve bench runs passing and lint
unchanged for LANES 3 to 6.

Proposed assertions
-------------------

These cover the guarantees that come only from another module, or from a register that
wraps, and that nothing checks now. Each was added to a copy and held in all twelve bench
runs. The job scheduler and result queue ones were also proved by k-induction.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Line to add before ``endmodule``
   * - combiner
     - ``for (genvar l = 0; l < LANES; l++) begin : g_word_checks assert property (@(posedge clk) disable iff (!rst_n) cmb_valid[l] |-> (int'(cmb_user[l]) < USERS) && (cmb_sfslot[l] != 2'd3) && (cmb_index[l] <= 4'd10)); end``
   * - combiner
     - ``assert property (@(posedge clk) disable iff (!rst_n) int'(last_lane) < LANES);``
   * - lane_estimate
     - ``assert property (@(posedge clk) disable iff (!rst_n) write_back && (op == OP_SOFT1) |-> soft_count < 4'd10);``
   * - lane
     - ``assert property (@(posedge clk) disable iff (!rst_n) accept |-> (job_c0 < 14'd10240) && (job_slot < 4'd15));``
   * - job_sched
     - ``assert property (@(posedge clk) disable iff (!rst_n) ev_live |-> int'(ev_index) < ENTRIES);``
   * - job_sched
     - ``assert property (@(posedge clk) disable iff (!rst_n) staged |-> int'(staged_index) < ENTRIES);``
   * - job_sched
     - ``assert property (@(posedge clk) disable iff (!rst_n) d_valid |-> int'(d_index) < ENTRIES);``
   * - job_sched
     - ``assert property (@(posedge clk) disable iff (!rst_n) k3_valid |-> int'(k3_user) < USERS);``
   * - job_sched
     - ``assert property (@(posedge clk) disable iff (!rst_n) (int'(group) < GROUPS) && (int'(result_user) < USERS) && (int'(stage_index) < ENTRIES) && (int'(drop_index) < ENTRIES));``
   * - res_queue
     - ``assert property (@(posedge clk) disable iff (!rst_n) (head < 3'(SPARE)) && (tail < 3'(SPARE)));``

Review table
------------

Classes are W (safe by width), G (safe by a guard in the same module), U (safe by a
guarantee from another module or from the register interface) and REAL. Line numbers are
those of the reviewed tree. Ranges are given for LANES = 3, and for other lane counts where
they differ.

.. list-table::
   :header-rows: 1
   :widths: 17 25 9 17 6 26

   * - Place
     - Access or cast
     - Size
     - Index or value
     - Class
     - Evidence
   * - combiner.sv:312
     - ``store[a_row][p]``
     - 36 rows (48, 60, 72)
     - a_row 6 bits (7 at LANES 6), 0 to 35 in every run
     - U
     - a_row is 3 x user + slot. A valid word has an open user (line 159) and slot 0 to 2
       (line 163). Otherwise the user comes from a lane, job_user < USERS (job_sched.sv:1124)
       and cmb_sfslot = slot mod 3 (lane.sv:108). No assertion, the combiner one above is
       proposed.
   * - combiner.sv:318
     - ``store[a_row][a_index]``
     - 10
     - a_index 0 to 10
     - REAL
     - 554 reads at index 10 over the twelve runs, all on noise words (monitor), fix above
   * - combiner.sv:324
     - ``noise_sum[a_user]``
     - 12 (16, 20, 24)
     - a_user 4 bits (5 at LANES 5, 6)
     - U
     - As line 312. W at LANES 4. No run reached 12 or more. Combiner assertion proposed.
   * - combiner.sv:129, 130
     - ``cmb_valid[lane]``, ``grant[lane]``
     - LANES
     - last_lane + offset, reduced once
     - G
     - Needs last_lane < LANES. It resets to 0 and loads only grant_lane (line 172).
       Assertion proposed.
   * - combiner.sv:381, 406 to 409
     - ``user_lost``, ``user_subframe``, ``user_base``, ``user_thr``, ``user_error`` at
       ``[read_pick]``
     - 12
     - read_pick 4 bits
     - G
     - read_pick is 0 or a loop value below USERS (line 181)
   * - combiner.sv:396 to 400
     - ``dec_soft[8 * p +: 8]``
     - 80 bits
     - p below 10
     - W
     - loop constant
   * - combiner.sv:284, 291
     - ``ROW_BITS'(3 * user + slot)``
     - 6 bits (7 at LANES 6)
     - 0 to 35 valid, up to 96 from an unknown user
     - G
     - Truncation only for words that word_open discards (line 163)
   * - combiner.sv:290
     - ``USER_BITS'(word_user)``
     - 4 bits at LANES 3, 4
     - 0 to 31
     - G
     - As line 291
   * - combiner.sv:228
     - 4-bit ``count_next``
     - 4 bits
     - at most expected + 1 = 13
     - U
     - expected = 3 x paths, at most 12 (job_sched.sv:693). No run passed 13.
   * - combiner.sv:303
     - 14-bit ``soft_sum``
     - 14 bits
     - at most 4 paths x [-2,048, 2,047]
     - U
     - Words are 12-bit (asserted at line 438) and each path adds once per position. The
       sum reaches -8,192 to 8,188. No overflow in any run.
   * - combiner.sv:393, 394
     - ``15'(b_read)``, ``12'(rounded >>> 3)``
     - 15, 12 bits
     - 15-bit signed shifted by 3
     - W
     - The shift leaves exactly 12 bits
   * - combiner.sv:131, 159, 181, 226, 227, 244, 250, 252, 262, 357, 366, 368, 405, 417
     - loop and widening casts
     - 
     - 
     - W
     - constants below the width, or widening
   * - ctx_store.sv:85 to 95
     - ``shadow_*[user]`` writes
     - 12 (16, 20, 24)
     - user 5 bits
     - G
     - user_hit requires user < USERS (line 73)
   * - ctx_store.sv:177 to 180
     - ``shadow_*[read_user]`` reads
     - 12
     - 5 bits
     - G
     - line 175
   * - ctx_store.sv:94, 95, 180
     - ``[field[1:0]]``, ``[read_field[1:0]]``
     - 4
     - 2 bits
     - W
     - 
   * - ctx_store.sv:170
     - ``6'(lane_busy)``
     - 6 bits
     - LANES bits
     - W
     - LANES is at most 6
   * - ctx_store.sv:73, 144, 175, 188
     - ``5'(USERS)``, ``10'(i)``, ``32'(commit_pending)``
     - 
     - 
     - W
     - USERS is at most 24
   * - fht_dec.sv:104
     - ``soft_bit[10 * beat + k]``
     - 30
     - beat 0 to 2
     - G
     - line 102 (beat 3 excluded), asserted at line 353
   * - fht_dec.sv:199 to 205
     - ``score_mag``, ``score_neg`` at ``[8 * search_group + 2q (+1)]``
     - 32
     - 0 to 31
     - W
     - search_group 2 bits
   * - fht_dec.sv:84, 86, 343, 346, 348
     - ``bank_load[RM_BASIS[i][4:0]]``, ``info[ETFCI_POS[b]]``
     - 32, 10
     - table constants
     - W
     - constants below 32 and 10
   * - fht_dec.sv:74, 75
     - ``4'(mask_count - 1)``, ``2'(phase - 1)``
     - 4, 2 bits
     - 0 to 15 and 0 to 3 while searching
     - G
     - used only under search_en (line 73), where mask_count is 1 to 16 and phase 1 to 4
   * - fht_dec.sv:84, 86
     - ``13'(signed'(soft_bit))``, negated
     - 13 bits
     - -128 to 128
     - W
     - 
   * - fht_dec.sv:134
     - ``12'(-butterfly[w])``
     - 12 bits
     - magnitude at most 30 x 128 = 3,840
     - W
     - 30 soft bits of at most 128 each, so no sum reaches 4,096
   * - fht_dec.sv:202, 206
     - ``3'(2q + 1)``
     - 3 bits
     - 0 to 7
     - W
     - 
   * - job_sched.sv:291
     - ``act_off[k_request_user][0]``
     - 12 (16, 20, 24)
     - 0 to 15
     - REAL
     - 108 out-of-range reads over the twelve runs. A bounded check fails at step 2. Fix above.
   * - job_sched.sv:535, 570, 571
     - ``act_en``, ``act_off`` at ``[scan_user]``
     - 12
     - 0 to 15
     - REAL
     - 155,159 out-of-range reads. A bounded check fails at step 2. Fix above.
   * - job_sched.sv:562, 563
     - ``run[s6_user]``, ``start_subframe[s6_user]``
     - 12
     - 0 to 15
     - REAL
     - 155,150 out-of-range reads, same fix (line 469)
   * - job_sched.sv:628, 690, 696
     - ``act_en``, ``open``, ``act_thr`` at ``[ev_user]``
     - 12
     - 0 to 15
     - G
     - The result is used only under ev_live. ev_valid implies ev_user < 12 (proved through
       ev_index). The line 469 fix also keeps the index in range.
   * - job_sched.sv:649
     - ``start_subframe[k3_user]`` write
     - 12
     - 0 to 15
     - G
     - k3_valid only for walk users below USERS or apply_user. Proved, assertion proposed.
   * - job_sched.sv:652 to 660
     - ``run``, ``at_last_slot``, ``open`` at ``[ev_user]`` writes
     - 12
     - 0 to 15
     - G
     - under ev_start and ev_live. Proved through ev_index.
   * - job_sched.sv:731
     - ``staged_mask[staged_index]``
     - 48 (64, 80, 96)
     - 6 bits (7 at LANES 5, 6)
     - G
     - staged_user comes from rd_index, and rd_index from drop_index (wraps at 47, line 924)
       or stage_index. Proved, assertion proposed.
   * - job_sched.sv:786, 787
     - ``has_job``, ``key`` at ``[g_user]``
     - 12
     - 4 x group + j
     - G
     - group wraps at GROUPS - 1 (line 819). Proved, assertion proposed.
   * - job_sched.sv:866, 867
     - ``table_*[4 * result_user +: 4]``
     - 48 bits
     - result_user 4 bits
     - G
     - result_user comes only from g_user. Proved, assertion proposed.
   * - job_sched.sv:904, 929, 930, 938, 939, 954
     - ``table_*`` at ``[rd_index]``, ``[read_index]``, ``[d_index]``
     - 48
     - 6 bits
     - G
     - as line 731. Proved, assertions proposed.
   * - job_sched.sv:999 to 1011
     - ``table_*`` writes at ev_index, staged_index, d_index
     - 48
     - 6 bits
     - G
     - under ev_live, staged and d_commit. Proved for LANES 3 to 6, assertions proposed.
   * - job_sched.sv:1076, 1077
     - ``copy_np``, ``copy_code`` at ``[rd_user]``
     - 12
     - 4 bits
     - G
     - under stage_now, rd_user = rd_index / 4 below 12
   * - job_sched.sv:745, 1107, 1143 to 1149
     - loop indices
     - 
     - 
     - W
     - 
   * - job_sched.sv:1162, 1164
     - ``grant_ok[lane]``, ``grant_pick[lane]``
     - LANES
     - (pointer + 1 + i) mod LANES
     - G
     - modulo at line 1161
   * - job_sched.sv:83
     - ``3'(value - 5k)`` in div5
     - 3 bits
     - remainder 0 to 4 for value up to 74
     - U
     - value = s3_since / 512 with s3_since below 38,400, which needs offsets below 38,400
       (Dhole-EDPCCH interface specification, Registers). Other offsets give undefined results for
       that user only, as specified.
   * - job_sched.sv:295, 297, 473
     - ``17'(k2_distance +- 38,400)``, ``16'(s2_since + 38,400)``
     - 17, 16 bits
     - inside one frame
     - U
     - same offset rule, and chip_fc below 38,400 (buf_writer.sv:65)
   * - job_sched.sv:380 to 382, 481
     - ``16'(round_x_raw + ...)``, ``14'(...)``, ``15'(...)``, ``14'(round_base_up - late)``
     - 14 to 16 bits
     - below 38,400, 10,240 and 20,480
     - U
     - chip_bi below 10,240 and chip_fc below 38,400 (buf_writer.sv:73, 65)
   * - job_sched.sv:237, 329, 469, 903
     - ``UW'(walk_count)``, ``EW'(scan_count - 1)``, ``UW'(index >> 2)``
     - 4 and 6 bits
     - walk up to 17, scan 0 to 57
     - G
     - The dropped bits matter only outside k_request and scan_issue (lines 236, 328)
   * - job_sched.sv:563, 628, 693
     - ``4'(3 x start_subframe)``, ``3'(en)``, ``4'(3 x paths)``
     - 4, 3, 4 bits
     - at most 12, 4, 12
     - W
     - k3_subframe is 0 to 4, paths at most 4
   * - job_sched.sv:97, 107
     - ``3'((slot x 11) >> 5)``, ``1'((a - b) >> 15)``
     - 3, 1 bits
     - 0 to 5, sign bit
     - W
     - The 1-bit cast takes the sign on purpose
   * - job_sched.sv:186, 188, 193, 215, 226, 236, 328, 366, 581, 624, 669, 692, 725, 785, 819, 824, 873, 920, 924, 975, 1018, 1124, 1161, 1178
     - constant, loop and widening casts
     - 
     - 
     - W
     - USERS, ENTRIES, ROUND and WALK_END fit their widths for LANES 3 to 6
   * - lane_estimate.sv:358, 360
     - ``soft_value[soft_count]`` write
     - 10
     - 4 bits
     - REAL
     - no run exceeds 9, but no check holds it (see above). A copy with a 1,408-word data
       pass shows the proposed assertion fail.
   * - lane_estimate.sv:83
     - ``pilot_bits[pilot_count[2:0]]``
     - 8
     - 3 bits
     - W
     - 
   * - lane_estimate.sv:226 to 266, 334 to 341
     - ``held[{op, b}]``, ``weight[...]``, ``noise_sum[op == ...]``
     - 4, 4, 2
     - 2 or 1 bits
     - W
     - 
   * - lane_estimate.sv:107
     - ``14'((15'(z) - 15'(prev)) >>> 4)``
     - 14 bits
     - magnitude at most 512
     - W
     - symbols are at most 256 x 16 = 4,096 (lane_despread.sv:135)
   * - lane_estimate.sv:334
     - ``mac_acc[21:0]`` noise sum
     - 22 bits
     - at most 7 x 2 x 512^2 = 3,670,016
     - U
     - needs N_p at most 8 (Dhole-EDPCCH interface specification, Registers). No run overflowed.
   * - lane_estimate.sv:127, 133, 162, 236, 248, 255, 341, 395, 397, 398
     - widening casts, and a cast after the saturation test
     - 
     - 
     - W
     - 
   * - lane.sv:118
     - ``9'((row_product x 113) >> 15)``
     - 9 bits
     - w / 10, at most 511
     - U
     - exact for w below 5,120 (checked for all 5,120). c0 is below 10,240 by the reduction
       at job_sched.sv:594. Lane assertion proposed.
   * - lane.sv:98, 108, 131, 134
     - table lookup by compare, ``2'(slot mod 3)``, ``6'(...)``, ``3'(sum mod 5)``
     - 
     - 
     - W
     - 
   * - lane_despread.sv:85, 86, 92, 93, 135
     - ``chips[j][8a+3 -: 4]``, ``descrambled[j][2a]``, ``14'(signed'(...))``
     - 
     - loop constants
     - W
     - 
   * - lane_mac.sv:34, 91
     - ``36'(signed'(...))``, ``36'(negate)``
     - 
     - 
     - W
     - widening
   * - lc_jump.sv:24, 25
     - ``LC_Y_START[s]`` under ``slot == 4'(s)``
     - 15
     - loop
     - W
     - slot 15 gives the all-ones default
   * - lane_xbar.sv:114
     - ``bank_rdata_valid[pending_macro[2][l]]`` (assertion only)
     - 10
     - 4 bits
     - U
     - rd_macro wraps at 9 (lane.sv:188), asserted at line 113
   * - dmd_port.sv:42, 111
     - ``9'((word x 3277) >> 15)``
     - 9 bits
     - up to 819 for word 8,191
     - G
     - words of 5,120 and above never read the macro (b_zero, line 158). Exact below that.
   * - dmd_port.sv:34 to 37
     - ``6'``, ``5'``, ``3'``, ``4'`` in macro_of
     - 
     - at most 46, 18, 4, 9
     - W
     - 
   * - res_queue.sv:71, 97, 116
     - ``entry[head]``, ``entry[tail]``
     - 7
     - 3 bits
     - G
     - both wrap at SPARE - 1 (lines 127, 130). Proved, assertion proposed.
   * - res_queue.sv:67
     - ``14'(age_raw + 10,240)``
     - 14 bits
     - 1 to 10,239
     - U
     - chip_bi and rq_base below 10,240 (buf_writer.sv:73, job_sched.sv:491 to 495)
   * - res_queue.sv:68, 78, 97, 127 to 132
     - constant and 1-bit casts
     - 
     - 
     - W
     - 
   * - cdc_fifo.sv:117, 178
     - ``entry[wr_bin[ADDR-1:0]]``, ``entry[rd_bin[ADDR-1:0]]``
     - 8, 4, 2
     - ADDR bits
     - W
     - every instance has a power-of-two depth
   * - ahb_regs.sv:31, 68
     - ``4'(LANES)``, ``32'(haddr[9:5])``
     - 
     - 
     - W
     - 

What was run
------------

The bench was built from a copy of the tree with a monitor bound into the combiner, job
scheduler, lane estimator, result queue and decoder. It counted every cycle in which an
index above passed its array, and the value checks marked in the table. All twelve runs
passed. Only the three real reads counted. Every other count was zero:

::

    OOR combiner b_acc store[.][a_index] any     count 554
    OOR job_sched act_*[scan_user] any           count 155159
    OOR job_sched act_off[k_request_user] any    count 108
    OOR job_sched run[s6_user] any               count 155150
    OOR lane_estimate soft_value[soft_count] write count 0

The same twelve runs on the copy with the four fixes and all proposed assertions passed,
and the job scheduler counts dropped to zero.

The job scheduler was checked alone with SymbiYosys, reading the RTL through the slang
frontend, from a reset in the first cycle:

.. list-table::
   :header-rows: 1

   * - Check
     - LANES
     - Result
   * - proposed assertions, tree as reviewed, k-induction to depth 12
     - 3, 4, 5, 6
     - pass
   * - scan_user and k_request_user below USERS, tree as reviewed, bounded to 70 cycles
     - 3, 5
     - fail at step 2
   * - same, tree as reviewed
     - 4
     - pass (in range by width)
   * - all of the above with the two scheduler fixes, k-induction to depth 12
     - 3, 4, 5, 6
     - pass
   * - result queue pointer assertion, k-induction
     - 
     - pass (fails with the wrap moved to 7)

Not checked
-----------

The combiner and the lane estimator were not proved alone. Their free inputs break the
upstream rules that they rely on, so their rows rest on the reasoning in the table and on the
bench monitors. The slang frontend refuses ``|->`` under ``disable iff``, so the formal runs
used the equivalent ``!a || b`` form of the scheduler assertions. Synthesis, equivalence and
the sign-off checks were not run on the fixes.
