`timescale 1ns/1ps

module tb_merger;
  import c2rx_pkg::*;
  import tb_report_pkg::*;
  import tb_queue_pkg::*;

  // the bench drives the time base 4 counts per cycle, so one ISCR unit
  // (16 counts) takes 4 core_clk cycles
  localparam int TIME_STEP = 4;
  localparam int CYCLES_PER_UNIT = 16 / TIME_STEP;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  logic [5:0]  rec_valid = '0;
  logic [5:0]  rec_ready;
  logic [31:0] rec_word [6];
  logic [5:0]  rec_last = '0;
  logic [47:0] time_base = 48'h1000_0000;
  logic        time_restart = 1'b0;
  logic [5:0]  slice_enable = '0;
  logic [1:0]  slice_group [6];
  logic [21:0] group_delay [3];
  logic        hr_cmd_valid, hr_cmd_ready, hr_cmd_write;
  logic [22:0] hr_cmd_addr;
  logic [5:0]  hr_cmd_words;
  logic        hr_wdata_valid, hr_wdata_ready;
  logic [31:0] hr_wdata;
  logic        hr_rdata_valid = 1'b0;
  logic [31:0] hr_rdata = '0;
  logic        hr_rdata_error = 1'b0;
  logic        hr_write_done = 1'b0;
  logic        hr_restart = 1'b0;
  logic        ts_valid, ts_ready, ts_first, ts_last, ts_gap;
  logic [31:0] ts_word;
  logic [1:0]  ts_stream;
  logic [5:0]  ev_packet_late, ev_absent, ev_ring_overflow;
  logic [2:0]  ev_group_packet_out, ev_group_gap, ev_group_reacquire;
  logic        ev_lost_write, ev_retry_read, ev_read_dropped;
  logic [5:0]  ev_record_lost;
  logic        jitter_valid;
  logic [1:0]  jitter_group;
  logic [21:0] jitter_value;

  merger #(.VARIANT(0)) dut (
    .clk(clk), .rst_n(rst_n),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_word(rec_word), .rec_last(rec_last),
    .slice_locked(6'h3F), .time_base(time_base), .time_restart(time_restart),
    .slice_enable(slice_enable), .slice_group(slice_group), .group_delay(group_delay),
    .hr_cmd_valid(hr_cmd_valid), .hr_cmd_ready(hr_cmd_ready), .hr_cmd_write(hr_cmd_write),
    .hr_cmd_addr(hr_cmd_addr), .hr_cmd_words(hr_cmd_words),
    .hr_wdata_valid(hr_wdata_valid), .hr_wdata_ready(hr_wdata_ready), .hr_wdata(hr_wdata),
    .hr_rdata_valid(hr_rdata_valid), .hr_rdata(hr_rdata), .hr_rdata_error(hr_rdata_error),
    .hr_write_done(hr_write_done),
    .hr_restart(hr_restart), .hr_restart_read(hr_restart),
    .ts_valid(ts_valid), .ts_ready(ts_ready), .ts_word(ts_word), .ts_first(ts_first), .ts_last(ts_last),
    .ts_stream(ts_stream), .ts_gap(ts_gap),
    .ev_packet_late(ev_packet_late), .ev_absent(ev_absent), .ev_ring_overflow(ev_ring_overflow),
    .ev_group_packet_out(ev_group_packet_out), .ev_group_gap(ev_group_gap),
    .ev_group_reacquire(ev_group_reacquire), .ev_lost_write(ev_lost_write), .ev_retry_read(ev_retry_read),
    .ev_read_dropped(ev_read_dropped), .ev_record_lost(ev_record_lost),
    .jitter_valid(jitter_valid), .jitter_group(jitter_group), .jitter_value(jitter_value)
  );

  // time base
  logic [21:0] now;
  assign now = time_base[25:4];

  // the deviation case runs the time base 16 cycles per unit
  int time_step = TIME_STEP;

  always @(posedge clk) time_base <= time_base + 48'(time_step);

  // packets: word 0 names the slice and the packet number, the other words follow from them
  typedef struct {
    int          slice;
    int          number;
    logic [21:0] iscr;
    logic [21:0] arrival;
    bit          dropped;
  } packet_t;

  packet_t packets [$];
  int      released [$];
  bit      was_released [int];

  function automatic logic [31:0] payload(input int slice, input int number, input int index);
    if (index == 0) return {8'h47, 8'(slice), 16'(number)};
    return {8'(index), 8'(slice), 16'(number)} ^ (32'h9E37_79B9 * (index + 1));
  endfunction

  // record sources, each record offered once its arrival time has come
  value_queue to_send [6];
  int         delivered [6];
  int         sending [6];
  bit         source_stop = 1'b0;
  int         gap_percent = 20;

  for (genvar slice = 0; slice < 6; slice++) begin : gen_source
    initial begin
      rec_word[slice] = '0;
      forever begin
        int      index;
        packet_t packet;
        @(posedge clk);
        #0.1;
        if (source_stop || !rst_n || to_send[slice] == null || to_send[slice].size() == 0) continue;
        index = int'(to_send[slice].front());
        packet = packets[index];
        if (22'(now - packet.arrival) >= 22'h20_0000) continue;
        void'(to_send[slice].pop());
        sending[slice] = index;
        for (int word = 0; word < 48; word++) begin
          rec_valid[slice] = word == 0 || $urandom_range(0, 99) >= gap_percent;
          rec_word[slice] = word < 47 ? payload(slice, packet.number, word) : {8'h00, 2'b10, packet.iscr};
          rec_last[slice] = word == 47;
          @(posedge clk);
          while (!(rec_valid[slice] && rec_ready[slice])) begin
            if (source_stop) break;
            #0.1;
            rec_valid[slice] = 1'b1;
            @(posedge clk);
          end
          #0.1;
          if (source_stop) break;
        end
        if (!source_stop) delivered[slice]++;
        rec_valid[slice] = 1'b0;
        rec_last[slice] = 1'b0;
      end
    end
  end

  // HyperRAM port model, which takes write data after its command and drops
  // everything queued at a restart
  typedef struct {
    bit          write;
    int unsigned address;
    int          words;
  } command_t;

  command_t    commands [$];
  logic [31:0] memory [int unsigned];
  bit          hr_drop = 1'b0;
  int          hr_epoch = 0;
  int          hr_commands = 0;

  always @(posedge clk) begin
    if (hr_cmd_valid && hr_cmd_ready) begin
      command_t command;
      if (!rst_n) fail("HyperRAM command during reset");
      check(hr_cmd_words == RECORD_WORDS, $sformatf("command of %0d words", hr_cmd_words));
      check(hr_cmd_addr % 64 == 0 && hr_cmd_addr < 6 * 1397952, $sformatf("command address %h", hr_cmd_addr));
      command.write = hr_cmd_write;
      command.address = hr_cmd_addr;
      command.words = hr_cmd_words;
      commands.push_back(command);
      hr_commands++;
    end
    #0.1;
    hr_cmd_ready = rst_n && !hr_drop && commands.size() < 4 && $urandom_range(0, 99) < 70;
  end

  initial begin
    hr_wdata_ready = 1'b0;
    forever begin
      command_t command;
      int       epoch;
      @(posedge clk);
      if (commands.size() == 0 || hr_drop) continue;
      command = commands[0];
      epoch = hr_epoch;
      if (command.write) begin
        int taken;
        taken = 0;
        while (taken < command.words && epoch == hr_epoch) begin
          #0.1;
          hr_wdata_ready = $urandom_range(0, 99) < 80;
          @(posedge clk);
          if (hr_wdata_valid && hr_wdata_ready && epoch == hr_epoch) begin
            memory[command.address / 4 + taken] = hr_wdata;
            taken++;
          end
        end
        #0.1;
        hr_wdata_ready = 1'b0;
        repeat (4) @(posedge clk);
        if (epoch == hr_epoch) begin
          #0.1;
          hr_write_done = 1'b1;
          @(posedge clk);
          #0.1;
          hr_write_done = 1'b0;
        end
      end else begin
        repeat (12) @(posedge clk);
        for (int word = 0; word < command.words && epoch == hr_epoch; word++) begin
          #0.1;
          hr_rdata_valid = 1'b1;
          hr_rdata = memory.exists(command.address / 4 + word) ? memory[command.address / 4 + word] : 32'hDEAD_BEEF;
          @(posedge clk);
        end
        #0.1;
        hr_rdata_valid = 1'b0;
      end
      if (epoch == hr_epoch) void'(commands.pop_front());
    end
  end

  task automatic pulse_hr_restart();
    hr_drop = 1'b1;
    hr_epoch++;
    @(posedge clk);
    #0.1;
    commands.delete();
    hr_rdata_valid = 1'b0;
    hr_write_done = 1'b0;
    hr_wdata_ready = 1'b0;
    hr_restart = 1'b1;
    @(posedge clk);
    #0.1;
    hr_restart = 1'b0;
    hr_drop = 1'b0;
  endtask

  // output monitor
  logic [31:0] out_words [$];
  bit          out_gap;
  int          out_stream;
  int          gaps_released [$];
  logic [21:0] release_time [int];
  bit          flip_expected;
  int          late = 0, absent = 0, overflow = 0, packet_out = 0, group_gap = 0, reacquire = 0;
  int          lost_write = 0, retry_read = 0;
  int          absent_slice [6];
  int          record_lost = 0, record_lost_slice [6];
  longint      cycle = 0, last_record_lost = -1, restart_cycle = -1;

  always @(posedge clk) ts_ready <= $urandom_range(0, 99) < 80;

  always @(posedge clk) begin
    for (int slice = 0; slice < 6; slice++) begin
      late += ev_packet_late[slice];
      absent += ev_absent[slice];
      absent_slice[slice] += ev_absent[slice];
      overflow += ev_ring_overflow[slice];
    end
    packet_out += ev_group_packet_out[0];
    group_gap += ev_group_gap[0];
    reacquire += ev_group_reacquire[0];
    lost_write += ev_lost_write;
    retry_read += ev_retry_read;
    cycle++;
    for (int slice = 0; slice < 6; slice++) begin
      record_lost += ev_record_lost[slice];
      record_lost_slice[slice] += ev_record_lost[slice];
      if (ev_record_lost[slice]) last_record_lost = cycle;
    end
    deviation_monitor();
    if (hr_restart) restart_cycle = cycle;
    if (!rst_n && (ts_valid || hr_cmd_valid || hr_wdata_valid || rec_ready != 0))
      fail("an output valid or ready during reset");
    if (rst_n && ts_valid && ts_ready) take_word();
  end

  task automatic take_word();
    if (ts_first) begin
      check(out_words.size() == 0, "ts_first inside a packet");
      out_words.delete();
      out_gap = ts_gap;
      out_stream = ts_stream;
    end
    check(ts_gap == out_gap && ts_stream == out_stream, "ts_gap or ts_stream changed inside a packet");
    out_words.push_back(ts_word);
    check(ts_last == (out_words.size() == 47), $sformatf("ts_last %0d on word %0d", ts_last, out_words.size() - 1));
    if (out_words.size() == 47) begin
      packet_done();
      out_words.delete();
    end
  endtask

  int find_index [int];

  task automatic packet_done();
    int slice, number, key, index;
    slice = out_words[0][23:16];
    number = out_words[0][15:0];
    key = slice * 65536 + number;
    if (!find_index.exists(key)) begin
      fail($sformatf("released packet %h names no packet that was sent", out_words[0]));
      return;
    end
    index = find_index[key];
    check(!was_released.exists(index), $sformatf("slice %0d packet %0d released twice", slice, number));
    for (int word = 0; word < 47; word++) begin
      logic [31:0] expected;
      expected = payload(slice, number, word);
      if (flip_expected && released.size() == 5 && word == 9) expected[0] = ~expected[0];
      check(out_words[word] == expected, $sformatf("slice %0d packet %0d word %0d is %h, expected %h", slice,
                                                   number, word, out_words[word], expected));
    end
    check(out_stream == 0, $sformatf("variant A packet on stream %0d", out_stream));
    was_released[index] = 1'b1;
    released.push_back(index);
    release_time[index] = now;
    if (out_gap) gaps_released.push_back(index);
  endtask

  // traffic: packet n of the group goes to slice n mod members, with ISCR
  // first + n * spacing, and arrives latency + skew of its slice later
  int members [$];

  task automatic make_traffic(input int count, input int spacing, input int skew [6], input logic [21:0] first);
    int base = packets.size();
    for (int n = 0; n < count; n++) begin
      packet_t packet;
      int slice;
      slice = members[n % members.size()];
      packet.slice = slice;
      packet.number = base + n;
      packet.iscr = first + 22'(n * spacing);
      packet.arrival = packet.iscr + 22'(skew[slice]);
      packet.dropped = 1'b0;
      find_index[slice * 65536 + packet.number] = packets.size();
      to_send[slice].push(packets.size());
      packets.push_back(packet);
    end
  endtask

  // the newest packet of each member but one waits for a later packet of
  // the others, or for their absence, so a run ends with that many held back
  function automatic int releasable(input int count);
    return count - (members.size() - 1);
  endfunction

  task automatic wait_released(input int count, input int limit_units, input string what);
    int waited = 0;
    while (released.size() < count) begin
      @(posedge clk);
      if (++waited > limit_units * CYCLES_PER_UNIT) begin
        fail($sformatf("%s: %0d of %0d packets released", what, released.size(), count));
        return;
      end
    end
  endtask

  // released packets keep ISCR order, from the given position on
  task automatic check_order(input string what, input int first = 0);
    for (int index = first + 1; index < released.size(); index++) begin
      logic [21:0] step;
      step = packets[released[index]].iscr - packets[released[index - 1]].iscr;
      check(step != 0 && step < 22'h20_0000, $sformatf("%s: packet %0d (ISCR %0d) released after ISCR %0d", what,
                                                      index, packets[released[index]].iscr,
                                                      packets[released[index - 1]].iscr));
    end
  endtask


  // arrival deviations. Records are admitted one at a time in the order in which their last
  // word is taken, so each deviation belongs to the oldest record taken and not yet accounted.
  // The deviation is registered in the second of the three cycles before the decision, from
  // now in that cycle, which is four cycles before jitter_valid, and now is the time base three
  // registers late.
  localparam int DEVIATION_DELAY = 7;
  localparam int SLEW_WINDOW = 10000;

  typedef struct {
    int          index;
    longint      taken;
    logic [21:0] now;
  } taken_t;

  taken_t      taken_records [$];
  logic [21:0] base_ring [64];
  bit          deviation_mode = 1'b0;
  bit          measuring = 1'b0;
  int          measured = 0, unmeasured_after = 0;
  longint      start_now = -1, last_unmeasured_now = -1, first_measured_now = -1;
  logic [21:0] start_offset;
  logic [21:0] offset;
  bit          offset_known = 1'b0;
  int          offset_changes = 0;
  longint      change_now [$];
  longint      deviation_now [$];
  int          deviation_value [$];
  int          deviation_latest = -(1 << 22), deviation_earliest = 1 << 22;

  function automatic int signed22(input logic [21:0] value);
    return int'($signed(value));
  endfunction

  task automatic deviation_monitor();
    base_ring[cycle % 64] = time_base[25:4];
    if (deviation_mode) begin
      if (jitter_valid) take_deviation();
      for (int slice = 0; slice < 6; slice++)
        if (rec_valid[slice] && rec_ready[slice] && rec_last[slice]) begin
          taken_t record;
          record.index = sending[slice];
          record.taken = cycle;
          record.now = base_ring[cycle % 64];
          taken_records.push_back(record);
          if (start_now < 0) begin
            start_now = base_ring[cycle % 64];
            start_offset = 22'(start_now) - packets[record.index].iscr;
          end
        end
    end else if (jitter_valid && jitter_group != 0) begin
      fail($sformatf("deviation of group %0d in variant A", jitter_group));
    end
  endtask

  task automatic take_deviation();
    taken_t      record;
    packet_t     packet;
    logic [21:0] now_used, implied;
    int          e;
    check(jitter_group == 0, $sformatf("deviation of group %0d in variant A", jitter_group));

    // no record is granted while one waits for its decision, so the deviation belongs to the
    // newest record taken, and the records before it were dropped or admitted without one
    if (taken_records.size() == 0) begin
      fail("a deviation without a record taken before it");
      return;
    end
    record = taken_records.pop_back();
    settle_unmeasured();
    packet = packets[record.index];
    check(!packet.dropped, $sformatf("deviation for the record of slice %0d ISCR %0d, which must be dropped",
                                     packet.slice, packet.iscr));
    if (!measuring) first_measured_now = record.now;
    measuring = 1'b1;
    measured++;

    e = signed22(jitter_value);
    now_used = base_ring[(cycle - DEVIATION_DELAY) % 64];
    implied = now_used - packet.iscr - jitter_value;
    deviation_now.push_back(now_used);
    deviation_value.push_back(e);
    if (e > deviation_latest) deviation_latest = e;
    if (e < deviation_earliest) deviation_earliest = e;

    if (!offset_known) begin
      // the offset from the group start, lowered in ACQUIRE by at most the start's own slack
      check(signed22(implied - start_offset) inside {[-4:2]},
            $sformatf("first deviation implies offset %0d, the group start gives %0d", implied, start_offset));
      offset = implied;
      offset_known = 1'b1;
      change_now.push_back(now_used);
    end else if (implied != offset) begin
      string fitting = "";
      for (int delay = 2; delay < 40; delay++)
        if (base_ring[(cycle - delay) % 64] - packet.iscr - jitter_value == offset)
          fitting = {fitting, $sformatf(" %0d", delay)};
      note($sformatf("deviation %0d of slice %0d taken %0d cycles before it implies offset %0d, not %0d; now from%s cycles before it gives the offset",
                     e, packet.slice, cycle - record.taken, implied, offset, fitting));
      check_slew(signed22(implied - offset), now_used);
      offset = implied;
    end
  endtask

  task automatic settle_unmeasured();
    while (taken_records.size() > 0) begin
      packet_t packet = packets[taken_records[0].index];
      if (!packet.dropped) begin
        if (measuring) fail($sformatf("record of slice %0d ISCR %0d admitted in TRACK without a deviation",
                                      packet.slice, packet.iscr));
        else last_unmeasured_now = taken_records[0].now;
      end
      void'(taken_records.pop_front());
    end
  endtask

  // a slew moves the offset by one at a window boundary, against the sign of the smallest e of
  // the window that ended there; the boundary lies between the last deviation with the old
  // offset and this one
  task automatic check_slew(input int step, input logic [21:0] now_used);
    int     count = deviation_now.size();
    longint previous = deviation_now[count - 2];
    longint current = now_used;
    bit     seen_negative = 1'b0, all_positive = 1'b1;
    offset_changes++;
    check(step == 1 || step == -1, $sformatf("offset moved by %0d at now %0d", step, current));
    check(current - change_now[change_now.size() - 1] >= SLEW_WINDOW - 1,
          $sformatf("offset moved at now %0d, %0d units after its last move", current,
                    current - change_now[change_now.size() - 1]));
    change_now.push_back(current);
    for (int index = 0; index < count - 1; index++) begin
      if (deviation_now[index] > previous - SLEW_WINDOW && deviation_value[index] < 0) seen_negative = 1'b1;
      if (deviation_now[index] >= current - SLEW_WINDOW && deviation_value[index] <= 0) all_positive = 1'b0;
    end
    if (step > 0) check(all_positive, $sformatf("offset raised at now %0d after a window with e of 0 or below", current));
    else check(seen_negative, $sformatf("offset lowered at now %0d after a window without a negative e", current));
  endtask

  task automatic clear_state();
    packets.delete();
    released.delete();
    was_released.delete();
    find_index.delete();
    gaps_released.delete();
    release_time.delete();
    members.delete();
    foreach (to_send[slice]) to_send[slice].clear();
    late = 0;
    absent = 0;
    overflow = 0;
    packet_out = 0;
    group_gap = 0;
    reacquire = 0;
    lost_write = 0;
    retry_read = 0;
    record_lost = 0;
    foreach (absent_slice[slice]) absent_slice[slice] = 0;
    foreach (record_lost_slice[slice]) record_lost_slice[slice] = 0;
    foreach (delivered[slice]) delivered[slice] = 0;
  endtask

  task automatic reset_merger();
    source_stop = 1'b1;
    #1.0;
    rst_n = 1'b0;
    hr_epoch++;
    commands.delete();
    repeat (5) @(posedge clk);
    #0.05;
    rec_valid = '0;
    rec_last = '0;
    rst_n = 1'b1;
    source_stop = 1'b0;
    clear_state();
    out_words.delete();
  endtask

  int skew [6];
  int delay_units;
  int time_limit_us;

  initial begin
    bench_name = "merger";
    flip_expected = $test$plusargs("flip_expected");
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    for (int slice = 0; slice < 6; slice++) begin
      to_send[slice] = new();
      slice_group[slice] = 2'd0;
    end
    delay_units = 3000;
    foreach (group_delay[group]) group_delay[group] = 22'(delay_units);
    slice_enable = 6'h3F;
    #(20.0);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // steady traffic of six slices with skews up to 600 units
    reset_merger();
    members = '{0, 1, 2, 3, 4, 5};
    skew = '{0, 600, 120, 480, 240, 360};
    make_traffic(180, 40, skew, now + 22'd100);
    wait_released(releasable(180), 180 * 40 + 600 + delay_units + 4000, "steady traffic");
    check_order("steady traffic");
    check(gaps_released.size() == 1 && gaps_released[0] == released[0],
          $sformatf("steady traffic: %0d packets with ts_gap, expected only the first", gaps_released.size()));
    check(late == 0 && overflow == 0 && reacquire == 1,
          $sformatf("steady traffic: late %0d overflow %0d reacquire %0d", late, overflow, reacquire));
    check(packet_out == released.size() && group_gap == gaps_released.size(),
          $sformatf("steady traffic: %0d packet and %0d gap events for %0d packets and %0d gaps", packet_out,
                    group_gap, released.size(), gaps_released.size()));
    begin
      // the offset follows the earliest member, so a packet is due at its ISCR plus D
      int early;
      early = 0;
      foreach (released[index])
        if (22'(release_time[released[index]] - packets[released[index]].iscr - 22'(delay_units) + 22'd8) >= 22'h20_0000)
          early++;
      check(early == 0, $sformatf("steady traffic: %0d packets released before their release time", early));
    end

    // one slice falls silent: the group holds for at most HOLD_LIMIT, marks
    // it absent and goes on with a gap, and every packet of the other slice
    // comes out
    reset_merger();
    members = '{0, 1};
    skew = '{0, 50, 0, 0, 0, 0};
    make_traffic(40, 40, skew, now + 22'd100);
    wait_released(10, 40 * 40 + delay_units + 4000, "before the hold");
    begin
      int unsent;
      unsent = to_send[1].size();
      to_send[1].clear();
      members = '{0};
      make_traffic(40, 40, skew, packets[packets.size() - 1].iscr + 22'd40);
      wait_released(packets.size() - unsent, 80 * 40 + delay_units + HOLD_LIMIT + 4000, "after the hold");
      check(absent_slice[1] == 1, $sformatf("%0d absence events for the silent slice", absent_slice[1]));
      check(gaps_released.size() == 2, $sformatf("%0d gaps for a group start and one hold", gaps_released.size()));
      check_order("hold");
    end

    // a HyperRAM restart while a record write is in flight loses only
    // records whose writes had not completed, and nothing released is altered
    reset_merger();
    members = '{0, 1};
    skew = '{0, 80, 0, 0, 0, 0};
    make_traffic(60, 40, skew, now + 22'd100);
    repeat (1000 * CYCLES_PER_UNIT) @(posedge clk);
    @(posedge clk iff (hr_cmd_valid && hr_cmd_ready && hr_cmd_write));
    repeat ($urandom_range(2, 40)) @(posedge clk);
    pulse_hr_restart();
    begin
      int waited;
      waited = 0;
      while (released.size() + lost_write < releasable(60) && waited < (60 * 40 + delay_units + 6000) * CYCLES_PER_UNIT) begin
        @(posedge clk);
        waited++;
      end
    end
    check(released.size() + lost_write >= releasable(60),
          $sformatf("HyperRAM restart: %0d released and %0d lost of %0d", released.size(), lost_write,
                    releasable(60)));
    check(lost_write >= 1, "no record lost by a restart during a write");

    // the lost records are pulsed per slice, each slice one per cycle, within 24 cycles
    check(record_lost == lost_write, $sformatf("HyperRAM restart: %0d records lost by slice, %0d lost writes",
                                               record_lost, lost_write));
    check(last_record_lost - restart_cycle <= 24 && (record_lost == 0 || last_record_lost > restart_cycle),
          $sformatf("HyperRAM restart at cycle %0d: last lost record pulsed at cycle %0d", restart_cycle,
                    last_record_lost));
    for (int slice = 0; slice < 2; slice++) begin
      int kept;
      kept = 0;
      foreach (released[index]) kept += packets[released[index]].slice == slice;
      check(record_lost_slice[slice] <= delivered[slice] - kept,
            $sformatf("HyperRAM restart: %0d records of slice %0d lost, %0d delivered and %0d released", record_lost_slice[slice],
                      slice, delivered[slice], kept));
    end
    check(retry_read <= 4, $sformatf("%0d reads repeated for two slices of two buffers", retry_read));
    check_order("HyperRAM restart");

    // a time base restart keeps the release times, drops nothing and flags a gap
    reset_merger();
    members = '{0, 1};
    skew = '{0, 80, 0, 0, 0, 0};
    make_traffic(60, 40, skew, now + 22'd100);
    wait_released(20, 60 * 40 + delay_units + 4000, "before the time base restart");
    begin
      int gaps_before;
      gaps_before = gaps_released.size();
      @(posedge clk);
      #0.1;
      time_base = time_base - 48'd16_000_000;
      foreach (packets[index]) begin
        packets[index].arrival -= 22'd1_000_000;
      end
      time_restart = 1'b1;
      @(posedge clk);
      #0.1;
      time_restart = 1'b0;
      wait_released(releasable(60), 60 * 40 + delay_units + 4000, "after the time base restart");
      check(late == 0, $sformatf("%0d packets late after a time base restart", late));
      check(gaps_released.size() == gaps_before + 1, "no single gap after the time base restart");
      check(reacquire == 2, $sformatf("%0d reacquire events for a start and a restart", reacquire));
      check_order("time base restart");
    end

    // protocol-model case 1, scaled: slice 1 joins after the group started
    // from slice 0, with packets 900 units earlier against their ISCR, and
    // the offset follows it down without reordering or dropping anything
    reset_merger();
    members = '{0, 1};
    skew = '{1000, 100, 0, 0, 0, 0};
    make_traffic(80, 40, skew, now + 22'd100);
    repeat (12) void'(to_send[1].pop());
    begin
      int waited;
      waited = 0;
      while (released.size() < releasable(80) - 12 && waited < (80 * 40 + 1000 + delay_units + 4000) * CYCLES_PER_UNIT) begin
        @(posedge clk);
        waited++;
      end
      check(released.size() >= releasable(80) - 12, $sformatf("late joiner: %0d of %0d packets released",
                                                              released.size(), releasable(80) - 12));
      check(late == 0, $sformatf("late joiner: %0d packets dropped as late", late));
      check(gaps_released.size() == 1, $sformatf("late joiner: %0d packets flagged", gaps_released.size()));
      check_order("late joiner");
    end

    // protocol-model case 4, scaled: slice 1 runs D + HOLD_LIMIT behind, so
    // every one of its packets is older than the release point and dropped
    reset_merger();
    members = '{0, 1};
    skew = '{0, delay_units + HOLD_LIMIT + 3000, 0, 0, 0, 0};
    make_traffic(400, 100, skew, now + 22'd100);
    repeat ((400 * 100 + delay_units + 2000) * CYCLES_PER_UNIT) @(posedge clk);
    begin
      int slice_one_out;
      slice_one_out = 0;
      foreach (released[index]) slice_one_out += packets[released[index]].slice == 1;
      check(delivered[1] > 0, "slice 1 delivered nothing");
      check(late == delivered[1], $sformatf("slice far behind: %0d late drops for %0d packets", late, delivered[1]));
      check(slice_one_out == 0, $sformatf("slice far behind: %0d of its packets released", slice_one_out));
      check(released.size() >= delivered[0] - 1, $sformatf("slice far behind: %0d of %0d packets of slice 0 released",
                                                            released.size(), delivered[0]));
      check_order("slice far behind");
    end

    // protocol-model case 2: the headend ISCR count steps back by 1 s with
    // both slices present. Packets with a falling ISCR are dropped as late,
    // both slices are marked absent a hold after their last good packet, and
    // the next packet starts a new group.
    reset_merger();
    members = '{0, 1};
    skew = '{0, 80, 0, 0, 0, 0};
    make_traffic(40, 40, skew, now + 22'd100);
    begin
      int          good, restart_at;
      logic [21:0] resume;
      good = packets.size();
      resume = packets[good - 1].iscr + 22'd40;
      make_traffic(1100, 40, skew, resume - 22'd1_687_500);
      for (int index = good; index < packets.size(); index++) packets[index].arrival += 22'd1_687_500;
      repeat ((1140 * 40 + delay_units + 2000) * CYCLES_PER_UNIT) @(posedge clk);
      restart_at = -1;
      foreach (released[index]) if (index > 0 && packets[released[index]].iscr < packets[released[index - 1]].iscr
                                    && restart_at < 0) restart_at = index;
      check(late > 0, "ISCR step back: no packet dropped as late");
      check(reacquire == 2, $sformatf("ISCR step back: %0d group starts, expected 2", reacquire));
      check(absent_slice[0] == 1 && absent_slice[1] == 1,
            $sformatf("ISCR step back: absence events %0d and %0d", absent_slice[0], absent_slice[1]));
      check(restart_at > 0 && gaps_released.size() >= 2, "ISCR step back: no new group after the hold");
      for (int index = 0; index < good; index++)
        check(was_released.exists(index) || index >= good - 1, $sformatf("ISCR step back: good packet %0d lost", index));
      if (restart_at > 0) begin
        check_order("ISCR step back, new group", restart_at);
        for (int index = 1; index < restart_at; index++)
          check(packets[released[index]].iscr > packets[released[index - 1]].iscr,
                "ISCR step back: order broken before the new group");
      end
    end

    // arrival deviations: slice 1 runs 300 units behind, then 20 of its packets carry ISCRs 500
    // units early, of which the first 6 fall behind its newest ISCR and are dropped as late, and
    // slice 0's ISCRs move 200 units late from packet 700 on. The time base runs 16 cycles per
    // unit, so that ACQUIRE and a slew window pass within the case.
    reset_merger();
    time_step = 1;
    taken_records.delete();
    deviation_now.delete();
    deviation_value.delete();
    change_now.delete();
    measuring = 1'b0;
    offset_known = 1'b0;
    measured = 0;
    offset_changes = 0;
    start_now = -1;
    last_unmeasured_now = -1;
    deviation_latest = -(1 << 22);
    deviation_earliest = 1 << 22;
    members = '{0, 1};
    skew = '{0, 300, 0, 0, 0, 0};
    begin
      int          drops, waited, late_released, lowered, held;
      logic [21:0] newest;
      make_traffic(1000, 40, skew, now + 22'd20);
      drops = 0;
      newest = packets[1].iscr;
      for (int index = 0; index < packets.size(); index++) begin
        if (packets[index].slice == 0 && index >= 700) packets[index].iscr += 22'd200;
        if (packets[index].slice != 1) continue;
        if (index >= 560 && index < 600) packets[index].iscr -= 22'd500;
        if (index > 1 && 22'(packets[index].iscr - newest - 1) >= 22'h20_0000) begin
          packets[index].dropped = 1'b1;
          drops++;
        end else begin
          newest = packets[index].iscr;
        end
      end
      // packets later than the other member's newest wait for its absence
      held = 0;
      for (int slice = 0; slice < 2; slice++) begin
        logic [21:0] other_newest;
        other_newest = packets[1 - slice].iscr;
        foreach (packets[index])
          if (packets[index].slice != slice && !packets[index].dropped
              && 22'(packets[index].iscr - other_newest) < 22'h20_0000) other_newest = packets[index].iscr;
        foreach (packets[index])
          if (packets[index].slice == slice && !packets[index].dropped
              && 22'(packets[index].iscr - other_newest - 1) < 22'h20_0000) held++;
      end
      deviation_mode = 1'b1;
      waited = 0;
      while (released.size() < 1000 - drops - held && waited < (1000 * 40 + delay_units + 4000) * 16) begin
        @(posedge clk);
        waited++;
      end
      repeat (200) @(posedge clk);
      deviation_mode = 1'b0;
      settle_unmeasured();
      late_released = 0;
      foreach (released[index]) late_released += packets[released[index]].dropped;
      check(drops == 6 && late == drops, $sformatf("deviations: %0d late drops, %0d expected", late, drops));
      check(late_released == 0, $sformatf("deviations: %0d packets released that must be dropped", late_released));
      check(released.size() >= 1000 - drops - held,
            $sformatf("deviations: %0d of %0d packets released", released.size(), 1000 - drops - held));
      check(measured > 100, $sformatf("deviations: only %0d measured", measured));
      check(22'(first_measured_now - start_now) >= SLEW_WINDOW && 22'(last_unmeasured_now - start_now) < 2 * SLEW_WINDOW,
            $sformatf("deviations: ACQUIRE from now %0d, last record without a deviation at %0d, first with one at %0d",
                      start_now, last_unmeasured_now, first_measured_now));
      check(deviation_latest >= 795 && deviation_latest <= 806,
            $sformatf("deviations: latest %0d units, the shifted packets of slice 1 arrive about 800 late", deviation_latest));
      check(deviation_earliest >= -205 && deviation_earliest <= -195,
            $sformatf("deviations: earliest %0d units, the shifted packets of slice 0 arrive about 200 early",
                      deviation_earliest));
      lowered = 0;
      foreach (change_now[index]) if (index > 0 && 22'(change_now[index] - packets[700].arrival) < 22'h20_0000) lowered++;
      check(lowered >= 1, $sformatf("deviations: the offset never moved after slice 0 ran early (%0d moves in all)",
                                    offset_changes));
      note($sformatf("deviations: group start at now %0d, last record without a deviation taken at %0d, first with one at %0d",
                     start_now, last_unmeasured_now, first_measured_now));
      note($sformatf("deviations: %0d measured from %0d to %0d units, %0d offset moves, %0d late drops", measured,
                     deviation_earliest, deviation_latest, offset_changes, late));
    end
    time_step = TIME_STEP;

    // a reset in mid-traffic, and a record offered in the first cycle after it
    reset_merger();
    members = '{0, 1};
    skew = '{0, 80, 0, 0, 0, 0};
    make_traffic(40, 40, skew, now + 22'd100);
    wait_released(10, 40 * 40 + delay_units + 4000, "before the reset");
    reset_merger();
    members = '{0, 1};
    make_traffic(20, 40, skew, now - 22'd100);
    wait_released(releasable(20), 20 * 40 + delay_units + 4000, "after the reset");
    check(gaps_released.size() >= 1 && gaps_released[0] == released[0], "no group start after the reset");
    check_order("after the reset");

    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 80000;
    #(time_limit_us * 1000.0);
    time_out("merger");
  end

endmodule
