// Hadamard-transform decoder

module fht_dec
  import edpcch_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [1:0]  dec_beat,
  input  logic [79:0] dec_soft,
  input  logic [4:0]  dec_user,
  input  logic [2:0]  dec_subframe,
  input  logic [13:0] dec_base,
  input  logic [15:0] dec_thr,
  input  logic        dec_error,
  input  logic [23:0] dec_nsum,
  output logic        rq_valid,
  output logic [4:0]  rq_user,
  output logic [2:0]  rq_subframe,
  output logic [13:0] rq_base,
  output logic [6:0]  rq_etfci,
  output logic [1:0]  rq_rsn,
  output logic        rq_happy,
  output logic        rq_dtx,
  output logic        rq_error
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    SQUARE
  } state_t;

  state_t      state;
  logic [4:0]  mask_count;
  logic [2:0]  phase;

  logic [7:0]  soft_bit [30];
  logic [12:0] bank [32];
  logic [12:0] bank_load [32];
  logic [12:0] butterfly [32];
  logic [11:0] score_mag [32];
  logic        score_neg [32];

  logic [4:0]  result_user;
  logic [2:0]  result_subframe;
  logic [13:0] result_base;
  logic        result_error;

  logic [4:0]  multiply_left;
  logic        multiply_sub;
  logic [39:0] multiplicand;
  logic [15:0] multiplier;
  logic [40:0] product;
  logic [40:0] product_step;

  logic        bank_load_en;
  logic        bank_step_en;
  logic        score_en;
  logic        search_en;
  logic [3:0]  search_mask;
  logic [1:0]  search_group;

  assign dec_ready = (state == IDLE);

  // sequence 17 rounds of five phases
  // The last round only flushes mask 15 into the score bank and searches it.
  assign bank_load_en = (state == RUN) && (phase == 3'd0) && !mask_count[4];
  assign bank_step_en = (state == RUN) && (phase != 3'd0) && !mask_count[4];
  assign score_en     = (state == RUN) && (phase == 3'd0) && (mask_count != 5'd0);
  assign search_en    = (state == RUN) && (phase != 3'd0) && (mask_count != 5'd0);
  assign search_mask  = 4'(mask_count - 5'd1);
  assign search_group = 2'(phase - 3'd1);

  // sign and permute soft bits into Walsh order
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      bank_load[w] = '0;
    end
    for (int i = 0; i < 30; i++) begin
      if (^(mask_count[3:0] & RM_BASIS[i][9:6])) begin
        bank_load[RM_BASIS[i][4:0]] = -13'(signed'(soft_bit[i]));
      end else begin
        bank_load[RM_BASIS[i][4:0]] = 13'(signed'(soft_bit[i]));
      end
    end
  end

  // compute one constant-geometry stage
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      butterfly[2 * i]     = bank[i] + bank[i + 16];
      butterfly[2 * i + 1] = bank[i] - bank[i + 16];
    end
  end

  // load soft bits from the beats
  // Only beats 0 to 2 exist, and the store holds exactly their 30 soft bits.
  always_ff @(posedge clk) begin
    if (dec_valid && (state == IDLE) && (dec_beat != 2'd3)) begin
      for (int k = 0; k < 10; k++) begin
        soft_bit[10 * int'(dec_beat) + k] <= dec_soft[8 * k +: 8];
      end
    end
  end

  // latch result fields
  always_ff @(posedge clk) begin
    if (dec_valid && (state == IDLE) && (dec_beat == 2'd2)) begin
      result_user     <= dec_user;
      result_subframe <= dec_subframe;
      result_base     <= dec_base;
      result_error    <= dec_error;
    end
  end

  // transform bank
  always_ff @(posedge clk) begin
    if (bank_load_en) begin
      bank <= bank_load;
    end else if (bank_step_en) begin
      bank <= butterfly;
    end
  end

  // store the last stage as magnitude and sign
  always_ff @(posedge clk) begin
    if (score_en) begin
      for (int w = 0; w < 32; w++) begin
        score_neg[w] <= butterfly[w][12];
        if (butterfly[w][12]) begin
          score_mag[w] <= 12'(-butterfly[w]);
        end else begin
          score_mag[w] <= butterfly[w][11:0];
        end
      end
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      mask_count <= '0;
      phase      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (dec_valid && (dec_beat == 2'd2)) begin
            state      <= RUN;
            mask_count <= '0;
            phase      <= '0;
          end
        end
        RUN: begin
          if (phase == 3'd4) begin
            phase      <= '0;
            mask_count <= mask_count + 5'd1;
            if (mask_count == 5'd16) begin
              state <= FINISH;
            end
          end else begin
            phase <= phase + 3'd1;
          end
        end
        FINISH: begin
          state <= SQUARE;
        end
        SQUARE: begin
          if (multiply_left == 5'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pick two candidates from eight scores
  logic        pick_valid;
  logic [3:0]  pick_mask;
  logic [11:0] pick_mag [2];
  logic        pick_neg [2];
  logic [4:0]  pick_walsh [2];

  logic [11:0] pair_mag [4];
  logic        pair_neg [4];
  logic [4:0]  pair_walsh [4];
  logic [11:0] quad_mag [2];
  logic        quad_neg [2];
  logic [4:0]  quad_walsh [2];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (score_mag[8 * search_group + 2 * q + 1] > score_mag[8 * search_group + 2 * q]) begin
        pair_mag[q]   = score_mag[8 * search_group + 2 * q + 1];
        pair_neg[q]   = score_neg[8 * search_group + 2 * q + 1];
        pair_walsh[q] = {search_group, 3'(2 * q + 1)};
      end else begin
        pair_mag[q]   = score_mag[8 * search_group + 2 * q];
        pair_neg[q]   = score_neg[8 * search_group + 2 * q];
        pair_walsh[q] = {search_group, 3'(2 * q)};
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (pair_mag[2 * h + 1] > pair_mag[2 * h]) begin
        quad_mag[h]   = pair_mag[2 * h + 1];
        quad_neg[h]   = pair_neg[2 * h + 1];
        quad_walsh[h] = pair_walsh[2 * h + 1];
      end else begin
        quad_mag[h]   = pair_mag[2 * h];
        quad_neg[h]   = pair_neg[2 * h];
        quad_walsh[h] = pair_walsh[2 * h];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= search_en;
    end
  end

  always_ff @(posedge clk) begin
    if (search_en) begin
      pick_mask <= search_mask;
      for (int h = 0; h < 2; h++) begin
        pick_mag[h]   <= quad_mag[h];
        pick_neg[h]   <= quad_neg[h];
        pick_walsh[h] <= quad_walsh[h];
      end
    end
  end

  // keep the earlier candidate on a tie
  logic [11:0] best_mag;
  logic        best_neg;
  logic [4:0]  best_walsh;
  logic [3:0]  best_mask;
  logic [11:0] winner_mag;
  logic        winner_neg;
  logic [4:0]  winner_walsh;
  logic        best_update;
  logic [11:0] best_mag_next;

  always_comb begin
    if (pick_mag[1] > pick_mag[0]) begin
      winner_mag   = pick_mag[1];
      winner_neg   = pick_neg[1];
      winner_walsh = pick_walsh[1];
    end else begin
      winner_mag   = pick_mag[0];
      winner_neg   = pick_neg[0];
      winner_walsh = pick_walsh[0];
    end
    best_update   = pick_valid && (winner_mag > best_mag);
    best_mag_next = best_update ? winner_mag : best_mag;
  end

  always_ff @(posedge clk) begin
    if (dec_valid && (state == IDLE) && (dec_beat == 2'd2)) begin
      best_mag   <= '0;
      best_neg   <= 1'b0;
      best_walsh <= '0;
      best_mask  <= '0;
    end else if (best_update) begin
      best_mag   <= winner_mag;
      best_neg   <= winner_neg;
      best_walsh <= winner_walsh;
      best_mask  <= pick_mask;
    end
  end

  // multiply thr by nsum, then subtract the squared score shifted by 8
  always_comb begin
    if (!multiplier[0]) begin
      product_step = product;
    end else if (multiply_sub) begin
      product_step = product - {1'b0, multiplicand};
    end else begin
      product_step = product + {1'b0, multiplicand};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_left <= '0;
    end else if (dec_valid && (state == IDLE) && (dec_beat == 2'd2)) begin
      multiply_left <= 5'd16;
    end else if (state == FINISH) begin
      multiply_left <= 5'd12;
    end else if (multiply_left != 5'd0) begin
      multiply_left <= multiply_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && (state == IDLE) && (dec_beat == 2'd2)) begin
      multiply_sub <= 1'b0;
      multiplicand <= {16'd0, dec_nsum};
      multiplier   <= dec_thr;
      product      <= '0;
    end else if (state == FINISH) begin
      multiply_sub <= 1'b1;
      multiplicand <= {20'd0, best_mag_next, 8'd0};
      multiplier   <= {4'd0, best_mag_next};
    end else if (multiply_left != 5'd0) begin
      multiplicand <= {multiplicand[38:0], 1'b0};
      multiplier   <= {1'b0, multiplier[15:1]};
      product      <= product_step;
    end
  end

  // map info bits to fields
  logic [9:0] info;
  logic       dtx;

  assign info = {best_mask, best_neg, best_walsh};
  assign dtx  = !product[40] && (product != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= (state == SQUARE) && (multiply_left == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SQUARE) && (multiply_left == 5'd0)) begin
      rq_user     <= result_user;
      rq_subframe <= result_subframe;
      rq_base     <= result_base;
      rq_error    <= result_error;
      rq_dtx      <= dtx;
      for (int b = 0; b < 7; b++) begin
        rq_etfci[b] <= info[ETFCI_POS[b]] && !dtx;
      end
      for (int b = 0; b < 2; b++) begin
        rq_rsn[b] <= info[RSN_POS[b]] && !dtx;
      end
      rq_happy <= info[HAPPY_POS] && !dtx;
    end
  end

  // check beats 0 to 2 arrive only while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!dec_valid || ((state == IDLE) && (dec_beat != 2'd3)));
    end
  end

endmodule
