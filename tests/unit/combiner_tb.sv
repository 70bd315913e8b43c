// Combiner, decoder and result queue testbench

`timescale 1ns / 1ps

module combiner_tb;
  import edpcch_tables_pkg::*;

  localparam int LANES = 4;
  localparam int USERS = 4 * LANES;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [LANES-1:0]       cmb_valid = '0;
  logic [LANES-1:0]       cmb_ready;
  logic [LANES-1:0][4:0]  cmb_user = '0;
  logic [LANES-1:0][1:0]  cmb_sfslot = '0;
  logic [LANES-1:0][3:0]  cmb_index = '0;
  logic [LANES-1:0][23:0] cmb_value = '0;
  logic                   drop_valid = 1'b0;
  logic [4:0]             drop_user = '0;
  logic [1:0]             drop_sfslot = '0;
  logic                   sf_open_valid = 1'b0;
  logic [4:0]             sf_open_user = '0;
  logic [3:0]             sf_open_expected = '0;
  logic [2:0]             sf_open_subframe = '0;
  logic [13:0]            sf_open_base = '0;
  logic [15:0]            sf_open_thr = '0;
  logic                   resync = 1'b0;
  logic                   lost_subframe;
  logic                   dec_valid;
  logic                   dec_ready;
  logic [1:0]             dec_beat;
  logic [79:0]            dec_soft;
  logic [4:0]             dec_user;
  logic [2:0]             dec_subframe;
  logic [13:0]            dec_base;
  logic [15:0]            dec_thr;
  logic                   dec_error;
  logic [23:0]            dec_nsum;
  logic                   rq_valid;
  logic [4:0]             rq_user;
  logic [2:0]             rq_subframe;
  logic [13:0]            rq_base;
  logic [6:0]             rq_etfci;
  logic [1:0]             rq_rsn;
  logic                   rq_happy;
  logic                   rq_dtx;
  logic                   rq_error;
  logic                   res_ready = 1'b1;
  logic                   res_valid;
  logic [4:0]             res_user;
  logic [2:0]             res_subframe;
  logic [13:0]            res_base;
  logic [6:0]             res_etfci;
  logic [1:0]             res_rsn;
  logic                   res_happy;
  logic                   res_dtx;
  logic                   res_error;
  logic                   result_drop;
  logic                   chip_valid = 1'b0;
  logic [13:0]            chip_bi = '0;

  combiner #(.LANES(LANES), .USERS(USERS)) u_combiner (.*);
  fht_dec u_fht_dec (.*);
  res_queue u_res_queue (.*);

  always #6.51 clk = ~clk;

  // bench model of one open subframe per user
  typedef struct {
    logic [7:0]  soft_bits [30];
    logic [23:0] nsum;
    logic [2:0]  subframe;
    logic [13:0] base;
    logic [15:0] thr;
    logic        error;
    logic [9:0]  word;
    logic        clean;
  } expect_t;

  typedef struct {
    int          user;
    int          sfslot;
    int          value [10];
    int          noise;
    int          gap;
  } job_t;

  logic        model_open [USERS];
  int          model_acc [USERS][30];
  longint      model_nsum [USERS];
  int          model_count [USERS];
  int          model_expected [USERS];
  logic        model_error [USERS];
  logic [2:0]  model_subframe [USERS];
  logic [13:0] model_base [USERS];
  logic [15:0] model_thr [USERS];
  logic [9:0]  model_word [USERS];
  logic        model_clean [USERS];

  expect_t beat_queue [USERS][$];
  expect_t result_queue [USERS][$];
  job_t    lane_jobs [LANES][$];
  logic    lane_busy [LANES];

  int errors = 0;
  int beats_checked = 0;
  int results_checked = 0;
  int lost_expected = 0;
  int lost_seen = 0;
  int drops_seen = 0;
  int mutate = 0;

  // encode ten info bits into thirty code bits
  function automatic logic [29:0] encode(input logic [9:0] info);
    logic [29:0] code;
    for (int i = 0; i < 30; i++) code[i] = ^(info & RM_BASIS[i]);
    return code;
  endfunction

  function automatic logic [7:0] sat8_shift(input int acc);
    int scaled;
    scaled = (acc + 4) >>> 3;
    if (scaled > 127) return 8'h7f;
    if (scaled < -128) return 8'h80;
    return 8'(scaled);
  endfunction

  // Mark a result whose first chip the queue takes as overwritten
  // No chip is written in this bench, so the newest chip index stays 0 and a base
  // less than 7,168 chips behind it counts as wrapped. A base past the buffer is never
  // overwritten.
  function automatic logic expired(input logic [13:0] base);
    int age;
    if (base >= 14'd10240) return 1'b0;
    age = (10240 - int'(base)) % 10240;
    return age < 7168;
  endfunction

  // close a user's subframe in the model
  function automatic void model_close(input int u, input logic error);
    expect_t e;
    for (int j = 0; j < 30; j++) e.soft_bits[j] = sat8_shift(model_acc[u][j]);
    e.nsum = (model_nsum[u] > 64'hffffff) ? 24'hffffff : 24'(model_nsum[u]);
    e.subframe = model_subframe[u];
    e.base = model_base[u];
    e.thr = model_thr[u];
    e.error = error;
    e.word = model_word[u];
    e.clean = model_clean[u] && !error;
    if (mutate != 0 && u == 1) e.soft_bits[3] = e.soft_bits[3] + 8'd1;
    beat_queue[u].push_back(e);
    result_queue[u].push_back(e);
    model_open[u] = 1'b0;
  endfunction

  function automatic void model_count_one(input int u, input logic drop);
    model_count[u]++;
    if (drop) model_error[u] = 1'b1;
    if (model_count[u] >= model_expected[u]) model_close(u, model_error[u]);
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // open a subframe, optionally with a drop token in the same cycle
  task automatic open_subframe(input int u, input int expected, input int subframe, input int base,
                               input logic [9:0] word, input logic with_drop = 1'b0);
    sf_open_valid = 1'b1;
    sf_open_user = 5'(u);
    sf_open_expected = 4'(expected);
    sf_open_subframe = 3'(subframe);
    sf_open_base = 14'(base);
    sf_open_thr = 16'd0;
    drop_valid = with_drop;
    drop_user = 5'(u);
    drop_sfslot = 2'd0;
    model_open[u] = 1'b1;
    for (int j = 0; j < 30; j++) model_acc[u][j] = 0;
    model_nsum[u] = 0;
    model_count[u] = 0;
    model_expected[u] = expected;
    model_error[u] = 1'b0;
    model_subframe[u] = 3'(subframe);
    model_base[u] = 14'(base);
    model_thr[u] = 16'd0;
    model_word[u] = word;
    model_clean[u] = 1'b1;
    step();
    sf_open_valid = 1'b0;
    drop_valid = 1'b0;
    if (with_drop) model_count_one(u, 1'b1);
  endtask

  task automatic drop_token(input int u, input int sfslot);
    drop_valid = 1'b1;
    drop_user = 5'(u);
    drop_sfslot = 2'(sfslot);
    step();
    drop_valid = 1'b0;
    if (model_open[u]) model_count_one(u, 1'b1);
  endtask

  task automatic pulse_resync();
    resync = 1'b1;
    step();
    resync = 1'b0;
    for (int u = 0; u < USERS; u++) begin
      if (model_open[u]) begin
        model_close(u, 1'b1);
        lost_expected++;
      end
    end
  endtask

  // one path's slot of a code word, signs from the word and a small spread
  function automatic job_t code_job(input int u, input int sfslot, input logic [9:0] word, input int amplitude, input int gap);
    job_t job;
    logic [29:0] code;
    code = encode(word);
    job.user = u;
    job.sfslot = sfslot;
    for (int k = 0; k < 10; k++) begin
      int magnitude;
      magnitude = amplitude + $urandom_range(0, 60) - 30;
      job.value[k] = code[10 * sfslot + k] ? -magnitude : magnitude;
    end
    job.noise = $urandom_range(0, 1048575);
    job.gap = gap;
    return job;
  endfunction

  // lane drivers: eleven words per job, accepted on valid and ready
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    initial begin
      lane_busy[l] = 1'b0;
      forever begin
        job_t job;
        while (lane_jobs[l].size() == 0) step();
        job = lane_jobs[l].pop_front();
        lane_busy[l] = 1'b1;
        for (int index = 0; index <= 10; index++) begin
          cmb_valid[l] = 1'b1;
          cmb_user[l] = 5'(job.user);
          cmb_sfslot[l] = 2'(job.sfslot);
          cmb_index[l] = 4'(index);
          cmb_value[l] = (index == 10) ? 24'(job.noise) : 24'(job.value[index]);
          @(negedge clk);
          while (!cmb_ready[l]) @(negedge clk);
          step();
          if (job.user < USERS && model_open[job.user]) begin
            if (index == 10) begin
              model_nsum[job.user] += job.noise;
              model_count_one(job.user, 1'b0);
            end else begin
              model_acc[job.user][10 * job.sfslot + index] += job.value[index];
            end
          end
          cmb_valid[l] = 1'b0;
          cmb_value[l] = 'x;
          repeat (job.gap) step();
        end
        lane_busy[l] = 1'b0;
      end
    end
  end

  // beat monitor: soft bits, noise sum and fields at the decoder input
  logic [7:0] beat_soft [30];
  always @(posedge clk) begin
    if (rst_n && dec_valid) begin
      for (int k = 0; k < 10; k++) beat_soft[10 * int'(dec_beat) + k] = dec_soft[8 * k +: 8];
      if (dec_beat == 2'd2) begin
        expect_t e;
        if (beat_queue[dec_user].size() == 0) begin
          errors++;
          $display("MISMATCH unexpected readout of user %0d", dec_user);
        end else begin
          e = beat_queue[dec_user].pop_front();
          for (int j = 0; j < 30; j++) begin
            if (beat_soft[j] !== e.soft_bits[j]) begin
              errors++;
              $display("MISMATCH user %0d soft bit %0d: got %0d expected %0d", dec_user, j,
                       $signed(beat_soft[j]), $signed(e.soft_bits[j]));
            end
          end
          if ({dec_nsum, dec_subframe, dec_base, dec_thr, dec_error} !== {e.nsum, e.subframe, e.base, e.thr, e.error}) begin
            errors++;
            $display("MISMATCH user %0d fields: nsum %0d sf %0d base %0d thr %0d error %b, expected %0d %0d %0d %0d %b",
                     dec_user, dec_nsum, dec_subframe, dec_base, dec_thr, dec_error,
                     e.nsum, e.subframe, e.base, e.thr, e.error);
          end
          beats_checked++;
        end
      end
    end
    if (rst_n && lost_subframe) lost_seen++;
    if (rst_n && result_drop) drops_seen++;
  end

  // The decoder takes beats 0 to 2 only. The check runs at the falling edge, ahead of the
  // decoder's own assertion at the rising edge.
  always @(negedge clk) begin
    if (rst_n && dec_valid && dec_beat == 2'd3) begin
      errors++;
      $display("MISMATCH beat 3 sent to the decoder for user %0d", dec_user);
    end
  end

  // result monitor at the result port
  int drop_budget = 0;
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      expect_t e;
      logic [9:0] info;
      while (result_queue[res_user].size() != 0 && drop_budget > 0 &&
             (result_queue[res_user][0].subframe != res_subframe || result_queue[res_user][0].base != res_base)) begin
        void'(result_queue[res_user].pop_front());
        drop_budget--;
      end
      if (result_queue[res_user].size() == 0) begin
        errors++;
        $display("MISMATCH unexpected result for user %0d", res_user);
      end else begin
        e = result_queue[res_user].pop_front();
        if ({res_subframe, res_base, res_error} !== {e.subframe, e.base, e.error | expired(e.base)}) begin
          errors++;
          $display("MISMATCH result user %0d: sf %0d base %0d error %b, expected %0d %0d %b",
                   res_user, res_subframe, res_base, res_error, e.subframe, e.base, e.error | expired(e.base));
        end
        if (e.clean) begin
          info = e.word;
          if (res_dtx !== 1'b0 || res_happy !== info[HAPPY_POS] || res_rsn !== {info[RSN_POS[1]], info[RSN_POS[0]]}
              || res_etfci !== {info[ETFCI_POS[6]], info[ETFCI_POS[5]], info[ETFCI_POS[4]], info[ETFCI_POS[3]],
                                info[ETFCI_POS[2]], info[ETFCI_POS[1]], info[ETFCI_POS[0]]}) begin
            errors++;
            $display("MISMATCH result user %0d decoded etfci %h rsn %0d happy %b dtx %b, word %h", res_user,
                     res_etfci, res_rsn, res_happy, res_dtx, info);
          end
        end
        results_checked++;
      end
    end
  end

  function automatic int pending_results();
    int total = 0;
    for (int u = 0; u < USERS; u++) total += result_queue[u].size();
    return total;
  endfunction

  function automatic logic lanes_idle();
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l] || lane_jobs[l].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_lanes();
    step();
    while (!lanes_idle()) step();
  endtask

  task automatic wait_results(input string phase);
    int waited = 0;
    wait_lanes();
    while (pending_results() > drop_budget && waited < 20000) begin
      step();
      waited++;
    end
    repeat (200) step();
    if (pending_results() != drop_budget) begin
      errors++;
      $display("MISMATCH %s: %0d results missing", phase, pending_results() - drop_budget);
    end
    $display("combiner_tb: %s done, %0d beats and %0d results checked so far", phase, beats_checked, results_checked);
  endtask

  logic [9:0] word [USERS];

  initial begin
    void'($value$plusargs("mutate=%d", mutate));
    for (int u = 0; u < USERS; u++) model_open[u] = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();

    $display("combiner_tb: two paths of one user over four lanes");
    word[0] = 10'h1a5;
    open_subframe(0, 6, 1, 100, word[0]);
    for (int path = 0; path < 2; path++) begin
      for (int s = 0; s < 3; s++) lane_jobs[(2 * path + s) % LANES].push_back(code_job(0, s, word[0], 200, $urandom_range(0, 3)));
    end
    wait_results("basic");

    $display("combiner_tb: same position from four lanes in consecutive cycles");
    word[1] = 10'h3ff;
    word[2] = 10'h012;
    open_subframe(1, 12, 0, 2000, word[1]);
    open_subframe(2, 12, 4, 9999, word[2]);
    for (int s = 0; s < 3; s++) begin
      for (int l = 0; l < LANES; l++) lane_jobs[l].push_back(code_job(1, s, word[1], 300, 0));
      for (int l = 0; l < LANES; l++) lane_jobs[l].push_back(code_job(2, s, word[2], 250, 0));
    end
    wait_results("bypass");

    $display("combiner_tb: largest soft values saturate");
    word[9] = 10'h2c3;
    open_subframe(9, 12, 2, 16383, word[9]);
    for (int s = 0; s < 3; s++) begin
      for (int l = 0; l < LANES; l++) begin
        job_t job;
        logic [29:0] code;
        code = encode(word[9]);
        job = code_job(9, s, word[9], 0, 1);
        for (int k = 0; k < 10; k++) job.value[k] = code[10 * s + k] ? -2048 : 2047;
        job.noise = 1048575;
        lane_jobs[l].push_back(job);
      end
    end
    wait_results("saturation");

    $display("combiner_tb: drop tokens set the error flag");
    word[3] = 10'h0f0;
    word[4] = 10'h155;
    open_subframe(3, 6, 3, 300, word[3]);
    open_subframe(4, 3, 0, 400, word[4], 1'b1);
    for (int s = 0; s < 3; s++) lane_jobs[s].push_back(code_job(3, s, word[3], 200, 1));
    for (int s = 0; s < 2; s++) lane_jobs[3].push_back(code_job(3, s, word[3], 200, 1));
    lane_jobs[3].push_back(code_job(4, 1, word[4], 200, 0));
    lane_jobs[3].push_back(code_job(4, 2, word[4], 200, 0));
    repeat (20) step();
    drop_token(3, 2);
    wait_results("drops");

    $display("combiner_tb: next subframe starts from a cleared store");
    word[3] = 10'h321;
    word[4] = 10'h2aa;
    open_subframe(3, 3, 4, 500, word[3]);
    open_subframe(4, 3, 1, 600, word[4]);
    for (int s = 0; s < 3; s++) lane_jobs[s].push_back(code_job(3, s, word[3], 200, 2));
    for (int s = 0; s < 3; s++) lane_jobs[3].push_back(code_job(4, s, word[4], 200, 0));
    wait_results("clear");

    $display("combiner_tb: words for a user without an open subframe are discarded");
    lane_jobs[0].push_back(code_job(13, 0, 10'h3c3, 500, 0));
    lane_jobs[1].push_back(code_job(13, 1, 10'h3c3, 500, 0));
    lane_jobs[2].push_back(code_job(14, 1, 10'h3c3, 500, 0));
    wait_lanes();
    word[13] = 10'h0aa;
    open_subframe(13, 3, 2, 777, word[13]);
    for (int s = 0; s < 3; s++) lane_jobs[s].push_back(code_job(13, s, word[13], 150, 1));
    wait_results("stray words");

    $display("combiner_tb: resync closes open subframes as errors");
    word[6] = 10'h111;
    word[7] = 10'h222;
    word[8] = 10'h333;
    open_subframe(6, 6, 0, 1000, word[6]);
    open_subframe(7, 9, 1, 1100, word[7]);
    open_subframe(8, 3, 2, 1200, word[8]);
    lane_jobs[0].push_back(code_job(6, 0, word[6], 200, 0));
    lane_jobs[1].push_back(code_job(6, 1, word[6], 200, 0));
    for (int s = 0; s < 3; s++) lane_jobs[2].push_back(code_job(8, s, word[8], 200, 0));
    wait_lanes();
    pulse_resync();
    wait_results("resync");
    word[6] = 10'h3e1;
    open_subframe(6, 3, 1, 1300, word[6]);
    for (int s = 0; s < 3; s++) lane_jobs[s].push_back(code_job(6, s, word[6], 200, 0));
    wait_results("after resync");

    $display("combiner_tb: full result queue drops and still clears the store");
    res_ready = 1'b0;
    for (int u = 0; u < 12; u++) begin
      word[u] = 10'($urandom);
      open_subframe(u, 3, 3, 2000 + u, word[u]);
      for (int s = 0; s < 3; s++) lane_jobs[(u + s) % LANES].push_back(code_job(u, s, word[u], 200, 0));
    end
    wait_lanes();
    while (u_combiner.user_pending != '0 || !dec_ready) step();
    repeat (300) step();
    if (drops_seen != 4) begin
      errors++;
      $display("MISMATCH %0d results dropped at a full queue, expected 4", drops_seen);
    end
    drop_budget = 4;
    res_ready = 1'b1;
    wait_results("back-pressure");
    for (int u = 0; u < 12; u++) begin
      if (result_queue[u].size() != 0) begin
        void'(result_queue[u].pop_front());
        drop_budget--;
      end
    end
    for (int u = 0; u < 12; u++) begin
      word[u] = 10'($urandom);
      open_subframe(u, 3, 4, 3000 + u, word[u]);
      for (int s = 0; s < 3; s++) lane_jobs[(u + s + 1) % LANES].push_back(code_job(u, s, word[u], 200, 1));
    end
    wait_results("after back-pressure");

    if (lost_seen != lost_expected) begin
      errors++;
      $display("MISMATCH %0d lost-subframe pulses, expected %0d", lost_seen, lost_expected);
    end
    $display("combiner_tb: %0d beats, %0d results checked, %0d drops, %0d lost, %0d mismatches",
             beats_checked, results_checked, drops_seen, lost_seen, errors);
    if (errors != 0) $fatal(1, "combiner_tb FAILED");
    $display("combiner_tb PASSED");
    $finish;
  end

endmodule
