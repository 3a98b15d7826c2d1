module clk_reset (
  input  logic        osc_25m,
  input  logic        ref_27m,
  input  logic        rst_pad_n,
  input  logic [11:0] soft_reset,

  output logic        core_clk,
  output logic        hram_clk,
  output logic        hram_clk90,
  output logic        dec_clk,
  output logic        eth_clk,
  output logic        eth_clk90,
  output logic        ts_clk,
  output logic [2:0]  pll_locked,

  input  logic [5:0]  cap_clk,
  input  logic        eth_rx_clk,

  output logic        core_rst_n,
  output logic        dec_rst_n,
  output logic        hram_rst_n,
  output logic        eth_rst_n,
  output logic        ts_rst_n,
  output logic [5:0]  cap_rst_n,
  output logic        eth_rx_rst_n
);
  /* verilator lint_off PINCONNECTEMPTY */

  // pll a: 25 MHz x 4 = 100 MHz, vco 600 MHz, and clkos2 is 1.5 vco periods (90 degrees) late
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100",
     FREQUENCY_PIN_CLKOS2 = "100" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(6),  .CLKOP_CPHASE(2),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(6),  .CLKOS_CPHASE(2),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(4)
  ) u_pll_a (
    .CLKI(osc_25m), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(hram_clk), .CLKOS2(hram_clk90), .CLKOS3(),
    .LOCK(pll_locked[0]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // pll b: 25 MHz / 5 x 18 = 90 MHz, pfd 5 MHz, vco 630 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) u_pll_b (
    .CLKI(osc_25m), .CLKFB(dec_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dec_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked[1]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // pll c: 25 MHz x 5 = 125 MHz, vco 625 MHz, and clkos is 1.25 vco periods (90 degrees) late
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2)
  ) u_pll_c (
    .CLKI(osc_25m), .CLKFB(eth_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_clk), .CLKOS(eth_clk90), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked[2]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign ts_clk = ref_27m;

  // domain resets
  reset_sync u_core_reset (.clk(core_clk), .arst_n(rst_pad_n && pll_locked[0] && !soft_reset[0]),
                           .rst_n(core_rst_n));
  reset_sync u_dec_reset  (.clk(dec_clk), .arst_n(rst_pad_n && pll_locked[1] && !soft_reset[1]),
                           .rst_n(dec_rst_n));

  // the HyperRAM device's reset in the shell follows the pin and PLL A only,
  // so the soft reset reaches hram_clk through a synchronizer and clears the
  // controller at one of its edges, never at a time set by core_clk. The bit
  // enters the synchronizer as it leaves its register, with no logic ahead of
  // the first stage, and the synchronizer holds the reset until it has taken
  // the bit twice after the hard reset. hram_rst_n comes from one register,
  // so that the controller's crossing catches it with no logic between.
  logic hram_hard_n, hram_soft;
  logic hram_live = 1'b0;

  reset_sync u_hram_reset (.clk(hram_clk), .arst_n(rst_pad_n && pll_locked[0]), .rst_n(hram_hard_n));
  sync_bits #(.RESET_VALUE(1'b1)) u_hram_soft (.clk(hram_clk), .rst_n(hram_hard_n), .d(soft_reset[2]),
                                                .q(hram_soft));

  (* keep *)
  always_ff @(posedge hram_clk or negedge hram_hard_n)
    if (!hram_hard_n) hram_live <= 1'b0;
    else              hram_live <= !hram_soft;

  assign hram_rst_n = hram_live;

  reset_sync u_eth_reset  (.clk(eth_clk), .arst_n(rst_pad_n && pll_locked[2] && !soft_reset[3]),
                           .rst_n(eth_rst_n));
  reset_sync u_eth_rx_reset (.clk(eth_rx_clk), .arst_n(rst_pad_n && !soft_reset[11]), .rst_n(eth_rx_rst_n));
  reset_sync u_ts_reset   (.clk(ts_clk), .arst_n(rst_pad_n && !soft_reset[4]), .rst_n(ts_rst_n));

  for (genvar link = 0; link < 6; link++) begin : gen_cap_reset
    reset_sync u_cap_reset (.clk(cap_clk[link]), .arst_n(rst_pad_n && !soft_reset[5 + link]),
                            .rst_n(cap_rst_n[link]));
  end
endmodule
