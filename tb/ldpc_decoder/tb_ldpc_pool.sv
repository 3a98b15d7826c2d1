`timescale 1ns/1ps

module tb_ldpc_pool;
  import c2rx_pkg::*;
  import tb_report_pkg::*;
  import tb_queue_pkg::*;

  localparam realtime PERIOD = 1000.0 / 90.0;
  localparam int WORDS_IN = LDPC_COLUMNS;
  localparam int DRAIN_CYCLES = 16 * 7200 + 20000;
  localparam int SYNC_CYCLES = 4;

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
  logic [2:0]               credit_clear = '0;

  ldpc_decoder dut (.*);

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // case file
  typedef struct {
    int                       constellation;
    int                       rate;
    int                       first_clean;
    int                       llr_start;
  } frame_t;

  typedef struct {
    int  slice;
    byte kind;
    int  values [5];
    int  source_line;
  } event_t;

  typedef struct {
    bit given;
    int cycles;
    int guaranteed;
    int most;
    int overshoot;
  } figures_t;

  frame_t      frames [int];
  logic [WORD_LLR_BITS-1:0] llr_words [$];
  event_t      events [$];
  figures_t    figures [5][5];
  int          offsets [3];
  logic [63:0] output_words [$];
  int          output_start [int];
  int          output_length [int];
  string       case_path, case_name;

  function automatic int output_key(input int frame, input int iterations);
    return frame * 32 + iterations;
  endfunction

  function automatic int info_words(input int rate);
    return (LDPC_COLUMNS - block_rows(4'(rate))) * LDPC_Z / 64;
  endfunction

  function automatic int cycles_per_iteration(input int constellation, input int rate);
    return ldpc_tables_pkg::CYCLES_PER_ITERATION[rate] + ldpc_tables_pkg::SCHEDULE_OVERHEAD;
  endfunction

  // H from the specification's rule, on the figures of the table package
  function automatic int most_iterations(input int constellation, input int rate);
    int most;
    most = (7200 - ldpc_tables_pkg::load_cycles(4'(constellation), 4'(rate))) / cycles_per_iteration(constellation, rate);
    return most < 20 ? most : 20;
  endfunction

  function automatic int guaranteed_iterations(input int constellation, input int rate);
    return int'(ldpc_tables_pkg::max_iterations(4'(constellation), 4'(rate)));
  endfunction

  // a case that cannot be read stops the bench without a summary line
  task automatic case_error(input int line_number, input string message);
    $display("ldpc_pool: %s line %0d: %s", case_path, line_number, message);
    $fatal(1, "bad case file");
  endtask

  task automatic read_case(input string path);
    int     fd, line_number, id, constellation, rate, key, words, slice;
    int     values [6];
    string  line;
    byte    kind;
    event_t entry;
    bit     offset_given [3];

    frames.delete();
    llr_words.delete();
    events.delete();
    output_words.delete();
    output_start.delete();
    output_length.delete();
    foreach (figures[c, r]) figures[c][r].given = 1'b0;
    offset_given = '{default: 1'b0};
    id = -1;
    key = -1;
    words = 0;
    fd = $fopen(path, "r");
    if (fd == 0) case_error(0, "cannot open");
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "P": begin
          if ($sscanf(line, "P %d %d %d %d %d %d", constellation, rate, values[0], values[1], values[2], values[3]) != 6
              || constellation < 0 || constellation > 4 || rate < 0 || rate > 4)
            case_error(line_number, "bad P line");
          figures[constellation][rate] = '{1'b1, values[0], values[1], values[2], values[3]};
        end
        "S": begin
          if ($sscanf(line, "S %d %d", slice, values[0]) != 2 || slice < 0 || slice > 2)
            case_error(line_number, "bad S line");
          offsets[slice] = values[0];
          offset_given[slice] = 1'b1;
        end
        "F": begin
          frame_t frame;
          if (id >= 0 && words != WORDS_IN) case_error(line_number, "frame before 60 L lines");
          if ($sscanf(line, "F %d %d %d %d", id, frame.constellation, frame.rate, frame.first_clean) != 4
              || frames.exists(id))
            case_error(line_number, "bad F line");
          frame.llr_start = llr_words.size();
          frames[id] = frame;
          words = 0;
          key = -1;
        end
        "L": begin
          logic [WORD_LLR_BITS-1:0] word;
          if (id < 0 || words >= WORDS_IN || key >= 0) case_error(line_number, "unexpected L line");
          if ($sscanf(line, "L %h", word) != 1) case_error(line_number, "bad L line");
          llr_words.push_back(word);
          words++;
        end
        "K": begin
          if ($sscanf(line, "K %d %d", values[0], values[1]) != 2 || !frames.exists(values[0]))
            case_error(line_number, "bad K line");
          key = output_key(values[0], values[1]);
          output_start[key] = output_words.size();
          output_length[key] = 0;
        end
        "D": begin
          logic [63:0] word;
          if (key < 0 || $sscanf(line, "D %h", word) != 1) case_error(line_number, "bad D line");
          output_words.push_back(word);
          output_length[key]++;
        end
        "Q": begin
          entry.values = '{default: 0};
          entry.source_line = line_number;
          if ($sscanf(line, "Q %d %c", entry.slice, kind) != 2 || entry.slice < 0 || entry.slice > 2)
            case_error(line_number, "bad Q line");
          entry.kind = kind;
          case (kind)
            "F": if ($sscanf(line, "Q %d %c %d %d %d %d %d", entry.slice, kind, entry.values[0], entry.values[1],
                             entry.values[2], entry.values[3], entry.values[4]) != 7)
                   case_error(line_number, "a frame needs id, limit, iterations, ok and credit");
            "A", "T", "N": if ($sscanf(line, "Q %d %c %d %d", entry.slice, kind, entry.values[0], entry.values[1]) != 4
                               || entry.values[1] < 1 || entry.values[1] > WORDS_IN - 1)
                             case_error(line_number, "a dropped frame needs id and 1 to 59 words");
            "Z": if ($sscanf(line, "Q %d %c %d %d %d", entry.slice, kind, entry.values[0], entry.values[1],
                             entry.values[2]) != 5)
                   case_error(line_number, "a refused frame needs id and its mode");
            "C", "G", "R": if ($sscanf(line, "Q %d %c %d", entry.slice, kind, entry.values[0]) != 3
                               || entry.values[0] < 0)
                             case_error(line_number, "needs a cycle count");
            "M": if ($sscanf(line, "Q %d %c %d %d", entry.slice, kind, entry.values[0], entry.values[1]) != 4
                     || entry.values[0] < 0 || entry.values[1] < 1)
                   case_error(line_number, "a clear in a frame needs its delay and length");
            "W", "H", "U": ;
            default: case_error(line_number, "unknown event");
          endcase
          if (kind inside {"F", "A", "T", "N", "Z"} && !frames.exists(entry.values[0]))
            case_error(line_number, "unknown frame");
          if (kind == "F" && !output_length.exists(output_key(entry.values[0], entry.values[2])))
            case_error(line_number, "no K block for the frame's expected iterations");
          events.push_back(entry);
        end
        default: case_error(line_number, "unknown line");
      endcase
    end
    $fclose(fd);
    if (!offset_given[0] || !offset_given[1] || !offset_given[2]) case_error(line_number, "an S line per slice is needed");
    if (events.size() == 0) case_error(line_number, "no events");
  endtask

  // the case must have been written for the figures that the decoder takes from the table package
  string reset_plan [3];

  task automatic check_case();
    foreach (frames[id]) begin
      int c, r;
      c = frames[id].constellation;
      r = frames[id].rate;
      if (!figures[c][r].given) begin
        fail($sformatf("%s: frame %0d is of mode %0d/%0d without a P line", case_name, id, c, r));
        continue;
      end
    end
    foreach (figures[c, r]) begin
      if (!figures[c][r].given) continue;
      check(figures[c][r].cycles == cycles_per_iteration(c, r) && figures[c][r].guaranteed == guaranteed_iterations(c, r)
            && figures[c][r].most == most_iterations(c, r)
            && figures[c][r].overshoot == ldpc_tables_pkg::STOP_OVERSHOOT[r],
            $sformatf("%s: mode %0d/%0d written for I %0d, G %0d, H %0d, O %0d; the table package gives %0d, %0d, %0d, %0d, so the case must be written again by tests/model/pool_vectors.py",
                      case_name, c, r, figures[c][r].cycles, figures[c][r].guaranteed, figures[c][r].most,
                      figures[c][r].overshoot, cycles_per_iteration(c, r), guaranteed_iterations(c, r),
                      most_iterations(c, r), ldpc_tables_pkg::STOP_OVERSHOOT[r]));
      check(ldpc_tables_pkg::ITERATION_CYCLES[r] == cycles_per_iteration(c, r)
            && int'(ldpc_tables_pkg::iteration_ceiling(4'(c), 4'(r))) == most_iterations(c, r),
            $sformatf("%s: mode %0d/%0d: the table package gives I %0d and H %0d, its tables and loading cycles %0d and %0d",
                      case_name, c, r, ldpc_tables_pkg::ITERATION_CYCLES[r], ldpc_tables_pkg::iteration_ceiling(4'(c), 4'(r)),
                      cycles_per_iteration(c, r), most_iterations(c, r)));
    end
    check(ldpc_tables_pkg::CREDIT_MAX == 2408, $sformatf("CREDIT_MAX is %0d", ldpc_tables_pkg::CREDIT_MAX));
    foreach (events[index])
      if (events[index].kind == "F") begin
        frame_t frame;
        frame = frames[events[index].values[0]];
        check(output_length[output_key(events[index].values[0], events[index].values[2])] == info_words(frame.rate),
              $sformatf("%s line %0d: the expected data is not K/64 words", case_name, events[index].source_line));
      end

    // every slice meets the same resets
    for (int s = 0; s < 3; s++) reset_plan[s] = "";
    foreach (events[index])
      if (events[index].kind == "R")
        reset_plan[events[index].slice] = $sformatf("%s %0d", reset_plan[events[index].slice], events[index].values[0]);
    check(reset_plan[0] == reset_plan[1] && reset_plan[0] == reset_plan[2],
          $sformatf("%s: the slices do not meet the same resets (%s; %s; %s)", case_name, reset_plan[0], reset_plan[1],
                    reset_plan[2]));
  endtask

  // expectation of a frame in flight, packed: event index 15:0, iterations 20:16,
  // ok 21, limit 26:22, frame number in its slice 42:27
  value_queue expected [3];
  // decoding events of a slice in order: ok 0, failed 1, max_iter 2
  value_queue decoded [3];

  // input drivers
  bit     paced;
  string  pass_name;
  int     frames_sent [3];
  longint last_word_at [3];
  int     frame_number [3];
  int     arrived;
  int     resets_done;
  bit     reset_request;
  int     reset_delay;

  function automatic int frame_period(input int constellation);
    return cells_per_frame(4'(constellation)) * 45 / 2;
  endfunction

  function automatic int blocks_per_frame(input int constellation);
    return constellation == 2 ? 5 : cells_per_frame(4'(constellation)) / 64;
  endfunction

  // the inputs must not change in the time step of a clock edge, or the
  // decoder can take a word that the bench does not count as sent
  task automatic wait_idle(input int slice);
    while (expected[slice].size() != 0) @(posedge clk);
    #0.1;
  endtask

  // words first to last - 1 of a frame, paced from start as the crossing delivers blocks
  task automatic send_words(input int slice, input frame_t frame, input int constellation, input int rate,
                            input int first, input int last, input bit last_flag, input bit abort_flag,
                            input longint start);
    int     blocks, block_period, words_per_block;
    longint available;
    blocks = blocks_per_frame(frame.constellation);
    block_period = frame_period(frame.constellation) / blocks;
    words_per_block = WORDS_IN / blocks;
    for (int word = first; word < last; word++) begin
      available = paced ? start + longint'(word / words_per_block + 1) * block_period : 0;
      while (cycle < available) begin
        in_valid[slice] = 1'b0;
        @(posedge clk);
        #0.1;
      end
      in_word[slice] = llr_words[frame.llr_start + word];
      in_first[slice] = word == 0;
      in_last[slice] = last_flag && word == last - 1;
      in_abort[slice] = abort_flag && word == last - 1;
      in_constellation[slice] = 4'(constellation);
      in_rate[slice] = 4'(rate);
      in_valid[slice] = 1'b1;
      do @(posedge clk); while (!in_ready[slice]);
      #0.1;
    end
    in_valid[slice] = 1'b0;
    in_first[slice] = 1'b0;
    in_last[slice] = 1'b0;
    in_abort[slice] = 1'b0;
  endtask

  task automatic drive_slice(input int slice);
    longint next_start;
    next_start = cycle + offsets[slice];
    foreach (events[index]) begin
      event_t entry;
      frame_t frame;
      longint start;
      entry = events[index];
      if (entry.slice != slice) continue;
      if (entry.kind inside {"F", "A", "T", "N", "Z"}) begin
        frame = frames[entry.values[0]];
        start = next_start > cycle ? next_start : cycle;
      end
      case (entry.kind)
        "F": begin
          send_words(slice, frame, frame.constellation, frame.rate, 0, WORDS_IN, 1'b1, 1'b0, start);
          expected[slice].push(longint'(index) | (longint'(entry.values[2]) << 16) | (longint'(entry.values[3]) << 21)
                               | (longint'(entry.values[1]) << 22) | (longint'(frame_number[slice]) << 27));
          frame_number[slice]++;
          frames_sent[slice]++;
          last_word_at[slice] = cycle;
          next_start = start + frame_period(frame.constellation);
        end
        "A": begin
          send_words(slice, frame, frame.constellation, frame.rate, 0, entry.values[1] + 1, 1'b0, 1'b1, start);
          next_start = start + frame_period(frame.constellation) / 2;
        end
        "T": begin
          send_words(slice, frame, frame.constellation, frame.rate, 0, entry.values[1], 1'b1, 1'b0, start);
          next_start = start + frame_period(frame.constellation) / 2;
        end
        "N": begin
          send_words(slice, frame, frame.constellation, frame.rate, 0, entry.values[1], 1'b0, 1'b0, start);
          next_start = start + frame_period(frame.constellation) / 2;
        end
        "Z": begin
          send_words(slice, frame, entry.values[1], entry.values[2], 0, WORDS_IN, 1'b1, 1'b0, start);
          next_start = start + frame_period(frame.constellation);
        end
        "W": wait_idle(slice);
        "G": begin
          repeat (entry.values[0]) @(posedge clk);
          #0.1;
        end
        "C": begin
          wait_idle(slice);
          credit_clear[slice] = 1'b1;
          repeat (entry.values[0]) @(posedge clk);
          #0.1;
          credit_clear[slice] = 1'b0;
          repeat (SYNC_CYCLES) @(posedge clk);
          #0.1;
        end
        // a pulse while the slice's last frame is still in the decoder
        "M": begin
          while (cycle < last_word_at[slice] + entry.values[0]) @(posedge clk);
          #0.1;
          check(expected[slice].size() != 0,
                $sformatf("%s (%s) slice %0d line %0d: the frame was out before the clear", case_name, pass_name,
                          slice, entry.source_line));
          credit_clear[slice] = 1'b1;
          repeat (entry.values[1]) @(posedge clk);
          #0.1;
          credit_clear[slice] = 1'b0;
          repeat (SYNC_CYCLES) @(posedge clk);
          #0.1;
        end
        "H", "U": begin
          wait_idle(slice);
          credit_clear[slice] = entry.kind == "H";
          repeat (SYNC_CYCLES) @(posedge clk);
          #0.1;
        end
        "R": begin
          int done;
          done = resets_done;
          reset_delay = entry.values[0];
          arrived++;
          wait (resets_done != done);
          next_start = cycle;
        end
      endcase
    end
    credit_clear[slice] = 1'b0;
  endtask

  // output monitor
  bit          in_frame = 1'b0;
  int          out_index = 0;
  int          out_frame_slice = 0;
  event_t      out_event;
  int          out_frame_number;
  int          out_expected_iterations, out_expected_limit;
  bit          out_expected_ok;
  int          out_word_errors;
  int          out_frame_id;
  int          received [3];
  int          lost [3];
  int          differing;

  always @(posedge clk) begin
    for (int slice = 0; slice < 3; slice++)
      if (rst_n && (ev_frame_ok[slice] || ev_frame_failed[slice] || ev_frame_max_iter[slice]))
        decoded[slice].push({ev_frame_max_iter[slice], ev_frame_failed[slice], ev_frame_ok[slice]});
    if (!rst_n && out_valid) fail("out_valid asserted during reset");
    if (!rst_n && in_ready != 0) fail("in_ready asserted during reset");
    if (rst_n && out_valid && out_ready) output_word();
  end

  function automatic string frame_text(input int slice, input int number, input event_t entry);
    return $sformatf("%s (%s) slice %0d frame %0d (line %0d)", case_name, pass_name, slice,
                     number, entry.source_line);
  endfunction

  task automatic output_word();
    longint entry;
    frame_t frame;
    int     key, event_index;
    if (out_first) begin
      if (in_frame) fail($sformatf("%s: out_first inside a frame of slice %0d", case_name, out_frame_slice));
      in_frame = 1'b0;
      if (out_slice > 2 || expected[out_slice].size() == 0) begin
        fail($sformatf("%s: frame from slice %0d that was not expected", case_name, out_slice));
        return;
      end
      in_frame = 1'b1;
      out_index = 0;
      out_word_errors = 0;
      out_frame_slice = out_slice;
      entry = expected[out_slice].pop();
      event_index = int'(entry[15:0]);
      out_event = events[event_index];
      out_expected_iterations = int'(entry[20:16]);
      out_expected_ok = entry[21];
      out_expected_limit = int'(entry[26:22]);
      out_frame_number = int'(entry[42:27]);
      out_frame_id = out_event.values[0];
      frame = frames[out_frame_id];
      received[out_slice]++;

      // the reference
      if (out_iterations != 5'(out_expected_iterations) || out_ok != out_expected_ok) differing++;
      check(out_iterations == 5'(out_expected_iterations) && out_ok == out_expected_ok,
            $sformatf("%s: %0d iterations, ok %0d, expected %0d iterations, ok %0d (limit %0d, first clean iteration %0d, G %0d)",
                      frame_text(out_slice, out_frame_number, out_event), out_iterations, out_ok,
                      out_expected_iterations, out_expected_ok, out_expected_limit, frame.first_clean,
                      guaranteed_iterations(frame.constellation, frame.rate)));

      // the rules that hold whatever the credit
      check(out_ok || int'(out_iterations) >= guaranteed_iterations(frame.constellation, frame.rate),
            $sformatf("%s: stopped after %0d iterations without a clean one, below G = %0d",
                      frame_text(out_slice, out_frame_number, out_event), out_iterations,
                      guaranteed_iterations(frame.constellation, frame.rate)));
      check(int'(out_iterations) <= most_iterations(frame.constellation, frame.rate) && out_iterations != 0,
            $sformatf("%s: %0d iterations, beyond H = %0d", frame_text(out_slice, out_frame_number, out_event),
                      out_iterations, most_iterations(frame.constellation, frame.rate)));
      check(out_rate == 4'(frame.rate), $sformatf("%s: out_rate %0d", frame_text(out_slice, out_frame_number, out_event),
                                                  out_rate));

      // its decoding event
      if (decoded[out_slice].size() == 0) begin
        fail($sformatf("%s: no decoding event before the frame", frame_text(out_slice, out_frame_number, out_event)));
      end else begin
        logic [2:0] pulses;
        pulses = 3'(decoded[out_slice].pop());
        check(pulses == (out_ok ? 3'b001 : 3'b110),
              $sformatf("%s: events max_iter %0d, failed %0d, ok %0d for a frame with ok %0d",
                        frame_text(out_slice, out_frame_number, out_event), pulses[2], pulses[1], pulses[0], out_ok));
      end
    end else if (!in_frame) begin
      fail($sformatf("%s: output word outside a frame", case_name));
      return;
    end

    check(out_slice == 2'(out_frame_slice), $sformatf("%s: out_slice changed inside a frame", case_name));
    key = output_key(out_frame_id, out_expected_iterations);
    if (out_index < output_length[key]) begin
      if (out_word != output_words[output_start[key] + out_index]) out_word_errors++;
    end else begin
      out_word_errors++;
    end
    if (out_last || out_index == output_length[key] - 1) begin
      check(out_last && out_index == output_length[key] - 1,
            $sformatf("%s: out_last at word %0d of %0d", frame_text(out_frame_slice, out_frame_number, out_event),
                      out_index, output_length[key]));
      check(out_word_errors == 0,
            $sformatf("%s: %0d of %0d data words differ from the model after %0d iterations",
                      frame_text(out_frame_slice, out_frame_number, out_event), out_word_errors, output_length[key],
                      out_expected_iterations));
    end
    out_index++;
    if (out_last) in_frame = 1'b0;
  endtask

  // reset is asserted between edges; the drivers offer their next words while it is held
  task automatic apply_reset();
    #1.0;
    rst_n = 1'b0;
    for (int slice = 0; slice < 3; slice++) begin
      lost[slice] += expected[slice].size();
      expected[slice].clear();
      decoded[slice].clear();
    end
    in_frame = 1'b0;
    repeat (5) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic reset_server();
    forever begin
      wait (arrived == 3);
      arrived = 0;
      repeat (reset_delay) @(posedge clk);
      check(outstanding() > 0, $sformatf("%s (%s): no frame in flight at the reset", case_name, pass_name));
      apply_reset();
      resets_done++;
    end
  endtask

  function automatic int outstanding();
    int total = in_frame;
    for (int slice = 0; slice < 3; slice++) total += expected[slice].size();
    return total;
  endfunction

  task automatic run_pass(input bit pace);
    longint start;
    paced = pace;
    pass_name = pace ? "paced" : "back to back";
    for (int slice = 0; slice < 3; slice++) begin
      received[slice] = 0;
      lost[slice] = 0;
      frames_sent[slice] = 0;
      frame_number[slice] = 0;
      decoded[slice].clear();
    end
    arrived = 0;
    apply_reset();
    repeat (4) @(posedge clk);
    #0.1;

    fork
      drive_slice(0);
      drive_slice(1);
      drive_slice(2);
    join

    start = cycle;
    while (outstanding() > 0 && cycle - start <= DRAIN_CYCLES) @(posedge clk);
    check(outstanding() == 0,
          $sformatf("%s (%s): %0d frames not out %0d cycles after the last input", case_name,
                    pass_name, outstanding(), DRAIN_CYCLES));
    repeat (20) @(posedge clk);
    for (int slice = 0; slice < 3; slice++) begin
      check(received[slice] + lost[slice] == frames_sent[slice],
            $sformatf("%s (%s) slice %0d: %0d frames out and %0d lost in resets of %0d sent", case_name,
                      pass_name, slice, received[slice], lost[slice], frames_sent[slice]));
      check(decoded[slice].size() == 0,
            $sformatf("%s (%s) slice %0d: %0d decoding events without a frame", case_name,
                      pass_name, slice, decoded[slice].size()));
      note($sformatf("%s (%s) slice %0d: %0d frames out, %0d lost in resets", case_name,
                     pass_name, slice, received[slice], lost[slice]));
    end
    for (int slice = 0; slice < 3; slice++) expected[slice].clear();
  endtask

  int     time_limit_us;
  string  cases [$];

  initial begin
    string listing, path;
    int    fd;
    bench_name = "ldpc_pool";
    for (int slice = 0; slice < 3; slice++) begin
      expected[slice] = new();
      decoded[slice] = new();
      in_word[slice] = '0;
      in_constellation[slice] = '0;
      in_rate[slice] = '0;
    end
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("ldpc_pool: no +vectors=<list file>");
      $fatal(1, "no cases");
    end
    fd = $fopen(listing, "r");
    if (fd == 0) begin
      $display("ldpc_pool: cannot open %s", listing);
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
      $display("ldpc_pool: the list names no case");
      $fatal(1, "no cases");
    end

    differing = 0;
    foreach (cases[index]) begin
      case_path = cases[index];
      read_case(case_path);
      case_name = case_path;
      for (int cut = case_name.len() - 1; cut >= 0; cut--)
        if (case_name[cut] == "/") begin
          case_name = case_name.substr(cut + 1, case_name.len() - 1);
          break;
        end
      check_case();
      run_pass(1'b1);
      run_pass(1'b0);
    end
    $display("ldpc_pool_frames: %0d frames differ from the reference", differing);
    finish_bench();
  end

  initial reset_server();

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 1000000;
    #(time_limit_us * 1000.0);
    time_out("ldpc_pool");
  end

endmodule
