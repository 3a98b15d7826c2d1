`timescale 1ns/1ps

module tb_deinterleaver;
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  // one instance per variant, both fed from one message bus
  logic        msg_valid [2];
  link_msg_t   msg;
  logic        link_sync [2];
  logic        cell_valid [2];
  logic [31:0] cell_data [2];
  logic        frame_start [2];
  logic [3:0]  constellation [2];
  logic [3:0]  rate [2];
  logic        frame_abort [2];
  logic        outage_end [2];
  logic        locked [2];
  logic        ev_block_ok [2];
  logic        ev_block_bad_mode [2];
  logic        ev_block_dropped [2];

  for (genvar variant = 0; variant < 2; variant++) begin : gen_dut
    deinterleaver #(.VARIANT(variant), .SLICE(variant)) dut (
      .clk(clk), .rst_n(rst_n), .msg_valid(msg_valid[variant]), .msg(msg), .link_sync(link_sync[variant]),
      .cell_valid(cell_valid[variant]), .cell_data(cell_data[variant]), .frame_start(frame_start[variant]),
      .constellation(constellation[variant]), .rate(rate[variant]), .frame_abort(frame_abort[variant]),
      .outage_end(outage_end[variant]), .locked(locked[variant]), .ev_block_ok(ev_block_ok[variant]),
      .ev_block_bad_mode(ev_block_bad_mode[variant]), .ev_block_dropped(ev_block_dropped[variant])
    );
  end

  // a vector file: messages with idle gaps and link_sync steps, then the
  // ordered output list
  typedef struct {
    logic [39:0] value;
    int          idle_before;
    int          sync_steps;
    logic [7:0]  sync_levels;
  } message_t;

  message_t    messages [$];
  longint      outputs [$];
  int          active = 0;
  int          expected_ok, expected_bad_mode, expected_dropped, expected_locked;

  localparam longint START = 64'h1 << 40;
  localparam longint ABORT = 64'h1 << 41;
  localparam longint MARK  = 64'h1 << 8;

  // after a fall of link_sync the bench waits longer than the unit holds the
  // fall back, so that the next message comes after the fall has acted
  localparam int SYNC_QUIET = 48;

  task automatic read_vector_file(input string path);
    int    fd, line_number, count, variant_code, constellation_code, rate_code, mark_code, level;
    string line;
    int    idle, sync_steps;
    logic [7:0] sync_levels;
    messages.delete();
    outputs.delete();
    expected_locked = -1;
    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, 0, "cannot open");
    idle = 0;
    sync_steps = 0;
    sync_levels = '0;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [7:0]  head;
      logic [31:0] data;
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "V": begin
          if ($sscanf(line, "V %d", variant_code) != 1) vector_error(path, line_number, "bad V line");
          active = variant_code;
        end
        "M": begin
          message_t message;
          if ($sscanf(line, "M %h %h", head, data) != 2) vector_error(path, line_number, "bad M line");
          message.value = {head, data};
          message.idle_before = idle;
          message.sync_steps = sync_steps;
          message.sync_levels = sync_levels;
          messages.push_back(message);
          idle = 0;
          sync_steps = 0;
        end
        "I": if ($sscanf(line, "I %d", count) == 1) idle = count; else vector_error(path, line_number, "bad I line");
        "L": begin
          if ($sscanf(line, "L %d", level) != 1 || level > 1 || sync_steps == 8)
            vector_error(path, line_number, "bad L line");
          sync_levels[sync_steps] = level[0];
          sync_steps++;
        end
        "S": begin
          if ($sscanf(line, "S %d %d %d", constellation_code, rate_code, mark_code) != 3 || mark_code > 1)
            vector_error(path, line_number, "bad S line");
          outputs.push_back(START | (mark_code != 0 ? MARK : 0) | (constellation_code << 4) | rate_code);
        end
        "C": begin
          if ($sscanf(line, "C %h", data) != 1) vector_error(path, line_number, "bad C line");
          outputs.push_back(longint'(data));
        end
        "A": outputs.push_back(ABORT);
        "X": if ($sscanf(line, "X block_ok %d block_bad_mode %d block_dropped %d locked %d", expected_ok,
                         expected_bad_mode, expected_dropped, expected_locked) != 4)
               vector_error(path, line_number, "bad X line");
        default: vector_error(path, line_number, "unknown line");
      endcase
    end
    $fclose(fd);
    if (messages.size() == 0 || expected_locked < 0) vector_error(path, line_number, "no messages or no X line");
    if (sync_steps != 0) vector_error(path, line_number, "L line after the last message");
  endtask

  task automatic vector_error(input string path, input int line_number, input string message);
    $display("deinterleaver: %s line %0d: %s", path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  // output monitor against the ordered list
  int  position = 0;
  int  ok_seen, bad_mode_seen, dropped_seen;
  int  mismatches = 0;
  bit  flip_expected;

  task automatic expect_item(input longint item, input string what);
    longint wanted;
    if (position >= outputs.size()) begin
      fail($sformatf("%s beyond the %0d expected output items", what, outputs.size()));
      return;
    end
    wanted = outputs[position];
    if (flip_expected && position == 1000) wanted ^= 1;
    if (item != wanted && mismatches < 10) begin
      fail($sformatf("output item %0d is %s %h, expected %h", position, what, item, wanted));
    end else if (item != wanted) begin
      failed++;
    end else begin
      passed++;
    end
    if (item != wanted) mismatches++;
    position++;
  endtask

  // the lost-block mark as c2rx_core forms it from the events: the first
  // frame read out of the next block stored after a refused or dropped block
  bit block_lost, stored_marked, mark_armed;

  // an abort with no frame open can only end an outage, because a cut aborts
  // only inside a frame. Inside a frame a BLOCK_START out of sequence also
  // ends one, so there only the count of outage ends decides.
  int ends_seen;
  int frame_cells_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (outage_end[0] || outage_end[1]) fail("outage_end during reset");
    end else begin
      ok_seen += ev_block_ok[active];
      bad_mode_seen += ev_block_bad_mode[active];
      dropped_seen += ev_block_dropped[active];
      if (outage_end[active]) begin
        ends_seen++;
        if (!frame_abort[active]) fail($sformatf("outage_end without frame_abort at output item %0d", position));
      end
      if (frame_abort[active]) begin
        if (frame_cells_out == 0 && !outage_end[active])
          fail($sformatf("frame_abort with no frame open and without outage_end at output item %0d", position));
        frame_cells_out = 0;
        expect_item(ABORT, "abort");
      end
      if (cell_valid[active]) begin
        if (frame_start[active])
          expect_item(START | (mark_armed && stored_marked ? MARK : 0) | (constellation[active] << 4)
                      | rate[active], "frame start");
        expect_item(longint'(cell_data[active]), "cell");
        frame_cells_out = frame_start[active] ? 1 : frame_cells_out + 1;
        if (frame_cells_out == cells_per_frame(constellation[active])) frame_cells_out = 0;
      end
      if (cell_valid[1 - active] || frame_abort[1 - active] || outage_end[1 - active])
        fail("output from the idle instance");

      if (ev_block_ok[active]) begin
        stored_marked = block_lost || ev_block_bad_mode[active] || ev_block_dropped[active];
        block_lost = 1'b0;
        mark_armed = 1'b1;
      end else begin
        if (ev_block_bad_mode[active] || ev_block_dropped[active]) block_lost = 1'b1;
        if (cell_valid[active] && frame_start[active]) mark_armed = 1'b0;
      end
    end
  end

  // outage state followed from the messages sent, to count the outage ends
  bit          in_outage, number_free, receiving, stored, link_sync_before;
  logic [15:0] number_next;
  int          received, length;
  int          ends_expected;

  function automatic void begin_outage();
    in_outage = 1'b1;
    number_free = 1'b1;
    receiving = 1'b0;
    stored = 1'b0;
  endfunction

  function automatic void track(input link_msg_t message);
    case (message.cmd)
      CMD_LOCK:
        if (!message.data[0]) begin
          if (!in_outage) begin_outage();
        end else if (in_outage) begin
          in_outage = 1'b0;
          ends_expected++;
        end
      CMD_BLOCK_START: begin
        if (in_outage) begin
          in_outage = 1'b0;
          ends_expected++;
        end else if (!number_free && message.data[15:0] != number_next) begin
          ends_expected++;
          receiving = 1'b0;
          stored = 1'b0;
        end
        number_free = 1'b0;
        number_next = message.data[15:0] + 16'd1;
        if (receiving) stored = 1'b0;
        receiving = mode_allowed(active, message.data[31:28], message.data[27:24]);
        received = 0;
        length = block_length(message.data[31:28]);
      end
      CMD_CELL:
        if (receiving && !in_outage) begin
          received++;
          if (received == length) begin
            receiving = 1'b0;
            stored = 1'b1;
          end
        end
      default: ;
    endcase
  endfunction

  // every call starts just after a clock edge, so that each message is seen
  // on exactly one edge
  int gap_limit = 3;

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic send_messages(input int first, input int last);
    idle_cycles(1);
    for (int index = first; index < last; index++) begin
      for (int step = 0; step < messages[index].sync_steps; step++) begin
        link_sync[active] = messages[index].sync_levels[step];
        if (!messages[index].sync_levels[step]) begin
          if (link_sync_before) begin_outage();
          idle_cycles(SYNC_QUIET);
        end
        link_sync_before = messages[index].sync_levels[step];
      end
      if (messages[index].idle_before >= 100_000 && (receiving || stored) && !in_outage) begin_outage();
      idle_cycles(messages[index].idle_before);
      if (messages[index].idle_before < 100_000) idle_cycles($urandom_range(0, gap_limit));
      send_one(index);
    end
  endtask

  task automatic send_one(input int index);
    send_value(messages[index].value);
  endtask

  task automatic send_value(input logic [39:0] value);
    track(value);
    msg_valid[active] = 1'b1;
    msg = value;
    @(posedge clk);
    #0.1;
    msg_valid[active] = 1'b0;
  endtask

  task automatic clear_counts();
    position = 0;
    mismatches = 0;
    ok_seen = 0;
    bad_mode_seen = 0;
    dropped_seen = 0;
    block_lost = 1'b0;
    stored_marked = 1'b0;
    mark_armed = 1'b0;
    ends_seen = 0;
    frame_cells_out = 0;
    ends_expected = 0;
    in_outage = 1'b0;
    number_free = 1'b1;
    receiving = 1'b0;
    stored = 1'b0;
    link_sync_before = 1'b1;
  endtask

  task automatic check_end(input string what);
    repeat (50) @(posedge clk);
    check(position == outputs.size(), $sformatf("%s: %0d of %0d output items seen", what, position, outputs.size()));
    check(ok_seen == expected_ok && bad_mode_seen == expected_bad_mode && dropped_seen == expected_dropped,
          $sformatf("%s: counted ok %0d bad_mode %0d dropped %0d, expected %0d %0d %0d", what, ok_seen,
                    bad_mode_seen, dropped_seen, expected_ok, expected_bad_mode, expected_dropped));
    check(locked[active] == expected_locked, $sformatf("%s: locked %0d, expected %0d", what, locked[active],
                                                       expected_locked));
    check(ends_seen == ends_expected, $sformatf("%s: %0d outage_end pulses, expected %0d", what, ends_seen,
                                                ends_expected));
  endtask

  task automatic reset_pulse();
    #1.0;
    rst_n = 1'b0;
    msg_valid[0] = 1'b0;
    msg_valid[1] = 1'b0;
    link_sync[0] = 1'b1;
    link_sync[1] = 1'b1;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    clear_counts();
  endtask

  string files [$];
  string listing;
  int    time_limit_us;

  initial begin
    bench_name = "deinterleaver";
    flip_expected = $test$plusargs("flip_expected");
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    msg_valid[0] = 1'b0;
    msg_valid[1] = 1'b0;
    link_sync[0] = 1'b1;
    link_sync[1] = 1'b1;
    msg = '0;
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("deinterleaver: no +vectors=<list file>");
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

    // each file from reset, messages at random spacing
    foreach (files[index]) begin
      read_vector_file(files[index]);
      @(posedge clk);
      reset_pulse();
      send_messages(0, messages.size());
      check_end(files[index]);
    end

    // back-to-back messages, one per cycle
    foreach (files[index]) begin
      if (files[index].substr(files[index].len() - 12, files[index].len() - 1) != "run_4096.txt") continue;
      read_vector_file(files[index]);
      gap_limit = 0;
      reset_pulse();
      send_messages(0, messages.size());
      check_end({files[index], " back to back"});
      gap_limit = 3;

      // a reset in mid-run, and the file again from its first message in
      // the first cycle after the reset ends
      reset_pulse();
      send_messages(0, $urandom_range(messages.size() / 5, messages.size() * 4 / 5));
      repeat ($urandom_range(0, 30)) @(posedge clk);
      #1.0;
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      clear_counts();
      send_one(0);
      send_messages(1, messages.size());
      check_end({files[index], " after a reset in mid-run"});

      // a reset in an outage, then a LOCK 1 that ends none
      send_value({messages[0].value[39:36], CMD_LOCK, 32'd0});
      idle_cycles(5);
      reset_pulse();
      send_value({messages[0].value[39:36], CMD_LOCK, 32'd1});
      idle_cycles(20);
      check(ends_seen == 0 && position == 0,
            $sformatf("LOCK 1 after a reset in an outage: %0d outage_end pulses and %0d output items", ends_seen,
                      position));
    end
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 100000;
    #(time_limit_us * 1000.0);
    time_out("deinterleaver");
  end

endmodule
