`timescale 1ns/1ps

module tb_four_state;

  // board clocks and reset
  reg osc_25m = 1'b0;
  reg ref_27m = 1'b0;
  reg rgmii_rxc = 1'b0;
  reg reset_n = 1'b0;
  reg [5:0] link_clk = 6'b0;

  always #20.0 osc_25m = ~osc_25m;
  always #18.518 ref_27m = ~ref_27m;
  always #4.0 rgmii_rxc = ~rgmii_rxc;

  // link clocks a little apart, lines idle
  genvar link;
  for (link = 0; link < 6; link = link + 1) begin : g_link
    initial begin
      #(0.7 * link);
      forever #(5.0 + 0.001 * link) link_clk[link] = ~link_clk[link];
    end
  end

  // device under test
  wire       ts_broadcast, hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire [7:0] hr_dq;
  wire       rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire       mdc, mdio, phy_reset_n, spi_miso, irq_n;
  wire [3:0] led;

  // no memory on the bus: the pulls only make a driver that should be off visible
  pulldown dq_pull [7:0] (hr_dq);
  pulldown (hr_rwds);
  pullup (mdio);

  c2rx_top_netlist dut (
    .osc_25m(osc_25m), .ref_27m(ref_27m), .reset_n(reset_n),
    .link_clk(link_clk), .link_data(6'b0), .ts_broadcast(ts_broadcast),
    .hr_ck(hr_ck), .hr_ck_n(hr_ck_n), .hr_cs_n(hr_cs_n), .hr_reset_n(hr_reset_n),
    .hr_rwds(hr_rwds), .hr_dq(hr_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .irq_n(irq_n), .led(led)
  );

  // control outputs, in the order of the names below
  localparam integer CONTROLS = 16;
  wire [CONTROLS-1:0] controls = {
    ts_broadcast, hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds, rgmii_txc, rgmii_tx_ctl,
    mdc, phy_reset_n, spi_miso, irq_n, led};

  function automatic [8*16-1:0] control_name(input integer index);
    case (index)
      15: control_name = "ts_broadcast";
      14: control_name = "hr_ck";
      13: control_name = "hr_ck_n";
      12: control_name = "hr_cs_n";
      11: control_name = "hr_reset_n";
      10: control_name = "hr_rwds";
      9:  control_name = "rgmii_txc";
      8:  control_name = "rgmii_tx_ctl";
      7:  control_name = "mdc";
      6:  control_name = "phy_reset_n";
      5:  control_name = "spi_miso";
      4:  control_name = "irq_n";
      3:  control_name = "led[3]";
      2:  control_name = "led[2]";
      1:  control_name = "led[1]";
      default: control_name = "led[0]";
    endcase
  endfunction

  // every domain reset of the clock and reset block
  wire [10:0] domain_resets = {
    dut.\u_shell.u_clk_reset.core_rst_n , dut.\u_shell.u_clk_reset.dec_rst_n ,
    dut.\u_shell.u_clk_reset.hram_rst_n , dut.\u_shell.u_clk_reset.eth_rst_n ,
    dut.\u_shell.u_clk_reset.ts_rst_n , dut.\u_shell.u_clk_reset.cap_rst_n };

  integer passed = 0;
  integer failed = 0;
  integer changes = 0;
  reg     checking = 1'b0;
  reg [CONTROLS-1:0] reported = 0;
  real    reset_end = 0.0;

  task check_controls(input [8*24-1:0] where);
    integer index;
    begin
      for (index = 0; index < CONTROLS; index = index + 1)
        if (controls[index] === 1'bx || controls[index] === 1'bz) begin
          failed = failed + 1;
          if (!reported[index])
            $display("%0t four_state: FAIL %0s is %b %0s", $time, control_name(index), controls[index], where);
          reported[index] = 1'b1;
        end else begin
          passed = passed + 1;
        end
    end
  endtask

  always @(controls)
    if (checking) begin
      changes = changes + 1;
      check_controls("after a change");
    end

  // released when every domain reset has ended
  integer run_us;

  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 20;
    #1000.0;
    reset_n = 1'b1;
    wait (domain_resets === 11'h7ff);
    reset_end = $realtime;
    $display("%0t four_state: every domain reset ended %.0f ns after the reset pin", $time, reset_end - 1000.0);
    checking = 1'b1;
    check_controls("as reset ends");
  end

  initial begin
    #(run_us * 1000.0);
    if (!checking) begin
      failed = failed + 1;
      $display("%0t four_state: FAIL domain resets %b never all ended", $time, domain_resets);
    end else begin
      check_controls("at the end of the run");
      $display("%0t four_state: %0d control changes checked over %.1f us after reset", $time, changes,
               ($realtime - reset_end) / 1000.0);
    end
    $display("four_state: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "four_state failed");
    $finish;
  end

endmodule
