`timescale 1ns/1ps

module tb_spi_regs #(
  parameter int VARIANT = 0
);
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam int GROUPS = VARIANT == 0 ? 1 : 3;
  localparam logic [31:0] DELAY_RESET = 32'd202_500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  wire                   spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic                  irq;
  logic [NUM_EVENTS-1:0] events = '0;
  logic [NUM_EVENTS-1:0] events_in;
  logic [31:0]           status = '0;
  logic [47:0]           ts_counter = '0;
  logic [47:0]           time_base = '0;
  logic                  ts_busy = 1'b0;
  logic [11:0]           soft_reset;
  logic [5:0]            slice_enable;
  logic [1:0]            slice_group [6];
  logic [21:0]           group_delay [3];
  logic [31:0]           dest_ip [3];
  logic [15:0]           dest_port [3];
  logic [15:0]           src_port [3];
  logic [47:0]           dest_mac [3];
  logic [2:0]            group_enable, rtp_enable;
  logic [47:0]           own_mac;
  logic [31:0]           own_ip;
  logic                  ts_command_valid;
  logic [3:0]            ts_command;
  logic                  ev_refused;

  spi_regs dut (
    .variant(VARIANT != 0),
    .clk(clk), .rst_n(rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq(irq),
    .events(events_in), .status(status), .ts_counter(ts_counter), .time_base(time_base), .ts_busy(ts_busy),
    .soft_reset(soft_reset), .slice_enable(slice_enable), .slice_group(slice_group), .group_delay(group_delay),
    .dest_ip(dest_ip), .dest_port(dest_port), .src_port(src_port), .dest_mac(dest_mac),
    .group_enable(group_enable), .rtp_enable(rtp_enable), .own_mac(own_mac), .own_ip(own_ip),
    .ts_command_valid(ts_command_valid), .ts_command(ts_command), .ev_refused(ev_refused),
    .mdio_start(), .mdio_read(), .mdio_phy_address(), .mdio_register_address(), .mdio_write_data(),
    .mdio_busy(1'b0), .mdio_read_data(16'h0), .mdio_no_response(1'b0), .phy_reset()
  );

  // refusals are counted the way the top level connects them
  always_comb begin
    events_in = events;
    events_in[global_event(EV_REG_REFUSED)] = ev_refused;
  end

  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // monitors
  int          refused = 0;
  int          commands = 0;
  logic [3:0]  last_command;
  int          soft_pulse_cycles = 0;
  int          deselected_cycles = 0;

  // CS_N reaches the port through two flip-flops and MISO is a flip-flop too
  localparam int SYNC_CYCLES = 3;
  bit          flip_expected;

  always @(posedge clk) begin
    refused += ev_refused;
    if (ts_command_valid) begin
      commands++;
      last_command = ts_command;
    end
    soft_pulse_cycles += soft_reset[0];
    deselected_cycles = spi_cs_n ? deselected_cycles + 1 : 0;
    if (deselected_cycles > SYNC_CYCLES && spi_miso) fail("MISO high while CS_N is high");
  end

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host.read(address, value);
    if (flip_expected && address == 16'h0A8) expected[0] = ~expected[0];
    check(value == expected, $sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_refused(input logic [15:0] address, input logic [31:0] value, input logic [31:0] kept,
                                input string what);
    int refused_before = refused;
    host.write(address, value);
    repeat (4) @(posedge clk);
    check(refused == refused_before + 1, $sformatf("%s: write of %0d not refused", what, value));
    expect_read(address, kept, {what, ", value kept"});
  endtask

  task automatic expect_taken(input logic [15:0] address, input logic [31:0] value, input string what);
    int refused_before = refused;
    host.write(address, value);
    repeat (4) @(posedge clk);
    check(refused == refused_before, $sformatf("%s: write of %0d refused", what, value));
    expect_read(address, value, what);
  endtask

  task automatic expect_dest_ip(input int group, input logic [31:0] written, input string what);
    logic [31:0] expected;
    expected = group < GROUPS ? written : 32'h0;
    expect_read(16'h044 + 16'(32 * group), expected, what);
    check(dest_ip[group] == expected, $sformatf("%s: dest_ip[%0d] is %h, expected %h", what, group, dest_ip[group],
                                                expected));
  endtask

  task automatic pulse_event(input int index, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
      events[index] = 1'b1;
      @(posedge clk);
      #0.1;
      events[index] = 1'b0;
    end
  endtask

  task automatic check_reset_values(input string what);
    expect_read(16'h000, VARIANT == 0 ? 32'hC2A0_0001 : 32'hC2B0_0001, what);
    expect_read(16'h004, 32'h0001_0000, what);
    expect_read(16'h008, 32'h0, what);
    expect_read(16'h018, 32'h0000_003F, what);
    for (int group = 0; group < 3; group++) begin
      logic [15:0] base;
      bit          present;
      base = 16'h040 + 16'(32 * group);
      present = group < GROUPS;
      expect_read(base + 0, present ? DELAY_RESET : 32'h0, what);
      expect_read(base + 4, present ? 32'hEF00_0001 + group : 32'h0, what);
      expect_read(base + 8, present ? {16'(5000 + group), 16'(5000 + group)} : 32'h0, what);
      expect_read(base + 12, present ? (group == 0 ? 32'h3 : 32'h2) : 32'h0, what);
      expect_read(base + 16, present ? 32'h0000_0100 : 32'h0, what);
      expect_read(base + 20, present ? 32'h5E00_0001 + group : 32'h0, what);
      check(dest_ip[group] == (present ? 32'hEF00_0001 + group : 32'h0),
            $sformatf("%s: dest_ip[%0d] output %h", what, group, dest_ip[group]));
    end
    expect_read(16'h0A0, 32'h0000_0200, what);
    expect_read(16'h0A4, 32'h0000_0001, what);
    expect_read(16'h0A8, 32'hC0A8_0164, what);
    check(group_delay[0] == DELAY_RESET[21:0] && slice_enable == 6'h3F && own_ip == 32'hC0A8_0164
          && own_mac == 48'h0200_0000_0001 && dest_port[0] == 16'd5000 && rtp_enable[0] && group_enable[0],
          {what, ": outputs differ from the reset values"});
  endtask

  int time_limit_us;

  initial begin
    bench_name = VARIANT == 0 ? "spi_regs" : "spi_regs_b";
    flip_expected = $test$plusargs("flip_expected");
    #(100.0);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    check_reset_values("after reset");

    // release delay limits of finding R1
    expect_refused(16'h040, 32'd236_251, DELAY_RESET, "D one unit over 140 ms");
    expect_refused(16'h040, 32'd237_938, DELAY_RESET, "D of 141 ms");
    expect_refused(16'h040, 32'd177_187, DELAY_RESET, "D one unit under 105 ms");
    expect_refused(16'h040, 32'h8003_9000, DELAY_RESET, "D with upper bits set");
    expect_taken(16'h040, 32'd177_188, "D of 105 ms");
    expect_taken(16'h040, 32'd236_250, "D of 140 ms");
    check(group_delay[0] == 22'd236_250, "group_delay output not updated");

    // refusals raise IRQ_STATUS bit 0 and the interrupt when enabled
    expect_read(16'h010, 32'h1, "IRQ_STATUS after refusals");
    check(!irq, "irq high with IRQ_ENABLE clear");
    host.write(16'h014, 32'h1);
    repeat (4) @(posedge clk);
    check(irq, "irq low with a refusal pending and enabled");
    host.write(16'h010, 32'h1);
    repeat (4) @(posedge clk);
    check(!irq, "irq still high after the clear");
    expect_read(16'h010, 32'h0, "IRQ_STATUS after the clear");

    // timestamp commands
    host.write(16'h030, 32'd9);
    repeat (4) @(posedge clk);
    check(commands == 1 && last_command == 4'd9, "TS_START not passed on");
    expect_read(16'h030, 32'h0, "TS_COMMAND reads 0");
    expect_refused(16'h030, 32'd5, 32'h0, "TS_COMMAND of 5");
    ts_busy = 1'b1;
    repeat (4) @(posedge clk);
    expect_refused(16'h030, 32'd8, 32'h0, "TS_COMMAND while busy");
    ts_busy = 1'b0;
    check(commands == 1, $sformatf("%0d commands passed on for one accepted", commands));

    // configuration registers, one burst frame for a group
    begin
      logic [31:0] values [$];
      logic [31:0] seen [$];
      values = '{32'd200_000, 32'hE000_0102, 32'h1388_1389, 32'h0000_0001, 32'h0000_1234, 32'h5678_9ABC};
      host.write_burst(16'h040, values);
      host.read_burst(16'h040, 6, seen);
      foreach (values[index])
        check(seen[index] == values[index], $sformatf("burst word %0d reads %h, wrote %h", index, seen[index], values[index]));
      repeat (4) @(posedge clk);
      check(group_delay[0] == 22'd200_000 && dest_ip[0] == 32'hE000_0102 && dest_port[0] == 16'h1388
            && src_port[0] == 16'h1389 && group_enable[0] && !rtp_enable[0] && dest_mac[0] == 48'h1234_5678_9ABC,
            "group 0 outputs differ from the burst written");
    end

    // destination address of each group
    // Group 1 takes a word and then its complement, so every bit of its
    // register and output is seen at 0 and at 1.
    host.write(16'h044, 32'hEF00_0A01);
    host.write(16'h084, 32'hEF00_0A03);
    host.write(16'h064, 32'hEF5A_A5C3);
    repeat (4) @(posedge clk);
    expect_dest_ip(1, 32'hEF5A_A5C3, "group 1 destination written");
    expect_dest_ip(0, 32'hEF00_0A01, "group 0 destination beside group 1");
    expect_dest_ip(2, 32'hEF00_0A03, "group 2 destination beside group 1");

    host.write(16'h064, 32'h10A5_5A3C);
    repeat (4) @(posedge clk);
    expect_dest_ip(1, 32'h10A5_5A3C, "group 1 destination complemented");
    expect_dest_ip(0, 32'hEF00_0A01, "group 0 destination after group 1 changed");
    expect_dest_ip(2, 32'hEF00_0A03, "group 2 destination after group 1 changed");

    host.write(16'h044, 32'hEF00_0B01);
    host.write(16'h084, 32'hEF00_0B03);
    repeat (4) @(posedge clk);
    expect_dest_ip(1, 32'h10A5_5A3C, "group 1 destination after groups 0 and 2 changed");
    expect_dest_ip(0, 32'hEF00_0B01, "group 0 destination rewritten");
    expect_dest_ip(2, 32'hEF00_0B03, "group 2 destination rewritten");

    expect_taken(16'h0A8, 32'h0A00_0001, "OWN_IP");
    check(own_ip == 32'h0A00_0001, "own_ip output not updated");

    // slice groups exist in variant B only
    host.write(16'h018, 32'h0000_1A2F);
    repeat (4) @(posedge clk);
    if (VARIANT == 0) begin
      expect_read(16'h018, 32'h0000_002F, "SLICE_CONFIG in variant A");
    end else begin
      expect_read(16'h018, 32'h0000_1A2F, "SLICE_CONFIG in variant B");
      expect_refused(16'h018, 32'h0000_00FF | (32'h3 << 6), 32'h0000_1A2F, "SLICE_CONFIG with group 3");
    end
    check(slice_enable == 6'h2F, "slice_enable output not updated");

    // status and the captured high words
    status = 32'h0002_A5A5;
    ts_counter = 48'h1234_5678_9ABC;
    time_base = 48'h0F0E_0D0C_0B00;
    repeat (4) @(posedge clk);
    expect_read(16'h00C, 32'h0002_A5A5, "STATUS");
    expect_read(16'h020, 32'h5678_9ABC, "TS_COUNTER_LO");
    ts_counter = 48'h0;
    expect_read(16'h024, 32'h0000_1234, "TS_COUNTER_HI captured with LO");
    expect_read(16'h028, 32'h0D0C_0B00, "TIME_BASE_LO");
    expect_read(16'h02C, 32'h0000_0F0E, "TIME_BASE_HI");

    // counters, including an input that pulses in every cycle
    pulse_event(slice_event(3, EV_BLOCK_OK), 25);
    pulse_event(group_event(0, EV_GROUP_GAP), 3);
    @(posedge clk);
    #0.1;
    events[global_event(EV_MAC_FRAME_TX)] = 1'b1;
    repeat (1000) @(posedge clk);
    #0.1;
    events[global_event(EV_MAC_FRAME_TX)] = 1'b0;
    repeat (10) @(posedge clk);
    expect_read(16'h400 + 16'(4 * slice_event(3, EV_BLOCK_OK)), 32'd25, "slice 3 block ok counter");
    expect_read(16'h400 + 16'(4 * group_event(0, EV_GROUP_GAP)), 32'd3, "group 0 gap counter");
    expect_read(16'h400 + 16'(4 * global_event(EV_MAC_FRAME_TX)), 32'd1000, "counter of an event in every cycle");
    expect_read(16'h400 + 16'(4 * global_event(EV_REG_REFUSED)), 32'(refused), "refused write counter");
    host.write(16'h400 + 16'(4 * slice_event(3, EV_BLOCK_OK)), 32'h0);
    repeat (10) @(posedge clk);
    expect_read(16'h400 + 16'(4 * slice_event(3, EV_BLOCK_OK)), 32'd0, "counter after a clear");
    expect_read(16'h640, 32'h0, "address past the counters");

    // a frame with an unknown first byte has no effect
    begin
      logic [63:0] ignored;
      host.select();
      host.shift(56, {8'h00, 8'h42, 16'h0A8, 32'hFFFF_FFFF}, ignored);
      host.deselect();
    end
    expect_read(16'h0A8, 32'h0A00_0001, "OWN_IP after a frame with byte 0 of 0x42");

    // soft reset: bit 0 pulses 16 cycles and returns every register to its reset value
    host.write(16'h008, 32'h0000_0006);
    repeat (4) @(posedge clk);
    check(soft_reset == 12'h006, $sformatf("soft_reset levels %h after writing 6", soft_reset));
    expect_read(16'h008, 32'h6, "SOFT_RESET levels");
    soft_pulse_cycles = 0;
    host.write(16'h008, 32'h0000_0001);
    repeat (40) @(posedge clk);
    check(soft_pulse_cycles == 16, $sformatf("soft_reset[0] high for %0d cycles", soft_pulse_cycles));

    // core reset, then a frame that starts in the first cycle after it ends
    #1.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    host.write(16'h0A8, 32'h0B00_0002);
    repeat (200) @(posedge clk);
    expect_read(16'h0A8, 32'h0B00_0002, "a write that started in the first cycle after reset");
    host.write(16'h0A8, 32'hC0A8_0164);
    repeat (200) @(posedge clk);
    check_reset_values("after a core reset");

    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 5000;
    #(time_limit_us * 1000.0);
    time_out("spi_regs");
  end

endmodule
