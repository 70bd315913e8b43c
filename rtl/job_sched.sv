// Job scheduler

module job_sched #(
  parameter int LANES = 4,
  parameter int USERS = 4 * LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        chip_valid,
  input  logic [15:0]                 chip_fc,
  input  logic [13:0]                 chip_bi,
  input  logic                        resync,
  input  logic [13:0]                 valid_count,

  input  logic                        enable,
  input  logic [USERS-1:0][23:0]      act_code,
  input  logic [USERS-1:0][3:0]       act_np,
  input  logic [USERS-1:0][15:0]      act_thr,
  input  logic [USERS-1:0][3:0]       act_en,
  input  logic [USERS-1:0][3:0][15:0] act_off,
  input  logic [USERS-1:0]            commit_pending,
  output logic [USERS-1:0]            boundary,

  output logic [LANES-1:0]            job_valid,
  input  logic [LANES-1:0]            job_ready,
  output logic [4:0]                  job_user,
  output logic [1:0]                  job_path,
  output logic [3:0]                  job_slot,
  output logic [13:0]                 job_c0,
  output logic [3:0]                  job_np,
  output logic [24:0]                 job_x_start,
  output logic [24:0]                 job_y_start,
  input  logic [LANES-1:0]            pass_req,
  input  logic [LANES-1:0][3:0]       pass_macro,
  output logic [LANES-1:0]            pass_grant,
  input  logic [LANES-1:0]            lane_rd_valid,

  output logic                        drop_valid,
  output logic [4:0]                  drop_user,
  output logic [1:0]                  drop_sfslot,
  output logic                        sf_open_valid,
  output logic [4:0]                  sf_open_user,
  output logic [3:0]                  sf_open_expected,
  output logic [2:0]                  sf_open_subframe,
  output logic [13:0]                 sf_open_base,
  output logic [15:0]                 sf_open_thr,
  output logic                        sf_resync
);

  localparam int UW       = $clog2(USERS);
  localparam int ENTRIES  = 4 * USERS;
  localparam int EW       = $clog2(ENTRIES);
  localparam int GROUPS   = USERS / 4;
  localparam int GW       = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int DEPTH    = 8;
  localparam int ROUND    = ENTRIES + DEPTH + 2;
  localparam int RW       = $clog2(ROUND);
  localparam int WALK_END = USERS + 5;
  localparam int HOLD     = 12;

  localparam logic [16:0] FRAME_CHIPS = 17'd38400;
  localparam logic [16:0] HALF_FRAME  = 17'd19200;
  localparam logic [13:0] BUF_CHIPS   = 14'd10240;
  localparam logic [13:0] READY_LAG   = 14'd2624;
  localparam logic [13:0] READY_VALID = 14'd2625;
  localparam logic [13:0] DROP_AGE    = 14'd4424;
  localparam logic [13:0] LATE_AGE    = 14'd4421;
  localparam logic [15:0] READY_GUARD = 16'd64;
  localparam logic [16:0] K_GUARD     = 17'd256;

  // define helpers

  function automatic logic [3:0] next_macro(input logic [3:0] macro);
    next_macro = (macro == 4'd9) ? 4'd0 : macro + 4'd1;
  endfunction

  // divide by five as a table of seven inputs, giving quotient and remainder
  function automatic logic [6:0] div5(input logic [6:0] value);
    div5 = {4'd0, value[2:0]};
    for (int k = 1; k < 15; k++) begin
      if (value >= 7'(5 * k)) begin
        div5 = {4'(k), 3'(value - 7'(5 * k))};
      end
    end
  endfunction

  function automatic logic [1:0] mod3(input logic [3:0] slot);
    case (slot)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12:  mod3 = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: mod3 = 2'd1;
      default:                        mod3 = 2'd2;
    endcase
  endfunction

  function automatic logic [2:0] div3(input logic [3:0] slot);
    div3 = 3'((8'(slot) * 8'd11) >> 5);
  endfunction

  // compare a job's age with a limit, from bi - c0 before the modulo
  function automatic logic aged(input logic [14:0] raw, input logic [13:0] limit);
    aged = raw[14] ? (raw >= 15'd22528 + {1'b0, limit}) : (raw >= {1'b0, limit});
  endfunction

  // test whether key a was ready strictly before key b
  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    older = 1'((a - b) >> 15);
  endfunction

  // track the writer

  logic [15:0] fc_last;
  logic [13:0] bi_last;
  logic [13:0] vc_last;
  logic [15:0] tick_last;
  logic [7:0]  chip_count;
  logic        enable_q;
  logic        enable_d;
  logic        flush_request;
  logic        drain;
  logic        drain_round;
  logic        flush;
  logic [15:0] flush_fc;
  logic [15:0] hold_fc;
  logic [13:0] hold_bi;
  logic [13:0] hold_vc;
  logic [15:0] hold_tick;
  logic [7:0]  hold_count;
  logic [RW-1:0] scan_count;
  logic          walk_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_last   <= 16'd0;
      bi_last   <= 14'd0;
      vc_last   <= 14'd0;
      tick_last <= 16'd0;
    end else begin
      if (chip_valid) begin
        fc_last   <= chip_fc;
        bi_last   <= chip_bi;
        vc_last   <= valid_count;
        tick_last <= tick_last + 16'd1;
      end
    end
  end

  // A re-synchronisation or a change of enable is held until the scan has presented the ready
  // events of every chip accepted before it; the flush then closes the users. A request that
  // meets the flush starts a new drain, so no synchronisation is lost.
  assign flush_request = resync | (enable ^ enable_d);
  assign flush         = drain_round & ~walk_active & (scan_count == RW'(ROUND - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q    <= 1'b0;
      enable_d    <= 1'b0;
      drain       <= 1'b0;
      drain_round <= 1'b0;
      flush_fc    <= 16'd0;
      hold_fc     <= 16'd0;
      hold_bi     <= 14'd0;
      hold_vc     <= 14'd0;
      hold_tick   <= 16'd0;
      hold_count  <= 8'd0;
    end else begin
      enable_d <= enable;
      if (flush) begin
        enable_q    <= enable;
        drain_round <= 1'b0;
      end else if ((drain || flush_request) && !walk_active && scan_count == '0) begin
        drain_round <= 1'b1;
      end
      if (flush_request && (!drain || flush)) begin
        drain      <= 1'b1;
        hold_fc    <= fc_last;
        hold_bi    <= bi_last;
        hold_vc    <= vc_last;
        hold_tick  <= tick_last;
        hold_count <= chip_count;
      end else if (flush) begin
        drain <= 1'b0;
      end
      // take K from the event: frame chip 0 at a synchronisation, else the last chip
      if (resync) begin
        flush_fc <= chip_fc;
      end else if (flush_request) begin
        flush_fc <= fc_last;
      end
    end
  end

  // hold user and path state

  logic [USERS-1:0][3:0]  run;
  logic [USERS-1:0][3:0]  at_last_slot;
  logic [USERS-1:0] open;
  logic [USERS-1:0][2:0]  start_subframe;
  logic [USERS-1:0][15:0] key;
  logic [USERS-1:0][23:0] copy_code;
  logic [USERS-1:0][3:0]  copy_np;

  // store the job table

  logic [ENTRIES-1:0] table_valid;
  logic [ENTRIES-1:0] table_drop;
  logic [ENTRIES-1:0] table_hold;
  logic [ENTRIES-1:0][3:0]  table_slot;
  logic [ENTRIES-1:0][13:0] table_c0;

  // walk the users and apply commits

  logic [4:0]    walk_count;
  logic          apply_busy;
  logic [3:0]    apply_count;
  logic [UW-1:0] apply_user;
  logic          apply_pick;
  logic [UW-1:0] apply_pick_user;
  logic          k_request;
  logic [UW-1:0] k_request_user;

  logic          ev_valid;
  logic [UW-1:0] ev_user;

  logic [USERS-1:0] apply_ready;
  logic [USERS-1:0] apply_mask;
  logic [USERS-1:0] armed;
  logic [USERS-1:0][15:0] armed_fc;

  // pick the lowest user whose commit can be applied now
  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      apply_ready[u] = armed[u] & commit_pending[u] & ~(ev_valid & (ev_user == UW'(u)));
    end
    apply_mask      = apply_ready & ~(apply_ready - USERS'(1));
    apply_pick      = (|apply_ready) & ~apply_busy & ~walk_active & ~flush;
    apply_pick_user = '0;
    for (int u = 0; u < USERS; u++) begin
      if (apply_mask[u]) begin
        apply_pick_user = apply_pick_user | UW'(u);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_count  <= '0;
      apply_busy  <= 1'b0;
      apply_count <= 4'd0;
      apply_user  <= '0;
      boundary    <= '0;
    end else begin
      boundary <= '0;
      if (flush) begin
        walk_active <= 1'b1;
        walk_count  <= '0;
        apply_busy  <= 1'b0;
      end else begin
        if (walk_active) begin
          walk_count <= walk_count + 5'd1;
          if (walk_count == 5'(WALK_END)) begin
            walk_active <= 1'b0;
          end
        end
        if (apply_pick) begin
          apply_busy  <= 1'b1;
          apply_count <= 4'd0;
          apply_user  <= apply_pick_user;
          boundary    <= apply_mask;
        end else if (apply_busy) begin
          apply_count <= apply_count + 4'd1;
          if (apply_count == 4'(HOLD - 1)) begin
            apply_busy <= 1'b0;
          end
        end
      end
    end
  end

  // ACTIVE holds the new context from the second cycle of an application. Ready events of the
  // user are ignored for HOLD cycles, longer than the scan pipeline, so none mixes old and new.
  assign k_request      = (walk_active & (walk_count < 5'(USERS))) | (apply_busy & (apply_count == 4'd1));
  assign k_request_user = (walk_active && (walk_count < 5'(USERS))) ? UW'(walk_count) : apply_user;

  // choose the first path-0 subframe starting 256 chips or more after fc

  logic          k1_valid;
  logic [UW-1:0] k1_user;
  logic [15:0]   k1_offset;
  logic [15:0]   k1_fc;
  logic          k2_valid;
  logic [UW-1:0] k2_user;
  logic [17:0]   k2_distance;
  logic          k3_valid;
  logic [UW-1:0] k3_user;
  logic [16:0]   k3_distance;
  logic [17:0]   k2_sum;
  logic [2:0]    k3_subframe;

  assign k2_sum  = {2'd0, k1_fc} + {1'b0, K_GUARD} - {2'd0, k1_offset};

  always_comb begin
    if (k3_distance > 17'd30720) begin
      k3_subframe = 3'd0;
    end else if (k3_distance > 17'd23040) begin
      k3_subframe = 3'd4;
    end else if (k3_distance > 17'd15360) begin
      k3_subframe = 3'd3;
    end else if (k3_distance > 17'd7680) begin
      k3_subframe = 3'd2;
    end else if (k3_distance != 17'd0) begin
      k3_subframe = 3'd1;
    end else begin
      k3_subframe = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
      k1_user  <= '0;
      k2_valid <= 1'b0;
      k2_user  <= '0;
      k3_valid <= 1'b0;
      k3_user  <= '0;
    end else begin
      k1_valid <= k_request & ~flush;
      k1_user  <= k_request_user;
      k2_valid <= k1_valid & ~flush;
      k2_user  <= k1_user;
      k3_valid <= k2_valid & ~flush;
      k3_user  <= k2_user;
    end
  end

  always_ff @(posedge clk) begin
    k1_offset   <= act_off[k_request_user][0];
    k1_fc       <= walk_active ? flush_fc : armed_fc[apply_user];
    k2_distance <= k2_sum;
    if (k2_distance[17]) begin
      k3_distance <= 17'(k2_distance + {1'b0, FRAME_CHIPS});
    end else if (k2_distance >= {1'b0, FRAME_CHIPS}) begin
      k3_distance <= 17'(k2_distance - {1'b0, FRAME_CHIPS});
    end else begin
      k3_distance <= k2_distance[16:0];
    end
  end

  // scan one path a cycle against the last round's chips

  logic          scan_latch;
  logic          scan_issue;
  logic [EW-1:0] scan_index;
  logic [15:0]   round_fc;
  logic [15:0]   round_x;
  logic [13:0]   round_base;
  logic [13:0]   round_vc;
  logic [14:0]   round_base_up;
  logic          round_room_ok;
  logic [13:0]   round_room;
  logic [14:0]   round_room_raw;
  logic [15:0]   round_tick;
  logic [7:0]    round_window;
  logic [15:0]   fc_now;
  logic [13:0]   bi_now;
  logic [13:0]   vc_now;
  logic [15:0]   tick_now;
  logic [7:0]    count_now;
  logic [16:0]   round_x_raw;
  logic [14:0]   round_base_raw;

  assign scan_latch = ~walk_active & (scan_count == '0);
  assign scan_issue = ~walk_active & (scan_count >= RW'(1)) & (scan_count <= RW'(ENTRIES));
  assign scan_index = EW'(scan_count - RW'(1));

  // take this cycle's chip into the round, or close the round at a flush request
  always_comb begin
    if (drain) begin
      fc_now    = hold_fc;
      bi_now    = hold_bi;
      vc_now    = hold_vc;
      tick_now  = hold_tick;
      count_now = hold_count;
    end else if (flush_request) begin
      fc_now    = fc_last;
      bi_now    = bi_last;
      vc_now    = vc_last;
      tick_now  = tick_last;
      count_now = chip_count;
    end else begin
      fc_now    = chip_valid ? chip_fc : fc_last;
      bi_now    = chip_valid ? chip_bi : bi_last;
      vc_now    = chip_valid ? valid_count : vc_last;
      tick_now  = chip_valid ? tick_last + 16'd1 : tick_last;
      count_now = (chip_count == 8'hFF) ? chip_count : chip_count + {7'd0, chip_valid};
    end
  end

  assign round_x_raw    = {1'b0, round_fc} - {1'b0, READY_GUARD};
  assign round_base_raw = {1'b0, round_base} - {1'b0, READY_LAG};
  assign round_room_raw = {1'b0, round_vc} - {1'b0, READY_VALID};

  logic round_fix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count    <= '0;
      chip_count    <= 8'd0;
      round_fc      <= 16'd0;
      round_x       <= 16'd0;
      round_base    <= 14'd0;
      round_vc      <= 14'd0;
      round_base_up <= 15'd0;
      round_room_ok <= 1'b0;
      round_room    <= 14'd0;
      round_tick    <= 16'd0;
      round_window  <= 8'd0;
      round_fix     <= 1'b0;
    end else if (flush) begin
      scan_count   <= '0;
      chip_count   <= 8'd0;
      round_window <= 8'd0;
      round_fix    <= 1'b0;
    end else begin
      round_fix <= scan_latch;
      if (!walk_active) begin
        scan_count <= (scan_count == RW'(ROUND - 1)) ? '0 : scan_count + RW'(1);
      end
      if (scan_latch) begin
        round_fc     <= fc_now;
        round_base   <= bi_now;
        round_vc     <= vc_now;
        round_tick   <= tick_now;
        round_window <= count_now;
        chip_count   <= 8'd0;
      end else begin
        chip_count <= count_now;
      end
      // reduce the round constants
      if (round_fix) begin
        round_x       <= round_x_raw[16] ? 16'(round_x_raw + FRAME_CHIPS) : round_x_raw[15:0];
        round_base    <= round_base_raw[14] ? 14'(round_base_raw + {1'b0, BUF_CHIPS}) : round_base_raw[13:0];
        round_base_up <= round_base_raw[14] ? 15'(round_base_raw + 15'd20480) : 15'(round_base_raw + 15'd10240);
        round_room_ok <= ~round_room_raw[14];
        round_room    <= round_room_raw[13:0];
      end
    end
  end

  // read the path's context
  logic          s1_valid;
  logic [UW-1:0] s1_user;
  logic [1:0]    s1_path;
  logic          s1_enable;
  logic [15:0]   s1_offset;
  logic [15:0]   s1_offset0;

  // take distances
  logic          s2_valid;
  logic [UW-1:0] s2_user;
  logic [1:0]    s2_path;
  logic          s2_enable;
  logic [16:0]   s2_since;
  logic [16:0]   s2_spread;

  // reduce modulo the frame
  logic          s3_valid;
  logic [UW-1:0] s3_user;
  logic [1:0]    s3_path;
  logic          s3_enable;
  logic [15:0]   s3_since;
  logic [16:0]   s3_spread;

  // split into slot and chips past ready
  logic          s4_valid;
  logic [UW-1:0] s4_user;
  logic [1:0]    s4_path;
  logic          s4_enable;
  logic [3:0]    s4_quotient;
  logic [11:0]   s4_late;
  logic [16:0]   s4_spread;

  // form the event fields
  logic          s5_valid;
  logic [UW-1:0] s5_user;
  logic [1:0]    s5_path;
  logic          s5_hit;
  logic [3:0]    s5_slot;
  logic [13:0]   s5_c0;
  logic [15:0]   s5_tick;
  logic [15:0]   s5_fc;
  logic          s5_window;
  logic [16:0]   s5_shift;

  // subtract the path spread
  logic          s6_valid;
  logic [UW-1:0] s6_user;
  logic [1:0]    s6_path;
  logic          s6_hit;
  logic [3:0]    s6_slot;
  logic [13:0]   s6_c0;
  logic [15:0]   s6_tick;
  logic [15:0]   s6_fc;
  logic          s6_window;
  logic [17:0]   s6_base;

  // present the event
  logic [1:0]  ev_path;
  logic        ev_running;
  logic        ev_first;
  logic [3:0]  ev_slot;
  logic [1:0]  ev_sfslot;
  logic [2:0]  ev_subframe;
  logic [13:0] ev_c0;
  logic [15:0] ev_tick;
  logic [15:0] ev_fc;
  logic        ev_window;
  logic [13:0] ev_base;

  logic [UW-1:0] scan_user;
  logic [1:0]    scan_path;
  logic [16:0]   s2_since_raw;
  logic [15:0]   s3_since_up;
  logic [16:0]   s3_spread_down;
  logic [16:0]   s3_spread_up;
  logic [6:0]    s4_high;
  logic [6:0]    s4_div;
  logic [14:0]   s5_c0_raw;
  logic [13:0]   s5_c0_up;
  logic [16:0]   s5_fc_raw;
  logic [17:0]   s6_candidate [6];
  logic [13:0]   s7_base;

  assign scan_user = scan_issue ? UW'(scan_index >> 2) : '0;
  assign scan_path = scan_index[1:0];

  assign s2_since_raw   = {1'b0, round_x} - {1'b0, s1_offset};
  assign s3_since_up    = 16'(s2_since + FRAME_CHIPS);
  assign s3_spread_down = s2_spread - FRAME_CHIPS;
  assign s3_spread_up   = s2_spread + FRAME_CHIPS;

  assign s4_high = s3_since[15:9];
  assign s4_div  = div5(s4_high);

  assign s5_c0_raw  = {1'b0, round_base} - {3'd0, s4_late};
  assign s5_c0_up   = 14'(round_base_up - {3'd0, s4_late});
  assign s5_fc_raw  = {1'b0, round_fc} - {5'd0, s4_late};

  // reduce the base into the buffer
  always_comb begin
    s6_candidate[0] = s6_base + 18'd30720;
    s6_candidate[1] = s6_base + 18'd20480;
    s6_candidate[2] = s6_base + 18'd10240;
    s6_candidate[3] = s6_base;
    s6_candidate[4] = s6_base - 18'd10240;
    s6_candidate[5] = s6_base - 18'd20480;
    s7_base = s6_candidate[0][13:0];
    for (int i = 1; i < 6; i++) begin
      if (!s6_candidate[i][17]) begin
        s7_base = s6_candidate[i][13:0];
      end
    end
  end

  // advance pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_user   <= '0;
      s1_path   <= 2'd0;
      s1_enable <= 1'b0;
      s2_valid  <= 1'b0;
      s2_user   <= '0;
      s2_path   <= 2'd0;
      s2_enable <= 1'b0;
      s3_valid  <= 1'b0;
      s3_user   <= '0;
      s3_path   <= 2'd0;
      s3_enable <= 1'b0;
      s4_valid  <= 1'b0;
      s4_user   <= '0;
      s4_path   <= 2'd0;
      s4_enable <= 1'b0;
      s5_valid  <= 1'b0;
      s5_user   <= '0;
      s5_path   <= 2'd0;
      s5_hit    <= 1'b0;
      s6_valid  <= 1'b0;
      s6_user   <= '0;
      s6_path   <= 2'd0;
      s6_hit    <= 1'b0;
      ev_valid   <= 1'b0;
      ev_user    <= '0;
      ev_path    <= 2'd0;
      ev_running <= 1'b0;
      ev_first   <= 1'b0;
    end else begin
      s1_valid  <= scan_issue & ~flush;
      s1_user   <= scan_user;
      s1_path   <= scan_path;
      s1_enable <= act_en[scan_user][scan_path];
      s2_valid  <= s1_valid & ~flush;
      s2_user   <= s1_user;
      s2_path   <= s1_path;
      s2_enable <= s1_enable;
      s3_valid  <= s2_valid & ~flush;
      s3_user   <= s2_user;
      s3_path   <= s2_path;
      s3_enable <= s2_enable;
      s4_valid  <= s3_valid & ~flush;
      s4_user   <= s3_user;
      s4_path   <= s3_path;
      s4_enable <= s3_enable;
      s5_valid  <= s4_valid & ~flush;
      s5_user   <= s4_user;
      s5_path   <= s4_path;
      // match the ready chip to the window
      s5_hit    <= s4_enable & (s4_late < {4'd0, round_window});
      s6_valid  <= s5_valid & ~flush;
      s6_user   <= s5_user;
      s6_path   <= s5_path;
      s6_hit    <= s5_hit;
      ev_valid  <= s6_valid & s6_hit & ~flush;
      ev_user   <= s6_user;
      ev_path   <= s6_path;
      // read the run bit and the start slot a stage early: consecutive entries are different paths,
      // and an application or a flush that changes them also discards the entry
      ev_running <= run[s6_user][s6_path];
      ev_first   <= s6_slot == 4'({start_subframe[s6_user], 1'b0}) + 4'(start_subframe[s6_user]);
    end
  end

  // advance pipeline data
  always_ff @(posedge clk) begin
    // read offsets
    s1_offset  <= act_off[scan_user][scan_path];
    s1_offset0 <= act_off[scan_user][0];

    // subtract offsets
    s2_since  <= s2_since_raw;
    s2_spread <= {1'b0, s1_offset} - {1'b0, s1_offset0};

    // wrap since into the frame and the spread into -19200..19199
    s3_since <= s2_since[16] ? s3_since_up : s2_since[15:0];
    if (!s2_spread[16] && s2_spread >= HALF_FRAME) begin
      s3_spread <= s3_spread_down;
    end else if (s2_spread[16] && s2_spread < 17'(-HALF_FRAME)) begin
      s3_spread <= s3_spread_up;
    end else begin
      s3_spread <= s2_spread;
    end

    // split since into 2560 x quotient + late
    s4_quotient <= s4_div[6:3];
    s4_late     <= {s4_div[2:0], s3_since[8:0]};
    s4_spread   <= s3_spread;

    // find slot, c0, time and window
    s5_slot   <= (s4_quotient == 4'd0) ? 4'd14 : s4_quotient - 4'd1;
    s5_c0     <= s5_c0_raw[14] ? s5_c0_up : s5_c0_raw[13:0];
    s5_tick   <= round_tick - {4'd0, s4_late};
    s5_fc     <= s5_fc_raw[16] ? 16'(s5_fc_raw + {1'b0, FRAME_CHIPS}) : s5_fc_raw[15:0];
    s5_window <= round_room_ok & (round_room >= {2'd0, s4_late});
    s5_shift  <= {5'd0, s4_late} + s4_spread;

    // find the base
    s6_slot   <= s5_slot;
    s6_c0     <= s5_c0;
    s6_tick   <= s5_tick;
    s6_fc     <= s5_fc;
    s6_window <= s5_window;
    s6_base   <= {4'd0, round_base} - {s5_shift[16], s5_shift};

    // register the event
    ev_slot     <= s6_slot;
    ev_sfslot   <= mod3(s6_slot);
    ev_subframe <= div3(s6_slot);
    ev_c0       <= s6_c0;
    ev_tick     <= s6_tick;
    ev_fc       <= s6_fc;
    ev_window   <= s6_window;
    ev_base     <= s7_base;
  end

  // apply the ready event

  logic          ev_take;
  logic          ev_start;
  logic          ev_live;
  logic [EW-1:0] ev_index;
  logic [2:0]    ev_paths;

  assign ev_index      = EW'({ev_user, ev_path});
  assign ev_take       = ev_valid & enable_q & ~flush & ~(apply_busy & (apply_user == ev_user)) & ~armed[ev_user];
  assign ev_start      = ev_take & ~ev_running & ev_first;
  assign ev_live       = ev_take & (ev_running | ev_first);
  assign ev_paths      = 3'(act_en[ev_user][0]) + 3'(act_en[ev_user][1]) + 3'(act_en[ev_user][2]) + 3'(act_en[ev_user][3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= '0;
      at_last_slot   <= '0;
      open           <= '0;
      start_subframe <= '0;
    end else if (flush) begin
      run          <= '0;
      at_last_slot <= '0;
      open         <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (apply_pick && apply_mask[u]) begin
          run[u]          <= 4'd0;
          at_last_slot[u] <= 4'd0;
          open[u]         <= 1'b0;
        end
      end
      if (k3_valid) begin
        start_subframe[k3_user] <= k3_subframe;
      end
      if (ev_start) begin
        run[ev_user][ev_path] <= 1'b1;
      end
      if (ev_live) begin
        at_last_slot[ev_user][ev_path] <= (ev_sfslot == 2'd2);
        if (ev_sfslot == 2'd0 && !open[ev_user]) begin
          open[ev_user] <= 1'b1;
        end
        if (ev_sfslot == 2'd1) begin
          open[ev_user] <= 1'b0;
        end
      end
    end
  end

  // decide when each commit is applied

  logic [USERS-1:0]       tracked;
  logic [USERS-1:0]       covered;
  logic [USERS-1:0]       late;
  logic [USERS-1:0][15:0] commit_tick;
  logic [USERS-1:0]       new_commit;
  logic [USERS-1:0]       closing;
  logic                   round_end;
  logic [3:0]             ev_path_mask;

  assign round_end    = ~walk_active & (scan_count == RW'(ROUND - 1));
  assign ev_path_mask = 4'd1 << ev_path;

  // A running user's commit counts only if its write came before the ready chip of the last
  // slot-2 job, so the chip counts of the write and of the event are compared.
  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      new_commit[u] = commit_pending[u] & ~tracked[u] & ~boundary[u];
      closing[u]    = ev_live & (ev_user == UW'(u)) & (ev_sfslot == 2'd2)
                    & (&(~run[u] | at_last_slot[u] | ev_path_mask))
                    & tracked[u] & older(commit_tick[u], ev_tick);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked <= '0;
      covered <= '0;
      late    <= '0;
      armed   <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (flush) begin
          tracked[u] <= commit_pending[u] & ~boundary[u];
          armed[u]   <= commit_pending[u] & ~boundary[u];
          covered[u] <= 1'b0;
          late[u]    <= 1'b0;
        end else if ((apply_pick && apply_mask[u]) || !commit_pending[u]) begin
          tracked[u] <= 1'b0;
          armed[u]   <= 1'b0;
          covered[u] <= 1'b0;
          late[u]    <= 1'b0;
        end else if (new_commit[u]) begin
          tracked[u] <= 1'b1;
          covered[u] <= scan_latch;
          late[u]    <= drain;
        end else if (!armed[u]) begin
          if (scan_latch) begin
            covered[u] <= 1'b1;
          end
          // apply at once when the round that holds the write has found no path running
          if ((covered[u] && round_end && !(|run[u])) || closing[u]) begin
            armed[u] <= 1'b1;
          end
        end
      end
    end
  end

  // keep the frame chip that K is chosen from
  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (flush) begin
        if (!late[u]) begin
          armed_fc[u] <= flush_fc;
        end
      end else if (new_commit[u]) begin
        armed_fc[u]    <= fc_last;
        commit_tick[u] <= tick_last;
      end else if (!armed[u] && closing[u]) begin
        armed_fc[u] <= ev_fc;
      end
    end
  end

  // copy the user's context and deadline key
  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (ev_live && ev_user == UW'(u)) begin
        copy_code[u] <= act_code[u];
        copy_np[u]   <= act_np[u];
        if (ev_sfslot == 2'd0 && !open[u]) begin
          key[u] <= ev_tick;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_open_valid    <= 1'b0;
      sf_open_user     <= '0;
      sf_open_expected <= 4'd0;
      sf_open_subframe <= 3'd0;
      sf_open_base     <= 14'd0;
      sf_open_thr      <= 16'd0;
      sf_resync        <= 1'b0;
    end else begin
      sf_resync     <= flush;
      sf_open_valid <= ev_live & (ev_sfslot == 2'd0) & ~open[ev_user];
      if (ev_live) begin
        sf_open_user     <= 5'(ev_user);
        sf_open_expected <= 4'({ev_paths, 1'b0}) + 4'(ev_paths);
        sf_open_subframe <= ev_subframe;
        sf_open_base     <= ev_base;
        sf_open_thr      <= act_thr[ev_user];
      end
    end
  end

  // stage jobs through the table read port

  logic               staged;
  logic               staged_ready;
  logic               staged_expired;
  logic [UW-1:0]      staged_user;
  logic [1:0]         staged_path;
  logic [3:0]         staged_slot;
  logic [13:0]        staged_c0;
  logic [3:0]         staged_np;
  logic [23:0]        staged_code;
  logic [15:0]        staged_key;
  logic [24:0]        staged_x;
  logic [24:0]        staged_y;
  logic [EW-1:0]      staged_index;
  logic [ENTRIES-1:0] staged_mask;
  logic               dispatching;
  logic               handshake;
  logic               lc_busy;
  logic               lc_start;
  logic               lc_done;
  logic [24:0]        lc_x;
  logic [24:0]        lc_y;

  assign staged_index = EW'({staged_user, staged_path});
  assign dispatching  = |job_valid;
  assign handshake    = |(job_valid & job_ready);

  always_comb begin
    staged_mask = '0;
    staged_mask[staged_index] = staged;
  end

  // search earliest deadline first, four users a cycle

  logic [GW-1:0]    group;
  logic [USERS-1:0] has_job;

  // mark users with a job to stage; the pick is checked again before staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_job <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        has_job[u] <= |(table_valid[4*u +: 4] & ~table_drop[4*u +: 4] & ~table_hold[4*u +: 4] & ~staged_mask[4*u +: 4]);
      end
    end
  end

  logic          e1_valid;
  logic          e1_first;
  logic          e1_last;
  logic          e1_has_a;
  logic          e1_has_b;
  logic [15:0]   e1_key_a;
  logic [15:0]   e1_key_b;
  logic [UW-1:0] e1_user_a;
  logic [UW-1:0] e1_user_b;
  logic          e2_valid;
  logic          e2_first;
  logic          e2_last;
  logic          e2_has;
  logic [15:0]   e2_key;
  logic [UW-1:0] e2_user;
  logic          best_has;
  logic [15:0]   best_key;
  logic [UW-1:0] best_user;
  logic          result_valid;
  logic [15:0]   result_key;
  logic [UW-1:0] result_user;

  logic [UW-1:0] g_user [4];
  logic          g_has [4];
  logic [15:0]   g_key [4];
  logic          g_take_1;
  logic          g_take_3;
  logic          e2_take_b;
  logic          e3_take_new;
  logic          e3_has;
  logic [15:0]   e3_key;
  logic [UW-1:0] e3_user;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      g_user[j] = UW'(4 * int'(group) + j);
      g_has[j]  = has_job[g_user[j]];
      g_key[j]  = key[g_user[j]];
    end
  end

  assign g_take_1    = g_has[1] & (~g_has[0] | older(g_key[1], g_key[0]));
  assign g_take_3    = g_has[3] & (~g_has[2] | older(g_key[3], g_key[2]));
  assign e2_take_b   = e1_has_b & (~e1_has_a | older(e1_key_b, e1_key_a));
  assign e3_take_new = e2_first | (e2_has & (~best_has | older(e2_key, best_key)));
  assign e3_has      = e3_take_new ? e2_has : best_has;
  assign e3_key      = e3_take_new ? e2_key : best_key;
  assign e3_user     = e3_take_new ? e2_user : best_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group        <= '0;
      e1_valid     <= 1'b0;
      e1_first     <= 1'b0;
      e1_last      <= 1'b0;
      e1_has_a     <= 1'b0;
      e1_has_b     <= 1'b0;
      e1_user_a    <= '0;
      e1_user_b    <= '0;
      e2_valid     <= 1'b0;
      e2_first     <= 1'b0;
      e2_last      <= 1'b0;
      e2_has       <= 1'b0;
      e2_user      <= '0;
      best_has     <= 1'b0;
      best_user    <= '0;
      result_valid <= 1'b0;
      result_user  <= '0;
    end else begin
      group <= (group == GW'(GROUPS - 1)) ? '0 : group + GW'(1);

      // compare pairs
      e1_valid  <= ~flush;
      e1_first  <= (group == '0);
      e1_last   <= (group == GW'(GROUPS - 1));
      e1_has_a  <= g_has[0] | g_has[1];
      e1_user_a <= g_take_1 ? g_user[1] : g_user[0];
      e1_has_b  <= g_has[2] | g_has[3];
      e1_user_b <= g_take_3 ? g_user[3] : g_user[2];

      // pick the group winner
      e2_valid <= e1_valid & ~flush;
      e2_first <= e1_first;
      e2_last  <= e1_last;
      e2_has   <= e1_has_a | e1_has_b;
      e2_user  <= e2_take_b ? e1_user_b : e1_user_a;

      // keep the round winner
      if (e2_valid) begin
        best_has  <= e3_has;
        best_user <= e3_user;
      end
      result_valid <= e2_valid & e2_last & e3_has & ~flush;
      result_user  <= e3_user;
    end
  end

  // carry the keys
  always_ff @(posedge clk) begin
    e1_key_a <= g_take_1 ? g_key[1] : g_key[0];
    e1_key_b <= g_take_3 ? g_key[3] : g_key[2];
    e2_key   <= e2_take_b ? e1_key_b : e1_key_a;
    if (e2_valid) begin
      best_key <= e3_key;
    end
    result_key <= e3_key;
  end

  // take the winner's lowest path if it beats the staged job

  logic [3:0]  result_paths;
  logic [1:0]  result_path;
  logic        result_better;
  logic        stage_request;
  logic [15:0] stage_key;

  assign result_paths = table_valid[4*result_user +: 4] & ~table_drop[4*result_user +: 4] & ~table_hold[4*result_user +: 4]
                      & ~staged_mask[4*result_user +: 4];

  always_comb begin
    result_path = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (result_paths[p]) begin
        result_path = 2'(p);
      end
    end
  end

  assign result_better = ~staged
                       | older(result_key, staged_key)
                       | ((result_key == staged_key) & (result_user < staged_user))
                       | ((result_user == staged_user) & (result_path < staged_path));

  logic          stage_pending;
  logic [EW-1:0] stage_index;
  logic [EW-1:0] read_index;
  logic [EW-1:0] drop_index;
  logic          rd_valid;
  logic          rd_stage;
  logic [EW-1:0] rd_index;
  logic          rd_table_valid;
  logic          rd_table_drop;
  logic [3:0]    rd_slot;
  logic [13:0]   rd_c0;

  assign stage_request = result_valid & (|result_paths) & result_better & ~lc_busy & ~dispatching
                       & ~stage_pending & ~rd_stage & ~flush & ~drain;
  assign read_index    = stage_pending ? stage_index : drop_index;

  // stage the job read in the previous cycle
  logic          stage_now;
  logic [UW-1:0] rd_user;

  assign rd_user   = UW'(rd_index >> 2);
  assign stage_now = rd_stage & table_valid[rd_index] & ~table_drop[rd_index] & ~table_hold[rd_index]
                   & ~dispatching & ~lc_busy & ~flush & ~drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pending  <= 1'b0;
      stage_index    <= '0;
      drop_index     <= '0;
      rd_valid       <= 1'b0;
      rd_stage       <= 1'b0;
      rd_index       <= '0;
      rd_table_valid <= 1'b0;
      rd_table_drop  <= 1'b0;
    end else begin
      stage_pending <= stage_request;
      if (stage_request) begin
        stage_index <= EW'({result_user, result_path});
      end
      // the drop scan waits while a staging read has the port
      if (!stage_pending) begin
        drop_index <= (drop_index == EW'(ENTRIES - 1)) ? '0 : drop_index + EW'(1);
      end
      rd_valid       <= ~flush;
      rd_stage       <= stage_pending & ~flush;
      rd_index       <= read_index;
      rd_table_valid <= table_valid[read_index];
      rd_table_drop  <= table_drop[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_request) begin
      stage_key <= result_key;
    end
    rd_slot <= table_slot[read_index];
    rd_c0   <= table_c0[read_index];
  end

  // drop expired and invalid-window jobs

  logic          age_valid;
  logic          age_drop;
  logic [EW-1:0] age_index;
  logic [1:0]    age_sfslot;
  logic [14:0]   age_raw;
  logic          d_valid;
  logic [EW-1:0] d_index;
  logic [1:0]    d_sfslot;
  logic          d_commit;

  assign d_commit = d_valid & table_valid[d_index] & ~(staged & dispatching & (staged_index == d_index))
                  & ~(stage_now & (rd_index == d_index)) & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_valid   <= 1'b0;
      age_drop    <= 1'b0;
      age_index   <= '0;
      d_valid     <= 1'b0;
      d_index     <= '0;
      drop_valid  <= 1'b0;
      drop_user   <= '0;
      drop_sfslot <= 2'd0;
    end else begin
      age_valid <= rd_valid & ~rd_stage & rd_table_valid & ~flush;
      age_drop  <= rd_table_drop;
      age_index <= rd_index;
      d_valid   <= age_valid & (age_drop | aged(age_raw, DROP_AGE)) & ~flush;
      d_index   <= age_index;
      drop_valid <= d_commit;
      if (d_commit) begin
        drop_user   <= 5'(d_index >> 2);
        drop_sfslot <= d_sfslot;
      end
    end
  end

  always_ff @(posedge clk) begin
    age_raw    <= {1'b0, bi_last} - {1'b0, rd_c0};
    age_sfslot <= mod3(rd_slot);
    d_sfslot   <= age_sfslot;
  end

  // update the table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_drop  <= '0;
      table_hold  <= '0;
    end else if (flush) begin
      table_valid <= '0;
      table_drop  <= '0;
      table_hold  <= '0;
    end else begin
      if (ev_live) begin
        table_valid[ev_index] <= 1'b1;
        table_drop[ev_index]  <= ~ev_window;
        table_hold[ev_index]  <= 1'b0;
      end
      if (handshake) begin
        table_valid[staged_index] <= 1'b0;
      end
      // keep a late job from being staged again; the drop scan removes it at 1,800 chips
      if (staged && staged_expired && !dispatching) begin
        table_hold[staged_index] <= 1'b1;
      end
      if (d_commit) begin
        table_valid[d_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (ev_live && ev_index == EW'(e)) begin
        table_slot[e] <= ev_slot;
        table_c0[e]   <= ev_c0;
      end
    end
  end

  // hold the staged job

  logic [14:0] staged_age_raw;

  assign staged_age_raw = {1'b0, bi_last} - {1'b0, staged_c0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged         <= 1'b0;
      staged_ready   <= 1'b0;
      staged_expired <= 1'b0;
      staged_user    <= '0;
      staged_path    <= 2'd0;
      lc_busy        <= 1'b0;
      lc_start       <= 1'b0;
    end else begin
      // stop dispatch three chips early: up to three chips can arrive before the lane takes the job
      staged_expired <= staged & ~stage_now & aged(staged_age_raw, LATE_AGE);
      lc_start       <= 1'b0;
      if (lc_done) begin
        lc_busy <= 1'b0;
      end
      if (flush) begin
        staged       <= 1'b0;
        staged_ready <= 1'b0;
      end else if (stage_now) begin
        staged       <= 1'b1;
        staged_ready <= 1'b0;
        staged_user  <= rd_user;
        staged_path  <= rd_index[1:0];
        lc_busy      <= 1'b1;
        lc_start     <= 1'b1;
      end else if (handshake) begin
        staged       <= 1'b0;
        staged_ready <= 1'b0;
      end else if (staged && staged_expired && !dispatching) begin
        staged       <= 1'b0;
        staged_ready <= 1'b0;
      end else if (d_commit && staged && staged_index == d_index) begin
        staged       <= 1'b0;
        staged_ready <= 1'b0;
      end else if (lc_done && staged) begin
        staged_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_now) begin
      staged_slot <= rd_slot;
      staged_c0   <= rd_c0;
      staged_np   <= copy_np[rd_user];
      staged_code <= copy_code[rd_user];
      staged_key  <= stage_key;
    end
    if (lc_done) begin
      staged_x <= lc_x;
      staged_y <= lc_y;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  lc_jump u_lc_jump (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (lc_start),
    .code    (staged_code),
    .slot    (staged_slot),
    .busy    (),
    .done    (lc_done),
    .x_start (lc_x),
    .y_start (lc_y)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // dispatch to the lowest idle lane

  logic [LANES-1:0] lane_pick;

  always_comb begin
    lane_pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (job_ready[l]) begin
        lane_pick = '0;
        lane_pick[l] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else if (flush || handshake || drain) begin
      job_valid <= '0;
    end else if (!dispatching && staged && staged_ready && !staged_expired && !stage_now && !drain) begin
      job_valid <= lane_pick;
    end
  end

  assign job_user    = 5'(staged_user);
  assign job_path    = staged_path;
  assign job_slot    = staged_slot;
  assign job_c0      = staged_c0;
  assign job_np      = staged_np;
  assign job_x_start = staged_x;
  assign job_y_start = staged_y;

  // grant pass starts on free macros

  logic [LANES-1:0][3:0] lane_macro;
  logic [LANES-1:0] lane_next_busy;
  logic [LANES-1:0][3:0] lane_next_macro;
  logic [LANES-1:0]         grant_ok;
  logic [LANES-1:0]         grant_pick;
  logic [$clog2(LANES)-1:0] grant_pointer;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_next_busy[l]  = lane_rd_valid[l] | pass_grant[l];
      lane_next_macro[l] = next_macro(lane_macro[l]);
    end
    for (int l = 0; l < LANES; l++) begin
      grant_ok[l] = pass_req[l] & ~pass_grant[l];
      for (int k = 0; k < LANES; k++) begin
        if (k != l && lane_next_busy[k] && lane_next_macro[k] == pass_macro[l]) begin
          grant_ok[l] = 1'b0;
        end
      end
    end
  end

  // rotate priority after each grant
  always_comb begin
    grant_pick = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      logic [$clog2(LANES)-1:0] lane;
      lane = $clog2(LANES)'((int'(grant_pointer) + 1 + i) % LANES);
      if (grant_ok[lane]) begin
        grant_pick = '0;
        grant_pick[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_grant    <= '0;
      grant_pointer <= '0;
      lane_macro    <= '0;
    end else begin
      pass_grant <= grant_pick;
      for (int l = 0; l < LANES; l++) begin
        if (grant_pick[l]) begin
          grant_pointer <= $clog2(LANES)'(l);
          lane_macro[l] <= pass_macro[l];
        end else if (lane_rd_valid[l]) begin
          lane_macro[l] <= lane_next_macro[l];
        end
      end
    end
  end

  // check table and user indices stay in range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!ev_live || (int'(ev_index) < ENTRIES));
      assert (!staged || (int'(staged_index) < ENTRIES));
      assert (!d_valid || (int'(d_index) < ENTRIES));
      assert (!k3_valid || (int'(k3_user) < USERS));
      assert ((int'(group) < GROUPS) && (int'(result_user) < USERS) && (int'(stage_index) < ENTRIES) && (int'(drop_index) < ENTRIES));
    end
  end

endmodule
