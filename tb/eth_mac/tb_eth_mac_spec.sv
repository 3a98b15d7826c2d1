`timescale 1ns/1ps

module tb_eth_mac_spec;
  import tb_report_pkg::*;

  localparam int PACKET_WORDS = 47;
  localparam int MIN_GAP_BYTES = 12;

  // clocks: the receive clock runs 100 ppm off the transmit clock
  logic clk = 1'b0;
  logic eth_clk = 1'b0;
  logic eth_clk90 = 1'b0;
  logic eth_rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic eth_rst_n = 1'b0;
  logic eth_rx_rst_n = 1'b0;

  always #5.0 clk = ~clk;
  always #4.0 eth_clk = ~eth_clk;
  initial begin
    #2.0;
    forever #4.0 eth_clk90 = ~eth_clk90;
  end
  initial begin
    #1.3;
    forever #4.0004 eth_rx_clk = ~eth_rx_clk;
  end

  logic        ts_valid = 1'b0;
  logic        ts_ready;
  logic [31:0] ts_word = '0;
  logic        ts_first = 1'b0;
  logic        ts_last = 1'b0;
  logic [1:0]  ts_stream = '0;
  logic        ts_gap = 1'b0;
  logic [47:0] own_mac = '0;
  logic [31:0] own_ip = '0;
  logic [47:0] dest_mac [3];
  logic [31:0] dest_ip [3];
  logic [15:0] dest_port [3];
  logic [15:0] src_port [3];
  logic [2:0]  rtp_enable = '0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic [2:0]  ev_datagram;
  logic        ev_frame_tx, ev_arp_reply, ev_rx_drop, ev_fifo_drop;

  eth_mac dut (
    .eth_clk(eth_clk), .eth_clk90(eth_clk90), .eth_rst_n(eth_rst_n), .eth_rx_clk(eth_rx_clk), .eth_rx_rst_n(eth_rx_rst_n),
    .clk(clk), .rst_n(rst_n), .ts_valid(ts_valid), .ts_ready(ts_ready), .ts_word(ts_word),
    .ts_first(ts_first), .ts_last(ts_last), .ts_stream(ts_stream), .ts_gap(ts_gap),
    .own_mac(own_mac), .own_ip(own_ip), .dest_mac(dest_mac), .dest_ip(dest_ip),
    .dest_port(dest_port), .src_port(src_port), .rtp_enable(rtp_enable),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .ev_datagram(ev_datagram), .ev_frame_tx(ev_frame_tx), .ev_arp_reply(ev_arp_reply),
    .ev_rx_drop(ev_rx_drop), .ev_fifo_drop(ev_fifo_drop)
  );

  // Ethernet FCS, reflected CRC-32
  function automatic logic [31:0] fcs_of(input logic [7:0] bytes [$], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) begin
      crc ^= 32'(bytes[index]);
      repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref logic [7:0] bytes [$]);
    logic [31:0] fcs;
    fcs = fcs_of(bytes, bytes.size());
    for (int index = 0; index < 4; index++) bytes.push_back(fcs[8 * index +: 8]);
  endfunction

  // transmit side receiver: low nibble at the rising TXC edge, high nibble at the falling one
  typedef struct {
    logic [7:0] bytes [$];
    bit         cut;
    longint     gap_before;
  } frame_t;

  frame_t     frames [$];
  frame_t     building;
  bit         in_frame = 1'b0;
  logic [3:0] low_nibble;
  logic       enable_rising;
  longint     idle_bytes = 1_000;
  int         framing_errors = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    enable_rising = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    value = {rgmii_txd, low_nibble};
    if (enable_rising != rgmii_tx_ctl) begin
      framing_errors++;
      fail($sformatf("TX_CTL differs between the edges of one byte, TX_ER signalled"));
    end else if (enable_rising) begin
      if (!in_frame) begin
        building.bytes.delete();
        building.cut = 1'b0;
        building.gap_before = idle_bytes;
        in_frame = 1'b1;
      end
      building.bytes.push_back(value);
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        frames.push_back(building);
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  end

  // frame checks common to every frame: preamble, FCS, gap
  int frame_faults = 0;

  task automatic frame_fault(input string message);
    frame_faults++;
    fail(message);
  endtask

  function automatic bit frame_is_sound(input frame_t frame, output logic [7:0] body [$]);
    body.delete();
    if (frame.bytes.size() < 8 + 64) return 1'b0;
    for (int index = 0; index < 7; index++) if (frame.bytes[index] != 8'h55) return 1'b0;
    if (frame.bytes[7] != 8'hD5) return 1'b0;
    for (int index = 8; index < frame.bytes.size(); index++) body.push_back(frame.bytes[index]);
    return fcs_of(body, body.size() - 4) == {body[body.size() - 1], body[body.size() - 2], body[body.size() - 3],
                                             body[body.size() - 4]};
  endfunction

  // expected frames: bytes with a mask of compared bytes
  typedef struct {
    logic [7:0] bytes [$];
    bit         compare [$];
    string      source;
  } expected_t;

  expected_t expected [$];
  bit        flip_expected;
  int        frames_compared = 0;

  task automatic take_frames(input bit allow_cut = 1'b0);
    while (frames.size() > 0) begin
      frame_t     frame;
      expected_t  want;
      logic [7:0] body [$];
      bit         sound;
      frame = frames.pop_front();
      sound = frame_is_sound(frame, body);
      if (frame.gap_before < MIN_GAP_BYTES)
        frame_fault($sformatf("%s: frame after %0d idle bytes, at least %0d needed", context_name, frame.gap_before,
                              MIN_GAP_BYTES));
      if (!sound) begin
        if (allow_cut) begin
          frames_cut++;
          continue;
        end
        frame_fault($sformatf("%s: frame of %0d bytes with a bad preamble, length or FCS", context_name,
                              frame.bytes.size()));
        continue;
      end
      if (expected.size() == 0) begin
        frame_fault($sformatf("%s: frame of %0d bytes not expected", context_name, body.size()));
        continue;
      end
      want = expected.pop_front();
      frames_compared++;
      if (flip_expected && frames_compared == 2) want.bytes[60] = ~want.bytes[60];
      if (body.size() != want.bytes.size()) begin
        frame_fault($sformatf("%s: frame of %0d bytes, expected %0d (%s)", context_name, body.size(),
                              want.bytes.size(), want.source));
        continue;
      end
      foreach (body[index])
        if (want.compare[index] && body[index] != want.bytes[index]) begin
          frame_fault($sformatf("%s: frame byte %0d is %h, expected %h (%s)", context_name, index, body[index],
                                want.bytes[index], want.source));
          break;
        end
    end
  endtask

  int frames_cut = 0;

  // packet input in core_clk
  typedef struct {
    int          stream;
    bit          gap;
    logic [31:0] words [PACKET_WORDS];
  } packet_t;

  int stall_percent = 20;

  task automatic send_packet(input packet_t packet);
    for (int index = 0; index < PACKET_WORDS; index++) begin
      while ($urandom_range(0, 99) < stall_percent) begin
        @(posedge clk);
        #0.1;
      end
      ts_valid = 1'b1;
      ts_word = packet.words[index];
      ts_first = index == 0;
      ts_last = index == PACKET_WORDS - 1;
      ts_stream = 2'(packet.stream);
      ts_gap = packet.gap;
      do @(posedge clk); while (!ts_ready);
      #0.1;
      ts_valid = 1'b0;
      ts_word = $urandom;
      ts_first = 1'b0;
      ts_last = 1'b0;
    end
  endtask

  // receive side driver: RXC centred in the data
  // with at_once set the first nibble is sampled at the next rising edge
  task automatic receive_frame(input logic [7:0] body [$], input bit error_at_middle = 1'b0,
                               input bit at_once = 1'b0);
    logic [7:0] bytes [$];
    bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (body[index]) bytes.push_back(body[index]);
    if (!at_once) @(posedge eth_rx_clk);
    foreach (bytes[index]) begin
      @(negedge eth_rx_clk);
      #2.0;
      rgmii_rxd = bytes[index][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge eth_rx_clk);
      #2.0;
      rgmii_rxd = bytes[index][7:4];
      rgmii_rx_ctl = !(error_at_middle && index == bytes.size() / 2);
    end
    @(negedge eth_rx_clk);
    #2.0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    repeat (20) @(posedge eth_rx_clk);
  endtask

  // events, counted in core_clk
  int datagrams [3];
  int frames_sent = 0;
  int arp_replies = 0;
  int rx_drops = 0;
  int fifo_drops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 3; s++) datagrams[s] += ev_datagram[s];
      frames_sent += ev_frame_tx;
      arp_replies += ev_arp_reply;
      rx_drops += ev_rx_drop;
      fifo_drops += ev_fifo_drop;
    end else if (ts_ready) begin
      fail("ts_ready high during core_clk reset");
    end
  end

  string context_name = "";

  task automatic restart_both();
    #1.0;
    rst_n = 1'b0;
    eth_rst_n = 1'b0;
    eth_rx_rst_n = 1'b0;
    rgmii_rx_ctl = 1'b0;
    repeat (10) @(posedge clk);
    frames_compared = 0;
    for (int s = 0; s < 3; s++) datagrams[s] = 0;
    frames_sent = 0;
    arp_replies = 0;
    rx_drops = 0;
    fifo_drops = 0;
    frames.delete();
    expected.delete();
    frame_faults = 0;
    frames_cut = 0;
    @(posedge eth_rx_clk);
    #0.1;
    eth_rx_rst_n = 1'b1;
    @(posedge eth_clk);
    #0.1;
    eth_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    // the configuration copy reaches eth_clk a few cycles after reset
    repeat (300) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_wire_idle(input int cycles = 3000);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge eth_clk);
      quiet = in_frame ? 0 : quiet + 1;
    end
  endtask

  // vector files
  task automatic vector_error(input string path, input int line_number, input string message);
    $display("%s: %s line %0d: %s", bench_name, path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  function automatic bit hex_bytes(input string text, output logic [7:0] bytes [$], output bit compare [$]);
    logic [7:0] value;
    bytes.delete();
    compare.delete();
    if (text.len() % 2 != 0) return 1'b0;
    for (int index = 0; index < text.len(); index += 2) begin
      if (text.substr(index, index + 1) == "xx") begin
        bytes.push_back(8'h00);
        compare.push_back(1'b0);
      end else begin
        if ($sscanf(text.substr(index, index + 1), "%h", value) != 1) return 1'b0;
        bytes.push_back(value);
        compare.push_back(1'b1);
      end
    end
    return 1'b1;
  endfunction

  task automatic run_vector_file(input string path);
    int          fd, line_number, stream, rtp, gap, want_replies, want_drops;
    bit          has_counts;
    string       line, text, word;
    logic [47:0] mac;
    logic [31:0] ip;
    int          destination, source;
    packet_t     packets [$];
    logic [7:0]  arp_frames [$][$];
    expected_t   wanted [$];

    has_counts = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, 0, "cannot open");
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%s", word) != 1) vector_error(path, line_number, "empty line");
      if (word == "OWN") begin
        if ($sscanf(line, "OWN %h %h", mac, ip) != 2) vector_error(path, line_number, "bad OWN line");
        own_mac = mac;
        own_ip = ip;
      end else if (word == "STREAM") begin
        if ($sscanf(line, "STREAM %d %h %h %d %d %d", stream, mac, ip, destination, source, rtp) != 6 ||
            stream > 2)
          vector_error(path, line_number, "bad STREAM line");
        dest_mac[stream] = mac;
        dest_ip[stream] = ip;
        dest_port[stream] = 16'(destination);
        src_port[stream] = 16'(source);
        rtp_enable[stream] = rtp != 0;
      end else if (word == "P") begin
        packet_t packet;
        if ($sscanf(line, "P %d %d %s", stream, gap, text) != 3 || text.len() != 8 * PACKET_WORDS)
          vector_error(path, line_number, "bad P line");
        packet.stream = stream;
        packet.gap = gap != 0;
        for (int index = 0; index < PACKET_WORDS; index++)
          if ($sscanf(text.substr(8 * index, 8 * index + 7), "%h", packet.words[index]) != 1)
            vector_error(path, line_number, "bad packet word");
        packets.push_back(packet);
      end else if (word == "ARP") begin
        logic [7:0] bytes [$];
        bit         mask [$];
        if ($sscanf(line, "ARP %s", text) != 1 || !hex_bytes(text, bytes, mask))
          vector_error(path, line_number, "bad ARP line");
        arp_frames.push_back(bytes);
      end else if (word == "E") begin
        expected_t entry;
        if ($sscanf(line, "E %s", text) != 1 || !hex_bytes(text, entry.bytes, entry.compare))
          vector_error(path, line_number, "bad E line");
        entry.source = $sformatf("%s line %0d", path, line_number);
        wanted.push_back(entry);
      end else if (word == "X") begin
        if ($sscanf(line, "X arp_reply %d rx_drop %d", want_replies, want_drops) != 2)
          vector_error(path, line_number, "bad X line");
        has_counts = 1'b1;
      end else begin
        vector_error(path, line_number, "unknown line");
      end
    end
    $fclose(fd);
    if (wanted.size() == 0) vector_error(path, line_number, "no expected frame");

    restart_both();
    context_name = path;
    expected = wanted;
    fork
      foreach (packets[index]) send_packet(packets[index]);
      foreach (arp_frames[index]) receive_frame(arp_frames[index]);
    join
    wait_wire_idle();
    take_frames();
    repeat (50) @(posedge clk);
    check(frame_faults == 0, $sformatf("%s: %0d frame faults", path, frame_faults));
    check(expected.size() == 0, $sformatf("%s: %0d expected frames not sent", path, expected.size()));
    check(fifo_drops == 0, $sformatf("%s: %0d packets discarded by the loader", path, fifo_drops));
    check(frames_sent == wanted.size(), $sformatf("%s: ev_frame_tx %0d for %0d frames", path, frames_sent,
                                                  wanted.size()));
    begin
      int complete [3];
      complete = '{0, 0, 0};
      foreach (packets[index]) complete[packets[index].stream]++;
      for (int s = 0; s < 3; s++)
        check(datagrams[s] == complete[s] / 7, $sformatf("%s: ev_datagram[%0d] %0d, expected %0d", path, s,
                                                         datagrams[s], complete[s] / 7));
    end
    if (has_counts) begin
      check(arp_replies == want_replies, $sformatf("%s: %0d ARP replies, expected %0d", path, arp_replies,
                                                   want_replies));
      check(rx_drops == want_drops, $sformatf("%s: %0d receive drops, expected %0d", path, rx_drops, want_drops));
    end
  endtask

  // own datagrams, built from the frame format
  function automatic logic [31:0] own_word(input int stream, input int number, input int index);
    logic [31:0] mix;
    if (index == 0) return {8'h47, 8'(stream), 16'(number)};
    mix = (number * 32'h9E3779B1) ^ (index * 32'h85EBCA77) ^ (stream * 32'h27D4EB2F);
    mix ^= mix >> 15;
    return mix * 32'h2C1B3C6D;
  endfunction

  function automatic packet_t own_packet(input int stream, input int number, input bit gap);
    packet_t packet;
    packet.stream = stream;
    packet.gap = gap;
    for (int index = 0; index < PACKET_WORDS; index++) packet.words[index] = own_word(stream, number, index);
    return packet;
  endfunction

  function automatic expected_t own_datagram(input int stream, input int first_number, input int identification,
                                             input int sequence_number, input bit marker);
    expected_t   frame;
    logic [7:0]  ip [$];
    logic [31:0] sum;
    int          ip_length, udp_length;
    ip_length = rtp_enable[stream] ? 1356 : 1344;
    udp_length = ip_length - 20;
    frame.source = $sformatf("own datagram of stream %0d from packet %0d", stream, first_number);
    for (int index = 5; index >= 0; index--) frame.bytes.push_back(dest_mac[stream][8 * index +: 8]);
    for (int index = 5; index >= 0; index--) frame.bytes.push_back(own_mac[8 * index +: 8]);
    frame.bytes.push_back(8'h08);
    frame.bytes.push_back(8'h00);
    ip = {8'h45, 8'h00, 8'(ip_length >> 8), 8'(ip_length), 8'(identification >> 8), 8'(identification),
          8'h40, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00,
          own_ip[31:24], own_ip[23:16], own_ip[15:8], own_ip[7:0],
          dest_ip[stream][31:24], dest_ip[stream][23:16], dest_ip[stream][15:8], dest_ip[stream][7:0]};
    sum = 0;
    for (int index = 0; index < 20; index += 2) sum += {ip[index], ip[index + 1]};
    while (sum >> 16) sum = (sum & 32'hFFFF) + (sum >> 16);
    ip[10] = ~sum[15:8];
    ip[11] = ~sum[7:0];
    foreach (ip[index]) frame.bytes.push_back(ip[index]);
    frame.bytes.push_back(src_port[stream][15:8]);
    frame.bytes.push_back(src_port[stream][7:0]);
    frame.bytes.push_back(dest_port[stream][15:8]);
    frame.bytes.push_back(dest_port[stream][7:0]);
    frame.bytes.push_back(8'(udp_length >> 8));
    frame.bytes.push_back(8'(udp_length));
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h00);
    foreach (frame.bytes[index]) frame.compare.push_back(1'b1);
    if (rtp_enable[stream]) begin
      logic [7:0] header [12];
      header = '{8'h80, {marker, 7'd33}, 8'(sequence_number >> 8), 8'(sequence_number), 8'h00, 8'h00, 8'h00, 8'h00,
                 8'h00, 8'h00, 8'h00, 8'(stream + 1)};
      for (int index = 0; index < 12; index++) begin
        frame.bytes.push_back(header[index]);
        frame.compare.push_back(index < 4 || index >= 8);
      end
    end
    for (int packet = 0; packet < 7; packet++)
      for (int index = 0; index < PACKET_WORDS; index++)
        for (int part = 3; part >= 0; part--) begin
          frame.bytes.push_back(own_word(stream, first_number + packet, index)[8 * part +: 8]);
          frame.compare.push_back(1'b1);
        end
    for (int index = 0; index < 4; index++) begin
      frame.bytes.push_back(8'h00);
      frame.compare.push_back(1'b0);
    end
    return frame;
  endfunction

  task automatic own_configuration();
    own_mac = 48'h02_12_34_56_78_9A;
    own_ip = 32'hC0A8_0A02;
    for (int s = 0; s < 3; s++) begin
      dest_mac[s] = 48'h01_00_5E_00_00_10 + 48'(s);
      dest_ip[s] = 32'hEF00_0010 + 32'(s);
      dest_port[s] = 16'(6000 + s);
      src_port[s] = 16'(7000 + s);
    end
    rtp_enable = 3'b101;
  endtask

  // a broadcast ARP request for own_ip, without FCS, and the reply to it
  function automatic void arp_request(output logic [7:0] request [$]);
    request = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h00, 8'h1B, 8'h21, 8'h3C, 8'h4D, 8'h5E,
               8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01,
               8'h00, 8'h1B, 8'h21, 8'h3C, 8'h4D, 8'h5E, 8'hC0, 8'hA8, 8'h0A, 8'h09,
               8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, own_ip[31:24], own_ip[23:16], own_ip[15:8], own_ip[7:0]};
    while (request.size() < 60) request.push_back(8'h00);
  endfunction

  function automatic expected_t arp_reply(input string source);
    expected_t  reply;
    logic [7:0] body [$];
    body = {8'h00, 8'h1B, 8'h21, 8'h3C, 8'h4D, 8'h5E};
    for (int index = 5; index >= 0; index--) body.push_back(own_mac[8 * index +: 8]);
    body = {body, 8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02};
    for (int index = 5; index >= 0; index--) body.push_back(own_mac[8 * index +: 8]);
    body = {body, own_ip[31:24], own_ip[23:16], own_ip[15:8], own_ip[7:0],
            8'h00, 8'h1B, 8'h21, 8'h3C, 8'h4D, 8'h5E, 8'hC0, 8'hA8, 8'h0A, 8'h09};
    while (body.size() < 60) body.push_back(8'h00);
    append_fcs(body);
    reply.bytes = body;
    foreach (body[index]) reply.compare.push_back(1'b1);
    reply.source = source;
    return reply;
  endfunction

  // frames that must be dropped without a reply
  task automatic receive_drops();
    logic [7:0] request [$];
    logic [7:0] frame [$];
    int         last;
    restart_both();
    own_configuration();
    repeat (300) @(posedge clk);
    context_name = "receive drops";
    arp_request(request);

    // bad FCS
    frame = request;
    append_fcs(frame);
    last = frame.size() - 1;
    frame[last] ^= 8'h01;
    receive_frame(frame);
    // runt of 60 bytes with FCS
    frame = request[0:55];
    append_fcs(frame);
    receive_frame(frame);
    // ARP reply instead of a request
    frame = request;
    frame[21] = 8'h02;
    append_fcs(frame);
    receive_frame(frame);
    // IPv4 frame to own MAC
    frame = request;
    for (int index = 0; index < 6; index++) frame[index] = own_mac[8 * (5 - index) +: 8];
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    append_fcs(frame);
    receive_frame(frame);
    // RX_ER in mid-frame
    frame = request;
    append_fcs(frame);
    receive_frame(frame, 1'b1);
    // a good request last, which must be answered
    frame = request;
    append_fcs(frame);
    receive_frame(frame);
    expected.push_back(arp_reply("reply to the good request"));
    wait_wire_idle();
    take_frames();
    repeat (50) @(posedge clk);
    check(frame_faults == 0, $sformatf("%s: %0d frame faults", context_name, frame_faults));
    check(expected.size() == 0, $sformatf("%s: reply to the good request not sent", context_name));
    check(rx_drops == 5, $sformatf("%s: %0d receive drops, expected 5", context_name, rx_drops));
    check(arp_replies == 1, $sformatf("%s: %0d ARP replies, expected 1", context_name, arp_replies));
  endtask

  // datagrams of rounds of one packet per stream, in completion order
  task automatic expect_rounds(input int rounds, input int first_number, input int first_identification,
                               input logic [2:0] gap_round_three);
    int identification, sequence_number [3];
    identification = first_identification;
    sequence_number = '{0, 0, 0};
    for (int round = 6; round < rounds; round += 7)
      for (int s = 0; s < 3; s++) begin
        expected.push_back(own_datagram(s, first_number + round - 6, identification++, sequence_number[s],
                                        gap_round_three[s] && round == 6));
        if (rtp_enable[s]) sequence_number[s]++;
      end
  endtask

  task automatic send_rounds(input int rounds, input int first_number, input logic [2:0] gap_round_three);
    for (int round = 0; round < rounds && !stop_sending; round++)
      for (int s = 0; s < 3 && !stop_sending; s++)
        send_packet(own_packet(s, first_number + round, gap_round_three[s] && round == 3));
  endtask

  bit stop_sending = 1'b0;

  // eth_clk reset alone while a datagram is on the wire and a packet is in
  // flight, then a second reset with a packet offered before ts_ready rises
  task automatic eth_reset_mid_datagram();
    restart_both();
    own_configuration();
    repeat (300) @(posedge clk);
    context_name = "own datagrams before an eth_clk reset";
    stall_percent = 0;
    expect_rounds(30, 0, 0, 3'b010);
    fork
      send_rounds(30, 0, 3'b010);
      begin
        wait (frames.size() == 3);
        wait (in_frame);
        repeat (400) @(posedge eth_clk);
        #0.3;
        eth_rst_n = 1'b0;
        stop_sending = 1'b1;
        repeat (20) @(posedge eth_clk);
        check(!rgmii_tx_ctl, "eth_clk reset in mid-datagram: TX_EN high during reset");
        #0.1;
        eth_rst_n = 1'b1;
      end
    join
    stop_sending = 1'b0;
    repeat (2000) @(posedge clk);
    wait_wire_idle();
    take_frames(1'b1);
    check(frames_compared >= 3 && frame_faults == 0,
          $sformatf("%s: %0d frame faults in the frames before the reset", context_name, frame_faults));
    check(frames_cut == 1, $sformatf("%s: %0d cut frames, expected the one on the wire", context_name, frames_cut));
    check(fifo_drops == 1, $sformatf("%s: %0d loader drops for the packet in flight, expected 1", context_name,
                                     fifo_drops));
    expected.delete();

    context_name = "datagrams after a second eth_clk reset";
    frame_faults = 0;
    fifo_drops = 0;
    #0.3;
    eth_rst_n = 1'b0;
    repeat (10) @(posedge eth_clk);
    expect_rounds(7, 1000, 0, 3'b100);
    fork
      send_rounds(7, 1000, 3'b100);
      begin
        repeat (30) @(posedge eth_clk);
        #0.1;
        eth_rst_n = 1'b1;
      end
    join
    wait_wire_idle();
    take_frames();
    repeat (50) @(posedge clk);
    check(frame_faults == 0, $sformatf("%s: %0d frame faults", context_name, frame_faults));
    check(expected.size() == 0, $sformatf("%s: %0d expected datagrams not sent", context_name, expected.size()));
    check(fifo_drops == 0, $sformatf("%s: %0d loader drops", context_name, fifo_drops));
    stall_percent = 20;
  endtask

  // RGMII receive reset alone. A reply that waits behind a datagram on the wire
  // is dropped and counted, and the datagrams go on untouched. Then a request
  // whose first byte is sampled in the first cycle after the release is answered.
  task automatic rx_reset_alone();
    logic [7:0] request [$];
    restart_both();
    own_configuration();
    repeat (300) @(posedge clk);
    context_name = "RGMII receive reset in mid-traffic";
    stall_percent = 0;
    arp_request(request);
    append_fcs(request);
    expect_rounds(14, 2000, 0, 3'b001);
    fork
      send_rounds(14, 2000, 3'b001);
      begin
        // the next datagram is prepared while the first is on the wire, so the
        // reply to this request waits until that frame ends
        wait (in_frame);
        repeat (100) @(posedge eth_clk);
        receive_frame(request);
        repeat (30) @(posedge eth_rx_clk);
        #1.7;
        eth_rx_rst_n = 1'b0;
        check(in_frame, "receive reset: the datagram has left the wire before the reset");
        repeat (40) @(posedge eth_rx_clk);
        #0.3;
        eth_rx_rst_n = 1'b1;
      end
    join
    wait_wire_idle();
    take_frames();
    repeat (50) @(posedge clk);
    check(frame_faults == 0 && frames_cut == 0,
          $sformatf("%s: %0d frame faults, %0d cut frames", context_name, frame_faults, frames_cut));
    check(expected.size() == 0, $sformatf("%s: %0d expected datagrams not sent", context_name, expected.size()));
    check(arp_replies == 0, $sformatf("%s: %0d ARP replies, the waiting one must be dropped", context_name,
                                      arp_replies));
    check(rx_drops == 1, $sformatf("%s: %0d receive drops, expected 1 for the dropped reply", context_name,
                                   rx_drops));
    check(fifo_drops == 0, $sformatf("%s: %0d loader drops", context_name, fifo_drops));

    context_name = "request in the first cycle after a receive reset";
    rx_drops = 0;
    arp_replies = 0;
    frame_faults = 0;
    #0.3;
    eth_rx_rst_n = 1'b0;
    repeat (10) @(posedge eth_rx_clk);
    #0.1;
    eth_rx_rst_n = 1'b1;
    expected.push_back(arp_reply("reply to the request after the receive reset"));
    receive_frame(request, 1'b0, 1'b1);
    wait_wire_idle();
    take_frames();
    repeat (50) @(posedge clk);
    check(frame_faults == 0, $sformatf("%s: %0d frame faults", context_name, frame_faults));
    check(expected.size() == 0 && arp_replies == 1,
          $sformatf("%s: reply not sent (%0d replies)", context_name, arp_replies));
    check(rx_drops == 0, $sformatf("%s: %0d receive drops", context_name, rx_drops));
    stall_percent = 20;
  endtask

  // one-word packets on consecutive clk cycles give a loader drop in nearly
  // every eth_clk cycle, and each must be counted
  task automatic close_events();
    restart_both();
    own_configuration();
    repeat (300) @(posedge clk);
    context_name = "loader drops on consecutive cycles";
    for (int index = 0; index < 40; index++) begin
      ts_valid = 1'b1;
      ts_word = 32'h4700_0000 + index;
      ts_first = 1'b1;
      ts_last = 1'b1;
      ts_stream = 2'(index % 3);
      ts_gap = 1'b0;
      do @(posedge clk); while (!ts_ready);
      #0.1;
    end
    ts_valid = 1'b0;
    ts_first = 1'b0;
    ts_last = 1'b0;
    repeat (200) @(posedge clk);
    check(fifo_drops == 40, $sformatf("%s: %0d loader drops counted for 40 one-word packets", context_name,
                                      fifo_drops));
  endtask

  string listing;
  int    time_limit_us;
  int    files_run = 0;

  initial begin
    bench_name = "eth_mac_spec";
    flip_expected = $test$plusargs("flip_expected");
    for (int s = 0; s < 3; s++) begin
      dest_mac[s] = '0;
      dest_ip[s] = '0;
      dest_port[s] = '0;
      src_port[s] = '0;
    end
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("%s: no +vectors=<list file>", bench_name);
      $fatal(1, "no vectors");
    end
    #20.0;
    begin
      int    fd;
      string path;
      fd = $fopen(listing, "r");
      if (fd == 0) $fatal(1, "cannot open %s", listing);
      while ($fgets(path, fd) > 0) begin
        while (path.len() > 0 && (path[path.len() - 1] == "\n" || path[path.len() - 1] == " "))
          path = path.substr(0, path.len() - 2);
        if (path.len() == 0) continue;
        run_vector_file(path);
        files_run++;
      end
      $fclose(fd);
    end
    check(files_run > 0, "no vector files");
    receive_drops();
    eth_reset_mid_datagram();
    rx_reset_alone();
    close_events();
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 5000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
