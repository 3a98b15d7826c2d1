`timescale 1ns/1ps

module tb_ldpc_decoder;
  import c2rx_pkg::*;
  import ldpc_tables_pkg::*;
  import tb_report_pkg::*;
  import tb_queue_pkg::*;

  localparam realtime PERIOD = 1000.0 / 90.0;
  localparam int WORDS_IN = LDPC_COLUMNS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic [2:0]               in_valid = '0;
  logic [2:0]               in_ready;
  logic [WORD_LLR_BITS-1:0] in_word [3];
  logic [2:0]               in_first = '0;
  logic [2:0]               in_last = '0;
  logic [2:0]               in_abort = '0;
  logic [3:0]               in_constellation [3];
  logic [3:0]               in_rate [3];
  logic [2:0]               credit_clear = '0;
  logic                     out_valid;
  logic                     out_ready = 1'b0;
  logic [63:0]              out_word;
  logic                     out_first;
  logic                     out_last;
  logic [1:0]               out_slice;
  logic                     out_ok;
  logic [4:0]               out_iterations;
  logic [3:0]               out_rate;
  logic [2:0]               ev_frame_ok;
  logic [2:0]               ev_frame_failed;
  logic [2:0]               ev_frame_max_iter;

  ldpc_decoder dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_word(in_word), .in_first(in_first),
    .in_last(in_last), .in_abort(in_abort), .in_constellation(in_constellation), .in_rate(in_rate),
    .credit_clear(credit_clear),
    .out_valid(out_valid), .out_ready(out_ready), .out_word(out_word), .out_first(out_first),
    .out_last(out_last), .out_slice(out_slice), .out_ok(out_ok), .out_iterations(out_iterations),
    .out_rate(out_rate),
    .ev_frame_ok(ev_frame_ok), .ev_frame_failed(ev_frame_failed), .ev_frame_max_iter(ev_frame_max_iter)
  );

  // vectors; a frame holds one result for every limit E that the pool can
  // give it, G upwards, with the words of all results in one queue
  localparam int MOST_RESULTS = 21;

  typedef struct {
    string                    source;
    string                    name;
    int                       number;
    logic [3:0]               constellation;
    logic [3:0]               rate;
    int                       guarantee;
    logic [WORD_LLR_BITS-1:0] llr [WORDS_IN];
    int                       results;
    int                       iterations [MOST_RESULTS];
    bit                       ok [MOST_RESULTS];
    logic [63:0]              data [$];
  } frame_t;

  frame_t frames [$];
  int     frame_by_name [string];

  function automatic int pool_limits(input logic [3:0] constellation, input logic [3:0] rate);
    int top;
    top = int'(max_iterations(constellation, rate)) + CREDIT_MAX / (CYCLES_PER_ITERATION[rate] + SCHEDULE_OVERHEAD);
    if (top > int'(iteration_ceiling(constellation, rate))) top = int'(iteration_ceiling(constellation, rate));
    return top - int'(max_iterations(constellation, rate)) + 1;
  endfunction

  function automatic int info_words(input logic [3:0] rate);
    return (LDPC_COLUMNS - block_rows(rate)) * LDPC_Z / 64;
  endfunction

  task automatic read_vector_file(input string path);
    int     fd, words, line_number, ok_field, count, limit, number;
    string  line, name;
    frame_t frame;
    frame_t blank;
    bit     open_frame;
    byte    tag;

    name = path;
    for (int index = path.len() - 1; index >= 0; index--)
      if (path[index] == "/") begin
        name = path.substr(index + 1, path.len() - 1);
        break;
      end
    name = name.substr(0, name.len() - 5);
    number = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ldpc_decoder: cannot open %s", path);
      $fatal(1, "vector file missing");
    end
    open_frame = 1'b0;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      tag = line[0];
      case (tag)
        "F": begin
          if (open_frame) finish_frame(frame, path, line_number);
          frame = blank;
          frame.source = $sformatf("%s:%0d", path, line_number);
          frame.name = name;
          frame.number = number++;
          count = $sscanf(line, "F %d %d %d", frame.constellation, frame.rate, frame.guarantee);
          if (count != 3) vector_error(path, line_number, "bad F line");
          words = 0;
          open_frame = 1'b1;
        end
        "L": begin
          if (!open_frame || words >= WORDS_IN) vector_error(path, line_number, "unexpected L line");
          if ($sscanf(line, "L %h", frame.llr[words]) != 1) vector_error(path, line_number, "bad L line");
          words++;
        end
        "E": begin
          if (!open_frame || words != WORDS_IN) vector_error(path, line_number, "E line before 60 L lines");
          if (frame.data.size() != frame.results * info_words(frame.rate))
            vector_error(path, line_number, "E line before the D lines of the result before");
          if ($sscanf(line, "E %d %d %d", limit, count, ok_field) != 3) vector_error(path, line_number, "bad E line");
          if (frame.results >= MOST_RESULTS || limit != frame.guarantee + frame.results)
            vector_error(path, line_number, $sformatf("limit %0d out of order", limit));
          frame.iterations[frame.results] = count;
          frame.ok[frame.results] = ok_field != 0;
          frame.results++;
        end
        "D": begin
          logic [63:0] word;
          if (!open_frame || frame.results == 0) vector_error(path, line_number, "D line outside a result");
          if ($sscanf(line, "D %h", word) != 1) vector_error(path, line_number, "bad D line");
          frame.data.push_back(word);
        end
        default: vector_error(path, line_number, "unknown line");
      endcase
    end
    if (open_frame) finish_frame(frame, path, line_number);
    $fclose(fd);
  endtask

  task automatic finish_frame(input frame_t frame, input string path, input int line_number);
    if (frame.data.size() != frame.results * info_words(frame.rate))
      vector_error(path, line_number, $sformatf("%0d D lines for %0d results, K/64 is %0d", frame.data.size(),
                                                frame.results, info_words(frame.rate)));
    if (frame.guarantee != int'(max_iterations(frame.constellation, frame.rate)) ||
        frame.results != pool_limits(frame.constellation, frame.rate))
      vector_error(path, line_number, $sformatf("G %0d with %0d results, the tables give G %0d and %0d limits",
                                                frame.guarantee, frame.results,
                                                max_iterations(frame.constellation, frame.rate),
                                                pool_limits(frame.constellation, frame.rate)));
    frame_by_name[$sformatf("%s %0d", frame.name, frame.number)] = frames.size();
    frames.push_back(frame);
  endtask

  // pool streams: a frame of a vector file with its expected limit,
  // iterations and ok, or a clear of the slice's credit
  typedef struct {
    string source;
    bit    clear;
    int    slice;
    int    frame;
    int    limit;
    int    iterations;
    bit    ok;
  } stream_t;

  stream_t stream [$];

  task automatic read_stream_file(input string path);
    int      fd, line_number, number, ok_field;
    string   line, name;
    stream_t item;
    stream_t blank;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ldpc_decoder: cannot open %s", path);
      $fatal(1, "stream file missing");
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      item = blank;
      item.source = $sformatf("%s:%0d", path, line_number);
      if (line[0] == "C") begin
        if ($sscanf(line, "C %d", item.slice) != 1) vector_error(path, line_number, "bad C line");
        item.clear = 1'b1;
      end else if (line[0] == "S") begin
        if ($sscanf(line, "S %d %s %d %d %d %d", item.slice, name, number, item.limit, item.iterations,
                    ok_field) != 6)
          vector_error(path, line_number, "bad S line");
        if (!frame_by_name.exists($sformatf("%s %0d", name, number)))
          vector_error(path, line_number, $sformatf("no frame %0d in %s", number, name));
        item.frame = frame_by_name[$sformatf("%s %0d", name, number)];
        item.ok = ok_field != 0;
      end else begin
        vector_error(path, line_number, "unknown line");
      end
      if (item.slice < 0 || item.slice > 2) vector_error(path, line_number, "slice out of range");
      stream.push_back(item);
    end
    $fclose(fd);
  endtask

  // a vector that cannot be read stops the bench without a summary line, so
  // the runner reports an error rather than a result
  task automatic vector_error(input string path, input int line_number, input string message);
    $display("ldpc_decoder: %s line %0d: %s", path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  task automatic load_vectors();
    string listing, path;
    string streams [$];
    int    fd;
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("ldpc_decoder: no +vectors=<list file>");
      $fatal(1, "no vectors");
    end
    fd = $fopen(listing, "r");
    if (fd == 0) begin
      $display("ldpc_decoder: cannot open %s", listing);
      $fatal(1, "no vectors");
    end
    while ($fgets(path, fd) > 0) begin
      while (path.len() > 0 && (path[path.len() - 1] == "\n" || path[path.len() - 1] == "\r"
                                || path[path.len() - 1] == " "))
        path = path.substr(0, path.len() - 2);
      if (path.len() > 7 && path.substr(path.len() - 7, path.len() - 1) == ".stream") streams.push_back(path);
      else if (path.len() > 0) read_vector_file(path);
    end
    $fclose(fd);
    foreach (streams[index]) read_stream_file(streams[index]);
    if (frames.size() == 0) begin
      $display("ldpc_decoder: the vector files hold no frame");
      $fatal(1, "no vectors");
    end
  endtask

  // input drivers, one per slice. A queue entry is a frame index in bits
  // 15:0, and for a cut frame the words to send in bits 23:16 and how the
  // frame ends in bits 27:24. An entry from a pool stream has bit 28 set and
  // its stream index in bits 47:32. A clear entry raises credit_clear of the
  // slice for a few cycles. Clears and cut frames wait until every earlier
  // frame of the slice has come out, so that they fall between two frames.
  localparam int END_NORMAL = 0;
  localparam int END_ABORT = 1;
  localparam int END_EARLY_LAST = 2;
  localparam int END_RESTART = 3;
  localparam int END_BAD_MODE = 4;
  localparam int END_CLEAR = 5;
  localparam int CLEAR_CYCLES = 6;

  value_queue  to_send [3];
  int unsigned sent_count [3];
  int          gap_percent = 0;
  int          stall_percent = 0;
  bit          in_reset = 1'b1;

  int unsigned current_frame [3];
  int          current_word [3];
  int          current_length [3];
  int          current_end [3];
  longint      current_entry [3];
  int          clear_cycles [3];
  bit          busy [3];

  function automatic longint cut_frame(input int index, input int words, input int ending);
    return longint'(index) | (longint'(words) << 16) | (longint'(ending) << 24);
  endfunction

  function automatic longint stream_entry(input int index);
    return stream[index].clear ? cut_frame(0, 0, END_CLEAR) | (64'd1 << 28) | (longint'(index) << 32)
                               : longint'(stream[index].frame) | (64'd1 << 28) | (longint'(index) << 32);
  endfunction

  // frames sent and not yet seen at the output, per slice, each with its
  // limit E in bits 20:16
  value_queue  expected [3];

  // the pool rule, run on each slice's frames in the order they are sent
  int pool_credit [3];
  int pool_frames [3];

  function automatic int pool_limit(input int slice, input frame_t frame);
    int cycles, limit;
    cycles = CYCLES_PER_ITERATION[frame.rate] + SCHEDULE_OVERHEAD;
    limit = frame.guarantee + pool_credit[slice] / cycles;
    if (limit > int'(iteration_ceiling(frame.constellation, frame.rate)))
      limit = int'(iteration_ceiling(frame.constellation, frame.rate));
    return limit;
  endfunction

  function automatic void pool_settle(input int slice, input frame_t frame, input int limit);
    int cycles, iterations, credit;
    cycles = CYCLES_PER_ITERATION[frame.rate] + SCHEDULE_OVERHEAD;
    iterations = frame.iterations[limit - frame.guarantee];
    credit = pool_credit[slice] + (frame.guarantee - iterations) * cycles;
    if (frame.ok[limit - frame.guarantee] && iterations < limit) credit -= STOP_OVERSHOOT[frame.rate];
    check(credit >= 0, $sformatf("%s: the pool rule gives slice %0d a credit of %0d", frame.source, slice, credit));
    pool_credit[slice] = credit > CREDIT_MAX ? CREDIT_MAX : credit;
    pool_frames[slice]++;
  endfunction

  function automatic void frame_complete(input int slice, input longint entry);
    frame_t frame;
    int     limit;
    frame = frames[entry[15:0]];
    limit = pool_limit(slice, frame);
    if (entry[28]) begin
      stream_t item;
      item = stream[entry[47:32]];
      check(item.limit == limit && item.iterations == frame.iterations[limit - frame.guarantee] &&
            item.ok == frame.ok[limit - frame.guarantee],
            $sformatf("%s: the model gives limit %0d, %0d iterations, ok %0d; the bench %0d, %0d, %0d", item.source,
                      item.limit, item.iterations, item.ok, limit, frame.iterations[limit - frame.guarantee],
                      frame.ok[limit - frame.guarantee]));
    end
    pool_settle(slice, frame, limit);
    expected[slice].push(longint'(entry[15:0]) | (longint'(limit) << 16));
  endfunction

  function automatic bit needs_quiet(input longint entry);
    return int'(entry[27:24]) inside {END_ABORT, END_EARLY_LAST, END_RESTART, END_CLEAR};
  endfunction

  for (genvar slice = 0; slice < 3; slice++) begin : gen_driver
    initial begin
      in_word[slice] = '0;
      in_constellation[slice] = '0;
      in_rate[slice] = '0;
      in_abort[slice] = 1'b0;
      busy[slice] = 1'b0;
      forever begin
        @(posedge clk);
        if (in_valid[slice] && in_ready[slice]) begin
          if (!rst_n) fail($sformatf("slice %0d input accepted during reset", slice));
          current_word[slice]++;
          if (current_word[slice] >= current_length[slice] + (current_end[slice] == END_ABORT)) begin
            busy[slice] = 1'b0;
            if (current_end[slice] == END_NORMAL) begin
              frame_complete(slice, current_entry[slice]);
              sent_count[slice]++;
            end else if (current_end[slice] != END_BAD_MODE) begin
              pool_credit[slice] = 0;
            end
          end
        end
        if (in_reset) begin
          if (busy[slice] && current_word[slice] > 0) busy[slice] = 1'b0;
        end
        if (clear_cycles[slice] > 0) begin
          clear_cycles[slice]--;
          if (clear_cycles[slice] == 0) begin
            credit_clear[slice] = 1'b0;
            busy[slice] = 1'b0;
          end
        end
        #0.1;
        if (!busy[slice] && to_send[slice].size() > 0 &&
            !(needs_quiet(to_send[slice].front()) && expected[slice].size() > 0)) begin
          longint entry;
          entry = to_send[slice].pop();
          current_entry[slice] = entry;
          current_frame[slice] = entry[15:0];
          current_length[slice] = entry[23:16] == 0 ? WORDS_IN : int'(entry[23:16]);
          current_end[slice] = int'(entry[27:24]);
          current_word[slice] = 0;
          busy[slice] = 1'b1;
          if (current_end[slice] == END_CLEAR) begin
            credit_clear[slice] = 1'b1;
            clear_cycles[slice] = CLEAR_CYCLES;
            pool_credit[slice] = 0;
          end
        end
        if (busy[slice] && clear_cycles[slice] == 0) begin
          frame_t frame;
          bit     abort_word;
          frame = frames[current_frame[slice]];
          abort_word = current_word[slice] == current_length[slice];
          in_valid[slice] = current_word[slice] == 0 && in_reset ? 1'b1 : $urandom_range(0, 99) >= gap_percent;
          in_word[slice] = frame.llr[abort_word ? 0 : current_word[slice]];
          in_abort[slice] = abort_word;
          in_first[slice] = current_word[slice] == 0;
          in_last[slice] = current_word[slice] == WORDS_IN - 1
                           || (current_end[slice] == END_EARLY_LAST && current_word[slice] == current_length[slice] - 1);
          in_constellation[slice] = current_end[slice] == END_BAD_MODE ? QAM4096 : frame.constellation;
          in_rate[slice] = current_end[slice] == END_BAD_MODE ? RATE_2_3 : frame.rate;
        end else begin
          in_valid[slice] = 1'b0;
          in_first[slice] = 1'b0;
          in_last[slice] = 1'b0;
          in_abort[slice] = 1'b0;
        end
      end
    end
  end

  // output monitor
  int unsigned received = 0;
  int unsigned received_slice [3];
  int unsigned ok_frames [3];
  int unsigned failed_frames [3];
  int unsigned extended_frames [3];
  int unsigned ev_ok_count [3];
  int unsigned ev_failed_count [3];
  int unsigned ev_max_count [3];
  bit          in_frame = 1'b0;
  int          out_index = 0;
  int          out_frame_slice = 0;
  int unsigned out_frame_index = 0;
  int          out_frame_limit = 0;
  bit          flip_expected = 1'b0;
  longint      last_cycles [$];
  longint      cycle = 0;

  always @(posedge clk) cycle++;

  always @(posedge clk) out_ready <= $urandom_range(0, 99) >= stall_percent;

  always @(posedge clk) begin
    for (int slice = 0; slice < 3; slice++) begin
      ev_ok_count[slice] += ev_frame_ok[slice];
      ev_failed_count[slice] += ev_frame_failed[slice];
      ev_max_count[slice] += ev_frame_max_iter[slice];
    end
    if (!rst_n && out_valid) fail("out_valid asserted during reset");
    if (!rst_n && in_ready != 0) fail("in_ready asserted during reset");
    if (rst_n && out_valid && out_ready) output_word();
  end

  task automatic output_word();
    frame_t      frame;
    logic [63:0] word;
    int          result, words;
    if (out_first) begin
      if (in_frame) fail($sformatf("out_first inside a frame of slice %0d", out_frame_slice));
      in_frame = 1'b1;
      out_index = 0;
      out_frame_slice = out_slice;
      if (out_slice > 2) begin
        fail($sformatf("out_slice %0d", out_slice));
        in_frame = 1'b0;
        return;
      end
      if (expected[out_slice].size() == 0) begin
        fail($sformatf("frame from slice %0d that was never sent", out_slice));
        in_frame = 1'b0;
        return;
      end
      begin
        longint unsigned entry;
        entry = expected[out_frame_slice].pop();
        out_frame_index = entry[15:0];
        out_frame_limit = int'(entry[20:16]);
      end
    end else if (!in_frame) begin
      fail("output word outside a frame");
      return;
    end

    frame = frames[out_frame_index];
    result = out_frame_limit - frame.guarantee;
    words = info_words(frame.rate);
    check(out_slice == out_frame_slice, $sformatf("out_slice changed inside a frame (%0d, %0d)", out_frame_slice, out_slice));
    check(out_rate == frame.rate, $sformatf("%s: out_rate %0d, expected %0d", frame.source, out_rate, frame.rate));
    check(out_ok == frame.ok[result], $sformatf("%s: out_ok %0d, expected %0d at limit %0d", frame.source, out_ok,
                                                frame.ok[result], out_frame_limit));
    check(out_iterations == 5'(frame.iterations[result]),
          $sformatf("%s: out_iterations %0d, expected %0d at limit %0d", frame.source, out_iterations,
                    frame.iterations[result], out_frame_limit));
    if (out_index < words) begin
      word = frame.data[result * words + out_index];
      if (flip_expected && received == 3 && out_index == 7) word[0] = ~word[0];
      check(out_word == word, $sformatf("%s slice %0d word %0d: %h, expected %h", frame.source, out_frame_slice,
                                        out_index, out_word, word));
    end else begin
      fail($sformatf("%s: more than %0d output words", frame.source, words));
    end
    check(out_last == (out_index == words - 1),
          $sformatf("%s: out_last %0d at word %0d of %0d", frame.source, out_last, out_index, words));
    out_index++;
    if (out_last) begin
      in_frame = 1'b0;
      received++;
      received_slice[out_frame_slice]++;
      if (frame.ok[result]) ok_frames[out_frame_slice]++;
      else failed_frames[out_frame_slice]++;
      if (frame.iterations[result] > frame.guarantee) extended_frames[out_frame_slice]++;
      last_cycles.push_back(cycle);
    end
  endtask

  task automatic clear_counts();
    for (int slice = 0; slice < 3; slice++) begin
      ok_frames[slice] = 0;
      failed_frames[slice] = 0;
      extended_frames[slice] = 0;
      ev_ok_count[slice] = 0;
      ev_failed_count[slice] = 0;
      ev_max_count[slice] = 0;
    end
  endtask

  // a frame without a clean iteration always ends at its limit, so
  // frame_max_iter counts exactly the failed frames
  task automatic check_counts(input string what);
    repeat (20) @(posedge clk);
    for (int slice = 0; slice < 3; slice++) begin
      check(ev_ok_count[slice] == ok_frames[slice],
            $sformatf("%s, slice %0d: %0d frame_ok events for %0d ok frames", what, slice, ev_ok_count[slice],
                      ok_frames[slice]));
      check(ev_failed_count[slice] == failed_frames[slice],
            $sformatf("%s, slice %0d: %0d frame_failed events for %0d failed frames", what, slice,
                      ev_failed_count[slice], failed_frames[slice]));
      check(ev_max_count[slice] == failed_frames[slice],
            $sformatf("%s, slice %0d: %0d max_iter events for %0d failed frames", what, slice, ev_max_count[slice],
                      failed_frames[slice]));
    end
  endtask

  // small functions
  function automatic int outstanding();
    int total = 0;
    for (int slice = 0; slice < 3; slice++) total += expected[slice].size() + to_send[slice].size() + busy[slice];
    return total;
  endfunction

  task automatic drain(input string what, input longint limit_cycles);
    longint start = cycle;
    while (outstanding() > 0 || in_frame) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d frames still outstanding after %0d cycles", what, outstanding(), limit_cycles));
        for (int slice = 0; slice < 3; slice++) begin
          to_send[slice].clear();
          expected[slice].clear();
        end
        return;
      end
    end
  endtask

  task automatic apply_reset(input int cycles);
    #($urandom_range(1, 9) * 1.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    for (int slice = 0; slice < 3; slice++) begin
      expected[slice].clear();
      pool_credit[slice] = 0;
    end
    in_frame = 1'b0;
    repeat (cycles) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    @(posedge clk);
    #0.05;
    in_reset = 1'b0;
  endtask

  function automatic int budget_cycles(input logic [3:0] constellation);
    return 28800 / bits_per_cell(constellation);
  endfunction

  // steady load from all three slices of frames that run to their limit,
  // timed after the pipeline fills; the cycles per frame above the
  // iterations are the loading and unloading cycles of the mode
  int load_worst [int];

  task automatic throughput(input logic [3:0] constellation, input logic [3:0] rate, input int count);
    int     limited [$];
    int     skip, iterations, cycles_per_iteration, budget;
    longint elapsed;
    real    per_frame, load;
    iterations = int'(max_iterations(constellation, rate));
    foreach (frames[index])
      if (frames[index].constellation == constellation && frames[index].rate == rate
          && !frames[index].ok[frames[index].results - 1])
        limited.push_back(index);
    if (limited.size() == 0) begin
      fail($sformatf("constellation %0d rate %0d: no vector frame runs to the limit of %0d", constellation, rate,
                     iterations));
      return;
    end
    cycles_per_iteration = CYCLES_PER_ITERATION[rate] + SCHEDULE_OVERHEAD;
    budget = budget_cycles(constellation);

    // the slices start a random distance apart, with no credit, so that
    // every frame runs G iterations
    last_cycles.delete();
    for (int slice = 0; slice < 3; slice++) begin
      to_send[slice].push(cut_frame(0, 0, END_CLEAR));
      for (int index = slice; index < count; index += 3) begin
        int pick;
        pick = limited[$urandom_range(0, limited.size() - 1)];
        to_send[slice].push(pick);
      end
      repeat ($urandom_range(0, 200)) @(posedge clk);
    end
    drain($sformatf("load %0d/%0d", constellation, rate), longint'(count) * budget * 4 + 20000);

    // the first and last quarters are left out: the slots fill at the start,
    // and at the end the last frames unload at once into an idle decoder
    skip = count / 4;
    if (last_cycles.size() < count) return;
    elapsed = last_cycles[count - skip - 1] - last_cycles[skip - 1];
    per_frame = real'(elapsed) / (count - 2 * skip);
    load = per_frame - iterations * cycles_per_iteration;
    if (!load_worst.exists(constellation * 16 + rate) || load > load_worst[constellation * 16 + rate])
      load_worst[constellation * 16 + rate] = int'($ceil(load));
    note($sformatf("constellation %0d rate %0d: %0d iterations of %0d cycles, %.1f cycles per frame, load %.1f of %0d, frame period %0d",
                   constellation, rate, iterations, cycles_per_iteration, per_frame, load,
                   load_cycles(constellation, rate), budget));
    check(per_frame <= budget,
          $sformatf("constellation %0d rate %0d: %.1f cycles per frame over the frame period of %0d", constellation,
                    rate, per_frame, budget));
    check(load <= load_cycles(constellation, rate),
          $sformatf("constellation %0d rate %0d: %.1f loading cycles per frame over the %0d of the limit",
                    constellation, rate, load, load_cycles(constellation, rate)));
  endtask

  // longest clean stop per rate, read from the schedule
  int stop_longest [5];

  always @(posedge clk)
    if (rst_n && (dut.u_schedule.end_now ||
                  (dut.u_schedule.frame_end && (dut.u_schedule.stopping || dut.u_schedule.kill))))
      if (dut.u_schedule.overshoot > stop_longest[dut.u_schedule.rate])
        stop_longest[dut.u_schedule.rate] = dut.u_schedule.overshoot;

  int     rounds;
  int     load_frames;
  int     load_seeds;
  int     load_constellation;
  int     time_limit_us;
  int     order [$];
  bit     mode_seen [int];

  initial begin
    bench_name = "ldpc_decoder";
    for (int slice = 0; slice < 3; slice++) begin
      to_send[slice] = new();
      expected[slice] = new();
    end
    flip_expected = $test$plusargs("flip_expected");
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 2;
    if (!$value$plusargs("load_frames=%d", load_frames)) load_frames = 60;
    if (!$value$plusargs("load_seeds=%d", load_seeds)) load_seeds = 1;
    if (!$value$plusargs("load_constellation=%d", load_constellation)) load_constellation = -1;
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    load_vectors();
    note($sformatf("%0d frames loaded", frames.size()));
    foreach (frames[index]) begin
      check(mode_allowed(0, frames[index].constellation, frames[index].rate),
            $sformatf("%s: vector in a mode that is not allowed", frames[index].source));
      mode_seen[frames[index].constellation * 16 + frames[index].rate] = 1'b1;
    end
    for (int constellation = 0; constellation <= 4; constellation++)
      for (int rate = 0; rate <= 4; rate++)
        if (mode_allowed(0, 4'(constellation), 4'(rate)))
          check(mode_seen.exists(constellation * 16 + rate),
                $sformatf("no vector for constellation %0d rate %0d", constellation, rate));
    begin
      int failing;
      failing = 0;
      foreach (frames[index]) failing += !frames[index].ok[frames[index].results - 1];
      check(failing > 0, "no vector frame that fails to converge");
    end

    // reset, then a first word in the first cycle after it ends
    to_send[0].push(0);
    to_send[1].push(frames.size() > 1 ? 1 : 0);
    apply_reset(5);

    // every frame in interleaved slices with gaps and stalls
    gap_percent = 30;
    stall_percent = 30;
    for (int round = 0; round < rounds; round++) begin
      order.delete();
      foreach (frames[index]) order.push_back(index);
      order.shuffle();
      // the index goes through a variable because the simulator evaluates a
      // random index once per array element
      foreach (order[index]) begin
        int slice;
        slice = $urandom_range(0, 2);
        to_send[slice].push(order[index]);
      end
    end
    drain("interleaved frames", longint'(rounds) * frames.size() * 7200 + 200000);
    check_counts("interleaved frames");

    // pool streams, each frame checked against the model's pool of its slice
    clear_counts();
    foreach (stream[index]) to_send[stream[index].slice].push(stream_entry(index));
    drain("pool streams", 3000000);
    check_counts("pool streams");
    check(stream.size() > 0, "no pool stream");
    begin
      int extended;
      extended = extended_frames[0] + extended_frames[1] + extended_frames[2];
      check(extended > 0, "no frame of the pool streams ran beyond its guarantee");
      note($sformatf("pool streams: %0d entries, %0d frames beyond G", stream.size(), extended));
    end

    // resets in mid-frame
    for (int trial = 0; trial < 3; trial++) begin
      for (int index = 0; index < 12; index++) to_send[index % 3].push($urandom_range(0, frames.size() - 1));
      repeat ($urandom_range(50, 6000)) @(posedge clk);
      for (int slice = 0; slice < 3; slice++) to_send[slice].clear();
      for (int slice = 0; slice < 3; slice++) to_send[slice].push($urandom_range(0, frames.size() - 1));
      apply_reset($urandom_range(1, 8));
      drain($sformatf("after reset %0d", trial), 200000);
    end

    // cut frames: an abort, an early in_last, an in_first inside a frame and
    // a pair without iterations each drop their frame, and the next frame of
    // the slice comes out whole
    for (int slice = 0; slice < 3; slice++) begin
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 30, END_ABORT));
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 0, END_NORMAL));
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 12, END_RESTART));
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 0, END_NORMAL));
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 7, END_EARLY_LAST));
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 0, END_NORMAL));
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 60, END_BAD_MODE));
      to_send[slice].push(cut_frame($urandom_range(0, frames.size() - 1), 0, END_NORMAL));
    end
    drain("cut frames", 400000);

    // full load, frames back to back, no output stalls; the first seed has no
    // input gaps and the others up to a fifth
    clear_counts();
    stall_percent = 0;
    for (int seed = 1; seed <= load_seeds; seed++) begin
      void'($urandom(seed));
      gap_percent = seed == 1 ? 0 : $urandom_range(0, 20);
      note($sformatf("full load, seed %0d, input gaps %0d%%", seed, gap_percent));
      for (int constellation = 4; constellation >= 0; constellation--)
        for (int rate = 4; rate >= 0; rate--)
          if (mode_allowed(0, 4'(constellation), 4'(rate)) &&
              (load_constellation < 0 || constellation == load_constellation))
            throughput(4'(constellation), 4'(rate), load_frames);
    end
    foreach (load_worst[mode])
      note($sformatf("constellation %0d rate %0d: at most %0d loading cycles per frame over %0d seeds, limit %0d",
                     mode / 16, mode % 16, load_worst[mode], load_seeds, load_cycles(4'(mode / 16), 4'(mode % 16))));

    check_counts("full load");
    note($sformatf("%0d frames received (%0d, %0d, %0d per slice)", received, received_slice[0],
                   received_slice[1], received_slice[2]));
    for (int rate = 0; rate < 5; rate++)
      note($sformatf("rate %0d: longest clean stop %0d cycles after the clean iteration, O = %0d", rate,
                     stop_longest[rate], STOP_OVERSHOOT[rate]));
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 150000;
    #(time_limit_us * 1000.0);
    time_out("ldpc_decoder");
  end

endmodule
