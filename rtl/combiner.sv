// Soft-bit combiner

module combiner #(
  parameter int LANES = 4,
  parameter int USERS = 4 * LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       cmb_valid,
  output logic [LANES-1:0]       cmb_ready,
  input  logic [LANES-1:0][4:0]  cmb_user,
  input  logic [LANES-1:0][1:0]  cmb_sfslot,
  input  logic [LANES-1:0][3:0]  cmb_index,
  input  logic [LANES-1:0][23:0] cmb_value,
  input  logic                   drop_valid,
  input  logic [4:0]             drop_user,
  input  logic [1:0]             drop_sfslot,
  input  logic                   sf_open_valid,
  input  logic [4:0]             sf_open_user,
  input  logic [3:0]             sf_open_expected,
  input  logic [2:0]             sf_open_subframe,
  input  logic [13:0]            sf_open_base,
  input  logic [15:0]            sf_open_thr,
  input  logic                   resync,
  output logic                   lost_subframe,
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [1:0]             dec_beat,
  output logic [79:0]            dec_soft,
  output logic [4:0]             dec_user,
  output logic [2:0]             dec_subframe,
  output logic [13:0]            dec_base,
  output logic [15:0]            dec_thr,
  output logic                   dec_error,
  output logic [23:0]            dec_nsum
);

  localparam int ROWS = 3 * USERS;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int USER_BITS = $clog2(USERS);

  typedef enum logic [1:0] {
    OP_SOFT,
    OP_NOISE,
    OP_READ
  } op_t;

  // soft-bit store, a row of ten per user and slot
  // The store has no reset.
  logic [13:0] store [ROWS][10];
  logic [23:0] noise_sum [USERS];

  // subframe state per user
  logic [USERS-1:0] user_open;
  logic [USERS-1:0] user_pending;
  logic [USERS-1:0] user_error;
  logic [USERS-1:0] user_lost;
  logic [3:0]       user_count [USERS];
  logic [3:0]       user_expected [USERS];
  logic [2:0]       user_subframe [USERS];
  logic [13:0]      user_base [USERS];
  logic [15:0]      user_thr [USERS];

  // readout sequencer
  logic                 read_active;
  logic [1:0]           read_beat;
  logic [USER_BITS-1:0] read_user;
  logic                 read_start;
  logic [USER_BITS-1:0] read_pick;
  logic                 read_issue;
  logic [1:0]           read_issue_beat;
  logic [USER_BITS-1:0] read_issue_user;
  logic                 read_in_flight;

  // lane arbitration
  logic [LANE_BITS-1:0] last_lane;
  logic [LANES-1:0]     grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 word_accept;
  logic [4:0]           word_user;
  logic [1:0]           word_sfslot;
  logic [3:0]           word_index;
  logic [23:0]          word_value;
  logic                 word_open;
  logic                 word_end;

  // pipeline stage A: request
  logic                a_valid;
  op_t                 a_op;
  logic [USER_BITS-1:0] a_user;
  logic [ROW_BITS-1:0] a_row;
  logic [1:0]          a_sfslot;
  logic [3:0]          a_index;
  logic [19:0]         a_value;

  // pipeline stage B: read data
  logic                b_valid;
  op_t                 b_op;
  logic [USER_BITS-1:0] b_user;
  logic [ROW_BITS-1:0] b_row;
  logic [1:0]          b_sfslot;
  logic [3:0]          b_index;
  logic [19:0]         b_value;
  logic [13:0]         b_acc;
  logic [13:0]         b_read [10];
  logic [23:0]         b_noise;

  logic [13:0] soft_sum;
  logic [24:0] noise_wide;
  logic [23:0] noise_next;
  logic        soft_write;
  logic        noise_write;
  logic        beat_out;
  logic        open_accept;
  logic [ROWS-1:0] row_clear;
  logic        open_busy;

  // pick the next lane after the last one served
  always_comb begin
    grant      = '0;
    grant_lane = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      int lane;
      lane = int'(last_lane) + offset;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if ((grant == '0) && cmb_valid[lane]) begin
        grant[lane] = 1'b1;
        grant_lane  = LANE_BITS'(lane);
      end
    end
  end

  // give readouts priority over lane words
  assign cmb_ready   = read_issue ? '0 : grant;
  assign word_accept = !read_issue && (grant != '0);

  always_comb begin
    word_user   = '0;
    word_sfslot = '0;
    word_index  = '0;
    word_value  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        word_user   = cmb_user[lane];
        word_sfslot = cmb_sfslot[lane];
        word_index  = cmb_index[lane];
        word_value  = cmb_value[lane];
      end
    end
  end

  // discard words of users without an open subframe
  always_comb begin
    word_open = 1'b0;
    for (int u = 0; u < USERS; u++) begin
      if ((word_user == 5'(u)) && user_open[u]) begin
        word_open = 1'b1;
      end
    end
    word_open = word_open && (word_sfslot != 2'd3) && (word_index <= 4'd10);
  end

  assign word_end = word_accept && word_open && (word_index == 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else if (word_accept) begin
      last_lane <= grant_lane;
    end
  end

  // start the lowest pending user once the decoder is free
  always_comb begin
    read_pick = '0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (user_pending[u]) begin
        read_pick = USER_BITS'(u);
      end
    end
  end

  // Beats go to the decoder without a handshake, so a readout starts only while
  // the decoder is idle and no earlier readout is still in the pipeline.
  assign read_in_flight  = (a_valid && (a_op == OP_READ)) || (b_valid && (b_op == OP_READ)) || dec_valid;
  assign read_start      = !read_in_flight && dec_ready && (user_pending != '0);
  assign read_issue      = read_start || read_active;
  assign read_issue_beat = read_active ? read_beat : 2'd0;
  assign read_issue_user = read_active ? read_user : read_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_beat   <= '0;
      read_user   <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_beat   <= 2'd1;
      read_user   <= read_pick;
    end else if (read_active) begin
      read_active <= (read_beat != 2'd2);
      read_beat   <= read_beat + 2'd1;
    end
  end

  // track subframe state
  assign open_accept = sf_open_valid && !resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_open    <= '0;
      user_pending <= '0;
      user_error   <= '0;
      user_lost    <= '0;
      for (int u = 0; u < USERS; u++) begin
        user_count[u] <= '0;
      end
    end else begin
      for (int u = 0; u < USERS; u++) begin
        logic       drop_hit;
        logic       end_hit;
        logic [3:0] count_next;
        drop_hit   = drop_valid && (drop_user == 5'(u));
        end_hit    = word_end && (word_user == 5'(u));
        count_next = user_count[u] + 4'(drop_hit) + 4'(end_hit);
        if (user_open[u]) begin
          if (resync) begin
            user_open[u]    <= 1'b0;
            user_pending[u] <= 1'b1;
            user_error[u]   <= 1'b1;
            user_lost[u]    <= 1'b1;
          end else begin
            user_count[u] <= count_next;
            user_error[u] <= user_error[u] || drop_hit;
            if (count_next >= user_expected[u]) begin
              user_open[u]    <= 1'b0;
              user_pending[u] <= 1'b1;
            end
          end
        end else if (user_pending[u]) begin
          if (read_start && (read_pick == USER_BITS'(u))) begin
            user_pending[u] <= 1'b0;
            user_count[u]   <= '0;
            user_error[u]   <= 1'b0;
            user_lost[u]    <= 1'b0;
          end
        end else if (open_accept && (sf_open_user == 5'(u))) begin
          user_open[u]  <= 1'b1;
          user_count[u] <= 4'(drop_hit);
          user_error[u] <= drop_hit;
          user_lost[u]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (open_accept && (sf_open_user == 5'(u)) && !user_open[u] && !user_pending[u]) begin
        user_expected[u] <= sf_open_expected;
        user_subframe[u] <= sf_open_subframe;
        user_base[u]     <= sf_open_base;
        user_thr[u]      <= sf_open_thr;
      end
    end
  end

  // register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= read_issue || (word_accept && word_open);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      a_op     <= OP_READ;
      a_user   <= read_issue_user;
      a_row    <= ROW_BITS'(3 * int'(read_issue_user) + int'(read_issue_beat));
      a_sfslot <= read_issue_beat;
      a_index  <= '0;
      a_value  <= '0;
    end else begin
      a_op     <= (word_index == 4'd10) ? OP_NOISE : OP_SOFT;
      a_user   <= USER_BITS'(word_user);
      a_row    <= ROW_BITS'(3 * int'(word_user) + int'(word_sfslot));
      a_sfslot <= word_sfslot;
      a_index  <= word_index;
      a_value  <= word_value[19:0];
    end
  end

  // stage B operations
  assign soft_write  = b_valid && (b_op == OP_SOFT);
  assign noise_write = b_valid && (b_op == OP_NOISE);
  assign beat_out  = b_valid && (b_op == OP_READ);

  assign soft_sum   = b_acc + {{2{b_value[11]}}, b_value[11:0]};
  assign noise_wide = {1'b0, b_noise} + {5'd0, b_value};
  assign noise_next = noise_wide[24] ? '1 : noise_wide[23:0];

  // register the read, bypassing the write ahead
  // A readout needs no bypass. Its user turned pending only after its last word
  // left stage A, and words of users that are not open never enter the pipeline.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 10; p++) begin
      b_read[p] <= store[a_row][p];
    end

    // Hold the sum on noise words, whose index 10 lies past the row
    if (soft_write && (b_row == a_row) && (b_index == a_index)) begin
      b_acc <= soft_sum;
    end else if ((a_index < 4'd10) && (int'(a_row) < ROWS)) begin
      b_acc <= store[a_row][a_index];
    end

    if (noise_write && (b_user == a_user)) begin
      b_noise <= noise_next;
    end else begin
      b_noise <= noise_sum[a_user];
    end

    b_op     <= a_op;
    b_user   <= a_user;
    b_row    <= a_row;
    b_sfslot <= a_sfslot;
    b_index  <= a_index;
    b_value  <= a_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // clear a user's rows when its subframe opens
  // This also covers the first subframe after reset and results dropped at a full queue.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_clear[r] = open_accept && (int'(sf_open_user) == r / 3);
    end
  end

  // store write port
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int p = 0; p < 10; p++) begin
        if (row_clear[r]) begin
          store[r][p] <= '0;
        end else if (soft_write && (int'(b_row) == r) && (b_index == 4'(p))) begin
          store[r][p] <= soft_sum;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (open_accept && (sf_open_user == 5'(u))) begin
        noise_sum[u] <= '0;
      end else if (noise_write && (b_user == USER_BITS'(u))) begin
        noise_sum[u] <= noise_next;
      end
    end
  end

  // send beats to the decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid     <= 1'b0;
      lost_subframe <= 1'b0;
    end else begin
      dec_valid     <= beat_out;
      lost_subframe <= read_start && user_lost[read_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_out) begin
      dec_beat <= b_sfslot;
      dec_nsum <= b_noise;
      // Round, scale and saturate each soft bit
      for (int p = 0; p < 10; p++) begin
        logic signed [14:0] rounded;
        logic signed [11:0] scaled;
        rounded = 15'(signed'(b_read[p])) + 15'sd4;
        scaled = 12'(rounded >>> 3);
        if (scaled > 12'sd127) begin
          dec_soft[8 * p +: 8] <= 8'h7f;
        end else if (scaled < -12'sd128) begin
          dec_soft[8 * p +: 8] <= 8'h80;
        end else begin
          dec_soft[8 * p +: 8] <= scaled[7:0];
        end
      end
    end
    if (read_start) begin
      dec_user     <= 5'(read_pick);
      dec_subframe <= user_subframe[read_pick];
      dec_base     <= user_base[read_pick];
      dec_thr      <= user_thr[read_pick];
      dec_error    <= user_error[read_pick];
    end
  end

  // check upstream rules
  always_comb begin
    open_busy = 1'b0;
    for (int u = 0; u < USERS; u++) begin
      if ((sf_open_user == 5'(u)) && (user_open[u] || user_pending[u])) begin
        open_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!open_accept || (!open_busy && (sf_open_expected != 4'd0) && (int'(sf_open_user) < USERS)));
      assert (!drop_valid || (drop_sfslot != 2'd3));
    end
  end

  // check lane word formats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (word_accept && word_open) begin
      if (word_index == 4'd10) begin
        assert (word_value[23:20] == '0);
      end else begin
        assert ((word_value[23:11] == '0) || (word_value[23:11] == '1));
      end
    end
  end

  // check lane words and the lane pick stay in range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int l = 0; l < LANES; l++) begin
        assert (!cmb_valid[l] || ((int'(cmb_user[l]) < USERS) && (cmb_sfslot[l] != 2'd3) && (cmb_index[l] <= 4'd10)));
      end
      assert (int'(last_lane) < LANES);
    end
  end

endmodule
