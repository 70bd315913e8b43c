// Despreader lane
module lane
  import edpcch_tables_pkg::*;
#(
  // Read latency from rd_valid to rd_data_valid, at least 2
  parameter int LX = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Job from the scheduler
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [4:0]  job_user,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  job_path,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  job_slot,
  input  logic [13:0] job_c0,
  input  logic [3:0]  job_np,
  input  logic [24:0] job_x_start,
  input  logic [24:0] job_y_start,

  // Pass start: the first read goes out in the grant cycle
  output logic        pass_req,
  output logic [3:0]  pass_macro,
  input  logic        pass_grant,

  // Buffer reads, one word a cycle
  output logic        rd_valid,
  output logic [3:0]  rd_macro,
  output logic [8:0]  rd_row,
  input  logic        rd_data_valid,
  input  logic [31:0] rd_data,

  // Results to the combiner
  output logic        cmb_valid,
  input  logic        cmb_ready,
  output logic [4:0]  cmb_user,
  output logic [1:0]  cmb_sfslot,
  output logic [3:0]  cmb_index,
  output logic [23:0] cmb_value,

  // Job accept to last output taken. The lane clock gate must also open on
  // job_valid, because the job is taken at a lane clock edge.
  output logic        busy
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SETUP,
    ST_PILOT_REQUEST,
    ST_PILOT_READ,
    ST_DATA_REQUEST,
    ST_DATA_READ,
    ST_DRAIN
  } state_t;

  state_t state;

  // Job fields
  logic [4:0]  user;
  logic [3:0]  slot;
  logic [3:0]  pilot_count;
  logic [12:0] word_start;
  logic        odd_start;
  logic [24:0] x_start;
  logic [24:0] y_start;
  logic [7:0]  pilot_bits;
  logic [1:0]  subframe_slot;

  logic accept;
  logic job_done;

  assign job_ready = state == ST_IDLE;
  assign busy      = state != ST_IDLE;
  assign accept    = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      user        <= job_user;
      slot        <= job_slot;
      pilot_count <= job_np;
      word_start  <= job_c0[13:1];
      odd_start   <= job_c0[0];
      x_start     <= job_x_start;
      y_start     <= job_y_start;
    end
  end

  // Look up the slot's pilot pattern and its place in the subframe
  logic [7:0] pilot_pattern;

  always_comb begin
    pilot_pattern = 8'd0;
    for (int r = 0; r < 6; r++) begin
      for (int c = 0; c < 15; c++) begin
        if (pilot_count == 4'(r + 3) && slot == 4'(c)) begin
          pilot_pattern = PILOT_BITS[r][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_SETUP) begin
      pilot_bits    <= pilot_pattern;
      subframe_slot <= 2'(slot % 4'd3);
    end
  end

  // First row: w * 3277 >> 15 is w div 10 for w < 5120, and 3277 = 29 * 113
  logic [12:0] job_word;
  logic [17:0] row_product;
  logic [8:0]  row_first;

  assign job_word  = job_c0[13:1];
  assign row_first = 9'((({6'd0, row_product} << 7) - ({6'd0, row_product} << 4) + {6'd0, row_product}) >> 15);

  always_ff @(posedge clk) begin
    if (accept) begin
      row_product <= ({5'd0, job_word} << 5) - ({5'd0, job_word} << 1) - {5'd0, job_word};
    end
  end

  // First macro: w mod 10 = 2 * ((w >> 1) mod 5) + w[0], and 16 mod 5 = 1
  logic [5:0] nibble_sum;
  logic [2:0] residue;
  logic [3:0] macro_first;

  assign nibble_sum = 6'(word_start[12:9]) + 6'(word_start[8:5]) + 6'(word_start[4:1]);

  always_comb begin
    residue = 3'(nibble_sum % 6'd5);
  end

  assign macro_first = {residue, word_start[0]};

  logic [8:0] row_start;
  logic [3:0] macro_start;

  always_ff @(posedge clk) begin
    if (state == ST_SETUP) begin
      row_start   <= row_first;
      macro_start <= macro_first;
    end
  end

  // Read issue
  logic        issue;
  logic        issue_first;
  logic        last_word;
  logic [10:0] words_left;
  logic [10:0] words_pass;

  assign issue       = state == ST_PILOT_READ || state == ST_DATA_READ || ((state == ST_PILOT_REQUEST || state == ST_DATA_REQUEST) && pass_grant);
  assign issue_first = state == ST_PILOT_REQUEST || state == ST_DATA_REQUEST;
  assign last_word   = words_left == 11'd1;
  assign words_pass  = state == ST_PILOT_REQUEST ? {pilot_count, 7'd0} : 11'd1280;

  assign pass_req   = state == ST_PILOT_REQUEST || state == ST_DATA_REQUEST;
  assign pass_macro = rd_macro;
  assign rd_valid   = issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 11'd0;
    end else if (issue && issue_first) begin
      // Odd c0 skips the first chip, so the pass takes one more word
      words_left <= words_pass + {10'd0, odd_start} - 11'd1;
    end else if (issue) begin
      words_left <= words_left - 11'd1;
    end
  end

  // Address: word w sits in macro w mod 10, row w div 10, wrapping at 5120
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_macro <= 4'd0;
      rd_row   <= 9'd0;
    end else if (state == ST_SETUP) begin
      rd_macro <= macro_first;
      rd_row   <= row_first;
    end else if (issue && last_word && !issue_first) begin
      rd_macro <= macro_start;
      rd_row   <= row_start;
    end else if (issue) begin
      if (rd_macro == 4'd9) begin
        rd_macro <= 4'd0;
        rd_row   <= rd_row + 9'd1;
      end else begin
        rd_macro <= rd_macro + 4'd1;
      end
    end
  end

  // Job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (accept) begin
            state <= ST_SETUP;
          end
        end
        ST_SETUP: begin
          state <= ST_PILOT_REQUEST;
        end
        ST_PILOT_REQUEST: begin
          if (pass_grant) begin
            state <= ST_PILOT_READ;
          end
        end
        ST_PILOT_READ: begin
          if (last_word) begin
            state <= ST_DATA_REQUEST;
          end
        end
        ST_DATA_REQUEST: begin
          if (pass_grant) begin
            state <= ST_DATA_READ;
          end
        end
        ST_DATA_READ: begin
          if (last_word) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (job_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Tag each read so the returning word is known LX cycles later
  logic [LX-1:0] tag_valid;
  logic [LX-1:0] tag_first;
  logic [LX-1:0] tag_edpcch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LX-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_first  <= {tag_first[LX-2:0], issue_first};
    tag_edpcch <= {tag_edpcch[LX-2:0], state == ST_DATA_REQUEST || state == ST_DATA_READ};
  end

  // Check that read data returns exactly LX cycles after its request
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) rd_data_valid == tag_valid[LX-1]);
  /* verilator lint_on SYNCASYNCNET */

  // Despread
  logic             symbol_valid;
  logic             symbol_edpcch;
  logic [3:0][13:0] symbol_value;

  lane_despread u_despread (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (rd_data_valid),
    .word_first    (tag_first[LX-1]),
    .next_first    (tag_valid[LX-2] & tag_first[LX-2]),
    .word_edpcch   (tag_edpcch[LX-1]),
    .word_data     (rd_data),
    .odd_start     (odd_start),
    .x_start       (x_start),
    .y_start       (y_start),
    .symbol_valid  (symbol_valid),
    .symbol_edpcch (symbol_edpcch),
    .symbol_value  (symbol_value)
  );

  // Estimate and weight
  lane_estimate u_estimate (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_start       (accept),
    .pilot_count_max (pilot_count),
    .pilot_bits      (pilot_bits),
    .symbol_valid    (symbol_valid),
    .symbol_edpcch   (symbol_edpcch),
    .symbol_value    (symbol_value),
    .out_valid       (cmb_valid),
    .out_ready       (cmb_ready),
    .out_index       (cmb_index),
    .out_value       (cmb_value)
  );

  assign cmb_user   = user;
  assign cmb_sfslot = subframe_slot;
  assign job_done   = cmb_valid & cmb_ready & (cmb_index == 4'd10);

  // check accepted jobs start inside the buffer and the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!accept || ((job_c0 < 14'd10240) && (job_slot < 4'd15)));
    end
  end

endmodule
