`timescale 1ns/1ps

// the read training registers through the SPI register port, with the
// controller and the HyperRAM model behind them
module tb_hyperram_regs;
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam logic [15:0] ADDR_STATUS     = 16'h00C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h010;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0B0;
  localparam logic [15:0] ADDR_PERIOD     = 16'h0B4;
  localparam logic [15:0] ADDR_TRAIN      = 16'h0B8;
  localparam logic [15:0] ADDR_TAP        = 16'h0BC;
  localparam logic [15:0] ADDR_COUNTER    = 16'h400;

  localparam int RETRY_CLOCKS = 20000;

  // clocks and resets
  logic clk = 1'b0;
  logic hram_clk = 1'b0;
  logic hram_clk90 = 1'b0;
  logic rst_n = 1'b0;
  logic hram_rst_n = 1'b0;

  always #5.0 hram_clk = ~hram_clk;
  initial begin
    #2.5;
    forever #5.0 hram_clk90 = ~hram_clk90;
  end
  initial begin
    #3.7;
    forever #4.9985 clk = ~clk;
  end

  // register port
  logic                  spi_sck, spi_cs_n, spi_mosi, spi_miso, irq;
  logic [NUM_EVENTS-1:0] events;
  logic [10:0]           soft_reset;
  logic [5:0]            slice_enable;
  logic [1:0]            slice_group [6];
  logic [21:0]           group_delay [3];
  logic [31:0]           dest_ip [3];
  logic [15:0]           dest_port [3], src_port [3];
  logic [47:0]           dest_mac [3];
  logic [2:0]            group_enable, rtp_enable;
  logic [47:0]           own_mac;
  logic [31:0]           own_ip;
  logic                  ts_command_valid;
  logic [3:0]            ts_command;
  logic                  ev_refused;
  logic                  train_enable, train_start;
  logic [19:0]           train_interval;
  logic [11:0]           train_status;
  logic [31:0]           train_taps [9];
  logic                  ev_strobe_error, ev_train_failed, ev_align_moved;
  logic                  ready;

  spi_regs u_regs (
    .clk, .rst_n, .variant(1'b0),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq,
    .events, .status({16'd0, ready, 15'd0}), .ts_counter(48'd0), .time_base(48'd0), .ts_busy(1'b0),
    .soft_reset, .slice_enable, .slice_group, .group_delay, .dest_ip, .dest_port, .src_port, .dest_mac,
    .group_enable, .rtp_enable, .own_mac, .own_ip, .ts_command_valid, .ts_command,
    .hram_train_enable(train_enable), .hram_train_period(train_interval), .hram_train_start(train_start),
    .hram_train_status(train_status), .hram_train_taps(train_taps), .hram_strobe_error(ev_strobe_error),
    .ev_refused
  );

  always_comb begin
    events = '0;
    events[global_event(EV_HRAM_TRAIN_FAIL)] = ev_train_failed;
    events[global_event(EV_HRAM_ALIGN_MOVE)] = ev_align_moved;
    events[global_event(EV_REG_REFUSED)] = ev_refused;
  end

  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // controller and device
  logic        cmd_valid = 1'b0, cmd_write = 1'b0, wdata_valid = 1'b0;
  logic        cmd_ready, wdata_ready, rdata_valid, write_done, restart, ev_crossing_reset;
  logic [22:0] cmd_addr = '0;
  logic [5:0]  cmd_words = '0;
  logic [31:0] wdata = '0, rdata;
  wire         hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire  [7:0]  hr_dq;

  hyperram_ctrl #(.RETRY_CLOCKS(RETRY_CLOCKS)) dut (
    .hram_clk, .hram_clk90, .hram_rst_n, .device_rst_n(hram_rst_n), .clk, .rst_n,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_words, .wdata_valid, .wdata_ready, .wdata,
    .rdata_valid, .rdata, .write_done, .restart, .ready, .buffer_rst_n(),
    .train_enable, .train_interval, .train_start, .train_status, .train_taps,
    .ev_strobe_error, .ev_train_failed, .ev_align_moved,
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n, .hr_rwds, .hr_dq, .ev_crossing_reset
  );

  hyperram_model memory (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hr_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  int refused = 0;
  int pattern_writes = 0;

  always @(posedge clk) refused += ev_refused;

  initial memory.keep_log = 1'b1;

  always @(posedge clk)
    while (memory.log.size() > 0) begin
      if (!memory.log[0].read && !memory.log[0].register_space && memory.log[0].word_address == 32'h3F_FFC0)
        pattern_writes++;
      void'(memory.log.pop_front());
    end

  // one record written and read back through the controller's ports
  task automatic record_round_trip(input int slot, output int wrong);
    logic [31:0] words [48];
    wrong = 0;
    foreach (words[index]) words[index] = $urandom;
    @(posedge clk);
    #0.1;
    cmd_valid = 1'b1;
    cmd_write = 1'b1;
    cmd_addr = 23'(slot * 192);
    cmd_words = 6'd48;
    do @(posedge clk); while (!cmd_ready);
    #0.1;
    cmd_valid = 1'b0;
    foreach (words[index]) begin
      wdata_valid = 1'b1;
      wdata = words[index];
      do @(posedge clk); while (!wdata_ready);
      #0.1;
    end
    wdata_valid = 1'b0;
    while (!write_done) @(posedge clk);
    #0.1;
    cmd_valid = 1'b1;
    cmd_write = 1'b0;
    do @(posedge clk); while (!cmd_ready);
    #0.1;
    cmd_valid = 1'b0;
    for (int index = 0; index < 48; index++) begin
      do @(posedge clk); while (!rdata_valid);
      wrong += rdata != words[index];
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk);
    #1.3;
    host.read(address, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    @(posedge clk);
    #1.3;
    host.write(address, value);
    repeat (8) @(posedge clk);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if ($test$plusargs("flip_expected") && address == ADDR_PERIOD) want ^= 32'h1;
    check((value & mask) == want, $sformatf("%s: register %03h reads %08h, %08h expected under mask %08h", what,
                                            address, value, want, mask));
  endtask

  task automatic wait_ready_bit(input realtime limit, input string what);
    logic [31:0] value;
    realtime     deadline;
    deadline = $realtime + limit;
    do read_register(ADDR_STATUS, value); while (!value[15] && $realtime < deadline);
    check(value[15], $sformatf("%s: STATUS bit 15 still 0", what));
  endtask

  // taps as one snapshot with the status, laid out as HRAM_TAP gives them
  task automatic check_taps(input string what);
    logic [31:0] values [$];
    @(posedge clk);
    #1.3;
    host.read_burst(ADDR_TAP, 9, values);
    foreach (values[index]) begin
      check(values[index] == train_taps[index],
            $sformatf("%s: HRAM_TAP[%0d] reads %08h, the controller holds %08h", what, index, values[index],
                      train_taps[index]));
      check(values[index][6:0] == (values[index][14:8] + values[index][22:16]) / 2
            && values[index][14:8] <= values[index][22:16],
            $sformatf("%s: HRAM_TAP[%0d] %08h, tap not the middle of its window", what, index, values[index]));
    end
  endtask

  int time_limit_us;

  initial begin
    logic [31:0] value;
    int          wrong, writes_before, refused_before;
    bench_name = "hyperram_regs";
    #100.0;
    @(posedge hram_clk);
    #0.2;
    hram_rst_n = 1'b1;
    @(posedge clk);
    #0.05;
    rst_n = 1'b1;

    // reset values, and the snapshot reads 0 until the first training ends
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "HRAM_TRAIN_CONTROL after reset");
    expect_register(ADDR_PERIOD, 32'hFFFF_FFFF, 32'd100_000, "HRAM_TRAIN_PERIOD after reset");
    expect_register(ADDR_TRAIN, 32'hFFFF_FFFF, 32'h0, "HRAM_TRAIN_STATUS before the first training");
    wait_ready_bit(400_000.0, "power-up");
    repeat (40) @(posedge clk);
    expect_register(ADDR_TRAIN, 32'hFFFF_FFFF, 32'h1, "HRAM_TRAIN_STATUS after training");
    check_taps("power-up");

    // period limits: 20 and 1,000,000 are allowed, values outside are refused
    refused_before = refused;
    write_register(ADDR_PERIOD, 32'd19);
    expect_register(ADDR_PERIOD, 32'hFFFF_FFFF, 32'd100_000, "period after a write of 19");
    write_register(ADDR_PERIOD, 32'd20);
    expect_register(ADDR_PERIOD, 32'hFFFF_FFFF, 32'd20, "period after a write of 20");
    write_register(ADDR_PERIOD, 32'd1_000_000);
    expect_register(ADDR_PERIOD, 32'hFFFF_FFFF, 32'd1_000_000, "period after a write of 1,000,000");
    write_register(ADDR_PERIOD, 32'd1_000_001);
    write_register(ADDR_PERIOD, 32'h0010_0014);
    expect_register(ADDR_PERIOD, 32'hFFFF_FFFF, 32'd1_000_000, "period after writes above the limit");
    check(refused == refused_before + 3, $sformatf("%0d writes refused, 3 expected", refused - refused_before));
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS bit 0 after a refused write");
    check(train_interval == 20'd1_000_000, $sformatf("controller interval %0d", train_interval));
    write_register(ADDR_PERIOD, 32'd100_000);

    // tracking enable, and a training started by the host holds STATUS bit 15 low
    write_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "HRAM_TRAIN_CONTROL with tracking off");
    check(!train_enable, "train_enable still 1");
    writes_before = pattern_writes;
    write_register(ADDR_CONTROL, 32'h3);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "HRAM_TRAIN_CONTROL after a start, bit 1 reads 0");
    expect_register(ADDR_STATUS, 32'h8000, 32'h0, "STATUS bit 15 during a training started by the host");
    wait_ready_bit(200_000.0, "training started by the host");
    check(pattern_writes == writes_before + 1, $sformatf("%0d pattern writes for one started training",
                                                          pattern_writes - writes_before));

    // a strobe error sets bit 3 until 1 is written to it, and writes to the other
    // bits are ignored. Tracking follows drift a tap per round, not a jump, so
    // the host then trains again.
    memory.set_delay(memory.data_delay() + 5.0);
    record_round_trip(7, wrong);
    check(wrong > 0, "no word wrong after a jump of a whole bit");
    repeat (40) @(posedge clk);
    expect_register(ADDR_TRAIN, 32'h8, 32'h8, "HRAM_TRAIN_STATUS bit 3 after a strobe error");
    write_register(ADDR_TRAIN, 32'hFFFF_FFF7);
    expect_register(ADDR_TRAIN, 32'h8, 32'h8, "HRAM_TRAIN_STATUS bit 3 after a write of 0 to it");
    write_register(ADDR_CONTROL, 32'h3);
    wait_ready_bit(200_000.0, "training after the jump");
    repeat (40) @(posedge clk);
    write_register(ADDR_TRAIN, 32'h8);
    expect_register(ADDR_TRAIN, 32'hFFFF_FFFF, 32'h1, "HRAM_TRAIN_STATUS after clearing bit 3");
    record_round_trip(8, wrong);
    check(wrong == 0, $sformatf("%0d words wrong after the capture was trained again", wrong));
    check_taps("after the jump");

    // no window: status bits 2 and 8 + 3, IRQ_STATUS bit 4, global event 12
    write_register(ADDR_IRQ_STATUS, 32'h1F);
    write_register(ADDR_COUNTER + 16'(4 * global_event(EV_HRAM_TRAIN_FAIL)), 32'h0);
    memory.stuck_low = 8'h08;
    write_register(ADDR_CONTROL, 32'h3);
    while (!ev_train_failed) @(posedge clk);
    repeat (40) @(posedge clk);
    expect_register(ADDR_TRAIN, 32'hFFFF_FFFF, 32'h0000_0804, "HRAM_TRAIN_STATUS after a training with no window");
    expect_register(ADDR_STATUS, 32'h8000, 32'h0, "STATUS bit 15 after a failed training");
    expect_register(ADDR_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS bit 4 after a failed training");
    expect_register(ADDR_COUNTER + 16'(4 * global_event(EV_HRAM_TRAIN_FAIL)), 32'hFFFF_FFFF, 32'h1,
                    "global event 12 after a failed training");
    memory.stuck_low = 8'h00;
    wait_ready_bit(RETRY_CLOCKS * 10.0 + 200_000.0, "retry after the failed training");
    repeat (40) @(posedge clk);
    expect_register(ADDR_TRAIN, 32'hFFFF_FFFF, 32'h1, "HRAM_TRAIN_STATUS after the retry");
    check_taps("after the retry");
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 5000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end
endmodule
