`timescale 1ns/1ps

module tb_mdio_master;
  import tb_report_pkg::*;

  localparam int HALF_PERIOD = 25;
  localparam logic [4:0] NEAR_PHY = 5'd1;
  localparam logic [4:0] FAR_PHY  = 5'd7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  logic        start = 1'b0;
  logic        read = 1'b0;
  logic [4:0]  phy_address = '0;
  logic [4:0]  register_address = '0;
  logic [15:0] write_data = '0;
  logic        busy, no_response;
  logic [15:0] read_data;
  logic        mdc, mdio_drive_low;
  logic        phy_reset_n = 1'b0;
  logic        link_up = 1'b1;
  wire         mdio;

  mdio_master #(.HALF_PERIOD(HALF_PERIOD)) dut (
    .clk, .rst_n, .start, .read, .phy_address, .register_address, .write_data,
    .busy, .read_data, .no_response, .mdc, .mdio_drive_low, .mdio_in(mdio)
  );

  // open drain with the board pull-up
  assign mdio = mdio_drive_low ? 1'b0 : 1'bz;
  pullup (mdio);

  // one PHY at the slowest clause 22 output delay, one at almost none
  mdio_phy_model #(.ADDRESS(NEAR_PHY), .OUTPUT_DELAY(300.0)) near_phy (
    .mdc, .mdio, .reset_n(phy_reset_n), .link_up
  );

  mdio_phy_model #(.ADDRESS(FAR_PHY), .ID_HIGH(16'h7E57), .ID_LOW(16'h0007), .OUTPUT_DELAY(1.0)) far_phy (
    .mdc, .mdio, .reset_n(phy_reset_n), .link_up(1'b1)
  );

  // monitors
  int rising_edges = 0;
  int busy_cycles = 0;
  int idle_cycles = 0;

  always @(posedge mdc) rising_edges++;

  // the pins may finish a high MDC phase after busy falls
  always @(posedge clk) begin
    busy_cycles += busy;
    idle_cycles = busy ? 0 : idle_cycles + 1;
    if (idle_cycles > HALF_PERIOD + 1 && (mdc || mdio_drive_low)) fail("MDC or MDIO active while idle");
  end

  task automatic command(input logic is_read, input logic [4:0] phy, input logic [4:0] register,
                         input logic [15:0] value);
    @(posedge clk);
    #0.1;
    start = 1'b1;
    read = is_read;
    phy_address = phy;
    register_address = register;
    write_data = value;
    @(posedge clk);
    #0.1;
    start = 1'b0;
  endtask

  task automatic finish_frame(input string what);
    int waited = 0;
    while (busy && waited < 200 * HALF_PERIOD) begin
      @(posedge clk);
      waited++;
    end
    check(!busy, {what, ": frame did not end"});
  endtask

  task automatic mdio_write(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] value);
    command(1'b0, phy, register, value);
    finish_frame($sformatf("write of %h to PHY %0d register %0d", value, phy, register));
  endtask

  task automatic expect_read(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] want,
                             input string what, input logic want_no_response = 1'b0);
    command(1'b1, phy, register, 16'h0);
    finish_frame(what);
    check(read_data == want && no_response == want_no_response,
          $sformatf("%s: PHY %0d register %0d reads %h (no response %b), expected %h (%b)", what, phy, register,
                    read_data, no_response, want, want_no_response));
  endtask

  int time_limit_us;

  initial begin
    bench_name = "mdio_master";
    #100.0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    phy_reset_n = 1'b1;
    #2000.0;

    // one frame is 64 MDC cycles, and MDC stays at or under 2.5 MHz
    begin
      int edges_before, cycles_before;
      edges_before = rising_edges;
      cycles_before = busy_cycles;
      expect_read(NEAR_PHY, 5'd2, 16'h0D1E, "PHY identifier 1");
      check(rising_edges - edges_before == 64, $sformatf("%0d MDC cycles in a frame", rising_edges - edges_before));
      check(busy_cycles - cycles_before == 128 * HALF_PERIOD + 63,
            $sformatf("busy for %0d cycles", busy_cycles - cycles_before));
    end
    expect_read(NEAR_PHY, 5'd3, 16'hA5C1, "PHY identifier 2");
    expect_read(FAR_PHY, 5'd2, 16'h7E57, "second PHY identifier 1");

    // writes, a read-only register and an absent PHY
    mdio_write(NEAR_PHY, 5'd4, 16'h0DE1);
    expect_read(NEAR_PHY, 5'd4, 16'h0DE1, "advertisement after a write");
    check(near_phy.registers[4] == 16'h0DE1 && far_phy.registers[4] == 16'h01E1, "write reached the wrong PHY");
    mdio_write(NEAR_PHY, 5'd2, 16'h0000);
    expect_read(NEAR_PHY, 5'd2, 16'h0D1E, "read-only identifier after a write");
    expect_read(5'd5, 5'd2, 16'hFFFF, "absent PHY", 1'b1);
    expect_read(NEAR_PHY, 5'd2, 16'h0D1E, "PHY answering after an absent one");
    mdio_write(FAR_PHY, 5'd9, 16'h0200);
    expect_read(FAR_PHY, 5'd9, 16'h0200, "second PHY register 9");

    // link status in register 1 latches low until read
    link_up = 1'b0;
    #1000.0;
    link_up = 1'b1;
    expect_read(NEAR_PHY, 5'd1, 16'h7949 | 16'h0020, "status after a link drop");
    expect_read(NEAR_PHY, 5'd1, 16'h7949 | 16'h0024, "status read again");

    // a start while busy is ignored and the running frame is not disturbed
    begin
      int edges_before;
      edges_before = rising_edges;
      command(1'b0, NEAR_PHY, 5'd4, 16'h1111);
      repeat (40 * HALF_PERIOD) @(posedge clk);
      command(1'b0, NEAR_PHY, 5'd4, 16'h2222);
      command(1'b1, FAR_PHY, 5'd2, 16'h0);
      finish_frame("write with starts while busy");
      check(rising_edges - edges_before == 64, $sformatf("%0d MDC cycles for one command", rising_edges - edges_before));
      check(near_phy.registers[4] == 16'h1111, $sformatf("register 4 is %h after starts while busy",
                                                          near_phy.registers[4]));
    end

    // a start in the cycle after busy falls
    command(1'b0, NEAR_PHY, 5'd4, 16'h3333);
    @(negedge busy);
    #0.1;
    start = 1'b1;
    read = 1'b1;
    register_address = 5'd4;
    @(posedge clk);
    #0.1;
    start = 1'b0;
    check(busy, "start in the cycle after a frame not taken");
    finish_frame("read right after a write");
    check(read_data == 16'h3333, $sformatf("read right after a write returns %h", read_data));

    // reset in the preamble: the PHY sees only ones, and a frame that starts
    // in the first cycle after the reset is served
    command(1'b0, NEAR_PHY, 5'd4, 16'h4444);
    repeat (10) @(negedge mdc);
    repeat (HALF_PERIOD / 2) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #0.5;
    check(!busy, "busy in reset");
    repeat (2) @(posedge clk);
    #0.1;
    check(!mdc && !mdio_drive_low, "MDC or MDIO active in a reset in the low phase");
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    command(1'b1, NEAR_PHY, 5'd4, 16'h0);
    finish_frame("read in the first cycle after a reset");
    check(read_data == 16'h3333 && near_phy.registers[4] == 16'h3333,
          $sformatf("register 4 reads %h after a write cut in its preamble", read_data));

    // reset in the data field: the PHY completes the cut write with the ones
    // of the next preamble
    begin
      int edges_before;
      edges_before = rising_edges;
      command(1'b0, NEAR_PHY, 5'd4, 16'h0000);
      while (rising_edges - edges_before < 56) @(posedge clk);
    end
    repeat (HALF_PERIOD / 2) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    check(mdc, "MDC high phase not finished after a reset cut it short");
    expect_read(NEAR_PHY, 5'd4, 16'h00FF, "register 4 after a write cut after 8 data bits");

    // PHY in reset answers nothing and returns to its defaults
    phy_reset_n = 1'b0;
    expect_read(NEAR_PHY, 5'd2, 16'hFFFF, "PHY held in reset", 1'b1);
    phy_reset_n = 1'b1;
    #2000.0;
    expect_read(NEAR_PHY, 5'd4, 16'h01E1, "advertisement back at its default after a PHY reset");

    check(near_phy.writes > 0 && near_phy.reads > 0 && far_phy.foreign > 0, "PHY models saw no traffic");
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 2000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
