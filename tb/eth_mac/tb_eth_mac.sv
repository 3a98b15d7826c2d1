`timescale 1ns/1ps

module tb_eth_mac;
  import tb_report_pkg::*;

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

  // the PHY's receive clock is 50 ppm off the transmit clock
  initial begin
    #1.3;
    forever #(4.0 * (1.0 + 50e-6)) eth_rx_clk = ~eth_rx_clk;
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
    .clk(clk), .rst_n(rst_n),
    .ts_valid(ts_valid), .ts_ready(ts_ready), .ts_word(ts_word), .ts_first(ts_first), .ts_last(ts_last),
    .ts_stream(ts_stream), .ts_gap(ts_gap),
    .own_mac(own_mac), .own_ip(own_ip), .dest_mac(dest_mac), .dest_ip(dest_ip), .dest_port(dest_port),
    .src_port(src_port), .rtp_enable(rtp_enable),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .ev_datagram(ev_datagram), .ev_frame_tx(ev_frame_tx), .ev_arp_reply(ev_arp_reply),
    .ev_rx_drop(ev_rx_drop), .ev_fifo_drop(ev_fifo_drop)
  );

  rgmii_receiver wire_side (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  // one vector file
  typedef struct {
    int          stream;
    bit          gap;
    logic [31:0] words [47];
  } packet_t;

  packet_t packets [$];
  string   requests [$];
  string   expected_udp [$];
  string   expected_arp [$];
  int      expected_replies;
  int      expected_drops;

  task automatic read_vector_file(input string path);
    int    fd, line_number, stream, rtp, gap, dport, sport;
    string line, text;
    packets.delete();
    requests.delete();
    expected_udp.delete();
    expected_arp.delete();
    expected_replies = -1;
    expected_drops = -1;
    rtp_enable = '0;
    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, 0, "cannot open");
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [47:0] mac;
      logic [31:0] ip;
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() < 2 || line[0] == "#") continue;
      if (line.substr(0, 3) == "OWN ") begin
        if ($sscanf(line, "OWN %h %h", mac, ip) != 2) vector_error(path, line_number, "bad OWN line");
        own_mac = mac;
        own_ip = ip;
      end else if (line.substr(0, 6) == "STREAM ") begin
        if ($sscanf(line, "STREAM %d %h %h %d %d %d", stream, mac, ip, dport, sport, rtp) != 6)
          vector_error(path, line_number, "bad STREAM line");
        dest_mac[stream] = mac;
        dest_ip[stream] = ip;
        dest_port[stream] = 16'(dport);
        src_port[stream] = 16'(sport);
        rtp_enable[stream] = rtp != 0;
      end else if (line.substr(0, 1) == "P ") begin
        packet_t packet;
        if ($sscanf(line, "P %d %d %s", stream, gap, text) != 3 || text.len() != 376)
          vector_error(path, line_number, "bad P line");
        packet.stream = stream;
        packet.gap = gap != 0;
        for (int index = 0; index < 47; index++) packet.words[index] = text.substr(8 * index, 8 * index + 7).atohex();
        packets.push_back(packet);
      end else if (line.substr(0, 3) == "ARP ") begin
        requests.push_back(line.substr(4, line.len() - 1));
      end else if (line.substr(0, 1) == "E ") begin
        text = line.substr(2, line.len() - 1);
        if (text.substr(24, 27) == "0806") expected_arp.push_back(text);
        else expected_udp.push_back(text);
      end else if (line.substr(0, 1) == "X ") begin
        if ($sscanf(line, "X arp_reply %d rx_drop %d", expected_replies, expected_drops) != 2)
          vector_error(path, line_number, "bad X line");
      end else begin
        vector_error(path, line_number, "unknown line");
      end
    end
    $fclose(fd);
  endtask

  task automatic vector_error(input string path, input int line_number, input string message);
    $display("eth_mac: %s line %0d: %s", path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  // packet driver
  int  gap_percent = 25;
  bit  abort_packets = 1'b0;
  bit  stop_after_packet = 1'b0;

  bit  sending = 1'b0;

  // with first_now set the first word is offered at once, without a gap
  task automatic send_packets(input bit first_now = 1'b0);
    sending = 1'b1;
    foreach (packets[index]) begin
      for (int word = 0; word < 47; word++) begin
        ts_valid = (first_now && index == 0 && word == 0) || $urandom_range(0, 99) >= gap_percent;
        ts_word = packets[index].words[word];
        ts_first = word == 0;
        ts_last = word == 46;
        ts_stream = 2'(packets[index].stream);
        ts_gap = packets[index].gap;
        @(posedge clk);
        while (!(ts_valid && ts_ready)) begin
          if (abort_packets) break;
          #0.1;
          ts_valid = ts_valid || $urandom_range(0, 99) >= gap_percent;
          @(posedge clk);
        end
        if (abort_packets) break;
        #0.1;
      end
      if (abort_packets || stop_after_packet) break;
    end
    ts_valid = 1'b0;
    sending = 1'b0;
  endtask

  // ARP requests on the receive pins, data centred on RXC
  task automatic send_request(input string text);
    logic [7:0] bytes [$];
    for (int index = 0; index < 7; index++) bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    for (int index = 0; index + 1 < text.len(); index += 2) bytes.push_back(8'(text.substr(index, index + 1).atohex()));
    @(negedge eth_rx_clk);
    foreach (bytes[index]) begin
      #(2.0);
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd = bytes[index][3:0];
      @(posedge eth_rx_clk);
      #(2.0);
      rgmii_rxd = bytes[index][7:4];
      @(negedge eth_rx_clk);
    end
    #(2.0);
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = '0;
    repeat (16) @(posedge eth_rx_clk);
  endtask

  // the clk side of the packet FIFO is cleared at once by rst_n, but by eth_rst_n
  // only at the second clk edge after it asserts (the third if the catching
  // flip-flop resolves late), so ts_ready may stay high up to that edge
  localparam int FAR_EDGES = 3;

  // counted with a nonblocking update, so every check at an edge sees the same count
  int eth_edges = 0;

  always @(posedge clk) eth_edges <= eth_rst_n ? 0 : eth_edges + 1;

  // number of the present clk edge after an eth_clk reset asserted, 0 outside one
  function automatic int far_edge();
    return eth_rst_n ? 0 : eth_edges + 1;
  endfunction

  // events
  int datagrams_seen [3];
  int frames_tx = 0;
  int replies = 0;
  int drops = 0;
  int fifo_drops = 0;
  int far_clears = 0;
  int far_words = 0;

  always @(posedge clk) begin
    for (int stream = 0; stream < 3; stream++) datagrams_seen[stream] += ev_datagram[stream];
    frames_tx += ev_frame_tx;
    replies += ev_arp_reply;
    drops += ev_rx_drop;
    fifo_drops += ev_fifo_drop;
    if ((!rst_n || far_edge() > FAR_EDGES) && ts_ready) fail("ts_ready high during a reset");
    if (rst_n && far_edge() > 0 && far_edge() <= FAR_EDGES) far_words += int'(ts_valid && ts_ready);
    if (rst_n && far_edge() == FAR_EDGES + 1) begin
      check(!ts_ready, $sformatf("eth_clk reset not at the clk side by edge %0d", FAR_EDGES));
      far_clears++;
    end
  end

  task automatic clear_counts();
    foreach (datagrams_seen[stream]) datagrams_seen[stream] = 0;
    frames_tx = 0;
    replies = 0;
    drops = 0;
    fifo_drops = 0;
    wire_side.frames_seen.delete();
  endtask

  function automatic string frame_hex(input int index);
    string text = "";
    foreach (wire_side.frames_seen[index].bytes[position])
      text = {text, $sformatf("%02x", wire_side.frames_seen[index].bytes[position])};
    return text.toupper();
  endfunction

  function automatic bit same_frame(input string seen, input string expected);
    if (seen.len() != expected.len()) return 1'b0;
    for (int index = 0; index < expected.len(); index++)
      if (expected[index] != "x" && expected[index] != seen[index]) return 1'b0;
    return 1'b1;
  endfunction

  bit flip_expected;

  // every frame on the wire, datagrams and replies each in order
  task automatic compare_frames(input string what);
    int udp = 0, arp = 0;
    foreach (wire_side.frames_seen[index]) begin
      string seen, wanted;
      seen = frame_hex(index);
      if (seen.substr(24, 27) == "0806") begin
        if (arp < expected_arp.size())
          check(same_frame(seen, expected_arp[arp]), $sformatf("%s: ARP reply %0d differs\n  seen     %s\n  expected %s",
                                                               what, arp, seen, expected_arp[arp]));
        arp++;
      end else begin
        if (udp < expected_udp.size()) begin
          wanted = expected_udp[udp];
          if (flip_expected && udp == 1) wanted[200] = wanted[200] == "0" ? "1" : "0";
          check(same_frame(seen, wanted), $sformatf("%s: datagram frame %0d differs (%0d and %0d hex digits)",
                                                     what, udp, seen.len(), wanted.len()));
        end
        udp++;
      end
    end
    check(udp == expected_udp.size(), $sformatf("%s: %0d datagram frames, %0d expected", what, udp,
                                                expected_udp.size()));
    check(arp == expected_arp.size(), $sformatf("%s: %0d ARP replies, %0d expected", what, arp,
                                                expected_arp.size()));
    check(datagrams_seen[0] + datagrams_seen[1] + datagrams_seen[2] == expected_udp.size(),
          $sformatf("%s: %0d datagram events", what, datagrams_seen[0] + datagrams_seen[1] + datagrams_seen[2]));
    check(frames_tx == udp + arp, $sformatf("%s: %0d frame events for %0d frames", what, frames_tx, udp + arp));
    if (expected_replies >= 0)
      check(replies == expected_replies && drops == expected_drops,
            $sformatf("%s: %0d replies and %0d receive drops, expected %0d and %0d", what, replies, drops,
                      expected_replies, expected_drops));
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet = 0;
    int last = -1;
    while (quiet < cycles) begin
      @(posedge clk);
      if (wire_side.frames != last || rgmii_tx_ctl) quiet = 0;
      else quiet++;
      last = wire_side.frames;
    end
  endtask

  task automatic reset_both();
    #1.0;
    rst_n = 1'b0;
    eth_rst_n = 1'b0;
    eth_rx_rst_n = 1'b0;
    #(100.0);
    @(posedge eth_rx_clk);
    #0.1;
    eth_rx_rst_n = 1'b1;
    @(posedge eth_clk);
    #0.1;
    eth_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    clear_counts();
  endtask

  task automatic run_file(input string path);
    read_vector_file(path);
    reset_both();
    fork
      send_packets();
      foreach (requests[index]) send_request(requests[index]);
    join
    wait_quiet(20000);
    compare_frames(path);
  endtask

  // after a core_clk reset the merger restarts too, so the file is sent again
  // with its first word in the first cycle after the release. after an
  // eth_clk reset the packet in flight is finished, and the file is sent
  // again once the wire is quiet.
  task automatic reset_alone(input string path, input bit eth_side);
    read_vector_file(path);
    reset_both();
    fork
      send_packets();
      begin
        repeat ($urandom_range(2000, 8000)) @(posedge clk);
        #($urandom_range(10, 90) * 0.1);
        wire_side.allow_errors = 1'b1;
        if (eth_side) begin
          int clears_before;
          clears_before = far_clears;
          eth_rst_n = 1'b0;
          stop_after_packet = 1'b1;
          #(100.0);
          @(posedge eth_clk);
          #0.1;
          eth_rst_n = 1'b1;
          check(far_clears == clears_before + 1, "no check of ts_ready during an eth_clk reset");
          wait (!sending);
          stop_after_packet = 1'b0;
          check(fifo_drops <= 1, $sformatf("%0d loader drops for the packet cut by an eth_clk reset", fifo_drops));
          wait_quiet(20000);
          wire_side.allow_errors = 1'b0;
          clear_counts();
          send_packets();
        end else begin
          rst_n = 1'b0;
          abort_packets = 1'b1;
          wait (!sending);
          abort_packets = 1'b0;
          #(100.0);
          @(posedge clk);
          #0.1;
          rst_n = 1'b1;
          wire_side.allow_errors = 1'b0;
          clear_counts();
          send_packets(1'b1);
        end
      end
    join
    wait_quiet(20000);
    compare_frames({path, eth_side ? " after an eth_clk reset" : " after a core_clk reset"});
  endtask

  string files [$];
  string listing;
  int    time_limit_us;

  initial begin
    bench_name = "eth_mac";
    flip_expected = $test$plusargs("flip_expected");
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    wire_side.keep_frames = 1'b1;
    foreach (dest_mac[stream]) begin
      dest_mac[stream] = '0;
      dest_ip[stream] = '0;
      dest_port[stream] = '0;
      src_port[stream] = '0;
    end
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("eth_mac: no +vectors=<list file>");
      $fatal(1, "no vectors");
    end
    begin
      int    fd;
      string path;
      fd = $fopen(listing, "r");
      if (fd == 0) $fatal(1, "no vectors");
      while ($fgets(path, fd) > 0) begin
        while (path.len() > 0 && (path[path.len() - 1] == "\n" || path[path.len() - 1] == " "))
          path = path.substr(0, path.len() - 2);
        if (path.len() > 0) files.push_back(path);
      end
      $fclose(fd);
    end
    if (files.size() == 0) $fatal(1, "no vectors");

    foreach (files[index]) run_file(files[index]);
    foreach (files[index])
      if (files[index].substr(files[index].len() - 11, files[index].len() - 1) == "streams.txt") begin
        reset_alone(files[index], 1'b0);
        reset_alone(files[index], 1'b1);
      end
    check(wire_side.fcs_errors == 0, $sformatf("%0d frames with a bad FCS", wire_side.fcs_errors));
    note($sformatf("%0d frames seen, %0d cut by resets", wire_side.frames, wire_side.errors_allowed));
    note($sformatf("%0d packet words taken after eth_clk resets asserted", far_words));
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 20000;
    #(time_limit_us * 1000.0);
    time_out("eth_mac");
  end

endmodule
