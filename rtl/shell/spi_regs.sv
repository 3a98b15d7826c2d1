module spi_regs
  import c2rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  variant,

  input  logic                  spi_sck,
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  output logic                  irq,

  input  logic [NUM_EVENTS-1:0] events,
  input  logic [31:0]           status,
  input  logic [47:0]           ts_counter,
  input  logic [47:0]           time_base,
  input  logic                  ts_busy,

  output logic [11:0]           soft_reset,
  output logic [5:0]            slice_enable,
  output logic [1:0]            slice_group [6],
  output logic [21:0]           group_delay [3],
  output logic [31:0]           dest_ip [3],
  output logic [15:0]           dest_port [3],
  output logic [15:0]           src_port [3],
  output logic [47:0]           dest_mac [3],
  output logic [2:0]            group_enable,
  output logic [2:0]            rtp_enable,
  output logic [47:0]           own_mac,
  output logic [31:0]           own_ip,
  output logic                  ts_command_valid,
  output logic [3:0]            ts_command,
  output logic                  mdio_start,
  output logic                  mdio_read,
  output logic [4:0]            mdio_phy_address,
  output logic [4:0]            mdio_register_address,
  output logic [15:0]           mdio_write_data,
  input  logic                  mdio_busy,
  input  logic [15:0]           mdio_read_data,
  input  logic                  mdio_no_response,
  output logic                  phy_reset,

  output logic                  hram_train_enable,
  output logic [19:0]           hram_train_period,
  output logic                  hram_train_start,
  input  logic [11:0]           hram_train_status,
  input  logic [31:0]           hram_train_taps [9],
  input  logic                  hram_strobe_error,

  input  logic [5:0]            packet_lost,
  input  logic [5:0]            record_lost,
  input  logic [2:0]            mac_discard,
  input  logic                  jitter_valid,
  input  logic [1:0]            jitter_group,
  input  logic [21:0]           jitter_value,

  output logic                  ev_refused
);
  // one netlist serves both variants, so the variant is an input
  logic [1:0]  group_count;
  logic [31:0] id_value;

  assign group_count = variant ? 2'(NUM_GROUPS) : 2'd1;
  assign id_value    = variant ? 32'hC2B0_0001 : 32'hC2A0_0001;
  localparam logic [31:0] BUILD_VALUE = 32'h0001_0000;
  localparam logic [21:0] DELAY_RESET = 22'd202500;

  // PHY wait after its reset. The 100 ms are assumed to cover a typical
  // gigabit PHY, and the host can write its own figure.
  localparam logic [19:0] PHY_READY_RESET        = 20'd100_000;
  localparam int          CYCLES_PER_MICROSECOND = 100;

  localparam logic [15:0] ADDR_ID           = 16'h000;
  localparam logic [15:0] ADDR_BUILD        = 16'h004;
  localparam logic [15:0] ADDR_SOFT_RESET   = 16'h008;
  localparam logic [15:0] ADDR_STATUS       = 16'h00C;
  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h010;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h014;
  localparam logic [15:0] ADDR_SLICE_CONFIG = 16'h018;
  localparam logic [15:0] ADDR_TS_LO        = 16'h020;
  localparam logic [15:0] ADDR_TS_HI        = 16'h024;
  localparam logic [15:0] ADDR_BASE_LO      = 16'h028;
  localparam logic [15:0] ADDR_BASE_HI      = 16'h02C;
  localparam logic [15:0] ADDR_TS_COMMAND   = 16'h030;
  localparam logic [15:0] ADDR_OWN_MAC_HI   = 16'h0A0;
  localparam logic [15:0] ADDR_OWN_MAC_LO   = 16'h0A4;
  localparam logic [15:0] ADDR_OWN_IP       = 16'h0A8;
  localparam logic [15:0] ADDR_HRAM_CONTROL = 16'h0B0;
  localparam logic [15:0] ADDR_HRAM_PERIOD  = 16'h0B4;
  localparam logic [15:0] ADDR_HRAM_STATUS  = 16'h0B8;
  localparam logic [15:0] ADDR_HRAM_TAP     = 16'h0BC;

  // group block at 0x040 + 0x20 g, word offsets within it
  localparam logic [2:0] GROUP_DELAY    = 3'd0;
  localparam logic [2:0] GROUP_DEST_IP  = 3'd1;
  localparam logic [2:0] GROUP_PORTS    = 3'd2;
  localparam logic [2:0] GROUP_CONTROL  = 3'd3;
  localparam logic [2:0] GROUP_MAC_HI   = 3'd4;
  localparam logic [2:0] GROUP_MAC_LO   = 3'd5;

  // statistics block at 0x100 + 0x40 g, word offsets within it
  localparam logic [3:0] STATS_CONTROL = 4'd0;
  localparam logic [3:0] STATS_LIMIT   = 4'd9;

  // PHY management block
  localparam logic [15:0] ADDR_MDIO_COMMAND = 16'h0E0;
  localparam logic [15:0] ADDR_MDIO_STATUS  = 16'h0E4;
  localparam logic [15:0] ADDR_PHY_CONTROL  = 16'h0E8;
  localparam logic [15:0] ADDR_PHY_READY    = 16'h0EC;

  // local reset of the register file, its serial port and its counters
  logic regs_rst_n;

  keep_register #(.NAME("regs_reset")) u_regs_reset (.clk, .rst_n, .d(1'b1), .q(regs_rst_n));

  // serial port
  logic        write_valid, fetch_request, word_loaded, word_sent;
  logic [15:0] write_address, fetch_address;
  logic [31:0] write_data, fetch_data;

  spi_frame u_frame (
    .clk(clk), .rst_n(regs_rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .write_valid(write_valid), .write_address(write_address), .write_data(write_data),
    .fetch_request(fetch_request), .fetch_address(fetch_address), .fetch_data(fetch_data),
    .word_loaded(word_loaded), .word_sent(word_sent)
  );

  // inputs from other units
  logic [NUM_EVENTS-1:0] events_q;
  logic [31:0]           status_q;

  always_ff @(posedge clk or negedge regs_rst_n)
    if (!regs_rst_n) events_q <= '0;
    else        events_q <= events;

  logic [5:0]  packet_lost_q, record_lost_q;
  logic [2:0]  mac_discard_q;
  logic        jitter_valid_q;
  logic [1:0]  jitter_group_q;
  logic [21:0] jitter_value_q;

  always_ff @(posedge clk or negedge regs_rst_n)
    if (!regs_rst_n) begin
      packet_lost_q  <= '0;
      record_lost_q  <= '0;
      mac_discard_q  <= '0;
      jitter_valid_q <= 1'b0;
    end else begin
      packet_lost_q  <= packet_lost;
      record_lost_q  <= record_lost;
      mac_discard_q  <= mac_discard;
      jitter_valid_q <= jitter_valid;
    end

  always_ff @(posedge clk) begin
    jitter_group_q <= jitter_group;
    jitter_value_q <= jitter_value;
  end

  sync_bits #(.WIDTH(32)) u_status (.clk(clk), .rst_n(regs_rst_n), .d(status), .q(status_q));

  // address decode
  function automatic logic is_group(input logic [15:5] address);
    return address[15:8] == 8'h00 && address[7:5] >= 3'd2 && address[7:5] <= 3'd4;
  endfunction

  function automatic int group_of(input logic [7:5] address);
    return int'(address) - 2;
  endfunction

  function automatic logic is_stats(input logic [15:6] address);
    return address[15:8] == 8'h01 && address[7:6] != 2'd3;
  endfunction

  function automatic logic is_counter(input logic [15:2] address);
    return address[15:10] == 6'b000001 && address[9:2] < 8'(NUM_EVENTS);
  endfunction

  // range checks against constants as plain logic, which takes fewer LUTs
  // than a carry chain: each nibble is compared alone and the results are
  // joined in a tree, most significant nibble first
  function automatic logic below(input logic [31:0] value, input logic [31:0] limit);
    logic [7:0] less, equal;
    for (int nibble = 0; nibble < 8; nibble++) begin
      less[nibble]  = 1'b0;
      for (int bit_index = 4 * nibble; bit_index < 4 * nibble + 4; bit_index++)
        less[nibble] = limit[bit_index] ? !value[bit_index] || less[nibble] : !value[bit_index] && less[nibble];
      equal[nibble] = value[4 * nibble +: 4] == limit[4 * nibble +: 4];
    end
    for (int width = 1; width < 8; width *= 2)
      for (int nibble = 0; nibble < 8; nibble += 2 * width) begin
        less[nibble]  = less[nibble + width] || (equal[nibble + width] && less[nibble]);
        equal[nibble] = equal[nibble + width] && equal[nibble];
      end
    return less[0];
  endfunction

  // counters
  logic        counter_valid, counter_clear, counter_done;
  logic [7:0]  counter_index;
  logic [31:0] counter_value;

  // group events 4 and 5 come from the group statistics, or-ed into event
  // inputs that the shell leaves at 0
  logic [NUM_EVENTS-1:0] counter_events;
  logic [2:0]            ev_group_error, ev_group_jitter;

  always_comb begin
    counter_events = events_q;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      counter_events[group_event(group, EV_GROUP_PACKET_ERR)] = events_q[group_event(group, EV_GROUP_PACKET_ERR)]
                                                                | ev_group_error[group];
      counter_events[group_event(group, EV_GROUP_JITTER)]     = events_q[group_event(group, EV_GROUP_JITTER)]
                                                                | ev_group_jitter[group];
    end
  end

  reg_counters #(.COUNT(NUM_EVENTS)) u_counters (
    .clk(clk), .rst_n(regs_rst_n), .events(counter_events),
    .host_valid(counter_valid), .host_clear(counter_clear), .host_index(counter_index),
    .host_done(counter_done), .host_value(counter_value)
  );

  always_comb begin
    counter_valid = 1'b0;
    counter_clear = 1'b0;
    counter_index = fetch_address[9:2];
    if (write_valid && is_counter(write_address[15:2])) begin
      counter_valid = 1'b1;
      counter_clear = 1'b1;
      counter_index = write_address[9:2];
    end else if (fetch_request && is_counter(fetch_address[15:2])) begin
      counter_valid = 1'b1;
    end
  end

  // write decode
  // a write is decoded and range-checked in the cycle after write_valid and
  // applied in the next, so no compare or refusal sits in front of an enable
  logic        apply_valid;
  logic [31:0] apply_data;
  logic [2:0]  apply_field;
  logic        hit_soft_reset, hit_irq_status, hit_irq_enable, hit_slice_config, hit_ts_command;
  logic        hit_own_mac_hi, hit_own_mac_lo, hit_own_ip, hit_mdio_command, hit_phy_control, hit_phy_ready;
  logic        hit_hram_control, hit_hram_period, hit_hram_status;
  logic [NUM_GROUPS-1:0] hit_group;
  logic [1:0]  apply_stats_group;
  logic        slice_config_bad, command_bad, delay_bad, mdio_bad, period_bad;
  logic        group_value_bad;
  logic        phy_waiting;

  always_comb begin
    group_value_bad = 1'b0;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      group_value_bad |= write_data[7 + 2 * slice -: 2] == 2'd3;
  end

  // the statistics take a snapshot and clear strobe per group from
  // flip-flops of their own, because those strobes reach the statistics'
  // counters and snapshot registers in their cycle
  logic [NUM_GROUPS-1:0] apply_stats_snapshot, apply_stats_clear;
  logic                  apply_stats_limit;

  always_ff @(posedge clk or negedge regs_rst_n)
    if (!regs_rst_n) begin
      apply_valid          <= 1'b0;
      apply_stats_snapshot <= '0;
      apply_stats_clear    <= '0;
      apply_stats_limit    <= 1'b0;
    end else begin
      apply_valid <= write_valid;
      for (int group = 0; group < NUM_GROUPS; group++) begin
        automatic logic control = write_valid && is_stats(write_address[15:6]) && write_address[7:6] == 2'(group)
                                  && group < group_count && write_address[5:2] == STATS_CONTROL;
        apply_stats_snapshot[group] <= control && write_data[0];
        apply_stats_clear[group]    <= control && write_data[1];
      end
      apply_stats_limit <= write_valid && is_stats(write_address[15:6]) && write_address[7:6] < group_count
                           && write_address[5:2] == STATS_LIMIT;
    end

  always_ff @(posedge clk) begin
    apply_data       <= write_data;
    apply_field      <= write_address[4:2];
    hit_soft_reset   <= write_address == ADDR_SOFT_RESET;
    hit_irq_status   <= write_address == ADDR_IRQ_STATUS;
    hit_irq_enable   <= write_address == ADDR_IRQ_ENABLE;
    hit_slice_config <= write_address == ADDR_SLICE_CONFIG;
    hit_ts_command   <= write_address == ADDR_TS_COMMAND;
    hit_own_mac_hi   <= write_address == ADDR_OWN_MAC_HI;
    hit_own_mac_lo   <= write_address == ADDR_OWN_MAC_LO;
    hit_own_ip       <= write_address == ADDR_OWN_IP;
    hit_mdio_command <= write_address == ADDR_MDIO_COMMAND;
    hit_phy_control  <= write_address == ADDR_PHY_CONTROL;
    hit_phy_ready    <= write_address == ADDR_PHY_READY;
    hit_hram_control <= write_address == ADDR_HRAM_CONTROL;
    hit_hram_period  <= write_address == ADDR_HRAM_PERIOD;
    hit_hram_status  <= write_address == ADDR_HRAM_STATUS;
    for (int group = 0; group < NUM_GROUPS; group++)
      hit_group[group] <= is_group(write_address[15:5]) && group_of(write_address[7:5]) == group
                          && group < group_count;
    apply_stats_group <= write_address[7:6];
    slice_config_bad <= variant && group_value_bad;
    command_bad      <= ts_busy || !(write_data[3:0] == CMD_TS_RESET || write_data[3:0] == CMD_TS_START
                                     || write_data[3:0] == CMD_TS_STOP);
    delay_bad        <= below(write_data, 32'(DELAY_MIN)) || below(32'(DELAY_MAX), write_data);
    mdio_bad         <= mdio_busy || mdio_start || phy_waiting;
    period_bad       <= below(write_data, 32'd20) || below(32'd1_000_000, write_data);
  end

  // registers
  logic [10:0] soft_levels;
  logic [4:0]  irq_status, irq_enable;
  logic [15:0] ts_high_hold, base_high_hold;
  logic        refuse;
  logic [4:0]  irq_set;

  assign refuse = apply_valid && ((hit_slice_config && slice_config_bad) || (hit_ts_command && command_bad)
                                  || (hit_mdio_command && mdio_bad) || (hit_hram_period && period_bad)
                                  || (|hit_group && apply_field == GROUP_DELAY && delay_bad));

  assign irq_set[0] = refuse;
  always_comb begin
    irq_set[1] = 1'b0;
    irq_set[2] = 1'b0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      irq_set[1] |= events_q[slice_event(slice, EV_ABSENT)];
      irq_set[2] |= events_q[slice_event(slice, EV_RING_OVERFLOW)];
    end
    irq_set[3] = events_q[global_event(EV_HRAM_XRESET)];
    irq_set[4] = events_q[global_event(EV_HRAM_TRAIN_FAIL)];
  end

  always_ff @(posedge clk or negedge regs_rst_n)
    if (!regs_rst_n) begin
      soft_levels      <= '0;
      irq_status       <= '0;
      irq_enable       <= '0;
      slice_enable     <= 6'h3F;
      for (int slice = 0; slice < NUM_SLICES; slice++) slice_group[slice] <= 2'd0;
      own_mac          <= 48'h02_00_00_00_00_01;
      own_ip           <= 32'hC0A8_0164;
      ts_command_valid <= 1'b0;
      ts_command       <= '0;
      ev_refused       <= 1'b0;
      irq              <= 1'b0;
    end else begin
      ts_command_valid <= 1'b0;
      ev_refused       <= refuse;
      irq              <= |(irq_status & irq_enable);

      if (apply_valid && hit_irq_status)
        irq_status <= (irq_status & ~apply_data[4:0]) | irq_set;
      else
        irq_status <= irq_status | irq_set;

      if (apply_valid) begin
        if (hit_soft_reset) soft_levels <= apply_data[11:1];
        if (hit_irq_enable) irq_enable <= apply_data[4:0];
        if (hit_slice_config && !slice_config_bad) begin
          slice_enable <= apply_data[5:0];
          if (variant)
            for (int slice = 0; slice < NUM_SLICES; slice++)
              slice_group[slice] <= apply_data[7 + 2 * slice -: 2];
        end
        if (hit_ts_command && !command_bad) begin
          ts_command_valid <= 1'b1;
          ts_command       <= apply_data[3:0];
        end
        if (hit_own_mac_hi) own_mac[47:32] <= apply_data[15:0];
        if (hit_own_mac_lo) own_mac[31:0] <= apply_data;
        if (hit_own_ip)     own_ip <= apply_data;
      end
    end

  // group settings
  // variant A has one group, so the others read 0 and drive 0
  logic [21:0] group_delay_q [NUM_GROUPS];
  logic [31:0] dest_ip_q [NUM_GROUPS];
  logic [15:0] dest_port_q [NUM_GROUPS], src_port_q [NUM_GROUPS];
  logic [47:0] dest_mac_q [NUM_GROUPS];
  logic [NUM_GROUPS-1:0] group_enable_q, rtp_enable_q;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : gen_group
    always_ff @(posedge clk or negedge regs_rst_n)
      if (!regs_rst_n) begin
        group_delay_q[group]  <= DELAY_RESET;
        dest_ip_q[group]      <= 32'hEF00_0001 + 32'(group);
        dest_port_q[group]    <= 16'(5000 + group);
        src_port_q[group]     <= 16'(5000 + group);
        group_enable_q[group] <= group == 0;
        rtp_enable_q[group]   <= 1'b1;
        dest_mac_q[group]     <= 48'h01_00_5E_00_00_01 + 48'(group);
      end else if (apply_valid && hit_group[group]) begin
        case (apply_field)
          GROUP_DELAY:   if (!delay_bad) group_delay_q[group] <= apply_data[21:0];
          GROUP_DEST_IP: dest_ip_q[group] <= apply_data;
          GROUP_PORTS: begin
            dest_port_q[group] <= apply_data[31:16];
            src_port_q[group]  <= apply_data[15:0];
          end
          GROUP_CONTROL: begin
            group_enable_q[group] <= apply_data[0];
            rtp_enable_q[group]   <= apply_data[1];
          end
          GROUP_MAC_HI:  dest_mac_q[group][47:32] <= apply_data[15:0];
          GROUP_MAC_LO:  dest_mac_q[group][31:0] <= apply_data;
          default: ;
        endcase
      end

    assign group_delay[group]  = group < group_count ? group_delay_q[group] : '0;
    assign dest_ip[group]      = group < group_count ? dest_ip_q[group] : '0;
    assign dest_port[group]    = group < group_count ? dest_port_q[group] : '0;
    assign src_port[group]     = group < group_count ? src_port_q[group] : '0;
    assign dest_mac[group]     = group < group_count ? dest_mac_q[group] : '0;
    assign group_enable[group] = group < group_count && group_enable_q[group];
    assign rtp_enable[group]   = group < group_count && rtp_enable_q[group];
  end

  // group statistics
  logic [5:0]  packet_crc, packet_late, ring_overflow;
  logic [2:0]  packet_out;
  logic [1:0]  stats_group;
  logic [3:0]  stats_field;
  logic [31:0] stats_value;

  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      packet_crc[slice]    = events_q[slice_event(slice, EV_PACKET_CRC)];
      packet_late[slice]   = events_q[slice_event(slice, EV_PACKET_LATE)];
      ring_overflow[slice] = events_q[slice_event(slice, EV_RING_OVERFLOW)];
    end
    for (int group = 0; group < NUM_GROUPS; group++)
      packet_out[group] = events_q[group_event(group, EV_GROUP_PACKET_OUT)];
  end

  group_stats u_stats (
    .clk(clk), .rst_n(regs_rst_n), .group_count,
    .slice_enable, .slice_group,
    .packet_out, .packet_crc,
    .packet_lost     (packet_lost_q),
    .packet_late, .ring_overflow,
    .record_lost     (record_lost_q),
    .mac_discard     (mac_discard_q),
    .jitter_valid    (jitter_valid_q),
    .jitter_group    (jitter_group_q),
    .jitter_value    (jitter_value_q),
    .control_snapshot(apply_stats_snapshot),
    .control_clear   (apply_stats_clear),
    .limit_valid     (apply_stats_limit),
    .limit_group     (apply_stats_group),
    .limit_value     (apply_data[25:4]),
    .read_group      (stats_group),
    .read_field      (stats_field),
    .read_value      (stats_value),
    .ev_error        (ev_group_error),
    .ev_jitter       (ev_group_jitter)
  );

  // PHY management
  logic [26:0] mdio_command;
  logic [19:0] phy_ready_time;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mdio_command   <= '0;
      mdio_start     <= 1'b0;
      phy_reset      <= 1'b0;
      phy_ready_time <= PHY_READY_RESET;
    end else begin
      mdio_start <= apply_valid && hit_mdio_command && !mdio_bad;
      if (apply_valid && hit_mdio_command && !mdio_bad) mdio_command <= apply_data[26:0];
      if (apply_valid && hit_phy_control) phy_reset <= apply_data[0];
      if (apply_valid && hit_phy_ready) phy_ready_time <= apply_data[19:0];
    end

  assign mdio_read             = mdio_command[26];
  assign mdio_phy_address      = mdio_command[25:21];
  assign mdio_register_address = mdio_command[20:16];
  assign mdio_write_data       = mdio_command[15:0];

  // PHY reset recovery
  // The wait also starts at a core reset from SOFT_RESET, which leaves the PHY
  // alone, because this block cannot tell that reset from the reset pin.
  logic [6:0]  microsecond_tick;
  logic [19:0] phy_elapsed;
  logic        phy_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      microsecond_tick <= '0;
      phy_elapsed      <= '0;
      phy_ready        <= 1'b0;
    end else if (phy_reset) begin
      microsecond_tick <= '0;
      phy_elapsed      <= '0;
      phy_ready        <= 1'b0;
    end else if (!phy_ready) begin
      phy_ready <= phy_elapsed >= phy_ready_time;
      if (microsecond_tick == 7'(CYCLES_PER_MICROSECOND - 1)) begin
        microsecond_tick <= '0;
        phy_elapsed      <= phy_elapsed + 20'd1;
      end else begin
        microsecond_tick <= microsecond_tick + 7'd1;
      end
    end

  assign phy_waiting = phy_reset || !phy_ready;

  // hyperram read training
  // the training status and taps are read straight from the controller's
  // core_clk registers, which it updates one word at a time
  logic        hram_strobe_seen;

  always_ff @(posedge clk or negedge regs_rst_n)
    if (!regs_rst_n) begin
      hram_train_enable <= 1'b1;
      hram_train_period <= 20'd100_000;
      hram_train_start  <= 1'b0;
      hram_strobe_seen  <= 1'b0;
    end else begin
      hram_train_start <= apply_valid && hit_hram_control && apply_data[1];
      if (apply_valid && hit_hram_control) hram_train_enable <= apply_data[0];
      if (apply_valid && hit_hram_period && !period_bad) hram_train_period <= apply_data[19:0];
      if (hram_strobe_error)
        hram_strobe_seen <= 1'b1;
      else if (apply_valid && hit_hram_status && apply_data[3])
        hram_strobe_seen <= 1'b0;
    end

  // core soft reset: the stretch counter has no reset because the reset it
  // starts also clears the rest of this block
  logic [4:0] stretch;
  logic       soft_core;
  logic       core_reset_write;

  assign core_reset_write = apply_valid && hit_soft_reset && apply_data[0];

  initial begin
    stretch   = '0;
    soft_core = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_reset_write)     stretch <= 5'd16;
    else if (stretch != '0)   stretch <= stretch - 5'd1;
    soft_core <= core_reset_write || stretch > 5'd1;
  end

  assign soft_reset = {soft_levels, soft_core};

  // reads
  // the address is decoded to small indices in the cycle after the fetch, the
  // values are taken in three groups in the next, and the group is chosen in
  // the third, so no cycle holds a wide compare in front of a wide multiplexer;
  // the frame needs the word 7 SCK periods later
  localparam int NAMED_COUNT = 21;
  localparam logic [15:0] NAMED_ADDRESS [NAMED_COUNT] = '{
    ADDR_ID, ADDR_BUILD, ADDR_SOFT_RESET, ADDR_STATUS,
    ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_SLICE_CONFIG, ADDR_TS_LO,
    ADDR_TS_HI, ADDR_BASE_LO, ADDR_BASE_HI, ADDR_OWN_MAC_HI,
    ADDR_OWN_MAC_LO, ADDR_OWN_IP, ADDR_MDIO_COMMAND, ADDR_MDIO_STATUS,
    ADDR_PHY_CONTROL, ADDR_PHY_READY, ADDR_HRAM_CONTROL, ADDR_HRAM_PERIOD,
    ADDR_HRAM_STATUS
  };

  localparam int GROUP_READ_COPIES = 2;
  localparam int GROUP_READ_SPAN = 32 / GROUP_READ_COPIES;

  // an index, not a state, and Yosys would try to extract it as an FSM
  (* fsm_encoding = "none" *) logic [4:0] named_index;
  logic [3:0]  tap_index;
  logic [1:0]  group_index [GROUP_READ_COPIES];
  logic [2:0]  group_field [GROUP_READ_COPIES];
  logic        named_hit, tap_hit, group_hit, stats_hit, fetch_decoded;
  logic [31:0] named_value, tap_value, group_value;
  logic [31:0] named_held, tap_held, group_held, stats_held;
  logic        named_hit_held, tap_hit_held, group_hit_held, stats_hit_held, select_pending;

  // every named register lies below 0x100 and addresses are word aligned, so the
  // index is a function of address bits 7:2 alone
  logic       named_word_hit;
  logic [4:0] named_word_index;

  always_comb begin
    named_word_hit   = 1'b0;
    named_word_index = '0;
    for (int index = 0; index < NAMED_COUNT; index++)
      if (fetch_address[7:2] == NAMED_ADDRESS[index][7:2]) begin
        named_word_hit   = 1'b1;
        named_word_index = 5'(index);
      end
  end

  always_ff @(posedge clk) begin
    named_hit   <= fetch_address[15:8] == 8'h00 && named_word_hit;
    named_index <= named_word_index;
    tap_hit     <= fetch_address >= ADDR_HRAM_TAP && fetch_address <= ADDR_HRAM_TAP + 16'd32;
    tap_index   <= 4'((fetch_address - ADDR_HRAM_TAP) >> 2);
    group_hit   <= is_group(fetch_address[15:5]) && group_of(fetch_address[7:5]) < group_count;
    stats_hit   <= is_stats(fetch_address[15:6]) && fetch_address[7:6] < group_count;
    stats_group <= fetch_address[7:6];
    stats_field <= fetch_address[5:2];
  end

  always_ff @(posedge clk or negedge regs_rst_n)
    if (!regs_rst_n) begin
      fetch_decoded  <= 1'b0;
      select_pending <= 1'b0;
    end else begin
      fetch_decoded  <= fetch_request && !is_counter(fetch_address[15:2]);
      select_pending <= fetch_decoded;
    end

  always_comb begin
    named_value = '0;
    case (named_index)
      5'd0:  named_value = id_value;
      5'd1:  named_value = BUILD_VALUE;
      5'd2:  named_value = {20'd0, soft_levels, 1'b0};
      5'd3:  named_value = status_q;
      5'd4:  named_value = {27'd0, irq_status};
      5'd5:  named_value = {27'd0, irq_enable};
      5'd6:  begin
        named_value[5:0] = slice_enable;
        for (int slice = 0; slice < NUM_SLICES; slice++)
          named_value[7 + 2 * slice -: 2] = slice_group[slice];
      end
      5'd7:  named_value = ts_counter[31:0];
      5'd8:  named_value = {16'd0, ts_high_hold};
      5'd9:  named_value = time_base[31:0];
      5'd10: named_value = {16'd0, base_high_hold};
      5'd11: named_value = {16'd0, own_mac[47:32]};
      5'd12: named_value = own_mac[31:0];
      5'd13: named_value = own_ip;
      5'd14: named_value = {5'd0, mdio_command};
      5'd15: named_value = {13'd0, phy_waiting, mdio_no_response, mdio_busy || mdio_start, mdio_read_data};
      5'd16: named_value = {31'd0, phy_reset};
      5'd17: named_value = {12'd0, phy_ready_time};
      5'd18: named_value = {31'd0, hram_train_enable};
      5'd19: named_value = {12'd0, hram_train_period};
      5'd20: named_value = {15'd0, hram_train_status[11:3], 4'd0, hram_strobe_seen, hram_train_status[2:0]};
      default: ;
    endcase
  end

  assign tap_value = hram_train_taps[tap_index];

  // group and field of a group register read, one kept copy per half word,
  // each placed beside the group registers it selects. Synthesis folds the
  // statistics select's three low bits into one copy, which both reads share
  for (genvar copy = 0; copy < GROUP_READ_COPIES; copy++) begin : g_group_read
    keep_register #(.WIDTH(5), .NAME("group_read"), .RESET(1'b0)) u_select (
      .clk, .rst_n(regs_rst_n),
      .d ({2'(group_of(fetch_address[7:5])), fetch_address[4:2]}),
      .q ({group_index[copy], group_field[copy]})
    );
  end

  // read from the registers ahead of the variant mask, which group_hit
  // applies, so the read path does not share the mask with the MAC's copy
  always_comb begin
    group_value = '0;
    for (int copy = 0; copy < GROUP_READ_COPIES; copy++) begin
      logic [31:0] word;
      word = '0;
      for (int group = 0; group < NUM_GROUPS; group++)
        if (group_index[copy] == 2'(group))
          case (group_field[copy])
            GROUP_DELAY:   word = {10'd0, group_delay_q[group]};
            GROUP_DEST_IP: word = dest_ip_q[group];
            GROUP_PORTS:   word = {dest_port_q[group], src_port_q[group]};
            GROUP_CONTROL: word = {30'd0, rtp_enable_q[group], group_enable_q[group]};
            GROUP_MAC_HI:  word = {16'd0, dest_mac_q[group][47:32]};
            GROUP_MAC_LO:  word = dest_mac_q[group][31:0];
            default: ;
          endcase
      group_value[copy * GROUP_READ_SPAN +: GROUP_READ_SPAN] = word[copy * GROUP_READ_SPAN +: GROUP_READ_SPAN];
    end
  end

  always_ff @(posedge clk)
    if (fetch_decoded) begin
      named_held     <= named_value;
      tap_held       <= tap_value;
      group_held     <= group_value;
      stats_held     <= stats_value;
      named_hit_held <= named_hit;
      tap_hit_held   <= tap_hit;
      group_hit_held <= group_hit;
      stats_hit_held <= stats_hit;
    end

  // a read prefetches the next word, so the high halves are taken at the
  // LO fetch but shown only once that LO word has really gone out
  logic [15:0] fetched_address, shifting_address, ts_high_pending, base_high_pending;

  always_ff @(posedge clk or negedge regs_rst_n)
    if (!regs_rst_n) begin
      ts_high_hold   <= '0;
      base_high_hold <= '0;
    end else begin
      if (word_sent && shifting_address == ADDR_TS_LO)   ts_high_hold   <= ts_high_pending;
      if (word_sent && shifting_address == ADDR_BASE_LO) base_high_hold <= base_high_pending;
    end

  // a word is fetched before the frame can send it or show its high half
  always_ff @(posedge clk) begin
    if (word_loaded) shifting_address <= fetched_address;
    if (fetch_decoded) begin
      fetched_address <= fetch_address;
      if (fetch_address == ADDR_TS_LO)   ts_high_pending   <= ts_counter[47:32];
      if (fetch_address == ADDR_BASE_LO) base_high_pending <= time_base[47:32];
    end
    if (select_pending)
      fetch_data <= named_hit_held ? named_held : tap_hit_held ? tap_held : group_hit_held ? group_held
                  : stats_hit_held ? stats_held : 32'd0;
    else if (counter_done)
      fetch_data <= counter_value;
  end
endmodule
