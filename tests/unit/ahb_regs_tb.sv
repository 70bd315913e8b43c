// AHB register bridge testbench
`timescale 1ns/1ps
module ahb_regs_tb;

  localparam int LANES = 4;
  localparam int USERS = 4 * LANES;
  localparam logic [31:0] ID_VALUE = 32'hED9C_0104;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn_pin = 1'b0;
  logic core_pin_n = 1'b0;
  logic ahb_reset_n;
  logic core_reset_n;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        cmd_wr_valid;
  logic        cmd_wr_ready;
  logic [42:0] cmd_wr_data;
  logic        cmd_core_reset;
  logic        cmd_rd_valid;
  logic        cmd_rd_ready = 1'b0;
  logic [42:0] cmd_rd_data;
  logic        cmd_ahb_reset;
  logic        rsp_valid = 1'b0;
  logic [31:0] rsp_data = '0;
  logic        rsp_ready;
  logic        ret_wr_ready;
  logic        ret_ahb_reset;
  logic        ret_rd_valid;
  logic        ret_rd_ready;
  logic [31:0] ret_rd_data;
  logic        ret_core_reset;

  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned executed_writes = 0;
  int unsigned core_stall = 0;
  int unsigned answer_delay = 0;
  int unsigned answer_count = 0;
  logic [31:0] answer_data;
  bit          answer_pending = 1'b0;
  logic [31:0] core_regs [1024];

  // Clocks
  initial forever #10.0 hclk = ~hclk;

  initial begin
    #3.1;
    forever #6.51 core_clk = ~core_clk;
  end

  assign ahb_hready = ahb_hreadyout;

  rst_sync u_ahb_rst (
    .clk       (hclk),
    .rst_in_n  (hresetn_pin),
    .test_mode (1'b0),
    .rst_out_n (ahb_reset_n)
  );

  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  ahb_regs #(
    .LANES (LANES)
  ) dut (
    .hclk          (hclk),
    .rst_n         (ahb_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_reset    (cmd_core_reset || ret_core_reset),
    .cmd_valid     (cmd_wr_valid),
    .cmd_ready     (cmd_wr_ready),
    .cmd_data      (cmd_wr_data),
    .ret_valid     (ret_rd_valid),
    .ret_ready     (ret_rd_ready),
    .ret_data      (ret_rd_data)
  );

  // Crossings wired as in the top level
  cdc_fifo #(
    .WIDTH (43),
    .DEPTH (4)
  ) u_cmd_fifo (
    .wr_clk       (hclk),
    .wr_rst_n     (ahb_reset_n),
    .wr_valid     (cmd_wr_valid),
    .wr_ready     (cmd_wr_ready),
    .wr_data      (cmd_wr_data),
    .wr_far_reset (cmd_core_reset),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_reset_n),
    .rd_valid     (cmd_rd_valid),
    .rd_ready     (cmd_rd_ready),
    .rd_data      (cmd_rd_data),
    .rd_far_reset (cmd_ahb_reset)
  );

  assign rsp_ready = ret_wr_ready || ret_ahb_reset;

  cdc_fifo #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_ret_fifo (
    .wr_clk       (core_clk),
    .wr_rst_n     (core_reset_n),
    .wr_valid     (rsp_valid),
    .wr_ready     (ret_wr_ready),
    .wr_data      (rsp_data),
    .wr_far_reset (ret_ahb_reset),
    .rd_clk       (hclk),
    .rd_rst_n     (ahb_reset_n),
    .rd_valid     (ret_rd_valid),
    .rd_ready     (ret_rd_ready),
    .rd_data      (ret_rd_data),
    .rd_far_reset (ret_core_reset)
  );

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  // Core register file model: a core reset clears it, reads answer after a random delay
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 1024; i++) begin
        core_regs[i] <= '0;
      end
      cmd_rd_ready <= 1'b0;
      rsp_valid <= 1'b0;
      answer_pending <= 1'b0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        rsp_valid <= 1'b0;
      end
      if (answer_pending && answer_count == 0) begin
        answer_pending <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_data <= answer_data;
      end else if (answer_pending) begin
        answer_count <= answer_count - 1;
      end
      if (cmd_rd_valid && cmd_rd_ready) begin
        if (cmd_rd_data[42]) begin
          core_regs[cmd_rd_data[41:32]] <= cmd_rd_data[31:0];
          executed_writes++;
        end else begin
          answer_pending <= 1'b1;
          answer_count <= answer_delay;
          answer_data <= core_regs[cmd_rd_data[41:32]];
        end
      end
      cmd_rd_ready <= (core_stall == 0) && !rsp_valid && !answer_pending && !(cmd_rd_valid && cmd_rd_ready) && ($urandom_range(3) != 0);
    end
  end

  // Follow the bus phases and the transfers that meet the bridge in its own reset
  logic data_phase = 1'b0;
  logic window_phase = 1'b0;
  logic judged = 1'b0;

  always @(posedge hclk or negedge hresetn_pin) begin
    if (!hresetn_pin) begin
      data_phase <= 1'b0;
      window_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
      window_phase <= ahb_hsel && ahb_htrans[1] && !ahb_reset_n;
    end
  end

  // Count the rising edges since hresetn fell
  // The response in reset is defined from the third edge on, once both reset-window registers are known.
  int reset_edges = 0;

  always @(posedge hclk) begin
    if (hresetn_pin !== 1'b0) begin
      reset_edges <= 0;
    end else if (reset_edges < 3) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // Judge the responses after the first reset
  always @(posedge hclk) begin
    if (!hresetn_pin) begin
      judged <= 1'b1;
    end
    if (judged && hresetn_pin === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("unknown response");
    end
  end

  // Bus protocol rules
  assert property (@(posedge hclk) reset_edges >= 2 && !hresetn_pin |-> ahb_hreadyout && !ahb_hresp)
    else fail("response other than a ready OKAY while hresetn is low");

  assert property (@(posedge hclk) judged && hresetn_pin && !data_phase |-> ahb_hreadyout)
    else fail("HREADYOUT low with no transfer in its data phase");

  assert property (@(posedge hclk) judged && hresetn_pin && ahb_hresp && !ahb_hreadyout
                   |=> !hresetn_pin || (ahb_hresp && ahb_hreadyout))
    else fail("ERROR response not completed in its second cycle");

  assert property (@(posedge hclk) judged && hresetn_pin && ahb_hresp && ahb_hreadyout
                   |-> $past(hresetn_pin && ahb_hresp && !ahb_hreadyout))
    else fail("ERROR response without its first cycle");

  assert property (@(posedge hclk) judged && hresetn_pin && ahb_hresp |-> data_phase)
    else fail("ERROR outside the data phase of a NONSEQ or SEQ transfer");

  // A transfer taken while the bridge is in reset is refused and reaches no command
  assert property (@(posedge hclk) hresetn_pin && window_phase && ahb_hreadyout |-> ahb_hresp)
    else fail("transfer taken while the bridge was in reset did not get ERROR");

  assert property (@(posedge hclk) window_phase |-> !cmd_wr_valid)
    else fail("transfer taken while the bridge was in reset issued a command");

  // One transfer with its address phase alone on the bus, from the next edge or at once
  task automatic transfer_from(input bit at_once, input logic [1:0] trans, input bit write,
                               input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                               output bit error, output logic [31:0] rdata, output int waits);
    bit first_error;
    bit early_error;
    if (!at_once) begin
      @(posedge hclk);
      #1;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    first_error = 1'b0;
    early_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hready === 1'b1) begin
        break;
      end
      early_error = early_error || first_error;
      first_error = ahb_hresp === 1'b1;
      waits++;
      if (waits > 200) begin
        fail("transfer never ended");
        break;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error && !first_error) begin
      fail($sformatf("ERROR at %03h without its first cycle", addr));
    end
    if (!error && first_error) begin
      fail($sformatf("OKAY at %03h after an ERROR cycle", addr));
    end
    if (early_error) begin
      fail($sformatf("ERROR at %03h lasted more than two cycles", addr));
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output bit error, output logic [31:0] rdata,
                          output int waits);
    transfer_from(1'b0, 2'b10, write, addr, size, wdata, error, rdata, waits);
  endtask

  task automatic expect_okay(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input logic [31:0] expected, input int max_waits);
    bit error;
    logic [31:0] rdata;
    int waits;
    transfer(write, addr, 3'b010, wdata, error, rdata, waits);
    checks++;
    if (error) begin
      fail($sformatf("%s %03h: ERROR, expected OKAY", write ? "write" : "read", addr));
    end else if (!write && rdata !== expected) begin
      fail($sformatf("read %03h: %08h, expected %08h", addr, rdata, expected));
    end
    if (waits > max_waits) begin
      fail($sformatf("%s %03h: %0d wait cycles, at most %0d expected", write ? "write" : "read", addr, waits, max_waits));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    bit error;
    logic [31:0] rdata;
    int waits;
    transfer(write, addr, size, 32'hDEAD_BEEF, error, rdata, waits);
    checks++;
    if (!error) begin
      fail($sformatf("%s %03h size %0d: OKAY, expected ERROR", write ? "write" : "read", addr, size));
    end else if (waits != 1) begin
      fail($sformatf("%s %03h: ERROR after %0d wait cycles, expected 1", write ? "write" : "read", addr, waits));
    end
  endtask

  // Pipelined writes: each address phase overlaps the previous data phase
  task automatic write_burst(input logic [11:0] first_addr, input int count, input logic [31:0] seed);
    int sent;
    int waits;
    sent = 0;
    waits = 0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_haddr = first_addr;
    while (sent <= count) begin
      @(posedge hclk);
      if (ahb_hready === 1'b1) begin
        if (sent > 0 && ahb_hresp !== 1'b0) begin
          fail("burst write got ERROR");
        end
        #1;
        ahb_hwdata = seed + sent;
        sent++;
        if (sent < count) begin
          ahb_haddr = first_addr + 12'(4 * sent);
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
      end else begin
        waits++;
      end
    end
    $display("burst of %0d writes took %0d wait cycles", count, waits);
  endtask

  // Count the edges from the release of hresetn to that of the bridge
  int release_edges = -1;

  always @(posedge hclk) begin
    if (!hresetn_pin) begin
      release_edges <= 0;
    end else if (release_edges >= 0 && ahb_reset_n !== 1'b1) begin
      release_edges <= release_edges + 1;
    end else if (release_edges >= 0) begin
      if (release_edges < 2 || release_edges > 3) begin
        fail($sformatf("bridge left its reset %0d edges after hresetn rose, expected 2 or 3", release_edges));
      end
      release_edges <= -1;
    end
  end

  // Pulse hresetn, then take one address phase at the given rising edge after the release
  // The release falls on a falling edge, so the bridge leaves its reset at the second edge and sees the
  // core out of reset two edges later. Edge 1 is driven in the half cycle after the release.
  task automatic reset_then_access(input int address_edge, input logic [1:0] trans, input bit write,
                                   input logic [11:0] addr, input logic [31:0] wdata,
                                   input bit refused, input logic [31:0] expected);
    bit error;
    logic [31:0] rdata;
    int waits;
    @(negedge hclk);
    hresetn_pin = 1'b0;
    repeat (5) @(negedge hclk);
    hresetn_pin = 1'b1;
    if (address_edge == 1) begin
      #1;
      transfer_from(1'b1, trans, write, addr, 3'b010, wdata, error, rdata, waits);
    end else begin
      repeat (address_edge - 2) @(posedge hclk);
      transfer_from(1'b0, trans, write, addr, 3'b010, wdata, error, rdata, waits);
    end
    checks++;
    if (refused && !error) begin
      fail($sformatf("%s %03h at edge %0d after the bridge reset: OKAY, expected ERROR", write ? "write" : "read",
                     addr, address_edge));
    end else if (refused && waits != 1) begin
      fail($sformatf("%s %03h at edge %0d: ERROR after %0d wait cycles, expected 1", write ? "write" : "read",
                     addr, address_edge, waits));
    end else if (!refused && error) begin
      fail($sformatf("%s %03h at edge %0d after the bridge reset: ERROR, expected OKAY", write ? "write" : "read",
                     addr, address_edge));
    end else if (!refused && !write && rdata !== expected) begin
      fail($sformatf("read %03h at edge %0d after the bridge reset: %08h, expected %08h", addr, address_edge, rdata,
                     expected));
    end else if (!refused && (write || addr == 12'h000) && waits != 0) begin
      fail($sformatf("%s %03h at edge %0d after the bridge reset: %0d wait cycles, expected none",
                     write ? "write" : "read", addr, address_edge, waits));
    end
  endtask

  logic [31:0] rdata;
  bit error;
  int waits;

  initial begin
    $display("ahb_regs_tb: start");
    #100;
    core_pin_n = 1'b1;
    #190;

    // Refuse a read in the first cycle after power-on, then serve it
    $display("first access after power-on");
    @(negedge hclk);
    hresetn_pin = 1'b1;
    transfer(1'b0, 12'h000, 3'b010, '0, error, rdata, waits);
    checks++;
    if (!error || waits != 1) begin
      fail($sformatf("ID read in the first cycle after power-on: error %0d after %0d wait cycles, expected ERROR after 1",
                     error, waits));
    end

    // ID and plain accesses
    $display("identification and register accesses");
    expect_okay(1'b0, 12'h000, '0, ID_VALUE, 0);
    expect_okay(1'b1, 12'h000, 32'h1234_5678, '0, 0);
    expect_okay(1'b0, 12'h000, '0, ID_VALUE, 0);
    expect_okay(1'b1, 12'h004, 32'h0000_0001, '0, 0);
    expect_okay(1'b0, 12'h004, '0, 32'h0000_0001, 40);
    for (int u = 0; u < USERS; u += 5) begin
      expect_okay(1'b1, 12'h400 + 12'(32 * u), 32'h00AB_0000 + u, '0, 0);
      expect_okay(1'b1, 12'h41C + 12'(32 * u), 32'h8000_0100 + u, '0, 0);
      expect_okay(1'b0, 12'h400 + 12'(32 * u), '0, 32'h00AB_0000 + u, 40);
      expect_okay(1'b0, 12'h41C + 12'(32 * u), '0, 32'h8000_0100 + u, 40);
    end

    // IDLE and unselected cycles give OKAY without a command
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h004;
    ahb_hwrite = 1'b1;
    repeat (3) begin
      @(posedge hclk);
      checks++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || cmd_wr_valid !== 1'b0) begin
        fail("IDLE transfer was not ignored");
      end
    end
    #1;
    ahb_hsel = 1'b0;

    // Decode errors
    $display("decode errors");
    expect_error(1'b0, 12'h004, 3'b000);
    expect_error(1'b1, 12'h004, 3'b001);
    expect_error(1'b0, 12'h000, 3'b011);
    expect_error(1'b0, 12'h006, 3'b010);
    expect_error(1'b1, 12'h401, 3'b010);
    expect_error(1'b0, 12'h020, 3'b010);
    expect_error(1'b1, 12'h3FC, 3'b010);
    expect_error(1'b0, 12'h40C, 3'b010);
    expect_error(1'b1, 12'h400 + 12'(32 * USERS), 3'b010);
    expect_error(1'b0, 12'h7E0, 3'b010);
    expect_error(1'b0, 12'h800, 3'b010);
    expect_okay(1'b0, 12'h41C, '0, 32'h8000_0100, 40);

    // Back-to-back writes, then a stalled core side that fills the command FIFO
    $display("pipelined and stalled writes");
    write_burst(12'h410, 4, 32'h5000_0000);
    for (int i = 0; i < 4; i++) begin
      expect_okay(1'b0, 12'h410 + 12'(4 * i), '0, 32'h5000_0000 + i, 40);
    end
    core_stall = 1;
    write_burst(12'h430, 6, 32'h6000_0000);
    fork
      transfer(1'b1, 12'h448, 3'b010, 32'h6000_0006, error, rdata, waits);
      begin
        repeat (20) @(posedge hclk);
        core_stall = 0;
      end
    join
    $display("write behind a full command queue waited %0d cycles", waits);
    checks++;
    if (waits < 15 || error) begin
      fail("write into a full command queue was not held with wait states");
    end
    for (int i = 0; i < 7; i++) begin
      expect_okay(1'b0, 12'h430 + 12'(4 * i), '0, 32'h6000_0000 + i, 40);
    end

    // Core domain reset: core registers give ERROR, ID stays readable
    $display("core reset");
    core_pin_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_error(1'b0, 12'h004, 3'b010);
    expect_error(1'b1, 12'h400, 3'b010);
    expect_okay(1'b0, 12'h000, '0, ID_VALUE, 0);
    #1;
    core_pin_n = 1'b1;
    while (cmd_core_reset !== 1'b0 || ret_core_reset !== 1'b0) @(posedge hclk);
    expect_okay(1'b0, 12'h004, '0, 32'h0000_0000, 40);

    // Core reset while a read waits for its answer
    $display("core reset under a pending read");
    core_stall = 1;
    fork
      transfer(1'b0, 12'h004, 3'b010, '0, error, rdata, waits);
      begin
        repeat (6) @(posedge hclk);
        core_pin_n = 1'b0;
        #300;
        core_pin_n = 1'b1;
      end
    join
    checks++;
    if (!error) begin
      fail("read cut by a core reset ended OKAY");
    end
    core_stall = 0;
    while (cmd_core_reset !== 1'b0 || ret_core_reset !== 1'b0) @(posedge hclk);
    expect_okay(1'b1, 12'h004, 32'h0000_0001, '0, 0);
    expect_okay(1'b0, 12'h004, '0, 32'h0000_0001, 40);

    // Bridge reset while a read waits; the stale answer must not reach the next read
    $display("bridge reset under a pending read");
    expect_okay(1'b1, 12'h418, 32'h7777_0001, '0, 0);
    expect_okay(1'b1, 12'h41C, 32'h7777_0002, '0, 0);
    expect_okay(1'b0, 12'h41C, '0, 32'h7777_0002, 40);
    answer_delay = 12;
    fork
      transfer(1'b0, 12'h418, 3'b010, '0, error, rdata, waits);
      begin
        do @(posedge core_clk); while (!(cmd_rd_valid && cmd_rd_ready && !cmd_rd_data[42]));
        #5;
        hresetn_pin = 1'b0;
        #300;
        @(negedge hclk);
        hresetn_pin = 1'b1;
      end
    join

    // Retry a read refused in the first cycle after the release
    transfer(1'b0, 12'h41C, 3'b010, '0, error, rdata, waits);
    checks++;
    if (!error || waits != 1) begin
      fail($sformatf("read in the first cycle after the bridge reset: error %0d after %0d wait cycles, expected ERROR after 1",
                     error, waits));
    end
    expect_okay(1'b0, 12'h41C, '0, 32'h7777_0002, 40);
    expect_okay(1'b0, 12'h418, '0, 32'h7777_0001, 40);
    answer_delay = 0;

    // Refuse every transfer up to the bridge's release, then core registers until it sees the core running
    $display("bridge reset window");
    expect_okay(1'b1, 12'h408, 32'h0000_1111, '0, 0);
    expect_okay(1'b0, 12'h408, '0, 32'h0000_1111, 40);
    reset_then_access(1, 2'b10, 1'b0, 12'h000, '0, 1'b1, '0);
    reset_then_access(2, 2'b10, 1'b1, 12'h408, 32'h0000_2222, 1'b1, '0);
    reset_then_access(2, 2'b11, 1'b1, 12'h408, 32'h0000_2222, 1'b1, '0);
    reset_then_access(2, 2'b11, 1'b0, 12'h000, '0, 1'b1, '0);
    reset_then_access(3, 2'b10, 1'b0, 12'h000, '0, 1'b0, ID_VALUE);
    reset_then_access(3, 2'b10, 1'b0, 12'h408, '0, 1'b1, '0);
    reset_then_access(4, 2'b11, 1'b1, 12'h408, 32'h0000_2222, 1'b1, '0);
    reset_then_access(4, 2'b10, 1'b0, 12'h000, '0, 1'b0, ID_VALUE);
    reset_then_access(5, 2'b10, 1'b0, 12'h408, '0, 1'b0, 32'h0000_1111);
    reset_then_access(5, 2'b10, 1'b1, 12'h408, 32'h0000_3333, 1'b0, '0);
    expect_okay(1'b0, 12'h408, '0, 32'h0000_3333, 40);

    // Random traffic with both resets far away
    $display("random traffic");
    for (int i = 0; i < 200; i++) begin
      logic [11:0] addr;
      logic [31:0] value;
      addr = 12'h400 + 12'(32 * $urandom_range(USERS - 1)) + 12'(4 * $urandom_range(2));
      value = $urandom;
      core_stall = $urandom_range(1);
      answer_delay = $urandom_range(3);
      fork
        begin
          repeat ($urandom_range(8)) @(posedge core_clk);
          core_stall = 0;
        end
      join_none
      expect_okay(1'b1, addr, value, '0, 40);
      expect_okay(1'b0, addr, '0, value, 60);
    end

    $display("%0d checks, %0d writes executed by the core model", checks, executed_writes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
