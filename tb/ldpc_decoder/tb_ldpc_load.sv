`timescale 1ns/1ps

module tb_ldpc_load;
  import c2rx_pkg::*;
  import tb_report_pkg::*;
  import tb_queue_pkg::*;

  localparam realtime PERIOD = 1000.0 / 90.0;
  localparam int WORDS_IN = LDPC_COLUMNS;
  localparam int MAX_FRAMES = 16;

  // every slot may still hold a frame at its cap of one 4096-QAM frame period
  // when the last word goes in
  localparam int DRAIN_CYCLES = 16 * 7200 + 20000;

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
  logic                     out_valid;
  logic                     out_ready = 1'b1;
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
    .out_valid(out_valid), .out_ready(out_ready), .out_word(out_word), .out_first(out_first),
    .out_last(out_last), .out_slice(out_slice), .out_ok(out_ok), .out_iterations(out_iterations),
    .out_rate(out_rate),
    .ev_frame_ok(ev_frame_ok), .ev_frame_failed(ev_frame_failed), .ev_frame_max_iter(ev_frame_max_iter)
  );

  // the cycle count is updated after every process has sampled the edge
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // case file
  typedef struct {
    string                    source;
    logic [3:0]               constellation;
    logic [3:0]               rate;
    int                       max_iterations;
    logic [WORD_LLR_BITS-1:0] llr [WORDS_IN];
    int                       iterations;
    bit                       ok;
    logic [63:0]              data [$];
  } frame_t;

  typedef struct {
    int constellation;
    int rate;
    int period;
    int blocks;
    int offset;
    int spacing;
    int count;
  } plan_t;

  frame_t frames [$];
  plan_t  plan [3];
  bit     plan_given [3];
  int     saturated_count;
  string  case_name;

  // frames of the slice's mode, taken in turn from a different start per slice
  int     pool [3][MAX_FRAMES];
  int     pool_size [3];

  function automatic int info_words(input logic [3:0] rate);
    return (LDPC_COLUMNS - block_rows(rate)) * LDPC_Z / 64;
  endfunction

  // a case that cannot be read stops the bench without a summary line, so the
  // runner reports an error rather than a result
  task automatic case_error(input string path, input int line_number, input string message);
    $display("ldpc_load: %s line %0d: %s", path, line_number, message);
    $fatal(1, "bad case file");
  endtask

  task automatic finish_frame(input frame_t frame, input string path, input int line_number);
    if (frame.data.size() != info_words(frame.rate))
      case_error(path, line_number, $sformatf("%0d D lines, K/64 is %0d", frame.data.size(), info_words(frame.rate)));
    frames.push_back(frame);
  endtask

  task automatic read_case(input string path);
    int     fd, words, line_number, ok_field, slice, count;
    string  line;
    frame_t frame;
    frame_t blank;
    plan_t  entry;
    bit     open_frame;
    bit     saturated_given;

    frames.delete();
    for (int s = 0; s < 3; s++) plan_given[s] = 1'b0;
    saturated_given = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) case_error(path, 0, "cannot open");
    open_frame = 1'b0;
    line_number = 0;
    words = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "S": begin
          count = $sscanf(line, "S %d %d %d %d %d %d %d %d", slice, entry.constellation, entry.rate, entry.period,
                          entry.blocks, entry.offset, entry.spacing, entry.count);
          if (count != 8 || slice < 0 || slice > 2 || entry.blocks < 1 || WORDS_IN % entry.blocks != 0
              || entry.period % entry.blocks != 0 || entry.spacing < 1 || entry.count < 1)
            case_error(path, line_number, "bad S line");
          plan[slice] = entry;
          plan_given[slice] = 1'b1;
        end
        "T": begin
          if ($sscanf(line, "T %d", saturated_count) != 1 || saturated_count < 0) case_error(path, line_number, "bad T line");
          saturated_given = 1'b1;
        end
        "F": begin
          if (open_frame) finish_frame(frame, path, line_number);
          frame = blank;
          frame.source = $sformatf("%s:%0d", path, line_number);
          if ($sscanf(line, "F %d %d %d", frame.constellation, frame.rate, frame.max_iterations) != 3)
            case_error(path, line_number, "bad F line");
          words = 0;
          open_frame = 1'b1;
        end
        "L": begin
          if (!open_frame || words >= WORDS_IN) case_error(path, line_number, "unexpected L line");
          if ($sscanf(line, "L %h", frame.llr[words]) != 1) case_error(path, line_number, "bad L line");
          words++;
        end
        "E": begin
          if (!open_frame || words != WORDS_IN) case_error(path, line_number, "E line before 60 L lines");
          if ($sscanf(line, "E %d %d", frame.iterations, ok_field) != 2) case_error(path, line_number, "bad E line");
          frame.ok = ok_field != 0;
        end
        "D": begin
          logic [63:0] word;
          if (!open_frame) case_error(path, line_number, "D line outside a frame");
          if ($sscanf(line, "D %h", word) != 1) case_error(path, line_number, "bad D line");
          frame.data.push_back(word);
        end
        default: case_error(path, line_number, "unknown line");
      endcase
    end
    if (open_frame) finish_frame(frame, path, line_number);
    $fclose(fd);
    if (!plan_given[0] || !plan_given[1] || !plan_given[2] || !saturated_given)
      case_error(path, line_number, "an S line for each slice and a T line are needed");

    for (int s = 0; s < 3; s++) begin
      pool_size[s] = 0;
      foreach (frames[index])
        if (frames[index].constellation == plan[s].constellation && frames[index].rate == plan[s].rate
            && pool_size[s] < MAX_FRAMES) begin
          pool[s][pool_size[s]] = index;
          pool_size[s]++;
        end
      if (pool_size[s] == 0) case_error(path, line_number, $sformatf("no frame in the mode of slice %0d", s));
    end
  endtask

  // every frame must be one that runs to its limit, and the limit must be the
  // one that the decoder takes from the table package
  task automatic check_frames();
    foreach (frames[index]) begin
      frame_t frame;
      frame = frames[index];
      check(mode_allowed(0, frame.constellation, frame.rate),
            $sformatf("%s: mode %0d/%0d is not allowed", frame.source, frame.constellation, frame.rate));
      check(frame.max_iterations == int'(ldpc_tables_pkg::max_iterations(frame.constellation, frame.rate)),
            $sformatf("%s: the case was written for a limit of %0d, the table package gives %0d, so the case must be written again by model/ldpc_load_vectors.py",
                      frame.source, frame.max_iterations, ldpc_tables_pkg::max_iterations(frame.constellation, frame.rate)));
      check(!frame.ok && frame.iterations == frame.max_iterations,
            $sformatf("%s: frame does not run to its limit (%0d iterations, ok %0d)", frame.source, frame.iterations,
                      frame.ok));
    end
  endtask

  // frames sent and not yet seen at the output, per slice, as frame index in
  // bits 15:0 and the cycle in which the last word was taken above them
  value_queue expected [3];

  // input drivers
  bit     drive_paced;
  longint drive_base;
  int     drive_count [3];
  longint worst_block [3];
  longint worst_wait [3];
  int     late_blocks [3];

  task automatic drive_slice(input int slice);
    plan_t  entry;
    int     words_per_block, block_period, spacing;
    longint ready_at, available, accepted, offered;

    entry = plan[slice];
    words_per_block = WORDS_IN / entry.blocks;
    block_period = entry.period / entry.blocks;
    spacing = drive_paced ? entry.spacing : 1;
    ready_at = 0;
    accepted = 0;
    for (int k = 0; k < drive_count[slice]; k++) begin
      int     index;
      frame_t frame;
      longint start;

      index = pool[slice][(k + slice) % pool_size[slice]];
      frame = frames[index];
      start = drive_base + entry.offset + longint'(k) * entry.period;
      for (int block = 0; block < entry.blocks; block++) begin
        // a block is complete once its cells have arrived at 4 Mcells/s
        available = drive_paced ? start + longint'(block + 1) * block_period : 0;
        for (int word = block * words_per_block; word < (block + 1) * words_per_block; word++) begin
          while (cycle < available || cycle < ready_at) begin
            in_valid[slice] = 1'b0;
            @(posedge clk);
            #0.1;
          end
          in_word[slice] = frame.llr[word];
          in_first[slice] = word == 0;
          in_last[slice] = word == WORDS_IN - 1;
          in_constellation[slice] = frame.constellation;
          in_rate[slice] = frame.rate;
          in_valid[slice] = 1'b1;
          offered = cycle;
          do @(posedge clk); while (!in_ready[slice]);
          accepted = cycle;
          if (accepted - offered > worst_wait[slice]) worst_wait[slice] = accepted - offered;
          #0.1;
          ready_at = accepted + spacing;
        end
        in_valid[slice] = 1'b0;

        // the next block finds the crossing busy when this one is not yet taken
        if (drive_paced) begin
          if (accepted - available > worst_block[slice]) worst_block[slice] = accepted - available;
          if (accepted >= available + block_period) late_blocks[slice]++;
        end
      end
      expected[slice].push(longint'(index) | (accepted << 16));
    end
    in_valid[slice] = 1'b0;
    in_first[slice] = 1'b0;
    in_last[slice] = 1'b0;
  endtask

  // output monitor
  bit          in_frame = 1'b0;
  int          out_index = 0;
  int          out_frame_slice = 0;
  int unsigned out_frame_index = 0;
  longint      out_frame_sent = 0;
  int unsigned received [3];
  value_queue  done_at [3];
  longint      worst_latency [3];
  longint      worst_latency_4096;
  int unsigned ev_ok_count [3];
  int unsigned ev_failed_count [3];
  int unsigned ev_max_count [3];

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
    longint      entry;
    longint      latency;
    if (out_first) begin
      if (in_frame) fail($sformatf("%s: out_first inside a frame of slice %0d", case_name, out_frame_slice));
      in_frame = 1'b1;
      out_index = 0;
      out_frame_slice = out_slice;
      if (out_slice > 2) begin
        fail($sformatf("%s: out_slice %0d", case_name, out_slice));
        in_frame = 1'b0;
        return;
      end
      if (expected[out_slice].size() == 0) begin
        fail($sformatf("%s: frame from slice %0d that was never sent", case_name, out_slice));
        in_frame = 1'b0;
        return;
      end
      entry = expected[out_frame_slice].pop();
      out_frame_index = entry[15:0];
      out_frame_sent = entry >>> 16;
    end else if (!in_frame) begin
      fail($sformatf("%s: output word outside a frame", case_name));
      return;
    end

    frame = frames[out_frame_index];
    check(out_slice == out_frame_slice, $sformatf("out_slice changed inside a frame (%0d, %0d)", out_frame_slice, out_slice));
    check(out_rate == frame.rate, $sformatf("%s: out_rate %0d, expected %0d", frame.source, out_rate, frame.rate));
    check(out_ok == frame.ok, $sformatf("%s: out_ok %0d, expected %0d", frame.source, out_ok, frame.ok));
    check(out_iterations == 5'(frame.iterations),
          $sformatf("%s: out_iterations %0d, expected %0d", frame.source, out_iterations, frame.iterations));
    if (out_index < frame.data.size())
      check(out_word == frame.data[out_index], $sformatf("%s slice %0d word %0d: %h, expected %h", frame.source,
                                                         out_frame_slice, out_index, out_word, frame.data[out_index]));
    else
      fail($sformatf("%s: more than %0d output words", frame.source, frame.data.size()));
    check(out_last == (out_index == frame.data.size() - 1),
          $sformatf("%s: out_last %0d at word %0d of %0d", frame.source, out_last, out_index, frame.data.size()));
    out_index++;
    if (out_last) begin
      in_frame = 1'b0;
      received[out_frame_slice]++;
      done_at[out_frame_slice].push(cycle);
      latency = cycle - out_frame_sent;
      if (latency > worst_latency[out_frame_slice]) worst_latency[out_frame_slice] = latency;
      if (frame.constellation == QAM4096 && latency > worst_latency_4096) worst_latency_4096 = latency;
    end
  endtask

  // phases
  function automatic int outstanding();
    int total = in_frame;
    for (int slice = 0; slice < 3; slice++) total += expected[slice].size();
    return total;
  endfunction

  task automatic clear_phase();
    for (int slice = 0; slice < 3; slice++) begin
      received[slice] = 0;
      done_at[slice].clear();
      worst_latency[slice] = 0;
      worst_block[slice] = 0;
      worst_wait[slice] = 0;
      late_blocks[slice] = 0;
      ev_ok_count[slice] = 0;
      ev_failed_count[slice] = 0;
      ev_max_count[slice] = 0;
    end
    worst_latency_4096 = 0;
  endtask

  task automatic run_drivers();
    fork
      drive_slice(0);
      drive_slice(1);
      drive_slice(2);
    join
  endtask

  // frames not out after the limit are dropped or stuck in the decoder
  task automatic drain(input string what, input longint limit_cycles);
    longint start;
    start = cycle;
    while (outstanding() > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s, %s: %0d frames not out %0d cycles after the last input (%0d, %0d, %0d per slice)",
                       case_name, what, outstanding(), limit_cycles, expected[0].size(), expected[1].size(),
                       expected[2].size()));
        for (int slice = 0; slice < 3; slice++) expected[slice].clear();
        in_frame = 1'b0;
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_phase(input string what);
    for (int slice = 0; slice < 3; slice++) begin
      check(received[slice] == drive_count[slice],
            $sformatf("%s, %s, slice %0d: %0d frames out of %0d", case_name, what, slice, received[slice],
                      drive_count[slice]));
      check(ev_ok_count[slice] == 0 && ev_failed_count[slice] == received[slice] && ev_max_count[slice] == received[slice],
            $sformatf("%s, %s, slice %0d: events ok %0d, failed %0d, max_iter %0d for %0d frames at their limit",
                      case_name, what, slice, ev_ok_count[slice], ev_failed_count[slice], ev_max_count[slice],
                      received[slice]));
    end
  endtask

  // reset is asserted between edges, as the asynchronous reset of the decoder expects
  task automatic apply_reset();
    #1.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
  endtask

  function automatic string mode_text(input int slice);
    return $sformatf("%0d/%0d", plan[slice].constellation, plan[slice].rate);
  endfunction

  // frames arrive at the real rate of each slice
  task automatic paced_phase();
    longint last_frame_end;
    clear_phase();
    drive_paced = 1'b1;
    drive_base = cycle + 10;
    last_frame_end = 0;
    for (int slice = 0; slice < 3; slice++) begin
      drive_count[slice] = plan[slice].count;
      if (plan[slice].offset + longint'(plan[slice].count) * plan[slice].period > last_frame_end)
        last_frame_end = plan[slice].offset + longint'(plan[slice].count) * plan[slice].period;
    end
    run_drivers();
    drain("paced", DRAIN_CYCLES);
    check_phase("paced");
    for (int slice = 0; slice < 3; slice++) begin
      int block_period;
      block_period = plan[slice].period / plan[slice].blocks;
      check(late_blocks[slice] == 0,
            $sformatf("%s, slice %0d: %0d blocks not taken within a block period of %0d cycles", case_name, slice,
                      late_blocks[slice], block_period));
      note($sformatf("%s slice %0d mode %s paced: %0d frames, worst latency %0d cycles (%.1f us), block taken within %0d of %0d cycles, longest wait for in_ready %0d cycles",
                     case_name, slice, mode_text(slice), received[slice], worst_latency[slice],
                     worst_latency[slice] * PERIOD / 1000.0, worst_block[slice], block_period, worst_wait[slice]));
    end
    if (worst_latency_4096 > 0)
      note($sformatf("%s: worst latency of a 4096-QAM frame %0d cycles (%.1f us)", case_name, worst_latency_4096,
                     worst_latency_4096 * PERIOD / 1000.0));
  endtask

  // frames offered back to back measure the decoder's own cycles per frame
  task automatic saturated_phase();
    int     skip, budget, total;
    longint merged [$];
    real    per_frame, per_slice;
    if (saturated_count == 0) return;
    clear_phase();
    drive_paced = 1'b0;
    drive_base = cycle;
    for (int slice = 0; slice < 3; slice++) drive_count[slice] = saturated_count;
    run_drivers();
    drain("back to back", DRAIN_CYCLES);
    check_phase("back to back");

    // the first quarter fills the pipeline and is not timed
    skip = saturated_count / 4;
    if (skip < 1) skip = 1;
    budget = 15 * (3840 / bits_per_cell(4'(plan[0].constellation))) / 2;
    for (int slice = 0; slice < 3; slice++) begin
      if (done_at[slice].size() != saturated_count) return;
      foreach (done_at[slice].items[index]) merged.push_back(done_at[slice].items[index]);
      per_slice = real'(done_at[slice].items[saturated_count - 1] - done_at[slice].items[skip - 1])
                  / (saturated_count - skip);
      check(per_slice <= 3.0 * budget,
            $sformatf("%s, slice %0d: %.0f cycles per frame of the slice, over the slice's frame period of %0d",
                      case_name, slice, per_slice, 3 * budget));
    end
    merged.sort();
    total = merged.size();
    per_frame = real'(merged[total - 1] - merged[3 * skip - 1]) / (total - 3 * skip);
    check(per_frame <= budget,
          $sformatf("%s: %.0f decoder cycles per frame, over the 7.5 c budget of %0d", case_name, per_frame, budget));
    note($sformatf("%s mode %s back to back: %0d frames, %.0f decoder cycles per frame against %0d", case_name,
                   mode_text(0), 3 * saturated_count, per_frame, budget));
  endtask

  int     time_limit_us;
  string  cases [$];

  initial begin
    string listing, path;
    int    fd;
    bench_name = "ldpc_load";
    for (int slice = 0; slice < 3; slice++) begin
      expected[slice] = new();
      done_at[slice] = new();
      in_word[slice] = '0;
      in_constellation[slice] = '0;
      in_rate[slice] = '0;
    end
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("ldpc_load: no +vectors=<list file>");
      $fatal(1, "no cases");
    end
    fd = $fopen(listing, "r");
    if (fd == 0) begin
      $display("ldpc_load: cannot open %s", listing);
      $fatal(1, "no cases");
    end
    while ($fgets(path, fd) > 0) begin
      while (path.len() > 0 && (path[path.len() - 1] == "\n" || path[path.len() - 1] == "\r"
                                || path[path.len() - 1] == " "))
        path = path.substr(0, path.len() - 2);
      if (path.len() > 0) cases.push_back(path);
    end
    $fclose(fd);
    if (cases.size() == 0) begin
      $display("ldpc_load: the list names no case");
      $fatal(1, "no cases");
    end

    foreach (cases[index]) begin
      read_case(cases[index]);
      case_name = cases[index];
      for (int cut = case_name.len() - 1; cut >= 0; cut--)
        if (case_name[cut] == "/") begin
          case_name = case_name.substr(cut + 1, case_name.len() - 1);
          break;
        end
      check_frames();
      apply_reset();
      paced_phase();
      saturated_phase();
    end
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 1000000;
    #(time_limit_us * 1000.0);
    time_out("ldpc_load");
  end

endmodule
