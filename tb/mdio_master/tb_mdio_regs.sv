`timescale 1ns/1ps

// the PHY management registers of spi_regs driving mdio_master, through the SPI port
module tb_mdio_regs;
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h010;
  localparam logic [15:0] ADDR_MDIO_COMMAND = 16'h0E0;
  localparam logic [15:0] ADDR_MDIO_STATUS  = 16'h0E4;
  localparam logic [15:0] ADDR_PHY_CONTROL  = 16'h0E8;
  localparam logic [15:0] ADDR_PHY_READY    = 16'h0EC;
  localparam logic [31:0] BUSY              = 32'h0001_0000;
  localparam logic [31:0] NO_RESPONSE       = 32'h0002_0000;
  localparam logic [31:0] PHY_WAIT          = 32'h0004_0000;

  // the PHY model ignores frames for 15 us after its reset, inside the 20 us
  // wait that the bench sets, and far inside the 100 ms of the reset value
  localparam realtime PHY_READY_NS   = 15_000.0;
  localparam int      SHORT_WAIT_US  = 20;
  localparam int      RESET_WAIT_US  = 100_000;
  localparam realtime EDGE_MARGIN_NS = 200.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_pin_n = 1'b0;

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

  always_comb begin
    events = '0;
    events[global_event(EV_REG_REFUSED)] = ev_refused;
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

  // pins as the shell connects them, with the board reset apart from the core reset
  wire phy_reset_n = reset_pin_n && !phy_reset;

  assign mdio = mdio_drive_low ? 1'b0 : 1'bz;
  pullup (mdio);

  mdio_phy_model #(.ADDRESS(5'd3), .READY_TIME(PHY_READY_NS)) phy (.mdc, .mdio, .reset_n(phy_reset_n), .link_up(1'b1));

  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  int      refused = 0;
  int      starts = 0;
  realtime last_decision = 0.0;

  always @(posedge clk) begin
    refused += ev_refused;
    starts += mdio_start;
    if (ev_refused || mdio_start) last_decision = $realtime;
  end

  realtime released_at = 0.0;

  always @(negedge phy_reset) released_at = $realtime;

  function automatic logic [31:0] command(input logic is_read, input logic [4:0] phy_address,
                                          input logic [4:0] register_address, input logic [15:0] data);
    return {5'd0, is_read, phy_address, register_address, data};
  endfunction

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    host.read(address, value);
    check(value == want, $sformatf("%s: %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      host.read(ADDR_MDIO_STATUS, value);
      polls++;
    end while ((value & BUSY) != 0 && polls < 40);
    check((value & BUSY) == 0, {what, ": MDIO_STATUS busy for too long"});
  endtask

  // a write whose decision falls at the given time after the release
  realtime write_latency;

  task automatic command_at(input realtime after_release, input logic [31:0] value);
    realtime wait_time;
    wait_time = released_at + after_release - write_latency - $realtime;
    check(wait_time >= 0.0, $sformatf("command for %0.1f ns after the release is %0.1f ns late", after_release,
                                      -wait_time));
    if (wait_time > 0.0) #(wait_time);
    host.write(ADDR_MDIO_COMMAND, value);
    repeat (4) @(posedge clk);
    check(last_decision - released_at > after_release - 20.0 && last_decision - released_at < after_release + 20.0,
          $sformatf("command decided %0.1f ns after the release, meant for %0.1f ns", last_decision - released_at,
                    after_release));
  endtask

  int time_limit_us;

  initial begin
    realtime started;

    bench_name = "mdio_regs";
    #100.0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    reset_pin_n = 1'b1;
    released_at = $realtime;

    // the first write after the core reset falls inside the PHY wait
    started = $realtime;
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd2, 16'h0));
    repeat (4) @(posedge clk);
    write_latency = last_decision - started;
    check(refused == 1 && starts == 0, $sformatf("%0d refusals and %0d starts for a command after the core reset",
                                                 refused, starts));
    expect_register(ADDR_MDIO_COMMAND, 32'h0, "MDIO_COMMAND after reset");
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT, "MDIO_STATUS after reset");
    expect_register(ADDR_PHY_CONTROL, 32'h0, "PHY_CONTROL after reset");
    expect_register(ADDR_PHY_READY, 32'(RESET_WAIT_US), "PHY_READY_TIME after reset");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a command in the PHY wait");
    host.write(ADDR_IRQ_STATUS, 32'h1);
    check(phy_reset_n, "PHY held in reset after the core reset");

    // the reset value of the wait, at its end
    command_at(RESET_WAIT_US * 1000.0 - EDGE_MARGIN_NS, command(1'b1, 5'd3, 5'd2, 16'h0));
    check(refused == 2 && starts == 0, "command 0.2 us before the end of the 100 ms wait taken");
    #1000.0;
    expect_register(ADDR_MDIO_STATUS, 32'h0, "MDIO_STATUS after the 100 ms wait");
    host.write(ADDR_IRQ_STATUS, 32'h1);

    // a read through the registers, busy while the frame runs
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd2, 16'h0));
    expect_register(ADDR_MDIO_STATUS, BUSY, "MDIO_STATUS during a read");
    expect_register(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd2, 16'h0), "MDIO_COMMAND reads back");
    wait_idle("read of register 2");
    expect_register(ADDR_MDIO_STATUS, 32'h0000_0D1E, "MDIO_STATUS after reading register 2");

    // a second command while busy is refused and the running one goes on
    host.write(ADDR_MDIO_COMMAND, command(1'b0, 5'd3, 5'd4, 16'h05E1));
    host.write(ADDR_MDIO_COMMAND, command(1'b0, 5'd3, 5'd4, 16'hFFFF));
    repeat (4) @(posedge clk);
    check(refused == 3 && starts == 2, $sformatf("%0d refusals and %0d starts after a write while busy", refused,
                                                 starts));
    expect_register(ADDR_MDIO_COMMAND, command(1'b0, 5'd3, 5'd4, 16'h05E1), "MDIO_COMMAND keeps the running one");
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a refused MDIO command");
    wait_idle("write of register 4");
    check(phy.registers[4] == 16'h05E1, $sformatf("PHY register 4 is %h", phy.registers[4]));
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd4, 16'h0));
    wait_idle("read of register 4");
    expect_register(ADDR_MDIO_STATUS, 32'h0000_05E1, "register 4 read back");

    // an absent PHY
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd9, 5'd2, 16'h0));
    wait_idle("read of an absent PHY");
    expect_register(ADDR_MDIO_STATUS, NO_RESPONSE | 32'hFFFF, "MDIO_STATUS of an absent PHY");

    // PHY reset by register: commands are refused while it is held
    host.write(ADDR_PHY_READY, 32'(SHORT_WAIT_US));
    expect_register(ADDR_PHY_READY, 32'(SHORT_WAIT_US), "PHY_READY_TIME reads back");
    host.write(ADDR_PHY_CONTROL, 32'h1);
    repeat (4) @(posedge clk);
    check(!phy_reset_n, "phy_reset_n high with PHY_CONTROL bit 0 set");
    expect_register(ADDR_PHY_CONTROL, 32'h1, "PHY_CONTROL reads back");
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT | NO_RESPONSE | 32'h0000_FFFF, "MDIO_STATUS with the PHY held in reset");
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd2, 16'h0));
    repeat (4) @(posedge clk);
    check(refused == 4 && starts == 4, "MDIO command taken while the PHY is held in reset");

    // a BMCR write right after the release and one at the end of the wait are
    // refused, and one just after the wait reaches a ready PHY
    host.write(ADDR_PHY_CONTROL, 32'h0);
    host.write(ADDR_MDIO_COMMAND, command(1'b0, 5'd3, 5'd0, 16'h0140));
    repeat (4) @(posedge clk);
    check(refused == 5 && starts == 4, $sformatf("BMCR write %0.1f ns after the PHY reset taken",
                                                 last_decision - released_at));
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT | NO_RESPONSE | 32'h0000_FFFF, "MDIO_STATUS in the PHY wait");
    command_at(SHORT_WAIT_US * 1000.0 - EDGE_MARGIN_NS, command(1'b0, 5'd3, 5'd0, 16'h0140));
    check(refused == 6 && starts == 4, "BMCR write 0.2 us before the end of the wait taken");
    host.write(ADDR_PHY_CONTROL, 32'h1);
    host.write(ADDR_PHY_CONTROL, 32'h0);
    command_at(SHORT_WAIT_US * 1000.0 + EDGE_MARGIN_NS, command(1'b0, 5'd3, 5'd0, 16'h0140));
    check(refused == 6 && starts == 5, "BMCR write 0.2 us after the end of the wait refused");
    wait_idle("BMCR write after the PHY wait");
    check(phy.registers[0] == 16'h0140, $sformatf("PHY register 0 is %h after the write", phy.registers[0]));
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd4, 16'h0));
    wait_idle("read after the PHY reset");
    expect_register(ADDR_MDIO_STATUS, 32'h0000_01E1, "register 4 back at its default after the PHY reset");

    // with no wait the write goes out while the PHY still ignores frames
    host.write(ADDR_PHY_READY, 32'h0);
    host.write(ADDR_PHY_CONTROL, 32'h1);
    host.write(ADDR_PHY_CONTROL, 32'h0);
    host.write(ADDR_MDIO_COMMAND, command(1'b0, 5'd3, 5'd4, 16'h05E1));
    repeat (4) @(posedge clk);
    check(refused == 6 && starts == 7, "write without a PHY wait refused");
    wait_idle("write without a PHY wait");
    check(phy.registers[4] == 16'h01E1, $sformatf("PHY register 4 is %h after a write in its reset recovery",
                                                  phy.registers[4]));
    host.write(ADDR_PHY_READY, 32'(SHORT_WAIT_US));

    // a core reset in mid-frame clears the registers and stops the frame
    host.write(ADDR_PHY_CONTROL, 32'h0);
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd3, 16'h0));
    repeat (300) @(posedge clk);
    check(mdio_busy, "no frame running before the core reset");
    #1.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    check(!mdio_busy, "frame still running after the core reset");
    expect_register(ADDR_MDIO_STATUS, PHY_WAIT, "MDIO_STATUS after a core reset in mid-frame");
    expect_register(ADDR_PHY_READY, 32'(RESET_WAIT_US), "PHY_READY_TIME after a core reset");
    host.write(ADDR_PHY_READY, 32'h0);
    expect_register(ADDR_MDIO_STATUS, 32'h0, "MDIO_STATUS after the wait is set to 0");
    host.write(ADDR_MDIO_COMMAND, command(1'b1, 5'd3, 5'd3, 16'h0));
    wait_idle("read after a core reset");
    expect_register(ADDR_MDIO_STATUS, 32'h0000_A5C1, "register 3 after a core reset in mid-frame");

    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 104_000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
