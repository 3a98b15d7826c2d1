`timescale 1ns/1ps

module rgmii_receiver (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);
  import tb_report_pkg::*;

  typedef struct {
    int         port;
    bit         marker;
    logic [7:0] payload [$];
  } datagram_t;

  typedef struct {
    logic [7:0] bytes [$];
  } frame_t;

  // whole frames, destination through FCS, are kept when keep_frames is set
  bit        keep_frames = 1'b0;
  frame_t    frames_seen [$];

  // a reset may cut a frame on the wire, so errors in that window are counted only
  bit        allow_errors = 1'b0;
  int        errors_allowed = 0;

  datagram_t datagrams [$];
  frame_t    arp_seen [$];
  int        frames = 0;
  int        fcs_errors = 0;
  int        arp_frames = 0;
  int        other_frames = 0;

  logic [7:0] frame [$];
  logic [3:0] low_nibble;
  logic       enable = 1'b0;
  logic       error_seen = 1'b0;

  // TXC is 90 degrees after the data, so both of its edges sit in the eye
  always @(posedge txc) begin
    low_nibble = txd;
    if (tx_ctl) begin
      enable = 1'b1;
    end else if (enable) begin
      enable = 1'b0;
      frame_done();
    end
  end

  always @(negedge txc)
    if (enable) begin
      if (!tx_ctl) error_seen = 1'b1;
      frame.push_back({txd, low_nibble});
    end

  function automatic logic [31:0] crc32(input logic [7:0] bytes [$], input int first, input int last);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int index = first; index <= last; index++) begin
      crc ^= {24'h0, bytes[index]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] word_at(input int index);
    return {frame[index], frame[index + 1]};
  endfunction

  function automatic void frame_error(input string message);
    if (allow_errors) errors_allowed++;
    else fail(message);
  endfunction

  function automatic void frame_done();
    int          length, ip, udp, ihl, total;
    logic [31:0] fcs, computed, sum;
    frames++;
    length = frame.size();
    if (error_seen) frame_error("RGMII frame with TX_ER");
    error_seen = 1'b0;

    // preamble and FCS
    if (length < 8 + 64) begin
      frame_error($sformatf("RGMII frame of %0d bytes", length));
      frame.delete();
      return;
    end
    for (int index = 0; index < 7; index++)
      if (frame[index] != 8'h55) begin
        fail($sformatf("preamble byte %0d is %h", index, frame[index]));
        break;
      end
    if (frame[7] != 8'hD5) fail($sformatf("SFD is %h", frame[7]));
    fcs = {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
    computed = crc32(frame, 8, length - 5);
    if (fcs != computed) begin
      if (!allow_errors) fcs_errors++;
      frame_error($sformatf("FCS %h, computed %h", fcs, computed));
      frame.delete();
      return;
    end
    if (keep_frames) begin
      frame_t whole;
      for (int index = 8; index < length; index++) whole.bytes.push_back(frame[index]);
      frames_seen.push_back(whole);
    end

    // IPv4 and UDP
    if (word_at(20) == 16'h0806) begin
      frame_t reply;
      arp_frames++;
      for (int index = 8; index < length - 4; index++) reply.bytes.push_back(frame[index]);
      arp_seen.push_back(reply);
      frame.delete();
      return;
    end
    if (word_at(20) != 16'h0800) begin
      other_frames++;
      fail($sformatf("frame with ethertype %h", word_at(20)));
      frame.delete();
      return;
    end
    ip = 22;
    ihl = 4 * frame[ip][3:0];
    total = word_at(ip + 2);
    if (frame[ip][7:4] != 4 || ihl < 20) fail($sformatf("IPv4 version and length byte %h", frame[ip]));
    sum = 0;
    for (int index = 0; index < ihl; index += 2) sum += word_at(ip + index);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum != 32'hFFFF) fail($sformatf("IPv4 header checksum sums to %h", sum));
    if (frame[ip + 9] != 8'd17) begin
      fail($sformatf("IPv4 protocol %0d", frame[ip + 9]));
      frame.delete();
      return;
    end
    if (ip + total > length - 4) fail($sformatf("IPv4 total length %0d beyond the frame", total));
    udp = ip + ihl;
    if (word_at(udp + 4) != total - ihl) fail($sformatf("UDP length %0d, IPv4 payload %0d", word_at(udp + 4), total - ihl));
    begin
      datagram_t datagram;
      datagram.port = word_at(udp + 2);
      for (int index = udp + 8; index < ip + total && index < length - 4; index++)
        datagram.payload.push_back(frame[index]);
      datagram.marker = datagram.payload.size() > 1 && datagram.payload[1][7];
      datagrams.push_back(datagram);
    end
    frame.delete();
  endfunction

endmodule
