module c2rx_top #(
  parameter int VARIANT = 0
) (
  input  logic       osc_25m,
  input  logic       ref_27m,
  input  logic       reset_n,

  input  logic [5:0] link_clk,
  input  logic [5:0] link_data,
  output logic       ts_broadcast,

  output logic       hr_ck,
  output logic       hr_ck_n,
  output logic       hr_cs_n,
  output logic       hr_reset_n,
  inout  wire        hr_rwds,
  inout  wire  [7:0] hr_dq,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  output logic [3:0] led
);
  import c2rx_pkg::*;

  logic                  core_clk, core_rst_n, dec_clk, dec_rst_n;
  logic [5:0]            msg_valid;
  link_msg_t [5:0]       msg;
  logic [5:0]            link_sync;
  logic [47:0]           time_base;
  logic                  time_restart;
  logic [5:0]            slice_enable;
  logic [5:0][1:0]       slice_group;
  logic [2:0][21:0]      group_delay;
  logic                  hr_cmd_valid, hr_cmd_ready, hr_cmd_write;
  logic [22:0]           hr_cmd_addr;
  logic [5:0]            hr_cmd_words;
  logic                  hr_wdata_valid, hr_wdata_ready;
  logic [31:0]           hr_wdata;
  logic                  hr_rdata_valid, hr_rdata_error, hr_write_done, hr_restart;
  logic [31:0]           hr_rdata;
  logic                  ts_valid, ts_ready, ts_first, ts_last, ts_gap;
  logic [31:0]           ts_word;
  logic [1:0]            ts_stream;
  logic                  core_variant;
  logic [5:0]            core_locked;
  logic [NUM_EVENTS-1:0] core_events;
  logic [5:0]            core_packet_lost, core_record_lost;
  logic                  core_jitter_valid;
  logic [1:0]            core_jitter_group;
  logic [21:0]           core_jitter_value;

  c2rx_shell u_shell (
    .osc_25m, .ref_27m, .reset_n, .link_clk, .link_data, .ts_broadcast,
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n, .hr_rwds, .hr_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .status_led (led),
    .mdc, .mdio, .phy_reset_n,
    .core_clk, .core_rst_n, .dec_clk, .dec_rst_n,
    .msg_valid, .msg, .link_sync, .time_base, .time_restart, .slice_enable, .slice_group, .group_delay,
    .hr_cmd_valid, .hr_cmd_ready, .hr_cmd_write, .hr_cmd_addr, .hr_cmd_words,
    .hr_wdata_valid, .hr_wdata_ready, .hr_wdata,
    .hr_rdata_valid, .hr_rdata, .hr_rdata_error, .hr_write_done, .hr_restart,
    .ts_valid, .ts_ready, .ts_word, .ts_first, .ts_last, .ts_stream, .ts_gap,
    .core_variant, .core_locked, .core_events,
    .core_packet_lost, .core_record_lost, .core_jitter_valid, .core_jitter_group, .core_jitter_value
  );

  c2rx_core #(.VARIANT(VARIANT)) u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dec_clk, .dec_rst_n,
    .msg_valid_in   (msg_valid),
    .msg_in         (msg),
    .link_sync_in   (link_sync),
    .time_base_in   (time_base),
    .time_restart_in(time_restart),
    .slice_enable_in(slice_enable),
    .slice_group_in (slice_group),
    .group_delay_in (group_delay),
    .hr_cmd_valid, .hr_cmd_ready, .hr_cmd_write, .hr_cmd_addr, .hr_cmd_words,
    .hr_wdata_valid, .hr_wdata_ready, .hr_wdata,
    .hr_rdata_valid, .hr_rdata, .hr_rdata_error, .hr_write_done, .hr_restart,
    .ts_valid, .ts_ready, .ts_word, .ts_first, .ts_last, .ts_stream, .ts_gap,
    .variant        (core_variant),
    .locked         (core_locked),
    .events         (core_events),
    .packet_lost    (core_packet_lost),
    .record_lost    (core_record_lost),
    .jitter_valid   (core_jitter_valid),
    .jitter_group   (core_jitter_group),
    .jitter_value   (core_jitter_value)
  );

endmodule
