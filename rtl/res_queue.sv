// Result queue

module res_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rq_valid,
  input  logic [4:0]  rq_user,
  input  logic [2:0]  rq_subframe,
  input  logic [13:0] rq_base,
  input  logic [6:0]  rq_etfci,
  input  logic [1:0]  rq_rsn,
  input  logic        rq_happy,
  input  logic        rq_dtx,
  input  logic        rq_error,
  input  logic        chip_valid,
  input  logic [13:0] chip_bi,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [4:0]  res_user,
  output logic [2:0]  res_subframe,
  output logic [13:0] res_base,
  output logic [6:0]  res_etfci,
  output logic [1:0]  res_rsn,
  output logic        res_happy,
  output logic        res_dtx,
  output logic        res_error,
  output logic        result_drop
);

  // the output register is the eighth entry
  localparam int SPARE = 7;
  localparam int WIDTH = 34;
  localparam int BUFFER_CHIPS = 10240;
  localparam int WRAP_AGE = 7168;

  logic [WIDTH-1:0] entry [SPARE];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       spare_count;

  logic [WIDTH-1:0] incoming;
  logic             pop;
  logic             output_free;
  logic             push;
  logic             take_spare;
  logic             push_direct;
  logic             push_spare;
  logic [13:0]      last_bi;
  logic signed [14:0] age_raw;
  logic [13:0]      age;
  logic             expired_in;
  logic             head_expiring;

  // Track the newest written chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bi <= '0;
    end else if (chip_valid) begin
      last_bi <= chip_bi;
    end
  end

  // Mark results whose first chip is gone
  // A result is at least 7,488 chips old when it arrives, so a smaller age means the
  // buffer index has wrapped and the subframe's first chip is already overwritten.
  assign age_raw    = $signed({1'b0, last_bi}) - $signed({1'b0, rq_base});
  assign age        = (age_raw < 0) ? 14'(age_raw + 15'(BUFFER_CHIPS)) : age_raw[13:0];
  assign expired_in = (age < 14'(WRAP_AGE)) || (chip_valid && (chip_bi == rq_base));

  // Carry a mark that lands in the cycle the head moves to the output
  assign head_expiring = chip_valid && (chip_bi == entry[head][25:12]);

  assign incoming = {rq_user, rq_subframe, rq_base, rq_etfci, rq_rsn, rq_happy, rq_dtx, rq_error | expired_in};

  // accept unless all eight are held and none leaves
  assign pop         = res_valid && res_ready;
  assign output_free = !res_valid || pop;
  assign push        = rq_valid && (output_free || (spare_count != 3'(SPARE)));
  assign take_spare  = output_free && (spare_count != 3'd0);
  assign push_direct = push && output_free && (spare_count == 3'd0);
  assign push_spare  = push && !push_direct;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_user     <= '0;
      res_subframe <= '0;
      res_base     <= '0;
      res_etfci    <= '0;
      res_rsn      <= '0;
      res_happy    <= 1'b0;
      res_dtx      <= 1'b0;
      res_error    <= 1'b0;
    end else if (take_spare) begin
      res_valid <= 1'b1;
      {res_user, res_subframe, res_base, res_etfci, res_rsn, res_happy, res_dtx, res_error} <= entry[head] | 34'(head_expiring);
    end else if (push_direct) begin
      res_valid <= 1'b1;
      {res_user, res_subframe, res_base, res_etfci, res_rsn, res_happy, res_dtx, res_error} <= incoming;
    end else if (pop) begin
      res_valid <= 1'b0;
    end else if (res_valid && chip_valid && (chip_bi == res_base)) begin
      res_error <= 1'b1;
    end
  end

  // Write spare entries and mark those overwritten while they wait
  always_ff @(posedge clk) begin
    for (int index = 0; index < SPARE; index++) begin
      if (chip_valid && (chip_bi == entry[index][25:12])) begin
        entry[index][0] <= 1'b1;
      end
    end
    if (push_spare) begin
      entry[tail] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      spare_count <= '0;
    end else begin
      if (take_spare) begin
        head <= (head == 3'(SPARE - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push_spare) begin
        tail <= (tail == 3'(SPARE - 1)) ? 3'd0 : tail + 3'd1;
      end
      spare_count <= spare_count + 3'(push_spare) - 3'(take_spare);
    end
  end

  // flag dropped results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_drop <= 1'b0;
    end else begin
      result_drop <= rq_valid && !push;
    end
  end

  // check the pointers stay in range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ((head < 3'(SPARE)) && (tail < 3'(SPARE)));
    end
  end

endmodule
