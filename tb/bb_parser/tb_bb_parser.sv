`timescale 1ns/1ps

module tb_bb_parser;
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam realtime DEC_PERIOD = 1000.0 / 90.0;

  logic clk = 1'b0;
  logic dec_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dec_rst_n = 1'b0;

  always #5.0 clk = ~clk;
  initial begin
    #1.7;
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
    .dec_clk(dec_clk), .dec_rst_n(dec_rst_n), .in_valid(in_valid), .in_ready(in_ready), .in_word(in_word),
    .in_first(in_first), .in_last(in_last), .in_ok(in_ok), .in_rate(in_rate),
    .in_mark(in_mark), .in_relock(in_relock), .clk(clk), .rst_n(rst_n), .rec_valid(rec_valid),
    .rec_ready(rec_ready), .rec_word(rec_word), .rec_last(rec_last),
    .ev_header_crc(ev_header_crc), .ev_packet_crc(ev_packet_crc), .ev_packet(ev_packet),
    .ev_packet_lost(ev_packet_lost), .ev_crossing_drop(ev_crossing_drop)
  );

  // one vector file: frames with their relock, expected records and counts
  typedef struct {
    logic [3:0]  rate;
    bit          ok;
    bit          mark;
    bit          relock;
    logic [63:0] words [$];
  } frame_t;

  frame_t      frames [$];
  logic [31:0] records [$][48];
  int          expected_header_crc, expected_packet_crc, expected_packets;

  task automatic read_vector_file(input string path);
    int     fd, line_number, rate, ok, mark, offset;
    string  line;
    frame_t frame, blank;
    bit     open_frame, pending_relock;

    frames.delete();
    records.delete();
    expected_packets = -1;
    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, 0, "cannot open");
    open_frame = 1'b0;
    pending_relock = 1'b0;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [63:0] word;
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "F": begin
          if (open_frame) frames.push_back(frame);
          frame = blank;
          // an optional third field marks the first frame after a lost block
          if ($sscanf(line, "F %d %d", rate, ok) != 2) vector_error(path, line_number, "bad F line");
          if ($sscanf(line, "F %d %d %d", rate, ok, mark) != 3) mark = 0;
          frame.rate = 4'(rate);
          frame.ok = ok != 0;
          frame.mark = mark != 0;
          frame.relock = pending_relock;
          pending_relock = 1'b0;
          open_frame = 1'b1;
        end
        "D": begin
          if (!open_frame || $sscanf(line, "D %h", word) != 1) vector_error(path, line_number, "bad D line");
          frame.words.push_back(word);
        end
        // a flush before the next frame is that frame's relock
        "U": pending_relock = 1'b1;
        "R": begin
          logic [31:0] record [48];
          string       rest;
          if (open_frame) frames.push_back(frame);
          open_frame = 1'b0;
          rest = line.substr(2, line.len() - 1);
          for (int index = 0; index < 48; index++) begin
            if ($sscanf(rest, "%h", record[index]) != 1) vector_error(path, line_number, "short R line");
            rest = rest.substr(9, rest.len() - 1);
          end
          records.push_back(record);
        end
        "X": begin
          if ($sscanf(line, "X header_crc %d packet_crc %d packet %d", expected_header_crc,
                      expected_packet_crc, expected_packets) != 3)
            vector_error(path, line_number, "bad X line");
        end
        default: vector_error(path, line_number, "unknown line");
      endcase
    end
    $fclose(fd);
    if (open_frame) frames.push_back(frame);
    if (frames.size() == 0 || expected_packets < 0) vector_error(path, line_number, "no frames or no X line");
  endtask

  task automatic vector_error(input string path, input int line_number, input string message);
    $display("bb_parser: %s line %0d: %s", path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  // frame driver in dec_clk, restarted from the first frame by any reset.
  // in_relock is taken from the word with in_first only, so it carries noise
  // on the other words. A cut frame is the first CUT_WORDS words of a frame
  // with in_first and without in_last, restarted by the frame itself: with
  // restart_pass set every frame has one ahead of it, which carries the
  // frame's relock in its place, and with cut_then_hold the driver offers one
  // with in_relock ahead of the first frame and then waits.
  localparam int CUT_WORDS = 5;

  int  next_frame = 0;
  int  next_word = 0;
  bit  driving = 1'b0;
  bit  restart_driver = 1'b0;
  int  gap_percent = 20;
  int  records_seen = 0;
  bit  restart_pass = 1'b0;
  bit  cut_then_hold = 1'b0;
  bit  cut_now = 1'b0;
  bit  cut_done = 1'b0;
  int  cut_taken = 0;

  always @(posedge dec_clk) begin
    if (in_valid && in_ready) begin
      if (!dec_rst_n || !rst_n) fail("input word taken during a reset");
      if (cut_now) begin
        cut_taken++;
        if (cut_taken == CUT_WORDS) cut_done = 1'b1;
      end else begin
        next_word++;
        if (next_word == frames[next_frame].words.size()) begin
          next_word = 0;
          next_frame++;
          cut_done = 1'b0;
          cut_taken = 0;
        end
      end
    end
    if (restart_driver) begin
      restart_driver = 1'b0;
      next_frame = 0;
      next_word = 0;
      cut_done = 1'b0;
      cut_taken = 0;
    end
    #0.1;
    cut_now = (restart_pass || cut_then_hold) && next_word == 0 && !cut_done;
    if (driving && next_frame < frames.size() && !(cut_then_hold && cut_done)) begin
      int index;
      index = cut_now ? cut_taken : next_word;
      in_valid = $urandom_range(0, 99) >= gap_percent;
      in_word = frames[next_frame].words[index];
      in_first = index == 0;
      in_last = !cut_now && index == frames[next_frame].words.size() - 1;
      in_ok = frames[next_frame].ok;
      in_rate = frames[next_frame].rate;
      in_mark = frames[next_frame].mark;
      if (index != 0)         in_relock = 1'($urandom);
      else if (cut_then_hold) in_relock = cut_now;
      else if (restart_pass)  in_relock = cut_now && frames[next_frame].relock;
      else                    in_relock = frames[next_frame].relock;
    end else begin
      in_valid = 1'b0;
    end
  end

  // record monitor with back-pressure
  logic [31:0] record_words [$];
  int          stall_percent = 25;
  int          header_crc_seen = 0;
  int          packet_crc_seen = 0;
  int          packets_seen = 0;
  int          drops_seen = 0;
  int          lost_seen = 0;
  bit          offered = 1'b0;
  logic [32:0] offered_value;
  bit          mask_flags = 1'b0;
  bit          gap_expected = 1'b0;
  bit          relock_compared = 1'b0;
  bit          skip_record = 1'b0;
  bit          flip_expected;

  always @(posedge clk) rec_ready <= $urandom_range(0, 99) >= stall_percent;

  always @(posedge clk) begin
    header_crc_seen += ev_header_crc;
    packet_crc_seen += ev_packet_crc;
    packets_seen += ev_packet;
    drops_seen += ev_crossing_drop;
    lost_seen += ev_packet_lost;
    if (!rst_n) begin
      offered = 1'b0;
      record_words.delete();
    end else begin
      if (offered) check(rec_valid && {rec_word, rec_last} == offered_value, "record word withdrawn or changed");
      offered = rec_valid && !rec_ready;
      offered_value = {rec_word, rec_last};
      if (rec_valid && rec_ready) take_word();
    end
  end

  task automatic take_word();
    record_words.push_back(rec_word);
    check(rec_last == (record_words.size() == 48),
          $sformatf("rec_last %0d on record word %0d", rec_last, record_words.size() - 1));
    if (!rec_last && record_words.size() < 48) return;
    if (skip_record) begin
      skip_record = 1'b0;
      record_words.delete();
      return;
    end
    if (records_seen >= records.size()) begin
      fail($sformatf("record %0d beyond the %0d expected", records_seen, records.size()));
    end else begin
      for (int index = 0; index < 48; index++) begin
        logic [31:0] expected, seen;
        expected = records[records_seen][index];
        seen = record_words[index];
        if (flip_expected && records_seen == 3 && index == 20) expected[5] = ~expected[5];
        if (mask_flags && index == 47) begin
          expected[24] = 1'b0;
          expected[26] = 1'b0;
          seen[24] = 1'b0;
          seen[26] = 1'b0;
        end
        if (gap_expected && index == 47) begin
          expected[24] = 1'b1;
          if (!relock_compared) begin
            expected[26] = 1'b0;
            seen[26] = 1'b0;
          end
        end
        check(seen == expected, $sformatf("record %0d word %0d is %h, expected %h", records_seen, index, seen,
                                          expected));
      end
    end
    mask_flags = 1'b0;
    gap_expected = 1'b0;
    records_seen++;
    record_words.delete();
  endtask

  task automatic wait_done(input string what);
    int quiet = 0;
    int waited = 0;
    int last_seen = -1;
    while (quiet < 20000) begin
      @(posedge clk);
      waited++;
      if (records_seen != last_seen || next_frame < frames.size()) quiet = 0;
      else quiet++;
      last_seen = records_seen;
      if (waited > 2_000_000) begin
        fail($sformatf("%s: input not taken", what));
        return;
      end
    end
  endtask

  task automatic clear_counts();
    header_crc_seen = 0;
    packet_crc_seen = 0;
    packets_seen = 0;
    drops_seen = 0;
    lost_seen = 0;
    records_seen = 0;
  endtask

  task automatic full_reset();
    driving = 1'b0;
    #1.0;
    rst_n = 1'b0;
    dec_rst_n = 1'b0;
    #(100.0);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge dec_clk);
    #0.2;
    dec_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    clear_counts();
    restart_driver = 1'b1;
    @(posedge dec_clk);
    #0.2;
  endtask

  task automatic run_file(input string path);
    read_vector_file(path);
    full_reset();
    driving = 1'b1;
    wait_done(path);
    check(records_seen == records.size(), $sformatf("%s: %0d records, %0d expected", path, records_seen,
                                                    records.size()));
    check(header_crc_seen == expected_header_crc && packet_crc_seen == expected_packet_crc
          && packets_seen == expected_packets,
          $sformatf("%s: counted header_crc %0d packet_crc %0d packet %0d, expected %0d %0d %0d", path,
                    header_crc_seen, packet_crc_seen, packets_seen, expected_header_crc, expected_packet_crc,
                    expected_packets));
  endtask

  // after a reset of one side alone the whole file is sent again from its
  // first frame, whose first word is offered in the first cycle after release
  task automatic reset_alone(input string path, input bit dec_side);
    int drops_before;
    read_vector_file(path);
    full_reset();
    driving = 1'b1;
    repeat ($urandom_range(3000, 9000)) @(posedge clk);
    drops_before = drops_seen;
    #($urandom_range(0, 9) * 1.0);
    if (dec_side) begin
      // the record output is outside the crossing, so a record already on
      // offer is finished and belongs to the run before the reset
      skip_record = rec_valid || record_words.size() > 0;
      dec_rst_n = 1'b0;
    end
    else rst_n = 1'b0;
    driving = 1'b0;
    #(120.0);
    records_seen = 0;
    restart_driver = 1'b1;
    driving = 1'b1;
    if (dec_side) begin
      @(posedge dec_clk);
      #0.05;
      dec_rst_n = 1'b1;
      // whole packets can be lost with the frames in flight, so the first
      // record after a dec_clk reset carries the gap flag
      gap_expected = 1'b1;
    end else begin
      @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      record_words.delete();
    end
    wait_done({path, dec_side ? " after a dec_clk reset" : " after a core_clk reset"});
    check(records_seen == records.size(), $sformatf("%s after a %s reset: %0d records, %0d expected", path,
                                                    dec_side ? "dec_clk" : "core_clk", records_seen,
                                                    records.size()));
    if (dec_side) check(drops_seen - drops_before <= 1,
                        $sformatf("%0d crossing drops for one dec_clk reset", drops_seen - drops_before));
  endtask

  // every frame restarted once by itself, the cut frame ahead of it carrying
  // its relock: the records must be the file's
  task automatic run_file_restarted(input string path);
    read_vector_file(path);
    full_reset();
    restart_pass = 1'b1;
    driving = 1'b1;
    wait_done({path, " with restarted frames"});
    restart_pass = 1'b0;
    check(records_seen == records.size(), $sformatf("%s with restarted frames: %0d records, %0d expected", path,
                                                    records_seen, records.size()));
    check(header_crc_seen == expected_header_crc && packet_crc_seen == expected_packet_crc
          && packets_seen == expected_packets,
          $sformatf("%s with restarted frames: counted header_crc %0d packet_crc %0d packet %0d, expected %0d %0d %0d",
                    path, header_crc_seen, packet_crc_seen, packets_seen, expected_header_crc, expected_packet_crc,
                    expected_packets));
  endtask

  // a cut frame with in_relock, then a reset of one side before any other
  // word: the file sent again after the reset must come out without the
  // relock flag, which is compared also after the dec_clk reset
  task automatic reset_clears_relock(input string path, input bit dec_side);
    int waited = 0;
    string what;
    what = $sformatf("%s after a cut frame with in_relock and a %s reset", path, dec_side ? "dec_clk" : "core_clk");
    read_vector_file(path);
    foreach (frames[index])
      if (frames[index].relock) $fatal(1, "%s has a relock, which this case cannot use", path);
    full_reset();
    cut_then_hold = 1'b1;
    driving = 1'b1;
    while (!cut_done && waited < 100_000) begin
      @(posedge dec_clk);
      waited++;
    end
    check(cut_done, {what, ": the cut frame was not taken"});
    repeat (20) @(posedge dec_clk);
    driving = 1'b0;
    cut_then_hold = 1'b0;
    #1.0;
    if (dec_side) dec_rst_n = 1'b0;
    else rst_n = 1'b0;
    #(120.0);
    records_seen = 0;
    restart_driver = 1'b1;
    driving = 1'b1;
    if (dec_side) begin
      @(posedge dec_clk);
      #0.05;
      dec_rst_n = 1'b1;
      gap_expected = 1'b1;
      relock_compared = 1'b1;
    end else begin
      @(posedge clk);
      #0.1;
      rst_n = 1'b1;
    end
    wait_done(what);
    relock_compared = 1'b0;
    check(records_seen == records.size(), $sformatf("%s: %0d records, %0d expected", what, records_seen,
                                                    records.size()));
  endtask

  string files [$];
  string listing;
  int    time_limit_us;

  initial begin
    bench_name = "bb_parser";
    flip_expected = $test$plusargs("flip_expected");
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("bb_parser: no +vectors=<list file>");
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
    foreach (files[index]) run_file_restarted(files[index]);
    reset_alone(files[0], 1'b0);
    reset_alone(files[0], 1'b1);
    reset_clears_relock(files[0], 1'b0);
    reset_clears_relock(files[0], 1'b1);
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 30000;
    #(time_limit_us * 1000.0);
    time_out("bb_parser");
  end

endmodule
