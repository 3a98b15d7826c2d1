`timescale 1ns/1ps

module tb_merger_spec #(
  parameter int VARIANT = 0
);
  import c2rx_pkg::*;
  import tb_report_pkg::*;
  import tb_queue_pkg::*;

  localparam int  SLICES = NUM_SLICES;
  localparam int  RING_BYTES = 1_397_952;
  localparam int  MS = 1688;            // ISCR units per millisecond, rounded
  localparam int  SKEW_LIMIT = 168_750;
  localparam int  ISCR_MASK = (1 << ISCR_BITS) - 1;

  // admission follows the last record word by a few units, and a release may
  // wait behind up to three packets on the output
  localparam int  EARLY = 8;
  localparam int  LATE = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  // unit under test
  logic [5:0]  rec_valid;
  logic [5:0]  rec_ready;
  logic [31:0] rec_word [6];
  logic [5:0]  rec_last;
  logic [5:0]  slice_locked = '1;
  logic [47:0] time_base = '0;
  logic        time_restart = 1'b0;
  logic [5:0]  slice_enable = '0;
  logic [1:0]  slice_group [6];
  logic [21:0] group_delay [3];
  logic        hr_cmd_valid;
  logic        hr_cmd_ready = 1'b0;
  logic        hr_cmd_write;
  logic [22:0] hr_cmd_addr;
  logic [5:0]  hr_cmd_words;
  logic        hr_wdata_valid;
  logic        hr_wdata_ready = 1'b0;
  logic [31:0] hr_wdata;
  logic        hr_rdata_valid = 1'b0;
  logic [31:0] hr_rdata = '0;
  logic        hr_rdata_error = 1'b0;
  logic        hr_write_done = 1'b0;
  logic        hr_restart = 1'b0;
  logic        ts_valid;
  logic        ts_ready = 1'b0;
  logic [31:0] ts_word;
  logic        ts_first, ts_last;
  logic [1:0]  ts_stream;
  logic        ts_gap;
  logic [5:0]  ev_packet_late, ev_absent, ev_ring_overflow;
  logic [2:0]  ev_group_packet_out, ev_group_gap, ev_group_reacquire;
  logic        ev_lost_write, ev_retry_read, ev_read_dropped;
  logic [5:0]  ev_record_lost;
  logic        jitter_valid;
  logic [1:0]  jitter_group;
  logic [21:0] jitter_value;

  merger #(.VARIANT(VARIANT)) dut (
    .clk(clk), .rst_n(rst_n),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_word(rec_word), .rec_last(rec_last),
    .slice_locked(slice_locked), .time_base(time_base), .time_restart(time_restart),
    .slice_enable(slice_enable), .slice_group(slice_group), .group_delay(group_delay),
    .hr_cmd_valid(hr_cmd_valid), .hr_cmd_ready(hr_cmd_ready), .hr_cmd_write(hr_cmd_write),
    .hr_cmd_addr(hr_cmd_addr), .hr_cmd_words(hr_cmd_words),
    .hr_wdata_valid(hr_wdata_valid), .hr_wdata_ready(hr_wdata_ready), .hr_wdata(hr_wdata),
    .hr_rdata_valid(hr_rdata_valid), .hr_rdata(hr_rdata), .hr_rdata_error(hr_rdata_error),
    .hr_write_done(hr_write_done), .hr_restart(hr_restart), .hr_restart_read(hr_restart),
    .ts_valid(ts_valid), .ts_ready(ts_ready), .ts_word(ts_word), .ts_first(ts_first),
    .ts_last(ts_last), .ts_stream(ts_stream), .ts_gap(ts_gap),
    .ev_packet_late(ev_packet_late), .ev_absent(ev_absent), .ev_ring_overflow(ev_ring_overflow),
    .ev_group_packet_out(ev_group_packet_out), .ev_group_gap(ev_group_gap),
    .ev_group_reacquire(ev_group_reacquire), .ev_lost_write(ev_lost_write), .ev_retry_read(ev_retry_read),
    .ev_read_dropped(ev_read_dropped), .ev_record_lost(ev_record_lost),
    .jitter_valid(jitter_valid), .jitter_group(jitter_group), .jitter_value(jitter_value)
  );

  // time base: one ISCR unit every TICK cycles, bits 25:4 carry the unit
  int     tick = 4;
  int     phase = 0;
  longint elapsed = 0;
  longint cycle = 0;
  longint base_shift = 0;
  bit     deterministic = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    phase = phase + 1;
    if (phase >= tick) begin
      phase = 0;
      elapsed = elapsed + 1;
    end
    time_base <= 48'((elapsed + base_shift) << 4) | 48'(phase * 16 / tick);
  end

  // the lost records by slice add up to the lost writes and dropped reads once the pulses of a
  // restart are over, which is within 24 cycles of it; a reset drops the pulses still due
  int     lost_by_slice_total = 0, lost_events_total = 0, lost_quiet = 0, lost_checks = 0;
  longint restart_seen = -1000;
  bit     drop_since_restart = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lost_by_slice_total = 0;
      lost_events_total = 0;
      lost_quiet = 0;
    end else begin
      lost_by_slice_total += $countones(ev_record_lost);
      lost_events_total += ev_lost_write + ev_read_dropped;
      if (hr_restart) begin
        restart_seen = cycle;
        drop_since_restart = 1'b0;
      end
      if (ev_read_dropped) drop_since_restart = 1'b1;
      if (ev_record_lost != 0 && !drop_since_restart && cycle - restart_seen > 24)
        fail($sformatf("ev_record_lost %b pulses %0d cycles after the HyperRAM restart", ev_record_lost,
                       cycle - restart_seen));
      if (jitter_valid && VARIANT == 0 && jitter_group != 0)
        fail($sformatf("deviation of group %0d in variant A", jitter_group));
      if (ev_record_lost != 0 || ev_lost_write || ev_read_dropped || hr_restart) lost_quiet = 0;
      else if (++lost_quiet == 32) begin
        lost_checks++;
        check(lost_by_slice_total == lost_events_total,
              $sformatf("%0d records lost by slice, %0d lost writes and dropped reads", lost_by_slice_total,
                        lost_events_total));
      end
    end
  end

  function automatic int wrap(input longint value);
    return int'(value & ISCR_MASK);
  endfunction

  // signed distance a - b on the 22-bit ISCR circle
  function automatic int iscr_distance(input int a, input int b);
    int difference;
    difference = (a - b) & ISCR_MASK;
    return difference >= (1 << (ISCR_BITS - 1)) ? difference - (1 << ISCR_BITS) : difference;
  endfunction

  // record contents
  function automatic logic [31:0] payload_word(input int slice, input int number, input int index);
    logic [31:0] mix;
    if (index == 0) return {8'h47, 8'(slice), 16'(number)};
    if (index == 1) return 32'(number);
    mix = (number * 32'h9E3779B1) ^ (index * 32'h85EBCA77) ^ (slice * 32'h27D4EB2F);
    mix ^= mix >> 13;
    mix *= 32'hC2B2AE3D;
    return mix ^ (mix >> 16);
  endfunction

  function automatic int packet_key(input int slice, input int number);
    return slice * 1_000_000 + number;
  endfunction

  typedef struct {
    longint     arrival;
    longint     not_before;
    int         iscr;
    int         number;
    logic [7:0] flags;
  } source_packet_t;

  // queues reached through an index are kept behind methods, because the
  // simulator loses pushes to a queue member picked by a variable index
  class slice_source;
    source_packet_t items [$];

    function void push(input source_packet_t packet);
      items.push_back(packet);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  typedef struct {
    int     slice;
    int     iscr;
    longint offered;
    longint admitted;
    bit     released;
  } sent_t;

  typedef struct {
    int     slice;
    int     number;
    int     iscr;
    bit     gap;
    int     stream;
    longint at;
  } release_t;

  slice_source sources [SLICES];
  sent_t       sent [int];
  release_t    releases [$];
  int          next_number [SLICES];

  // record drivers, one per slice
  logic        driver_valid [SLICES];
  logic [31:0] driver_word [SLICES];
  logic        driver_last [SLICES];
  bit          hold_drivers = 1'b0;
  longint      first_word_cycle [SLICES];
  int          held [SLICES];
  int          held_most [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : gen_driver
    assign rec_valid[k] = driver_valid[k];
    assign rec_word[k] = driver_word[k];
    assign rec_last[k] = driver_last[k];

    initial begin
      source_packet_t packet;
      sent_t          entry;
      bit             aborted;
      driver_valid[k] = 1'b0;
      driver_word[k] = '0;
      driver_last[k] = 1'b0;
      forever begin
        @(posedge clk);
        #0.2;
        if (rst_n && !hold_drivers && sources[k].items.size() > 0 && sources[k].items[0].arrival <= elapsed &&
            sources[k].items[0].not_before <= cycle) begin
          packet = sources[k].items.pop_front();
          entry.slice = k;
          entry.iscr = packet.iscr;
          entry.offered = elapsed;
          entry.released = 1'b0;
          aborted = 1'b0;
          for (int index = 0; index < RECORD_WORDS; index++) begin
            driver_valid[k] = 1'b1;
            driver_word[k] = index == RECORD_WORDS - 1 ? {packet.flags, 2'b10, 22'(packet.iscr)}
                                                       : payload_word(k, packet.number, index);
            driver_last[k] = index == RECORD_WORDS - 1;
            do @(posedge clk); while (!rec_ready[k] && rst_n);
            #0.2;
            if (!rst_n) begin
              aborted = 1'b1;
              break;
            end
            if (index == 0 && first_word_cycle[k] < 0) first_word_cycle[k] = cycle;
          end
          entry.admitted = elapsed;
          if (!aborted) begin
            sent[packet_key(k, packet.number)] = entry;
            held[k]++;
            if (held[k] > held_most[k]) held_most[k] = held[k];
          end
          if (verbose) note($sformatf("sent slice %0d number %0d ISCR %0d at %0d to %0d%s", k, packet.number,
                                      packet.iscr, entry.offered, entry.admitted, aborted ? " aborted" : ""));
          driver_valid[k] = 1'b0;
          driver_last[k] = 1'b0;
          driver_word[k] = $urandom;
        end
      end
    end
  end

  // traffic of one slice: arrivals from start to stop, the ISCR lagging the
  // arrival by skew on a headend clock that reads headend_zero at elapsed 0
  int headend_zero = 1_000_000;

  task automatic add_traffic(input int slice, input longint start, input longint stop, input int spacing,
                             input int skew, input logic [7:0] first_flags = 8'h00);
    source_packet_t packet;
    for (longint arrival = start; arrival < stop; arrival += spacing) begin
      packet.arrival = arrival;
      packet.not_before = 0;
      packet.iscr = wrap(arrival - skew + headend_zero);
      packet.number = next_number[slice]++;
      packet.flags = arrival == start ? first_flags : 8'h00;
      sources[slice].push(packet);
    end
  endtask

  // HyperRAM command responder: commands in order, write_done per write,
  // read data after a latency, restart on request
  typedef struct {
    bit write;
    int address;
    int words;
  } command_t;

  command_t    commands [$];
  logic [31:0] write_words [$];
  logic [31:0] memory [int];
  bit          complete_slot [int];
  int          completed_packets [int];
  int          engine_state = 0;
  int          engine_count = 0;
  command_t    engine_command;
  int          write_latency = 6;
  int          read_latency = 10;
  bit          freeze = 1'b0;
  bit          restart_request = 1'b0;
  int          dropped_writes = 0;
  int          dropped_reads = 0;
  int          reads_issued = 0;
  int          writes_issued = 0;
  bit          in_restart_cycle = 1'b0;

  // reads to flag with hr_rdata_error, counted down per record address; a
  // flagged read also returns wrong words 9 and 47, which must never go out
  int          flag_plan [int];
  bit          engine_flag = 1'b0;
  int          flagged_reads = 0;
  bit          freeze_after_flag = 1'b0;
  int          flag_address = -1;
  bit          repeat_queued = 1'b0;

  always @(posedge clk) begin
    hr_write_done <= 1'b0;
    hr_rdata_valid <= 1'b0;
    hr_rdata_error <= 1'b0;
    hr_restart <= 1'b0;
    if (!rst_n) begin
      commands.delete();
      write_words.delete();
      engine_state = 0;
      hr_cmd_ready <= 1'b0;
      hr_wdata_ready <= 1'b0;
      in_restart_cycle = 1'b0;
    end else if (in_restart_cycle) begin
      // the cycle in which hr_restart is seen: nothing may transfer
      if (hr_cmd_valid || hr_wdata_valid) fail("hr_cmd_valid or hr_wdata_valid high in the hr_restart cycle");
      in_restart_cycle = 1'b0;
      hr_cmd_ready <= deterministic ? 1'b1 : $urandom_range(0, 1);
      hr_wdata_ready <= 1'b1;
    end else begin
      if (hr_cmd_valid && hr_cmd_ready) begin
        command_t command;
        command.write = hr_cmd_write;
        command.address = int'(hr_cmd_addr);
        command.words = int'(hr_cmd_words);
        check_command(command);
        commands.push_back(command);
        if (command.write) begin
          complete_slot[command.address] = 1'b0;
          writes_issued++;
        end else begin
          reads_issued++;
          if (!complete_slot.exists(command.address) || !complete_slot[command.address])
            fail($sformatf("read of address %h whose write has not completed", command.address));
          if (command.address == flag_address && flagged_reads > 0) repeat_queued = 1'b1;
        end
      end
      if (hr_wdata_valid && hr_wdata_ready) write_words.push_back(hr_wdata);

      if (restart_request) begin
        restart_request = 1'b0;
        foreach (commands[index]) begin
          if (commands[index].write) dropped_writes++;
          else dropped_reads++;
        end
        if (engine_state != 0) begin
          if (engine_command.write) dropped_writes++;
          else dropped_reads++;
        end
        commands.delete();
        write_words.delete();
        engine_state = 0;
        hr_restart <= 1'b1;
        hr_cmd_ready <= 1'b0;
        hr_wdata_ready <= 1'b0;
        in_restart_cycle = 1'b1;
      end else begin
        engine_step();
        hr_cmd_ready <= commands.size() < 6 && (deterministic ? phase[0] : $urandom_range(0, 3) != 0);
        hr_wdata_ready <= write_words.size() < 200 && (deterministic || $urandom_range(0, 7) != 0);
      end
    end
  end

  task automatic check_command(input command_t command);
    int slice, offset;
    slice = command.address / RING_BYTES;
    offset = command.address % RING_BYTES;
    if (command.words != RECORD_WORDS || slice >= SLICES || offset % RECORD_BYTES != 0 ||
        offset / RECORD_BYTES >= RING_RECORDS)
      fail($sformatf("command %s at %h for %0d words outside the ring layout", command.write ? "write" : "read",
                     command.address, command.words));
  endtask

  task automatic engine_step();
    case (engine_state)
      0: if (commands.size() > 0 && !freeze) begin
        engine_command = commands.pop_front();
        engine_count = engine_command.write ? write_latency : read_latency;
        engine_state = 1;
        engine_flag = 1'b0;
        if (!engine_command.write && flag_plan.exists(engine_command.address) &&
            flag_plan[engine_command.address] > 0) begin
          flag_plan[engine_command.address]--;
          engine_flag = 1'b1;
        end
      end
      1: if (engine_count > 0) begin
        engine_count--;
      end else if (engine_command.write) begin
        if (write_words.size() >= engine_command.words) begin
          for (int index = 0; index < engine_command.words; index++)
            memory[engine_command.address / 4 + index] = write_words.pop_front();
          complete_slot[engine_command.address] = 1'b1;
          completed_packets[memory[engine_command.address / 4] & 32'h00FF_FFFF] = 1;
          hr_write_done <= 1'b1;
          engine_state = 0;
        end
      end else begin
        engine_count = 0;
        engine_state = 2;
      end
      2: begin
        logic [31:0] data;
        data = memory.exists(engine_command.address / 4 + engine_count)
               ? memory[engine_command.address / 4 + engine_count] : 32'hDEAD_BEEF;
        if (engine_flag && engine_count == 9) data ^= 32'h0000_0001;
        if (engine_flag && engine_count == RECORD_WORDS - 1) data ^= 32'h0108_0000;
        hr_rdata_valid <= 1'b1;
        hr_rdata <= data;
        hr_rdata_error <= engine_flag && engine_count == engine_command.words - 1;
        engine_count++;
        if (engine_count == engine_command.words) begin
          engine_state = 0;
          if (engine_flag) begin
            flagged_reads++;
            flag_address = engine_command.address;
            if (freeze_after_flag) freeze = 1'b1;
            freeze_after_flag = 1'b0;
          end
        end
      end
      default: engine_state = 0;
    endcase
  endtask

  task automatic hyperram_restart();
    restart_request = 1'b1;
    wait (!restart_request);
    @(posedge clk);
    #0.2;
  endtask

  // output monitor
  int          word_index = 0;
  release_t    current;
  bit          current_bad;
  int          late_count [SLICES];
  int          absent_count [SLICES];
  int          overflow_count [SLICES];
  value_queue  absent_log [SLICES];
  longint      absent_cycle [SLICES];
  int          packet_out_count [3];
  int          gap_count [3];
  int          reacquire_count [3];
  int          lost_writes = 0;
  int          retried_reads = 0;
  int          read_drops = 0;
  int          drop_pick_state = 0;
  bit          gap_after_drop = 1'b0;
  int          output_mismatches = 0;
  bit          flip_expected;
  bit          verbose;
  int          ready_percent = 90;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (rec_ready != 0 || hr_cmd_valid || hr_wdata_valid || ts_valid)
        fail("rec_ready, hr_cmd_valid, hr_wdata_valid or ts_valid high during reset");
      word_index = 0;
    end else begin
      if (ts_valid && ts_ready) take_word();
      for (int k = 0; k < SLICES; k++) begin
        late_count[k] += ev_packet_late[k];
        overflow_count[k] += ev_ring_overflow[k];
        if (ev_absent[k]) begin
          if (absent_count[k] == 0) absent_cycle[k] = cycle;
          absent_count[k]++;
          absent_log[k].push(elapsed);
          if (verbose) note($sformatf("slice %0d absent at %0d", k, elapsed));
        end
      end
      for (int g = 0; g < 3; g++) begin
        packet_out_count[g] += ev_group_packet_out[g];
        gap_count[g] += ev_group_gap[g];
        reacquire_count[g] += ev_group_reacquire[g];
        if (ev_group_reacquire[g] && verbose) note($sformatf("group %0d reacquire at %0d", g, elapsed));
      end
      lost_writes += ev_lost_write;
      retried_reads += ev_retry_read;
      read_drops += ev_read_dropped;
      // the first pick of group 0 after a drop, which must carry the gap
      if (ev_read_dropped) drop_pick_state = 1;
      else if (drop_pick_state == 1 && ev_group_packet_out[0]) begin
        gap_after_drop = ev_group_gap[0];
        drop_pick_state = 2;
      end
    end
    ts_ready <= deterministic || $urandom_range(0, 99) < ready_percent;
  end

  task automatic take_word();
    logic [31:0] want;
    if (word_index == 0) begin
      if (!ts_first) begin
        fail("packet word 0 without ts_first");
        output_mismatches++;
      end
      current.slice = int'(ts_word[23:16]);
      current.number = int'(ts_word[15:0]);
      current.gap = ts_gap;
      current.stream = int'(ts_stream);
      current.at = elapsed;
      current_bad = 1'b0;
    end else begin
      if (ts_first) current_bad = 1'b1;
      if (ts_gap != current.gap || int'(ts_stream) != current.stream) current_bad = 1'b1;
    end
    if (word_index == 1) current.number = int'(ts_word);
    if (current.slice < SLICES) begin
      want = payload_word(current.slice, current.number, word_index);
      if (flip_expected && releases.size() == 5 && word_index == 9) want[3] = ~want[3];
      if (ts_word != want) current_bad = 1'b1;
    end else begin
      current_bad = 1'b1;
    end
    if (ts_last != (word_index == 46)) current_bad = 1'b1;
    word_index = ts_last ? 0 : word_index + 1;
    if (word_index == 0 || word_index > 46) begin
      word_index = 0;
      finish_packet();
    end
  endtask

  task automatic finish_packet();
    int key;
    key = packet_key(current.slice, current.number);
    if (current_bad) begin
      output_mismatches++;
      fail($sformatf("released packet of slice %0d number %0d differs from its record (words, framing or held flags)",
                     current.slice, current.number));
    end
    if (!sent.exists(key)) begin
      output_mismatches++;
      fail($sformatf("released packet slice %0d number %0d was never sent", current.slice, current.number));
      return;
    end
    if (sent[key].released) begin
      output_mismatches++;
      fail($sformatf("packet slice %0d number %0d released twice", current.slice, current.number));
    end
    if (!completed_packets.exists((current.slice << 16) | (current.number & 16'hFFFF))) begin
      output_mismatches++;
      fail($sformatf("packet slice %0d number %0d released although its write never completed", current.slice,
                     current.number));
    end
    sent[key].released = 1'b1;
    held[current.slice]--;
    current.iscr = sent[key].iscr;
    if (verbose) note($sformatf("release slice %0d number %0d ISCR %0d gap %0d", current.slice, current.number,
                                current.iscr, current.gap));
    releases.push_back(current);
  endtask

  // scenario set-up
  string scenario = "";

  task automatic restart_all(input int delay_ms_units [3], input logic [5:0] enable, input int groups [6]);
    #1.0;
    rst_n = 1'b0;
    elapsed = 1000;
    phase = 0;
    cycle = 0;
    base_shift = 0;
    hold_drivers = 1'b0;
    freeze = 1'b0;
    deterministic = 1'b0;
    ready_percent = 90;
    for (int k = 0; k < SLICES; k++) begin
      sources[k].clear();
      next_number[k] = 0;
      late_count[k] = 0;
      absent_count[k] = 0;
      overflow_count[k] = 0;
      absent_log[k].clear();
      absent_cycle[k] = -1;
      first_word_cycle[k] = -1;
      held[k] = 0;
      held_most[k] = 0;
      slice_group[k] = 2'(groups[k]);
    end
    for (int g = 0; g < 3; g++) begin
      packet_out_count[g] = 0;
      gap_count[g] = 0;
      reacquire_count[g] = 0;
      group_delay[g] = 22'(delay_ms_units[g]);
    end
    slice_enable = enable;
    sent.delete();
    releases.delete();
    memory.delete();
    complete_slot.delete();
    completed_packets.delete();
    lost_writes = 0;
    retried_reads = 0;
    read_drops = 0;
    drop_pick_state = 0;
    gap_after_drop = 1'b0;
    flag_plan.delete();
    engine_flag = 1'b0;
    flagged_reads = 0;
    freeze_after_flag = 1'b0;
    flag_address = -1;
    repeat_queued = 1'b0;
    dropped_writes = 0;
    dropped_reads = 0;
    reads_issued = 0;
    writes_issued = 0;
    output_mismatches = 0;
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic restart_one_group(input int delay, input logic [5:0] enable);
    int delays [3];
    int groups [6];
    delays = '{delay, delay, delay};
    groups = '{0, 0, 0, 0, 0, 0};
    restart_all(delays, enable, groups);
  endtask

  task automatic run_until(input longint when);
    while (elapsed < when) @(posedge clk);
    #0.2;
  endtask

  function automatic longint newest_offer(input int slice);
    longint latest;
    latest = -1;
    foreach (sent[key]) if (sent[key].slice == slice && sent[key].offered > latest) latest = sent[key].offered;
    return latest;
  endfunction

  function automatic int newest_iscr(input int slice, input longint before_time = 1 << 60);
    longint latest;
    int     iscr;
    latest = -1;
    iscr = 0;
    foreach (sent[key])
      if (sent[key].slice == slice && sent[key].offered > latest && sent[key].offered < before_time) begin
        latest = sent[key].offered;
        iscr = sent[key].iscr;
      end
    return iscr;
  endfunction

  // release time in elapsed units from the group's reference packet, which is
  // the first admitted packet of the earliest slice
  longint reference_admitted;
  int     reference_iscr;
  int     reference_delay;

  task automatic take_reference(input int slice, input int delay);
    longint first;
    first = -1;
    foreach (sent[key])
      if (sent[key].slice == slice && (first < 0 || sent[key].offered < first)) begin
        first = sent[key].offered;
        reference_admitted = sent[key].admitted;
        reference_iscr = sent[key].iscr;
      end
    if (first < 0) fail($sformatf("%s: no packet of reference slice %0d", scenario, slice));
    reference_delay = delay;
    if (verbose) note($sformatf("reference of slice %0d: ISCR %0d admitted at %0d", slice, reference_iscr,
                                reference_admitted));
  endtask

  function automatic longint due(input int iscr);
    return reference_admitted + iscr_distance(iscr, reference_iscr) + reference_delay;
  endfunction

  // checks on the released packets of one stream
  task automatic check_order(input int stream, input longint from_time = 0);
    bit have;
    int last_iscr, last_slice, faults;
    have = 1'b0;
    faults = 0;
    foreach (releases[index]) begin
      if (releases[index].stream != stream || releases[index].at < from_time) continue;
      // equal keys go to the lower slice number first
      if (have && (iscr_distance(releases[index].iscr, last_iscr) < 0 ||
                   (releases[index].iscr == last_iscr && releases[index].slice <= last_slice))) begin
        faults++;
        if (faults <= 3)
          fail($sformatf("%s: stream %0d released ISCR %0d after %0d (slice %0d number %0d)", scenario, stream,
                         releases[index].iscr, last_iscr, releases[index].slice, releases[index].number));
      end
      have = 1'b1;
      last_iscr = releases[index].iscr;
      last_slice = releases[index].slice;
    end
    check(faults == 0, $sformatf("%s: stream %0d released in ISCR order", scenario, stream));
  endtask

  // releases in [from, to) within EARLY and LATE + allowed_lag of their release
  // time, the early side widened by one unit per slew window where it slews
  task automatic check_delay(input int stream, input longint from_time, input longint to_time,
                             input int allowed_lag, input bit with_slew = 1'b0);
    int     faults, count;
    longint lag, worst, least;
    faults = 0;
    count = 0;
    worst = -1_000_000;
    least = 1_000_000;
    foreach (releases[index]) begin
      longint early_limit;
      if (releases[index].stream != stream || releases[index].at < from_time || releases[index].at >= to_time)
        continue;
      count++;
      lag = releases[index].at - due(releases[index].iscr);
      early_limit = EARLY + (with_slew ? (releases[index].at - reference_admitted) / 10_000 + 1 : 0);
      if (lag > worst) worst = lag;
      if (lag < least) least = lag;
      if (lag < -early_limit || lag > LATE + allowed_lag) begin
        faults++;
        if (faults <= 3)
          fail($sformatf("%s: slice %0d ISCR %0d released %0d units after its release time (allowed %0d to %0d)",
                         scenario, releases[index].slice, releases[index].iscr, lag, -early_limit,
                         LATE + allowed_lag));
      end
    end
    check(count > 0, $sformatf("%s: no release between %0d and %0d to check", scenario, from_time, to_time));
    check(faults == 0, $sformatf("%s: %0d releases within the delay window", scenario, count));
    note($sformatf("%s: stream %0d, %0d releases, lag %0d to %0d units", scenario, stream, count, least, worst));
  endtask

  // reading a missing entry of an associative array creates it in this simulator
  function automatic bit is_released(input int key);
    if (!sent.exists(key)) return 1'b0;
    return sent[key].released;
  endfunction

  function automatic int released_of(input int slice);
    int count;
    count = 0;
    foreach (releases[index]) if (releases[index].slice == slice) count++;
    return count;
  endfunction

  function automatic int sent_of(input int slice);
    int count;
    count = 0;
    foreach (sent[key]) if (sent[key].slice == slice) count++;
    return count;
  endfunction

  function automatic int gaps_in(input int stream, input longint from_time, input longint to_time);
    int count;
    count = 0;
    foreach (releases[index])
      if (releases[index].stream == stream && releases[index].gap && releases[index].at >= from_time &&
          releases[index].at < to_time) count++;
    return count;
  endfunction

  // the first release of the stream with an ISCR later than after
  function automatic int first_release_after(input int stream, input int after, input longint from_time = 0);
    foreach (releases[index])
      if (releases[index].stream == stream && releases[index].at >= from_time &&
          iscr_distance(releases[index].iscr, after) > 0) return index;
    return -1;
  endfunction

  task automatic check_absent_at(input int slice, input longint expected_time, input int tolerance,
                                 input bit with_slew = 1'b0);
    longint seen, early_limit;
    early_limit = EARLY + (with_slew ? (expected_time - reference_admitted) / 10_000 + 1 : 0);
    check(absent_count[slice] == 1, $sformatf("%s: slice %0d marked absent %0d times, expected once", scenario, slice,
                                              absent_count[slice]));
    if (absent_count[slice] == 0) return;
    seen = longint'(absent_log[slice].front());
    check(seen >= expected_time - early_limit && seen <= expected_time + tolerance,
          $sformatf("%s: slice %0d marked absent at %0d, expected %0d to %0d", scenario, slice, seen,
                    expected_time - early_limit, expected_time + tolerance));
  endtask

  task automatic check_clean(input logic [5:0] slices);
    for (int k = 0; k < SLICES; k++)
      if (slices[k]) begin
        check(late_count[k] == 0, $sformatf("%s: %0d late drops on slice %0d", scenario, late_count[k], k));
        check(overflow_count[k] == 0, $sformatf("%s: %0d ring overflows on slice %0d", scenario, overflow_count[k], k));
      end
    check(output_mismatches == 0, $sformatf("%s: %0d bad output packets", scenario, output_mismatches));
  endtask

  localparam int D105 = DELAY_MIN;
  localparam int D140 = DELAY_MAX;
  localparam int SPACING = 300;

  // release in ISCR order across six slices, at delay D
  task automatic order_and_delay();
    int skews [6];
    longint start, stop;
    skews = '{3 * MS, 0, 25 * MS, 10 * MS, 90 * MS, 60 * MS};
    scenario = "order and delay, six slices";
    restart_one_group(D105, 6'b111111);
    start = elapsed + 100;
    stop = start + 60 * MS;
    // arrivals placed so that the ISCRs of the six slices are 50 units apart
    for (int k = 0; k < SLICES; k++)
      add_traffic(k, start + (50 * k + skews[k]) % SPACING, stop + skews[k], SPACING, skews[k]);
    run_until(start + 200);
    run_until(stop + 100 * MS + D105 + HOLD_LIMIT + 2 * MS);
    take_reference(1, D105);
    check_order(0);
    check_delay(0, 0, due(wrap(stop - 2 * SPACING + headend_zero)), 0);
    check_clean(6'b111111);
    check(reacquire_count[0] == 1, $sformatf("%s: %0d group starts, expected 1", scenario, reacquire_count[0]));
    check(releases.size() > 0 && releases[0].gap, $sformatf("%s: first packet without ts_gap", scenario));
    check(gaps_in(0, 0, due(wrap(stop - 2 * SPACING + headend_zero))) == 1,
          $sformatf("%s: ts_gap in steady traffic", scenario));
    check(releases.size() == sent.num(), $sformatf("%s: %0d of %0d packets released", scenario, releases.size(),
                                                   sent.num()));
    check(packet_out_count[0] == releases.size(),
          $sformatf("%s: ev_group_packet_out %0d for %0d packets", scenario, packet_out_count[0], releases.size()));
    check(gap_count[0] == gaps_in(0, 0, elapsed + 1),
          $sformatf("%s: ev_group_gap %0d for %0d flagged packets", scenario, gap_count[0], gaps_in(0, 0, elapsed + 1)));
  endtask

  // one slice falls silent while it still reports lock (R5)
  task automatic silent_slice();
    longint start, stop, hold_end;
    int     newest, first;
    scenario = "silent slice held at most 20 ms";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + 20 * MS;
    add_traffic(0, start, stop + 60 * MS, SPACING, 0);
    add_traffic(1, start + 150, stop, SPACING, 5 * MS);
    run_until(stop + 60 * MS + D105 + HOLD_LIMIT + 2 * MS);
    take_reference(0, D105);
    newest = newest_iscr(1);
    hold_end = due(newest) + HOLD_LIMIT;
    check_absent_at(1, hold_end, LATE);
    check(absent_count[0] == 1, $sformatf("%s: slice 0 not marked absent at the end", scenario));
    check_order(0);
    check_delay(0, 0, due(wrap(stop + 58 * MS + headend_zero)), HOLD_LIMIT);
    first = first_release_after(0, newest);
    check(first >= 0 && releases[first].gap && releases[first].at >= hold_end - EARLY,
          $sformatf("%s: first packet past the silent slice not held to the hold end with ts_gap", scenario));
    check(gaps_in(0, 0, hold_end + 10 * MS) == 2, $sformatf("%s: %0d gaps flagged, expected the start and the hold",
                                                         scenario, gaps_in(0, 0, hold_end + 10 * MS)));
    check(released_of(0) == sent_of(0), $sformatf("%s: %0d of %0d packets of slice 0 released", scenario,
                                                 released_of(0), sent_of(0)));
    check_clean(6'b000011);
  endtask

  // two slices stopped 5 ms apart in the stream, while the earliest slice runs
  // at the full packet rate, D = 140 ms and the offset comes from a slice
  // 100 ms late (S2, R1)
  task automatic two_stops_full_ring();
    longint start, stop, hold_one, hold_two;
    int     newest_one, newest_two, skew;
    scenario = "two slices stopped 5 ms apart, D = 140 ms";
    skew = SKEW_LIMIT;
    restart_one_group(D140, 6'b000111);
    start = elapsed + 100;
    stop = start + 150 * MS;
    add_traffic(1, start, stop, 600, skew);
    add_traffic(2, start + 300, stop + 5 * MS, 600, skew);
    add_traffic(0, start + 25 * MS, stop + 160 * MS, 61, 0);
    run_until(stop + 160 * MS + SKEW_LIMIT + D140 + HOLD_LIMIT + 2 * MS);
    take_reference(1, D140);
    newest_one = newest_iscr(1);
    newest_two = newest_iscr(2);
    hold_one = due(newest_one) + HOLD_LIMIT;
    hold_two = due(newest_two) + HOLD_LIMIT;
    check_absent_at(1, hold_one, LATE, 1'b1);
    check_absent_at(2, hold_two, LATE, 1'b1);
    check_order(0);
    check_delay(0, 0, due(wrap(stop + 150 * MS + headend_zero)), HOLD_LIMIT, 1'b1);
    check(overflow_count[0] == 0, $sformatf("%s: %0d ring overflows on the healthy slice", scenario,
                                            overflow_count[0]));
    note($sformatf("%s: the healthy slice held at most %0d records between admission and release", scenario,
                   held_most[0]));
    check(released_of(0) == sent_of(0), $sformatf("%s: %0d of %0d packets of the healthy slice released", scenario,
                                                 released_of(0), sent_of(0)));
    check_clean(6'b000111);
  endtask

  // every member absent, then the headend restarts with its ISCR 500 ms on (S1)
  task automatic group_restart_after_jump();
    longint start, stop, again, first_new;
    int     first;
    scenario = "group lost and restarted with an ISCR jump";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + 20 * MS;
    add_traffic(0, start, stop, SPACING, 0);
    add_traffic(1, start + 150, stop, SPACING, 2 * MS);
    again = stop + D105 + HOLD_LIMIT + 10 * MS;
    headend_zero += 500 * MS;
    add_traffic(0, again, again + 20 * MS, SPACING, 0);
    add_traffic(1, again + 150, again + 20 * MS, SPACING, 2 * MS);
    headend_zero -= 500 * MS;
    run_until(again + 20 * MS + D105 + HOLD_LIMIT + 2 * MS);
    check(reacquire_count[0] == 2, $sformatf("%s: %0d group starts, expected 2", scenario, reacquire_count[0]));
    first = -1;
    foreach (releases[index]) if (first < 0 && releases[index].at >= again) first = index;
    check(first >= 0 && releases[first].gap, $sformatf("%s: first packet after the restart without ts_gap", scenario));
    first_new = -1;
    foreach (sent[key])
      if (sent[key].slice == 0 && sent[key].offered >= again && (first_new < 0 || sent[key].offered < first_new)) begin
        first_new = sent[key].offered;
        reference_admitted = sent[key].admitted;
        reference_iscr = sent[key].iscr;
      end
    reference_delay = D105;
    check_order(0, again);
    check_delay(0, again, due(wrap(again + 18 * MS + 500 * MS + headend_zero)), 0);
    check(released_of(0) + released_of(1) == sent.num(), $sformatf("%s: %0d of %0d packets released", scenario,
                                                                  releases.size(), sent.num()));
    check_clean(6'b000011);
  endtask

  // time base steps back by 1 s with a time_restart pulse, then slice 1 falls
  // silent while four more restarts follow 5 ms apart (R6, cases 6 and 7)
  task automatic pulse_time_restart(input longint step);
    base_shift += step;
    repeat (3) @(posedge clk);
    #0.2;
    time_restart = 1'b1;
    @(posedge clk);
    #0.2;
    time_restart = 1'b0;
  endtask

  task automatic time_base_restart();
    longint start, stop, restart_at, hold_end;
    int     newest, first;
    scenario = "time base restart";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    restart_at = start + D105 + 20 * MS;
    stop = restart_at + 10 * MS;
    add_traffic(0, start, stop + 60 * MS, SPACING, 0);
    add_traffic(1, start + 150, stop, SPACING, 4 * MS);
    run_until(restart_at);
    pulse_time_restart(-1_687_500);
    run_until(stop + 2 * MS);
    for (int pulse = 0; pulse < 4; pulse++) begin
      pulse_time_restart(-1_687_500);
      run_until(elapsed + 5 * MS);
    end
    run_until(stop + 60 * MS + D105 + HOLD_LIMIT + 2 * MS);
    take_reference(0, D105);
    newest = newest_iscr(1);
    hold_end = due(newest) + HOLD_LIMIT;
    check_order(0);
    check_delay(0, 0, restart_at, 0);
    check_delay(0, restart_at, due(wrap(stop + 58 * MS + headend_zero)), HOLD_LIMIT);
    check_absent_at(1, hold_end, LATE);
    check(reacquire_count[0] == 6, $sformatf("%s: %0d reacquisitions, expected the start and 5 restarts", scenario,
                                             reacquire_count[0]));
    first = -1;
    foreach (releases[index]) if (first < 0 && releases[index].at > restart_at) first = index;
    check(first >= 0 && releases[first].gap, $sformatf("%s: first packet after the restart without ts_gap", scenario));
    check(released_of(0) == sent_of(0) && released_of(1) == sent_of(1),
          $sformatf("%s: %0d of %0d packets released", scenario, releases.size(), sent.num()));
    check_clean(6'b000011);
  endtask

  // HyperRAM restart with writes and reads outstanding (S4, case 10)
  task automatic hyperram_restart_outstanding();
    longint start, stop, restart_at;
    int     lost_first;
    scenario = "HyperRAM restart with commands outstanding";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + D105 + 40 * MS;
    add_traffic(0, start, stop, 150, 0);
    add_traffic(1, start + 75, stop, 150, 1 * MS);
    restart_at = start + D105 + 20 * MS;
    run_until(restart_at);
    freeze = 1'b1;
    run_until(restart_at + 600);
    check(commands.size() > 0, $sformatf("%s: no command queued in the frozen responder", scenario));
    hyperram_restart();
    freeze = 1'b0;
    run_until(stop + D105 + HOLD_LIMIT + 2 * MS);
    note($sformatf("%s: %0d writes and %0d reads dropped, %0d lost and %0d retried reported", scenario,
                   dropped_writes, dropped_reads, lost_writes, retried_reads));
    check(dropped_writes > 0 && dropped_reads > 0, $sformatf("%s: the restart did not meet both a write and a read",
                                                             scenario));
    check(lost_writes >= dropped_writes, $sformatf("%s: ev_lost_write %0d for %0d dropped writes", scenario,
                                                   lost_writes, dropped_writes));
    check(retried_reads >= dropped_reads, $sformatf("%s: ev_retry_read %0d for %0d dropped reads", scenario,
                                                    retried_reads, dropped_reads));
    check(releases.size() + lost_writes == sent.num(),
          $sformatf("%s: %0d released and %0d lost of %0d sent", scenario, releases.size(), lost_writes, sent.num()));
    // the first packet past the newest lost record of each slice carries the gap
    for (int slice = 0; slice < 2; slice++) begin
      lost_first = -1;
      foreach (sent[key])
        if (key / 1_000_000 == slice && !sent[key].released
            && (lost_first < 0 || iscr_distance(sent[key].iscr, lost_first) > 0))
          lost_first = sent[key].iscr;
      if (lost_first >= 0) begin
        int first;
        first = first_release_after(0, lost_first);
        check(first >= 0 && releases[first].gap,
              $sformatf("%s: first packet past the newest lost record of slice %0d (ISCR %0d) without ts_gap",
                        scenario, slice, lost_first));
      end
    end
    take_reference(0, D105);
    check_order(0);
    check_delay(0, 0, restart_at - 2 * MS, 0);
    check_clean(6'b000011);
  endtask

  // a lost newest record, then both slices silent (case 5)
  task automatic hyperram_restart_then_silence();
    longint start, stop;
    int     completed_iscr;
    scenario = "HyperRAM restart of the newest record, then silence";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + 20 * MS;
    add_traffic(1, start + 150, stop - 2 * SPACING, SPACING, 1 * MS);
    add_traffic(0, start, stop, SPACING, 0);
    run_until(stop - SPACING - 10);
    freeze = 1'b1;
    run_until(stop + 100);
    hyperram_restart();
    freeze = 1'b0;
    run_until(stop + D105 + HOLD_LIMIT + 4 * MS);
    take_reference(0, D105);
    // only records that reach HyperRAM count as delivered, so the hold runs
    // from the newest record before the lost one
    completed_iscr = newest_iscr(0, newest_offer(0));
    check(lost_writes >= 1, $sformatf("%s: ev_lost_write not pulsed", scenario));
    check(!is_released(packet_key(0, next_number[0] - 1)), $sformatf("%s: the lost record was sent", scenario));
    check_absent_at(0, due(completed_iscr) + HOLD_LIMIT, LATE);
    check(absent_count[1] == 1, $sformatf("%s: slice 1 not marked absent", scenario));
    restart_check_group_start("after the lost record");
  endtask

  // the next packet of an idle group is a group start with the release point
  // cleared, so an older ISCR is accepted and released at delay D
  task automatic restart_check_group_start(input string what);
    longint again;
    int     count_before, late_before;
    count_before = reacquire_count[0];
    late_before = late_count[1];
    again = elapsed + 100;
    headend_zero -= 300 * MS;
    add_traffic(1, again, again + 5 * MS, SPACING, 0);
    headend_zero += 300 * MS;
    run_until(again + 5 * MS + D105 + HOLD_LIMIT + 2 * MS);
    check(reacquire_count[0] == count_before + 1, $sformatf("%s: no group start %s", scenario, what));
    check(gaps_in(0, again, elapsed + 1) >= 1, $sformatf("%s: group start %s without ts_gap", scenario, what));
    begin
      longint first;
      first = -1;
      foreach (sent[key])
        if (sent[key].slice == 1 && sent[key].offered >= again && (first < 0 || sent[key].offered < first)) begin
          first = sent[key].offered;
          reference_admitted = sent[key].admitted;
          reference_iscr = sent[key].iscr;
        end
    end
    reference_delay = D105;
    check_delay(0, again, elapsed + 1, 0);
    check(late_count[1] == late_before, $sformatf("%s: packets of the group start %s dropped as late", scenario, what));
  endtask

  // case 1: group start from slice 0, slice 1 50 ms earlier in the first window
  task automatic earlier_slice_in_window();
    longint start, stop;
    scenario = "earlier slice in the first window";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + 40 * MS;
    add_traffic(0, start, stop + 50 * MS, SPACING, 50 * MS);
    add_traffic(1, start + 2 * MS, stop, SPACING, 0);
    run_until(stop + 50 * MS + D105 + HOLD_LIMIT + 2 * MS);
    take_reference(1, D105);
    check_order(0);
    check_delay(0, due(wrap(start + 3 * MS + headend_zero)), due(wrap(stop - 2 * SPACING + headend_zero)), 0);
    check_absent_at(1, due(newest_iscr(1)) + HOLD_LIMIT, LATE);
    check_clean(6'b000011);
  endtask

  // cases 2 and 3: the headend ISCR count jumps while both slices are present
  task automatic iscr_jump(input int jump);
    longint start, jump_at;
    int     good_one, good_zero, first;
    scenario = $sformatf("ISCR jump by %0d units", jump);
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    jump_at = start + 20 * MS;
    add_traffic(0, start, jump_at, SPACING, 0);
    add_traffic(1, start + 150, jump_at, SPACING, 2 * MS);
    headend_zero += jump;
    add_traffic(0, jump_at, jump_at + 10 * MS, SPACING, 0);
    add_traffic(1, jump_at + 150, jump_at + 10 * MS, SPACING, 2 * MS);
    headend_zero -= jump;
    run_until(jump_at + 10 * MS + D105 + HOLD_LIMIT + 2 * MS);
    good_zero = newest_iscr(0, jump_at);
    good_one = newest_iscr(1, jump_at);
    take_reference(0, D105);
    check(late_count[0] >= 1 && late_count[1] >= 1,
          $sformatf("%s: %0d and %0d late drops, expected at least one per slice", scenario, late_count[0],
                    late_count[1]));
    check(releases.size() + late_count[0] + late_count[1] == sent.num(),
          $sformatf("%s: %0d released and %0d dropped of %0d", scenario, releases.size(),
                    late_count[0] + late_count[1], sent.num()));
    check_delay(0, 0, due(wrap(jump_at - 2 * SPACING + headend_zero)), 0);
    first = -1;
    foreach (releases[index])
      if (first < 0 && releases[index].at > due(wrap(jump_at - 2 * SPACING + headend_zero)) &&
          iscr_distance(releases[index].iscr, good_zero) > 0) first = index;
    check(absent_count[0] == 1 && absent_count[1] == 1, $sformatf("%s: both slices not marked absent", scenario));
    if (absent_count[0] > 0) check_absent_at(0, due(good_zero) + HOLD_LIMIT, LATE);
    if (absent_count[1] > 0) check_absent_at(1, due(good_one) + HOLD_LIMIT, LATE);
    check(gaps_in(0, due(wrap(jump_at - 2 * SPACING + headend_zero)), elapsed + 1) >= 1,
          $sformatf("%s: no ts_gap after the dropped packets", scenario));
    restart_check_group_start("after the jump");
  endtask

  // case 4: slice 1 starts 130 ms late, beyond D and the hold
  task automatic very_late_slice();
    longint start, stop;
    scenario = "slice starting 130 ms late";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + 60 * MS;
    add_traffic(0, start, stop + 130 * MS, SPACING, 0);
    add_traffic(1, start + 130 * MS, stop + 130 * MS, SPACING, 130 * MS);
    run_until(stop + 130 * MS + D105 + HOLD_LIMIT + 2 * MS);
    take_reference(0, D105);
    check_order(0);
    check(released_of(1) + late_count[1] == sent_of(1),
          $sformatf("%s: %0d released and %0d late of %0d packets of the late slice", scenario, released_of(1),
                    late_count[1], sent_of(1)));
    check(late_count[0] == 0, $sformatf("%s: %0d late drops on slice 0", scenario, late_count[0]));
    check_delay(0, 0, due(wrap(stop + 128 * MS + headend_zero)), 0);
    check(output_mismatches == 0, $sformatf("%s: %0d bad output packets", scenario, output_mismatches));
  endtask

  // case 8: a packet meets the expiry of its slice's hold, swept cycle by
  // cycle around the expiry seen in a run without it
  task automatic expiry_run(input longint offer_cycle);
    longint start;
    restart_one_group(D105, 6'b000011);
    deterministic = 1'b1;
    start = elapsed + 100;
    add_traffic(0, start, start + 2 * MS + D105 + HOLD_LIMIT + 10 * MS, SPACING, 0);
    add_traffic(1, start + 150, start + 2 * MS, SPACING, 0);
    if (offer_cycle >= 0) begin
      source_packet_t packet;
      packet.arrival = 0;
      packet.not_before = offer_cycle;
      packet.number = next_number[1]++;
      packet.flags = 8'h00;
      // just later than the release point, and clear of the ISCRs of slice 0
      packet.iscr = wrap(1000 + offer_cycle / tick - D105 + 300 + headend_zero);
      if ((iscr_distance(packet.iscr, wrap(start + headend_zero)) % SPACING + SPACING) % SPACING == 0)
        packet.iscr = wrap(packet.iscr + 1);
      sources[1].push(packet);
    end
  endtask

  task automatic packet_at_hold_expiry();
    longint expiry;
    int     absent_first, admitted_first;
    scenario = "packet at hold expiry, run without it";
    expiry_run(-1);
    run_until(elapsed + 2 * MS + D105 + HOLD_LIMIT + 2 * MS);
    expiry = absent_cycle[1];
    check(expiry > 0, $sformatf("%s: slice 1 never marked absent", scenario));
    if (expiry <= 0) return;
    absent_first = 0;
    admitted_first = 0;
    for (int offset = -56; offset <= -42; offset++) begin
      scenario = $sformatf("packet %0d cycles before the hold expiry", -offset);
      expiry_run(expiry + offset);
      while (cycle < expiry + 2000) @(posedge clk);
      // the backlog of the hold drains at twice the group rate first
      run_until(elapsed + HOLD_LIMIT + 10 * MS);
      check(is_released(packet_key(1, next_number[1] - 1)),
            $sformatf("%s: the packet was not released", scenario));
      check(late_count[1] == 0, $sformatf("%s: the packet was dropped as late", scenario));
      check_order(0);
      if (absent_cycle[1] > 0 && absent_cycle[1] <= expiry + 10) absent_first++;
      else admitted_first++;
    end
    scenario = "packet at hold expiry";
    note($sformatf("%s: slice absent first in %0d runs, packet admitted first in %0d", scenario, absent_first,
                   admitted_first));
    check(absent_first > 0 && admitted_first > 0,
          $sformatf("%s: the sweep did not cross the expiry cycle", scenario));
  endtask

  task automatic add_traffic_one(input int slice, input longint arrival, input int iscr);
    source_packet_t packet;
    packet.arrival = arrival;
    packet.not_before = 0;
    packet.iscr = iscr;
    packet.number = next_number[slice]++;
    packet.flags = 8'h00;
    sources[slice].push(packet);
  endtask

  task automatic wait_phase_zero();
    do @(posedge clk); while (phase != 0);
    #0.2;
  endtask

  // case 9: slice 0 silent, slice 1 alone, then slice 1 silent too
  task automatic last_member_silent();
    longint start, stop;
    scenario = "last present member falls silent";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + 30 * MS;
    add_traffic(0, start, start + 5 * MS, SPACING, 0);
    add_traffic(1, start + 150, stop, SPACING, 0);
    run_until(stop + D105 + HOLD_LIMIT + 2 * MS);
    take_reference(0, D105);
    check_absent_at(1, due(newest_iscr(1)) + HOLD_LIMIT, LATE);
    check(released_of(1) == sent_of(1), $sformatf("%s: ring of slice 1 not drained", scenario));
    check_order(0);
    restart_check_group_start("after the last member fell silent");
  endtask

  // variant B: three groups with their own delays, one holding alone
  task automatic three_groups();
    int     delays [3];
    int     groups [6];
    longint start, stop, hold_end;
    scenario = "three groups";
    delays = '{D105, 190_000, D140};
    groups = '{0, 1, 2, 0, 1, 3};
    restart_all(delays, 6'b111111, groups);
    start = elapsed + 100;
    stop = start + 30 * MS;
    add_traffic(0, start, stop + 30 * MS, SPACING, 0);
    add_traffic(3, start + 100, stop + 30 * MS, SPACING, 3 * MS);
    add_traffic(1, start + 50, stop + 30 * MS, SPACING, 0);
    add_traffic(4, start + 150, stop, SPACING, 1 * MS);
    add_traffic(2, start + 200, stop + 30 * MS, SPACING, 0);
    add_traffic(5, start + 250, stop + 30 * MS, SPACING, 0);
    run_until(stop + 30 * MS + D140 + HOLD_LIMIT + 2 * MS);
    for (int g = 0; g < 3; g++) check_order(g);
    foreach (releases[index])
      if (releases[index].stream != slice_group[releases[index].slice]) begin
        fail($sformatf("%s: slice %0d released on stream %0d", scenario, releases[index].slice,
                       releases[index].stream));
        break;
      end
    check(released_of(5) == 0, $sformatf("%s: slice outside every group released", scenario));
    take_reference(0, D105);
    check_delay(0, 0, due(wrap(stop + 28 * MS + headend_zero)), 0);
    take_reference(2, D140);
    check_delay(2, 0, due(wrap(stop + 28 * MS + headend_zero)), 0);
    take_reference(1, 190_000);
    hold_end = due(newest_iscr(4)) + HOLD_LIMIT;
    check_absent_at(4, hold_end, LATE);
    check_delay(1, 0, due(wrap(stop + 28 * MS + headend_zero)), HOLD_LIMIT);
    check(reacquire_count[0] == 1 && reacquire_count[1] == 1 && reacquire_count[2] == 1,
          $sformatf("%s: group starts %0d %0d %0d", scenario, reacquire_count[0], reacquire_count[1],
                    reacquire_count[2]));
    check_clean(6'b111111);
  endtask

  // a reset in mid-traffic, then a record offered in the first cycle after it
  task automatic reset_in_traffic();
    longint start, release_cycle;
    int     first_after;
    scenario = "core_clk reset in mid-traffic";
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    add_traffic(0, start, start + 10 * MS, SPACING, 0);
    add_traffic(1, start + 150, start + 10 * MS, SPACING, 0);
    run_until(start + D105 + 3 * MS);
    #2.0;
    rst_n = 1'b0;
    hold_drivers = 1'b1;
    for (int k = 0; k < SLICES; k++) sources[k].clear();
    repeat (10) @(posedge clk);
    sent.delete();
    releases.delete();
    completed_packets.delete();
    reacquire_count[0] = 0;
    #0.2;
    start = elapsed;
    first_after = next_number[0];
    add_traffic(0, start, start + 10 * MS, SPACING, 0);
    add_traffic(1, start + 150, start + 10 * MS, SPACING, 0);
    hold_drivers = 1'b0;
    first_word_cycle[0] = -1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    run_until(start + 10 * MS + D105 + HOLD_LIMIT + 2 * MS);
    check(first_word_cycle[0] > release_cycle && first_word_cycle[0] <= release_cycle + 4 &&
          is_released(packet_key(0, first_after)),
          $sformatf("%s: record offered in the first cycle after the reset taken %0d cycles after the release%s",
                    scenario, first_word_cycle[0] - release_cycle,
                    is_released(packet_key(0, first_after)) ? "" : " and not released"));
    check(reacquire_count[0] == 1, $sformatf("%s: first packet after the reset not a group start", scenario));
    check(releases.size() == sent.num(), $sformatf("%s: %0d of %0d packets released", scenario, releases.size(),
                                                   sent.num()));
    take_reference(0, D105);
    check_order(0);
    check_delay(0, 0, due(wrap(start + 8 * MS + headend_zero)), 0);
    check_clean(6'b000011);
  endtask

  // write commands of slice 0 in the order taken, for the restart cases
  typedef struct {
    longint cycle;
    int     slot;
  } write_log_t;

  write_log_t write_log [$];

  always @(posedge clk)
    if (rst_n && hr_cmd_valid && hr_cmd_ready && hr_cmd_write && int'(hr_cmd_addr) < RING_BYTES)
      write_log.push_back('{cycle, int'(hr_cmd_addr) / RECORD_BYTES});

  function automatic int slot_of_write(input int number);
    return number < write_log.size() ? write_log[number].slot : -1;
  endfunction

  task automatic restart_in_cycle(input longint target);
    while (cycle < target - 1) @(posedge clk);
    #0.2;
    restart_request = 1'b1;
    wait (!restart_request);
  endtask

  // every write of slice 0 takes the slot after the one before it, except
  // that a write command lost in a restart has its slot taken again by the
  // next write, and the last write shows that no slot was skipped
  task automatic check_slots(input int reused_slot, input int last_slot);
    int faults, next_slot, last;
    faults = 0;
    for (int index = 1; index < write_log.size(); index++) begin
      next_slot = (write_log[index - 1].slot + 1) % RING_RECORDS;
      if (write_log[index].slot != next_slot && write_log[index].slot != reused_slot) begin
        faults++;
        if (faults <= 3)
          fail($sformatf("%s: write %0d of slice 0 to slot %0d after slot %0d", scenario, index,
                         write_log[index].slot, write_log[index - 1].slot));
      end
    end
    last = write_log.size() > 0 ? write_log[write_log.size() - 1].slot : -1;
    check(faults == 0 && last == last_slot,
          $sformatf("%s: %0d writes of slice 0, last in slot %0d, expected %0d", scenario, write_log.size(), last,
                    last_slot));
  endtask

  // one record of slice 0 offered while the ring is otherwise idle, and
  // hr_restart driven in a given cycle around its admission
  localparam int RESTART_TARGET = 4;
  localparam int RESTART_RECORDS = 8;

  task automatic restart_admission_run(input longint restart_cycle, output bit kept);
    longint start;
    restart_one_group(D105, 6'b000001);
    deterministic = 1'b1;
    write_log.delete();
    start = elapsed + 100;
    add_traffic(0, start, start + RESTART_RECORDS * SPACING, SPACING, 0);
    if (restart_cycle >= 0) restart_in_cycle(restart_cycle);
    run_until(start + RESTART_RECORDS * SPACING + D105 + 2 * MS);
    kept = is_released(packet_key(0, RESTART_TARGET));
  endtask

  task automatic restart_in_admission_cycle();
    longint command_cycle;
    int     first_lost, last_kept, transitions, kept_runs, lost_runs;
    bit     kept, previous;
    scenario = "restart around an admission, run without it";
    restart_admission_run(-1, kept);
    check(write_log.size() == RESTART_RECORDS && releases.size() == RESTART_RECORDS,
          $sformatf("%s: %0d writes and %0d releases of %0d records", scenario, write_log.size(), releases.size(),
                    RESTART_RECORDS));
    if (write_log.size() <= RESTART_TARGET) return;
    command_cycle = write_log[RESTART_TARGET].cycle;
    transitions = 0;
    kept_runs = 0;
    lost_runs = 0;
    first_lost = 0;
    last_kept = 0;
    previous = 1'b1;

    // the record is kept while the restart comes before or in the cycle in
    // which its admission is applied, and lost once it was applied and not
    // written, so the sweep crosses the apply cycle exactly once
    for (int offset = -10; offset <= 3; offset++) begin
      scenario = $sformatf("restart %0d cycles from the write command of record %0d", offset, RESTART_TARGET);
      restart_admission_run(command_cycle + offset, kept);
      if (kept) begin
        kept_runs++;
        last_kept = offset;
        check(lost_writes == 0, $sformatf("%s: ev_lost_write %0d with the record kept", scenario, lost_writes));
        check(releases.size() == RESTART_RECORDS, $sformatf("%s: %0d of %0d records released", scenario,
                                                           releases.size(), RESTART_RECORDS));
        check(gaps_in(0, 0, elapsed + 1) == 1, $sformatf("%s: %0d gaps, only the group start expected", scenario,
                                                         gaps_in(0, 0, elapsed + 1)));
        check_slots(-1, RESTART_RECORDS - 1);
      end else begin
        int next;
        lost_runs++;
        if (first_lost == 0) first_lost = offset;
        check(lost_writes == 1, $sformatf("%s: ev_lost_write %0d for one lost record", scenario, lost_writes));
        check(releases.size() == RESTART_RECORDS - 1, $sformatf("%s: %0d of %0d other records released", scenario,
                                                               releases.size(), RESTART_RECORDS - 1));
        next = first_release_after(0, sent[packet_key(0, RESTART_TARGET)].iscr);
        check(next >= 0 && releases[next].gap && releases[next].number == RESTART_TARGET + 1,
              $sformatf("%s: record %0d not released with ts_gap after the lost one", scenario, RESTART_TARGET + 1));
        check(gaps_in(0, 0, elapsed + 1) == 2, $sformatf("%s: %0d gaps, expected the start and the lost record",
                                                         scenario, gaps_in(0, 0, elapsed + 1)));
        check_slots(RESTART_TARGET, RESTART_RECORDS - 2);
      end
      if (kept != previous) transitions++;
      previous = kept;
      check(late_count[0] == 0 && overflow_count[0] == 0 && output_mismatches == 0,
            $sformatf("%s: %0d late, %0d overflows, %0d bad packets", scenario, late_count[0], overflow_count[0],
                      output_mismatches));
      check(absent_count[0] <= 1 && (absent_count[0] == 0 || absent_cycle[0] > command_cycle + 1000),
            $sformatf("%s: slice 0 marked absent around the restart", scenario));
    end
    scenario = "restart in the admission cycle";
    note($sformatf("%s: record kept with the restart up to %0d cycles from its write command, lost from %0d",
                   scenario, last_kept, first_lost));
    check(kept_runs > 0 && lost_runs > 0 && transitions == 1,
          $sformatf("%s: %0d runs kept, %0d lost, %0d changes of outcome, expected one", scenario, kept_runs,
                    lost_runs, transitions));
  endtask

  // hr_restart driven in a given cycle around the release of one record, so
  // that it falls before, in and after the cycle that takes the record
  longint packet_cycles [$];

  always @(posedge clk)
    if (rst_n && ts_valid && ts_ready && ts_first) packet_cycles.push_back(cycle);

  task automatic restart_release_run(input longint restart_cycle);
    longint start;
    restart_one_group(D105, 6'b000001);
    deterministic = 1'b1;
    packet_cycles.delete();
    start = elapsed + 100;
    add_traffic(0, start, start + RESTART_RECORDS * SPACING, SPACING, 0);
    if (restart_cycle >= 0) restart_in_cycle(restart_cycle);
    run_until(start + RESTART_RECORDS * SPACING + D105 + 2 * MS);
  endtask

  task automatic restart_around_release();
    longint word_cycle;
    int     missing;
    scenario = "restart around a release, run without it";
    restart_release_run(-1);
    check(packet_cycles.size() == RESTART_RECORDS, $sformatf("%s: %0d of %0d records released", scenario,
                                                            packet_cycles.size(), RESTART_RECORDS));
    if (packet_cycles.size() <= RESTART_TARGET) return;
    word_cycle = packet_cycles[RESTART_TARGET];

    // every record is written long before its release, so nothing is lost
    // and each record leaves exactly once, in order, whatever the offset
    for (int offset = -8; offset <= 1; offset++) begin
      scenario = $sformatf("restart %0d cycles from the first word of record %0d", offset, RESTART_TARGET);
      restart_release_run(word_cycle + offset);
      missing = 0;
      for (int number = 0; number < RESTART_RECORDS; number++)
        if (!is_released(packet_key(0, number))) missing++;
      check(missing == 0 && releases.size() == RESTART_RECORDS,
            $sformatf("%s: %0d releases, %0d records never released", scenario, releases.size(), missing));
      for (int index = 1; index < releases.size(); index++)
        check(releases[index].number == releases[index - 1].number + 1,
              $sformatf("%s: record %0d released after record %0d", scenario, releases[index].number,
                        releases[index - 1].number));
      check(lost_writes == 0 && late_count[0] == 0 && output_mismatches == 0,
            $sformatf("%s: %0d lost, %0d late, %0d bad packets", scenario, lost_writes, late_count[0],
                      output_mismatches));
      check(gaps_in(0, 0, elapsed + 1) == 1, $sformatf("%s: %0d gaps, only the group start expected", scenario,
                                                       gaps_in(0, 0, elapsed + 1)));
    end
  endtask

  // restart while records of slice 0 are pending in the last slots of its
  // ring and the first slots after the wrap
  localparam int WRAP_SPACING = 30;

  task automatic restart_across_ring_end();
    longint start, stop;
    int     oldest_lost_slot, oldest_lost_iscr, lost_low, lost_high, lost_count, next;
    bit     wrapped;
    scenario = "restart with records pending across the end of the ring";
    restart_one_group(D105, 6'b000001);
    write_log.delete();
    start = elapsed + 100;
    stop = start + (RING_RECORDS + 600) * WRAP_SPACING;
    add_traffic(0, start, stop, WRAP_SPACING, 0);

    // hold every command once one of the last two slots is written, and
    // restart after records for the first slots past the end have arrived
    while (write_log.size() == 0 || write_log[write_log.size() - 1].slot < RING_RECORDS - 2) @(posedge clk);
    freeze = 1'b1;
    wrapped = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20 * WRAP_SPACING * tick && !wrapped; wait_cycles++) begin
      @(posedge clk);
      wrapped = sent.num() >= RING_RECORDS + 2;
    end
    check(wrapped, $sformatf("%s: no record past the end of the ring arrived while commands were held", scenario));
    restart_in_cycle(cycle + 1);
    freeze = 1'b0;
    run_until(stop + D105 + 2 * MS);

    note($sformatf("%s: %0d writes and %0d reads dropped, %0d lost and %0d retried reported", scenario,
                   dropped_writes, dropped_reads, lost_writes, retried_reads));
    check(dropped_writes >= 2, $sformatf("%s: %0d writes dropped, expected several", scenario, dropped_writes));
    // the lost records are the newest ones of the slice at the restart
    lost_count = 0;
    lost_low = -1;
    lost_high = -1;
    oldest_lost_iscr = 0;
    foreach (sent[key])
      if (!sent[key].released) begin
        int number;
        number = key % 1_000_000;
        lost_count++;
        if (lost_low < 0 || number < lost_low) begin
          lost_low = number;
          oldest_lost_iscr = sent[key].iscr;
        end
        if (number > lost_high) lost_high = number;
      end
    check(lost_count == lost_writes && lost_count >= dropped_writes,
          $sformatf("%s: %0d records not released, ev_lost_write %0d, %0d writes dropped", scenario, lost_count,
                    lost_writes, dropped_writes));
    check(lost_count == 0 || lost_high - lost_low + 1 == lost_count,
          $sformatf("%s: lost records %0d to %0d are not consecutive (%0d lost)", scenario, lost_low, lost_high,
                    lost_count));
    check(retried_reads >= dropped_reads, $sformatf("%s: ev_retry_read %0d for %0d dropped reads", scenario,
                                                    retried_reads, dropped_reads));

    // records take slots in admission order from slot 0 after the reset
    oldest_lost_slot = lost_low % RING_RECORDS;
    check(lost_low >= 0 && oldest_lost_slot >= RING_RECORDS - 8 && (lost_high % RING_RECORDS) < 100,
          $sformatf("%s: lost records in slots %0d to %0d do not span the end of the ring", scenario,
                    oldest_lost_slot, lost_high % RING_RECORDS));
    note($sformatf("%s: records %0d to %0d lost, in slots %0d to %0d", scenario, lost_low, lost_high,
                   oldest_lost_slot, lost_high % RING_RECORDS));
    check_slots(oldest_lost_slot, (sent.num() - lost_count - 1) % RING_RECORDS);

    // the gap lands on the first packet past the oldest lost record, found
    // through the ISCR log, and nowhere before it
    next = first_release_after(0, oldest_lost_iscr);
    check(next >= 0 && releases[next].gap && releases[next].number == lost_high + 1,
          $sformatf("%s: first packet past the lost records (ISCR %0d) not record %0d with ts_gap", scenario,
                    oldest_lost_iscr, lost_high + 1));
    check(next >= 0 && gaps_in(0, 0, releases[next].at) == 1,
          $sformatf("%s: ts_gap before the lost records", scenario));
    check(releases.size() + lost_count == sent.num(),
          $sformatf("%s: %0d released and %0d lost of %0d sent", scenario, releases.size(), lost_count, sent.num()));
    take_reference(0, D105);
    check_order(0);
    check(absent_count[0] <= 1 && (absent_count[0] == 0 || longint'(absent_log[0].front()) > stop),
          $sformatf("%s: slice 0 marked absent before its traffic ended", scenario));
    check_clean(6'b000001);
  endtask

  // read errors (cases 11 to 13): record 30 of slice 0 between two slices in
  // steady traffic, read with hr_rdata_error a given number of times
  localparam int FLAGGED = 30;

  function automatic int record_address(input int slice, input int number);
    return slice * RING_BYTES + (number % RING_RECORDS) * RECORD_BYTES;
  endfunction

  task automatic flagged_read_run(input int flags, input bit with_restart, output longint stop);
    longint start;
    restart_one_group(D105, 6'b000011);
    start = elapsed + 100;
    stop = start + 20 * MS;
    add_traffic(0, start, stop, SPACING, 0);
    add_traffic(1, start + 150, stop, SPACING, 1 * MS);
    flag_plan[record_address(0, FLAGGED)] = flags;
    freeze_after_flag = with_restart;
    if (with_restart) begin
      // the repeat waits in the frozen responder until the restart drops it
      wait (repeat_queued);
      repeat (20) @(posedge clk);
      #0.2;
      begin
        bit queued;
        queued = 1'b0;
        foreach (commands[index])
          if (!commands[index].write && commands[index].address == record_address(0, FLAGGED)) queued = 1'b1;
        check(freeze && queued, $sformatf("%s: the repeat is not queued at the restart", scenario));
      end
      hyperram_restart();
      freeze = 1'b0;
    end
    run_until(stop + D105 + HOLD_LIMIT + 2 * MS);
    note($sformatf("%s: %0d flagged reads, %0d reads and %0d writes dropped by a restart", scenario, flagged_reads,
                   dropped_reads, dropped_writes));
    note($sformatf("%s: ev_retry_read %0d, ev_read_dropped %0d, ev_lost_write %0d", scenario, retried_reads,
                   read_drops, lost_writes));
    check(flagged_reads == flags, $sformatf("%s: %0d reads flagged, expected %0d", scenario, flagged_reads, flags));
    check(retried_reads == dropped_reads + 1,
          $sformatf("%s: ev_retry_read %0d for one flagged read and %0d reads dropped by the restart", scenario,
                    retried_reads, dropped_reads));
    take_reference(0, D105);
    check_order(0);
    check(output_mismatches == 0, $sformatf("%s: %0d bad output packets", scenario, output_mismatches));
    check(late_count[0] == 0 && late_count[1] == 0 && overflow_count[0] == 0 && overflow_count[1] == 0,
          $sformatf("%s: late or overflow drops", scenario));
  endtask

  // gaps counted up to the end of traffic, where the slice that stops first
  // is marked absent
  function automatic int steady_gaps(input longint stop);
    return gaps_in(0, 0, due(wrap(stop - 2 * SPACING + headend_zero)));
  endfunction

  task automatic check_flagged_kept(input longint stop);
    check(read_drops == 0, $sformatf("%s: ev_read_dropped %0d, expected 0", scenario, read_drops));
    check(is_released(packet_key(0, FLAGGED)), $sformatf("%s: the flagged record was not released", scenario));
    check(releases.size() + lost_writes == sent.num(),
          $sformatf("%s: %0d released and %0d lost of %0d sent", scenario, releases.size(), lost_writes, sent.num()));
    check(lost_writes > 0 || steady_gaps(stop) == 1,
          $sformatf("%s: %0d gaps, only the group start expected", scenario, steady_gaps(stop)));
  endtask

  task automatic check_flagged_dropped(input longint stop);
    check(read_drops == 1, $sformatf("%s: ev_read_dropped %0d, expected 1", scenario, read_drops));
    check(!is_released(packet_key(0, FLAGGED)), $sformatf("%s: the record read twice with errors was sent", scenario));
    check(releases.size() + lost_writes + 1 == sent.num(),
          $sformatf("%s: %0d released, %0d lost and one dropped of %0d sent", scenario, releases.size(), lost_writes,
                    sent.num()));
    check(drop_pick_state == 2 && gap_after_drop,
          $sformatf("%s: the next packet after the drop was %0s", scenario,
                    drop_pick_state == 2 ? "released without ts_gap" : "never released"));
  endtask

  task automatic read_flagged_once();
    longint stop;
    scenario = "read flagged once";
    flagged_read_run(1, 1'b0, stop);
    check_flagged_kept(stop);
    check_delay(0, 0, due(wrap(stop - 2 * SPACING + headend_zero)), 0);
  endtask

  task automatic read_flagged_twice();
    longint stop;
    scenario = "read and its repeat flagged";
    flagged_read_run(2, 1'b0, stop);
    check_flagged_dropped(stop);
    check(steady_gaps(stop) == 2, $sformatf("%s: %0d gaps, expected the start and the drop", scenario,
                                            steady_gaps(stop)));
    check_delay(0, 0, due(wrap(stop - 2 * SPACING + headend_zero)), 0);
  endtask

  task automatic read_flagged_restart();
    longint stop;
    scenario = "read flagged, its repeat cut by a restart, then read clean";
    flagged_read_run(1, 1'b1, stop);
    check_flagged_kept(stop);
    scenario = "read flagged, its repeat cut by a restart, then flagged again";
    flagged_read_run(2, 1'b1, stop);
    check_flagged_dropped(stop);
  endtask

  // a lone slice loses its last record before a pause to two flagged reads,
  // and its next packet comes just inside its hold; the release point stays at
  // the packet before the dropped one, which must not turn the next packet late
  task automatic read_dropped_before_pause();
    longint start, pause, resume, stop;
    int     last;
    scenario = "last record before a pause dropped, next packet inside the hold";
    restart_one_group(D105, 6'b000001);
    start = elapsed + 100;
    pause = start + 10 * MS;
    add_traffic(0, start, pause, SPACING, 0);
    last = next_number[0] - 1;
    flag_plan[record_address(0, last)] = 2;
    // the offset is taken from the first packet, so the last one is due D
    // after its arrival
    resume = sources[0].items[sources[0].items.size() - 1].arrival + D105 + HOLD_LIMIT - 2 * MS;
    add_traffic(0, resume, resume + 5 * MS, SPACING, 0);
    stop = resume + 5 * MS;
    run_until(stop + D105 + HOLD_LIMIT + 2 * MS);
    check(read_drops == 1 && !is_released(packet_key(0, last)),
          $sformatf("%s: ev_read_dropped %0d, the last record before the pause %0s", scenario, read_drops,
                    is_released(packet_key(0, last)) ? "released" : "not released"));
    check(late_count[0] == 0, $sformatf("%s: %0d packets dropped as late", scenario, late_count[0]));
    check(reacquire_count[0] == 1, $sformatf("%s: %0d group starts, expected 1", scenario, reacquire_count[0]));
    check(releases.size() + 1 == sent.num(), $sformatf("%s: %0d released and one dropped of %0d sent", scenario,
                                                       releases.size(), sent.num()));
    check(drop_pick_state == 2 && gap_after_drop, $sformatf("%s: the first packet after the pause without ts_gap",
                                                            scenario));
    take_reference(0, D105);
    check_order(0);
    check(output_mismatches == 0, $sformatf("%s: %0d bad output packets", scenario, output_mismatches));
  endtask

  int    time_limit_ms;
  string only;
  string skip;

  function automatic bit selected(input string name);
    return (only == "" || only == name) && skip != name;
  endfunction

  initial begin
    bench_name = VARIANT == 0 ? "merger_spec_a" : "merger_spec_b";
    flip_expected = $test$plusargs("flip_expected");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("tick=%d", tick)) tick = 4;
    if (!$value$plusargs("only=%s", only)) only = "";
    if (!$value$plusargs("skip=%s", skip)) skip = "";
    for (int k = 0; k < SLICES; k++) begin
      sources[k] = new();
      absent_log[k] = new();
      slice_group[k] = 2'd0;
    end
    for (int g = 0; g < 3; g++) group_delay[g] = 22'(D105);
    #20.0;

    if (VARIANT == 0) begin
      if (selected("order")) order_and_delay();
      if (selected("silent")) silent_slice();
      if (selected("stops")) two_stops_full_ring();
      if (selected("jump")) group_restart_after_jump();
      if (selected("time")) time_base_restart();
      if (selected("hyperram")) hyperram_restart_outstanding();
      if (selected("lost")) hyperram_restart_then_silence();
      if (selected("window")) earlier_slice_in_window();
      if (selected("back")) iscr_jump(-1_687_500);
      if (selected("forward")) iscr_jump(200 * MS);
      if (selected("late")) very_late_slice();
      if (selected("expiry")) packet_at_hold_expiry();
      if (selected("idle")) last_member_silent();
      if (selected("reset")) reset_in_traffic();
      if (selected("flag_once")) read_flagged_once();
      if (selected("flag_twice")) read_flagged_twice();
      if (selected("flag_restart")) read_flagged_restart();
      if (selected("flag_pause")) read_dropped_before_pause();

      // run on their own (+only=restart), kept out of the default list
      if (only == "restart") begin
        restart_in_admission_cycle();
        restart_around_release();
        restart_across_ring_end();
      end
    end else begin
      three_groups();
      reset_in_traffic();
    end
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_ms=%d", time_limit_ms)) time_limit_ms = 600;
    #(time_limit_ms * 1_000_000.0);
    time_out(bench_name);
  end

endmodule
