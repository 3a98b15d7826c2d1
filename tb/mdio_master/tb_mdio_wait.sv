`timescale 1ns/1ps

module tb_mdio_wait;
  import c2rx_pkg::NUM_EVENTS;
  import tb_report_pkg::*;

  localparam logic [15:0] ADDR_SOFT_RESET   = 16'h008;
  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h010;
  localparam logic [15:0] ADDR_MDIO_COMMAND = 16'h0E0;
  localparam logic [15:0] ADDR_MDIO_STATUS  = 16'h0E4;
  localparam logic [15:0] ADDR_PHY_CONTROL  = 16'h0E8;
  localparam logic [15:0] ADDR_PHY_READY    = 16'h0EC;
  localparam logic [15:0] ADDR_REFUSALS     = 16'h400 + 4 * 130;
  localparam logic [31:0] BUSY              = 32'h0001_0000;
  localparam logic [31:0] NO_RESPONSE       = 32'h0002_0000;
  localparam logic [31:0] PHY_WAIT          = 32'h0004_0000;
  localparam int          RESET_WAIT_US     = 100_000;

  // the wait ends within 30 ns of its nominal time; commands are placed one
  // period beyond that, and two beyond it after a core reset, whose end the
  // bench knows only to the cycle
  localparam realtime PERIOD    = 10.0;
  localparam realtime TOLERANCE = 30.0;
  localparam realtime MARGIN    = TOLERANCE + PERIOD;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  wire                   spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic                  irq, ev_refused;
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

  logic        mdio_start, mdio_read, mdio_busy, mdio_no_response, phy_reset;
  logic [4:0]  mdio_phy_address, mdio_register_address;
  logic [15:0] mdio_write_data, mdio_read_data;
  logic        mdc, mdio_drive_low;
  wire         mdio;

  // refusals are global event 10, as the top level connects them
  always_comb begin
    events = '0;
    events[130] = ev_refused;
  end

  spi_regs regs (
    .clk, .rst_n, .variant(1'b0),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq,
    .events, .status(32'h0), .ts_counter(48'h0), .time_base(48'h0), .ts_busy(1'b0),
    .soft_reset, .slice_enable, .slice_group, .group_delay, .dest_ip, .dest_port, .src_port, .dest_mac,
    .group_enable, .rtp_enable, .own_mac, .own_ip, .ts_command_valid, .ts_command, .ev_refused,
    .mdio_start, .mdio_read, .mdio_phy_address, .mdio_register_address, .mdio_write_data,
    .mdio_busy, .mdio_read_data, .mdio_no_response, .phy_reset
  );

  mdio_master #(.HALF_PERIOD(25)) master (
    .clk, .rst_n, .start(mdio_start), .read(mdio_read), .phy_address(mdio_phy_address),
    .register_address(mdio_register_address), .write_data(mdio_write_data), .busy(mdio_busy),
    .read_data(mdio_read_data), .no_response(mdio_no_response), .mdc, .mdio_drive_low, .mdio_in(mdio)
  );

  assign mdio = mdio_drive_low ? 1'b0 : 1'bz;
  pullup (mdio);

  // the PHY answers 8 us after its reset, inside every wait the bench sets
  mdio_phy_model #(.ADDRESS(5'd1), .READY_TIME(8_000.0)) phy (
    .mdc, .mdio, .reset_n(!phy_reset), .link_up(1'b1)
  );

  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // decisions and wait starts, each dated to the edge at which the register
  // block acted, one period before the bench sees its output
  int      refused = 0;
  int      starts = 0;
  int      frames = 0;
  bit      accepted;
  realtime decided_at = 0.0;
  realtime wait_started = 0.0;
  realtime reset_set = 0.0;
  realtime reset_ended = 0.0;
  bit      reset_before = 1'b0;
  bit      rst_before = 1'b0;
  bit      mdc_before = 1'b0;

  always @(posedge clk) begin
    if (mdio_start) begin
      starts++;
      accepted = 1'b1;
      decided_at = $realtime - PERIOD;
    end
    if (ev_refused) begin
      refused++;
      accepted = 1'b0;
      decided_at = $realtime - PERIOD;
    end
    if (reset_before && !phy_reset) wait_started = $realtime - PERIOD;
    if (!reset_before && phy_reset) reset_set = $realtime - PERIOD;
    reset_before = phy_reset;
    if (rst_n && !rst_before) reset_ended = $realtime;
    rst_before = rst_n;
  end

  always @(posedge mdc) frames++;

  function automatic logic [31:0] command(input logic is_read, input logic [4:0] register_address,
                                          input logic [15:0] data);
    return {5'd0, is_read, 5'd1, register_address, data};
  endfunction

  function automatic string outcome(input bit taken);
    return taken ? "accepted" : "refused";
  endfunction

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    host.read(address, value);
    check(value == want, $sformatf("%s: %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic settle();
    repeat (8) @(posedge clk);
    #1.0;
  endtask

  // SPI frames start 1 ns after an edge, so the time from the call to the
  // edge at which the write is applied is the same for every write
  realtime latency = -1.0;

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    @(posedge clk);
    #1.0;
    host.write(address, value);
    settle();
  endtask

  task automatic calibrate();
    realtime called;
    int      decisions_before;
    decisions_before = refused + starts;
    @(posedge clk);
    #1.0;
    called = $realtime;
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd2, 16'h0));
    settle();
    check(refused + starts == decisions_before + 1, "calibration write made no decision");
    latency = decided_at - called;
    note($sformatf("a register write is applied %0.1f ns after its frame starts", latency));
  endtask

  // one MDIO_COMMAND write applied at the given time
  task automatic command_at(input realtime target, input logic [31:0] value, input bit want_accepted,
                            input string what);
    realtime call_time;
    int      refused_before, starts_before, frames_before;
    call_time = target - latency;
    if (call_time < $realtime + 1.0) begin
      fail($sformatf("%s: the write cannot be placed %0.1f ns from now", what, target - $realtime));
      return;
    end
    #(call_time - $realtime);
    refused_before = refused;
    starts_before = starts;
    frames_before = frames;
    host.write(ADDR_MDIO_COMMAND, value);
    settle();
    check(refused + starts == refused_before + starts_before + 1, $sformatf("%s: %0d decisions", what,
          refused + starts - refused_before - starts_before));
    check(decided_at > target - 0.5 && decided_at < target + 0.5,
          $sformatf("%s: applied at %0.1f ns, meant for %0.1f ns", what, decided_at, target));
    check(accepted == want_accepted, $sformatf("%s: %s", what, outcome(accepted)));
    if (!want_accepted) check(frames == frames_before, $sformatf("%s: MDC ran after a refused write", what));
  endtask

  task automatic wait_frame_end(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      #2000.0;
      host.read(ADDR_MDIO_STATUS, value);
      polls++;
    end while ((value & BUSY) != 0 && polls < 20);
    check((value & BUSY) == 0, {what, ": frame still running"});
  endtask

  // PHY_CONTROL pulse; the wait starts where bit 0 is cleared
  task automatic pulse_phy_reset();
    write_register(ADDR_PHY_CONTROL, 32'h1);
    write_register(ADDR_PHY_CONTROL, 32'h0);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    settle();
  endtask

  logic [31:0] value;
  logic [31:0] last_status;
  int          time_limit_us;

  initial begin
    bench_name = "mdio_wait";
    #100.0;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    settle();

    // refusals after power-up
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT, "MDIO_STATUS in the wait after power-up");
    calibrate();
    write_register(ADDR_MDIO_COMMAND, command(1'b0, 5'd4, 16'h0DE1));
    check(refused == 2 && starts == 0, $sformatf("%0d refusals and %0d starts for a read and a write in the wait",
                                                 refused, starts));
    check(frames == 0, "MDC ran in the wait after power-up");
    expect_register(ADDR_MDIO_COMMAND, 32'h0, "MDIO_COMMAND after refused writes");
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT, "MDIO_STATUS after refused writes");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after refused writes");
    expect_register(ADDR_REFUSALS, 32'd2, "refusal counter");
    expect_register(ADDR_PHY_READY, 32'(RESET_WAIT_US), "PHY_READY_TIME after reset");
    check(phy.registers[4] == 16'h01E1, $sformatf("PHY register 4 is %h after a refused write", phy.registers[4]));
    write_register(ADDR_IRQ_STATUS, 32'h1);

    // end of the 100 ms wait
    command_at(reset_ended + RESET_WAIT_US * 1000.0 - MARGIN - PERIOD, command(1'b1, 5'd2, 16'h0), 1'b0,
               "read just before the end of the 100 ms wait after power-up");
    expect_register(ADDR_MDIO_STATUS, 32'h0, "MDIO_STATUS after the wait after power-up");
    core_reset();
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT, "MDIO_STATUS after a core reset");
    command_at(reset_ended + RESET_WAIT_US * 1000.0 + MARGIN + PERIOD, command(1'b1, 5'd2, 16'h0), 1'b1,
               "read just after the end of the 100 ms wait after a core reset");
    wait_frame_end("read after the core reset wait");
    expect_register(ADDR_MDIO_STATUS, 32'h0000_0D1E, "MDIO_STATUS after reading register 2");

    // end of a 12 us wait, in steps of one period
    begin
      int     first_accepted = 1000;
      realtime wait_ns = 12_000.0;
      write_register(ADDR_PHY_READY, 32'd12);
      for (int offset = -60; offset <= 60; offset += 10) begin
        string what;
        pulse_phy_reset();
        what = $sformatf("read %0d ns from the end of a 12 us wait", offset);
        if (offset < -TOLERANCE) begin
          command_at(wait_started + wait_ns + offset, command(1'b1, 5'd3, 16'h0), 1'b0, what);
        end else if (offset > TOLERANCE) begin
          command_at(wait_started + wait_ns + offset, command(1'b1, 5'd3, 16'h0), 1'b1, what);
        end else begin
          int refused_before = refused;
          #(wait_started + wait_ns + offset - latency - $realtime);
          host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 16'h0));
          settle();
          check(decided_at > wait_started + wait_ns + offset - 0.5 && decided_at < wait_started + wait_ns + offset + 0.5,
                $sformatf("%s: applied %0.1f ns from the end", what, decided_at - wait_started - wait_ns));
          note($sformatf("%s: %s", what, outcome(accepted)));
        end
        if (accepted && offset < first_accepted) first_accepted = offset;
        if (!accepted && offset > first_accepted) fail($sformatf("%s: refused after an earlier offset was taken", what));
        if (accepted) wait_frame_end(what);
      end
      note($sformatf("the 12 us wait ends between %0d and %0d ns from its nominal end", first_accepted - 10,
                     first_accepted));
      expect_register(ADDR_MDIO_STATUS, 32'h0000_A5C1, "MDIO_STATUS after reading register 3");
    end

    // status while held and in the wait
    write_register(ADDR_PHY_READY, 32'd20);
    write_register(ADDR_PHY_CONTROL, 32'h1);
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT | 32'h0000_A5C1, "MDIO_STATUS with the PHY held in reset");
    command_at($realtime + latency + 1000.0, command(1'b0, 5'd4, 16'h05E1), 1'b0, "write with the PHY held");
    write_register(ADDR_PHY_CONTROL, 32'h0);
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT | 32'h0000_A5C1, "MDIO_STATUS in the wait");
    expect_register(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 16'h0), "MDIO_COMMAND keeps the last accepted command");

    // PHY_CONTROL set again in the wait
    write_register(ADDR_PHY_READY, 32'd30);
    begin
      realtime first_start;
      for (int round = 0; round < 2; round++) begin
        pulse_phy_reset();
        first_start = wait_started;
        #(2000.0);
        write_register(ADDR_PHY_CONTROL, 32'h1);
        expect_register(ADDR_MDIO_STATUS, PHY_WAIT | 32'h0000_A5C1, "MDIO_STATUS with the PHY held again");
        write_register(ADDR_PHY_CONTROL, 32'h0);
        check(wait_started > first_start, "no new wait start seen");
        if (round == 0)
          note($sformatf("PHY_CONTROL set again %0.1f us into the wait and cleared %0.1f us into it",
                         (reset_set - first_start) / 1000.0, (wait_started - first_start) / 1000.0));
        if (round == 0) begin
          command_at(first_start + 30_000.0 + MARGIN, command(1'b0, 5'd4, 16'h05E1), 1'b0,
                     "write after the end of the first wait, inside the second");
          command_at(wait_started + 30_000.0 - MARGIN, command(1'b0, 5'd4, 16'h05E1), 1'b0,
                     "write just before the end of the second wait");
        end else begin
          command_at(wait_started + 30_000.0 + MARGIN, command(1'b0, 5'd4, 16'h05E1), 1'b1,
                     "write just after the end of the second wait");
          wait_frame_end("write after a second PHY reset");
          check(phy.registers[4] == 16'h05E1, $sformatf("PHY register 4 is %h after the write", phy.registers[4]));
        end
      end
    end
    expect_register(ADDR_MDIO_STATUS, 32'h0000_A5C1, "MDIO_STATUS after the waits");

    // PHY_READY_TIME raised in the wait
    for (int round = 0; round < 2; round++) begin
      write_register(ADDR_PHY_READY, 32'd12);
      pulse_phy_reset();
      write_register(ADDR_PHY_READY, 32'd30);
      if (round == 0) begin
        command_at(wait_started + 12_000.0 + MARGIN, command(1'b1, 5'd2, 16'h0), 1'b0,
                   "read after the old end of a raised wait");
        command_at(wait_started + 30_000.0 - MARGIN, command(1'b1, 5'd2, 16'h0), 1'b0,
                   "read just before the end of a raised wait");
      end else begin
        command_at(wait_started + 30_000.0 + MARGIN, command(1'b1, 5'd2, 16'h0), 1'b1,
                   "read just after the end of a raised wait");
        wait_frame_end("read after a raised wait");
      end
    end

    // PHY_READY_TIME lowered in the wait, to a time not yet reached
    for (int round = 0; round < 2; round++) begin
      write_register(ADDR_PHY_READY, 32'd30);
      pulse_phy_reset();
      write_register(ADDR_PHY_READY, 32'd15);
      command_at(wait_started + 15_000.0 + (round == 0 ? -MARGIN : MARGIN), command(1'b1, 5'd2, 16'h0),
                 round == 1, round == 0 ? "read just before the end of a lowered wait" : "read just after the end of a lowered wait");
      if (round == 1) wait_frame_end("read after a lowered wait");
    end

    // lowered below the time already waited, or to 0
    for (int round = 0; round < 2; round++) begin
      realtime written;
      write_register(ADDR_PHY_READY, 32'd40);
      pulse_phy_reset();
      #(12_000.0);
      write_register(ADDR_PHY_READY, round == 0 ? 32'd5 : 32'd0);
      written = $realtime;
      note($sformatf("PHY_READY_TIME lowered %0.1f us into the wait", (written - wait_started) / 1000.0));
      expect_register(ADDR_MDIO_STATUS, 32'h0000_0D1E, $sformatf("MDIO_STATUS after PHY_READY_TIME %0d in the wait",
                                                                 round == 0 ? 5 : 0));
      command_at($realtime + latency + 100.0, command(1'b1, 5'd2, 16'h0), 1'b1,
                 $sformatf("read after PHY_READY_TIME %0d in the wait", round == 0 ? 5 : 0));
      check(decided_at - wait_started < 30_000.0, "the lowered wait was not the one that ended");
      wait_frame_end("read after a lowered wait");
    end

    // wait of 0
    write_register(ADDR_PHY_READY, 32'd0);
    write_register(ADDR_PHY_CONTROL, 32'h1);
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT | 32'h0000_0D1E, "MDIO_STATUS held in reset with a wait of 0");
    command_at($realtime + latency + 100.0, command(1'b1, 5'd2, 16'h0), 1'b0, "read held in reset, wait of 0");
    write_register(ADDR_PHY_CONTROL, 32'h0);
    command_at($realtime + latency + 100.0, command(1'b1, 5'd2, 16'h0), 1'b1, "read right after release, wait of 0");
    wait_frame_end("read with a wait of 0");
    pulse_phy_reset();
    host.read(ADDR_MDIO_STATUS, last_status);
    check((last_status & (PHY_WAIT | BUSY)) == 0,
          $sformatf("MDIO_STATUS %h right after a PHY reset with a wait of 0", last_status));

    // PHY_READY_TIME after the wait
    write_register(ADDR_PHY_READY, 32'd12);
    pulse_phy_reset();
    #(14_000.0);
    write_register(ADDR_PHY_READY, 32'd25);
    host.read(ADDR_MDIO_STATUS, last_status);
    check((last_status & PHY_WAIT) == 0, "MDIO_STATUS bit 18 set by a PHY_READY_TIME write after the wait");
    command_at($realtime + latency + 100.0, command(1'b1, 5'd2, 16'h0), 1'b1,
               "read after PHY_READY_TIME was written past the wait");
    wait_frame_end("read after a late PHY_READY_TIME write");
    pulse_phy_reset();
    command_at(wait_started + 12_000.0 + MARGIN, command(1'b1, 5'd2, 16'h0), 1'b0,
               "read after 12 us in the next wait, which takes 25 us");
    command_at(wait_started + 25_000.0 + MARGIN, command(1'b1, 5'd2, 16'h0), 1'b1,
               "read after 25 us in the next wait");
    wait_frame_end("read after the next wait");

    // core reset wait lowered
    core_reset();
    write_register(ADDR_PHY_READY, 32'd20);
    command_at(reset_ended + 20_000.0 - MARGIN - PERIOD, command(1'b1, 5'd2, 16'h0), 1'b0,
               "read just before the end of a core reset wait lowered to 20 us");
    core_reset();
    write_register(ADDR_PHY_READY, 32'd20);
    command_at(reset_ended + 20_000.0 + MARGIN + PERIOD, command(1'b1, 5'd2, 16'h0), 1'b1,
               "read just after the end of a core reset wait lowered to 20 us");
    wait_frame_end("read after a lowered core reset wait");

    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 210_000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
