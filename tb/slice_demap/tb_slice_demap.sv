`timescale 1ns/1ps

module tb_slice_demap;
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam realtime DEC_PERIOD = 1000.0 / 90.0;

  logic clk = 1'b0;
  logic dec_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dec_rst_n = 1'b0;

  always #5.0 clk = ~clk;
  initial begin
    #2.1;
    forever #(DEC_PERIOD / 2.0) dec_clk = ~dec_clk;
  end

  logic                     cell_valid = 1'b0;
  logic [31:0]              cell_data = '0;
  logic                     frame_start = 1'b0;
  logic [3:0]               constellation = '0;
  logic [3:0]               rate = '0;
  logic                     frame_abort = 1'b0;
  logic                     frame_mark = 1'b0;
  logic                     frame_relock = 1'b0;
  logic                     word_valid;
  logic                     word_ready = 1'b0;
  logic [WORD_LLR_BITS-1:0] word;
  logic                     word_first, word_last, word_abort, word_mark, word_relock;
  logic [3:0]               word_constellation, word_rate;
  logic                     ev_crossing_drop;

  slice_demap dut (
    .clk(clk), .rst_n(rst_n), .cell_valid(cell_valid), .cell_data(cell_data),
    .frame_start(frame_start), .constellation(constellation), .rate(rate), .frame_abort(frame_abort),
    .frame_mark(frame_mark), .frame_relock(frame_relock), .dec_clk(dec_clk), .dec_rst_n(dec_rst_n),
    .word_valid(word_valid), .word_ready(word_ready), .word(word), .word_first(word_first),
    .word_last(word_last), .word_abort(word_abort), .word_mark(word_mark), .word_relock(word_relock),
    .word_constellation(word_constellation), .word_rate(word_rate), .ev_crossing_drop(ev_crossing_drop)
  );

  // vectors: input frames, and the expected frame of every complete one
  typedef struct {
    string       source;
    logic [3:0]  constellation;
    logic [3:0]  rate;
    logic [31:0] cells [$];
    bit          aborted;
    int          expected;
  } input_frame_t;

  typedef struct {
    logic [3:0]               constellation;
    logic [3:0]               rate;
    logic [WORD_LLR_BITS-1:0] words [$];
  } output_frame_t;

  input_frame_t  inputs [$];
  output_frame_t outputs [$];

  task automatic read_vector_file(input string path);
    int            fd, line_number, first_input, first_output, complete;
    string         line;
    input_frame_t  frame;
    input_frame_t  blank;
    output_frame_t result;
    bit            in_frame;

    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, 0, "cannot open");
    first_input = inputs.size();
    first_output = outputs.size();
    in_frame = 1'b0;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [31:0] cell_word;
      logic [WORD_LLR_BITS-1:0] value;
      int c, r;
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "F": begin
          if (in_frame) inputs.push_back(frame);
          frame = blank;
          frame.source = $sformatf("%s:%0d", path, line_number);
          if ($sscanf(line, "F %d %d", c, r) != 2) vector_error(path, line_number, "bad F line");
          frame.constellation = 4'(c);
          frame.rate = 4'(r);
          in_frame = 1'b1;
        end
        "C": begin
          if (!in_frame || $sscanf(line, "C %h", cell_word) != 1) vector_error(path, line_number, "bad C line");
          frame.cells.push_back(cell_word);
        end
        "A": frame.aborted = 1'b1;
        "O": begin
          if (in_frame) inputs.push_back(frame);
          in_frame = 1'b0;
          if ($sscanf(line, "O %d %d", c, r) != 2) vector_error(path, line_number, "bad O line");
          result.constellation = 4'(c);
          result.rate = 4'(r);
          result.words = {};
          outputs.push_back(result);
        end
        "W": begin
          if (outputs.size() == first_output || $sscanf(line, "W %h", value) != 1)
            vector_error(path, line_number, "bad W line");
          outputs[outputs.size() - 1].words.push_back(value);
        end
        default: vector_error(path, line_number, "unknown line");
      endcase
    end
    $fclose(fd);
    if (in_frame) inputs.push_back(frame);

    complete = first_output;
    for (int index = first_input; index < inputs.size(); index++)
      if (!inputs[index].aborted) inputs[index].expected = complete++;
      else inputs[index].expected = -1;
    if (complete != outputs.size()) vector_error(path, line_number, "complete frames and O lines differ");
    for (int index = first_output; index < outputs.size(); index++)
      if (outputs[index].words.size() != LDPC_COLUMNS) vector_error(path, line_number, "frame without 60 W lines");
  endtask

  task automatic vector_error(input string path, input int line_number, input string message);
    $display("slice_demap: %s line %0d: %s", path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  // cell driver, one cell every 21 to 30 cycles as on a loaded link
  int spacing_min = 21;
  int spacing_max = 30;

  // with now set, the first cell goes out at once instead of after the next
  // edge. The relock and mark inputs are taken with frame_start only, so they
  // carry noise on every other cycle.
  task automatic send_cells(input int index, input int first, input int count, input bit now = 1'b0,
                            input bit relock = 1'b0, input bit mark = 1'b0);
    input_frame_t frame;
    frame = inputs[index];
    for (int position = first; position < first + count && position < frame.cells.size(); position++) begin
      if (!(now && position == first)) begin
        @(posedge clk);
        #0.1;
      end
      cell_valid = 1'b1;
      cell_data = frame.cells[position];
      frame_start = position == 0;
      frame_relock = position == 0 ? relock : 1'($urandom);
      frame_mark = position == 0 ? mark : 1'($urandom);
      constellation = frame.constellation;
      rate = frame.rate;
      @(posedge clk);
      #0.1;
      cell_valid = 1'b0;
      frame_start = 1'b0;
      frame_relock = 1'($urandom);
      frame_mark = 1'($urandom);
      repeat ($urandom_range(spacing_min, spacing_max) - 2) @(posedge clk);
    end
  endtask

  task automatic pulse_abort();
    repeat (5) @(posedge clk);
    #0.1;
    frame_abort = 1'b1;
    @(posedge clk);
    #0.1;
    frame_abort = 1'b0;
  endtask

  // relock and mark of the next frame that the unit starts, carried over the
  // frames that it drops: the mark after any drop, the relock only from a
  // dropped frame that had one
  bit carry_relock = 1'b0;
  bit carry_mark = 1'b0;

  function automatic void dropped(input bit relock);
    carry_relock |= relock;
    carry_mark = 1'b1;
  endfunction

  function automatic int delivered(input int index, input bit relock, input bit mark);
    int entry;
    entry = inputs[index].expected | ((relock || carry_relock) ? RELOCK : 0) | ((mark || carry_mark) ? MARK : 0);
    carry_relock = 1'b0;
    carry_mark = 1'b0;
    return entry;
  endfunction

  task automatic send_frame(input int index, input bit relock = 1'b0, input bit mark = 1'b0);
    send_cells(index, 0, inputs[index].cells.size(), 1'b0, relock, mark);
    if (inputs[index].aborted) begin
      pulse_abort();
      dropped(relock);
    end else begin
      expected.push_back(delivered(index, relock, mark));
    end
  endtask

  // output monitor with back-pressure
  int                       expected [$];
  int                       firsts_seen = 0;
  bit                       open_relock, open_mark;
  int                       stray_relocks = 0;
  string                    context_name = "vector frames";
  logic [WORD_LLR_BITS-1:0] candidate [$];
  bit                       open_frame = 1'b0;
  logic [3:0]               open_constellation, open_rate;
  int                       frames_seen = 0;
  int                       aborts_seen = 0;
  int                       drops = 0;
  int                       stall_percent = 30;
  bit                       offered = 1'b0;
  logic [WORD_LLR_BITS+10:0] offered_value;
  bit                       flip_expected;

  always @(posedge dec_clk) word_ready <= $urandom_range(0, 99) >= stall_percent;

  always @(posedge clk) drops += ev_crossing_drop;

  always @(posedge dec_clk) begin
    if (!dec_rst_n) begin
      offered = 1'b0;
      open_frame = 1'b0;
      candidate.delete();
    end else begin
      if (offered)
        check(word_valid && {word, word_first, word_last, word_abort, word_constellation, word_rate} == offered_value,
              "word on offer changed or was withdrawn before it was taken");
      offered = word_valid && !word_ready;
      offered_value = {word, word_first, word_last, word_abort, word_constellation, word_rate};
      if (word_valid && word_ready) take_word();
    end
  end

  task automatic take_word();
    if (word_relock && !word_first) begin
      stray_relocks++;
      if (stray_relocks <= 5)
        fail($sformatf("%s: word_relock on a word without word_first (abort %0d)", context_name, word_abort));
    end
    if (word_abort) begin
      check(open_frame, "word_abort outside an open frame");
      check(!word_first && !word_last, "word_abort together with word_first or word_last");
      aborts_seen++;
      open_frame = 1'b0;
      candidate.delete();
      return;
    end
    if (word_first) begin
      check(!open_frame, "word_first inside an open frame");
      open_frame = 1'b1;
      open_constellation = word_constellation;
      open_rate = word_rate;
      open_relock = word_relock;
      open_mark = word_mark;
      firsts_seen++;
      candidate.delete();
    end else if (!open_frame) begin
      fail("word outside a frame");
      return;
    end
    candidate.push_back(word);
    if (word_last) begin
      open_frame = 1'b0;
      compare_frame();
    end
  endtask

  // an expected entry is the output index with these flags; UNCHECKED leaves
  // word_relock and word_mark alone
  localparam int OPTIONAL = 1 << 30;
  localparam int MARK = 1 << 29;
  localparam int RELOCK = 1 << 28;
  localparam int UNCHECKED = 1 << 27;
  localparam int INDEX = UNCHECKED - 1;
  int optional_lost = 0;
  int optional_delivered = 0;

  function automatic bit same_words(input output_frame_t frame);
    if (candidate.size() != LDPC_COLUMNS) return 1'b0;
    foreach (candidate[group]) if (candidate[group] != frame.words[group]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic compare_frame();
    output_frame_t frame;
    int            index;
    frames_seen++;
    if (expected.size() == 0) begin
      fail("frame delivered that was not expected");
      return;
    end
    index = expected.pop_front();

    // a frame that may be lost is skipped when the words are not its own
    if ((index & OPTIONAL) && expected.size() > 0 && !same_words(outputs[index & INDEX])) begin
      optional_lost++;
      index = expected.pop_front();
    end
    if (index & OPTIONAL) optional_delivered++;
    if (!(index & UNCHECKED)) begin
      check(open_relock == ((index & RELOCK) != 0),
            $sformatf("%s: frame %0d word_relock %0d, expected %0d", context_name, index & INDEX, open_relock,
                      (index & RELOCK) != 0));
      check(open_mark == ((index & MARK) != 0),
            $sformatf("%s: frame %0d word_mark %0d, expected %0d", context_name, index & INDEX, open_mark,
                      (index & MARK) != 0));
    end
    index &= INDEX;
    frame = outputs[index];
    check(candidate.size() == LDPC_COLUMNS, $sformatf("frame %0d has %0d words", index, candidate.size()));
    check(open_constellation == frame.constellation && open_rate == frame.rate,
          $sformatf("frame %0d mode %0d/%0d, expected %0d/%0d", index, open_constellation, open_rate,
                    frame.constellation, frame.rate));
    for (int group = 0; group < candidate.size() && group < LDPC_COLUMNS; group++) begin
      logic [WORD_LLR_BITS-1:0] value;
      value = frame.words[group];
      if (flip_expected && frames_seen == 2 && group == 17) value[100] = ~value[100];
      check(candidate[group] == value, $sformatf("frame %0d group %0d differs", index, group));
    end
  endtask

  task automatic drain(input string what);
    int waited = 0;
    while (expected.size() > 0 || open_frame) begin
      @(posedge dec_clk);
      if (++waited > 400_000) begin
        fail($sformatf("%s: %0d frames still expected", what, expected.size()));
        expected.delete();
        return;
      end
    end
    repeat (200) @(posedge dec_clk);
  endtask

  function automatic int complete_frame(input int constellation_code);
    foreach (inputs[index])
      if (!inputs[index].aborted && (constellation_code < 0 || inputs[index].constellation == constellation_code))
        return index;
    return -1;
  endfunction

  // relock cases on full frames of index full
  int full;

  task automatic wait_first_word(input int firsts_before, input string what);
    int waited = 0;
    while (firsts_seen == firsts_before) begin
      @(posedge dec_clk);
      if (++waited > 200_000) begin
        fail($sformatf("%s: first word of the frame not seen", what));
        return;
      end
    end
  endtask

  task automatic check_first_word(input bit relock, input string what);
    check(open_frame && open_relock == relock,
          $sformatf("%s: first word of the dropped frame with word_relock %0d, expected %0d", what, open_relock,
                    relock));
  endtask

  // the frame that follows a drop, then a check of the crossing drops counted
  task automatic after_drop(input int drops_before, input int drops_expected, input string what);
    send_frame(full);
    drain(what);
    check(drops == drops_before + drops_expected,
          $sformatf("%s: %0d crossing drops, expected %0d", what, drops - drops_before, drops_expected));
  endtask

  // kind 0 abort, 1 unexpected start, 2 crossing overflow, 3 queue overrun;
  // with late set the dropped frame has given out its first word
  task automatic drop_case(input int kind, input bit late, input bit relock);
    string what, cause, timing;
    int    drops_before, firsts_before;
    case (kind)
      0:       cause = "abort";
      1:       cause = "unexpected start";
      2:       cause = "crossing overflow";
      default: cause = "queue overrun";
    endcase
    timing = late ? "after the first word" : "before the first word";
    what = $sformatf("%s %s, dropped frame with relock %0d", cause, timing, relock);
    context_name = what;
    drops_before = drops;
    firsts_before = firsts_seen;
    if (kind == 2 && !late) begin
      // the last block of a frame still waits for its handshake when the
      // first block of the next one is complete
      send_frame(full);
      stall_percent = 100;
      send_cells(full, 0, 64 + 10, 1'b0, relock);
      dropped(relock);
      repeat (300) @(posedge clk);
      stall_percent = 30;
      after_drop(drops_before, 1, what);
      return;
    end
    if (kind == 2) stall_percent = 100;
    send_cells(full, 0, late ? 140 : 30, 1'b0, relock);
    if (kind == 2) begin
      repeat (300) @(posedge clk);
      stall_percent = 30;
    end
    if (late) begin
      wait_first_word(firsts_before, what);
      check_first_word(relock, what);
    end
    case (kind)
      0: pulse_abort();
      3: begin
        // back-to-back cells up to the first overrun only, because a cell
        // after the abort has entered the queue can overrun it again
        spacing_min = 2;
        spacing_max = 2;
        for (int position = late ? 140 : 30; position < 200 && drops == drops_before; position++)
          send_cells(full, position, 1);
        spacing_min = 21;
        spacing_max = 30;
        repeat (1000) @(posedge clk);
      end
      default: ;
    endcase
    dropped(relock);
    after_drop(drops_before, kind >= 2 ? 1 : 0, what);
  endtask

  task automatic relock_cases();
    string what;
    full = complete_frame(4) >= 0 ? complete_frame(4) : complete_frame(-1);

    // through, and not on the frame after
    context_name = "relock through";
    send_frame(full, 1'b1, 1'b0);
    send_frame(full, 1'b0, 1'b1);
    send_frame(full, 1'b1, 1'b1);
    send_frame(full);
    drain("relock through");

    for (int kind = 0; kind < 4; kind++)
      for (int late = 0; late < 2; late++) begin
        drop_case(kind, late, 1'b1);
        drop_case(kind, late, 1'b0);
      end

    // two drops in a row pass the relock of the first on
    what = "relock over two aborted frames";
    context_name = what;
    send_cells(full, 0, 100, 1'b0, 1'b1);
    pulse_abort();
    dropped(1'b1);
    send_cells(full, 0, 100);
    pulse_abort();
    dropped(1'b0);
    after_drop(drops, 0, what);
  endtask

  // a frame cut by a reset of one side, then a frame whose first cell comes
  // in the first cycle after that reset ends
  task automatic reset_mid_frame(input bit dec_side);
    int cut, next, drops_before;
    context_name = dec_side ? "dec_clk reset in mid-frame" : "core_clk reset in mid-frame";
    cut = complete_frame(4);
    next = complete_frame(-1);
    if (cut < 0) cut = next;
    drops_before = drops;
    fork
      send_cells(cut, 0, inputs[cut].cells.size() * 3 / 4);
      begin
        repeat ($urandom_range(2000, 5000)) @(posedge clk);
        if (dec_side) dec_rst_n = 1'b0;
        else rst_n = 1'b0;
      end
    join
    if (!dec_side) @(posedge clk);
    else @(posedge dec_clk);
    wait (!(dec_side ? dec_rst_n : rst_n));
    repeat (4) @(posedge clk);
    if (dec_side) begin
      @(posedge dec_clk);
      #0.1;
      dec_rst_n = 1'b1;
    end else begin
      @(posedge clk);
      #0.1;
      rst_n = 1'b1;
    end
    if (dec_side) begin
      @(posedge clk);
      #0.1;
    end
    // after a core_clk reset the frame must arrive; after a dec_clk reset the
    // core side waits for the synchronizer, and cells that arrive before that
    // are lost, so the frame may be missing but never wrong
    send_cells(next, 0, inputs[next].cells.size(), 1'b1);
    expected.push_back(inputs[next].expected | UNCHECKED | (dec_side ? OPTIONAL : 0));
    send_cells(cut, 0, inputs[cut].cells.size());
    expected.push_back(inputs[cut].expected | UNCHECKED);
    drain(dec_side ? "after a dec_clk reset" : "after a core_clk reset");
    if (dec_side) check(drops == drops_before + 1,
                        $sformatf("%0d crossing drops counted for one frame cut by a dec_clk reset", drops - drops_before));
  endtask

  string listing;
  int    time_limit_us;

  initial begin
    bench_name = "slice_demap";
    flip_expected = $test$plusargs("flip_expected");
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("slice_demap: no +vectors=<list file>");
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
        if (path.len() > 0) read_vector_file(path);
      end
      $fclose(fd);
    end
    if (outputs.size() == 0) $fatal(1, "no expected frames");

    #(50.0);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge dec_clk);
    #0.1;
    dec_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // every vector frame in file order, aborts included, with relock and mark
    // on some of them
    foreach (inputs[index]) send_frame(index, index % 3 == 1, index % 5 == 3);
    drain("vector frames");
    check(drops == 0, $sformatf("%0d crossing drops in the vector frames", drops));
    context_name = "burst of 16 cells";

    // a burst of 16 back-to-back cells after the queue drained
    spacing_min = 2;
    spacing_max = 2;
    begin
      int index;
      index = complete_frame(4) >= 0 ? complete_frame(4) : complete_frame(-1);
      send_cells(index, 0, 16);
      spacing_min = 21;
      spacing_max = 30;
      send_cells(index, 16, inputs[index].cells.size() - 16);
      expected.push_back(delivered(index, 1'b0, 1'b0));
    end
    drain("burst of 16 cells");

    relock_cases();

    // each reset alone in mid-frame
    reset_mid_frame(1'b0);
    reset_mid_frame(1'b1);
    check(frames_seen > 0, "no frame delivered");
    check(stray_relocks == 0, $sformatf("%0d words without word_first carried word_relock", stray_relocks));
    note($sformatf("%0d frames, %0d aborts, %0d crossing drops", frames_seen, aborts_seen, drops));
    note($sformatf("of the frames started in the first cycle after a reset, %0d delivered and %0d lost",
                   optional_delivered, optional_lost));
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 20000;
    #(time_limit_us * 1000.0);
    time_out("slice_demap");
  end

endmodule
