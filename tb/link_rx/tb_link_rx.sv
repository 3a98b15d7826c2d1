`timescale 1ns/1ps

module tb_link_rx;
  import c2rx_pkg::*;
  import tb_report_pkg::*;
  import tb_queue_pkg::*;

  localparam int LINKS = 6;
  localparam int MESSAGE_BITS = 41;
  localparam longint unsigned DROPPABLE = 64'h1 << 63;

  // idle bits sent after a stopped clock returns or a core reset ends, so
  // that the receiver's own recovery time is not part of the check
  localparam int RECOVERY_BITS = 256;

  // the capture side of the crossing leaves reset this many cap_clk cycles
  // after cap_rst_n, and a message reaches msg_valid within this many
  // core_clk cycles of its last data bit
  localparam int RELEASE_CYCLES = 2;
  localparam int LATENCY_CYCLES = 15;
  localparam realtime ALIGNED_FALL_NS = 1000.0;

  // idle bits that a front-end sends after its clock returns, before the
  // first of its lead-in messages
  localparam int LEAD_IN_IDLE_BITS = 12;

  // clocks and resets
  logic    clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    cap_rst_n = 1'b0;
  logic    pad_clk = 1'b0;
  logic    pad_data = 1'b0;
  realtime half_period = 5.0;

  always #5.0 clk = ~clk;

  // six receivers on one line, so that each sees the others' messages as
  // wrong addresses
  logic [LINKS-1:0] msg_valid, aligned, ev_framing, ev_command, ev_overflow, ev_crossing_drop;
  link_msg_t        msg [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : gen_dut
    link_rx #(.LINK(link)) dut (
      .pad_clk(pad_clk), .pad_data(pad_data), .cap_rst_n(cap_rst_n),
      .clk(clk), .rst_n(rst_n),
      .msg_valid(msg_valid[link]), .msg(msg[link]), .aligned(aligned[link]),
      .ev_framing(ev_framing[link]), .ev_command(ev_command[link]), .ev_overflow(ev_overflow[link]),
      .ev_crossing_drop(ev_crossing_drop[link])
    );
  end

  // transmitter items: idle bits, one message with its trailing idle bit, or raw bits
  typedef struct {
    byte             kind;
    longint unsigned value;
    int              length;
  } item_t;

  item_t items [$];
  int    ones_percent = 50;
  bit    clock_running = 1'b1;
  bit    abort_item = 1'b0;
  bit    uncertain = 1'b0;
  bit    end_uncertain = 1'b0;
  bit    sending_message = 1'b0;
  int    bits_sent = 0;

  function automatic item_t idle_item(input int count);
    item_t item;
    item.kind = "I";
    item.value = 0;
    item.length = count;
    return item;
  endfunction

  function automatic item_t message_item(input logic [3:0] address, input logic [3:0] command,
                                         input logic [31:0] data);
    item_t item;
    item.kind = "M";
    item.value = {1'b1, address, command, data};
    item.length = MESSAGE_BITS;
    return item;
  endfunction

  function automatic bit accepts(input int link, input longint unsigned value);
    logic [3:0] address, command;
    address = value[39:36];
    command = value[35:32];
    return address == 4'(link) && (command == CMD_CELL || command == CMD_BLOCK_START || command == CMD_LOCK);
  endfunction

  // one bit per clock edge, changed a quarter period before the edge
  task automatic put_bit(input bit value);
    while (!clock_running) @(clock_running);
    if (abort_item) return;
    pad_data = value;
    #(half_period / 2.0);
    pad_clk = ~pad_clk;
    reference_bit(value);
    bits_sent++;
    #(half_period / 2.0);
  endtask

  initial begin
    forever begin
      item_t item;
      bit    overlapped;
      abort_item = 1'b0;
      // a receiver may have counted good messages that the reference did not
      // see, so a reserved command after the idle run returns every receiver
      // in VERIFY to HUNT
      if (end_uncertain) begin
        end_uncertain = 1'b0;
        uncertain = 1'b0;
        items.push_front(idle_item(8));
        items.push_front(message_item(4'd0, 4'h0, 32'h8888_8888));
        items.push_front(idle_item(RECOVERY_BITS));
      end
      if (items.size() == 0) begin
        put_bit(1'b0);
        continue;
      end
      item = items.pop_front();

      // capture-side reset on an idle line
      if (item.kind == "Z") begin
        cap_rst_n = 1'b0;
        repeat (item.length) put_bit(1'b0);
        cap_rst_n = 1'b1;
        continue;
      end

      // random line bits
      if (item.kind == "N") begin
        repeat (item.length) put_bit($urandom_range(0, 99) < ones_percent);
        continue;
      end

      overlapped = uncertain;
      sending_message = item.kind == "M";
      for (int index = 0; index < item.length && !abort_item; index++) begin
        put_bit(item.kind == "I" ? 1'b0 : item.value[item.length - 1 - index]);
        overlapped |= uncertain;
      end
      if (item.kind == "M" && !abort_item) begin
        put_bit(1'b0);
        overlapped |= uncertain;
        if (overlapped)
          for (int link = 0; link < LINKS; link++) begin
            if (accepts(link, item.value)) begin
              expected[link].push(DROPPABLE | item.value[39:0]);
              expected_time[link].push(longint'($realtime * 1000.0));
            end
            possible_extra[link]++;
          end
      end
      sending_message = 1'b0;
    end
  end

  // bit-level reference receiver, one per link, held in HUNT while the
  // bench cannot know what the receiver saw
  localparam int GOOD_BITS = 43;
  localparam int LOCK_MESSAGES = 8;
  localparam int LOSS_ERRORS = 2;

  typedef enum {REF_HUNT, REF_VERIFY, REF_SYNC} reference_state_t;

  value_queue       expected [LINKS];
  value_queue       expected_time [LINKS];
  reference_state_t reference_state [LINKS];
  bit               reference_sync [LINKS];
  logic [42:0]      reference_recent [LINKS];
  int               reference_filled [LINKS];
  bit               reference_seeking [LINKS];
  int               reference_count [LINKS];
  int               reference_good [LINKS];
  int               reference_framing_run [LINKS];
  logic [40:0]      reference_shift [LINKS];
  longint           reference_last_time [LINKS];
  int               framing_expected [LINKS];
  int               command_expected [LINKS];
  int               possible_extra [LINKS];
  int               possible_missing [LINKS];
  longint           reference_hunt_bits [LINKS];
  int               reference_entries [LINKS];
  int               reference_second [LINKS];

  function automatic void reference_reset();
    for (int link = 0; link < LINKS; link++) begin
      reference_state[link] = REF_HUNT;
      reference_sync[link] = 1'b0;
      reference_filled[link] = 0;
      reference_seeking[link] = 1'b1;
      reference_count[link] = 0;
      reference_good[link] = 0;
      reference_framing_run[link] = 0;
    end
  endfunction

  function automatic void reference_deliver(input int link, input logic [39:0] value);
    if (accepts(link, value)) begin
      expected[link].push(value);
      expected_time[link].push(reference_last_time[link]);
    end else begin
      command_expected[link]++;
    end
  endfunction

  function automatic void reference_bit(input bit value);
    if (!cap_rst_n || uncertain) begin
      reference_reset();
      return;
    end
    for (int link = 0; link < LINKS; link++) begin
      logic [42:0] recent;
      recent = {reference_recent[link][41:0], value};
      reference_recent[link] = recent;
      if (reference_filled[link] < GOOD_BITS) reference_filled[link]++;

      if (reference_state[link] == REF_HUNT) begin
        if (reference_filled[link] == GOOD_BITS) reference_hunt_bits[link]++;
        if (reference_filled[link] == GOOD_BITS && !recent[42] && recent[41] && !recent[0]
            && accepts(link, recent[40:1])) begin
          reference_state[link] = REF_VERIFY;
          reference_entries[link]++;
          reference_good[link] = 1;
          reference_seeking[link] = 1'b1;
        end
      end else if (reference_seeking[link]) begin
        if (value) begin
          reference_seeking[link] = 1'b0;
          reference_shift[link] = 41'b1;
          reference_count[link] = 1;
        end
      end else if (reference_count[link] < MESSAGE_BITS) begin
        reference_shift[link] = {reference_shift[link][39:0], value};
        reference_count[link]++;
        if (reference_count[link] == MESSAGE_BITS)
          reference_last_time[link] = longint'($realtime * 1000.0);
      end else begin
        reference_seeking[link] = 1'b1;
        reference_count[link] = 0;
        if (reference_state[link] == REF_VERIFY) begin
          if (value || !accepts(link, reference_shift[link][39:0])) begin
            reference_state[link] = REF_HUNT;
          end else if (++reference_good[link] == 2) begin
            reference_second[link]++;
          end else if (reference_good[link] == LOCK_MESSAGES) begin
            reference_state[link] = REF_SYNC;
            reference_framing_run[link] = 0;
            reference_deliver(link, reference_shift[link][39:0]);
          end
        end else begin
          reference_deliver(link, reference_shift[link][39:0]);
          if (value) framing_expected[link]++;
          if (value || !accepts(link, reference_shift[link][39:0])) begin
            if (++reference_framing_run[link] == LOSS_ERRORS) reference_state[link] = REF_HUNT;
          end else begin
            reference_framing_run[link] = 0;
          end
        end
      end
      reference_sync[link] = reference_state[link] == REF_SYNC;
    end
  endfunction

  // receiver side
  int          framing_seen [LINKS];
  int          command_seen [LINKS];
  int          overflow_seen [LINKS];
  int          crossing_seen [LINKS];
  int          delivered [LINKS];
  bit          recording = 1'b0;
  longint unsigned record_log [$];
  int          record_link = 0;
  bit          flip_expected;

  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      framing_seen[link] += ev_framing[link];
      command_seen[link] += ev_command[link];
      overflow_seen[link] += ev_overflow[link];
      crossing_seen[link] += ev_crossing_drop[link];
      if (msg_valid[link]) receive(link, {msg[link].addr, msg[link].cmd, msg[link].data});
    end
  end

  // a received message must be the next expected one, and only droppable
  // entries may be skipped on the way to it
  task automatic receive(input int link, input logic [39:0] value);
    int match = -1;
    if (!rst_n) fail($sformatf("link %0d: message delivered during core reset", link));
    if (recording && link == record_link) record_log.push_back(value);
    for (int index = 0; index < expected[link].size(); index++)
      if (expected[link].items[index][39:0] == value) begin
        match = index;
        break;
      end
    if (flip_expected && delivered[link] == 20) match = -1;
    if (match < 0) begin
      fail($sformatf("link %0d: unexpected message %h (next expected %h)", link, value,
                     expected[link].size() > 0 ? expected[link].front() : 64'hx));
      return;
    end
    for (int index = 0; index < match; index++) begin
      longint unsigned skipped;
      skipped = expected[link].pop();
      void'(expected_time[link].pop());
      if (!(skipped & DROPPABLE)) fail($sformatf("link %0d: message %h lost", link, skipped[39:0]));
    end
    if (!(expected[link].pop() & DROPPABLE)) begin
      real latency;
      latency = $realtime - expected_time[link].front() / 1000.0;
      check(latency <= LATENCY_CYCLES * 10.0 + half_period,
            $sformatf("link %0d: message %h delivered %.1f ns after its last bit", link, value, latency));
      worst_latency = latency > worst_latency ? latency : worst_latency;
    end
    void'(expected_time[link].pop());
    if (value == first_after_reset) first_delivered = 1'b1;
    delivered[link]++;
    passed++;
  endtask

  task automatic wait_bits(input int count);
    int target = bits_sent + count;
    while (bits_sent < target) @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (items.size() > 0 || sending_message) @(posedge clk);
    wait_bits(40);
    repeat (50) @(posedge clk);
  endtask

  // every certain message arrived, and the counters agree with the reference
  task automatic settle(input string what);
    wait_quiet();
    for (int link = 0; link < LINKS; link++) begin
      int missing = 0;
      while (expected[link].size() > 0) begin
        if (!(expected[link].front() & DROPPABLE)) begin
          if (missing < 3) fail($sformatf("%s: link %0d never delivered %h", what, link, expected[link].front()));
          missing++;
        end
        void'(expected[link].pop());
        void'(expected_time[link].pop());
      end
      check(missing == 0, $sformatf("%s: link %0d lost %0d messages", what, link, missing));
      check(framing_seen[link] >= framing_expected[link] - possible_missing[link]
            && framing_seen[link] <= framing_expected[link] + possible_extra[link],
            $sformatf("%s: link %0d counted %0d framing errors, %0d expected", what, link, framing_seen[link],
                      framing_expected[link]));
      check(command_seen[link] >= command_expected[link] - possible_missing[link]
            && command_seen[link] <= command_expected[link] + possible_extra[link],
            $sformatf("%s: link %0d counted %0d address/command errors, %0d expected", what, link,
                      command_seen[link], command_expected[link]));
      check(overflow_seen[link] == 0, $sformatf("%s: link %0d counted %0d overflows", what, link, overflow_seen[link]));
      check(aligned[link] == reference_sync[link],
            $sformatf("%s: link %0d aligned %0d after idle, reference %0d", what, link, aligned[link],
                      reference_sync[link]));
    end
  endtask

  task automatic clear_counts();
    for (int link = 0; link < LINKS; link++) begin
      framing_seen[link] = 0;
      command_seen[link] = 0;
      overflow_seen[link] = 0;
      framing_expected[link] = 0;
      command_expected[link] = 0;
      possible_extra[link] = 0;
      possible_missing[link] = 0;
    end
  endtask

  // traffic, in runs of one address so that every receiver can lock
  int burst_address = 0;
  int burst_left = 0;

  function automatic item_t random_message();
    int         choice;
    logic [3:0] address, command;
    if (burst_left == 0) begin
      burst_address = $urandom_range(0, 5);
      burst_left = $urandom_range(1, 40);
    end
    burst_left--;
    choice = $urandom_range(0, 99);
    address = 4'(burst_address);
    command = choice < 90 ? CMD_CELL : choice < 94 ? CMD_BLOCK_START : CMD_LOCK;
    if ($urandom_range(0, 99) < 3) address = 4'($urandom_range(6, 15));
    if ($urandom_range(0, 99) < 3) command = 4'($urandom_range(4, 15));
    return message_item(address, command, $urandom);
  endfunction

  // mostly the one or two idle bits of a loaded link, sometimes none, which
  // makes the next start bit a framing error
  task automatic queue_traffic(input int count, input int framing_percent);
    for (int index = 0; index < count; index++) begin
      int gap;
      items.push_back(random_message());
      gap = $urandom_range(0, 99) < 60 ? 0 : $urandom_range(1, 3);
      if ($urandom_range(0, 99) < 2) gap = $urandom_range(8, 40);
      if ($urandom_range(0, 99) < framing_percent) begin
        item_t raw;
        raw.kind = "R";
        raw.value = 64'h1;
        raw.length = 1;
        items.push_back(raw);
        gap = $urandom_range(8, 20);
      end
      if (gap > 0) items.push_back(idle_item(gap));
    end
  endtask

  // each vector file starts from reset with the line idle, as in the model
  task automatic reset_quietly();
    cap_rst_n = 1'b0;
    #(50.0);
    @(negedge pad_clk);
    #0.1;
    cap_rst_n = 1'b1;
    wait_bits(64);
  endtask

  // vectors from the model
  task automatic run_vector_file(input string path);
    int     fd, link, framing, command, count;
    string  line, exp_path;
    logic [39:0] value;
    longint unsigned exp_messages [$];

    exp_path = {path.substr(0, path.len() - 5), ".exp"};
    fd = $fopen(exp_path, "r");
    if (fd == 0) vector_error(exp_path, "cannot open");
    link = -1;
    framing = -1;
    while ($fgets(line, fd) > 0) begin
      logic [7:0]  head;
      logic [31:0] data;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "LINK %d", count) == 1 && line[0] == "L") link = count;
      else if (line[0] == "X") begin
        if ($sscanf(line, "X framing %d command %d", framing, command) != 2) vector_error(exp_path, line);
      end else if ($sscanf(line, "%h %h", head, data) == 2) exp_messages.push_back({head, data});
      else vector_error(exp_path, line);
    end
    $fclose(fd);
    if (link < 0 || link >= LINKS || framing < 0) vector_error(exp_path, "no LINK or X line");
    reset_quietly();

    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, "cannot open");
    while ($fgets(line, fd) > 0) begin
      logic [7:0]  head;
      logic [31:0] data;
      string       bits;
      if (line.len() < 2 || line[0] == "#") continue;
      if (line[0] == "I" && $sscanf(line, "I %d", count) == 1) begin
        items.push_back(idle_item(count));
      end else if (line[0] == "R" && $sscanf(line, "R %s", bits) == 1) begin
        foreach (bits[index]) begin
          item_t raw;
          raw.kind = "R";
          raw.value = bits[index] == "1";
          raw.length = 1;
          items.push_back(raw);
        end
      end else if (line[0] == "Z") begin
        item_t reset;
        reset.kind = "Z";
        reset.value = 0;
        reset.length = 8;
        items.push_back(reset);
      end else if ($sscanf(line, "%h %h", head, data) == 2) begin
        items.push_back(message_item(head[7:4], head[3:0], data));
      end else begin
        vector_error(path, line);
      end
    end
    $fclose(fd);

    clear_counts();
    record_log.delete();
    record_link = link;
    recording = 1'b1;
    settle(path);
    recording = 1'b0;
    check(record_log.size() == exp_messages.size(),
          $sformatf("%s: link %0d delivered %0d messages, %0d in the vector file", path, link, record_log.size(),
                    exp_messages.size()));
    for (int index = 0; index < record_log.size() && index < exp_messages.size(); index++)
      check(record_log[index] == exp_messages[index],
            $sformatf("%s: message %0d is %h, vector file has %h", path, index, record_log[index], exp_messages[index]));
    check(framing_seen[link] == framing && command_seen[link] == command,
          $sformatf("%s: counted framing %0d command %0d, vector file has %0d and %0d", path, framing_seen[link],
                    command_seen[link], framing, command));
  endtask

  task automatic vector_error(input string path, input string line);
    $display("link_rx: %s: cannot read '%s'", path, line);
    $fatal(1, "bad vector file");
  endtask

  // false lock in random line bits. The deframer's VERIFY entries and second good
  // messages are counted inside the receivers, because nothing reaches the ports
  // before SYNC.
  int  rtl_entries [LINKS];
  int  rtl_second [LINKS];
  bit  probing = 1'b0;
  bit  aligned_seen = 1'b0;

  for (genvar link = 0; link < LINKS; link++) begin : gen_probe
    logic       verifying_last = 1'b0;
    logic [2:0] count_last = '0;

    always @(posedge pad_clk) begin
      if (probing) begin
        if (gen_dut[link].dut.u_deframer.verifying && !verifying_last) rtl_entries[link]++;
        if (gen_dut[link].dut.u_deframer.verify_count == 3'd2 && count_last == 3'd1) rtl_second[link]++;
      end
      verifying_last <= gen_dut[link].dut.u_deframer.verifying;
      count_last     <= gen_dut[link].dut.u_deframer.verify_count;
    end
  end

  always @(posedge clk) if (probing && |aligned) aligned_seen = 1'b1;

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  task automatic random_line(input longint bit_count);
    item_t  reset, idle, noise;
    int     delivered_before [LINKS];
    longint hunt_bits = 0;
    int     entries = 0, second = 0, rtl_total_entries = 0, rtl_total_second = 0;
    real    expected_entries, expected_second, first_rate, verify_rate, mean_years;

    delivered_before = delivered;
    reset.kind = "Z";
    reset.value = 0;
    reset.length = 8;
    idle = idle_item(64);
    noise.kind = "N";
    noise.value = 0;
    noise.length = int'(bit_count);
    items.push_back(reset);
    items.push_back(idle);
    wait_quiet();
    for (int link = 0; link < LINKS; link++) begin
      reference_hunt_bits[link] = 0;
      reference_entries[link] = 0;
      reference_second[link] = 0;
      rtl_entries[link] = 0;
      rtl_second[link] = 0;
    end
    aligned_seen = 1'b0;
    probing = 1'b1;
    items.push_back(noise);
    items.push_back(idle_item(64));
    wait_quiet();
    probing = 1'b0;

    for (int link = 0; link < LINKS; link++) begin
      check(delivered[link] == delivered_before[link],
            $sformatf("random line: link %0d delivered %0d messages", link, delivered[link] - delivered_before[link]));
      check(rtl_entries[link] == reference_entries[link] && rtl_second[link] == reference_second[link],
            $sformatf("random line: link %0d entered VERIFY %0d times with %0d second good messages, the rule gives %0d and %0d",
                      link, rtl_entries[link], rtl_second[link], reference_entries[link], reference_second[link]));
      hunt_bits += reference_hunt_bits[link];
      entries += reference_entries[link];
      second += reference_second[link];
      rtl_total_entries += rtl_entries[link];
      rtl_total_second += rtl_second[link];
    end
    check(!aligned_seen, "random line: a receiver reached SYNC");

    // a test in HUNT passes with 3/2048, and a message framed in VERIFY with 3/512;
    // the bounds are five standard deviations and 2% for the correlation of
    // neighbouring positions
    expected_entries = hunt_bits * 3.0 / 2048.0;
    expected_second = entries * 3.0 / 512.0;
    check(magnitude(rtl_total_entries - expected_entries) <= 5.0 * $sqrt(expected_entries) + 0.02 * expected_entries,
          $sformatf("random line: %0d VERIFY entries in %0d hunting positions, %.1f expected", rtl_total_entries,
                    hunt_bits, expected_entries));
    check(magnitude(rtl_total_second - expected_second) <= 5.0 * $sqrt(expected_second) + 1.0,
          $sformatf("random line: %0d second good messages after %0d entries, %.1f expected", rtl_total_second,
                    entries, expected_second));
    first_rate = real'(rtl_total_entries) / real'(hunt_bits);
    verify_rate = real'(rtl_total_second) / real'(rtl_total_entries);
    mean_years = 1.0 / (2.0e8 * first_rate * verify_rate ** 7) / 3.156e7;
    note($sformatf("random line: %0d hunting positions, %0d VERIFY entries (%.3e per position, 1.465e-03 derived), %0d second good messages (%.3e per message, 5.859e-03 derived), mean time to a false lock %.3g years from these rates",
                   hunt_bits, rtl_total_entries, first_rate, rtl_total_second, verify_rate, mean_years));
  endtask

  // clock and reset cases
  task automatic stop_clock_mid_message(input realtime stop_ns);
    queue_traffic(30, 0);
    wait (sending_message);
    wait_bits($urandom_range(5, 35));
    uncertain = 1'b1;
    clock_running = 1'b0;
    abort_item = 1'b1;
    items.delete();
    #(ALIGNED_FALL_NS);
    for (int link = 0; link < LINKS; link++)
      check(!aligned[link], $sformatf("link %0d still aligned %.0f ns after its clock stopped", link,
                                      ALIGNED_FALL_NS));
    #(stop_ns - ALIGNED_FALL_NS);
    end_uncertain = 1'b1;
    clock_running = 1'b1;
    queue_traffic(30, 0);
    settle("clock stopped mid-message");
  endtask

  logic [39:0] first_after_reset = '0;
  bit          first_delivered = 1'b0;
  real         worst_latency = 0.0;

  // lead-in after a stopped clock: the line is idle when the clock stops on
  // a falling edge, and the first rising edge after it carries the first of
  // idle_bits zeros, then seven LOCK messages and a BLOCK_START, which as the
  // eighth good message must be delivered
  task automatic lead_in_after_clock_stop(input int idle_bits, output bit delivered);
    logic [3:0] address;
    wait_quiet();
    @(negedge pad_clk);
    uncertain = 1'b1;
    clock_running = 1'b0;
    #(2.0 * ALIGNED_FALL_NS);
    for (int link = 0; link < LINKS; link++)
      check(!aligned[link], $sformatf("link %0d still aligned with its clock stopped", link));
    reference_reset();

    // the transmitter still holds the idle bit that it was sending
    address = 4'($urandom_range(0, 5));
    first_after_reset = {address, CMD_BLOCK_START, $urandom};
    first_delivered = 1'b0;
    if (idle_bits > 1) items.push_back(idle_item(idle_bits - 1));
    for (int index = 1; index < LOCK_MESSAGES; index++)
      items.push_back(message_item(address, CMD_LOCK, 32'(index)));
    items.push_back(message_item(address, CMD_BLOCK_START, first_after_reset[31:0]));
    items.push_back(idle_item(RECOVERY_BITS));
    uncertain = 1'b0;
    clock_running = 1'b1;
    wait_quiet();
    delivered = first_delivered;
    for (int link = 0; link < LINKS; link++) begin
      while (expected[link].size() > 0) begin
        void'(expected[link].pop());
        void'(expected_time[link].pop());
      end
    end
  endtask

  int crossings_before [LINKS];

  task automatic reset_capture_side();
    first_delivered = 1'b0;
    crossings_before = crossing_seen;
    queue_traffic(200, 0);
    wait_bits($urandom_range(200, 2000));
    #($urandom_range(0, 40) * 0.1);
    start_reset_window();
    cap_rst_n = 1'b0;
    #(200.0);

    // the capture side leaves reset two cycles after cap_rst_n, and the idle
    // bit of its first cycle already counts, so the eighth message of a run
    // that follows it at once must be delivered
    @(negedge pad_clk);
    #0.1;
    abort_item = 1'b1;
    items.delete();
    first_after_reset = {4'($urandom_range(0, 5)), CMD_CELL, $urandom};
    items.push_back(idle_item(2 * RELEASE_CYCLES + 1));
    for (int index = 1; index < LOCK_MESSAGES; index++)
      items.push_back(message_item(first_after_reset[39:36], CMD_CELL, $urandom));
    items.push_back(message_item(first_after_reset[39:36], first_after_reset[35:32], first_after_reset[31:0]));
    items.push_back(idle_item(RECOVERY_BITS));
    cap_rst_n = 1'b1;
    wait_bits(2 * RELEASE_CYCLES);
    uncertain = 1'b0;
    queue_traffic(100, 0);
    settle("capture-side reset");
    check(first_delivered, $sformatf("message %h, the eighth after a capture-side reset, was lost",
                                     first_after_reset));
    for (int link = 0; link < LINKS; link++)
      check(crossing_seen[link] == crossings_before[link] + 1,
            $sformatf("link %0d: %0d crossing drops counted for one capture-side reset", link,
                      crossing_seen[link] - crossings_before[link]));
  endtask

  task automatic reset_core_side();
    crossings_before = crossing_seen;
    queue_traffic(300, 0);
    wait_bits($urandom_range(200, 3000));
    #($urandom_range(0, 99) * 0.1);
    start_reset_window();
    rst_n = 1'b0;
    #(100.0);
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    #(300.0);
    end_uncertain = 1'b1;
    settle("core-side reset");
    for (int link = 0; link < LINKS; link++)
      check(crossing_seen[link] == crossings_before[link],
            $sformatf("link %0d: %0d crossing drops counted for a core reset", link,
                      crossing_seen[link] - crossings_before[link]));
  endtask

  // messages still on their way when a reset starts may be dropped
  task automatic start_reset_window();
    uncertain = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      foreach (expected[link].items[index]) begin
        expected[link].items[index] |= DROPPABLE;
        possible_extra[link]++;
      end
      possible_missing[link] += framing_expected[link] - framing_seen[link];
      possible_missing[link] += command_expected[link] - command_seen[link];
    end
  endtask

  int      messages;
  int      time_limit_us;
  string   listing;
  realtime half_period_choices [3] = '{5.0, 5.0 * (1.0 - 100e-6), 5.0 * (1.0 + 100e-6)};

  initial begin
    bench_name = "link_rx";
    flip_expected = $test$plusargs("flip_expected");
    for (int link = 0; link < LINKS; link++) begin
      expected[link] = new();
      expected_time[link] = new();
    end
    reference_reset();
    if (!$value$plusargs("messages=%d", messages)) messages = 4000;
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end

    #(20.0);
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    @(negedge pad_clk);
    #0.1;
    cap_rst_n = 1'b1;
    wait_bits(64);

    // model vectors
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("link_rx: no +vectors=<list file>");
      $fatal(1, "no vectors");
    end
    begin
      int    fd;
      string path;
      fd = $fopen(listing, "r");
      if (fd == 0) begin
        $display("link_rx: cannot open %s", listing);
        $fatal(1, "no vectors");
      end
      while ($fgets(path, fd) > 0) begin
        while (path.len() > 0 && (path[path.len() - 1] == "\n" || path[path.len() - 1] == " "))
          path = path.substr(0, path.len() - 2);
        if (path.len() > 0) run_vector_file(path);
      end
      $fclose(fd);
    end

    // random traffic at nominal rate and at both ends of the drift range
    foreach (half_period_choices[index]) begin
      half_period = half_period_choices[index];
      clear_counts();
      queue_traffic(messages, 2);
      settle($sformatf("traffic with a %.6f ns half period", half_period));
    end
    half_period = 5.0;

    // lead-in after the clock returns, at the least idle time of the
    // specification, or swept to find the receiver's own figure
    if ($test$plusargs("lead_in_sweep")) begin
      for (int idle_bits = 1; idle_bits <= 40; idle_bits++) begin
        bit delivered;
        clear_counts();
        lead_in_after_clock_stop(idle_bits, delivered);
        note($sformatf("lead-in after %0d idle bits: eighth message %s", idle_bits,
                       delivered ? "delivered" : "lost"));
      end
    end
    for (int trial = 0; trial < 4; trial++) begin
      bit delivered;
      clear_counts();
      lead_in_after_clock_stop(LEAD_IN_IDLE_BITS, delivered);
      check(delivered, $sformatf("BLOCK_START %h, the eighth message after %0d idle bits of a returning clock, was lost",
                                 first_after_reset, LEAD_IN_IDLE_BITS));
      settle("lead-in after a stopped clock");
    end

    // random line bits, all six receivers hunting
    begin
      int random_bits;
      if (!$value$plusargs("random_bits=%d", random_bits)) random_bits = 1_000_000;
      if (!$value$plusargs("ones_percent=%d", ones_percent)) ones_percent = 50;
      random_line(random_bits);
      ones_percent = 50;
    end

    // clock stop and resets, each alone
    clear_counts();
    stop_clock_mid_message(20_000.0);
    for (int trial = 0; trial < 3; trial++) begin
      clear_counts();
      reset_capture_side();
      clear_counts();
      reset_core_side();
    end

    for (int link = 0; link < LINKS; link++)
      check(delivered[link] > 0, $sformatf("link %0d delivered nothing", link));
    note($sformatf("longest delivery %.1f ns after the last data bit", worst_latency));
    note($sformatf("delivered %0d %0d %0d %0d %0d %0d, crossing drops counted %0d %0d %0d %0d %0d %0d",
                   delivered[0], delivered[1], delivered[2], delivered[3], delivered[4], delivered[5],
                   crossing_seen[0], crossing_seen[1], crossing_seen[2], crossing_seen[3], crossing_seen[4],
                   crossing_seen[5]));
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 20000;
    #(time_limit_us * 1000.0);
    time_out("link_rx");
  end

endmodule
