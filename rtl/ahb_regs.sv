// AHB-Lite register bridge
module ahb_regs #(
  parameter int LANES = 4,
  parameter int USERS = 4 * LANES
) (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_reset,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [42:0] cmd_data,

  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [31:0] ret_data
);

  localparam logic [31:0] ID_VALUE = {16'hED9C, 8'h01, 4'h0, 4'(LANES)};

  typedef enum logic [2:0] {
    ERROR_FIRST,
    ERROR_SECOND,
    IDLE,
    WRITE_DATA,
    WRITE_WAIT,
    READ_ISSUE,
    READ_WAIT
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [9:0]  phase_addr;
  logic        hold_valid;
  logic [42:0] hold_data;
  logic        error_first;
  logic        error_second;

  logic        transfer;
  logic        size_ok;
  logic        is_id;
  logic        is_global;
  logic        is_user;
  logic        bad_access;
  logic        hold_push;
  logic        hold_free;
  logic        phase_done;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign is_id = ahb_haddr[11:2] == 10'd0;
  assign is_global = (ahb_haddr[11:5] == 7'd0) && (ahb_haddr[4:2] != 3'd0);
  assign is_user = (ahb_haddr[11:10] == 2'b01) && (32'(ahb_haddr[9:5]) < USERS) && (ahb_haddr[4:2] != 3'd3);
  assign bad_access = !size_ok || !(is_id || is_global || is_user) || (!is_id && core_reset);

  // Post commands through a one-entry holding register
  assign hold_push = hold_valid && cmd_ready;
  assign hold_free = !hold_valid || hold_push;
  assign phase_done = (state == IDLE) || (state == WRITE_DATA) || (state == ERROR_SECOND);

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (core_reset) begin
      hold_valid <= 1'b0;
    end else if (state == WRITE_DATA) begin
      hold_valid <= 1'b1;
    end else if (state == READ_ISSUE && hold_free) begin
      hold_valid <= 1'b1;
    end else if (hold_push) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WRITE_DATA) begin
      hold_data <= {1'b1, phase_addr, ahb_hwdata};
    end else if (state == READ_ISSUE && hold_free) begin
      hold_data <= {1'b0, phase_addr, 32'd0};
    end
  end

  always_ff @(posedge hclk) begin
    if (phase_done && transfer) begin
      phase_addr <= ahb_haddr[11:2];
    end
  end

  // Step the transfer state with registered responses
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        WRITE_WAIT: begin
          if (core_reset) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (hold_free) begin
            state <= WRITE_DATA;
            hreadyout_q <= 1'b1;
          end
        end
        READ_ISSUE: begin
          if (core_reset) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (hold_free) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (core_reset) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (ret_valid) begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q <= ret_data;
          end
        end
        default: begin
          hresp_q <= 1'b0;
          hreadyout_q <= 1'b1;
          state <= IDLE;
          if (transfer) begin
            if (bad_access) begin
              state <= ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (is_id) begin
              hrdata_q <= ID_VALUE;
            end else if (!ahb_hwrite) begin
              state <= READ_ISSUE;
              hreadyout_q <= 1'b0;
            end else if (hold_free && state != WRITE_DATA) begin
              state <= WRITE_DATA;
            end else begin
              state <= WRITE_WAIT;
              hreadyout_q <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Refuse a transfer presented while the bridge is still in reset
  // These two registers have no reset because they must answer during it. Each
  // takes a known value at the first edge of hclk in reset, since no transfer is
  // presented while hresetn is low.
  always_ff @(posedge hclk) begin
    error_first <= transfer && !rst_n;
    error_second <= error_first;
  end

  assign ahb_hreadyout = hreadyout_q && !error_first;
  assign ahb_hresp = hresp_q || error_first || error_second;
  assign ahb_hrdata = hrdata_q;
  assign cmd_valid = hold_valid;
  assign cmd_data = hold_data;

  // Drop a return that no read waits for; one can only be left over from a core reset
  assign ret_ready = 1'b1;

  // A write data phase always finds the holding register empty
  assert property (@(posedge hclk) disable iff (!rst_n) state == WRITE_DATA |-> !hold_valid);

endmodule
