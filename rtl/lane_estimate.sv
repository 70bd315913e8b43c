// Lane channel, noise and soft-value estimator
module lane_estimate
  import edpcch_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_start,
  input  logic [3:0]       pilot_count_max,
  input  logic [7:0]       pilot_bits,
  input  logic             symbol_valid,
  input  logic             symbol_edpcch,
  input  logic [3:0][13:0] symbol_value,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [3:0]       out_index,
  output logic [23:0]      out_value
);

  localparam logic [3:0] OP_NONE   = 4'd0;
  localparam logic [3:0] OP_SQ0    = 4'd1;
  localparam logic [3:0] OP_SQ1    = 4'd2;
  localparam logic [3:0] OP_Q0     = 4'd3;
  localparam logic [3:0] OP_Q1     = 4'd4;
  localparam logic [3:0] OP_MAG0   = 4'd5;
  localparam logic [3:0] OP_MAG1   = 4'd6;
  localparam logic [3:0] OP_NOISE0 = 4'd7;
  localparam logic [3:0] OP_NOISE1 = 4'd8;
  localparam logic [3:0] OP_SOFT0  = 4'd9;
  localparam logic [3:0] OP_SOFT1  = 4'd10;

  localparam logic [1:0] INIT_ZERO = 2'd0;
  localparam logic [1:0] INIT_KEEP = 2'd1;
  localparam logic [1:0] INIT_LOAD = 2'd2;

  // Symbol hold: Y_k then Z_k - Z_k-1 in the pilot pass, E_k in the E-DPCCH pass
  logic [3:0][13:0] held;
  logic [3:0][13:0] previous;
  logic [3:0][16:0] channel;
  logic [1:0][21:0] noise_sum;
  logic [18:0]      magnitude;
  logic [19:0]      noise;
  logic [9:0][11:0] soft_value;

  logic [3:0] pilot_count;
  logic       pilot_first;
  logic       pilot_last;
  logic       pilot_sign;
  logic       pilot_step;
  logic [1:0] pilot_slot;
  logic       channel_step;
  logic       square_request;
  logic       post_request;
  logic       soft_request;
  logic [3:0] soft_count;
  logic [3:0] out_pointer;
  logic       noise_ready;
  logic [3:0] op;
  logic       pilot_done;

  assign pilot_done = pilot_step & (pilot_slot == 2'd3);

  // Pilot control: each pilot symbol is worked one component a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count  <= 4'd0;
      pilot_first  <= 1'b0;
      pilot_last   <= 1'b0;
      pilot_sign   <= 1'b0;
      pilot_step   <= 1'b0;
      pilot_slot   <= 2'd0;
      channel_step <= 1'b0;
    end else if (job_start) begin
      pilot_count  <= 4'd0;
      pilot_step   <= 1'b0;
      pilot_slot   <= 2'd0;
      channel_step <= 1'b0;
    end else begin
      channel_step <= pilot_done & pilot_last;
      if (symbol_valid && !symbol_edpcch) begin
        pilot_count <= pilot_count + 4'd1;
        pilot_first <= pilot_count == 4'd0;
        pilot_last  <= pilot_count == pilot_count_max - 4'd1;
        pilot_sign  <= pilot_bits[pilot_count[2:0]];
        pilot_step  <= 1'b1;
      end else if (pilot_done) begin
        pilot_step <= 1'b0;
      end
      if (pilot_step) begin
        pilot_slot <= pilot_slot + 2'd1;
      end
    end
  end

  // Pilot symbol Z = b * (YQ, -YI), worked at the head of the rotating registers
  logic        head_negate;
  logic [13:0] head_z;

  assign head_negate = pilot_sign ^ ~pilot_slot[0];
  assign head_z      = head_negate ? -held[0] : held[0];

  // Capture a symbol, then rotate in Z_k - Z_k-1 (slot order YI0, YQ0, YI1, YQ1)
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      held <= symbol_value;
    end else if (pilot_step) begin
      held[2:0] <= held[3:1];
      held[3]   <= 14'((15'(signed'(head_z)) - 15'(signed'(previous[0]))) >>> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_step) begin
      previous[2:0] <= previous[3:1];
      previous[3]   <= head_z;
    end
  end

  // Start each channel sum at 16, which rounds the shift by 5 below
  logic [16:0] channel_base;

  assign channel_base = pilot_first ? 17'd16 : channel[0];

  // Channel sum, then h = sat10(H >>> 5) in place; slot s holds the Z part made from Y slot s
  always_ff @(posedge clk) begin
    if (pilot_step) begin
      channel[2:0] <= channel[3:1];
      channel[3]   <= channel_base + 17'(signed'(head_z));
    end else if (channel_step) begin
      for (int i = 0; i < 4; i++) begin
        logic [11:0] scaled;
        scaled = channel[i][16:5];
        if (scaled[11:9] == 3'b000 || scaled[11:9] == 3'b111) begin
          channel[i] <= 17'(signed'(scaled[9:0]));
        end else begin
          channel[i] <= scaled[11] ? 17'h1fe00 : 17'h001ff;
        end
      end
    end
  end

  // Multiplier ops
  logic        mac_busy;
  logic        mac_start;
  logic [3:0]  mac_digits;
  logic        mac_signed;
  logic [1:0]  mac_init_mode;
  logic [35:0] mac_init_value;
  logic [35:0] mac_a0;
  logic [21:0] mac_a1;
  logic [15:0] mac_b0;
  logic [15:0] mac_b1;
  logic [35:0] mac_acc;
  logic [3:0]  op_next;
  logic [3:0]  launch;
  logic [3:0][9:0] weight;
  logic [7:0]  noise_recip;

  // Look up R[Np]
  always_comb begin
    noise_recip = 8'd0;
    for (int r = 0; r < 6; r++) begin
      if (pilot_count_max == 4'(r + 3)) begin
        noise_recip = NOISE_RECIP[r];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weight[i] = channel[i][9:0];
    end
  end

  // Clamp mag at 2^19 - 1, which only hI = hQ = -512 exceeds
  logic [18:0] magnitude_next;

  assign magnitude_next = mac_acc[19] ? 19'h7ffff : mac_acc[18:0];

  // Chain the ops of a group
  always_comb begin
    case (op)
      OP_SQ0:    op_next = OP_SQ1;
      OP_Q0:     op_next = OP_Q1;
      OP_Q1:     op_next = OP_MAG1;
      OP_MAG1:   op_next = OP_MAG0;
      OP_MAG0:   op_next = OP_NOISE0;
      OP_NOISE0: op_next = OP_NOISE1;
      OP_SOFT0:  op_next = OP_SOFT1;
      default:   op_next = OP_NONE;
    endcase
  end

  // Start the next op of the group, else the most urgent request
  always_comb begin
    if (mac_busy) begin
      launch = OP_NONE;
    end else if (op_next != OP_NONE) begin
      launch = op_next;
    end else if (square_request) begin
      launch = OP_SQ0;
    end else if (soft_request) begin
      launch = OP_SOFT0;
    end else if (post_request) begin
      launch = OP_Q0;
    end else begin
      launch = OP_NONE;
    end
  end

  assign mac_start = launch != OP_NONE;

  // Operands of each op
  always_comb begin
    mac_digits     = 4'd5;
    mac_signed     = 1'b1;
    mac_init_mode  = INIT_ZERO;
    mac_init_value = 36'd0;
    mac_a0         = 36'd0;
    mac_a1         = 22'd0;
    mac_b0         = 16'd0;
    mac_b1         = 16'd0;
    case (launch)
      OP_SQ0, OP_SQ1: begin
        mac_digits     = 4'd6;
        mac_init_mode  = INIT_LOAD;
        mac_init_value = 36'(noise_sum[launch == OP_SQ1]);
        mac_a0         = 36'(signed'(held[{launch == OP_SQ1, 1'b0}]));
        mac_a1         = 22'(signed'(held[{launch == OP_SQ1, 1'b1}]));
        mac_b0         = 16'(signed'(held[{launch == OP_SQ1, 1'b0}]));
        mac_b1         = 16'(signed'(held[{launch == OP_SQ1, 1'b1}]));
      end
      OP_Q0, OP_Q1: begin
        mac_digits = 4'd5;
        mac_signed = 1'b0;
        mac_a0     = 36'(noise_sum[launch == OP_Q1]);
        mac_b0     = 16'(noise_recip);
      end
      OP_MAG0, OP_MAG1: begin
        mac_a0 = 36'(signed'(weight[{launch == OP_MAG1, 1'b0}]));
        mac_a1 = 22'(signed'(weight[{launch == OP_MAG1, 1'b1}]));
        mac_b0 = 16'(signed'(weight[{launch == OP_MAG1, 1'b0}]));
        mac_b1 = 16'(signed'(weight[{launch == OP_MAG1, 1'b1}]));
      end
      OP_NOISE0: begin
        // The accumulator still holds mag of antenna 0
        mac_digits = 4'd9;
        mac_signed = 1'b0;
        mac_a0     = 36'(magnitude_next);
        mac_b0     = noise_sum[0][15:0];
      end
      OP_NOISE1: begin
        mac_digits    = 4'd9;
        mac_signed    = 1'b0;
        mac_init_mode = INIT_KEEP;
        mac_a0        = 36'(magnitude);
        mac_b0        = noise_sum[1][15:0];
      end
      OP_SOFT0, OP_SOFT1: begin
        // Start S at 256 to round the shift by 9
        mac_init_mode  = launch == OP_SOFT1 ? INIT_KEEP : INIT_LOAD;
        mac_init_value = 36'd256;
        mac_a0         = 36'(signed'(held[{launch == OP_SOFT1, 1'b0}]));
        mac_a1         = 22'(signed'(held[{launch == OP_SOFT1, 1'b1}]));
        // Weight slots hold (hQ, hI) of each antenna
        mac_b0         = 16'(signed'(weight[{launch == OP_SOFT1, 1'b1}]));
        mac_b1         = 16'(signed'(weight[{launch == OP_SOFT1, 1'b0}]));
      end
      default: begin
      end
    endcase
  end

  lane_mac u_mac (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (mac_start),
    .digits     (mac_digits),
    .signed_b   (mac_signed),
    .init_mode  (mac_init_mode),
    .init_value (mac_init_value),
    .a0         (mac_a0),
    .a1         (mac_a1),
    .b0         (mac_b0),
    .b1         (mac_b1),
    .busy       (mac_busy),
    .acc        (mac_acc)
  );

  // Track the running op and the requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op             <= OP_NONE;
      square_request <= 1'b0;
      post_request   <= 1'b0;
      soft_request   <= 1'b0;
    end else if (job_start) begin
      op             <= OP_NONE;
      square_request <= 1'b0;
      post_request   <= 1'b0;
      soft_request   <= 1'b0;
    end else begin
      if (!mac_busy) begin
        op <= launch;
      end
      if (pilot_done && !pilot_first) begin
        square_request <= 1'b1;
      end else if (launch == OP_SQ0) begin
        square_request <= 1'b0;
      end
      if (channel_step) begin
        post_request <= 1'b1;
      end else if (launch == OP_Q0) begin
        post_request <= 1'b0;
      end
      if (symbol_valid && symbol_edpcch) begin
        soft_request <= 1'b1;
      end else if (launch == OP_SOFT0) begin
        soft_request <= 1'b0;
      end
    end
  end

  // Write back the finished op
  logic write_back;

  assign write_back = !mac_busy && op != OP_NONE;

  always_ff @(posedge clk) begin
    if (pilot_done && pilot_first) begin
      noise_sum <= '0;
    end else if (write_back) begin
      case (op)
        OP_SQ0, OP_SQ1: begin
          noise_sum[op == OP_SQ1] <= mac_acc[21:0];
        end
        OP_Q0, OP_Q1: begin
          // q = usat16(D * R >> 8)
          if (mac_acc[35:24] != 12'd0) begin
            noise_sum[op == OP_Q1] <= 22'h00ffff;
          end else begin
            noise_sum[op == OP_Q1] <= 22'(mac_acc[23:8]);
          end
        end
        OP_MAG1: begin
          magnitude <= magnitude_next;
        end
        OP_NOISE1: begin
          // n = usat20(sum >> 12)
          if (mac_acc[35:32] != 4'd0) begin
            noise <= 20'hfffff;
          end else begin
            noise <= mac_acc[31:12];
          end
        end
        OP_SOFT1: begin
          // v = sat12(S >>> 9), S already rounded
          for (int k = 0; k < 10; k++) begin
            if (soft_count == 4'(k)) begin
              if (mac_acc[35:20] == 16'h0000 || mac_acc[35:20] == 16'hffff) begin
                soft_value[k] <= mac_acc[20:9];
              end else begin
                soft_value[k] <= mac_acc[35] ? 12'h800 : 12'h7ff;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Stream soft values as they finish, then the noise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count  <= 4'd0;
      noise_ready <= 1'b0;
      out_pointer <= 4'd0;
    end else if (job_start) begin
      soft_count  <= 4'd0;
      noise_ready <= 1'b0;
      out_pointer <= 4'd0;
    end else begin
      if (write_back && op == OP_SOFT1) begin
        soft_count <= soft_count + 4'd1;
      end
      if (write_back && op == OP_NOISE1) begin
        noise_ready <= 1'b1;
      end
      if (out_valid && out_ready) begin
        out_pointer <= out_pointer + 4'd1;
      end
    end
  end

  assign out_index = out_pointer;
  assign out_valid = out_pointer == 4'd10 ? noise_ready : out_pointer < soft_count;
  always_comb begin
    out_value = 24'(noise);
    for (int k = 0; k < 10; k++) begin
      if (out_pointer == 4'(k)) begin
        out_value = 24'(signed'(soft_value[k]));
      end
    end
  end

  // Check that no symbol lands while the last one still waits for its ops
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_valid || !(pilot_step || square_request || soft_request || op == OP_SQ0 || op == OP_SOFT0));
  /* verilator lint_on SYNCASYNCNET */

  // check the soft-value count stays in range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(write_back && (op == OP_SOFT1)) || (soft_count < 4'd10));
    end
  end

endmodule
