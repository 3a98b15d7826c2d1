`timescale 1ns/1ps

module tb_top #(
  parameter int VARIANT = 0
);
  import tb_report_pkg::*;

  localparam int GROUPS = 3;

  // board clocks and reset
  logic    osc_25m = 1'b0;
  logic    ref_27m = 1'b0;
  logic    rgmii_rxc = 1'b0;
  logic    rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;
  logic    reset_n = 1'b0;
  realtime ref_half = 1000.0 / 27.0 / 2.0;

  always #20.0 osc_25m = ~osc_25m;
  always #4.0 rgmii_rxc = ~rgmii_rxc;
  initial begin
    #3.3;
    forever #(ref_half) ref_27m = ~ref_27m;
  end

  // device under test
  wire  [5:0] link_clk, link_data;
  wire        ts_broadcast;
  wire        hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire  [7:0] hr_dq;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        mdc, mdio, phy_reset_n;
  wire        spi_sck, spi_cs_n, spi_mosi, spi_miso, irq_n;
  wire  [3:0] led;

  pullup (mdio);

  c2rx_top #(.VARIANT(VARIANT)) dut (
    .osc_25m(osc_25m), .ref_27m(ref_27m), .reset_n(reset_n),
    .link_clk(link_clk), .link_data(link_data), .ts_broadcast(ts_broadcast),
    .hr_ck(hr_ck), .hr_ck_n(hr_ck_n), .hr_cs_n(hr_cs_n), .hr_reset_n(hr_reset_n),
    .hr_rwds(hr_rwds), .hr_dq(hr_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n), .led(led)
  );

  hyperram_model memory (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hr_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  bit case_read = 1'b0;
  bit links_start = 1'b0;

  for (genvar link = 0; link < 6; link++) begin : gen_link
    link_player player (.link_clk(link_clk[link]), .link_data(link_data[link]));

    initial begin
      wait (case_read);
      player.half_period = link_period_ps[link] / 2000.0;
      player.stop_at_end = stop_link[link];
      wait (links_start);
      player.start($sformatf("%s/link%0d.msg", case_folder, link));
    end
  end

  rgmii_receiver ethernet (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // case files
  string   case_folder;
  real     run_ms = 0.0;
  real     link_period_ps [6];
  int      group_port [GROUPS];
  bit      stop_link [6];
  // keyed by group * KEY_STEP + datagram, because queues picked from an
  // array by a variable index are not reliable in the simulator
  localparam int KEY_STEP = 1 << 20;
  string   expected_payload [int];
  bit      expected_gap [int];
  int      expected_count [GROUPS];
  int      seen_count [GROUPS];

  // model packets of each group, keyed by group * KEY_STEP + headend packet number
  bit      packet_table = 1'b0;
  bit      packet_mode = 1'b0;
  string   model_packet [int];
  int      model_slice [int];
  real     model_delivered [int];
  real     model_released [int];
  bit      model_gap [int];
  int      model_first [GROUPS];
  int      model_last [GROUPS];
  int      model_count [GROUPS];
  int      model_lost [int];

  // the model parser's records of each slice, keyed by slice * KEY_STEP + headend packet number
  int      record_slices [$];
  int      model_record_flags [int];
  real     model_record_delivered [int];
  int      model_record_count [6];

  // what was received, keyed by group * KEY_STEP + index
  int      got_number [int];
  int      got_datagram [int];
  int      got_count [GROUPS];
  int      got_index [int];
  real     datagram_arrival [int];
  bit      datagram_marker [int];
  int      datagram_last [int];
  int      datagram_first [int];
  int      datagram_count [GROUPS];
  int      last_number [GROUPS];
  int      since_restart_packets [GROUPS];
  int      since_restart_datagrams [GROUPS];

  // disturbances and the windows in which they may lose packets
  typedef struct {
    string domain;
    real   at_us;
    real   length_us;
  } reset_t;
  typedef struct {
    int  slice;
    real released_from, released_to, delivered_from, delivered_to;
    bit  marked;
    real reset_us;
    bit  stall;
  } loss_t;
  typedef struct {
    int  command;
    real at_us;
  } broadcast_t;
  typedef struct {
    string point;
    int    slice;
    real   at_us, length_us, store_us, margin_us, slots_us, stop_us, wait_us;
  } stall_t;
  typedef struct {
    int  slice;
    real from_us, to_us;
  } record_window_t;
  reset_t     resets [$];
  stall_t     stalls [$];
  loss_t      losses [$];
  broadcast_t broadcasts [$];
  record_window_t record_windows [$];
  real        arp_times [$];
  real        marker_from [$];
  real        marker_to [$];
  real        delay_band_us = 0.0;
  real        late_limit_us = 0.0;
  bit         flag_model_losses = 1'b0;
  bit         widened [int];
  real        wait_tolerance_us = 1.0;
  int         output_in_flight = 5;
  logic [31:0] delay_configured;

  // group statistics: STATS_CONTROL writes at set times, each snapshot read back and compared
  typedef struct {
    int  index;
    real at_us;
    int  group;
    int  control;
  } stats_op_t;
  typedef struct {
    int          index;
    int          group;
    logic [15:0] address;
    logic [31:0] mask;
    bit          signed_value;
    longint      low, high;
  } stats_expect_t;

  bit            stats_mode = 1'b0;
  bit            stats_done = 1'b0;
  stats_op_t     stats_ops [$];
  stats_expect_t stats_expects [$];
  realtime    errors_allowed_until = 0.0;
  realtime    aborts_allowed_until = 0.0;

  function automatic int open_case_file(input string name);
    int fd;
    fd = $fopen({case_folder, "/", name}, "r");
    if (fd == 0) begin
      $display("tb_top: cannot open %s/%s", case_folder, name);
      $fatal(1, "case file missing");
    end
    return fd;
  endfunction

  function automatic void bad_line(input string line);
    $display("tb_top: case.txt line not understood: %s", line);
    $fatal(1, "bad case file");
  endfunction

  task automatic read_case();
    int    fd, index, value;
    string line, key, text;
    real   number;

    foreach (group_port[group]) group_port[group] = -1;
    fd = open_case_file("case.txt");
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%s %s", key, text) != 2) begin
        $display("tb_top: case.txt line not understood: %s", line);
        $fatal(1, "bad case file");
      end
      if (key == "variant") begin
        if ((text == "A") != (VARIANT == 0)) begin
          $display("tb_top: case is variant %s, bench built with VARIANT=%0d", text, VARIANT);
          $fatal(1, "variant mismatch");
        end
      end else if (key == "ref_period_ps") ref_half = text.atoreal() / 2000.0;
      else if (key == "run_ms") run_ms = text.atoreal();
      else if (key == "stop_link") stop_link[text.atoi()] = 1'b1;
      else if (key == "packet_table") packet_table = text.atoi() != 0;
      else if (key == "check" && text == "packets") packet_mode = 1'b1;
      else if (key == "delay_band") delay_band_us = text.atoreal();
      else if (key == "flag_model_losses") flag_model_losses = text.atoi() != 0;
      else if (key == "late_limit") late_limit_us = text.atoreal();
      else if (key == "arp") arp_times.push_back(text.atoreal());
      else if (key == "reset") begin
        reset_t reset;
        if ($sscanf(line, "reset %s %f %f", reset.domain, reset.at_us, reset.length_us) != 3) bad_line(line);
        resets.push_back(reset);
      end else if (key == "loss") begin
        loss_t loss;
        if ($sscanf(line, "loss %d %f %f %f %f %d %f", loss.slice, loss.released_from, loss.released_to,
                    loss.delivered_from, loss.delivered_to, loss.marked, loss.reset_us) != 7) bad_line(line);
        losses.push_back(loss);
      end else if (key == "marker") begin
        real from_us, to_us;
        if ($sscanf(line, "marker %f %f", from_us, to_us) != 2) bad_line(line);
        marker_from.push_back(from_us);
        marker_to.push_back(to_us);
      end else if (key == "record_window") begin
        record_window_t window;
        if ($sscanf(line, "record_window %d %f %f", window.slice, window.from_us, window.to_us) != 3) bad_line(line);
        record_windows.push_back(window);
      end else if (key == "broadcast") begin
        broadcast_t broadcast;
        if ($sscanf(line, "broadcast %d %f", broadcast.command, broadcast.at_us) != 2) bad_line(line);
        broadcasts.push_back(broadcast);
      end else if (key == "stall") begin
        stall_t stall;
        if ($sscanf(line, "stall %s %d %f %f %f %f %f %f %f", stall.point, stall.slice, stall.at_us, stall.length_us,
                    stall.store_us, stall.margin_us, stall.slots_us, stall.stop_us, stall.wait_us) != 9)
          bad_line(line);
        if (stall.point != "mac" && !(stall.point == "parser" && stall.slice >= 0 && stall.slice < 6)) bad_line(line);
        stalls.push_back(stall);
      end
      else if (key == "records") record_slices.push_back(text.atoi());
      else if (key == "stats") stats_mode = text.atoi() != 0;
      else if (key == "ts_scale") note($sformatf("time scale %s", text));
      else if (key.len() == 15 && key.substr(0, 3) == "link" && key.substr(5, 14) == "_period_ps")
        link_period_ps[key.substr(4, 4).atoi()] = text.atoreal();
      else if (key.len() == 11 && key.substr(0, 4) == "group" && key.substr(6, 10) == "_port")
        group_port[key.substr(5, 5).atoi()] = text.atoi();
      else begin
        $display("tb_top: case.txt line not understood: %s", line);
        $fatal(1, "bad case file");
      end
    end
    $fclose(fd);

    for (int group = 0; group < GROUPS; group++) begin
      if (group_port[group] < 0) continue;
      fd = open_case_file($sformatf("expected_group%0d.txt", group));
      begin
        bit gap = 1'b0;
        while ($fgets(line, fd) > 0) begin
          while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
            line = line.substr(0, line.len() - 2);
          if (line.len() == 0 || line[0] == "#") continue;
          if (line == "GAP") begin
            gap = 1'b1;
            continue;
          end
          expected_payload[group * KEY_STEP + expected_count[group]] = line;
          expected_gap[group * KEY_STEP + expected_count[group]] = gap;
          expected_count[group]++;
          gap = 1'b0;
        end
      end
      $fclose(fd);
      if (expected_count[group] == 0) begin
        $display("tb_top: no expected datagram for group %0d", group);
        $fatal(1, "bad case file");
      end
      if (packet_table) read_packet_table(group);
      if (flag_model_losses) read_lost_table(group);
    end
    if (stats_mode) read_stats();
    if (record_slices.size() == 0) begin
      $display("tb_top: case.txt names no record table");
      $fatal(1, "bad case file");
    end
    foreach (record_slices[index]) read_record_table(record_slices[index]);
    if (packet_mode && !packet_table) begin
      $display("tb_top: packet checks need the packet table");
      $fatal(1, "bad case file");
    end
  endtask

  // the model's packets in release order, matched with the packets of its datagrams
  task automatic read_packet_table(input int group);
    int    fd, number, slice, gap, datagram, position;
    real   delivered, released;
    string line, payload;
    fd = open_case_file($sformatf("packets_group%0d.txt", group));
    model_count[group] = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %f %f %d", number, slice, delivered, released, gap) != 5) begin
        $display("tb_top: packets_group%0d.txt line not understood: %s", group, line);
        $fatal(1, "bad case file");
      end
      datagram = model_count[group] / 7;
      position = model_count[group] % 7;
      if (datagram >= expected_count[group]) begin
        $display("tb_top: packets_group%0d.txt lists more packets than the expected datagrams", group);
        $fatal(1, "bad case file");
      end
      payload = expected_payload[group * KEY_STEP + datagram];
      payload = payload.substr(payload.len() - 2 * 7 * 188 + 2 * 188 * position,
                               payload.len() - 2 * 7 * 188 + 2 * 188 * (position + 1) - 1);
      if (packet_number(payload) != number) begin
        $display("tb_top: packet %0d of group %0d is not where its datagram has it", number, group);
        $fatal(1, "bad case file");
      end
      if (model_count[group] == 0) model_first[group] = number;
      model_last[group] = number;
      model_packet[group * KEY_STEP + number] = payload;
      model_slice[group * KEY_STEP + number] = slice;
      model_delivered[group * KEY_STEP + number] = delivered;
      model_released[group * KEY_STEP + number] = released;
      model_gap[group * KEY_STEP + number] = gap != 0;
      model_count[group]++;
    end
    $fclose(fd);
    if (model_count[group] != 7 * expected_count[group]) begin
      $display("tb_top: packets_group%0d.txt has %0d packets for %0d datagrams", group, model_count[group],
               expected_count[group]);
      $fatal(1, "bad case file");
    end
  endtask

  // packets of the group that the model's own receiver loses, with their slices
  task automatic read_lost_table(input int group);
    int    fd, number, slice;
    string line;
    fd = open_case_file($sformatf("lost_group%0d.txt", group));
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d", number, slice) != 2) begin
        $display("tb_top: lost_group%0d.txt line not understood: %s", group, line);
        $fatal(1, "bad case file");
      end
      model_lost[group * KEY_STEP + number] = slice;
    end
    $fclose(fd);
  endtask

  task automatic read_record_table(input int slice);
    int    fd, number, flags;
    real   delivered;
    string line;
    fd = open_case_file($sformatf("records%0d.txt", slice));
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %h %f", number, flags, delivered) != 3) begin
        $display("tb_top: records%0d.txt line not understood: %s", slice, line);
        $fatal(1, "bad case file");
      end
      model_record_flags[slice * KEY_STEP + number] = flags;
      model_record_delivered[slice * KEY_STEP + number] = delivered;
      model_record_count[slice]++;
    end
    $fclose(fd);
  endtask

  // bytes 4 to 7 of a packet carry its headend number
  function automatic int packet_number(input string packet_hex);
    int number;
    void'($sscanf(packet_hex.substr(8, 15), "%h", number));
    return number;
  endfunction

  task automatic write_config();
    int          fd;
    string       line;
    logic [15:0] address;
    logic [31:0] value;
    fd = open_case_file("config.txt");
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h", address, value) != 2) begin
        $display("tb_top: config.txt line not understood: %s", line);
        $fatal(1, "bad case file");
      end
      host.write(address, value);
      if (address == 16'h040) delay_configured = value;
    end
    $fclose(fd);
  endtask

  task automatic check_counters();
    int          fd, minimum;
    string       line, maximum;
    logic [15:0] address;
    logic [31:0] value;
    fd = open_case_file("counters.txt");
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %d %s", address, minimum, maximum) != 3) begin
        $display("tb_top: counters.txt line not understood: %s", line);
        $fatal(1, "bad case file");
      end
      host.read(address, value);
      if (widened.exists(address)) begin
        minimum = 0;
        maximum = "-";
      end
      if (value != 0 || minimum != 0) note($sformatf("counter %h reads %0d", address, value));
      check(value >= minimum && (maximum == "-" || value <= maximum.atoi()),
            $sformatf("counter %h reads %0d, expected %0d to %s", address, value, minimum, maximum));
    end
    $fclose(fd);
  endtask

  // received datagrams against the model, in order per group
  function automatic string to_hex(input logic [7:0] bytes [$]);
    string text = "";
    foreach (bytes[index]) text = {text, $sformatf("%02x", bytes[index])};
    return text.toupper();
  endfunction

  function automatic bit same_payload(input string received, input string expected);
    if (received.len() != expected.len()) return 1'b0;
    for (int index = 0; index < expected.len(); index++)
      if (expected[index] != "x" && expected[index] != received[index]) return 1'b0;
    return 1'b1;
  endfunction

  bit flip_expected;
  realtime started;

  task automatic read_stats();
    int    fd;
    string line, key;
    fd = open_case_file("stats.txt");
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", key));
      if (key == "stats_op") begin
        stats_op_t op;
        if ($sscanf(line, "stats_op %d %f %d %d", op.index, op.at_us, op.group, op.control) != 4) bad_line(line);
        stats_ops.push_back(op);
      end else if (key == "stats_expect") begin
        stats_expect_t wanted;
        int            signed_value;
        if ($sscanf(line, "stats_expect %d %d %h %h %d %d %d", wanted.index, wanted.group, wanted.address, wanted.mask,
                    signed_value, wanted.low, wanted.high) != 7) bad_line(line);
        wanted.signed_value = signed_value != 0;
        stats_expects.push_back(wanted);
      end else begin
        bad_line(line);
      end
    end
    $fclose(fd);
    if (stats_ops.size() == 0 || stats_expects.size() == 0) begin
      $display("tb_top: stats.txt has no write or no expected value");
      $fatal(1, "bad case file");
    end
  endtask

  // the snapshot block of a group is read in one burst, so every word belongs to one instant
  task automatic stats_write(input stats_op_t op);
    logic [31:0] values [$];
    longint      value;
    int          compared = 0;
    host.write(16'h100 + 16'(16'h40 * op.group), 32'(op.control));
    if (!op.control[0]) return;
    host.read_burst(16'h104 + 16'(16'h40 * op.group), 9, values);
    foreach (stats_expects[index]) begin
      stats_expect_t wanted = stats_expects[index];
      int            word, shift;
      if (wanted.index != op.index || wanted.group != op.group) continue;
      word = (int'(wanted.address) - 16'h104 - 16'h40 * op.group) / 4;
      if (word < 0 || word > 8) begin
        fail($sformatf("statistics expectation for register %03h outside the block of group %0d", wanted.address,
                       op.group));
        continue;
      end
      // a field is read from the lowest bit of its mask
      shift = 0;
      while (shift < 31 && !wanted.mask[shift]) shift++;
      value = wanted.signed_value ? longint'($signed(values[word] & wanted.mask))
                                  : longint'((values[word] & wanted.mask) >> shift);
      compared++;
      check(value >= wanted.low && value <= wanted.high,
            $sformatf("statistics write %0d at %.3f us (read back at %.3f us): group %0d register %03h mask %h reads %0d (%h), expected %0d to %0d",
                      op.index, op.at_us, ($realtime - started) / 1000.0, op.group, wanted.address, wanted.mask,
                      value, values[word], wanted.low, wanted.high));
    end
    note($sformatf("statistics write %0d of group %0d (control %0d) at %.3f us: %0d values compared, block %h %h %h %h %h %h %h %h %h",
                   op.index, op.group, op.control, ($realtime - started) / 1000.0, compared, values[0], values[1],
                   values[2], values[3], values[4], values[5], values[6], values[7], values[8]));
  endtask

  initial begin
    wait (links_start);
    foreach (stats_ops[index]) begin
      wait_until(stats_ops[index].at_us);
      stats_write(stats_ops[index]);
    end
    stats_done = 1'b1;
  end


  // +plant_marker=<group>:<datagram> sets the RTP marker of one received datagram, to show that
  // a marker without a cause fails the packet check
  int planted_marker = -1;

  // every packet of a datagram is kept with its number, for the packet and timing checks
  function automatic void take_packets(input int group, input string received, input bit marker);
    int    header, datagram, number;
    string packet;
    datagram = datagram_count[group]++;
    datagram_arrival[group * KEY_STEP + datagram] = ($realtime - started) / 1000.0;
    datagram_marker[group * KEY_STEP + datagram] = marker || group * KEY_STEP + datagram == planted_marker;
    since_restart_datagrams[group]++;
    header = received.len() - 2 * 7 * 188;
    if (header != 0 && header != 2 * 12) begin
      fail($sformatf("group %0d datagram of %0d bytes", group, received.len() / 2));
      return;
    end
    for (int position = 0; position < 7; position++) begin
      packet = received.substr(header + 2 * 188 * position, header + 2 * 188 * (position + 1) - 1);
      number = packet_number(packet);
      datagram_last[group * KEY_STEP + datagram] = number;
      if (position == 0) datagram_first[group * KEY_STEP + datagram] = number;
      since_restart_packets[group]++;
      if (got_count[group] > 0 && number <= last_number[group])
        fail($sformatf("group %0d packet %0d after packet %0d", group, number, last_number[group]));
      last_number[group] = number;
      got_number[group * KEY_STEP + got_count[group]] = number;
      got_datagram[group * KEY_STEP + got_count[group]] = datagram;
      got_index[group * KEY_STEP + number] = got_count[group];
      got_count[group]++;
      if (!packet_mode) continue;
      if (model_packet.exists(group * KEY_STEP + number)) begin
        string wanted = model_packet[group * KEY_STEP + number];
        if (flip_expected && got_count[group] == 20) wanted[40] = wanted[40] == "0" ? "1" : "0";
        check(packet == wanted,
              $sformatf("group %0d packet %0d differs from the model", group, number));
      end else if (number <= model_last[group]) begin
        fail($sformatf("group %0d packet %0d was not sent to this group", group, number));
      end
    end
  endfunction

  initial begin
    forever begin
      int group;
      wait (ethernet.datagrams.size() > 0);
      group = -1;
      for (int index = 0; index < GROUPS; index++)
        if (group_port[index] == ethernet.datagrams[0].port) group = index;
      if (group < 0) begin
        fail($sformatf("datagram to port %0d, which no group uses", ethernet.datagrams[0].port));
      end else if (packet_mode) begin
        take_packets(group, to_hex(ethernet.datagrams[0].payload), ethernet.datagrams[0].marker);
      end else if (seen_count[group] < expected_count[group]) begin
        string received, expected;
        received = to_hex(ethernet.datagrams[0].payload);
        expected = expected_payload[group * KEY_STEP + seen_count[group]];
        if (flip_expected && seen_count[group] == 3) expected[40] = expected[40] == "0" ? "1" : "0";
        if (!same_payload(received, expected)) begin
          int first = 0;
          while (first < received.len() && first < expected.len()
                 && (expected[first] == "x" || expected[first] == received[first])) first++;
          fail($sformatf("group %0d datagram %0d differs from the model at byte %0d of %0d: %s, expected %s", group,
                         seen_count[group], first / 2, expected.len() / 2,
                         received.substr(first & ~1, (first & ~1) + 23), expected.substr(first & ~1, (first & ~1) + 23)));
        end else begin
          passed++;
        end
        check(ethernet.datagrams[0].marker == expected_gap[group * KEY_STEP + seen_count[group]],
              $sformatf("group %0d datagram %0d marker %0d, expected %0d", group, seen_count[group],
                        ethernet.datagrams[0].marker, expected_gap[group * KEY_STEP + seen_count[group]]));
        if (packet_table) take_packets(group, received, ethernet.datagrams[0].marker);
        seen_count[group]++;
      end
      void'(ethernet.datagrams.pop_front());
    end
  end

  // progress, once per simulated millisecond
  initial begin
    forever begin
      #(1e6);
      note($sformatf("%0d datagrams seen, %0d frames on the wire, %0d HyperRAM reads, %0d writes",
                     seen_count[0] + seen_count[1] + seen_count[2], ethernet.frames, memory.reads, memory.writes));
    end
  end

  function automatic bit all_seen();
    for (int group = 0; group < GROUPS; group++) begin
      if (group_port[group] < 0) continue;
      if (packet_mode) begin
        if (got_count[group] == 0 || last_number[group] < model_last[group]) return 1'b0;
      end else if (seen_count[group] < expected_count[group]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a far domain's reset clears a side of a crossing at the second edge of
  // the side's clock, or the third if the catching flip-flop resolves late,
  // and a transfer up to then is dropped with the crossing
  localparam int FAR_RESET_EDGES = 3;

  // domain resets as the clocking block gives them; a synthesized netlist
  // has no hierarchy to read them from, so there they read as released and
  // the reset assertions below are left out
`ifdef NETLIST_VARIANT
  wire       core_rst_n = 1'b1;
  wire       dec_rst_n = 1'b1;
  wire       hram_rst_n = 1'b1;
  wire       eth_rst_n = 1'b1;
  wire       ts_rst_n = 1'b1;
  wire [5:0] cap_rst_n = '1;
  wire       eth_rx_rst_n = 1'b1;
  wire       core_clk = 1'b0;
  wire       dec_clk = 1'b0;
  wire       hram_clk = 1'b0;
  wire       eth_clk = 1'b0;
`else
  wire       core_rst_n = dut.u_shell.core_rst_n;
  wire       dec_rst_n = dut.u_shell.dec_rst_n;
  wire       hram_rst_n = dut.u_shell.hram_rst_n;
  wire       eth_rst_n = dut.u_shell.eth_rst_n;
  wire       ts_rst_n = dut.u_shell.ts_rst_n;
  wire [5:0] cap_rst_n = dut.u_shell.cap_rst_n;
  wire       eth_rx_rst_n = dut.u_shell.u_clk_reset.eth_rx_rst_n;
  wire       core_clk = dut.core_clk;
  wire       dec_clk = dut.dec_clk;
  wire       hram_clk = dut.u_shell.hram_clk;
  wire       eth_clk = dut.u_shell.eth_clk;

  // core_clk edges since each far reset of a core side asserted
  int cap_reset_edges [6];
  int hram_reset_edges = 0;
  int eth_reset_edges = 0;
  int mac_dropped_words = 0;

  always @(posedge core_clk) begin
    foreach (cap_reset_edges[link]) cap_reset_edges[link] = cap_rst_n[link] ? 0 : cap_reset_edges[link] + 1;
    hram_reset_edges = hram_rst_n ? 0 : hram_reset_edges + 1;
    eth_reset_edges = eth_rst_n ? 0 : eth_reset_edges + 1;
  end

  // no port takes a transfer while the logic behind it is in reset. What is
  // sampled here is taken at the next edge, so the checks of a far reset
  // start after its third edge.
  always @(negedge core_clk) begin
    bit mac_ready, mac_taken;

    for (int link = 0; link < 6; link++)
      if (dut.u_shell.link_valid[link]
          && !(core_rst_n && (cap_rst_n[link] || cap_reset_edges[link] < FAR_RESET_EDGES)))
        fail($sformatf("link %0d delivers a message while its crossing is in reset", link));
    if (!core_rst_n && spi_miso) fail("MISO driven while core_clk is in reset");
    if (!core_rst_n && (dut.hr_cmd_ready || dut.hr_wdata_ready || dut.ts_ready))
      fail("a shell boundary buffer is ready while core_clk is in reset");
    if (!core_rst_n && |dut.u_core.rec_ready) fail("the merger takes a record while core_clk is in reset");
    if ((dut.u_shell.cmd_ready || dut.u_shell.wdata_ready)
        && !(core_rst_n && (hram_rst_n || hram_reset_edges < FAR_RESET_EDGES)))
      fail("the HyperRAM controller is ready while its crossing is in reset");

    // packet words into the MAC
    mac_ready = dut.u_shell.mac_ready;
    mac_taken = mac_ready && dut.u_shell.u_mac.ts_valid;
    if (!eth_rst_n && eth_reset_edges == FAR_RESET_EDGES && mac_dropped_words > 0) begin
      note($sformatf("%0d packet words taken in the first core_clk edges of the eth_clk reset, dropped with the crossing",
                     mac_dropped_words));
      mac_dropped_words = 0;
    end
    if (!core_rst_n) begin
      if (mac_ready) fail("the MAC takes a packet word while core_clk is in reset");
    end else if (!eth_rst_n) begin
      if (eth_reset_edges < FAR_RESET_EDGES) mac_dropped_words += int'(mac_taken);
      else if (mac_taken)
        fail($sformatf("the MAC takes a packet word at core_clk edge %0d after an eth_clk reset asserts",
                       eth_reset_edges + 1));
      else if (eth_reset_edges == FAR_RESET_EDGES)
        check(!mac_ready, "the MAC is still ready after the third core_clk edge of an eth_clk reset");
      else if (mac_ready)
        fail($sformatf("the MAC is ready again at core_clk edge %0d after an eth_clk reset asserts",
                       eth_reset_edges + 1));
    end
  end

  always @(negedge dec_clk)
    if (!dec_rst_n && (|dut.u_core.word_ready || |dut.u_core.parser_ready))
      fail("a decoder or parser input is ready while dec_clk is in reset");

  // the output cells take the side's pin value at each edge, so a pin may
  // change after the third edge of a far reset but not after the fourth
  int core_reset_hram_edges = 0;

  always @(posedge hram_clk) core_reset_hram_edges = core_rst_n ? 0 : core_reset_hram_edges + 1;

  always @(negedge hr_cs_n) begin
    #0.1;
    if (!hr_cs_n && !(hram_rst_n && (core_rst_n || core_reset_hram_edges <= FAR_RESET_EDGES)))
      fail("HyperRAM CS_N falls while the controller is in reset");
  end
`endif

  int core_reset_eth_edges = 0;

  always @(posedge eth_clk) core_reset_eth_edges = core_rst_n ? 0 : core_reset_eth_edges + 1;

  always @(posedge rgmii_tx_ctl) begin
    #0.1;
    if (rgmii_tx_ctl && !(eth_rst_n && (core_rst_n || core_reset_eth_edges <= FAR_RESET_EDGES)))
      fail("an RGMII frame starts while the MAC is in reset");
  end

  always @(negedge ref_27m)
    if (!ts_rst_n && ts_broadcast) fail("the broadcast line is driven while ts_clk is in reset");

  // broadcast messages, sampled between ts_clk edges
  int commands_sent [$];
  int commands_seen = 0;

  initial begin
    logic [40:0] message;
    forever begin
      @(negedge ref_27m);
      if (ts_broadcast !== 1'b1) continue;
      message[40] = 1'b1;
      for (int bit_index = 39; bit_index >= 0; bit_index--) begin
        @(negedge ref_27m);
        message[bit_index] = ts_broadcast;
      end
      @(negedge ref_27m);
      check(ts_broadcast === 1'b0, "no idle bit after a broadcast message");
      check(message[39:36] == 4'hF, $sformatf("broadcast address %h, expected F (all front-ends)", message[39:36]));
      check(message[31:0] == 32'h0, $sformatf("broadcast data %h, expected 0", message[31:0]));
      if (commands_seen < commands_sent.size())
        check(message[35:32] == (flip_expected && commands_seen == 1 ? ~commands_sent[commands_seen]
                                                                    : commands_sent[commands_seen]),
              $sformatf("broadcast %0d carries command %h, expected %h", commands_seen, message[35:32],
                        commands_sent[commands_seen]));
      else
        fail($sformatf("broadcast of command %h that the host did not send", message[35:32]));
      note($sformatf("broadcast %0d: %041b", commands_seen, message));
      commands_seen++;
    end
  end

  // ARP requests on the RGMII receive pins, data centred between RXC edges
  localparam logic [7:0]  arp_header [8] = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01};
  localparam logic [47:0] OWN_MAC = 48'h0200_0000_0001;
  localparam logic [31:0] OWN_IP = 32'hC0A8_0164;

  int arp_sent = 0;
  int arp_answered_expected = 0;

  task automatic send_arp();
    logic [7:0]  frame [$];
    logic [31:0] fcs;
    logic [47:0] sender_mac = 48'h0011_2233_4455;
    logic [31:0] sender_ip = 32'hC0A8_0101;
    repeat (6) frame.push_back(8'hFF);
    for (int index = 5; index >= 0; index--) frame.push_back(sender_mac[8 * index +: 8]);
    frame.push_back(8'h08);
    frame.push_back(8'h06);
    foreach (arp_header[index]) frame.push_back(arp_header[index]);
    for (int index = 5; index >= 0; index--) frame.push_back(sender_mac[8 * index +: 8]);
    for (int index = 3; index >= 0; index--) frame.push_back(sender_ip[8 * index +: 8]);
    repeat (6) frame.push_back(8'h00);
    for (int index = 3; index >= 0; index--) frame.push_back(OWN_IP[8 * index +: 8]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = ethernet.crc32(frame, 0, frame.size() - 1);
    for (int index = 0; index < 4; index++) frame.push_back(fcs[8 * index +: 8]);
    repeat (7) frame.push_front(8'h55);
    frame.insert(7, 8'hD5);
    @(negedge rgmii_rxc);
    foreach (frame[index]) begin
      #2.0;
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd = frame[index][3:0];
      @(posedge rgmii_rxc);
      #2.0;
      rgmii_rxd = frame[index][7:4];
      @(negedge rgmii_rxc);
    end
    #2.0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    arp_sent++;
  endtask

  function automatic void check_arp_reply(input logic [7:0] bytes [$]);
    logic [47:0] field;
    logic [31:0] address;
    if (bytes.size() < 42) begin
      fail($sformatf("ARP reply of %0d bytes", bytes.size()));
      return;
    end
    field = {bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]};
    check(field == 48'h0011_2233_4455, $sformatf("ARP reply to %h", field));
    check({bytes[20], bytes[21]} == 16'h0002, "ARP reply opcode is not 2");
    field = {bytes[22], bytes[23], bytes[24], bytes[25], bytes[26], bytes[27]};
    check(field == OWN_MAC, $sformatf("ARP reply sender MAC %h", field));
    address = {bytes[28], bytes[29], bytes[30], bytes[31]};
    check(address == OWN_IP, $sformatf("ARP reply sender IP %h", address));
    address = {bytes[38], bytes[39], bytes[40], bytes[41]};
    check(address == 32'hC0A8_0101, $sformatf("ARP reply target IP %h", address));
  endfunction

  // ARP requests of the case, with their own process so that SPI traffic goes on
  initial begin
    wait (links_start);
    foreach (arp_times[index]) begin
      wait_until(arp_times[index]);
      send_arp();
      arp_answered_expected++;
    end
  end

  // register addresses
  localparam logic [15:0] SOFT_RESET = 16'h008, STATUS = 16'h00C, TS_COUNTER_LO = 16'h020,
                          TS_COUNTER_HI = 16'h024, TS_COMMAND = 16'h030, GROUP_DELAY = 16'h040;
  localparam int DELAY_RESET_VALUE = 202_500;

  function automatic int soft_bit(input string domain);
    if (domain == "core") return 0;
    if (domain == "dec") return 1;
    if (domain == "hram") return 2;
    if (domain == "eth") return 3;
    if (domain == "ts") return 4;
    if (domain.len() == 4 && domain.substr(0, 2) == "cap") return 5 + domain.substr(3, 3).atoi();
    return -1;
  endfunction

  function automatic bit in_reset(input string domain);
    int bit_number = soft_bit(domain);
    if (domain == "dec") return !dec_rst_n;
    if (domain == "hram") return !hram_rst_n;
    if (domain == "eth") return !eth_rst_n;
    if (domain == "ts") return !ts_rst_n;
    if (domain == "eth_rx") return !eth_rx_rst_n;
    if (bit_number >= 5) return !cap_rst_n[bit_number - 5];
    return !core_rst_n;
  endfunction

  // polled every nanosecond, so the next clock edge is the first cycle after the change
  task automatic wait_reset(input string domain, input bit asserted, input real limit_us);
    realtime limit = $realtime + limit_us * 1000.0;
    while (in_reset(domain) != asserted && $realtime < limit) #(1.0);
    if (in_reset(domain) != asserted)
      fail($sformatf("%s reset not %s within %.0f us", domain, asserted ? "asserted" : "released", limit_us));
  endtask

  task automatic restart_counts();
    for (int group = 0; group < GROUPS; group++) begin
      since_restart_packets[group] = 0;
      since_restart_datagrams[group] = 0;
    end
  endtask

  // every register is back at its reset value after a core reset, and the first frame starts
  // in the first core_clk cycle after the release
  task automatic after_core_release();
    logic [31:0] value;
    @(posedge core_clk);
    #1.0;
    restart_counts();
    host.read(GROUP_DELAY, value);
    check(value == DELAY_RESET_VALUE, $sformatf("GROUP_DELAY reads %0d in the first frame after a core reset, expected %0d",
                                                value, DELAY_RESET_VALUE));
    host.read(SOFT_RESET, value);
    check(value == 0, $sformatf("SOFT_RESET reads %h after a core reset", value));
    write_config();
  endtask

  // +plant_in_reset makes the port behind a reset ready during it, to show that the
  // assertions above catch it
  bit plant_in_reset;

  task automatic plant(input string domain, input bit on);
`ifndef NETLIST_VARIANT
    if (domain == "hram") begin
      if (on) force dut.u_shell.cmd_ready = 1'b1;
      else release dut.u_shell.cmd_ready;
    end else if (domain == "eth") begin
      if (on) force dut.u_shell.mac_ready = 1'b1;
      else release dut.u_shell.mac_ready;
    end else if (domain == "dec") begin
      if (on) force dut.u_core.parser_ready = '1;
      else release dut.u_core.parser_ready;
    end else if (soft_bit(domain) >= 5) begin
      if (on) force dut.u_shell.link_valid = '1;
      else release dut.u_shell.link_valid;
    end
`endif
  endtask

  task automatic reset_domain(input reset_t reset);
    logic [31:0] value;
    int          bit_number = soft_bit(reset.domain);
    bit          cuts_frames = reset.domain == "eth" || reset.domain == "core" || reset.domain == "pin";
    bit          cuts_memory = reset.domain == "hram" || reset.domain == "core" || reset.domain == "pin";
    note($sformatf("%s reset for %.1f us", reset.domain, reset.length_us));
    if (cuts_frames) begin
      ethernet.allow_errors = 1'b1;
      errors_allowed_until = $realtime + 1e9;
    end
    if (cuts_memory) begin
      memory.allow_abort = 1'b1;
      aborts_allowed_until = $realtime + 1e9;
    end

    if (reset.domain == "pin") begin
      // a read frame inside the reset must see MISO low throughout
      reset_n = 1'b0;
      #(1000.0);
      host.read(16'h000, value);
      check(value == 0, $sformatf("a read during the reset pin returns %h", value));
      #(reset.length_us * 1000.0 - 1000.0 - 6000.0);
      reset_n = 1'b1;
      wait_reset("core", 1'b0, 300.0);
      after_core_release();
    end else if (reset.domain == "core") begin
      host.write(SOFT_RESET, 32'h1);
      wait_reset("core", 1'b1, 20.0);
      wait_reset("core", 1'b0, 300.0);
      after_core_release();
    end else if (reset.domain == "eth_rx") begin
      // no separate reset input reaches this domain at the top level, so its synchronized reset is forced
`ifndef NETLIST_VARIANT
      force dut.u_shell.u_clk_reset.eth_rx_rst_n = 1'b0;
`endif
      #(1000.0);
      send_arp();
      #(reset.length_us * 1000.0);
`ifndef NETLIST_VARIANT
      release dut.u_shell.u_clk_reset.eth_rx_rst_n;
`endif
      wait_reset("eth_rx", 1'b0, 100.0);
      @(posedge rgmii_rxc);
      send_arp();
      arp_answered_expected++;
    end else begin
      host.write(SOFT_RESET, 32'h1 << bit_number);
      wait_reset(reset.domain, 1'b1, 20.0);
      if (plant_in_reset) plant(reset.domain, 1'b1);
      #(reset.length_us * 1000.0);
      if (plant_in_reset) plant(reset.domain, 1'b0);
      host.write(SOFT_RESET, 32'h0);
      wait_reset(reset.domain, 1'b0, 100.0);
      if (reset.domain == "ts") begin
        // a command given in the first cycle after the release is broadcast
        @(posedge core_clk);
        #1.0;
        commands_sent.push_back(8);
        host.write(TS_COMMAND, 32'h8);
      end
      host.read(SOFT_RESET, value);
      check(value == 0, $sformatf("SOFT_RESET reads %h after the %s reset", value, reset.domain));
      host.read(GROUP_DELAY, value);
      check(value == delay_configured, $sformatf("GROUP_DELAY reads %0d after the %s reset, written %0d", value,
                                                 reset.domain, delay_configured));
    end
    if (cuts_frames) errors_allowed_until = $realtime + 50_000.0;
    if (cuts_memory) aborts_allowed_until = $realtime + 50_000.0;
  endtask

  // frames cut on the wire by a reset are counted, not reported
  always #(1000.0) if (ethernet.allow_errors && $realtime > errors_allowed_until) ethernet.allow_errors = 1'b0;

  // a transaction cut by a reset is counted by the HyperRAM model, not reported
  always #(1000.0) if (memory.allow_abort && $realtime > aborts_allowed_until) memory.allow_abort = 1'b0;

  task automatic send_broadcast(input broadcast_t broadcast);
    logic [31:0] value, high, later;
    int          sent_before = commands_seen;
    note($sformatf("TS_COMMAND %0d", broadcast.command));
    commands_sent.push_back(broadcast.command);
    host.write(TS_COMMAND, broadcast.command);
    for (int waited = 0; waited < 200 && commands_seen == sent_before; waited++) #(100.0);
    check(commands_seen > sent_before, $sformatf("no broadcast within 20 us of TS_COMMAND %0d", broadcast.command));
    #(2_000.0);
    host.read(STATUS, value);
    host.read(TS_COUNTER_LO, value);
    host.read(TS_COUNTER_HI, high);
    host.read(TS_COUNTER_LO, later);
    if (broadcast.command == 8) begin
      check(value == 0 && high == 0 && later == 0,
            $sformatf("aligned counter reads %h %h and %h after TS_RESET", high, value, later));
    end else if (broadcast.command == 9) begin
      check(later > value, $sformatf("aligned counter does not count after TS_START (%0d, then %0d)", value, later));
    end
  endtask

  function automatic real event_time(input int item);
    return item < 1000 ? resets[item].at_us : broadcasts[item - 1000].at_us;
  endfunction

  task automatic wait_until(input real at_us);
    realtime due = started + at_us * 1000.0;
    if (due > $realtime) #(due - $realtime);
  endtask

  // disturbances in time order, from their own process
  bit disturbances_done = 1'b0;

  initial begin
    int order [$];
    wait (links_start);
    foreach (resets[index]) order.push_back(index);
    foreach (broadcasts[index]) order.push_back(1000 + index);
    for (int pass = 0; pass < order.size(); pass++)
      for (int index = 0; index + 1 < order.size(); index++)
        if (event_time(order[index + 1]) < event_time(order[index])) begin
          int swap = order[index];
          order[index] = order[index + 1];
          order[index + 1] = swap;
        end
    foreach (order[index]) begin
      wait_until(event_time(order[index]));
      if (order[index] < 1000) reset_domain(resets[order[index]]);
      else send_broadcast(broadcasts[order[index] - 1000]);
    end
    disturbances_done = 1'b1;
  end

  // held back output or records: the MAC's ts_ready, or one parser's record bus
  localparam real SETTLE_US = 500.0;

  bit  stalls_done = 1'b0;
  bit  loss_permitted [2];
  int  stall_lost_packets [6];
  real decoder_stall_us [2];
  real demapper_worst_us [6];
  real demapper_margin_us [6];

`ifdef NETLIST_VARIANT
  initial begin
    wait (case_read);
    if (stalls.size() > 0) begin
      $display("tb_top: stall cases need the RTL hierarchy");
      $fatal(1, "stall case on a netlist");
    end
    stalls_done = 1'b1;
  end

  task automatic check_stall_losses();
  endtask
`else
  // longest runs since the last clear of a word on offer and not taken: at each decoder's
  // output, at each demapper's output and at each parser's record output
  realtime decoder_from [2], decoder_longest [2], decoder_longest_at [2];
  realtime demapper_from [6], demapper_longest [6];
  realtime record_from [6], record_longest [6];
  realtime held_arrivals [$];
  int      held_slice = -1;
  bit      parser_hold [6];
  realtime parser_hold_from;
  int      parser_hold_leaks = 0;
  bit      output_hold = 1'b0;
  int      output_hold_words = 0;

  // returns the length of a run that ends in this cycle
  function automatic realtime run_end(input bit waiting, inout realtime from);
    realtime length = 0.0;
    if (waiting && from == 0.0) from = $realtime;
    if (!waiting && from != 0.0) begin
      length = $realtime - from;
      from = 0.0;
    end
    return length;
  endfunction

  always @(posedge dec_clk) begin
    realtime from, length;
    for (int decoder = 0; decoder < 2; decoder++) begin
      from = decoder_from[decoder];
      length = run_end(dut.u_core.dec_out_valid[decoder] && !dut.u_core.dec_out_ready[decoder], from);
      if (length > decoder_longest[decoder]) begin
        decoder_longest[decoder] = length;
        decoder_longest_at[decoder] = decoder_from[decoder];
      end
      decoder_from[decoder] = from;
    end
    for (int slice = 0; slice < 6; slice++) begin
      from = demapper_from[slice];
      length = run_end(dut.u_core.word_valid[slice] && !dut.u_core.word_ready[slice], from);
      if (length > demapper_longest[slice]) demapper_longest[slice] = length;
      demapper_from[slice] = from;
    end
    if (held_slice >= 0 && dut.u_core.parser_valid[held_slice] && dut.u_core.parser_ready[held_slice]
        && dut.u_core.parser_first[held_slice])
      held_arrivals.push_back($realtime);
  end

  always @(posedge core_clk) begin
    realtime from, length;
    for (int slice = 0; slice < 6; slice++) begin
      from = record_from[slice];
      length = run_end(dut.u_core.record_valid[slice] && !dut.u_core.record_ready[slice], from);
      if (length > record_longest[slice]) record_longest[slice] = length;
      record_from[slice] = from;
      if (parser_hold[slice] && $realtime - parser_hold_from > 100.0 && dut.u_core.record_ready[slice])
        parser_hold_leaks++;
    end
    if (output_hold && dut.ts_valid) output_hold_words++;
  end

  // the permission of the first relay stage is withheld, so the parser's boundary_tx stops
  // sending and every word already on the way still finds room in the receive buffer
  for (genvar slice = 0; slice < 6; slice++) begin : gen_parser_hold
    always @(parser_hold[slice])
      if (parser_hold[slice]) force dut.u_core.record_link_ready[slice] = 1'b0;
      else release dut.u_core.record_link_ready[slice];
  end

  function automatic string wait_list(input realtime values [6]);
    string text = "";
    foreach (values[index]) text = {text, $sformatf(" %.2f", values[index] / 1000.0)};
    return text;
  endfunction

  // a run still open counts up to now, and one open at a clear starts again from it
  function automatic void close_waits();
    foreach (decoder_from[decoder])
      if (decoder_from[decoder] != 0.0 && $realtime - decoder_from[decoder] > decoder_longest[decoder]) begin
        decoder_longest[decoder] = $realtime - decoder_from[decoder];
        decoder_longest_at[decoder] = decoder_from[decoder];
      end
    foreach (demapper_from[slice])
      if (demapper_from[slice] != 0.0 && $realtime - demapper_from[slice] > demapper_longest[slice])
        demapper_longest[slice] = $realtime - demapper_from[slice];
    foreach (record_from[slice])
      if (record_from[slice] != 0.0 && $realtime - record_from[slice] > record_longest[slice])
        record_longest[slice] = $realtime - record_from[slice];
  endfunction

  function automatic void clear_waits(input string label);
    close_waits();
    note($sformatf("%s: longest waits in us, decoder outputs %.2f %.2f, demappers%s, parser records%s", label,
                   decoder_longest[0] / 1000.0, decoder_longest[1] / 1000.0, wait_list(demapper_longest),
                   wait_list(record_longest)));
    foreach (decoder_from[decoder]) begin
      decoder_longest[decoder] = 0.0;
      if (decoder_from[decoder] != 0.0) decoder_from[decoder] = $realtime;
    end
    foreach (demapper_from[slice]) begin
      demapper_longest[slice] = 0.0;
      record_longest[slice] = 0.0;
      if (demapper_from[slice] != 0.0) demapper_from[slice] = $realtime;
      if (record_from[slice] != 0.0) record_from[slice] = $realtime;
    end
  endfunction

  // the MAC's ts_ready held low at the shell's receive buffer, as a full MAC buffer holds it
  task automatic hold_output(input stall_t stall);
    int writes, reads;
    clear_waits("traffic before the output hold");
    writes = memory.writes;
    reads = memory.reads;
    output_hold_words = 0;
    force dut.ts_ready = 1'b0;
    output_hold = 1'b1;
    #(stall.length_us * 1000.0);
    release dut.ts_ready;
    output_hold = 1'b0;
    writes = memory.writes - writes;
    reads = memory.reads - reads;
    #(SETTLE_US * 1000.0);
    close_waits();
    note($sformatf("output held for %.1f us at %.1f us: %0d HyperRAM writes and %0d reads meanwhile, %0d words sent",
                   stall.length_us, stall.at_us, writes, reads, output_hold_words));
    check(output_hold_words <= output_in_flight,
          $sformatf("the merger sent %0d words while ts_ready was held low, %0d can be in flight", output_hold_words,
                    output_in_flight));

    // the merger goes on taking records, so no parser and no decoder waits for it
    foreach (decoder_longest[decoder])
      check(decoder_longest[decoder] / 1000.0 <= wait_tolerance_us,
            $sformatf("the output hold at %.1f us stopped decoder %0d for %.2f us", stall.at_us, decoder,
                      decoder_longest[decoder] / 1000.0));
    foreach (record_longest[slice])
      check(record_longest[slice] / 1000.0 <= stall.wait_us,
            $sformatf("parser %0d waited %.2f us for the merger around the output hold at %.1f us, limit %.1f us",
                      slice, record_longest[slice] / 1000.0, stall.at_us, stall.wait_us));
    clear_waits($sformatf("output hold and %.0f us after it", SETTLE_US));
  endtask

  task automatic hold_parser(input stall_t stall);
    int      decoder = stall.slice / 3;
    realtime arrival, limit;
    real     stall_us, start_us, bound_us, from_us;
    string   arrivals = "";

    // timed from the arrival of a frame, as the specification counts the hold
    held_arrivals.delete();
    held_slice = stall.slice;
    limit = $realtime + 1e6;
    while (held_arrivals.size() == 0 && $realtime < limit) @(posedge dec_clk);
    if (held_arrivals.size() == 0) begin
      fail($sformatf("no frame reached parser %0d within 1 ms of %.1f us", stall.slice, stall.at_us));
      held_slice = -1;
      return;
    end
    arrival = held_arrivals[0];
    clear_waits("traffic before the parser hold");
    parser_hold_leaks = 0;
    parser_hold_from = $realtime;
    parser_hold[stall.slice] = 1'b1;
    #(stall.length_us * 1000.0 - ($realtime - arrival));
    parser_hold[stall.slice] = 1'b0;
    #(SETTLE_US * 1000.0);
    close_waits();
    held_slice = -1;

    stall_us = decoder_longest[decoder] / 1000.0;
    start_us = (decoder_longest_at[decoder] - arrival) / 1000.0;
    bound_us = stall.length_us > stall.store_us ? stall.length_us - stall.store_us : 0.0;
    foreach (held_arrivals[index]) arrivals = {arrivals, $sformatf(" %.1f", (held_arrivals[index] - arrival) / 1000.0)};
    note($sformatf("parser %0d held for %.1f us from the frame that arrived at %.1f us, its frames arrived at%s us",
                   stall.slice, stall.length_us, (arrival - started) / 1000.0, arrivals));
    note($sformatf("decoder %0d stopped for %.2f us from %.1f us after that arrival, bound %.1f us, loss beyond %.1f us",
                   decoder, stall_us, start_us, bound_us, stall.store_us + stall.slots_us + stall.margin_us));
    for (int slice = 3 * decoder; slice < 3 * decoder + 3; slice++)
      if (demapper_longest[slice] / 1000.0 > demapper_worst_us[slice])
        demapper_worst_us[slice] = demapper_longest[slice] / 1000.0;
    clear_waits($sformatf("parser hold and %.0f us after it", SETTLE_US));

    check(parser_hold_leaks == 0, $sformatf("parser %0d was ready in %0d cycles of its hold", stall.slice,
                                            parser_hold_leaks));
    check(stall_us <= bound_us + wait_tolerance_us,
          $sformatf("decoder %0d stopped for %.2f us, more than the specification's %.1f us for a hold of %.1f us",
                    decoder, stall_us, bound_us, stall.length_us));
    if (stall_us > wait_tolerance_us)
      check(start_us >= stall.store_us - wait_tolerance_us,
            $sformatf("decoder %0d stopped %.1f us after the held frame arrived, the store should last %.1f us",
                      decoder, start_us, stall.store_us));
    if (stall.stop_us > 0.0 && stall.length_us > stall.stop_us)
      check(stall_us > wait_tolerance_us,
            $sformatf("decoder %0d stopped for %.2f us in a hold of %.1f us, and the store is full from %.1f us",
                      decoder, stall_us, stall.length_us, stall.stop_us));
    if (stall_us > decoder_stall_us[decoder]) decoder_stall_us[decoder] = stall_us;

    // only beyond the free slots and the demappers' wait may a frame of this decoder go
    if (stall.length_us > stall.store_us + stall.slots_us + stall.margin_us) begin
      loss_permitted[decoder] = 1'b1;
      from_us = (arrival - started) / 1000.0;
      for (int slice = 3 * decoder; slice < 3 * decoder + 3; slice++) begin
        loss_t loss;
        loss.slice = slice;
        loss.released_from = -1e9;
        loss.released_to = 1e9;
        loss.delivered_from = from_us - 1000.0;
        loss.delivered_to = from_us + stall.length_us + 1000.0;
        loss.marked = 1'b1;
        loss.reset_us = -1.0;
        loss.stall = 1'b1;
        losses.push_back(loss);
        widened[16'h400 + 4 * (16 * slice + 11)] = 1'b1;
        widened[16'h400 + 4 * (16 * slice + 15)] = 1'b1;
      end
      for (int group = 0; group < GROUPS; group++)
        for (int event_index = 0; event_index < 3; event_index++)
          widened[16'h400 + 4 * (96 + 8 * group + event_index)] = 1'b1;
    end
  endtask

  // the demapper keeps a block for the margin before the next one overflows its handshake
  task automatic check_stall_losses();
    logic [31:0] value;
    int          drops [2];
    foreach (drops[decoder]) drops[decoder] = 0;
    for (int slice = 0; slice < 6; slice++) begin
      if (demapper_margin_us[slice] == 0.0) continue;
      host.read(16'h400 + 4 * (16 * slice + 15), value);
      drops[slice / 3] += value;
      note($sformatf("slice %0d: longest demapper wait %.2f us in the holds, %0d frames dropped", slice,
                     demapper_worst_us[slice], value));
      if (demapper_worst_us[slice] > demapper_margin_us[slice] + wait_tolerance_us)
        check(value > 0, $sformatf("slice %0d waited %.2f us for its decoder, over the margin of %.1f us, and lost no frame",
                                   slice, demapper_worst_us[slice], demapper_margin_us[slice]));
      if (demapper_worst_us[slice] < demapper_margin_us[slice] - wait_tolerance_us)
        check(value == 0, $sformatf("slice %0d dropped %0d frames after waiting only %.2f us for its decoder", slice,
                                    value, demapper_worst_us[slice]));
      if (stall_lost_packets[slice] > 0)
        check(value > 0, $sformatf("slice %0d lost %0d packets in a parser hold and counted no crossing drop", slice,
                                   stall_lost_packets[slice]));
    end
    foreach (loss_permitted[decoder]) begin
      string permitted = "no loss permitted";
      if (loss_permitted[decoder]) permitted = "loss permitted";
      if (demapper_margin_us[3 * decoder] != 0.0)
        note($sformatf("decoder %0d: %0d frames dropped, %s, longest stop %.2f us", decoder, drops[decoder],
                       permitted, decoder_stall_us[decoder]));
    end
  endtask

  initial begin
    wait (links_start);
    foreach (stalls[index]) begin
      wait_until(stalls[index].at_us);
      if (stalls[index].point == "mac") begin
        hold_output(stalls[index]);
      end else begin
        for (int slice = 3 * (stalls[index].slice / 3); slice < 3 * (stalls[index].slice / 3) + 3; slice++)
          demapper_margin_us[slice] = stalls[index].margin_us;
        hold_parser(stalls[index]);
      end
    end
    stalls_done = 1'b1;
  end
`endif

  // release windows are compared with the model's release time moved by the offset that the
  // first datagram shows, because the model's decoding latency is an estimate
  function automatic bit loss_allowed(input int group, input int number, input real shift, output bit marked,
                                      output real reset_us, output bit stall);
    int  key = group * KEY_STEP + number;
    real released = model_released[key] + shift;
    bit  found = 1'b0;
    marked = 1'b0;
    reset_us = -1.0;
    stall = 1'b0;
    foreach (losses[index]) begin
      if (losses[index].slice >= 0 && losses[index].slice != model_slice[key]) continue;
      if (released < losses[index].released_from || released > losses[index].released_to) continue;
      if (model_delivered[key] < losses[index].delivered_from || model_delivered[key] > losses[index].delivered_to)
        continue;
      found = 1'b1;
      marked |= losses[index].marked;
      stall |= losses[index].stall;
      if (losses[index].marked && losses[index].reset_us >= 0.0 && (reset_us < 0.0 || losses[index].reset_us < reset_us))
        reset_us = losses[index].reset_us;
    end
    return found;
  endfunction

  function automatic int first_received_after(input int group, input int number, input int slice);
    for (int index = 0; index < got_count[group]; index++) begin
      int received = got_number[group * KEY_STEP + index];
      if (received <= number) continue;
      if (slice < 0) return index;
      if (model_slice.exists(group * KEY_STEP + received) && model_slice[group * KEY_STEP + received] == slice)
        return index;
    end
    return -1;
  endfunction

  // the gap before a lost packet must be flagged from the first datagram after it up to the one
  // that carries the next packet of the same slice, where the parser sets its gap flag. After a
  // core or pin reset a packet dropped at admission flags the next release in time, which can
  // come before the lost packet's place, so there the flag may come from the reset on.
  function automatic void require_marker(input int group, input int number, input int slice, input real reset_us,
                                         ref bit explained [int], ref int unresolved);
    int low = first_received_after(group, number, -1);
    int high = first_received_after(group, number, slice);
    bit flagged = 1'b0;
    bit to_end = high < 0;
    if (low < 0) begin
      unresolved++;
      return;
    end

    // With no later packet of its slice up to the model's last one, the slice's next packet
    // comes past the end of the expected stream, at the earliest in the first datagram that
    // carries such a packet. That datagram is the last one checked, and the flag cannot be
    // required because the packet may come later still.
    if (to_end) begin
      unresolved++;
      high = first_received_after(group, model_last[group], -1);
      if (high < 0) return;
    end

    low = got_datagram[group * KEY_STEP + low];
    high = got_datagram[group * KEY_STEP + high];
    if (reset_us >= 0.0)
      while (low > 0 && datagram_arrival[group * KEY_STEP + low - 1] >= reset_us) low--;
    for (int datagram = low; datagram <= high; datagram++) begin
      flagged |= datagram_marker[group * KEY_STEP + datagram];
      explained[datagram] = 1'b1;
    end
    if (!to_end)
      check(flagged, $sformatf("group %0d packet %0d of slice %0d lost, and no marker in datagrams %0d to %0d",
                               group, number, slice, low, high));
  endfunction

  task automatic check_packets(input int group);
    bit explained [int];
    int  lost = 0, unresolved = 0, key, number;
    bit  marked, stall;
    real shift, reset_us;
    if (got_count[group] == 0) begin
      fail($sformatf("group %0d: no packet received", group));
      return;
    end
    check(datagram_marker[group * KEY_STEP], $sformatf("group %0d: the first datagram has no marker", group));
    explained[0] = 1'b1;
    shift = 0.0;
    if (model_released.exists(group * KEY_STEP + datagram_last[group * KEY_STEP]))
      shift = datagram_arrival[group * KEY_STEP] - model_released[group * KEY_STEP + datagram_last[group * KEY_STEP]];
    else
      fail($sformatf("group %0d: the first datagram ends with a packet that the model does not release", group));

    // every packet of the model that did not arrive must lie in a reset's window
    for (number = model_first[group]; number <= model_last[group]; number++) begin
      key = group * KEY_STEP + number;
      if (!model_packet.exists(key) || got_index.exists(key)) continue;
      lost++;
      if (!loss_allowed(group, number, shift, marked, reset_us, stall)) begin
        fail($sformatf("group %0d packet %0d of slice %0d (delivered %.1f us, released %.1f us) lost outside every reset",
                       group, number, model_slice[key], model_delivered[key], model_released[key]));
        continue;
      end
      if (marked) require_marker(group, number, model_slice[key], reset_us, explained, unresolved);
      if (stall) stall_lost_packets[model_slice[key]]++;
    end

    // packets that the model loses too must still leave a flagged gap
    foreach (model_lost[lost_key]) begin
      if (lost_key / KEY_STEP != group) continue;
      number = lost_key % KEY_STEP;
      if (got_index.exists(lost_key)) begin
        fail($sformatf("group %0d packet %0d arrived, and the model loses it", group, number));
        continue;
      end
      require_marker(group, number, model_lost[lost_key], -1.0, explained, unresolved);
    end
    note($sformatf("group %0d: %0d packets received, %0d of the model's %0d lost, %0d datagrams", group,
                   got_count[group], lost, model_count[group], datagram_count[group]));
    if (unresolved > 0)
      note($sformatf("group %0d: %0d lost packets have no later packet of their slice in the checked stream, so their gap flag is not required",
                     group, unresolved));


    // every marker has a cause
    for (int index = 0; index < got_count[group]; index++) begin
      number = got_number[group * KEY_STEP + index];
      if (model_gap.exists(group * KEY_STEP + number) && model_gap[group * KEY_STEP + number])
        explained[got_datagram[group * KEY_STEP + index]] = 1'b1;
    end
    for (int datagram = 0; datagram < datagram_count[group]; datagram++) begin
      bit windowed = 1'b0;
      // datagrams past the model's last packet are not compared
      if (datagram_first[group * KEY_STEP + datagram] > model_last[group]) break;
      foreach (marker_from[index])
        windowed |= datagram_arrival[group * KEY_STEP + datagram] >= marker_from[index]
                    && datagram_arrival[group * KEY_STEP + datagram] <= marker_to[index];
      if (datagram_marker[group * KEY_STEP + datagram] && !explained.exists(datagram) && !windowed)
        fail($sformatf("group %0d datagram %0d (%.1f us) has a marker that no loss or reset explains", group,
                       datagram, datagram_arrival[group * KEY_STEP + datagram]));
    end

    // a reset that restarts the group or its time base flags the next datagram
    foreach (marker_from[index]) begin
      bit seen = 1'b0;
      for (int datagram = 0; datagram < datagram_count[group]; datagram++)
        seen |= datagram_marker[group * KEY_STEP + datagram]
                && datagram_arrival[group * KEY_STEP + datagram] >= marker_from[index]
                && datagram_arrival[group * KEY_STEP + datagram] <= marker_to[index];
      check(seen, $sformatf("group %0d: no marker between %.1f and %.1f us", group, marker_from[index],
                            marker_to[index]));
    end
  endtask

  // arrival of each datagram against the model's release of its last packet
  task automatic check_timing(input int group);
    real offset, lowest, highest;
    int  counted = 0;
    for (int datagram = 0; datagram < datagram_count[group]; datagram++) begin
      int number = datagram_last[group * KEY_STEP + datagram];
      if (!model_released.exists(group * KEY_STEP + number)) continue;
      offset = datagram_arrival[group * KEY_STEP + datagram] - model_released[group * KEY_STEP + number];
      if (counted == 0 || offset < lowest) lowest = offset;
      if (counted == 0 || offset > highest) highest = offset;
      counted++;
      if (late_limit_us != 0.0)
        check(offset <= late_limit_us, $sformatf("group %0d datagram %0d arrives %.1f us after the model's release, limit %.1f",
                                                 group, datagram, offset, late_limit_us));
    end
    if (counted == 0) begin
      fail($sformatf("group %0d: no datagram to time", group));
      return;
    end
    note($sformatf("group %0d: datagrams arrive %.1f to %.1f us after the model's release times", group, lowest,
                   highest));
    if (delay_band_us > 0.0)
      check(highest - lowest <= delay_band_us,
            $sformatf("group %0d: release delay moves by %.1f us, band %.1f", group, highest - lowest, delay_band_us));
  endtask

  // the merger and the MAC count at least what reached the wire since the last core reset
  task automatic check_output_counters();
    logic [31:0] value;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_port[group] < 0) continue;
      host.read(16'h400 + 4 * (96 + 8 * group), value);
      check(value >= since_restart_packets[group], $sformatf("group %0d packet counter %0d, %0d packets received",
                                                             group, value, since_restart_packets[group]));
      host.read(16'h400 + 4 * (96 + 8 * group + 2), value);
      check(value >= since_restart_datagrams[group],
            $sformatf("group %0d datagram counter %0d, %0d datagrams received", group, value,
                      since_restart_datagrams[group]));
    end
  endtask

  // records as the merger writes them to the rings. Ring k starts at byte k * 1,397,952 and
  // record i lies 192 i bytes into it, with the packet number in bytes 4 to 7 and the flags in
  // byte 188. A record is taken when the write that holds its last byte ends.
  localparam int RING_BYTES = 1_397_952;
  localparam int RECORD_BYTES = 192;

  int written_number [int];
  int written_flags [int];
  int written_count [6];

  function automatic void take_record(input int unsigned base);
    int slice = int'(base / RING_BYTES);
    int number = 0;
    if (slice > 5) begin
      fail($sformatf("record written at byte %h, beyond the rings", base));
      return;
    end
    if (memory.peek(base) != 8'h47) begin
      fail($sformatf("record of slice %0d at byte %h starts with %h, not 47", slice, base, memory.peek(base)));
      return;
    end
    for (int index = 4; index < 8; index++) number = (number << 8) | int'(memory.peek(base + index));
    written_number[slice * KEY_STEP + written_count[slice]] = number;
    written_flags[slice * KEY_STEP + written_count[slice]] = int'(memory.peek(base + 188));
    written_count[slice]++;
  endfunction

  // The log is polled, which is far shorter than the time in which a ring slot can be written
  // again. Transactions cut by a reset are left out, as the model counts them.
  initial begin
    memory.keep_log = 1'b1;
    forever begin
      #(100.0);
      while (memory.log.size() > 0) begin
        if (!memory.log[0].read && !memory.log[0].register_space && !memory.log[0].cut)
          for (int unsigned address = 2 * memory.log[0].word_address;
               address < 2 * memory.log[0].word_address + memory.log[0].data_edges; address++)
            if (address % RECORD_BYTES == RECORD_BYTES - 1) take_record(address - (RECORD_BYTES - 1));
        memory.log.delete(0);
      end
    end
  end

  // A reset or a parser hold can move the gap and relock flags of the records that the model
  // delivers near it, so there only the other flag bits are compared.
  function automatic bit record_windowed(input int slice, input real delivered);
    foreach (record_windows[index])
      if ((record_windows[index].slice < 0 || record_windows[index].slice == slice)
          && delivered >= record_windows[index].from_us && delivered <= record_windows[index].to_us) return 1'b1;
    foreach (losses[index])
      if (losses[index].stall && losses[index].slice == slice
          && delivered >= losses[index].delivered_from && delivered <= losses[index].delivered_to) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_records();
    foreach (record_slices[index]) begin
      int slice = record_slices[index];
      int previous = -1, differing = 0, windowed = 0;
      for (int position = 0; position < written_count[slice]; position++) begin
        int number = written_number[slice * KEY_STEP + position];
        int flags = written_flags[slice * KEY_STEP + position];
        int wanted;
        bit loose;
        if (!model_record_flags.exists(slice * KEY_STEP + number)) begin
          fail($sformatf("slice %0d record %0d in its ring is packet %0d, which the model's parser does not give",
                         slice, position, number));
          continue;
        end
        if (number <= previous)
          fail($sformatf("slice %0d record %0d in its ring is packet %0d, after packet %0d", slice, position, number,
                         previous));
        previous = number;
        wanted = model_record_flags[slice * KEY_STEP + number];
        loose = record_windowed(slice, model_record_delivered[slice * KEY_STEP + number]);
        windowed += loose;
        if (loose ? ((flags ^ wanted) & ~(32'h5)) != 0 : flags != wanted) begin
          differing++;
          fail($sformatf("slice %0d record %0d in its ring (packet %0d, delivered by the model at %.1f us) has flags %02h, the model gives %02h",
                         slice, position, number, model_record_delivered[slice * KEY_STEP + number], flags, wanted));
        end
      end
      check(written_count[slice] > 0 || model_record_count[slice] == 0,
            $sformatf("slice %0d wrote no record to its ring, the model's parser gives %0d", slice,
                      model_record_count[slice]));
      note($sformatf("slice %0d: %0d records in its ring, %0d near a disturbance, %0d with other flags than the model's",
                     slice, written_count[slice], windowed, differing));
    end
  endtask

  int time_limit_ms;

  initial begin
    bench_name = VARIANT == 0 ? "top_a" : "top_b";
    flip_expected = $test$plusargs("flip_expected");
    plant_in_reset = $test$plusargs("plant_in_reset");
    begin
      string planted;
      int    planted_group, planted_datagram;
      if ($value$plusargs("plant_marker=%s", planted)) begin
        if ($sscanf(planted, "%d:%d", planted_group, planted_datagram) != 2) $fatal(1, "bad +plant_marker");
        planted_marker = planted_group * KEY_STEP + planted_datagram;
      end
    end
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("tb_top: no +case=<folder>");
      $fatal(1, "no case");
    end
    read_case();
    case_read = 1'b1;
    // the case's timing and stall limits can be overridden, to show that their checks fail
    void'($value$plusargs("delay_band=%f", delay_band_us));
    void'($value$plusargs("late_limit=%f", late_limit_us));
    void'($value$plusargs("wait_tolerance_us=%f", wait_tolerance_us));
    void'($value$plusargs("output_in_flight=%d", output_in_flight));

    // reset, HyperRAM power-up, configuration
    #(1000.0);
    reset_n = 1'b1;
    #(200_000.0);
    write_config();

    // every link file starts at one instant
    started = $realtime;
    links_start = 1'b1;

    if (packet_mode) begin
      while (!(all_seen() && disturbances_done && stalls_done && (stats_done || !stats_mode))
             && ($realtime - started) / 1e6 < run_ms) #(10_000.0);
    end else begin
      while (!all_seen()) #(10_000.0);
    end
    wait (disturbances_done && stalls_done && (stats_done || !stats_mode));
    note($sformatf("stream checked up to %.3f ms after the links started", ($realtime - started) / 1e6));
    check(ethernet.fcs_errors == 0, $sformatf("%0d frames with a bad FCS", ethernet.fcs_errors));
    for (int group = 0; group < GROUPS; group++) begin
      if (group_port[group] < 0) continue;
      if (packet_mode) check_packets(group);
      if (packet_table) check_timing(group);
    end
    check(commands_seen == commands_sent.size(), $sformatf("%0d broadcasts seen, %0d commands sent", commands_seen,
                                                           commands_sent.size()));
    check(ethernet.arp_seen.size() == arp_answered_expected,
          $sformatf("%0d ARP replies, %0d expected", ethernet.arp_seen.size(), arp_answered_expected));
    foreach (ethernet.arp_seen[index]) check_arp_reply(ethernet.arp_seen[index].bytes);
    check_counters();
    if (packet_mode) check_output_counters();
    check_stall_losses();
    check_records();
    finish_bench();
  end

  initial begin
    #1;
    if (!$value$plusargs("time_limit_ms=%d", time_limit_ms)) time_limit_ms = 0;
    wait (run_ms > 0.0);
    if (time_limit_ms == 0) time_limit_ms = int'(run_ms * 2.0) + 5;
    #(time_limit_ms * 1e6);
    for (int group = 0; group < GROUPS; group++)
      if (!packet_mode && seen_count[group] < expected_count[group])
        fail($sformatf("group %0d: %0d of %0d expected datagrams seen", group, seen_count[group],
                       expected_count[group]));
    time_out("tb_top");
  end

endmodule
