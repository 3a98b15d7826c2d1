`timescale 1ns/1ps

module tb_bb_parser_spec;
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam realtime DEC_PERIOD = 1000.0 / 90.0;
  localparam int      USER_PACKET_BYTES = 191;

  logic clk = 1'b0;
  logic dec_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dec_rst_n = 1'b0;

  always #5.0 clk = ~clk;
  initial begin
    #3.7;
    forever #(DEC_PERIOD / 2.0) dec_clk = ~dec_clk;
  end

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_word = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_ok = 1'b0;
  logic [3:0]  in_rate = '0;
  logic        in_mark = 1'b0;
  logic        in_relock = 1'b0;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [31:0] rec_word;
  logic        rec_last;
  logic        ev_header_crc, ev_packet_crc, ev_packet, ev_packet_lost, ev_crossing_drop;

  bb_parser dut (
    .dec_clk(dec_clk), .dec_rst_n(dec_rst_n), .in_valid(in_valid), .in_ready(in_ready),
    .in_word(in_word), .in_first(in_first), .in_last(in_last), .in_ok(in_ok), .in_rate(in_rate), .in_mark(in_mark),
    .in_relock(in_relock), .clk(clk), .rst_n(rst_n), .rec_valid(rec_valid), .rec_ready(rec_ready),
    .rec_word(rec_word), .rec_last(rec_last), .ev_header_crc(ev_header_crc),
    .ev_packet_crc(ev_packet_crc), .ev_packet(ev_packet), .ev_packet_lost(ev_packet_lost),
    .ev_crossing_drop(ev_crossing_drop)
  );

  typedef logic [RECORD_WORDS-1:0][31:0] record_t;

  typedef struct {
    logic [3:0]  rate;
    bit          ok;
    bit          mark;
    bit          relock;
    logic [63:0] words [$];
    int          first_packet;
  } frame_t;

  frame_t  frames [$];
  record_t expected [$];
  int      expected_counts [3];
  string   context_name = "";

  function automatic int info_words(input logic [3:0] code_rate);
    return LDPC_COLUMNS - block_rows(code_rate);
  endfunction

  task automatic vector_error(input string path, input int line_number, input string message);
    $display("%s: %s line %0d: %s", bench_name, path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  task automatic read_vector_file(input string path);
    int          fd, line_number, r, ok, mark, count;
    bit          relock_pending, has_counts;
    string       line;
    logic [63:0] word;
    frame_t      frame, blank;
    record_t     record;

    frames.delete();
    expected.delete();
    relock_pending = 1'b0;
    has_counts = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, 0, "cannot open");
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "F": begin
          if ($sscanf(line, "F %d %d", r, ok) != 2) vector_error(path, line_number, "bad F line");
          frame = blank;
          frame.rate = 4'(r);
          frame.ok = ok != 0;
          if ($sscanf(line, "F %d %d %d", r, ok, mark) == 3) frame.mark = mark != 0;
          frame.relock = relock_pending;
          relock_pending = 1'b0;
          frames.push_back(frame);
        end
        "D": begin
          if (frames.size() == 0 || $sscanf(line, "D %h", word) != 1) vector_error(path, line_number, "bad D line");
          frames[frames.size() - 1].words.push_back(word);
        end
        // the flush before a frame is the relock of that frame
        "U": relock_pending = 1'b1;
        "R": begin
          count = 0;
          for (int index = 0; index < RECORD_WORDS; index++) begin
            logic [31:0] value;
            if (line.len() >= 2 + 9 * index + 8 && $sscanf(line.substr(2 + 9 * index, 2 + 9 * index + 7), "%h", value) == 1) begin
              record[index] = value;
              count++;
            end
          end
          if (count != RECORD_WORDS) vector_error(path, line_number, "R line without 48 words");
          expected.push_back(record);
        end
        "X": begin
          if ($sscanf(line, "X header_crc %d packet_crc %d packet %d", expected_counts[0], expected_counts[1],
                      expected_counts[2]) != 3)
            vector_error(path, line_number, "bad X line");
          has_counts = 1'b1;
        end
        default: vector_error(path, line_number, "unknown line");
      endcase
    end
    $fclose(fd);
    if (!has_counts || frames.size() == 0) vector_error(path, line_number, "no frames or no X line");
    foreach (frames[index])
      if (frames[index].words.size() != info_words(frames[index].rate))
        vector_error(path, line_number, $sformatf("frame %0d has %0d words", index, frames[index].words.size()));
  endtask

  // record monitor
  int          header_errors = 0;
  int          packet_errors = 0;
  int          packets = 0;
  int          crossing_drops = 0;
  int          packets_lost = 0;
  int          records_seen = 0;
  int          mismatches = 0;
  int          word_index = 0;
  record_t     current;
  bit          offered = 1'b0;
  logic [32:0] offered_value;
  bit          flip_expected;
  int          stall_percent = 30;
  longint      last_record_cycle = 0;
  longint      core_cycle = 0;

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n) begin
      if (rec_valid) fail($sformatf("%s: rec_valid during core_clk reset", context_name));
      offered = 1'b0;
      word_index = 0;
    end else begin
      if (offered && !(rec_valid && {rec_last, rec_word} == offered_value))
        fail($sformatf("%s: record word withdrawn or changed while rec_ready was low", context_name));
      offered = rec_valid && !rec_ready;
      offered_value = {rec_last, rec_word};
      if (rec_valid && rec_ready) begin
        current[word_index] = rec_word;
        if (rec_last != (word_index == RECORD_WORDS - 1)) begin
          mismatches++;
          fail($sformatf("%s: rec_last %0d on record word %0d", context_name, rec_last, word_index));
        end
        word_index = rec_last ? 0 : (word_index + 1) % RECORD_WORDS;
        if (rec_last) compare_record();
        last_record_cycle = core_cycle;
      end
      header_errors += ev_header_crc;
      packet_errors += ev_packet_crc;
      packets += ev_packet;
      crossing_drops += ev_crossing_drop;
      packets_lost += ev_packet_lost;
    end
    rec_ready <= $urandom_range(0, 99) >= stall_percent;
  end

  always @(posedge dec_clk)
    if (!dec_rst_n && in_ready) fail($sformatf("%s: in_ready during dec_clk reset", context_name));

  function automatic string record_text(input record_t record);
    return $sformatf("packet %h %h flags %h issy %h", record[0], record[1], record[47][31:24], record[47][23:0]);
  endfunction

  task automatic compare_record();
    record_t want;
    records_seen++;
    if (expected.size() == 0) begin
      mismatches++;
      fail($sformatf("%s: record not expected: %s", context_name, record_text(current)));
      return;
    end
    want = expected.pop_front();
    if (flip_expected && records_seen == 3) want[20][0] = ~want[20][0];
    if (want != current) begin
      mismatches++;
      fail($sformatf("%s: record %0d is %s, expected %s", context_name, records_seen - 1, record_text(current),
                     record_text(want)));
      for (int index = 0; index < RECORD_WORDS; index++)
        if (want[index] != current[index]) begin
          note($sformatf("  first differing word %0d: %h, expected %h", index, current[index], want[index]));
          break;
        end
    end
  endtask

  // frame driver on dec_clk. in_relock is taken with in_first only, so it
  // carries noise on the other words. A cut frame has only its first words
  // and no in_last.
  bit abort_send = 1'b0;

  task automatic send_frame(input frame_t frame, input bit first_now = 1'b0, input int cut = 0);
    foreach (frame.words[index]) begin
      if (abort_send || (cut > 0 && index == cut)) break;
      if (!(first_now && index == 0)) begin
        @(posedge dec_clk);
        #0.1;
      end
      in_valid = 1'b1;
      in_word = frame.words[index];
      in_first = index == 0;
      in_last = cut == 0 && index == frame.words.size() - 1;
      in_ok = frame.ok;
      in_rate = frame.rate;
      in_mark = frame.mark;
      in_relock = index == 0 ? frame.relock : 1'($urandom);
      do @(posedge dec_clk); while (!(in_ready && dec_rst_n) && !abort_send);
      #0.1;
      in_valid = 1'b0;
      in_word = {$urandom, $urandom};
      in_first = 1'b0;
      in_last = 1'b0;
      in_relock = 1'($urandom);
      repeat ($urandom_range(0, 2)) @(posedge dec_clk);
    end
  endtask

  // wait until no record has moved for a while, the parser being idle
  task automatic wait_quiet(input int cycles = 4000);
    // the store takes four frames, so the sender can finish before the first
    // record leaves; the quiet time counts from the call at the earliest
    last_record_cycle = core_cycle;
    do @(posedge clk); while (core_cycle - last_record_cycle < cycles || (rec_valid && rst_n));
    #0.1;
  endtask

  task automatic reset_both();
    expected.delete();
    #1.0;
    rst_n = 1'b0;
    dec_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    header_errors = 0;
    packet_errors = 0;
    packets = 0;
    crossing_drops = 0;
    packets_lost = 0;
    records_seen = 0;
    mismatches = 0;
    @(posedge dec_clk);
    #0.1;
    dec_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.1;
  endtask

  task automatic final_checks(input int want_header, input int want_packet_crc, input int want_packets,
                              input int want_drops, input int want_lost = -1);
    check(mismatches == 0, $sformatf("%s: %0d record mismatches", context_name, mismatches));
    check(expected.size() == 0, $sformatf("%s: %0d expected records missing", context_name, expected.size()));
    check(header_errors == want_header, $sformatf("%s: %0d header errors counted, expected %0d", context_name,
                                                  header_errors, want_header));
    check(packet_errors == want_packet_crc, $sformatf("%s: %0d packet CRC errors counted, expected %0d",
                                                      context_name, packet_errors, want_packet_crc));
    check(packets == want_packets, $sformatf("%s: %0d packets counted, expected %0d", context_name, packets,
                                             want_packets));
    check(crossing_drops == want_drops, $sformatf("%s: %0d crossing drops counted, expected %0d", context_name,
                                                  crossing_drops, want_drops));
    if (want_lost >= 0)
      check(packets_lost == want_lost, $sformatf("%s: %0d lost packets counted, expected %0d", context_name,
                                                 packets_lost, want_lost));
  endtask

  task automatic run_vector_file(input string path);
    record_t records [$];
    records = expected;
    reset_both();
    expected = records;
    context_name = path;
    foreach (frames[index]) send_frame(frames[index]);
    wait_quiet();
    final_checks(expected_counts[0], expected_counts[1], expected_counts[2], 0);
  endtask

  // own frames for the reset cases, built from the baseband frame rules
  function automatic logic [7:0] crc8(input logic [7:0] data [$]);
    logic [7:0] value;
    value = 8'h00;
    foreach (data[index]) begin
      value ^= data[index];
      repeat (8) value = value[7] ? ((value << 1) ^ 8'hD5) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [7:0] packet_byte(input int packet, input int index);
    logic [31:0] mix;
    case (index)
      1: return 8'h01;
      2: return 8'h00;
      3: return 8'h10 | 8'(packet % 16);
      4, 5, 6, 7: return 8'(packet >> (8 * (7 - index)));
      default: begin
        mix = (packet * 32'h9E3779B1) ^ (index * 32'h85EBCA77);
        mix ^= mix >> 15;
        mix *= 32'hC2B2AE3D;
        return mix[23:16];
      end
    endcase
  endfunction

  function automatic logic [23:0] packet_issy(input int packet);
    return {2'b10, 22'(1000 + 37 * packet)};
  endfunction

  function automatic record_t packet_record(input int packet, input logic [7:0] flags);
    record_t record;
    logic [7:0] bytes [188];
    bytes[0] = 8'h47;
    for (int index = 1; index < 188; index++) bytes[index] = packet_byte(packet, index);
    for (int word = 0; word < 47; word++)
      record[word] = {bytes[4 * word], bytes[4 * word + 1], bytes[4 * word + 2], bytes[4 * word + 3]};
    record[47] = {flags, packet_issy(packet)};
    return record;
  endfunction

  // frames of the given rate from packets first_packet onwards, every data field full
  task automatic build_frames(input logic [3:0] code_rate, input int first_packet, input int count,
                              output frame_t built [$], output int packets_started, input int lead = 0);
    logic [7:0] stream [$];
    int         packet_start [$];
    int         packet, field_bytes, offset;
    logic [7:0] previous_crc;
    logic [7:0] user [$];
    logic [7:0] head [$];
    logic [23:0] issy;

    field_bytes = (info_words(code_rate) * 64 - 80) / 8;
    previous_crc = 8'h00;
    packet = first_packet;
    // the tail of a packet that started before these frames
    for (int index = 0; index < lead; index++) stream.push_back(8'($urandom));
    while (stream.size() < count * field_bytes) begin
      user = {previous_crc};
      for (int index = 1; index < 188; index++) user.push_back(packet_byte(packet, index));
      issy = packet_issy(packet);
      for (int index = 2; index >= 0; index--) user.push_back(issy[8 * index +: 8]);
      previous_crc = crc8(user[1:190]);
      packet_start.push_back(stream.size());
      foreach (user[index]) stream.push_back(user[index]);
      packet++;
    end

    built.delete();
    packets_started = 0;
    offset = 0;
    for (int number = 0; number < count; number++) begin
      frame_t     frame;
      logic [7:0] bytes [$];
      int         syncd;
      syncd = 16'hFFFF;
      frame.words.delete();
      frame.first_packet = -1;
      foreach (packet_start[index])
        if (packet_start[index] >= offset && packet_start[index] < offset + field_bytes) begin
          if (frame.first_packet < 0) begin
            frame.first_packet = first_packet + index;
            syncd = 8 * (packet_start[index] - offset);
          end
        end
      head = {8'hD8, 8'h00, 8'h05, 8'hF8, 8'(field_bytes * 8 >> 8), 8'(field_bytes * 8), 8'h47,
              8'(syncd >> 8), 8'(syncd)};
      head.push_back(crc8(head));
      bytes = head;
      for (int index = 0; index < field_bytes; index++) bytes.push_back(stream[offset + index]);
      while (bytes.size() < info_words(code_rate) * 8) bytes.push_back(8'h00);
      offset += field_bytes;
      frame.rate = code_rate;
      frame.ok = 1'b1;
      frame.relock = 1'b0;
      for (int word = 0; word < info_words(code_rate); word++) begin
        logic [63:0] value;
        for (int index = 0; index < 8; index++)
          for (int bit_index = 0; bit_index < 8; bit_index++)
            value[8 * index + bit_index] = bytes[8 * word + index][7 - bit_index];
        frame.words.push_back(value);
      end
      built.push_back(frame);
    end
    foreach (packet_start[index]) if (packet_start[index] + USER_PACKET_BYTES <= offset) packets_started++;
  endtask

  function automatic int complete_in(input logic [3:0] code_rate, input int frame_count);
    return frame_count * ((info_words(code_rate) * 64 - 80) / 8) / USER_PACKET_BYTES;
  endfunction

  // records expected from frame first_kept on, the last packet still waiting for its check
  task automatic expect_from(input frame_t built [$], input int first_kept, input int complete_packets,
                             input int first_packet, input logic [7:0] first_flags);
    int start;
    start = built[first_kept].first_packet;
    for (int packet = start; packet < first_packet + complete_packets - 1; packet++)
      expected.push_back(packet_record(packet, packet == start ? first_flags : 8'h00));
  endtask

  function automatic logic [15:0] frame_syncd(input frame_t frame);
    logic [7:0] high, low;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      high[7 - bit_index] = frame.words[0][56 + bit_index];
      low[7 - bit_index] = frame.words[1][bit_index];
    end
    return {high, low};
  endfunction

  function automatic logic [7:0] gap_if_skipped(input frame_t frame);
    logic [15:0] syncd;
    syncd = frame_syncd(frame);
    return (syncd != 16'h0000 && syncd != 16'hFFFF) ? 8'h01 : 8'h00;
  endfunction

  // own frames straight through, as a check of the frame builder against the unit
  task automatic own_frames();
    frame_t built [$];
    int     complete;
    reset_both();
    context_name = "own frames at rate 9/10";
    build_frames(RATE_9_10, 0, 6, built, complete);
    expect_from(built, 0, complete, 0, 8'h00);
    foreach (built[index]) send_frame(built[index]);
    wait_quiet();
    final_checks(0, 0, complete - 1, 0);
  endtask

  // core_clk reset alone while the dec_clk side writes a frame with in_relock and
  // the core side parses the one before. The reset clears that relock, and the
  // frame offered in the first cycle after the reset ends carries one or not.
  task automatic core_reset_mid_frame(input bit relock_after);
    frame_t built [$];
    int     complete, first_kept;
    reset_both();
    context_name = $sformatf("core_clk reset in mid-frame, relock after it %0d", relock_after);
    build_frames(RATE_9_10, 100, 8, built, complete);
    first_kept = 4;
    built[3].relock = 1'b1;
    built[4].relock = relock_after;
    for (int packet = 100; packet < 100 + complete_in(RATE_9_10, 3) - 1; packet++)
      expected.push_back(packet_record(packet, 8'h00));
    send_frame(built[0]);
    send_frame(built[1]);
    send_frame(built[2]);
    fork
      send_frame(built[3]);
      begin
        repeat (40) @(posedge dec_clk);
        #2.3;
        rst_n = 1'b0;
        repeat (2) @(posedge dec_clk);
        abort_send = 1'b1;
      end
    join
    abort_send = 1'b0;
    repeat (3) @(posedge clk);
    check(mismatches == 0, $sformatf("%s: %0d record mismatches before the reset", context_name, mismatches));
    mismatches = 0;
    expected.delete();
    header_errors = 0;
    packet_errors = 0;
    packets = 0;
    records_seen = 0;
    expect_from(built, first_kept, complete, 100, gap_if_skipped(built[first_kept]) | (relock_after ? 8'h04 : 8'h00));
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    send_frame(built[4], 1'b1);
    for (int index = first_kept + 1; index < built.size(); index++) send_frame(built[index]);
    wait_quiet();
    final_checks(0, 0, complete - 1 - (built[first_kept].first_packet - 100), 0);
  endtask

  // dec_clk reset alone while the core side holds a taken frame behind a stalled
  // record and a frame with in_relock is being written, then a new frame
  // offered in the first dec_clk cycle after the reset ends. The reset clears
  // the relock.
  task automatic dec_reset_mid_frame();
    frame_t  built [$];
    int      complete, first_kept;
    bit      record_started;
    reset_both();
    context_name = "dec_clk reset in mid-frame";
    build_frames(RATE_5_6, 200, 8, built, complete);
    first_kept = 3;
    built[2].relock = 1'b1;
    stall_percent = 100;
    send_frame(built[0]);
    send_frame(built[1]);
    fork
      send_frame(built[2]);
      begin
        repeat (30) @(posedge dec_clk);
        #1.1;
        dec_rst_n = 1'b0;
        repeat (2) @(posedge dec_clk);
        abort_send = 1'b1;
      end
    join
    abort_send = 1'b0;
    // a record already on offer may still be sent whole
    record_started = rec_valid;
    if (record_started) expected.push_back(packet_record(200, 8'h00));
    repeat (4) @(posedge dec_clk);
    @(posedge dec_clk);
    #0.1;
    dec_rst_n = 1'b1;
    stall_percent = 30;
    // whole packets can be lost with the frames in the decoder, so the first
    // record after the reset carries the gap flag whatever SYNCD says
    expect_from(built, first_kept, complete, 200, 8'h01);
    send_frame(built[first_kept], 1'b1);
    for (int index = first_kept + 1; index < built.size(); index++) send_frame(built[index]);
    wait_quiet();
    check(crossing_drops == 1, $sformatf("%s: %0d crossing drops counted, expected 1", context_name,
                                         crossing_drops));
    check(mismatches == 0, $sformatf("%s: %0d record mismatches", context_name, mismatches));
    check(expected.size() == 0, $sformatf("%s: %0d expected records missing", context_name, expected.size()));
    check(header_errors == 0 && packet_errors == 0,
          $sformatf("%s: %0d header and %0d packet CRC errors counted", context_name, header_errors, packet_errors));
  endtask

  // records held back for a long time stop the parser and then the frame input
  task automatic long_record_stall();
    frame_t built [$];
    int     complete;
    reset_both();
    context_name = "long stall of rec_ready";
    build_frames(RATE_2_3, 300, 6, built, complete);
    expect_from(built, 0, complete, 300, 8'h00);
    stall_percent = 100;
    fork
      foreach (built[index]) send_frame(built[index]);
      begin
        repeat (30000) @(posedge clk);
        check(records_seen == 0, $sformatf("%s: %0d records taken with rec_ready low", context_name, records_seen));
        stall_percent = 30;
      end
    join
    wait_quiet();
    final_checks(0, 0, complete - 1, 0);
  endtask

  // header bytes 0 to 9 into the first two words of a frame
  task automatic put_header(inout frame_t frame, input logic [7:0] head [$]);
    foreach (head[index])
      for (int bit_index = 0; bit_index < 8; bit_index++)
        frame.words[index / 8][8 * (index % 8) + bit_index] = head[index][7 - bit_index];
  endtask

  // one frame whose header breaks exactly one rule, between full frames. It is
  // a loss: the cut packet and the packet waiting for its CRC-8 are dropped,
  // one header error is counted, and the next record carries the gap flag.
  task automatic invalid_header(input int fault);
    frame_t     ahead [$], faulty [$], behind [$];
    int         complete_before, complete_after, unused, field_bytes, released, length, syncd;
    logic [7:0] head [$];
    reset_both();
    field_bytes = (info_words(RATE_3_4) * 64 - 80) / 8;
    build_frames(RATE_3_4, 700, 3, ahead, complete_before);
    build_frames(RATE_3_4, 900, 1, faulty, unused);
    build_frames(RATE_3_4, 800, 4, behind, complete_after, 50);

    length = 8 * field_bytes;
    syncd = 0;
    case (fault)
      0: context_name = "header with a wrong CRC-8 byte";
      1: begin
        context_name = "header with DFL not a multiple of 8";
        length -= 4;
      end
      2: begin
        context_name = "header with DFL above K - 80";
        length += 8;
      end
      3: begin
        context_name = "header with SYNCD not a multiple of 8";
        syncd = 8 * 20 + 3;
      end
      default: begin
        context_name = "header with SYNCD equal to DFL";
        syncd = length;
      end
    endcase
    head = {8'hD8, 8'h00, 8'h05, 8'hF8, 8'(length >> 8), 8'(length), 8'h47, 8'(syncd >> 8), 8'(syncd)};
    head.push_back(crc8(head) ^ (fault == 0 ? 8'h10 : 8'h00));
    put_header(faulty[0], head);

    released = 3 * field_bytes / USER_PACKET_BYTES - 1;
    for (int packet = 700; packet < 700 + released; packet++) expected.push_back(packet_record(packet, 8'h00));
    expect_from(behind, 0, complete_after, 800, 8'h01);

    foreach (ahead[index]) send_frame(ahead[index]);
    send_frame(faulty[0]);
    foreach (behind[index]) send_frame(behind[index]);
    wait_quiet();
    final_checks(1, 0, released + complete_after - 1, 0);
  endtask

  // lost frames with every packet CRC-8 check forced to pass, as a chance match
  // would. The next frame after the loss is marked and its SYNCD ends the cut
  // packet exactly (lead) or elsewhere, so only the mark keeps the cut packet
  // from leaving without the gap flag.
  task automatic lost_frames_forced_match(input logic [3:0] code_rate, input int kept, input int lead_extra);
    frame_t ahead [$], behind [$];
    int     complete_before, complete_after, field_bytes, partial_start, remaining, released;
    bit     withhold_mark;
    reset_both();
    withhold_mark = $test$plusargs("withhold_mark");
    dut.force_crc_match = 1'b1;
    field_bytes = (info_words(code_rate) * 64 - 80) / 8;
    build_frames(code_rate, 500, kept, ahead, complete_before);

    // bytes still missing from the packet cut by the loss
    partial_start = (kept * field_bytes / USER_PACKET_BYTES) * USER_PACKET_BYTES;
    remaining = partial_start + USER_PACKET_BYTES - kept * field_bytes;
    build_frames(code_rate, 600, 4, behind, complete_after, remaining + lead_extra);
    behind[0].mark = !withhold_mark;
    context_name = $sformatf("lost frames after %0d frames at rate %0d, CRC-8 forced, SYNCD %0d bytes past the cut",
                             kept, code_rate, lead_extra);

    // the packet waiting for its CRC-8 and the cut packet are dropped
    released = kept * field_bytes / USER_PACKET_BYTES - 1;
    for (int packet = 500; packet < 500 + released; packet++) expected.push_back(packet_record(packet, 8'h00));
    expect_from(behind, 0, complete_after, 600, 8'h01);

    foreach (ahead[index]) send_frame(ahead[index]);
    foreach (behind[index]) send_frame(behind[index]);
    wait_quiet();
    final_checks(0, 0, released + complete_after - 1, 0);
    dut.force_crc_match = 1'b0;
  endtask

  // relock cases on full frames. At the take of frame k the stream has used k
  // fields, so complete_in(rate, k) packets are whole, the last of them waits
  // for its CRC-8 and the rest of the field is the partial packet.
  task automatic expect_packets(input int first, input int last, input logic [7:0] first_flags);
    for (int packet = first; packet < last; packet++)
      expected.push_back(packet_record(packet, packet == first ? first_flags : 8'h00));
  endtask

  // kind 0 ok, 1 not ok, 2 marked, 3 invalid header; frame 2 carries the relock
  task automatic relock_kind(input int kind);
    frame_t     built [$];
    int         complete, whole, resume;
    logic [3:0] code_rate;
    logic [3:0] rates [4] = '{RATE_3_4, RATE_2_3, RATE_4_5, RATE_3_4};
    string      names [4] = '{"that is ok", "that is not ok", "that is marked", "with an invalid header"};
    reset_both();
    code_rate = rates[kind];
    context_name = $sformatf("relock on a frame %s at rate %0d", names[kind], code_rate);
    build_frames(code_rate, 1000, 6, built, complete);
    built[2].relock = 1'b1;
    case (kind)
      1: built[2].ok = 1'b0;
      2: built[2].mark = 1'b1;
      3: built[2].words[1][12] = ~built[2].words[1][12];
      default: ;
    endcase
    // an ok or marked frame is parsed from its own SYNCD, the others are lost
    resume = kind == 0 || kind == 2 ? 2 : 3;
    whole = complete_in(code_rate, 2);
    expect_packets(1000, 1000 + whole - 1, 8'h00);
    expect_packets(built[resume].first_packet, 1000 + complete - 1, 8'h05);
    foreach (built[index]) send_frame(built[index]);
    wait_quiet();
    final_checks(kind == 3 ? 1 : 0, 0, whole - 1 + 1000 + complete - 1 - built[resume].first_packet, 0, 2);
  endtask

  // the relock frame reaches the store while the records of the frames ahead
  // of it are held back, so the flush must wait for its take
  task automatic relock_behind_stall();
    frame_t built [$];
    int     complete, whole;
    reset_both();
    context_name = "relock on a frame stored behind a record stall";
    build_frames(RATE_9_10, 1100, 8, built, complete);
    built[3].relock = 1'b1;
    whole = complete_in(RATE_9_10, 3);
    expect_packets(1100, 1100 + whole - 1, 8'h00);
    expect_packets(built[3].first_packet, 1100 + complete - 1, 8'h05);
    stall_percent = 100;
    fork
      foreach (built[index]) send_frame(built[index]);
      begin
        repeat (8000) @(posedge clk);
        check(records_seen == 0, $sformatf("%s: %0d records taken with rec_ready low", context_name, records_seen));
        stall_percent = 30;
      end
    join
    wait_quiet();
    final_checks(0, 0, whole - 1 + 1100 + complete - 1 - built[3].first_packet, 0, 2);
  endtask

  // relock on the first frame after reset: nothing is dropped, so no gap
  task automatic relock_first_frame();
    frame_t built [$];
    int     complete;
    reset_both();
    context_name = "relock on the first frame";
    build_frames(RATE_5_6, 1200, 4, built, complete);
    built[0].relock = 1'b1;
    expect_packets(1200, 1200 + complete - 1, 8'h04);
    foreach (built[index]) send_frame(built[index]);
    wait_quiet();
    final_checks(0, 0, complete - 1, 0, 0);
  endtask

  // a frame that is not ok starts an estimate of the packets that begin in it,
  // and the relock of the next frame, also not ok, ends it. Without the
  // relock that frame would add its packets too.
  task automatic relock_ends_estimate();
    frame_t built [$];
    int     complete, whole, field_bytes, phase, estimated;
    reset_both();
    context_name = "relock ends the lost packet estimate";
    build_frames(RATE_2_3, 1300, 7, built, complete);
    built[2].ok = 1'b0;
    built[3].ok = 1'b0;
    built[3].relock = 1'b1;
    field_bytes = (info_words(RATE_2_3) * 64 - 80) / 8;
    whole = complete_in(RATE_2_3, 2);
    phase = 2 * field_bytes - whole * USER_PACKET_BYTES + field_bytes;
    estimated = 0;
    while (phase > USER_PACKET_BYTES) begin
      estimated++;
      phase -= USER_PACKET_BYTES;
    end
    expect_packets(1300, 1300 + whole - 1, 8'h00);
    expect_packets(built[4].first_packet, 1300 + complete - 1, 8'h05);
    foreach (built[index]) send_frame(built[index]);
    wait_quiet();
    final_checks(0, 0, whole - 1 + 1300 + complete - 1 - built[4].first_packet, 0, 2 + estimated);
  endtask

  // a cut frame with in_relock restarted by the next frame passes its relock
  // to it, and a cut frame without one passes nothing
  task automatic relock_restart();
    frame_t built [$];
    frame_t cut;
    int     complete, whole;
    reset_both();
    context_name = "relock passed on by a restart";
    build_frames(RATE_9_10, 1400, 7, built, complete);
    whole = complete_in(RATE_9_10, 2);
    expect_packets(1400, 1400 + whole - 1, 8'h00);
    expect_packets(built[2].first_packet, 1400 + complete - 1, 8'h05);
    for (int index = 0; index < built.size(); index++) begin
      cut = built[index];
      cut.relock = index == 2;
      if (index == 2 || index == 4) send_frame(cut, 1'b0, 6);
      send_frame(built[index]);
    end
    wait_quiet();
    final_checks(0, 0, whole - 1 + 1400 + complete - 1 - built[2].first_packet, 0, 2);
  endtask

  string listing;
  int    time_limit_us;
  int    files_run = 0;
  logic [3:0] lost_rates [3] = '{RATE_9_10, RATE_5_6, RATE_2_3};

  initial begin
    bench_name = "bb_parser_spec";
    flip_expected = $test$plusargs("flip_expected");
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
        read_vector_file(path);
        run_vector_file(path);
        files_run++;
      end
      $fclose(fd);
    end
    check(files_run > 0, "no vector files");

    own_frames();
    for (int fault = 0; fault < 5; fault++) invalid_header(fault);
    foreach (lost_rates[index])
      for (int kept = 1; kept <= 3; kept++) begin
        lost_frames_forced_match(lost_rates[index], kept, 0);
        lost_frames_forced_match(lost_rates[index], kept, 9);
      end
    long_record_stall();
    core_reset_mid_frame(1'b1);
    core_reset_mid_frame(1'b0);
    dec_reset_mid_frame();
    for (int kind = 0; kind < 4; kind++) relock_kind(kind);
    relock_behind_stall();
    relock_first_frame();
    relock_ends_estimate();
    relock_restart();
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 20000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
