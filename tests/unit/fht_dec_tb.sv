// Hadamard decoder unit testbench

`timescale 1ns / 1ps

module fht_dec_tb;
  import edpcch_tables_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dec_valid = 1'b0;
  logic        dec_ready;
  logic [1:0]  dec_beat = '0;
  logic [79:0] dec_soft = '0;
  logic [4:0]  dec_user = '0;
  logic [2:0]  dec_subframe = '0;
  logic [13:0] dec_base = '0;
  logic [15:0] dec_thr = '0;
  logic        dec_error = 1'b0;
  logic [23:0] dec_nsum = '0;
  logic        rq_valid;
  logic [4:0]  rq_user;
  logic [2:0]  rq_subframe;
  logic [13:0] rq_base;
  logic [6:0]  rq_etfci;
  logic [1:0]  rq_rsn;
  logic        rq_happy;
  logic        rq_dtx;
  logic        rq_error;

  fht_dec dut (.*);

  always #6.51 clk = ~clk;

  typedef struct {
    logic [4:0]  user;
    logic [2:0]  subframe;
    logic [13:0] base;
    logic [6:0]  etfci;
    logic [1:0]  rsn;
    logic        happy;
    logic        dtx;
    logic        error;
    int          score;
    logic [3:0]  mask;
    logic [4:0]  walsh;
  } result_t;

  result_t expected_queue [$];
  int      errors = 0;
  int      results = 0;
  int      cycle = 0;
  int      start_cycle [$];
  int      worst_cycles = 0;
  int      mutate = 0;
  int      sent = 0;
  int      beat3_sent = 0;
  int      max_cycles = 160;
  int      beat3_assert = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // move to just after the next rising edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // map info bits to fields
  function automatic result_t fields(input logic [9:0] info, input logic dtx);
    result_t r;
    for (int b = 0; b < 7; b++) r.etfci[b] = info[ETFCI_POS[b]] & ~dtx;
    for (int b = 0; b < 2; b++) r.rsn[b] = info[RSN_POS[b]] & ~dtx;
    r.happy = info[HAPPY_POS] & ~dtx;
    r.dtx = dtx;
    return r;
  endfunction

  // encode ten info bits into thirty code bits
  function automatic logic [29:0] encode(input logic [9:0] info);
    logic [29:0] code;
    for (int i = 0; i < 30; i++) code[i] = ^(info & RM_BASIS[i]);
    return code;
  endfunction

  // brute-force reference: all 512 scores in search order
  function automatic result_t reference(input logic signed [7:0] soft_bits [30], input logic [15:0] thr, input logic [23:0] nsum);
    int best = 0;
    int best_abs = 0;
    logic [9:0] info;
    longint left;
    longint right;
    logic dtx;
    info = '0;
    for (int m = 0; m < 16; m++) begin
      for (int w = 0; w < 32; w++) begin
        int score = 0;
        for (int i = 0; i < 30; i++) begin
          if (^((10'(w) | (10'(m) << 6)) & RM_BASIS[i])) score -= int'(soft_bits[i]);
          else score += int'(soft_bits[i]);
        end
        if ((score < 0 ? -score : score) > best_abs) begin
          best_abs = score < 0 ? -score : score;
          best = score;
          info = {4'(m), 1'b0, 5'(w)};
        end
      end
    end
    info[5] = (best < 0);
    left = longint'(best_abs) * longint'(best_abs) * 256;
    right = longint'(thr) * longint'(nsum);
    dtx = (left < right);
    reference = fields(info, dtx);
    reference.score = best;
    reference.mask = info[9:6];
    reference.walsh = info[4:0];
  endfunction

  // a clean code word must give back its own info bits
  task automatic check_clean(input logic signed [7:0] soft_bits [30], input logic [9:0] info);
    result_t got;
    result_t want;
    got = reference(soft_bits, 16'd0, 24'd0);
    want = fields(info, 1'b0);
    if ({got.etfci, got.rsn, got.happy} !== {want.etfci, want.rsn, want.happy}) begin
      errors++;
      $display("MISMATCH reference does not return info word %h", info);
    end
  endtask

  // Present a beat 3 while the decoder is idle and check that the store keeps its soft bits
  // The decoder's assertion stops the run on beat 3, so it is held off for this beat unless
  // the run sets out to see it fire.
  task automatic send_beat3(input logic [79:0] beat_bits);
    logic [7:0] kept [30];
    while (!dec_ready) step();
    for (int j = 0; j < 30; j++) kept[j] = dut.soft_bit[j];
    if (beat3_assert == 0) $assertoff(0, dut);
    dec_valid = 1'b1;
    dec_beat = 2'd3;
    dec_soft = beat_bits;
    dec_user = 5'd31;
    dec_subframe = 3'd7;
    dec_base = 14'h3fff;
    dec_thr = 16'hffff;
    dec_error = 1'b1;
    dec_nsum = 24'hffffff;
    step();
    dec_valid = 1'b0;
    dec_soft = 'x;
    step();
    if (beat3_assert == 0) $asserton(0, dut);
    if (!dec_ready) begin
      errors++;
      $display("MISMATCH beat 3 started a decode");
    end
    for (int j = 0; j < 30; j++) begin
      if (dut.soft_bit[j] !== kept[j]) begin
        errors++;
        $display("MISMATCH beat 3 changed stored soft bit %0d to %0d, was %0d", j, $signed(dut.soft_bit[j]),
                 $signed(kept[j]));
      end
    end
    beat3_sent++;
  endtask

  // hand one user to the decoder in three beats
  task automatic send(input logic signed [7:0] soft_bits [30], input logic [15:0] thr, input logic [23:0] nsum,
                      input logic [4:0] user, input logic error, input logic use_given = 1'b0,
                      input result_t given = '{default: 0}, input int beat3_after = -1);
    result_t r;
    r = reference(soft_bits, thr, nsum);
    if (use_given) begin
      if ({r.etfci, r.rsn, r.happy, r.dtx, r.mask, r.walsh} !== {given.etfci, given.rsn, given.happy, given.dtx, given.mask, given.walsh}
          || r.score != given.score) begin
        errors++;
        $display("MISMATCH bench reference differs from vector %0d", sent);
      end
      r = given;
    end
    r.user = user;
    r.subframe = 3'(user % 5);
    r.base = 14'(user * 333);
    r.error = error;
    if (mutate != 0 && sent == 4) r.etfci[0] = ~r.etfci[0];
    sent++;
    while (!dec_ready) step();
    expected_queue.push_back(r);
    start_cycle.push_back(cycle);
    for (int beat = 0; beat < 3; beat++) begin
      dec_valid = 1'b1;
      dec_beat = 2'(beat);
      for (int k = 0; k < 10; k++) dec_soft[8 * k +: 8] = soft_bits[10 * beat + k];
      dec_user = user;
      dec_subframe = r.subframe;
      dec_base = r.base;
      dec_thr = thr;
      dec_error = error;
      dec_nsum = nsum;
      step();
      // leave the cycles of a beat 3 out of the decode time
      if (beat == beat3_after) begin
        logic [79:0] other;
        int paused;
        for (int k = 0; k < 10; k++) other[8 * k +: 8] = ~soft_bits[10 * beat + k];
        paused = cycle;
        send_beat3(other);
        start_cycle[$] += cycle - paused;
      end
    end
    dec_valid = 1'b0;
    dec_soft = 'x;
    dec_nsum = 'x;
    dec_thr = 'x;
    step();
  endtask

  // check each result against the queue
  always @(posedge clk) begin
    if (rst_n && rq_valid) begin
      result_t r;
      int taken;
      int score;
      r = expected_queue.pop_front();
      score = dut.best_neg ? -int'(dut.best_mag) : int'(dut.best_mag);
      if (score != r.score || dut.best_mask != r.mask || dut.best_walsh != r.walsh) begin
        errors++;
        $display("MISMATCH result %0d: search gave score %0d mask %0d walsh %0d, expected %0d %0d %0d",
                 results, score, dut.best_mask, dut.best_walsh, r.score, r.mask, r.walsh);
      end
      taken = cycle - start_cycle.pop_front();
      if (taken > worst_cycles) worst_cycles = taken;
      if ({rq_user, rq_subframe, rq_base, rq_etfci, rq_rsn, rq_happy, rq_dtx, rq_error} !==
          {r.user, r.subframe, r.base, r.etfci, r.rsn, r.happy, r.dtx, r.error}) begin
        errors++;
        $display("MISMATCH result %0d: got user %0d etfci %h rsn %0d happy %b dtx %b error %b, expected user %0d etfci %h rsn %0d happy %b dtx %b error %b",
                 results, rq_user, rq_etfci, rq_rsn, rq_happy, rq_dtx, rq_error,
                 r.user, r.etfci, r.rsn, r.happy, r.dtx, r.error);
      end
      results++;
    end
  end

  // the decoder must never see beats while busy
  always @(posedge clk) begin
    if (rst_n && dec_valid && !dec_ready) begin
      errors++;
      $display("MISMATCH beat sent while the decoder was busy");
    end
  end

  logic signed [7:0] soft_bits [30];
  logic [9:0] info;
  logic [29:0] code;
  int seed = 1;
  string vector_file;
  logic [319:0] vectors [4097];
  int vector_count;
  int count;

  initial begin
    void'($value$plusargs("mutate=%d", mutate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("beat3_assert=%d", beat3_assert));
    void'($urandom(seed));
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // With the assertion on, beat 3 must stop the run at the decoder
    if (beat3_assert != 0) begin
      $display("fht_dec_tb: beat 3 with the decoder's assertion on");
      send_beat3({10{8'h5a}});
      $display("MISMATCH beat 3 reached the decoder and no assertion fired");
      $fatal(1, "fht_dec_tb FAILED");
    end

    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/unit/fht_dec/vectors.hex";
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < 4096 && vectors[vector_count] !== '1 && vectors[vector_count] !== 'x) vector_count++;
    if (vector_count == 0 || vectors[vector_count] !== '1) begin
      errors++;
      $display("MISMATCH vector file %s missing or not terminated", vector_file);
    end
    $display("fht_dec_tb: %0d model vectors from %s", vector_count, vector_file);
    for (int v = 0; v < vector_count; v++) begin
      result_t given;
      for (int j = 0; j < 30; j++) soft_bits[j] = vectors[v][76 + 8 * j +: 8];
      given.score = int'(signed'(vectors[v][35:20]));
      given.mask = vectors[v][19:16];
      given.walsh = vectors[v][15:11];
      given.etfci = vectors[v][10:4];
      given.rsn = vectors[v][3:2];
      given.happy = vectors[v][1];
      given.dtx = vectors[v][0];
      send(soft_bits, vectors[v][51:36], vectors[v][75:52], 5'(v % 32), 1'(v % 3 == 0), 1'b1, given);
    end

    $display("fht_dec_tb: code words without noise, all 1024 info words");
    for (int word = 0; word < 1024; word++) begin
      info = 10'(word);
      code = encode(info);
      for (int i = 0; i < 30; i++) soft_bits[i] = code[i] ? -8'sd90 : 8'sd90;
      check_clean(soft_bits, info);
      send(soft_bits, 16'd0, 24'd0, 5'(word % 16), 1'b0);
    end
    $display("fht_dec_tb: code words, full-scale amplitude and error flag");
    for (int word = 0; word < 1024; word += 37) begin
      code = encode(10'(word));
      for (int i = 0; i < 30; i++) soft_bits[i] = code[i] ? -8'sd128 : 8'sd127;
      send(soft_bits, 16'd0, 24'd0, 5'(word % 32), 1'(word % 2));
    end

    $display("fht_dec_tb: ties");
    for (int i = 0; i < 30; i++) soft_bits[i] = 0;
    send(soft_bits, 16'd0, 24'd0, 5'd1, 1'b0);
    for (int pos = 0; pos < 30; pos++) begin
      for (int i = 0; i < 30; i++) soft_bits[i] = 0;
      soft_bits[pos] = ((pos % 2) != 0) ? -8'sd5 : 8'sd5;
      send(soft_bits, 16'd0, 24'd0, 5'd2, 1'b0);
    end
    for (int pair = 0; pair < 40; pair++) begin
      logic [29:0] other;
      code = encode(10'($urandom));
      other = encode(10'($urandom));
      for (int i = 0; i < 30; i++) soft_bits[i] = (code[i] ? -8'sd20 : 8'sd20) + (other[i] ? -8'sd20 : 8'sd20);
      send(soft_bits, 16'd0, 24'd0, 5'd3, 1'b0);
    end
    for (int trial = 0; trial < 200; trial++) begin
      for (int i = 0; i < 30; i++) soft_bits[i] = 8'($urandom_range(0, 2)) - 8'sd1;
      send(soft_bits, 16'd0, 24'd0, 5'd4, 1'b0);
    end

    $display("fht_dec_tb: DTX threshold edges");
    code = encode(10'h2a5);
    for (int i = 0; i < 30; i++) soft_bits[i] = code[i] ? -8'sd4 : 8'sd4;
    send(soft_bits, 16'd256, 24'd14400, 5'd5, 1'b0);
    send(soft_bits, 16'd256, 24'd14401, 5'd5, 1'b0);
    send(soft_bits, 16'd256, 24'd14399, 5'd5, 1'b0);
    for (int i = 0; i < 30; i++) soft_bits[i] = -8'sd128;
    send(soft_bits, 16'd57600, 24'd65536, 5'd6, 1'b0);
    send(soft_bits, 16'd57600, 24'd65537, 5'd6, 1'b0);
    send(soft_bits, 16'hffff, 24'hffffff, 5'd6, 1'b0);
    send(soft_bits, 16'd1, 24'd1, 5'd6, 1'b0);
    for (int i = 0; i < 30; i++) soft_bits[i] = 0;
    send(soft_bits, 16'd1, 24'd1, 5'd7, 1'b0);
    send(soft_bits, 16'd0, 24'hffffff, 5'd7, 1'b0);

    $display("fht_dec_tb: beat 3 alone and inside a decode");
    send_beat3({10{8'h81}});
    count = results;
    repeat (200) step();
    if (results != count || expected_queue.size() != 0) begin
      errors++;
      $display("MISMATCH beat 3 alone gave a result");
    end
    for (int trial = 0; trial < 12; trial++) begin
      code = encode(10'($urandom));
      for (int i = 0; i < 30; i++) soft_bits[i] = (code[i] ? -8'sd40 : 8'sd40) + 8'($urandom_range(0, 20)) - 8'sd10;
      if (trial % 3 == 2) send_beat3({10{8'($urandom)}});
      send(soft_bits, 16'($urandom_range(0, 3000)), 24'($urandom_range(0, 20000)), 5'(trial), 1'b0, 1'b0,
           '{default: 0}, trial % 2);
    end

    $display("fht_dec_tb: random soft bits and thresholds");
    for (int trial = 0; trial < 400; trial++) begin
      int amplitude;
      code = encode(10'($urandom));
      amplitude = $urandom_range(0, 60);
      for (int i = 0; i < 30; i++) begin
        int value;
        value = (code[i] ? -amplitude : amplitude) + $urandom_range(0, 160) - 80;
        if (value > 127) value = 127;
        if (value < -128) value = -128;
        soft_bits[i] = 8'(value);
      end
      send(soft_bits, 16'($urandom_range(0, 3000)), 24'($urandom_range(0, 20000)), 5'($urandom_range(0, 15)), 1'($urandom_range(0, 1)));
    end

    count = 0;
    while (expected_queue.size() != 0 && count < 400) begin
      step();
      count++;
    end
    if (expected_queue.size() != 0) begin
      errors++;
      $display("MISMATCH %0d results missing", expected_queue.size());
    end
    $display("fht_dec_tb: %0d results checked, beat 3 presented %0d times, %0d mismatches", results, beat3_sent, errors);
    $display("FIGURE fht_cycles_per_user %0d", worst_cycles);
    if (worst_cycles > max_cycles) begin
      errors++;
      $display("MISMATCH decode took %0d cycles, limit %0d", worst_cycles, max_cycles);
    end
    if (errors != 0) $fatal(1, "fht_dec_tb FAILED");
    $display("fht_dec_tb PASSED");
    $finish;
  end

endmodule
