// Scheduler and context store unit testbench

`timescale 1ns / 1ps

module sched_tb;

  import edpcch_tables_pkg::*;

  localparam int LANES = 4;
  localparam int USERS = 4 * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.51 clk = ~clk;

  // writer side, driven by the bench
  logic        chip_valid = 1'b0;
  logic [15:0] chip_fc = '0;
  logic [13:0] chip_bi = '0;
  logic        resync = 1'b0;
  logic [13:0] valid_count = '0;
  logic        synced = 1'b0;

  // host commands
  logic        cmd_valid = 1'b0;
  logic        cmd_write = 1'b0;
  logic [9:0]  cmd_addr = '0;
  logic [31:0] cmd_wdata = '0;
  logic        cmd_ready;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        rsp_ready = 1'b0;

  logic [USERS-1:0][23:0]      act_code;
  logic [USERS-1:0][3:0]       act_np;
  logic [USERS-1:0][15:0]      act_thr;
  logic [USERS-1:0][3:0]       act_en;
  logic [USERS-1:0][3:0][15:0] act_off;
  logic [USERS-1:0]            commit_pending;
  logic [USERS-1:0]            boundary;
  logic                        enable;
  logic                        result_drop = 1'b0;
  logic                        lost_subframe = 1'b0;
  logic                        slot_error = 1'b0;

  // lanes
  logic [LANES-1:0]      job_valid;
  logic [LANES-1:0]      job_ready;
  logic [4:0]            job_user;
  logic [1:0]            job_path;
  logic [3:0]            job_slot;
  logic [13:0]           job_c0;
  logic [3:0]            job_np;
  logic [24:0]           job_x_start;
  logic [24:0]           job_y_start;
  logic [LANES-1:0]      pass_req;
  logic [LANES-1:0][3:0] pass_macro;
  logic [LANES-1:0]      pass_grant;
  logic [LANES-1:0]      lane_rd_valid;

  // combiner side
  logic        drop_valid;
  logic [4:0]  drop_user;
  logic [1:0]  drop_sfslot;
  logic        sf_open_valid;
  logic [4:0]  sf_open_user;
  logic [3:0]  sf_open_expected;
  logic [2:0]  sf_open_subframe;
  logic [13:0] sf_open_base;
  logic [15:0] sf_open_thr;
  logic        sf_resync;

  ctx_store #(.LANES(LANES)) u_ctx (
    .clk, .rst_n,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_ready,
    .rsp_valid, .rsp_data, .rsp_ready,
    .act_code, .act_np, .act_thr, .act_en, .act_off,
    .commit_pending, .boundary,
    .enable, .synced,
    .lane_busy (~job_ready),
    .job_drop (drop_valid),
    .result_drop, .lost_subframe, .slot_error
  );

  job_sched #(.LANES(LANES)) u_sched (
    .clk, .rst_n,
    .chip_valid, .chip_fc, .chip_bi, .resync, .valid_count,
    .enable, .act_code, .act_np, .act_thr, .act_en, .act_off,
    .commit_pending, .boundary,
    .job_valid, .job_ready, .job_user, .job_path, .job_slot, .job_c0, .job_np,
    .job_x_start, .job_y_start,
    .pass_req, .pass_macro, .pass_grant, .lane_rd_valid,
    .drop_valid, .drop_user, .drop_sfslot,
    .sf_open_valid, .sf_open_user, .sf_open_expected, .sf_open_subframe, .sf_open_base, .sf_open_thr,
    .sf_resync
  );

  int errors = 0;
  bit verbose = 0;
  longint cycle = 0;
  string test_name;

  // ------------------------------------------------------------------
  // chip stream (writer model)

  bit     chips_on = 0;
  bit     resync_request = 0;
  // Chips come faster than the interface limit of one every 12.5 cycles. The rules
  // checked here are counted in chips and the lanes are bench models, so the load
  // that sets the limit is not present.
  int     chip_gap = 3;
  bit     fast = 0;
  int     gap_left = 0;
  int     w_fc = 0;
  int     w_bi = 0;
  int     w_vc = 0;
  longint chips_seen = 0;
  int     last_fc = 0;
  int     last_bi = 0;

  always @(negedge clk) begin
    chip_valid = 1'b0;
    resync = 1'b0;
    if (chips_on) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        if (resync_request) begin
          resync_request = 0;
          if (w_bi % 2 == 1) begin
            w_bi = (w_bi + 1) % 10240;
          end
          w_fc = 0;
          w_vc = 1;
          resync = 1'b1;
          synced = 1'b1;
        end else begin
          w_fc = (w_fc + 1) % 38400;
          w_vc = (w_vc == 10240) ? 10240 : w_vc + 1;
        end
        chip_valid = 1'b1;
        chip_fc = 16'(w_fc);
        chip_bi = 14'(w_bi);
        valid_count = 14'(w_vc);
        w_bi = (w_bi + 1) % 10240;
        // fast streams come at 1.25 cycles a chip on average
        gap_left = fast ? (($urandom_range(3) == 0) ? 1 : 0) : chip_gap;
      end
    end
  end

  task automatic fail(string text);
    $display("FAIL @%0d chip %0d: %s", cycle, chips_seen, text);
    errors++;
  endtask

  task automatic wait_chips(longint count);
    longint target;
    target = chips_seen + count;
    while (chips_seen < target) @(posedge clk);
  endtask

  task automatic wait_fc(int fc);
    while (!(chip_valid && int'(chip_fc) == fc)) @(posedge clk);
    @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // reference model of the scheduling rules

  typedef struct {
    int          user;
    int          path;
    int          slot;
    int          c0;
    longint      ready;
    int          np;
    logic [23:0] code;
    bit          window_ok;
    int          state;
    bit          contested;
  } job_t;

  typedef struct {
    int user;
    int subframe;
    int expected;
    int base;
    int thr;
    bit contested;
  } open_t;

  typedef struct {
    int     user;
    int     subframe;
    int     thr;
    longint cycle;
    longint chip;
  } latch_t;

  localparam int PENDING    = 0;
  localparam int DISPATCHED = 1;
  localparam int DROPPED    = 2;
  localparam int FLUSHED    = 3;

  job_t   jobs[$];
  open_t  opens[$];
  latch_t latches[$];
  int     dispatch_order[$];
  int     dispatch_slot[$];

  bit [23:0] s_code [USERS];
  int        s_np [USERS];
  int        s_thr [USERS];
  bit [3:0]  s_en [USERS];
  int        s_off [USERS][4];
  bit [23:0] m_code [USERS];
  int        m_np [USERS];
  int        m_thr [USERS];
  bit [3:0]  m_en [USERS];
  int        m_off [USERS][4];
  bit        m_pending [USERS];
  bit [3:0]  m_run [USERS];
  bit [3:0]  m_last [USERS];
  bit        m_open [USERS];
  int        m_k [USERS];
  bit        m_due [USERS];
  int        m_due_fc [USERS];
  longint    m_due_cycle [USERS];
  bit        m_commit_write [USERS];
  bit        m_contest [USERS];
  bit        m_contest_used [USERS];
  int        m_contest_fc [USERS];
  longint    m_contest_cycle [USERS];
  bit        m_enable = 0;
  bit        enable_write = 0;
  bit        enable_value = 0;
  int        applies = 0;
  int        drops = 0;
  int        dispatches = 0;
  int        sf_opens = 0;
  int        resyncs_seen = 0;
  longint    resync_cycle = -1;
  longint    apply_cycle [USERS];
  longint    apply_chip [USERS];
  int        max_age = 0;

  function automatic int modulo(int value, int base);
    modulo = ((value % base) + base) % base;
  endfunction

  function automatic int start_subframe(int fc, int offset0);
    int distance;
    distance = modulo(fc + 256 - offset0, 38400);
    start_subframe = ((distance + 7679) / 7680) % 5;
  endfunction

  function automatic int spread(int a, int b);
    int d;
    d = modulo(a - b, 38400);
    spread = (d >= 19200) ? d - 38400 : d;
  endfunction

  function automatic bit at_boundary(int u);
    at_boundary = ((~m_run[u] | m_last[u]) == 4'hF);
  endfunction

  function automatic logic [24:0] expected_x(logic [23:0] code, int slot);
    logic [24:0] x;
    logic [24:0] next;
    x = {1'b1, code};
    for (int s = 0; s < slot; s++) begin
      for (int r = 0; r < 25; r++) begin
        next[r] = ^(LC_X_JUMP[r] & x);
      end
      x = next;
    end
    expected_x = x;
  endfunction

  // cycles from a flush to the application of the last of USERS pending commits
  function automatic int apply_limit();
    apply_limit = 2 * (4 * USERS + 10) + USERS + 6 + 13 * (USERS - 1);
  endfunction

  // A start ready chip accepted in the scan round that holds an idle user's COMMIT
  // makes the user count as running, and the round's phase is not seen at the ports.
  function automatic bit start_near(int u);
    start_near = 1'b0;
    for (int p = 0; p < 4; p++) begin
      int d;
      d = modulo(m_off[u][p] + 7680 * m_k[u] + 2624 - last_fc, 38400);
      if (m_enable && m_en[u][p] && d > 0 && d * (fast ? 1 : chip_gap + 1) <= 4 * USERS + 10) start_near = 1'b1;
    end
  endfunction

  // settle a contested start as applied at once or as started, and tell whether it was used
  function automatic bit settle_contest(int u, bit at_once);
    settle_contest = m_contest_used[u];
    m_contest[u] = 1'b0;
    foreach (jobs[i]) begin
      if (jobs[i].user == u && jobs[i].contested) begin
        jobs[i].contested = 1'b0;
        if (at_once && jobs[i].state == PENDING) jobs[i].state = FLUSHED;
      end
    end
    for (int i = opens.size() - 1; i >= 0; i--) begin
      if (opens[i].user == u && opens[i].contested) begin
        opens[i].contested = 1'b0;
        if (at_once) opens.delete(i);
      end
    end
    m_contest_used[u] = 1'b0;
  endfunction

  // chips that can pass while a ready event or flush is still being acted on
  function automatic int quiet_margin();
    quiet_margin = fast ? apply_limit() : apply_limit() / (chip_gap + 1) + 4;
  endfunction

  // make a pending commit due, with K taken from the frame chip of its event
  function automatic void make_due(int u, int fc);
    if (!m_due[u]) m_due_cycle[u] = cycle;
    m_due[u] = 1'b1;
    m_due_fc[u] = fc;
  endfunction

  function automatic int drop_slack();
    drop_slack = fast ? 100 : 80 / (chip_gap + 1) + 2;
  endfunction

  // chips from a ready chip until the scan has presented its event
  function automatic int event_slack();
    event_slack = fast ? 2 * (4 * USERS + 10) + 20 : (2 * (4 * USERS + 10) + 20) / (chip_gap + 1) + 2;
  endfunction

  // ready events of one chip
  function automatic void model_chip(int fc, int bi, int vc);
    for (int u = 0; u < USERS; u++) begin
      bit closing;
      closing = 1'b0;

      // skip a user whose commit is due, because it counts as applied at its event
      if (m_due[u]) continue;

      for (int p = 0; p < 4; p++) begin
        int d;
        int s;
        job_t j;
        if (!m_en[u][p] || !m_enable) continue;
        d = modulo(fc - m_off[u][p] - 64, 38400);
        if (d % 2560 != 0) continue;
        s = (d / 2560 + 14) % 15;
        if (!m_run[u][p] && s == 3 * m_k[u]) begin
          m_run[u][p] = 1'b1;
        end
        if (!m_run[u][p]) continue;
        m_last[u][p] = (s % 3 == 2);
        if (s % 3 == 2) closing = 1'b1;
        j.user = u;
        j.path = p;
        j.slot = s;
        j.c0 = modulo(bi - 2624, 10240);
        j.ready = chips_seen;
        j.np = m_np[u];
        j.code = m_code[u];
        j.window_ok = (vc >= 2625);
        j.state = PENDING;
        j.contested = m_contest[u];
        jobs.push_back(j);
        if (s % 3 == 0 && !m_open[u]) begin
          open_t o;
          int count;
          count = 0;
          for (int q = 0; q < 4; q++) count += m_en[u][q];
          o.user = u;
          o.subframe = s / 3;
          o.expected = 3 * count;
          o.base = modulo(j.c0 - spread(m_off[u][p], m_off[u][0]), 10240);
          o.thr = m_thr[u];
          o.contested = m_contest[u];
          opens.push_back(o);
          m_open[u] = 1'b1;
        end
        if (s % 3 == 1) begin
          m_open[u] = 1'b0;
        end
      end

      // take a commit that was pending at the last slot-2 event of the subframe
      if (closing && m_pending[u] && m_run[u] != '0 && at_boundary(u)) begin
        make_due(u, fc);
      end
    end
  endfunction

  // Queued jobs are discarded when the combiner is told, and the subframes opened
  // before the flush stay expected until then.
  function automatic void model_flush(int fc);
    for (int u = 0; u < USERS; u++) begin
      m_run[u] = '0;
      m_last[u] = '0;
      m_open[u] = 1'b0;
      if (m_contest[u]) void'(settle_contest(u, 1'b0));
      if (m_pending[u]) begin
        make_due(u, fc);
        m_due_cycle[u] = cycle;
      end else begin
        m_k[u] = start_subframe(fc, m_off[u][0]);
      end
    end
  endfunction

  // lane model: two passes a job, each pass reads lane_read words
  int        lane_read = 40;
  int        lane_wait [LANES];
  int        max_wait = 0;
  bit [LANES-1:0] lane_on = '1;
  int        lane_state [LANES];
  int        lane_left [LANES];
  logic [3:0] lane_macro [LANES];
  logic [LANES-1:0] lane_req;
  logic [LANES-1:0][3:0] lane_req_macro;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      job_ready[l] = (lane_state[l] == 0) && lane_on[l];
      lane_rd_valid[l] = pass_grant[l] || lane_state[l] == 2 || lane_state[l] == 4;
      pass_req[l] = lane_req[l];
      pass_macro[l] = lane_req_macro[l];
    end
  end

  function automatic logic [3:0] step_macro(logic [3:0] m);
    step_macro = (m == 4'd9) ? 4'd0 : m + 4'd1;
  endfunction

  // ------------------------------------------------------------------
  // monitor

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // handshakes and tokens of this edge come first
      if (!$onehot0(job_valid)) fail("job_valid to several lanes");
      if (|(job_valid & job_ready)) begin
        int found;
        found = -1;
        foreach (jobs[i]) begin
          if (jobs[i].state == PENDING && jobs[i].user == int'(job_user) && jobs[i].path == int'(job_path)) begin
            found = i;
            break;
          end
        end
        dispatches++;
        if (found < 0) begin
          fail($sformatf("job user %0d path %0d slot %0d not expected", job_user, job_path, job_slot));
        end else begin
          longint age;
          age = chips_seen + chip_valid - jobs[found].ready;
          if (age > max_age) max_age = int'(age);
          if (jobs[found].slot != int'(job_slot) || jobs[found].c0 != int'(job_c0) || jobs[found].np != int'(job_np)) begin
            fail($sformatf("job user %0d path %0d: slot %0d c0 %0d np %0d, expected %0d %0d %0d",
                           job_user, job_path, job_slot, job_c0, job_np, jobs[found].slot, jobs[found].c0, jobs[found].np));
          end
          if (job_x_start != expected_x(jobs[found].code, jobs[found].slot) || job_y_start != LC_Y_START[jobs[found].slot]) begin
            fail($sformatf("job user %0d path %0d slot %0d: wrong long-code start (code %06h, model %06h)", job_user, job_path,
                           job_slot, u_sched.staged_code, jobs[found].code));
          end
          if (age >= 1800) fail($sformatf("job user %0d path %0d started %0d chips after ready", job_user, job_path, age));
          if (!jobs[found].window_ok) fail("job with an invalid window was started");
          if (jobs[found].contested) m_contest_used[jobs[found].user] = 1'b1;
          jobs[found].state = DISPATCHED;
          if (verbose) $display("start at chip %0d fc %0d: user %0d path %0d slot %0d age %0d lane %b", chips_seen, last_fc,
                                job_user, job_path, job_slot, age, job_valid);
          dispatch_order.push_back(4 * int'(job_user) + int'(job_path));
          dispatch_slot.push_back(int'(job_slot));
        end
        for (int l = 0; l < LANES; l++) begin
          if (job_valid[l] && job_ready[l]) begin
            lane_state[l] <= 1;
            lane_req[l] <= 1'b1;
            lane_req_macro[l] <= 4'($urandom_range(9));
          end
        end
      end

      if (drop_valid) begin
        int found;
        found = -1;
        drops++;
        foreach (jobs[i]) begin
          if (jobs[i].state == PENDING && jobs[i].user == int'(drop_user) && jobs[i].slot % 3 == int'(drop_sfslot)
              && (chips_seen + chip_valid - jobs[i].ready >= 1800 || !jobs[i].window_ok)) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("drop token user %0d slot %0d not expected", drop_user, drop_sfslot));
        end else begin
          longint age;
          age = chips_seen + chip_valid - jobs[found].ready;
          if (age > 1800 + drop_slack() || (!jobs[found].window_ok && age > event_slack())) begin
            fail($sformatf("drop of user %0d path %0d came %0d chips after ready", jobs[found].user, jobs[found].path, age));
          end
          if (jobs[found].contested) m_contest_used[jobs[found].user] = 1'b1;
          jobs[found].state = DROPPED;
          if (verbose) $display("drop at chip %0d fc %0d: user %0d path %0d slot %0d age %0d window %0d", chips_seen, last_fc, jobs[found].user, jobs[found].path,
                                jobs[found].slot, age, jobs[found].window_ok);
        end
      end

      if (sf_open_valid) begin
        int found;
        found = -1;
        sf_opens++;
        foreach (opens[i]) begin
          if (opens[i].user == int'(sf_open_user)) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("subframe latch of user %0d not expected", sf_open_user));
        end else begin
          if (opens[found].subframe != int'(sf_open_subframe) || opens[found].expected != int'(sf_open_expected)
              || opens[found].base != int'(sf_open_base) || opens[found].thr != int'(sf_open_thr)) begin
            fail($sformatf("subframe latch user %0d: subframe %0d expected %0d base %0d thr %0d, model %0d %0d %0d %0d",
                           sf_open_user, sf_open_subframe, sf_open_expected, sf_open_base, sf_open_thr,
                           opens[found].subframe, opens[found].expected, opens[found].base, opens[found].thr));
          end
          if (opens[found].contested) m_contest_used[opens[found].user] = 1'b1;
          opens.delete(found);
        end
        if (sf_resync) fail($sformatf("subframe latch of user %0d in the cycle of the combiner resync", sf_open_user));
        latches.push_back('{int'(sf_open_user), int'(sf_open_subframe), int'(sf_open_thr), cycle, chips_seen});
      end

      // close the subframes opened before a flush
      if (sf_resync) begin
        resyncs_seen++;
        resync_cycle = cycle;
        foreach (opens[i]) begin
          fail($sformatf("no latch of user %0d subframe %0d before the combiner resync", opens[i].user, opens[i].subframe));
        end
        opens.delete();
        foreach (jobs[i]) begin
          if (jobs[i].state == PENDING) jobs[i].state = FLUSHED;
        end
      end

      // commit application
      for (int u = 0; u < USERS; u++) begin
        if (boundary[u]) begin
          applies++;
          if (verbose) $display("apply at chip %0d fc %0d: user %0d", chips_seen, last_fc, u);
          apply_cycle[u] = cycle;
          apply_chip[u] = chips_seen;
          if (m_contest[u]) begin
            if (settle_contest(u, 1'b1)) fail($sformatf("user %0d applied at once after its start subframe had begun", u));
            make_due(u, m_contest_fc[u]);
          end
          if (!m_pending[u]) begin
            fail($sformatf("user %0d applied without a pending commit", u));
          end else if (!m_due[u]) begin
            fail($sformatf("user %0d applied while running, before the last slot-2 ready event of its subframe", u));
          end
          m_code[u] = s_code[u];
          m_np[u] = s_np[u];
          m_thr[u] = s_thr[u];
          m_en[u] = s_en[u];
          for (int p = 0; p < 4; p++) m_off[u][p] = s_off[u][p];
          m_k[u] = start_subframe(m_due[u] ? m_due_fc[u] : last_fc, m_off[u][0]);
          m_pending[u] = 1'b0;
          m_due[u] = 1'b0;
          m_run[u] = '0;
          m_last[u] = '0;
          m_open[u] = 1'b0;
        end
      end
      if (!$onehot0(boundary)) fail("several users applied in one cycle");

      // host commands popped at this edge
      if (cmd_valid && cmd_ready && cmd_write) begin
        int word;
        word = int'(cmd_addr);
        if (word == 3) begin
          if (verbose) $display("commit at chip %0d fc %0d: %08h", chips_seen, last_fc, cmd_wdata);
          for (int u = 0; u < USERS; u++) begin
            if (cmd_wdata[u] && !boundary[u] && !m_pending[u]) m_commit_write[u] = 1'b1;
          end
        end
        if (word == 1) begin
          enable_write = 1'b1;
          enable_value = cmd_wdata[0];
        end
        if (word >= 'h100 && word < 'h100 + 8 * USERS) begin
          int u;
          int f;
          u = (word - 'h100) / 8;
          f = word % 8;
          if (f == 0) s_code[u] = cmd_wdata[23:0];
          if (f == 1) s_np[u] = int'(cmd_wdata[3:0]);
          if (f == 2) s_thr[u] = int'(cmd_wdata[15:0]);
          if (f >= 4) begin
            s_en[u][f - 4] = cmd_wdata[31];
            s_off[u][f - 4] = int'(cmd_wdata[15:0]);
          end
        end
      end

      // chip of this edge
      if (chip_valid) begin
        chips_seen++;
        last_fc = int'(chip_fc);
        last_bi = int'(chip_bi);
        if (resync) begin
          model_flush(int'(chip_fc));
        end
        model_chip(int'(chip_fc), int'(chip_bi), int'(valid_count));
      end

      // Take CTRL and COMMIT writes after the chip of the same edge, with K from that
      // chip, because the scheduler sees the register change one cycle later.
      if (enable_write) begin
        enable_write = 1'b0;
        if (m_enable != enable_value) begin
          m_enable = enable_value;
          model_flush(last_fc);
        end
      end
      for (int u = 0; u < USERS; u++) begin
        if (m_commit_write[u]) begin
          m_commit_write[u] = 1'b0;
          m_pending[u] = 1'b1;
          if (m_run[u] == '0 && start_near(u)) begin
            m_contest[u] = 1'b1;
            m_contest_fc[u] = last_fc;
            m_contest_cycle[u] = cycle;
          end else if (m_run[u] == '0) begin
            make_due(u, last_fc);
          end
        end
      end

      // check that due commits are applied
      for (int u = 0; u < USERS; u++) begin
        if (m_contest[u] && cycle - m_contest_cycle[u] > apply_limit()) begin
          void'(settle_contest(u, 1'b0));
          if (m_run[u] == '0) begin
            make_due(u, m_contest_fc[u]);
            m_due_cycle[u] = m_contest_cycle[u];
          end
        end
        if (m_due[u] && m_due_cycle[u] >= 0 && cycle - m_due_cycle[u] > apply_limit()) begin
          fail($sformatf("commit of user %0d not applied within %0d cycles of its boundary", u, apply_limit()));
          m_due_cycle[u] = -1;
        end
      end

      // pass grants and macro reads
      if (!$onehot0(pass_grant)) fail("several pass grants in one cycle");
      for (int l = 0; l < LANES; l++) begin
        if (pass_grant[l] && !(lane_state[l] == 1 || lane_state[l] == 3)) fail($sformatf("grant to lane %0d without a request", l));
      end
      for (int a = 0; a < LANES; a++) begin
        for (int b = a + 1; b < LANES; b++) begin
          if (lane_rd_valid[a] && lane_rd_valid[b]
              && (pass_grant[a] ? pass_macro[a] : lane_macro[a]) == (pass_grant[b] ? pass_macro[b] : lane_macro[b])) begin
            fail($sformatf("lanes %0d and %0d read one macro in one cycle", a, b));
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        case (lane_state[l])
          1, 3: begin
            lane_wait[l]++;
            if (lane_wait[l] > max_wait) max_wait = lane_wait[l];
            if (lane_wait[l] > 2 * LANES) fail($sformatf("lane %0d waits %0d cycles for a pass start", l, lane_wait[l]));
            if (pass_grant[l]) begin
              lane_wait[l] = 0;
              lane_state[l] <= lane_state[l] + 1;
              lane_left[l] <= lane_read - 1;
              lane_macro[l] <= step_macro(pass_macro[l]);
              lane_req[l] <= 1'b0;
            end
          end
          2, 4: begin
            lane_macro[l] <= step_macro(lane_macro[l]);
            lane_left[l] <= lane_left[l] - 1;
            if (lane_left[l] == 1) begin
              if (lane_state[l] == 2) begin
                lane_state[l] <= 3;
                lane_req[l] <= 1'b1;
                lane_req_macro[l] <= 4'($urandom_range(9));
              end else begin
                lane_state[l] <= 0;
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // host access

  task automatic reg_write(int byte_address, logic [31:0] data);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_write = 1'b1;
    cmd_addr = 10'(byte_address >> 2);
    cmd_wdata = data;
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic reg_read(int byte_address, output logic [31:0] data);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_write = 1'b0;
    cmd_addr = 10'(byte_address >> 2);
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
    rsp_ready = 1'b1;
    @(posedge clk);
    while (!rsp_valid) @(posedge clk);
    data = rsp_data;
    @(negedge clk);
    rsp_ready = 1'b0;
  endtask

  task automatic expect_read(int byte_address, logic [31:0] value);
    logic [31:0] data;
    reg_read(byte_address, data);
    if (data !== value) fail($sformatf("read of %03h gave %08h, expected %08h", byte_address, data, value));
  endtask

  task automatic set_user(int u, logic [23:0] code, int np, int thr, bit [3:0] en, int off0, int off1, int off2, int off3);
    reg_write('h400 + 32 * u, {8'd0, code});
    reg_write('h404 + 32 * u, 32'(np));
    reg_write('h408 + 32 * u, 32'(thr));
    reg_write('h410 + 32 * u, {en[0], 15'd0, 16'(off0)});
    reg_write('h414 + 32 * u, {en[1], 15'd0, 16'(off1)});
    reg_write('h418 + 32 * u, {en[2], 15'd0, 16'(off2)});
    reg_write('h41C + 32 * u, {en[3], 15'd0, 16'(off3)});
  endtask

  // every job old enough must have been started or dropped
  task automatic check_resolved();
    foreach (jobs[i]) begin
      if (jobs[i].state == PENDING && chips_seen - jobs[i].ready > 1800 + drop_slack()) begin
        fail($sformatf("job user %0d path %0d slot %0d neither started nor dropped", jobs[i].user, jobs[i].path, jobs[i].slot));
        jobs[i].state = FLUSHED;
      end
    end
  endtask

  function automatic int count_jobs(int u, int p, int state);
    count_jobs = 0;
    foreach (jobs[i]) begin
      if (jobs[i].user == u && (p < 0 || jobs[i].path == p) && jobs[i].state == state) count_jobs++;
    end
  endfunction

  task automatic start_stream();
    resync_request = 1;
    chips_on = 1;
    wait_chips(1);
  endtask

  // ------------------------------------------------------------------
  // tests

  task automatic test_ready();
    $display("ready: one user, three paths, across slot 14 and the frame wrap");
    reg_write('h004, 32'd1);
    set_user(5, 24'h123456, 5, 300, 4'b1011, 0, 300, 0, 38350);
    start_stream();
    wait_fc(1000);
    reg_write('h00C, 32'h0000_0020);
    wait_chips(38400 + 12000);
    check_resolved();
    for (int p = 0; p < 4; p++) begin
      if (p == 2) continue;
      if (count_jobs(5, p, DISPATCHED) < 15) fail($sformatf("path %0d started only %0d jobs", p, count_jobs(5, p, DISPATCHED)));
    end
    begin
      int seen14;
      int seen0;
      seen14 = 0;
      seen0 = 0;
      foreach (dispatch_slot[i]) begin
        if (dispatch_slot[i] == 14) seen14++;
        if (dispatch_slot[i] == 0 && seen14 > 0) seen0++;
      end
      if (seen14 != 3 || seen0 != 3) fail($sformatf("slot 14 jobs %0d, slot 0 jobs after them %0d", seen14, seen0));
    end
    if (m_k[5] != 1) fail($sformatf("model start subframe %0d", m_k[5]));
    if (dispatch_slot.size() == 0 || dispatch_slot[0] != 3) fail("first job is not slot 3");
  endtask

  task automatic test_edf();
    int order[$];
    $display("edf: four users, earlier subframe start first, then user, then path");
    reg_write('h004, 32'd1);
    set_user(0, 24'h000100, 4, 10, 4'b0011, 100, 110, 0, 0);
    set_user(1, 24'h000101, 4, 11, 4'b0011, 50, 60, 0, 0);
    set_user(2, 24'h000102, 4, 12, 4'b0011, 50, 60, 0, 0);
    set_user(3, 24'h000103, 4, 13, 4'b0011, 100, 110, 0, 0);
    lane_on = '0;
    lane_read = 200;
    start_stream();
    wait_fc(500);
    reg_write('h00C, 32'h0000_000F);
    // slot 3 jobs are ready from chip 10,354; free one lane once all are queued
    for (int slot = 3; slot < 6; slot++) begin
      wait_fc(110 + 2560 * (slot + 1) + 64 + 100);
      dispatch_order.delete();
      lane_on = 4'b0001;
      wait_chips(1000);
      lane_on = '0;
      order = '{4 * 1 + 0, 4 * 1 + 1, 4 * 2 + 0, 4 * 2 + 1, 4 * 0 + 0, 4 * 0 + 1, 4 * 3 + 0, 4 * 3 + 1};
      if (dispatch_order.size() != 8) begin
        fail($sformatf("slot %0d: %0d jobs started, expected 8", slot, dispatch_order.size()));
      end else begin
        foreach (order[i]) begin
          if (dispatch_order[i] != order[i]) begin
            fail($sformatf("slot %0d: job %0d went to user %0d path %0d, expected user %0d path %0d",
                           slot, i, dispatch_order[i] / 4, dispatch_order[i] % 4, order[i] / 4, order[i] % 4));
          end
        end
      end
    end
    lane_on = '1;
    wait_chips(3000);
    check_resolved();
  endtask

  task automatic test_restage();
    $display("restage: an older subframe's job replaces the staged one");
    reg_write('h004, 32'd1);
    set_user(8, 24'h000888, 4, 8, 4'b0001, 0, 0, 0, 0);
    set_user(9, 24'h000999, 4, 9, 4'b0001, 2000, 0, 0, 0);
    start_stream();
    wait_fc(300);
    reg_write('h00C, 32'h0000_0300);
    // user 9 slot 3 (ready 12,304) is staged first, user 8 slot 4 (ready 12,864, subframe from 10,304) beats it
    wait_fc(12200);
    lane_on = '0;
    wait_fc(12900);
    dispatch_order.delete();
    lane_on = 4'b0001;
    wait_chips(400);
    if (dispatch_order.size() < 2 || dispatch_order[0] != 4 * 8 || dispatch_order[1] != 4 * 9) begin
      fail("user 8 did not go before user 9");
    end
    lane_on = '1;
    wait_chips(3000);
    check_resolved();
  endtask

  task automatic test_drop();
    logic [31:0] value;
    $display("drop: jobs not started within 1,800 chips are dropped");
    reg_write('h004, 32'd1);
    set_user(7, 24'h0ABCDE, 8, 99, 4'b0101, 2000, 0, 2100, 0);
    set_user(9, 24'h0BCDEF, 3, 98, 4'b0001, 2050, 0, 0, 0);
    // path 2 of user 11 breaks the 256-chip spread, so its first slot began before the stream did
    set_user(11, 24'h0CDEF0, 4, 97, 4'b0101, 2000, 0, 38000, 0);
    lane_on = '0;
    start_stream();
    wait_fc(600);
    reg_write('h00C, 32'h0000_0A80);
    // slot 0: nothing starts
    wait_fc(2100 + 2560 * 1 + 64 + 1800 + 200);
    check_resolved();
    // slot 0 of users 7, 9 and 11, slot 1 of user 11 path 2, and its invalid slot 0
    if (drops != 6) fail($sformatf("%0d drop tokens, expected 6", drops));
    expect_read('h010, 32'd6);
    reg_write('h010, 32'd0);
    expect_read('h010, 32'd0);
    // slot 1: lanes come back at the deadline of the first job
    wait_fc(2000 + 2560 * 2 + 64 + 1796);
    lane_on = '1;
    wait_chips(3000);
    check_resolved();
    if (count_jobs(7, -1, DISPATCHED) + count_jobs(9, -1, DISPATCHED) == 0) fail("no job started after the lanes came back");
    if (count_jobs(11, 2, DISPATCHED) == 0) fail("path 2 of user 11 never started");
    reg_read('h010, value);
    if (value != 32'(drops - 6)) fail($sformatf("JOB_DROPS %0d, expected %0d", value, drops - 6));
    wait_chips(8000);
    check_resolved();
  endtask

  task automatic test_commit();
    $display("commit: a live user changes offsets and format at its subframe boundary");
    reg_write('h004, 32'd1);
    set_user(2, 24'h00AAAA, 4, 500, 4'b0111, 0, 50, 100, 0);
    lane_read = 60;
    start_stream();
    wait_fc(300);
    reg_write('h00C, 32'h0000_0004);
    // mid-subframe change: later offsets, new format and code
    wait_fc(2560 * 4 + 1000);
    set_user(2, 24'h00BBBB, 6, 700, 4'b0111, 1000, 1050, 1100, 0);
    reg_write('h00C, 32'h0000_0004);
    wait_chips(2560 * 8);
    check_resolved();
    if (applies != 2) fail($sformatf("%0d applications, expected 2", applies));
    // move earlier and drop a path
    set_user(2, 24'h00CCCC, 3, 800, 4'b0011, 400, 450, 0, 0);
    reg_write('h00C, 32'h0000_0004);
    wait_chips(2560 * 10);
    check_resolved();
    if (applies != 3) fail($sformatf("%0d applications, expected 3", applies));
    if (count_jobs(2, 2, PENDING) != 0) fail("path 2 still has jobs");
    foreach (jobs[i]) begin
      if (jobs[i].state == DROPPED) fail("a job was dropped");
    end
  endtask

  task automatic test_case2();
    int first [2];
    $display("case2: offsets 5,110 and 5,130 committed at chip 7,680 start together at slot 3");
    reg_write('h004, 32'd1);
    set_user(0, 24'h000777, 8, 256, 4'b0011, 5110, 5130, 0, 0);
    start_stream();
    wait_fc(7680 - 2);
    reg_write('h00C, 32'h0000_0001);
    wait_chips(20000);
    check_resolved();
    if (m_k[0] != 1) fail($sformatf("model start subframe %0d, expected 1", m_k[0]));
    first = '{-1, -1};
    foreach (jobs[i]) begin
      if (jobs[i].user == 0 && first[jobs[i].path] < 0) first[jobs[i].path] = jobs[i].slot;
    end
    if (first[0] != 3 || first[1] != 3) fail($sformatf("first slots %0d and %0d, expected 3 and 3", first[0], first[1]));
    if (count_jobs(0, 0, DISPATCHED) < 4 || count_jobs(0, 1, DISPATCHED) < 4) fail("paths did not run");
  endtask

  task automatic test_hold();
    int waiting;
    int old_code;
    int new_code;
    $display("hold: a commit applied while the old subframe's last jobs wait keeps their code");
    reg_write('h004, 32'd1);
    set_user(3, 24'h0A0A0A, 4, 300, 4'b0011, 100, 150, 0, 0);
    lane_read = 60;
    start_stream();
    wait_fc(300);
    reg_write('h00C, 32'h0000_0008);
    // the user starts at slot 3, and its slot 5 jobs are ready at chips 15,524 and 15,574
    wait_fc(14500);
    set_user(3, 24'h0B0B0B, 4, 300, 4'b0011, 100, 150, 0, 0);
    reg_write('h00C, 32'h0000_0008);
    wait_fc(15400);
    lane_on = '0;
    // hold the slot 5 jobs for about 20 scan rounds after the application
    wait_fc(15574 + 400);
    if (applies != 2) fail($sformatf("%0d applications before the lanes came back, expected 2", applies));
    waiting = 0;
    foreach (jobs[i]) begin
      if (jobs[i].user == 3 && jobs[i].slot == 5 && jobs[i].state == PENDING) waiting++;
    end
    if (waiting != 2) fail($sformatf("%0d slot 5 jobs waiting across the application, expected 2", waiting));
    lane_on = '1;
    // the new context starts at slot 9, ready at chip 25,764
    wait_fc(25764 + 1000);
    check_resolved();
    old_code = 0;
    new_code = 0;
    foreach (jobs[i]) begin
      if (jobs[i].user == 3 && jobs[i].state == DISPATCHED && jobs[i].slot == 5 && jobs[i].code == 24'h0A0A0A) old_code++;
      if (jobs[i].user == 3 && jobs[i].state == DISPATCHED && jobs[i].slot == 9 && jobs[i].code == 24'h0B0B0B) new_code++;
    end
    if (old_code != 2 || new_code != 2) begin
      fail($sformatf("%0d slot 5 jobs started with the old code and %0d slot 9 jobs with the new one, expected 2 and 2",
                     old_code, new_code));
    end
    foreach (jobs[i]) begin
      if (jobs[i].state == DROPPED) fail("a job was dropped");
    end
  endtask

  task automatic test_resync();
    int seen;
    $display("resync: queued jobs are discarded and every user restarts");
    reg_write('h004, 32'd1);
    set_user(4, 24'h044444, 5, 40, 4'b0011, 3000, 3100, 0, 0);
    set_user(6, 24'h066666, 5, 60, 4'b0001, 9000, 0, 0, 0);
    start_stream();
    wait_fc(700);
    reg_write('h00C, 32'h0000_0050);
    // hold the slot 6 jobs of user 4 in the queue, then resynchronise
    wait_fc(3000 + 2560 * 7 + 64 - 200);
    lane_on = '0;
    wait_fc(3100 + 2560 * 7 + 64 + 300);
    if (resyncs_seen == 0) fail("no combiner resync for the CTRL write and the start of the stream");
    seen = resyncs_seen;
    resync_request = 1;
    wait_chips(2);
    lane_on = '1;
    wait_resync(seen);
    wait_chips(2560 * 8);
    check_resolved();

    // switch enable off and on again
    seen = resyncs_seen;
    reg_write('h004, 32'd0);
    wait_resync(seen);
    wait_chips(3000);
    seen = resyncs_seen;
    reg_write('h004, 32'd1);
    wait_resync(seen);
    wait_chips(2560 * 6);
    check_resolved();
    foreach (jobs[i]) begin
      if (jobs[i].state == DROPPED) fail("a job was dropped");
    end
  endtask

  function automatic int first_latch(int u, int from);
    for (int i = from; i < latches.size(); i++) begin
      if (latches[i].user == u) return i;
    end
    return -1;
  endfunction

  task automatic expect_first_latches(int from, int subframe, string when);
    for (int u = 0; u < USERS; u++) begin
      int i;
      i = first_latch(u, from);
      if (i < 0) begin
        fail($sformatf("user %0d (offset %0d): no latch %s", u, m_off[u][0], when));
      end else if (latches[i].subframe != subframe) begin
        fail($sformatf("user %0d (offset %0d): first latch for subframe %0d %s, expected %0d", u, m_off[u][0],
                       latches[i].subframe, when, subframe));
      end
    end
  endtask

  task automatic expect_commit(int u, bit pending, string when);
    logic [31:0] value;
    reg_read('h00C, value);
    if (value[u] != pending) begin
      fail($sformatf("COMMIT read %08h %s, expected bit %0d to be %0d", value, when, u, pending));
    end
  endtask

  task automatic test_between();
    int offset;
    int thr;
    int start;
    int gaps [8];
    $display("between: a live user's commit written between two subframes waits for the next subframe to close");
    chip_gap = 9;
    offset = 0;
    thr = 100;
    reg_write('h004, 32'd1);
    set_user(0, 24'h00D00D, 8, thr, 4'b0001, offset, 0, 0, 0);
    start_stream();
    wait_fc(300);
    reg_write('h00C, 32'h0000_0001);
    start = 1;

    // commit 1 to 2,200 chips after a close, 1 and 3 chips after the next slot-0 ready chip, and 1 chip before a close
    gaps = '{1, 50, 300, 1200, 2200, 2561, 2563, -1};
    foreach (gaps[g]) begin
      int close_fc;
      int apply_fc;
      int from;
      int applied;
      int old_thr;
      int next;
      longint close_chip;
      int found [$];
      close_fc = modulo(offset + 7680 * start + 7744, 38400);
      if (gaps[g] > 0) begin
        apply_fc = modulo(close_fc + 7680, 38400);
        next = (start + 3) % 5;
        $display("between: commit %0d chips after subframe %0d closes at frame chip %0d", gaps[g], start, close_fc);
        wait_fc(close_fc);
        from = latches.size();
      end else begin
        apply_fc = close_fc;
        next = (start + 2) % 5;
        $display("between: commit %0d chips before subframe %0d closes at frame chip %0d", -gaps[g], start, close_fc);
      end
      wait_fc(modulo(close_fc + gaps[g], 38400));
      if (gaps[g] < 0) from = latches.size();
      applied = applies;
      old_thr = thr;
      thr += 10;
      reg_write('h408, 32'(thr));
      reg_write('h00C, 32'h0000_0001);

      // check that a commit after the close stays pending until the next close
      if (gaps[g] > 0) begin
        wait_chips(2);
        expect_commit(0, 1'b1, $sformatf("two chips after a commit %0d chips after the close", gaps[g]));
        wait_fc(modulo(apply_fc - 3, 38400));
        expect_commit(0, 1'b1, "three chips before the next close");
        if (applies != applied) fail($sformatf("commit %0d chips after the close applied before the next close", gaps[g]));
      end

      // check the application after its close
      wait_fc(apply_fc);
      close_chip = chips_seen;
      wait_chips(apply_limit() / (chip_gap + 1) + 2);
      expect_commit(0, 1'b0, $sformatf("after the close at frame chip %0d", apply_fc));
      if (applies != applied + 1 || apply_chip[0] < close_chip) begin
        fail($sformatf("%0d applications, the last at chip %0d, expected one at or after the close at chip %0d",
                       applies - applied, apply_chip[0], close_chip));
      end

      // check the latches: a next subframe with the old threshold, then the new context from subframe K
      wait_fc(modulo(offset + 7680 * next + 2624 + 100, 38400));
      for (int i = from; i < latches.size(); i++) begin
        if (latches[i].user == 0) found.push_back(i);
      end
      if (gaps[g] > 0 && (found.size() != 2 || latches[found[0]].subframe != (start + 1) % 5
          || latches[found[0]].thr != old_thr || latches[found[1]].subframe != next || latches[found[1]].thr != thr)) begin
        fail($sformatf("commit %0d chips after the close: %0d latches, expected subframe %0d (thr %0d) then %0d (thr %0d)",
                       gaps[g], found.size(), (start + 1) % 5, old_thr, next, thr));
      end
      if (gaps[g] < 0 && (found.size() != 1 || latches[found[0]].subframe != next || latches[found[0]].thr != thr)) begin
        fail($sformatf("commit %0d chips before the close: %0d latches, expected subframe %0d (thr %0d)",
                       -gaps[g], found.size(), next, thr));
      end
      foreach (found[i]) begin
        if (verbose) $display("  latch subframe %0d thr %0d at chip %0d", latches[found[i]].subframe, latches[found[i]].thr,
                              latches[found[i]].chip);
      end
      start = next;
    end
    check_resolved();
  endtask

  task automatic test_startchip();
    int from;
    int close_fc;
    int first;
    int spread_end;
    logic [31:0] everyone;
    $display("startchip: K is chosen from the chip of the synchronisation, of the close and of the commit write");
    spread_end = 256 + 2 * (USERS - 1);
    everyone = 32'((64'd1 << USERS) - 1);
    reg_write('h004, 32'd1);

    // start at the synchronisation with offsets 2 chips apart, 256 on the highest user
    $display("startchip: %0d users committed before the first frame pulse", USERS);
    for (int u = 0; u < USERS; u++) begin
      set_user(u, 24'(4097 * u + 3), 8, 200 + u, 4'b0001, 256 + 2 * (USERS - 1 - u), 0, 0, 0);
    end
    reg_write('h00C, everyone);
    repeat (1536) @(posedge clk);
    from = latches.size();
    start_stream();
    wait_fc(spread_end + 7680 + 2624 + 100);
    expect_first_latches(from, 0, "after the synchronisation");

    // move every user to offset 5,000 at its own close
    $display("startchip: every user moved to offset 5000");
    wait_fc(11000);
    for (int u = 0; u < USERS; u++) reg_write('h410 + 32 * u, {1'b1, 15'd0, 16'd5000});
    reg_write('h00C, everyone);
    from = latches.size();
    wait_fc(5000 + 2 * 7680 + 2624 + 100);
    expect_first_latches(from, 2, "after the move to offset 5000");

    // commit new offsets inside subframe 2, which closes at frame chip c = 28,104
    close_fc = 5000 + 2 * 7680 + 7744;
    $display("startchip: offsets c + 256 + 2 (%0d - u) committed in subframe 2, c = %0d", USERS - 1, close_fc);
    wait_fc(25000);
    for (int u = 0; u < USERS; u++) begin
      reg_write('h410 + 32 * u, {1'b1, 15'd0, 16'(close_fc + 256 + 2 * (USERS - 1 - u))});
    end
    reg_write('h00C, everyone);
    from = latches.size();
    wait_fc(modulo(close_fc + spread_end + 7680 + 2624 + 100, 38400));
    expect_first_latches(from, 0, $sformatf("after the close at frame chip %0d", close_fc));

    // idle every user, then commit at once at frame chip f
    $display("startchip: every user idled, then committed at once");
    wait_fc(1000);
    for (int u = 0; u < USERS; u++) reg_write('h410 + 32 * u, 32'd0);
    reg_write('h00C, everyone);
    wait_fc(6000);
    expect_read('h00C, 32'd0);
    first = 8000;
    for (int u = 0; u < USERS; u++) begin
      reg_write('h410 + 32 * u, {1'b1, 15'd0, 16'(first + 256 + 2 * (USERS - 1 - u))});
    end
    // The command is taken two cycles after chip f and two before the next chip, so f is exact.
    wait_fc(first);
    reg_write('h00C, everyone);
    from = latches.size();
    wait_fc(first + spread_end + 7680 + 2624 + 100);
    expect_first_latches(from, 0, $sformatf("after the commit at frame chip %0d", first));
    check_resolved();
  endtask

  // wait for the user's next latch and give the slot-0 ready chip of the subframe after it
  task automatic next_ready(int u, output int ready_fc, output int subframe);
    int from;
    from = latches.size();
    while (first_latch(u, from) < 0) @(posedge clk);
    subframe = (latches[first_latch(u, from)].subframe + 1) % 5;
    ready_fc = modulo(m_off[u][0] + 7680 * subframe + 2624, 38400);
  endtask

  task automatic wait_resync(int seen);
    int waited;
    waited = 0;
    while (resyncs_seen <= seen && waited < 4 * apply_limit()) begin
      @(posedge clk);
      waited++;
    end
    if (resyncs_seen <= seen) fail($sformatf("no combiner resync within %0d cycles", waited));
  endtask

  task automatic expect_flush_latch(int u, int subframe, int from, string flush);
    bit found;
    found = 1'b0;
    for (int i = from; i < latches.size(); i++) begin
      if (latches[i].user == u && latches[i].subframe == subframe && latches[i].cycle < resync_cycle) found = 1'b1;
    end
    if (!found) fail($sformatf("%s: no latch of user %0d subframe %0d before the combiner resync", flush, u, subframe));
  endtask

  task automatic test_flushopen();
    int distances [5];
    int offset;
    $display("flushopen: a flush just after a slot-0 ready chip still opens that subframe");
    offset = 1000;
    reg_write('h004, 32'd1);
    set_user(0, 24'h0E0E0E, 8, 140, 4'b0001, offset, 0, 0, 0);
    set_user(USERS - 1, 24'h0F0F0F, 8, 150, 4'b0001, offset, 0, 0, 0);
    reg_write('h00C, 32'(1) << (USERS - 1) | 32'd1);
    start_stream();

    // resynchronise 1 to 8 chips after the ready chip
    distances = '{1, 2, 3, 5, 8};
    foreach (distances[d]) begin
      int ready_fc;
      int subframe;
      int from;
      int seen;
      string flush;
      next_ready(USERS - 1, ready_fc, subframe);
      from = latches.size();
      seen = resyncs_seen;
      $display("flushopen: resync %0d chips after the slot-0 ready chip of subframe %0d at frame chip %0d",
               distances[d], subframe, ready_fc);
      wait_fc(modulo(ready_fc + distances[d] - 1, 38400));
      resync_request = 1;
      wait_resync(seen);
      flush = $sformatf("resync %0d chips after the ready chip", distances[d]);
      expect_flush_latch(0, subframe, from, flush);
      expect_flush_latch(USERS - 1, subframe, from, flush);
    end

    // clear CTRL.enable right after the ready chip and 2 chips after it
    for (int distance = 0; distance <= 2; distance += 2) begin
      int ready_fc;
      int subframe;
      int from;
      int seen;
      string flush;
      next_ready(USERS - 1, ready_fc, subframe);
      from = latches.size();
      seen = resyncs_seen;
      $display("flushopen: enable cleared %0d chips after the slot-0 ready chip of subframe %0d at frame chip %0d",
               distance, subframe, ready_fc);
      wait_fc(modulo(ready_fc + distance, 38400));
      reg_write('h004, 32'd0);
      wait_resync(seen);
      flush = $sformatf("enable cleared %0d chips after the ready chip", distance);
      expect_flush_latch(0, subframe, from, flush);
      expect_flush_latch(USERS - 1, subframe, from, flush);
      wait_chips(500);
      seen = resyncs_seen;
      reg_write('h004, 32'd1);
      wait_resync(seen);
    end
    wait_chips(3000);
    check_resolved();
  endtask

  task automatic test_idlestart();
    int offset;
    int thr;
    int start;
    int settled;
    int leads [9];
    $display("idlestart: an idle user's commit just before its start ready chip");
    offset = 1000;
    thr = 100;
    reg_write('h004, 32'd1);
    set_user(0, 24'h001234, 8, thr, 4'b0001, offset, 0, 0, 0);
    start_stream();
    wait_fc(300);
    reg_write('h00C, 32'h0000_0001);
    start = 0;

    // Commit 1 to 25 chips before the slot-0 ready chip of the subframe the user waits
    // for. Within one scan round (74 cycles, under 19 chips) the commit is applied at
    // once or the start counts and the commit waits for that subframe's close. The
    // round drifts against the chips, so the positions meet it at different phases.
    leads = '{1, 2, 3, 5, 8, 12, 15, 20, 25};
    foreach (leads[i]) begin
      int ready_fc;
      int from;
      int applied;
      int old_thr;
      int found;
      ready_fc = modulo(offset + 7680 * start + 2624, 38400);
      old_thr = thr;
      thr += 10;
      wait_fc(modulo(ready_fc - 200, 38400));
      reg_write('h408, 32'(thr));
      wait_fc(modulo(ready_fc - leads[i], 38400));
      from = latches.size();
      applied = applies;
      reg_write('h00C, 32'h0000_0001);
      wait_chips(apply_limit() / (chip_gap + 1) + 2);
      found = first_latch(0, from);
      if (applies > applied) begin
        $display("idlestart: commit %0d chips before the start ready chip of subframe %0d applied at once", leads[i], start);
        if (found >= 0) begin
          fail($sformatf("commit %0d chips before the start ready chip: subframe %0d opened with thr %0d, then applied at once",
                         leads[i], latches[found].subframe, latches[found].thr));
        end
        start = (start + 1) % 5;
      end else begin
        $display("idlestart: commit %0d chips before the start ready chip of subframe %0d waits for its close", leads[i], start);
        if (4 * leads[i] - 2 > 4 * USERS + 10) begin
          fail($sformatf("commit %0d chips before the start ready chip not applied at once", leads[i]));
        end
        if (found < 0 || latches[found].subframe != start || latches[found].thr != old_thr) begin
          fail($sformatf("commit %0d chips before the start ready chip neither applied nor followed by subframe %0d (thr %0d)",
                         leads[i], start, old_thr));
        end
        expect_commit(0, 1'b1, "after its start subframe opened");

        // check the application at the close of the started subframe
        wait_fc(modulo(ready_fc + 5120, 38400));
        wait_chips(apply_limit() / (chip_gap + 1) + 2);
        expect_commit(0, 1'b0, "after the close of the started subframe");
        start = (start + 2) % 5;
      end
      settled = latches.size();
    end

    // check that the last context starts at its start subframe
    wait_fc(modulo(offset + 7680 * start + 2624 + 100, 38400));
    if (first_latch(0, settled) < 0 || latches[first_latch(0, settled)].subframe != start
        || latches[first_latch(0, settled)].thr != thr) begin
      fail($sformatf("after the last commit no latch for subframe %0d with thr %0d", start, thr));
    end
    check_resolved();
  endtask

  task automatic test_fast();
    $display("fast: four users, three paths each, chips at 1.25 cycles");
    fast = 1;
    lane_read = 250;
    reg_write('h004, 32'd1);
    for (int u = 0; u < 4; u++) begin
      set_user(u * 4 + 3, 24'(u * 4099 + 17), 3 + u, 100 + u, 4'b1101, 1000 * u, 0, 1000 * u + 100, 1000 * u + 255);
    end
    start_stream();
    wait_fc(200);
    reg_write('h00C, 32'h0000_8888);
    wait_chips(38400 + 6000);
    check_resolved();
    foreach (jobs[i]) begin
      if (jobs[i].state == DROPPED) fail("a job was dropped");
    end
  endtask

  task automatic random_user(int u);
    int off0;
    bit [3:0] en;
    off0 = $urandom_range(38399);
    en = 4'($urandom_range(1, 15));
    set_user(u, 24'($urandom), $urandom_range(3, 8), $urandom_range(65535), en, off0,
             modulo(off0 + $urandom_range(256) - 128, 38400), modulo(off0 + $urandom_range(256) - 128, 38400),
             modulo(off0 + $urandom_range(256) - 128, 38400));
  endtask

  // Keep a commit away from the user's ready events, because the event is acted on
  // some cycles after its chip and a commit in between may fall on either side.
  task automatic wait_quiet(int u);
    bit quiet;
    quiet = 1'b0;
    while (!quiet) begin
      quiet = 1'b1;
      for (int p = 0; p < 4; p++) begin
        int d;
        d = modulo(last_fc - m_off[u][p] - 64, 2560);
        if (m_en[u][p] && (d <= quiet_margin() || 2560 - d <= quiet_margin())) quiet = 1'b0;
      end
      if (!quiet) wait_chips(1);
    end
  endtask

  task automatic test_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fast = (seed % 3 == 0);
    $display("random: twelve users, commits, lane outages and a resync at random (seed %0d%s)", seed,
             fast ? ", fast chips" : "");
    reg_write('h004, 32'd1);
    for (int u = 0; u < 12; u++) random_user(u);
    start_stream();
    wait_chips(500);
    reg_write('h00C, 32'h0000_0FFF);
    for (int action = 0; action < 40; action++) begin
      wait_chips($urandom_range(300, 3000));
      case ($urandom_range(9))
        0, 1, 2: begin
          int u;
          u = $urandom_range(11);
          random_user(u);
          wait_quiet(u);
          reg_write('h00C, 32'(1) << u);
        end
        3: begin
          lane_on = 4'($urandom_range(15)) & 4'($urandom_range(15));
          wait_chips($urandom_range(100, 3000));
          lane_on = '1;
        end
        4: lane_read = $urandom_range(30, 400);
        5: if (action == 20) resync_request = 1;
        default: ;
      endcase
    end
    lane_on = '1;
    wait_chips(4000);
    check_resolved();
  endtask

  task automatic test_regs();
    logic [31:0] value;
    $display("regs: register file reads, writes and counters");
    expect_read('h004, 32'd0);
    reg_write('h004, 32'hFFFF_FFFF);
    expect_read('h004, 32'd1);
    reg_write('h004, 32'd0);
    for (int u = 0; u < USERS; u += 5) begin
      set_user(u, 24'(32'hA00000 + u), 3 + u % 6, 1000 + u, 4'(u), 100 * u, 100 * u + 1, 100 * u + 2, 38399);
    end
    for (int u = 0; u < USERS; u += 5) begin
      expect_read('h400 + 32 * u, 32'hA00000 + 32'(u));
      expect_read('h404 + 32 * u, 32'(3 + u % 6));
      expect_read('h408 + 32 * u, 32'(1000 + u));
      expect_read('h40C + 32 * u, 32'd0);
      expect_read('h410 + 32 * u, {u[0], 15'd0, 16'(100 * u)});
      expect_read('h414 + 32 * u, {u[1], 15'd0, 16'(100 * u + 1)});
      expect_read('h418 + 32 * u, {u[2], 15'd0, 16'(100 * u + 2)});
      expect_read('h41C + 32 * u, {u[3], 15'd0, 16'd38399});
    end
    expect_read('h000, 32'd0);
    expect_read('h020, 32'd0);
    expect_read('h3FC, 32'd0);
    expect_read('h400 + 32 * USERS, 32'd0);
    reg_write('h400 + 32 * USERS, 32'hFFFF_FFFF);
    expect_read('h400 + 32 * USERS, 32'd0);
    expect_read('h008, 32'd0);
    expect_read('h00C, 32'd0);
    // commits of users without running paths apply at once
    lane_on = 4'b0000;
    synced = 1'b1;
    reg_write('h00C, 32'hFFFF_8421);
    reg_read('h00C, value);
    if ((value & ~32'h0000_8421) != 0 || !value[15]) fail($sformatf("COMMIT read %08h", value));
    expect_read('h008, {18'd0, 6'b001111, 6'd0, 1'b1, 1'b1});
    begin
      longint written;
      written = cycle;
      do begin
        reg_read('h00C, value);
      end while (value != 32'd0 && cycle - written < apply_limit());
      if (value != 32'd0) fail($sformatf("COMMIT still read %08h %0d cycles after the write", value, apply_limit()));
      $display("regs: four idle commits applied within %0d cycles", cycle - written);
    end
    lane_on = 4'b1111;
    synced = 1'b0;
    expect_read('h008, 32'd0);
    if (act_code[5] != 24'hA00005 || act_off[10][2] != 16'd1002 || act_en[15] != 4'hF) fail("ACTIVE differs from SHADOW after commit");
    // counters
    for (int i = 1; i < 4; i++) begin
      repeat (3 + i) begin
        @(negedge clk);
        case (i)
          1: result_drop = 1'b1;
          2: lost_subframe = 1'b1;
          default: slot_error = 1'b1;
        endcase
        @(negedge clk);
        result_drop = 1'b0;
        lost_subframe = 1'b0;
        slot_error = 1'b0;
      end
    end
    expect_read('h010, 32'd0);
    expect_read('h014, 32'd4);
    expect_read('h018, 32'd5);
    expect_read('h01C, 32'd6);
    // a clear that meets an event keeps the event
    @(negedge clk);
    result_drop = 1'b1;
    cmd_valid = 1'b1;
    cmd_write = 1'b1;
    cmd_addr = 10'h005;
    @(negedge clk);
    cmd_valid = 1'b0;
    result_drop = 1'b0;
    expect_read('h014, 32'd1);
    // saturation
    @(negedge clk);
    slot_error = 1'b1;
    repeat (65540) @(negedge clk);
    slot_error = 1'b0;
    expect_read('h01C, 32'h0000_FFFF);
    reg_write('h01C, 32'd0);
    expect_read('h01C, 32'd0);
    reg_read('h010, value);
    if (value != 32'd0) fail("JOB_DROPS changed");
  endtask

  initial begin
    for (int u = 0; u < USERS; u++) begin
      s_code[u] = '0;
      s_np[u] = 0;
      s_thr[u] = 0;
      s_en[u] = '0;
      m_code[u] = '0;
      m_np[u] = 0;
      m_thr[u] = 0;
      m_en[u] = '0;
      m_pending[u] = 0;
      m_run[u] = '0;
      m_last[u] = '0;
      m_open[u] = 0;
      m_k[u] = 0;
      m_due[u] = 0;
      m_due_fc[u] = 0;
      m_due_cycle[u] = -1;
      m_commit_write[u] = 0;
      m_contest[u] = 0;
      m_contest_used[u] = 0;
      m_contest_fc[u] = 0;
      m_contest_cycle[u] = -1;
      apply_cycle[u] = -1;
      apply_chip[u] = -1;
      for (int p = 0; p < 4; p++) begin
        s_off[u][p] = 0;
        m_off[u][p] = 0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_state[l] = 0;
      lane_left[l] = 0;
      lane_wait[l] = 0;
      lane_macro[l] = '0;
    end
    lane_req = '0;
    lane_req_macro = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ready";
    verbose = $test$plusargs("verbose");
    void'($urandom(11));
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    case (test_name)
      "ready":  test_ready();
      "edf":    test_edf();
      "drop":   test_drop();
      "restage": test_restage();
      "commit": test_commit();
      "case2":  test_case2();
      "resync": test_resync();
      "hold":   test_hold();
      "fast":   test_fast();
      "between": test_between();
      "startchip": test_startchip();
      "flushopen": test_flushopen();
      "idlestart": test_idlestart();
      "random": test_random();
      "regs":   test_regs();
      default:  fail({"unknown test ", test_name});
    endcase
    if (opens.size() != 0 && test_name != "regs") begin
      // latches still expected must belong to events of the last few chips only
      foreach (opens[i]) begin
        $display("note: latch of user %0d subframe %0d still open at the end", opens[i].user, opens[i].subframe);
      end
    end
    $display("%s: %0d jobs started, %0d dropped, %0d latches, %0d applications, oldest start %0d chips, longest pass wait %0d cycles",
             test_name, dispatches, drops, sf_opens, applies, max_age, max_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
