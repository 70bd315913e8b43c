// Result queue testbench

`timescale 1ns / 1ps

module res_queue_tb;

  localparam int DEPTH = 8;
  localparam int BUFFER_CHIPS = 10240;
  localparam int WRAP_AGE = 7168;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rq_valid = 1'b0;
  logic [4:0]  rq_user = '0;
  logic [2:0]  rq_subframe = '0;
  logic [13:0] rq_base = '0;
  logic [6:0]  rq_etfci = '0;
  logic [1:0]  rq_rsn = '0;
  logic        rq_happy = 1'b0;
  logic        rq_dtx = 1'b0;
  logic        rq_error = 1'b0;
  logic        chip_valid = 1'b0;
  logic [13:0] chip_bi = '0;
  logic        res_ready = 1'b0;
  logic        res_valid;
  logic [4:0]  res_user;
  logic [2:0]  res_subframe;
  logic [13:0] res_base;
  logic [6:0]  res_etfci;
  logic [1:0]  res_rsn;
  logic        res_happy;
  logic        res_dtx;
  logic        res_error;
  logic        result_drop;

  res_queue dut (.*);

  always #6.51 clk = ~clk;

  // one result as the model holds it
  typedef struct {
    logic [4:0]  user;
    logic [2:0]  subframe;
    logic [13:0] base;
    logic [6:0]  etfci;
    logic [1:0]  rsn;
    logic        happy;
    logic        dtx;
    logic        error;
    int          tag;
  } result_t;

  result_t queue [$];
  int      last_bi = -1;
  int      errors = 0;
  int      taken = 0;
  int      marked = 0;
  int      drops_expected = 0;
  int      drops_seen = 0;
  int      tag_count = 0;
  string   phase = "reset";

  // move to just after the next rising edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  function automatic int age_of(input int base, input int bi);
    return ((bi - base) % BUFFER_CHIPS + BUFFER_CHIPS) % BUFFER_CHIPS;
  endfunction

  // Follow the queue at each edge, from the inputs of the cycle before it
  always @(posedge clk) begin
    if (rst_n) begin
      logic take_chip;
      take_chip = 1'b0;

      // results that leave at this edge keep the mark they had before it
      if (res_valid && res_ready) begin
        result_t r;
        if (queue.size() == 0) begin
          errors++;
          $display("MISMATCH %s: result base %0d offered with nothing queued", phase, res_base);
        end else begin
          r = queue.pop_front();
          take_chip = chip_valid && (int'(chip_bi) == int'(r.base));
          if ({res_user, res_subframe, res_base, res_etfci, res_rsn, res_happy, res_dtx} !==
              {r.user, r.subframe, r.base, r.etfci, r.rsn, r.happy, r.dtx}) begin
            errors++;
            $display("MISMATCH %s: result %0d gave user %0d subframe %0d base %0d etfci %0d, expected %0d %0d %0d %0d",
                     phase, r.tag, res_user, res_subframe, res_base, res_etfci, r.user, r.subframe, r.base, r.etfci);
          end
          if (res_error !== r.error && !take_chip) begin
            errors++;
            $display("MISMATCH %s: result %0d base %0d taken with res_error %b, expected %b",
                     phase, r.tag, res_base, res_error, r.error);
          end
          taken++;
          marked += int'(res_error);
        end
      end

      // the chip written in this cycle marks every waiting result on its index
      if (chip_valid) begin
        foreach (queue[i]) begin
          if (int'(queue[i].base) == int'(chip_bi)) queue[i].error = 1'b1;
        end
      end

      // an arriving result is marked when its age has wrapped or its chip goes now
      if (rq_valid) begin
        result_t r;
        r.user = rq_user;
        r.subframe = rq_subframe;
        r.base = rq_base;
        r.etfci = rq_etfci;
        r.rsn = rq_rsn;
        r.happy = rq_happy;
        r.dtx = rq_dtx;
        r.tag = tag_count++;
        r.error = rq_error || (last_bi >= 0 && age_of(int'(rq_base), last_bi) < WRAP_AGE)
                  || (chip_valid && chip_bi == rq_base);
        if (queue.size() >= DEPTH) begin
          drops_expected++;
        end else begin
          queue.push_back(r);
        end
      end

      if (chip_valid) last_bi = int'(chip_bi);
      if (result_drop) drops_seen++;
    end
  end

  // A waiting result changes only by a rising res_error
  logic        held = 1'b0;
  logic [32:0] held_fields;
  logic        held_error;
  always @(posedge clk) begin
    if (rst_n && held) begin
      if (!res_valid || {res_user, res_subframe, res_base, res_etfci, res_rsn, res_happy, res_dtx} !== held_fields
          || (held_error && !res_error)) begin
        errors++;
        $display("MISMATCH %s: the result changed while it waited (valid %b, base %0d, res_error %b)",
                 phase, res_valid, res_base, res_error);
      end
    end
    held <= rst_n && res_valid && !res_ready;
    held_fields <= {res_user, res_subframe, res_base, res_etfci, res_rsn, res_happy, res_dtx};
    held_error <= res_error;
  end

  // The offered result must show the mark as soon as the model has it
  always @(negedge clk) begin
    if (rst_n && res_valid !== (queue.size() != 0)) begin
      errors++;
      $display("MISMATCH %s: res_valid %b with %0d results queued", phase, res_valid, queue.size());
    end
    if (rst_n && res_valid && queue.size() != 0 && queue[0].error && !res_error) begin
      errors++;
      $display("MISMATCH %s: result %0d base %0d offered with res_error 0, expected 1",
               phase, queue[0].tag, res_base);
    end
  end

  // Drive the inputs of one cycle, with a result given by its base and error bit
  task automatic cycle(input logic push, input int base, input logic ready, input logic chip, input int bi,
                       input logic error = 1'b0);
    rq_valid = push;
    rq_base = 14'(base);
    rq_error = error;
    rq_user = 5'($urandom_range(0, 11));
    rq_subframe = 3'($urandom_range(0, 4));
    rq_etfci = 7'($urandom);
    rq_rsn = 2'($urandom);
    rq_happy = 1'($urandom);
    rq_dtx = 1'($urandom);
    res_ready = ready;
    chip_valid = chip;
    chip_bi = 14'(bi);
    step();
    rq_valid = 1'b0;
    chip_valid = 1'b0;
  endtask

  task automatic chip_at(input int bi);
    cycle(1'b0, 0, res_ready, 1'b1, bi);
  endtask

  task automatic push(input int base, input logic error = 1'b0);
    cycle(1'b1, base, res_ready, 1'b0, 0, error);
  endtask

  // Take every result and check that the queue is empty
  task automatic drain();
    int waited = 0;
    res_ready = 1'b1;
    while (queue.size() != 0 && waited < 100) begin
      step();
      waited++;
    end
    repeat (3) step();
    if (queue.size() != 0 || res_valid) begin
      errors++;
      $display("MISMATCH %s: %0d results left, res_valid %b", phase, queue.size(), res_valid);
    end
    if (drops_seen != drops_expected) begin
      errors++;
      $display("MISMATCH %s: %0d results dropped, expected %0d", phase, drops_seen, drops_expected);
    end
    $display("res_queue_tb: %s done, %0d results taken, %0d with res_error", phase, taken, marked);
  endtask

  int seed = 1;
  int bi;
  int base;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) step();
    rst_n = 1'b1;
    step();

    phase = "plain results";
    chip_at(9000);
    push(9000 - 7488);
    push(1000);
    push(9000 - 9000);
    push(5000, 1'b1);
    drain();

    // The queue marks at enqueue when the age has wrapped
    phase = "age at enqueue";
    chip_at(100);
    push(100 - WRAP_AGE + 1 + BUFFER_CHIPS);
    push(100 - WRAP_AGE + BUFFER_CHIPS);
    push(100);
    push(101);
    push(99);
    drain();
    res_ready = 1'b0;
    push(100 - WRAP_AGE + 1 + BUFFER_CHIPS);
    push(100 - WRAP_AGE + BUFFER_CHIPS);
    push(100 - 7488 + BUFFER_CHIPS);
    push(100);
    drain();

    // A result whose chip is written in its enqueue cycle
    phase = "chip at enqueue";
    chip_at(4999);
    cycle(1'b1, 5000, 1'b1, 1'b1, 5000);
    cycle(1'b1, 5100, 1'b0, 1'b0, 0);
    cycle(1'b1, 5001, 1'b0, 1'b1, 5001);
    cycle(1'b1, 5002, 1'b0, 1'b1, 5002);
    drain();

    // Results overwritten while they wait
    phase = "expiry while waiting";
    chip_at(2000);
    res_ready = 1'b0;
    push(2000 - 7500 + BUFFER_CHIPS);
    push(2000 - 7400 + BUFFER_CHIPS);
    push(2000 - 7300 + BUFFER_CHIPS);
    for (bi = 2001; bi <= 2000 + 10240 - 7400; bi++) chip_at(bi % BUFFER_CHIPS);
    repeat (5) step();
    drain();

    // The chip of the next result goes in the cycle that moves it to the port
    phase = "overwrite at the move";
    for (int gap = 0; gap < 3; gap++) begin
      res_ready = 1'b0;
      chip_at(3000);
      push(4000);
      push(4100);
      push(4200);
      push(4300);
      repeat (gap) step();
      cycle(1'b0, 0, 1'b1, 1'b1, 4100);
      res_ready = 1'b0;
      repeat (4) step();
      cycle(1'b0, 0, 1'b1, 1'b0, 0);
      res_ready = 1'b0;
      repeat (2) step();
      cycle(1'b1, 4400, 1'b1, 1'b1, 4300);
      res_ready = 1'b0;
      repeat (3) step();
      drain();
    end
    res_ready = 1'b0;
    chip_at(6000);
    push(6100);
    push(6200);
    cycle(1'b1, 6300, 1'b1, 1'b1, 6200);
    res_ready = 1'b0;
    repeat (3) step();
    drain();

    // Eight results fill the queue and a ninth is dropped
    phase = "full queue";
    res_ready = 1'b0;
    chip_at(8000);
    for (int k = 0; k < DEPTH + 2; k++) push(500 + k);
    repeat (3) step();
    drain();

    // Random traffic with bases that expire soon or lie near the wrap age
    phase = "random";
    bi = 0;
    chip_at(bi);
    for (int n = 0; n < 20000; n++) begin
      logic want_push;
      logic want_ready;
      logic want_chip;
      int next_bi;
      want_ready = ($urandom_range(0, 99) < (((n / 500) % 2 != 0) ? 5 : 30));
      want_chip = ($urandom_range(0, 99) < 60);
      want_push = ($urandom_range(0, 99) < 15);
      next_bi = (bi + 1) % BUFFER_CHIPS;
      case ($urandom_range(0, 3))
        0: base = (bi + $urandom_range(1, 40)) % BUFFER_CHIPS;
        1: base = (bi - WRAP_AGE + $urandom_range(0, 6) - 3 + BUFFER_CHIPS) % BUFFER_CHIPS;
        2: base = (bi - $urandom_range(7488, 10239) + BUFFER_CHIPS) % BUFFER_CHIPS;
        default: base = next_bi;
      endcase
      // Keep a full queue from taking a result in the cycle one leaves
      if (queue.size() >= DEPTH && res_valid && want_ready) want_push = 1'b0;
      // Keep the age of an arriving result clear of a chip in the same cycle
      if (want_push && want_chip && ((age_of(base, bi) < WRAP_AGE) != (age_of(base, next_bi) < WRAP_AGE)))
        want_chip = 1'b0;
      cycle(want_push, base, want_ready, want_chip, next_bi);
      if (want_chip) bi = next_bi;
    end
    drain();

    $display("res_queue_tb: %0d results taken, %0d with res_error, %0d dropped, %0d mismatches",
             taken, marked, drops_seen, errors);
    if (errors != 0) $fatal(1, "res_queue_tb FAILED");
    $display("res_queue_tb PASSED");
    $finish;
  end

endmodule
