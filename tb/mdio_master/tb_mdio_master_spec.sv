`timescale 1ns/1ps

module tb_mdio_master_spec;
  import tb_report_pkg::*;

  // MDC half period in core_clk cycles, as the shell sets it
  parameter int HALF_PERIOD = 25;
  localparam logic [4:0] NEAR_PHY = 5'd1;
  localparam logic [4:0] FAR_PHY  = 5'd7;

  // clause 22 and the interface figures
  localparam realtime PERIOD_MIN = 400.0;
  localparam realtime HIGH_TIME = 250.0;
  localparam realtime LOW_TIME = 260.0;
  localparam realtime FRAME_TIME = 32_640.0;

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
  wire         mdio;

  mdio_master #(.HALF_PERIOD(HALF_PERIOD)) dut (
    .clk, .rst_n, .start, .read, .phy_address, .register_address, .write_data,
    .busy, .read_data, .no_response, .mdc, .mdio_drive_low, .mdio_in(mdio)
  );

  assign mdio = mdio_drive_low ? 1'b0 : 1'bz;
  pullup (mdio);

  mdio_phy_model #(.ADDRESS(NEAR_PHY), .OUTPUT_DELAY(300.0)) near_phy (
    .mdc, .mdio, .reset_n(phy_reset_n), .link_up(1'b1)
  );

  mdio_phy_model #(.ADDRESS(FAR_PHY), .ID_HIGH(16'h7E57), .ID_LOW(16'h0007), .OUTPUT_DELAY(1.0)) far_phy (
    .mdc, .mdio, .reset_n(phy_reset_n), .link_up(1'b1)
  );

  // MDC never above 2.5 MHz and never a short phase, resets included, and MDIO
  // never moved by the master while MDC is high
  realtime last_rise = -1.0e9;
  realtime last_fall = -1.0e9;
  realtime shortest_period = 1.0e9;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int      rising_edges = 0;
  bit      pin_checks = 1'b1;

  always @(posedge mdc) begin
    if (last_rise > 0.0) begin
      if ($realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
      if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
      check($realtime - last_rise >= PERIOD_MIN - 0.01,
            $sformatf("MDC period %.1f ns, %.1f MHz", $realtime - last_rise, 1000.0 / ($realtime - last_rise)));
      check($realtime - last_fall >= LOW_TIME - 0.01, $sformatf("MDC low for %.1f ns", $realtime - last_fall));
    end
    last_rise = $realtime;
    rising_edges++;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
    check($realtime - last_rise >= HIGH_TIME - 0.01, $sformatf("MDC high for %.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // a change together with the falling edge is allowed, so MDC is looked at 1 ps later
  always @(mdio_drive_low) begin
    #0.001;
    if (mdc && pin_checks) fail("the master moved MDIO while MDC was high");
  end

  // open drain: the master's only drive is a low, so with the PHYs quiet the line
  // follows it, and a PHY answering a read is never fought
  always @(posedge mdc)
    if (pin_checks && mdio_drive_low && (near_phy.drive || far_phy.drive))
      fail("the master drives MDIO low while a PHY answers");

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

  task automatic mdio_read(input logic [4:0] phy, input logic [4:0] register, output logic [15:0] value,
                           output logic silent);
    command(1'b1, phy, register, 16'h0);
    finish_frame($sformatf("read of PHY %0d register %0d", phy, register));
    value = read_data;
    silent = no_response;
  endtask

  task automatic mdio_write(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] value);
    command(1'b0, phy, register, value);
    finish_frame($sformatf("write of %h to PHY %0d register %0d", value, phy, register));
  endtask

  // every register of both PHY models, at their defaults and after a write of
  // its own value to each, and an address that no PHY answers
  task automatic every_register();
    logic [15:0] value, want;
    logic        silent;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1)
        for (int register = 0; register < 32; register++) begin
          // bit 15 of register 0 resets the PHY, so it is left clear
          mdio_write(NEAR_PHY, 5'(register), 16'h1000 | 16'(register * 16'h0123) & 16'h7FFF);
          mdio_write(FAR_PHY, 5'(register), 16'h2000 | 16'(register * 16'h0321) & 16'h7FFF);
        end
      for (int register = 0; register < 32; register++) begin
        mdio_read(NEAR_PHY, 5'(register), value, silent);
        want = near_phy.read_value(5'(register));
        check(value == want && !silent, $sformatf("near PHY register %0d reads %h (no response %b), model holds %h",
                                                  register, value, silent, want));
        mdio_read(FAR_PHY, 5'(register), value, silent);
        want = far_phy.read_value(5'(register));
        check(value == want && !silent, $sformatf("far PHY register %0d reads %h (no response %b), model holds %h",
                                                  register, value, silent, want));
      end
    end
    mdio_read(5'd20, 5'd2, value, silent);
    check(value == 16'hFFFF && silent, $sformatf("absent PHY reads %h with no response %b", value, silent));
  endtask

  // a start in every cycle of a running write: the frame goes on unchanged, it
  // takes its 64 MDC cycles and 32.6 us, and nothing follows it
  task automatic starts_while_busy();
    int      edges_before, reads_before, writes_before;
    realtime started_at;
    mdio_write(NEAR_PHY, 5'd9, 16'h0000);
    edges_before = rising_edges;
    reads_before = far_phy.reads + near_phy.reads;
    writes_before = near_phy.writes;
    command(1'b0, NEAR_PHY, 5'd9, 16'h5A5A);
    started_at = $realtime;
    while (busy) begin
      @(posedge clk);
      #0.1;
      start = 1'b1;
      read = $urandom_range(0, 1);
      phy_address = $urandom_range(0, 1) ? FAR_PHY : NEAR_PHY;
      register_address = 5'($urandom_range(0, 31));
      write_data = 16'($urandom);
    end
    start = 1'b0;
    check($realtime - started_at <= FRAME_TIME + 30.0 && $realtime - started_at >= FRAME_TIME - 30.0,
          $sformatf("write with a start in every cycle took %.0f ns", $realtime - started_at));
    repeat (4 * HALF_PERIOD) @(posedge clk);
    check(!busy && rising_edges - edges_before == 64,
          $sformatf("%0d MDC cycles for one write with a start in every cycle", rising_edges - edges_before));
    check(near_phy.registers[9] == 16'h5A5A && near_phy.writes == writes_before + 1
          && far_phy.reads + near_phy.reads == reads_before,
          $sformatf("register 9 is %h after a write with a start in every cycle", near_phy.registers[9]));
  endtask

  // a reset at a given cycle of a write: the PHY takes the bits whose MDC rising
  // edge came before the reset and the ones of the next preamble after them
  task automatic reset_in_write(input int edges_in, input int cycles_in, input logic [15:0] data);
    int          edges_before, sent;
    logic [15:0] previous, value, want;
    logic        silent;
    realtime     reset_at;
    previous = near_phy.registers[12];
    edges_before = rising_edges;
    command(1'b0, NEAR_PHY, 5'd12, data);
    while (rising_edges - edges_before < edges_in) @(posedge clk);
    repeat (cycles_in) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    reset_at = $realtime;
    sent = rising_edges - edges_before;
    #0.5;
    check(!busy, "busy during a reset");

    // a high phase that the reset cut short still lasts its full time, then MDC
    // stays low and MDIO is released
    repeat (HALF_PERIOD + 2) @(posedge clk);
    #0.1;
    check(!mdc && !mdio_drive_low, $sformatf("MDC %b and MDIO drive %b %.0f ns after a reset in a write", mdc,
                                             mdio_drive_low, $realtime - reset_at));
    check(rising_edges - edges_before == sent, "MDC rose after the reset");
    rst_n = 1'b1;

    // the next frame's preamble completes the cut write
    mdio_read(NEAR_PHY, 5'd12, value, silent);
    if (sent < 32) want = previous;
    else for (int index = 0; index < 16; index++) want[15 - index] = index < sent - 48 ? data[15 - index] : 1'b1;
    check(value == want && !silent, $sformatf("write cut after %0d bits (%0d cycles into the last): register 12 reads %h, %h expected",
                                              sent, cycles_in, value, want));
  endtask

  int time_limit_us;
  int preamble_cuts [4] = '{1, 10, 20, 31};

  initial begin
    bench_name = "mdio_master_spec";
    #100.0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    phy_reset_n = 1'b1;
    #2000.0;

    every_register();
    starts_while_busy();

    // resets in the preamble and in the data field, in the high phase (5 cycles
    // after a rising edge) and the low phase (30 cycles after it). Cuts in the
    // start, operation, address and turnaround fields leave a frame that a PHY
    // may reject, so they are not made here.
    foreach (preamble_cuts[index]) begin
      reset_in_write(preamble_cuts[index], 5, 16'h0F0F);
      reset_in_write(preamble_cuts[index], 30, 16'hF0F0);
    end
    for (int sent = 48; sent <= 64; sent++) begin
      reset_in_write(sent, 5, 16'(16'hC3A5 ^ sent));
      if (sent < 64) reset_in_write(sent, 30, 16'(16'h3C5A ^ sent));
    end

    note($sformatf("shortest MDC period %.1f ns (%.3f MHz), high %.1f ns, low %.1f ns", shortest_period,
                   1000.0 / shortest_period, shortest_high, shortest_low));
    check(near_phy.reads > 0 && far_phy.reads > 0, "PHY models saw no reads");
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 20000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end
endmodule
