module shell_top
  import c2rx_pkg::*;
(
  input  logic       osc_25m, ref_27m, reset_n,
  input  logic [5:0] link_clk, link_data,
  output logic       ts_broadcast,
  output logic       hr_ck, hr_ck_n, hr_cs_n, hr_reset_n,
  inout  wire        hr_rwds,
  inout  wire  [7:0] hr_dq,
  output logic       rgmii_txc, rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc, rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,
  input  logic       spi_sck, spi_cs_n, spi_mosi,
  output logic       spi_miso, irq_n,
  output logic [3:0] led
);
  logic                  core_clk, core_rst_n, dec_clk, dec_rst_n;
  logic [5:0]            msg_valid;
  link_msg_t [5:0]       msg;
  logic [47:0]           time_base;
  logic                  time_restart;
  logic [5:0]            slice_enable;
  logic [5:0][1:0]       slice_group;
  logic [2:0][21:0]      group_delay;
  logic                  hr_cmd_ready, hr_wdata_ready, hr_rdata_valid, hr_rdata_error, hr_write_done, hr_restart;
  logic                  ts_ready;
  logic [31:0]           hr_rdata;

  // stand-in core: registers in core_clk only
  logic [63:0] state;
  logic        fold;
  assign fold = ^{msg_valid, msg, time_base, time_restart, slice_enable, slice_group, group_delay,
                  hr_cmd_ready, hr_wdata_ready, hr_rdata_valid, hr_rdata, hr_rdata_error, hr_write_done, hr_restart,
                  ts_ready};
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) state <= 64'h1;
    else             state <= {state[62:0], state[63] ^ state[62] ^ fold};

  c2rx_shell u_shell (
    .osc_25m, .ref_27m, .reset_n, .link_clk, .link_data, .ts_broadcast,
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n, .hr_rwds, .hr_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .status_led (led),
    .mdc, .mdio, .phy_reset_n,
    .core_clk, .core_rst_n, .dec_clk, .dec_rst_n,
    .msg_valid, .msg, .time_base, .time_restart, .slice_enable, .slice_group, .group_delay,
    .hr_cmd_valid (state[0]), .hr_cmd_ready, .hr_cmd_write (state[1]), .hr_cmd_addr (state[24:2]),
    .hr_cmd_words (state[30:25]),
    .hr_wdata_valid (state[31]), .hr_wdata_ready, .hr_wdata (state[63:32]),
    .hr_rdata_valid, .hr_rdata, .hr_rdata_error, .hr_write_done, .hr_restart,
    .ts_valid (state[5]), .ts_ready, .ts_word (state[47:16]), .ts_first (state[7]), .ts_last (state[9]),
    .ts_stream (state[11:10]), .ts_gap (state[13]),
    .core_variant (1'b0), .core_locked (state[21:16]), .core_events ({(NUM_EVENTS / 64 + 1){state}})
  );
endmodule
