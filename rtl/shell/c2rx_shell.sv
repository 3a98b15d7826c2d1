module c2rx_shell
  import c2rx_pkg::*;
(
  input  logic                  osc_25m,
  input  logic                  ref_27m,
  input  logic                  reset_n,
  input  logic [5:0]            link_clk,
  input  logic [5:0]            link_data,
  output logic                  ts_broadcast,

  output logic                  hr_ck,
  output logic                  hr_ck_n,
  output logic                  hr_cs_n,
  output logic                  hr_reset_n,
  inout  wire                   hr_rwds,
  inout  wire  [7:0]            hr_dq,

  output logic                  rgmii_txc,
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd,
  input  logic                  rgmii_rxc,
  input  logic                  rgmii_rx_ctl,
  input  logic [3:0]            rgmii_rxd,

  input  logic                  spi_sck,
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  output logic                  irq_n,
  output logic [3:0]            status_led,
  output logic                  mdc,
  inout  wire                   mdio,
  output logic                  phy_reset_n,

  output logic                  core_clk,
  output logic                  core_rst_n,
  output logic                  dec_clk,
  output logic                  dec_rst_n,

  output logic [5:0]            msg_valid,
  output link_msg_t [5:0]       msg,
  output logic [5:0]            link_sync,
  output logic [47:0]           time_base,
  output logic                  time_restart,
  output logic [5:0]            slice_enable,
  output logic [5:0][1:0]       slice_group,
  output logic [2:0][21:0]      group_delay,

  input  logic                  hr_cmd_valid,
  output logic                  hr_cmd_ready,
  input  logic                  hr_cmd_write,
  input  logic [22:0]           hr_cmd_addr,
  input  logic [5:0]            hr_cmd_words,
  input  logic                  hr_wdata_valid,
  output logic                  hr_wdata_ready,
  input  logic [31:0]           hr_wdata,
  output logic                  hr_rdata_valid,
  output logic [31:0]           hr_rdata,
  output logic                  hr_rdata_error,
  output logic                  hr_write_done,
  output logic                  hr_restart,

  input  logic                  ts_valid,
  output logic                  ts_ready,
  input  logic [31:0]           ts_word,
  input  logic                  ts_first,
  input  logic                  ts_last,
  input  logic [1:0]            ts_stream,
  input  logic                  ts_gap,

  input  logic                  core_variant,
  input  logic [5:0]            core_locked,
  input  logic [NUM_EVENTS-1:0] core_events,
  input  logic [5:0]            core_packet_lost,
  input  logic [5:0]            core_record_lost,
  input  logic                  core_jitter_valid,
  input  logic [1:0]            core_jitter_group,
  input  logic [21:0]           core_jitter_value
);
  // clocks and resets
  logic        hram_clk, hram_clk90, eth_clk, eth_clk90, ts_clk;
  logic [2:0]  pll_locked;
  logic        hram_rst_n, eth_rst_n, eth_rx_rst_n, ts_rst_n;
  logic [5:0]  cap_rst_n;
  logic [11:0] soft_reset;

  clk_reset u_clk_reset (
    .osc_25m, .ref_27m,
    .rst_pad_n (reset_n),
    .soft_reset,
    .core_clk, .hram_clk, .hram_clk90, .dec_clk, .eth_clk, .eth_clk90, .ts_clk,
    .pll_locked,
    .cap_clk   (link_clk),
    .eth_rx_clk(rgmii_rxc),
    .core_rst_n, .dec_rst_n, .hram_rst_n, .eth_rst_n, .ts_rst_n, .cap_rst_n, .eth_rx_rst_n
  );

  // local copies of the core_clk reset for the units beside their own pins,
  // released one cycle after core_rst_n, so that no reset net crosses the die
  logic boundary_rst_n, mac_side_rst_n, hram_side_rst_n, ts_side_rst_n, mdio_rst_n;

  keep_register #(.NAME("shell_reset")) u_boundary_reset (.clk(core_clk), .rst_n(core_rst_n), .d(1'b1), .q(boundary_rst_n));
  keep_register #(.NAME("shell_reset")) u_mac_reset (.clk(core_clk), .rst_n(core_rst_n), .d(1'b1), .q(mac_side_rst_n));
  keep_register #(.NAME("shell_reset")) u_hram_reset (.clk(core_clk), .rst_n(core_rst_n), .d(1'b1), .q(hram_side_rst_n));
  keep_register #(.NAME("shell_reset")) u_ts_reset (.clk(core_clk), .rst_n(core_rst_n), .d(1'b1), .q(ts_side_rst_n));
  keep_register #(.NAME("shell_reset")) u_mdio_reset (.clk(core_clk), .rst_n(core_rst_n), .d(1'b1), .q(mdio_rst_n));

  // link receivers
  logic [5:0] link_valid, link_aligned;
  link_msg_t  link_msg [6];
  logic [5:0] ev_framing, ev_command, ev_overflow, ev_link_drop;

  for (genvar link = 0; link < 6; link++) begin : g_link
    link_rx #(.LINK(link)) u_link (
      .pad_clk         (link_clk[link]),
      .pad_data        (link_data[link]),
      .cap_rst_n       (cap_rst_n[link]),
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .msg_valid       (link_valid[link]),
      .msg             (link_msg[link]),
      .aligned         (link_aligned[link]),
      .ev_framing      (ev_framing[link]),
      .ev_command      (ev_command[link]),
      .ev_overflow     (ev_overflow[link]),
      .ev_crossing_drop(ev_link_drop[link])
    );
  end

  // timestamp
  logic        ts_command_valid, ts_busy, ts_running, ts_time_restart;
  logic [3:0]  ts_command;
  logic [47:0] ts_counter, ts_time_base;
  logic        ev_broadcast, ev_ts_event;

  timestamp u_timestamp (
    .ts_clk, .ts_rst_n,
    .clk            (core_clk),
    .rst_n          (ts_side_rst_n),
    .command_valid  (ts_command_valid),
    .command        (ts_command),
    .command_busy   (ts_busy),
    .counter        (ts_counter),
    .counter_running(ts_running),
    .time_base      (ts_time_base),
    .time_restart   (ts_time_restart),
    .broadcast_out  (ts_broadcast),
    .ev_broadcast,
    .ev_event       (ev_ts_event)
  );

  // hyperram controller behind its boundary buffers
  // the device itself is reset only by the pin and by PLL A, never by
  // SOFT_RESET bit 2
  logic hram_device_rst_n;

  reset_sync u_hram_device_reset (.clk(hram_clk), .arst_n(reset_n && pll_locked[0]), .rst_n(hram_device_rst_n));

  logic        cmd_valid, cmd_ready, cmd_write;
  logic [22:0] cmd_addr;
  logic [5:0]  cmd_words;
  logic        wdata_valid, wdata_ready;
  logic [31:0] wdata;
  logic        rdata_valid, rdata_error, write_done, restart, hram_ready, ev_hram_xreset, hram_buffer_rst_n;
  logic [31:0] rdata;

  // the buffers are reset with the controller's crossing, so words from
  // before a hram_clk reset are dropped there
  boundary_rx #(.WIDTH(30), .RELAYS(1)) u_cmd_in (
    .clk       (core_clk),
    .rst_n     (hram_buffer_rst_n),
    .link_valid(hr_cmd_valid),
    .link_data ({hr_cmd_write, hr_cmd_addr, hr_cmd_words}),
    .link_ready(hr_cmd_ready),
    .out_valid (cmd_valid),
    .out_ready (cmd_ready),
    .out_data  ({cmd_write, cmd_addr, cmd_words})
  );

  boundary_rx #(.WIDTH(32), .RELAYS(1)) u_wdata_in (
    .clk       (core_clk),
    .rst_n     (hram_buffer_rst_n),
    .link_valid(hr_wdata_valid),
    .link_data (hr_wdata),
    .link_ready(hr_wdata_ready),
    .out_valid (wdata_valid),
    .out_ready (wdata_ready),
    .out_data  (wdata)
  );

  logic        hram_train_enable, hram_train_start;
  logic [19:0] hram_train_period;
  logic [11:0] hram_train_status;
  logic [31:0] hram_train_taps [9];
  logic        ev_hram_strobe, ev_hram_train_fail, ev_hram_align_move;

  hyperram_ctrl u_hyperram (
    .hram_clk, .hram_clk90, .hram_rst_n,
    .device_rst_n   (hram_device_rst_n),
    .clk        (core_clk),
    .rst_n      (hram_side_rst_n),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_words,
    .wdata_valid, .wdata_ready, .wdata,
    .rdata_valid, .rdata, .rdata_error, .write_done, .restart,
    .ready          (hram_ready),
    .buffer_rst_n   (hram_buffer_rst_n),
    .train_enable   (hram_train_enable),
    .train_interval (hram_train_period),
    .train_start    (hram_train_start),
    .train_status   (hram_train_status),
    .train_taps     (hram_train_taps),
    .ev_strobe_error(ev_hram_strobe),
    .ev_train_failed(ev_hram_train_fail),
    .ev_align_moved (ev_hram_align_move),
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n, .hr_rwds, .hr_dq,
    .ev_crossing_reset(ev_hram_xreset)
  );

  // mac behind its boundary buffer
  logic        stream_valid, stream_ready, stream_first, stream_last, stream_gap;
  logic        mac_ready;
  logic [31:0] stream_word;
  logic [1:0]  stream_id;
  logic [47:0] own_mac, dest_mac [3];
  logic [31:0] own_ip, dest_ip [3];
  logic [15:0] dest_port [3], src_port [3];
  logic [2:0]  rtp_enable, group_enable;
  logic [2:0]  ev_datagram;
  logic        ev_frame_tx, ev_arp_reply, ev_rx_drop, ev_fifo_drop;

  boundary_rx #(.WIDTH(37), .RELAYS(1)) u_stream_in (
    .clk       (core_clk),
    .rst_n     (mac_side_rst_n),
    .link_valid(ts_valid),
    .link_data ({ts_word, ts_first, ts_last, ts_stream, ts_gap}),
    .link_ready(ts_ready),
    .out_valid (stream_valid),
    .out_ready (stream_ready),
    .out_data  ({stream_word, stream_first, stream_last, stream_id, stream_gap})
  );

  // a disabled group's packets are discarded here, and counted by their
  // first word
  logic [2:0] mac_discard;

  assign stream_ready = group_enable[stream_id] ? mac_ready : 1'b1;

  always_ff @(posedge core_clk or negedge mac_side_rst_n)
    if (!mac_side_rst_n) mac_discard <= '0;
    else
      for (int group = 0; group < 3; group++)
        mac_discard[group] <= stream_valid && stream_first && stream_id == 2'(group) && !group_enable[group];

  eth_mac u_mac (
    .eth_clk, .eth_clk90, .eth_rst_n,
    .eth_rx_clk (rgmii_rxc),
    .eth_rx_rst_n,
    .clk        (core_clk),
    .rst_n      (mac_side_rst_n),
    .ts_valid   (stream_valid && group_enable[stream_id]),
    .ts_ready   (mac_ready),
    .ts_word    (stream_word),
    .ts_first   (stream_first),
    .ts_last    (stream_last),
    .ts_stream  (stream_id),
    .ts_gap     (stream_gap),
    .own_mac, .own_ip, .dest_mac, .dest_ip, .dest_port, .src_port, .rtp_enable,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rx_ctl, .rgmii_rxd,
    .ev_datagram, .ev_frame_tx, .ev_arp_reply, .ev_rx_drop, .ev_fifo_drop
  );

  // register port
  logic [NUM_EVENTS-1:0] events, core_events_q;
  logic [31:0]           status;
  logic [5:0]            locked_q;
  logic                  variant_q;
  logic                  ev_refused;
  logic                  irq;
  logic [5:0]            reg_slice_enable;
  logic [1:0]            reg_slice_group [6];
  logic [21:0]           reg_group_delay [3];
  logic                  mdio_start, mdio_read, mdio_busy, mdio_no_response, mdio_drive_low, phy_reset;
  logic [4:0]            mdio_phy_address, mdio_register_address;
  logic [15:0]           mdio_write_data, mdio_read_data;

  logic [5:0]  packet_lost_q, record_lost_q;
  logic        jitter_valid_q;
  logic [1:0]  jitter_group_q;
  logic [21:0] jitter_value_q;

  always_ff @(posedge core_clk or negedge boundary_rst_n)
    if (!boundary_rst_n) begin
      core_events_q  <= '0;
      locked_q       <= '0;
      packet_lost_q  <= '0;
      record_lost_q  <= '0;
      jitter_valid_q <= 1'b0;
    end else begin
      core_events_q  <= core_events;
      locked_q       <= core_locked;
      packet_lost_q  <= core_packet_lost;
      record_lost_q  <= core_record_lost;
      jitter_valid_q <= core_jitter_valid;
    end

  always_ff @(posedge core_clk) begin
    jitter_group_q <= core_jitter_group;
    jitter_value_q <= core_jitter_value;
  end

  always_ff @(posedge core_clk) variant_q <= core_variant;

  always_comb begin
    events = core_events_q;
    for (int link = 0; link < 6; link++) begin
      events[slice_event(link, EV_LINK_FRAMING)]  = ev_framing[link];
      events[slice_event(link, EV_LINK_COMMAND)]  = ev_command[link];
      events[slice_event(link, EV_LINK_OVERFLOW)] = ev_overflow[link];
      events[slice_event(link, EV_CROSSING_DROP)] = core_events_q[slice_event(link, EV_CROSSING_DROP)] |
                                                    ev_link_drop[link];
    end
    for (int group = 0; group < 3; group++)
      events[group_event(group, EV_GROUP_DATAGRAM)] = ev_datagram[group];
    events[global_event(EV_HRAM_WRITE_DONE)] = write_done;
    events[global_event(EV_HRAM_XRESET)]     = ev_hram_xreset;
    events[global_event(EV_HRAM_TRAIN_FAIL)] = ev_hram_train_fail;
    events[global_event(EV_HRAM_ALIGN_MOVE)] = ev_hram_align_move;
    events[global_event(EV_MAC_FRAME_TX)]    = ev_frame_tx;
    events[global_event(EV_MAC_ARP_REPLY)]   = ev_arp_reply;
    events[global_event(EV_MAC_RX_DROP)]     = ev_rx_drop;
    events[global_event(EV_MAC_FIFO_DROP)]   = ev_fifo_drop;
    events[global_event(EV_TS_BROADCAST)]    = ev_broadcast;
    events[global_event(EV_TS_EVENT)]        = ev_ts_event;
    events[global_event(EV_REG_REFUSED)]     = ev_refused;
  end

  // the links' bits come from the boundary copy, beside the core, and not from
  // the link's core side, whose crossing clear would otherwise be timed up to
  // the register file
  assign status = {14'd0, ts_busy, ts_running, hram_ready, locked_q, link_sync, pll_locked};

  // the shell is one netlist for both variants, so the variant arrives as a signal
  spi_regs u_regs (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .variant    (variant_q),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq,
    .events, .status,
    .ts_counter (ts_counter),
    .time_base  (ts_time_base),
    .ts_busy,
    .soft_reset,
    .slice_enable(reg_slice_enable),
    .slice_group (reg_slice_group),
    .group_delay (reg_group_delay),
    .dest_ip, .dest_port, .src_port, .dest_mac, .group_enable, .rtp_enable,
    .own_mac, .own_ip,
    .ts_command_valid, .ts_command,
    .hram_train_enable, .hram_train_period, .hram_train_start,
    .hram_train_status, .hram_train_taps,
    .hram_strobe_error(ev_hram_strobe),
    .packet_lost (packet_lost_q),
    .record_lost (record_lost_q),
    .mac_discard,
    .jitter_valid(jitter_valid_q),
    .jitter_group(jitter_group_q),
    .jitter_value(jitter_value_q),
    .ev_refused,
    .mdio_start, .mdio_read, .mdio_phy_address, .mdio_register_address, .mdio_write_data,
    .mdio_busy, .mdio_read_data, .mdio_no_response,
    .phy_reset
  );

  // PHY management, 1.96 MHz MDC
  mdio_master #(.HALF_PERIOD(25)) u_mdio (
    .clk             (core_clk),
    .rst_n           (mdio_rst_n),
    .start           (mdio_start),
    .read            (mdio_read),
    .phy_address     (mdio_phy_address),
    .register_address(mdio_register_address),
    .write_data      (mdio_write_data),
    .busy            (mdio_busy),
    .read_data       (mdio_read_data),
    .no_response     (mdio_no_response),
    .mdc,
    .mdio_drive_low,
    .mdio_in         (mdio)
  );

  // the pin is only ever pulled low, and the board pull-up makes the ones
  assign mdio        = mdio_drive_low ? 1'b0 : 1'bz;
  assign phy_reset_n = reset_n && !phy_reset;

  // boundary registers on the shell side; only the valid flags are reset
  always_ff @(posedge core_clk or negedge boundary_rst_n)
    if (!boundary_rst_n) begin
      msg_valid      <= '0;
      link_sync      <= '0;
      time_restart   <= 1'b0;
      slice_enable   <= '0;
      hr_rdata_valid <= 1'b0;
      hr_rdata_error <= 1'b0;
      hr_write_done  <= 1'b0;
      hr_restart     <= 1'b0;
    end else begin
      msg_valid      <= link_valid;
      link_sync      <= link_aligned;
      time_restart   <= ts_time_restart;
      slice_enable   <= reg_slice_enable;
      hr_rdata_valid <= rdata_valid;
      hr_rdata_error <= rdata_valid && rdata_error;
      hr_write_done  <= write_done;
      hr_restart     <= restart;
    end

  always_ff @(posedge core_clk) begin
    time_base <= ts_time_base;
    hr_rdata  <= rdata;
    for (int link = 0; link < 6; link++) begin
      msg[link]         <= link_msg[link];
      slice_group[link] <= reg_slice_group[link];
    end
    for (int group = 0; group < 3; group++) group_delay[group] <= reg_group_delay[group];
  end

  // outputs straight from flip-flops

  always_ff @(posedge core_clk or negedge boundary_rst_n)
    if (!boundary_rst_n) begin
      irq_n      <= 1'b1;
      status_led <= '0;
    end else begin
      irq_n      <= ~irq;
      status_led <= {hram_ready, |link_sync, &pll_locked, ts_running};
    end
endmodule
