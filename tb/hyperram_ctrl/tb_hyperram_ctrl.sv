`timescale 1ns/1ps

module tb_hyperram_ctrl;
  import tb_report_pkg::*;

  // retry after a failed training, shortened from the default 1 ms
  parameter int RETRY_CLOCKS = 20000;

  localparam int RECORD_WORDS = 48;
  localparam int RECORD_BYTES = 192;
  localparam int SLOTS = (1 << 23) / RECORD_BYTES;
  localparam real PEAK_MBYTES = 97.5;

  // a hram_clk reset alone is followed by the training only (about 8,000 cycles),
  // a device reset by RESET#, the power-up wait and CR0 besides
  localparam real RESTART_LIMIT_US = 85.0;
  localparam real POWER_UP_US = 151.0;

  // clocks and resets
  logic hram_clk = 1'b0;
  logic hram_clk90 = 1'b0;
  logic clk = 1'b0;
  logic hram_rst_n = 1'b0;
  logic device_rst_n = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 hram_clk = ~hram_clk;
  initial begin
    #2.5;
    forever #5.0 hram_clk90 = ~hram_clk90;
  end

  // core clock runs 300 ppm slow so that every phase against hram_clk is crossed
  initial begin
    #3.7;
    forever #4.9985 clk = ~clk;
  end

  // device under test
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_write = 1'b0;
  logic [22:0] cmd_addr = '0;
  logic [5:0]  cmd_words = '0;
  logic        wdata_valid = 1'b0;
  logic        wdata_ready;
  logic [31:0] wdata = '0;
  logic        rdata_valid;
  logic [31:0] rdata;
  logic        rdata_error;
  logic        write_done;
  logic        restart;
  logic        ready;
  logic        buffer_rst_n;
  logic        ev_crossing_reset;
  logic        train_enable = 1'b1;
  logic [19:0] train_interval = 20'd100_000;
  logic        train_start = 1'b0;
  logic [11:0] train_status;
  logic [31:0] train_taps [9];
  logic        ev_strobe_error, ev_train_failed, ev_align_moved;
  wire         hr_ck, hr_ck_n, hr_cs_n, hr_reset_n, hr_rwds;
  wire  [7:0]  hr_dq;

  hyperram_ctrl #(.RETRY_CLOCKS(RETRY_CLOCKS)) dut (
    .hram_clk(hram_clk), .hram_clk90(hram_clk90), .hram_rst_n(hram_rst_n), .device_rst_n(device_rst_n),
    .clk(clk), .rst_n(rst_n),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write), .cmd_addr(cmd_addr),
    .cmd_words(cmd_words), .wdata_valid(wdata_valid), .wdata_ready(wdata_ready), .wdata(wdata),
    .rdata_valid(rdata_valid), .rdata(rdata), .rdata_error(rdata_error), .write_done(write_done),
    .restart(restart), .ready(ready), .buffer_rst_n(buffer_rst_n),
    .train_enable(train_enable), .train_interval(train_interval), .train_start(train_start),
    .train_status(train_status), .train_taps(train_taps), .ev_strobe_error(ev_strobe_error),
    .ev_train_failed(ev_train_failed), .ev_align_moved(ev_align_moved),
    .hr_ck(hr_ck), .hr_ck_n(hr_ck_n), .hr_cs_n(hr_cs_n), .hr_reset_n(hr_reset_n),
    .hr_rwds(hr_rwds), .hr_dq(hr_dq),
    .ev_crossing_reset(ev_crossing_reset)
  );

  hyperram_model memory (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hr_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  // commands and the shadow memory
  typedef struct {
    bit          write;
    int unsigned slot;
    int          words;
    logic [31:0] data [$];
  } command_t;

  command_t    pending [$];
  command_t    reads_open [$];
  command_t    writes_open [$];
  logic [31:0] write_queue [$];
  logic [31:0] shadow [int unsigned][$];
  int unsigned read_words_seen = 0;
  int unsigned commands_accepted = 0;
  int unsigned reads_done = 0;
  int unsigned writes_done = 0;
  int unsigned restarts = 0;
  int unsigned crossing_events = 0;
  bit          flip_expected;
  bit          expect_bad_reads = 1'b0;
  int unsigned read_mismatches = 0;
  int unsigned read_words_checked = 0;
  int unsigned strobe_errors = 0;
  int unsigned flagged_reads = 0;
  int unsigned train_failures = 0;
  int unsigned align_moves = 0;
  bit          presenting = 1'b0;
  command_t    presented;

  function automatic int unsigned slot_address(input int unsigned slot);
    return slot * RECORD_BYTES;
  endfunction

  function automatic logic [31:0] pattern(input int unsigned slot, input int index, input int unsigned salt);
    return {slot[15:0] ^ salt[15:0], 8'(index), 8'(salt >> 16) ^ 8'(index * 29)};
  endfunction

  // reads compare against the shadow as it stood when the command was accepted
  // one device transaction per command
  typedef struct {
    bit          write;
    int unsigned word_address;
    int          bytes;
  } expected_burst_t;

  expected_burst_t bursts_expected [$];

  // training uses the last 128 bytes of the device with 16-word bursts
  localparam int unsigned PATTERN_WORD = 32'h3F_FFC0;
  localparam int          PATTERN_BYTES = 64;

  int unsigned training_writes = 0;
  int unsigned training_reads = 0;
  realtime     training_write_time = 0.0;

  always @(posedge clk)
    while (memory.log.size() > 0) begin
      if (!memory.log[0].register_space && !memory.log[0].cut) begin
        if (memory.log[0].word_address == PATTERN_WORD) begin
          check(memory.log[0].data_edges == PATTERN_BYTES,
                $sformatf("training %s of %0d bytes", memory.log[0].read ? "read" : "write", memory.log[0].data_edges));
          if (memory.log[0].read) begin
            training_reads++;
          end else begin
            training_writes++;
            training_write_time = $realtime;
          end
        end else begin
          check_burst(memory.log[0].read, memory.log[0].word_address, memory.log[0].data_edges);
        end
      end
      void'(memory.log.pop_front());
    end

  task automatic check_burst(input bit read, input int unsigned word_address, input int data_edges);
    expected_burst_t expected;
    if (bursts_expected.size() == 0) begin
      fail($sformatf("device %s at word %h with no command", read ? "read" : "write", word_address));
      return;
    end
    expected = bursts_expected.pop_front();
    check(read == !expected.write && word_address == expected.word_address,
          $sformatf("device %s at word %h, expected %s at %h", read ? "read" : "write", word_address,
                    expected.write ? "write" : "read", expected.word_address));
    check(data_edges == expected.bytes,
          $sformatf("device %s at word %h moved %0d bytes, expected %0d", read ? "read" : "write",
                    word_address, data_edges, expected.bytes));
  endtask

  task automatic accept(input command_t command);
    expected_burst_t burst;
    burst.write = command.write;
    burst.word_address = slot_address(command.slot) / 2;
    burst.bytes = 4 * command.words;
    bursts_expected.push_back(burst);
    commands_accepted++;
    if (command.write) begin
      shadow[command.slot] = command.data;
      writes_open.push_back(command);
    end else begin
      command.data.delete();
      for (int index = 0; index < command.words; index++) command.data.push_back(shadow[command.slot][index]);
      reads_open.push_back(command);
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      if (!presenting && pending.size() > 0) begin
        presented = pending.pop_front();
        presenting = 1'b1;
        if (presented.write) foreach (presented.data[index]) write_queue.push_back(presented.data[index]);
      end
      if (presenting) begin
        cmd_valid = 1'b1;
        cmd_write = presented.write;
        cmd_addr = 23'(slot_address(presented.slot));
        cmd_words = 6'(presented.words);
      end else begin
        cmd_valid = 1'b0;
      end
    end
  end

  // the clk side of the crossing is cleared at once by rst_n, but by hram_rst_n
  // only at the second clk edge after it asserts (the third if the catching
  // flip-flop resolves late), so the clk ports may move a word up to that edge
  localparam int FAR_EDGES = 3;

  // counted with a nonblocking update, so every check at an edge sees the same count
  int unsigned hram_edges = 0;

  always @(posedge clk) hram_edges <= hram_rst_n ? 0 : hram_edges + 1;

  // number of the present clk edge after a hram_clk reset asserted, 0 outside one
  function automatic int unsigned far_edge();
    return hram_rst_n ? 0 : hram_edges + 1;
  endfunction

  function automatic bit side_in_reset();
    return !rst_n || far_edge() > FAR_EDGES;
  endfunction

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      if (side_in_reset()) fail("command accepted while a reset is asserted");
      accept(presented);
      presenting = 1'b0;
    end
  end

  // write data with random gaps
  initial begin
    forever begin
      @(posedge clk);
      if (wdata_valid && wdata_ready) begin
        if (side_in_reset()) fail("write data accepted while a reset is asserted");
        void'(write_queue.pop_front());
      end
      #0.1;
      wdata_valid = write_queue.size() > 0 && $urandom_range(0, 9) > 1;
      if (write_queue.size() > 0) wdata = write_queue[0];
    end
  end

  // read data and write completion
  always @(posedge clk) begin
    if (rdata_valid && side_in_reset()) begin
      fail($sformatf("read data %h delivered during a reset", rdata));
    end else if (rdata_valid) begin
      if (reads_open.size() == 0) begin
        fail($sformatf("read data %h with no read outstanding", rdata));
      end else begin
        logic [31:0] expected;
        expected = reads_open[0].data[read_words_seen];
        if (flip_expected && reads_done == 5 && read_words_seen == RECORD_WORDS - 1) expected[0] = ~expected[0];
        if (rdata != expected) read_mismatches++;
        if (!expect_bad_reads)
          check(rdata == expected, $sformatf("slot %0d word %0d read %h, expected %h", reads_open[0].slot,
                                             read_words_seen, rdata, expected));
        // the error flag may only mark the last word of a read
        if (rdata_error) begin
          flagged_reads++;
          if (read_words_seen != reads_open[0].words - 1)
            fail($sformatf("rdata_error on word %0d of a read of %0d words", read_words_seen, reads_open[0].words));
        end
        read_words_checked++;
        read_words_seen++;
        if (read_words_seen == reads_open[0].words) begin
          void'(reads_open.pop_front());
          read_words_seen = 0;
          reads_done++;
        end
      end
    end
    if (write_done && side_in_reset()) begin
      fail("write_done during a reset");
    end else if (write_done) begin
      if (writes_open.size() == 0) begin
        fail("write_done with no write outstanding");
      end else begin
        void'(writes_open.pop_front());
        writes_done++;
      end
    end
    if (restart) restarts++;
    if (ev_strobe_error) strobe_errors++;
    if (ev_train_failed) train_failures++;
    if (ev_align_moved) align_moves++;
    if (ev_crossing_reset) crossing_events++;
  end

  // no port takes a transfer while the logic behind it is in reset
  always @(posedge clk)
    if (side_in_reset()) begin
      if (cmd_ready) fail("cmd_ready asserted during a reset");
      if (wdata_ready) fail("wdata_ready asserted during a reset");
    end

  // and a hram_clk reset must have cleared the clk side by the third edge
  int unsigned far_clears = 0;
  int unsigned far_transfers = 0;

  always @(posedge clk) begin
    if (rst_n && far_edge() > 0 && !side_in_reset())
      far_transfers += int'(cmd_valid && cmd_ready) + int'(wdata_valid && wdata_ready) + int'(rdata_valid)
                       + int'(write_done);
    if (rst_n && far_edge() == FAR_EDGES + 1) begin
      check(!cmd_ready && !wdata_ready && !buffer_rst_n,
            $sformatf("hram_clk reset not at the clk side by edge %0d (cmd_ready %b, wdata_ready %b, buffer_rst_n %b)",
                      FAR_EDGES, cmd_ready, wdata_ready, buffer_rst_n));
      far_clears++;
    end
  end

  // the receive buffers ahead of the ports stay in reset until restart has pulsed
  bit restart_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !hram_rst_n) restart_seen = 1'b0;
    else if (restart) restart_seen = 1'b1;
    if (buffer_rst_n && side_in_reset()) fail("buffer_rst_n high during a reset");
    else if (buffer_rst_n && rst_n && hram_rst_n && !restart_seen) fail("buffer_rst_n high before the restart pulse");
  end

  int unsigned device_resets = 0;

  always @(negedge hr_reset_n) device_resets++;

  // traffic
  function automatic command_t make_write(input int unsigned slot, input int words);
    command_t command;
    command.write = 1'b1;
    command.slot = slot;
    command.words = words;
    for (int index = 0; index < words; index++) command.data.push_back(pattern(slot, index, $urandom));
    return command;
  endfunction

  function automatic command_t make_read(input int unsigned slot, input int words);
    command_t command;
    command.write = 1'b0;
    command.slot = slot;
    command.words = words;
    return command;
  endfunction

  function automatic int pick_words();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 7) return RECORD_WORDS;
    if (choice == 7) return 32;
    if (choice == 8) return $urandom_range(1, 4);
    return $urandom_range(5, RECORD_WORDS);
  endfunction

  int unsigned known_slots [$];

  function automatic int unsigned random_slot();
    return $urandom_range(0, SLOTS - 1);
  endfunction

  task automatic random_traffic(input int count);
    for (int index = 0; index < count; index++) begin
      if (known_slots.size() < 8 || $urandom_range(0, 99) < 45) begin
        int unsigned slot;
        slot = random_slot();
        pending.push_back(make_write(slot, RECORD_WORDS));
        known_slots.push_back(slot);
      end else begin
        int pick = $urandom_range(0, known_slots.size() - 1);
        pending.push_back(make_read(known_slots[pick], pick_words()));
      end
    end
  endtask

  task automatic wait_idle(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (pending.size() > 0 || presenting || reads_open.size() > 0 || writes_open.size() > 0
           || write_queue.size() > 0) begin
      @(posedge clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: traffic did not drain within %.0f ns (%0d pending, %0d reads, %0d writes open)",
                       what, limit, pending.size(), reads_open.size(), writes_open.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (!ready) begin
      @(posedge clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: ready not asserted within %.0f ns", what, limit));
        return;
      end
    end
  endtask

  // a reset drops everything outstanding. The slots whose writes had no
  // write_done leave the set that later reads may use, and every read that did
  // not complete is offered again after the restart
  task automatic drop_outstanding();
    command_t repeated [$];
    foreach (writes_open[index]) begin
      shadow.delete(writes_open[index].slot);
      for (int known = known_slots.size() - 1; known >= 0; known--)
        if (known_slots[known] == writes_open[index].slot) known_slots.delete(known);
    end
    foreach (reads_open[index])
      if (shadow.exists(reads_open[index].slot))
        repeated.push_back(make_read(reads_open[index].slot, reads_open[index].words));
    writes_open.delete();
    reads_open.delete();
    bursts_expected.delete();
    read_words_seen = 0;
    write_queue.delete();
    if (presenting && !presented.write && !shadow.exists(presented.slot)) begin
      presented = make_write(presented.slot, RECORD_WORDS);
      known_slots.push_back(presented.slot);
    end
    if (presenting && presented.write)
      foreach (presented.data[index]) write_queue.push_back(presented.data[index]);
    pending = repeated;
    for (int known = known_slots.size() - 1; known >= 0; known--)
      if (!shadow.exists(known_slots[known]) && !(presenting && presented.slot == known_slots[known]))
        known_slots.delete(known);
  endtask

  // +device_with_hram resets the device with every hram_clk reset, as before the
  // short restart, to show that its checks fail
  bit      device_with_hram;
  real     short_restart_us = 0.0;
  realtime released_at;

  task automatic reset_mid_traffic(input bit hram_side, input int unsigned hold_ns);
    int unsigned restarts_before, device_resets_before, clears_before;
    command_t    first;
    int unsigned slot;
    real         restart_us;

    random_traffic(40);
    repeat ($urandom_range(300, 2500)) @(posedge clk);
    restarts_before = restarts;
    device_resets_before = device_resets;
    clears_before = far_clears;
    memory.allow_abort = 1'b1;

    #($urandom_range(0, 9) * 1.0);
    if (hram_side) hram_rst_n = 1'b0;
    else rst_n = 1'b0;
    if (hram_side && device_with_hram) device_rst_n = 1'b0;

    // a hram_clk reset reaches the clk side only at one of the next FAR_EDGES
    // edges, and what the ports take until then is dropped with the crossing
    if (hram_side) begin
      repeat (FAR_EDGES) @(posedge clk);
      #0.05;
    end else begin
      #(1.0);
    end
    drop_outstanding();

    // a new record, presented before the release edge
    slot = random_slot();
    first = make_write(slot, RECORD_WORDS);
    pending.push_back(first);
    pending.push_back(make_read(slot, RECORD_WORDS));
    known_slots.push_back(slot);

    #(hold_ns * 1.0);
    if (hram_side) begin
      @(posedge hram_clk);
      #0.2;
      hram_rst_n = 1'b1;
      device_rst_n = 1'b1;
    end else begin
      @(posedge clk);
      #0.05;
      rst_n = 1'b1;
    end
    memory.allow_abort = 1'b0;
    released_at = $realtime;
    if (hram_side) check(far_clears == clears_before + 1, "no check of the clk side during a hram_clk reset");

    wait_ready(400_000.0, hram_side ? "hram reset" : "core reset");
    restart_us = ($realtime - released_at) / 1000.0;
    note($sformatf("%s reset alone: ready %.1f us after the release", hram_side ? "hram_clk" : "core_clk", restart_us));
    if (hram_side) begin
      short_restart_us = restart_us > short_restart_us ? restart_us : short_restart_us;
      check(device_resets == device_resets_before,
            $sformatf("RESET# pulsed %0d times after a hram_clk reset alone", device_resets - device_resets_before));
      check(restart_us <= RESTART_LIMIT_US,
            $sformatf("ready %.1f us after a hram_clk reset alone, limit %.1f us", restart_us, RESTART_LIMIT_US));
    end
    wait_idle(200_000.0, hram_side ? "after hram reset" : "after core reset");
    check(restarts == restarts_before + 1, $sformatf("%0d restart pulses after a %s reset", restarts - restarts_before,
                                                    hram_side ? "hram_clk" : "core_clk"));
  endtask

  // the reset pin and PLL A reset the device with both domains
  task automatic device_reset_mid_traffic(input int unsigned hold_ns);
    int unsigned restarts_before, device_resets_before;
    real         restart_us;

    random_traffic(40);
    repeat ($urandom_range(300, 2500)) @(posedge clk);
    restarts_before = restarts;
    device_resets_before = device_resets;
    memory.allow_abort = 1'b1;

    #($urandom_range(0, 9) * 1.0);
    device_rst_n = 1'b0;
    hram_rst_n = 1'b0;
    rst_n = 1'b0;
    #(1.0);
    drop_outstanding();
    #(hold_ns * 1.0);
    @(posedge hram_clk);
    #0.2;
    device_rst_n = 1'b1;
    hram_rst_n = 1'b1;
    @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    memory.allow_abort = 1'b0;
    released_at = $realtime;

    wait_ready(400_000.0, "device reset");
    restart_us = ($realtime - released_at) / 1000.0;
    note($sformatf("device reset: ready %.1f us after the release", restart_us));
    check(device_resets == device_resets_before + 1,
          $sformatf("RESET# pulsed %0d times after a device reset", device_resets - device_resets_before));
    check(memory.cr0_written, "no CR0 write after a device reset");
    check(restart_us >= POWER_UP_US,
          $sformatf("ready %.1f us after a device reset, the power-up wait is %.1f us", restart_us, POWER_UP_US));
    wait_idle(200_000.0, "after device reset");
    check(restarts == restarts_before + 1, $sformatf("%0d restart pulses after a device reset",
                                                    restarts - restarts_before));
  endtask

  // read training. Byte 0 is valid at the pins from x + skew to x + 5 ns - skew
  // after the CK edge (x the CK-to-data delay), and alignment a samples it at
  // 7.5 ns + 5 ns * a less the tap delay, so its passing taps follow from x.
  localparam real TAP_NS = 0.025;
  localparam int  LAST_TAP = 127;
  localparam int  MIN_WINDOW = 4;

  // the model sees CK 50 ps late through its glitch filter, and an edge may land a
  // tap either way of the figure, so edges are checked to within EDGE_TAPS
  localparam real CK_FILTER_NS = 0.05;
  localparam int  EDGE_TAPS = 2;

  // passing taps of one alignment as reals, before they are cut to the range
  function automatic void passing_span(input real x, input int alignment, input int input_index,
                                       output real first, output real last);
    real margin, shift;
    margin = input_index < 8 ? memory.skew : 0.0;
    shift = CK_FILTER_NS + (input_index < 8 ? 0.0 : memory.rwds_lag);
    first = (2.5 + 5.0 * alignment - x - shift + margin) / TAP_NS;
    last = (7.5 + 5.0 * alignment - x - shift - margin) / TAP_NS;
  endfunction

  // the window as training takes it, none when shorter than MIN_WINDOW
  function automatic void expected_window(input real x, input int alignment, input int input_index,
                                          output int low, output int high);
    real first, last;
    passing_span(x, alignment, input_index, first, last);
    low = first <= 0.0 ? 0 : int'($ceil(first));
    high = last >= LAST_TAP ? LAST_TAP : int'($floor(last));
    if (high - low + 1 < MIN_WINDOW) begin
      low = -1;
      high = -1;
    end
  endfunction

  function automatic int span(input int low, input int high);
    return low < 0 ? 0 : high - low + 1;
  endfunction

  function automatic int distance(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  // status and taps after a training at a constant delay
  task automatic check_training(input string what);
    real x;
    // the snapshot crosses to clk as a held value and may follow ready by a few cycles
    repeat (40) @(posedge clk);
    x = memory.data_delay();
    check(train_status[0] && !train_status[1] && !train_status[2] && train_status[11:3] == '0,
          $sformatf("%s: training status %03h at %.3f ns, trained and no failure expected", what, train_status, x));
    for (int index = 0; index < 9; index++) begin
      logic [31:0] value;
      int          tap, alignment, low, high, entry;
      int          low0, high0, low1, high1, want_low, want_high, want_alignment;
      bit          has_entry, want_entry, either;
      value = train_taps[index];
      tap = value[6:0];
      alignment = value[7];
      low = value[14:8];
      high = value[22:16];
      entry = value[30:24];
      has_entry = value[31];
      expected_window(x, 0, index, low0, high0);
      expected_window(x, 1, index, low1, high1);
      want_alignment = span(low1, high1) > span(low0, high0) ? 1 : 0;
      either = distance(span(low0, high0), span(low1, high1)) <= 2;
      check(either || alignment == want_alignment,
            $sformatf("%s: input %0d in alignment %0d at %.3f ns, windows %0d..%0d and %0d..%0d", what, index,
                      alignment, x, low0, high0, low1, high1));
      want_low = alignment ? low1 : low0;
      want_high = alignment ? high1 : high0;
      check(want_low >= 0 && distance(low, want_low) <= EDGE_TAPS && distance(high, want_high) <= EDGE_TAPS,
            $sformatf("%s: input %0d window %0d..%0d in alignment %0d at %.3f ns, %0d..%0d expected", what, index,
                      low, high, alignment, x, want_low, want_high));
      check(tap == (low + high) / 2, $sformatf("%s: input %0d tap %0d for window %0d..%0d", what, index, tap,
                                               low, high));

      // the other alignment enters at tap 127 (alignment 1) or tap 0 (alignment 0),
      // and has an entry edge whenever its end tap passes, however short its window
      begin
        real first, last, end_tap, inner;
        passing_span(x, alignment ? 0 : 1, index, first, last);
        end_tap = alignment ? 0.0 : real'(LAST_TAP);
        inner = alignment ? last : first;
        want_entry = first <= end_tap && last >= end_tap;
        if (want_entry && has_entry)
          check(distance(entry, alignment ? int'($floor(last)) : int'($ceil(first))) <= EDGE_TAPS,
                $sformatf("%s: input %0d entry edge %0d at %.3f ns, %.1f expected", what, index, entry, x, inner));
        if (distance(int'(first), int'(end_tap)) > EDGE_TAPS && distance(int'(last), int'(end_tap)) > EDGE_TAPS)
          check(has_entry == want_entry, $sformatf("%s: input %0d entry edge flag %0d at %.3f ns, %0d expected", what,
                                                   index, has_entry, x, want_entry));
      end
    end
  endtask

  // a core_clk reset alone on an idle bus, which trains the capture again
  task automatic retrain(input string what);
    int unsigned writes_before, reads_before;
    wait_idle(200_000.0, what);
    writes_before = training_writes;
    reads_before = training_reads;
    memory.allow_abort = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #(100.0);
    @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    memory.allow_abort = 1'b0;
    wait_ready(150_000.0, what);
    check(training_writes == writes_before + 1 && training_reads >= reads_before + LAST_TAP + 1,
          $sformatf("%s: %0d pattern writes and %0d training reads", what, training_writes - writes_before,
                    training_reads - reads_before));
  endtask

  task automatic records_at(input int count, input string what);
    random_traffic(count);
    wait_idle(count * 10_000.0, what);
  endtask

  // the assumed CK-to-data delay with the round trip outside the device, 2.0 to 8.5 ns
  task automatic delay_sweep(input real first, input real last, input real step);
    for (real x = first; x <= last + 0.001; x += step) begin
      string what;
      what = $sformatf("delay %.2f ns", x);
      memory.set_delay(x);
      retrain(what);
      check_training(what);
      records_at(24, what);
    end
  endtask

  // the delay drifts through a whole bit during traffic, every read checked, and
  // tracking must follow it without a full training
  bit      watch_ready = 1'b0;
  realtime ready_lost_at = -1.0;

  always @(posedge clk) if (watch_ready && !ready && ready_lost_at < 0.0) ready_lost_at = $realtime;

  task automatic drift_through_bit(input real from, input real to, input real ns_per_ms);
    int unsigned moves_before, strobes_before, reads_before, words_before;
    realtime     started_at;
    string       what;
    what = $sformatf("drift from %.2f to %.2f ns at %.2f ns/ms", from, to, ns_per_ms);
    train_interval = 20'd20;
    memory.set_delay(from);
    retrain(what);
    moves_before = align_moves;
    strobes_before = strobe_errors;
    reads_before = reads_done;
    words_before = read_words_checked;
    ready_lost_at = -1.0;
    watch_ready = 1'b1;
    started_at = $realtime;
    memory.set_drift(to > from ? ns_per_ms : -ns_per_ms, from < to ? from : to, from < to ? to : from);
    while (memory.data_delay() != to) begin
      random_traffic(8);
      wait_idle(100_000.0, what);
    end

    // a few rounds at the final delay so the edges settle
    repeat (10) begin
      random_traffic(8);
      wait_idle(100_000.0, what);
    end
    watch_ready = 1'b0;
    check(ready_lost_at < 0.0, $sformatf("%s: ready fell at %.0f ns", what, ready_lost_at));
    check(strobe_errors == strobes_before, $sformatf("%s: %0d strobe errors", what, strobe_errors - strobes_before));
    check(align_moves > moves_before, $sformatf("%s: no alignment move", what));
    for (int index = 0; index < 9; index++)
      check(train_taps[index][7] == (to > from),
            $sformatf("%s: input %0d ends in alignment %0d", what, index, train_taps[index][7]));
    note($sformatf("%s: %.0f us, %0d reads (%0d words) checked, %0d rounds moved an alignment", what,
                   ($realtime - started_at) / 1000.0, reads_done - reads_before, read_words_checked - words_before,
                   align_moves - moves_before));
    train_interval = 20'd100_000;
  endtask

  // a DQ pin that never passes: the training fails, ready stays low, commands
  // wait, and the retry after RETRY_CLOCKS passes once the pin is good again
  bit watch_accept = 1'b0;

  always @(posedge clk)
    if (watch_accept && cmd_valid && cmd_ready && !ready) fail("command accepted while ready is low");

  task automatic no_window();
    int unsigned failures_before, reads_before, writes_before;
    realtime     failed_at, retried_at;
    wait_idle(200_000.0, "no window");
    failures_before = train_failures;
    reads_before = reads_done;
    writes_before = writes_done;
    memory.stuck_low = 8'h08;
    watch_accept = 1'b1;

    // commands offered as the host starts the training
    random_traffic(12);
    @(posedge clk);
    #0.1;
    train_start = 1'b1;
    @(posedge clk);
    #0.1;
    train_start = 1'b0;

    while (train_failures == failures_before) @(posedge clk);
    failed_at = $realtime;
    repeat (4) @(posedge clk);
    check(!ready, "no window: ready high after a failed training");
    check(train_status[2] && !train_status[0] && train_status[11:3] == 9'h008,
          $sformatf("no window: training status %03h, DQ 3 without a window expected", train_status));

    // the controller trains again from the pattern write after RETRY_CLOCKS
    while (training_write_time < failed_at) @(posedge clk);
    retried_at = training_write_time;
    check(retried_at - failed_at >= RETRY_CLOCKS * 10.0 - 100.0,
          $sformatf("no window: trained again %.0f ns after the failure, %0d cycles expected", retried_at - failed_at,
                    RETRY_CLOCKS));
    while (train_failures == failures_before + 1) @(posedge clk);
    check(!ready, "no window: ready high after the second failed training");

    // the pin recovers, the next retry passes and the commands run
    memory.stuck_low = 8'h00;
    wait_ready(RETRY_CLOCKS * 10.0 + 150_000.0, "no window retry");
    wait_idle(200_000.0, "no window, commands after the retry");
    watch_accept = 1'b0;
    check(train_failures == failures_before + 2,
          $sformatf("no window: %0d failed trainings counted, 2 expected", train_failures - failures_before));
    check(reads_done + writes_done - reads_before - writes_before == 12,
          $sformatf("no window: %0d of 12 commands completed", reads_done + writes_done - reads_before - writes_before));
    check_training("after the failed trainings");
  endtask

  // an eye of 1.0 ns half-width at a delay in the gap between the alignments
  // leaves DQ only taps 0 to 4 in alignment 0 and 125 to 127 in alignment 1, so
  // the tap would sit 2 taps from the inner edge: the training must fail on the
  // sampling margin, and pass on the retry once the eye is wide again
  task automatic narrow_eye();
    int unsigned failures_before;
    real         skew_before;
    wait_idle(200_000.0, "narrow eye");
    failures_before = train_failures;
    skew_before = memory.skew;
    memory.skew = 1.5;
    memory.set_delay(5.84);
    @(posedge clk);
    #0.1;
    train_start = 1'b1;
    @(posedge clk);
    #0.1;
    train_start = 1'b0;

    for (int cycle = 0; cycle < 20_000 && train_failures == failures_before; cycle++) @(posedge clk);
    repeat (40) @(posedge clk);
    check(train_failures == failures_before + 1, "narrow eye: no failed training within 200 us");
    check(!ready, "narrow eye: ready high after a training at 2 taps of margin");
    check(train_status[2] && !train_status[0] && train_status[11:3] == 9'h0FF,
          $sformatf("narrow eye: training status %03h, every DQ input without a usable window expected",
                    train_status));

    memory.skew = skew_before;
    memory.set_delay(5.0);
    wait_ready(RETRY_CLOCKS * 10.0 + 150_000.0, "narrow eye retry");
    check_training("after the narrow eye");
  endtask

  // the capture left at its reset setting (every tap 0, alignment 0): at a delay
  // outside that setting's window the reads must fail
  task automatic untrained();
    realtime limit;
    limit = $realtime + 400_000.0;
    while (!ready && $realtime < limit) @(posedge clk);

    // below the setting's window neither alignment passes at tap 0, so the
    // controller's own training fails and no read can be made at all
    if (!ready) begin
      note($sformatf("untrained at %.2f ns: never ready, training status %03h", memory.data_delay(), train_status));
      check(train_status[2], $sformatf("untrained at %.2f ns: not ready and no failed training reported",
                                       memory.data_delay()));
      return;
    end
    expect_bad_reads = 1'b1;
    records_at(40, "untrained");
    note($sformatf("untrained at %.2f ns: %0d of %0d read words wrong, %0d strobe errors, %0d reads flagged",
                   memory.data_delay(), read_mismatches, read_words_checked, strobe_errors, flagged_reads));
    check(flagged_reads == strobe_errors && strobe_errors > 0,
          $sformatf("untrained at %.2f ns: %0d reads flagged with rdata_error for %0d strobe errors",
                    memory.data_delay(), flagged_reads, strobe_errors));
    check(read_words_checked > 0 && read_mismatches > 0,
          $sformatf("untrained at %.2f ns: all %0d read words right", memory.data_delay(), read_words_checked));
  endtask

  int unsigned errors_seen;
  realtime     started;
  real         rate;
  int unsigned time_limit_us;
  int unsigned records;

  initial begin
    bench_name = "hyperram_ctrl";
    flip_expected = $test$plusargs("flip_expected");
    device_with_hram = $test$plusargs("device_with_hram");
    memory.verbose = $test$plusargs("verbose");
    memory.keep_log = 1'b1;
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 6000;
    if (!$value$plusargs("records=%d", records)) records = 300;
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end

    // power-up
    #(100.0);
    @(posedge hram_clk);
    #0.2;
    hram_rst_n = 1'b1;
    device_rst_n = 1'b1;
    @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    if ($test$plusargs("untrained")) begin
      untrained();
      finish_bench();
    end
    wait_ready(400_000.0, "power-up");
    check(memory.cr0_written, "no CR0 write before ready");
    check_training("power-up");
    if ($test$plusargs("power_up_only")) finish_bench();

    // back-to-back reads of distinct data loaded through the backdoor
    for (int slot = 100; slot < 108; slot++) begin
      logic [31:0] record [$];
      record.delete();
      for (int index = 0; index < RECORD_WORDS; index++) begin
        logic [31:0] word;
        word = pattern(slot, index, 32'h5A5A0000 + slot);
        record.push_back(word);
        for (int k = 0; k < 4; k++) memory.poke(slot_address(slot) + 4 * index + k, word[31 - 8 * k -: 8]);
      end
      shadow[slot] = record;
      known_slots.push_back(slot);
    end
    for (int round = 0; round < 2; round++)
      for (int slot = 100; slot < 108; slot++) pending.push_back(make_read(slot, RECORD_WORDS));
    for (int slot = 100; slot < 108; slot++) pending.push_back(make_read(slot, 32));
    wait_idle(100_000.0, "back-to-back reads");
    check(reads_done == 24, $sformatf("%0d of 24 back-to-back reads completed", reads_done));

    // records at random addresses
    random_traffic(records);
    wait_idle(records * 5_000.0, "random records");

    // sustained rate of record writes and reads
    begin
      int unsigned done_before;
      int unsigned slots [$];
      done_before = reads_done + writes_done;
      for (int index = 0; index < 64; index++) slots.push_back(random_slot());
      started = $realtime;
      foreach (slots[index]) pending.push_back(make_write(slots[index], RECORD_WORDS));
      foreach (slots[index]) pending.push_back(make_read(slots[index], RECORD_WORDS));
      foreach (slots[index]) known_slots.push_back(slots[index]);
      wait_idle(200_000.0, "rate run");
      rate = 2.0 * 64 * RECORD_BYTES / ($realtime - started) * 1000.0;
      note($sformatf("records written and read at %.1f MB/s", rate));
      check(rate >= PEAK_MBYTES, $sformatf("record rate %.1f MB/s below %.1f MB/s", rate, PEAK_MBYTES));
    end

    // resets of each side alone in mid-traffic
    reset_mid_traffic(1'b1, 400);
    reset_mid_traffic(1'b0, 300);
    reset_mid_traffic(1'b1, 1500);
    reset_mid_traffic(1'b0, 50);
    device_reset_mid_traffic(2000);
    check(crossing_events >= 5, $sformatf("%0d crossing reset events for 5 resets", crossing_events));

    // read training across the delay range, a drift through a whole bit, and a
    // training that finds no window
    begin
      real sweep_step, drift_rate;
      int  step_ps, rate_ps;
      sweep_step = $value$plusargs("sweep_step_ps=%d", step_ps) ? step_ps / 1000.0 : 0.5;
      drift_rate = $value$plusargs("drift_ps_per_ms=%d", rate_ps) ? rate_ps / 1000.0 : 0.6;
      delay_sweep(2.0, 8.5, sweep_step);
      drift_through_bit(2.5, 7.5, drift_rate);
      if ($test$plusargs("drift_back")) drift_through_bit(7.5, 2.5, drift_rate);
      no_window();
      narrow_eye();
    end

    // every record still known reads back, and sits where the address says
    foreach (known_slots[index]) pending.push_back(make_read(known_slots[index], RECORD_WORDS));
    wait_idle(known_slots.size() * 5_000.0, "final readback");
    errors_seen = 0;
    foreach (shadow[slot])
      for (int index = 0; index < shadow[slot].size(); index++)
        for (int k = 0; k < 4; k++)
          if (memory.peek(slot_address(slot) + 4 * index + k) != shadow[slot][index][31 - 8 * k -: 8]) begin
            if (errors_seen < 4)
              fail($sformatf("slot %0d word %0d byte %0d is %h in the device, %h written", slot, index, k,
                             memory.peek(slot_address(slot) + 4 * index + k), shadow[slot][index][31 - 8 * k -: 8]));
            errors_seen++;
          end
    check(errors_seen == 0, $sformatf("%0d bytes differ from the shadow at their byte address", errors_seen));

    note($sformatf("%0d commands, %0d reads, %0d writes, %0d device reads, %0d device writes, %0d cut by resets",
                   commands_accepted, reads_done, writes_done, memory.reads, memory.writes, memory.aborted));
    note($sformatf("%0d transfers at the clk ports after hram_clk resets asserted", far_transfers));
    finish_bench();
  end

  initial begin
    #1;
    #(time_limit_us * 1000.0);
    time_out("hyperram_ctrl");
  end

endmodule
