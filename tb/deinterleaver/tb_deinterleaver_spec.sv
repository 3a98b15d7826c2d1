`timescale 1ns/1ps

module tb_deinterleaver_spec #(
  parameter int VARIANT = 0
);
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam int LATENCY = 5;
  localparam int TIME_OUT = 100_000;
  localparam int SYNC_FALL_WAIT = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  logic        msg_valid = 1'b0;
  link_msg_t   msg = '0;
  logic        link_sync = 1'b1;
  logic        cell_valid;
  logic [31:0] cell_data;
  logic        frame_start;
  logic [3:0]  constellation;
  logic [3:0]  rate;
  logic        frame_abort;
  logic        outage_end;
  logic        locked;
  logic        ev_block_ok, ev_block_bad_mode, ev_block_dropped;

  deinterleaver #(.VARIANT(VARIANT), .SLICE(2)) dut (
    .clk(clk), .rst_n(rst_n), .msg_valid(msg_valid), .msg(msg), .link_sync(link_sync),
    .cell_valid(cell_valid), .cell_data(cell_data), .frame_start(frame_start),
    .constellation(constellation), .rate(rate), .frame_abort(frame_abort),
    .outage_end(outage_end), .locked(locked), .ev_block_ok(ev_block_ok), .ev_block_bad_mode(ev_block_bad_mode),
    .ev_block_dropped(ev_block_dropped)
  );

  // input items and expected output events
  typedef struct {
    bit        idle;
    bit        sync_step;
    int        cycles;
    link_msg_t message;
  } input_item_t;

  typedef struct {
    byte         kind;
    logic [31:0] value;
  } event_t;

  input_item_t stimulus [$];
  event_t      expected [$];
  int          expected_counts [4];
  string       context_name = "";

  task automatic vector_error(input string path, input int line_number, input string message);
    $display("%s: %s line %0d: %s", bench_name, path, line_number, message);
    $fatal(1, "bad vector file");
  endtask

  task automatic read_vector_file(input string path, output int file_variant);
    int          fd, line_number, value, c, r;
    int          counts [4];
    bit          has_counts;
    logic [7:0]  head;
    logic [31:0] data;
    string       line;
    input_item_t item;
    event_t      entry;

    stimulus.delete();
    expected.delete();
    has_counts = 1'b0;
    file_variant = -1;
    fd = $fopen(path, "r");
    if (fd == 0) vector_error(path, 0, "cannot open");
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "V": if ($sscanf(line, "V %d", file_variant) != 1) vector_error(path, line_number, "bad V line");
        "M": begin
          if ($sscanf(line, "M %h %h", head, data) != 2) vector_error(path, line_number, "bad M line");
          item.idle = 1'b0;
          item.sync_step = 1'b0;
          item.cycles = 0;
          item.message = {head, data};
          stimulus.push_back(item);
        end
        "I": begin
          if ($sscanf(line, "I %d", value) != 1) vector_error(path, line_number, "bad I line");
          item.idle = 1'b1;
          item.sync_step = 1'b0;
          item.cycles = value;
          item.message = '0;
          stimulus.push_back(item);
        end
        "L": begin
          if ($sscanf(line, "L %d", value) != 1 || value < 0 || value > 1)
            vector_error(path, line_number, "bad L line");
          item.idle = 1'b0;
          item.sync_step = 1'b1;
          item.cycles = value;
          item.message = '0;
          stimulus.push_back(item);
        end
        "S": begin
          if ($sscanf(line, "S %d %d", c, r) != 2) vector_error(path, line_number, "bad S line");
          entry.kind = "S";
          entry.value = {24'd0, 4'(c), 4'(r)};
          expected.push_back(entry);
        end
        "C": begin
          if ($sscanf(line, "C %h", data) != 1) vector_error(path, line_number, "bad C line");
          entry.kind = "C";
          entry.value = data;
          expected.push_back(entry);
        end
        "A": begin
          entry.kind = "A";
          entry.value = '0;
          expected.push_back(entry);
        end
        "X": begin
          if ($sscanf(line, "X block_ok %d block_bad_mode %d block_dropped %d locked %d",
                      counts[0], counts[1], counts[2], counts[3]) != 4)
            vector_error(path, line_number, "bad X line");
          expected_counts = counts;
          has_counts = 1'b1;
        end
        default: vector_error(path, line_number, "unknown line");
      endcase
    end
    $fclose(fd);
    if (file_variant < 0) vector_error(path, 1, "no V line");
    if (!has_counts) vector_error(path, line_number, "no X line");
  endtask

  // output monitor
  int         block_ok = 0;
  int         block_bad_mode = 0;
  int         block_dropped = 0;
  int         aborts = 0;
  int         cells_out = 0;
  int         mismatches = 0;
  bit         flip_expected;
  logic [7:0] cell_history = '0;

  task automatic mismatch(input string message);
    mismatches++;
    fail($sformatf("%s: %s", context_name, message));
  endtask

  // kind E is a frame_abort with outage_end, A one without
  function automatic string kind_name(input byte kind);
    case (kind)
      "A":     return "frame_abort";
      "E":     return "frame_abort with outage_end";
      "S":     return "frame start";
      default: return "cell";
    endcase
  endfunction

  function automatic bit is_abort(input byte kind);
    return kind == "A" || kind == "E";
  endfunction

  // a missing abort or frame start is reported once and skipped so that the
  // cells behind it are still compared
  task automatic expect_event(input byte kind, input logic [31:0] value);
    event_t entry;
    if (expected.size() == 0) begin
      mismatch($sformatf("%s %h with nothing more expected", kind_name(kind), value));
      return;
    end
    entry = expected[0];
    if (!is_abort(kind) && is_abort(entry.kind)) begin
      mismatch($sformatf("expected %s missing", kind_name(entry.kind)));
      void'(expected.pop_front());
      expect_event(kind, value);
      return;
    end
    if (kind == "C" && entry.kind == "S") begin
      mismatch("frame_start missing");
      void'(expected.pop_front());
      expect_event(kind, value);
      return;
    end
    if (is_abort(kind) && is_abort(entry.kind) && kind != entry.kind) begin
      mismatch($sformatf("%s where a %s was expected", kind_name(kind), kind_name(entry.kind)));
      void'(expected.pop_front());
      return;
    end
    if (kind != entry.kind) begin
      mismatch($sformatf("%s %h where a %s was expected", kind_name(kind), value, kind_name(entry.kind)));
      return;
    end
    void'(expected.pop_front());
    if (flip_expected && kind == "C" && cells_out == 1000) entry.value[5] = ~entry.value[5];
    if (entry.value != value)
      mismatch($sformatf("%s %h, expected %h (output cell %0d)", kind_name(kind), value, entry.value, cells_out));
  endtask

  // the vector files do not tell the aborts apart. An abort with no frame
  // open can only end an outage, because a cut aborts only inside a frame.
  bit vector_run = 1'b0;
  int frame_cells = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (cell_valid || frame_abort || outage_end || ev_block_ok || ev_block_bad_mode || ev_block_dropped)
        fail($sformatf("%s: output pulse during reset", context_name));
      frame_cells = 0;
    end else begin
      if (outage_end && !frame_abort) mismatch("outage_end without frame_abort");
      if (frame_abort) begin
        aborts++;
        if (vector_run && frame_cells == 0 && !outage_end)
          mismatch("frame_abort with no frame open and without outage_end");
        expect_event(outage_end && !vector_run ? "E" : "A", '0);
        frame_cells = 0;
      end
      if (cell_valid) begin
        if (!cell_history[LATENCY - 1])
          mismatch($sformatf("output cell %0d not %0d cycles after a CELL message", cells_out, LATENCY));
        if (frame_start) expect_event("S", {24'd0, constellation, rate});
        expect_event("C", cell_data);
        cells_out++;
        frame_cells = frame_start ? 1 : frame_cells + 1;
        if (frame_cells == cells_per_frame(constellation)) frame_cells = 0;
      end else if (frame_start) begin
        mismatch("frame_start without cell_valid");
      end
      block_ok += ev_block_ok;
      block_bad_mode += ev_block_bad_mode;
      block_dropped += ev_block_dropped;
    end
    cell_history = {cell_history[6:0], rst_n && msg_valid && msg.cmd == CMD_CELL};
  end

  // drivers
  task automatic present(input link_msg_t message);
    msg_valid = 1'b1;
    msg = message;
    @(posedge clk);
    #0.1;
    msg_valid = 1'b0;
    msg = link_msg_t'({$urandom, $urandom});
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // mostly back-to-back, sometimes the spacing of a loaded link, rarely long
  function automatic int random_gap();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 50) return 0;
    if (pick < 97) return $urandom_range(1, 30);
    return $urandom_range(31, 1000);
  endfunction

  task automatic restart_unit();
    #2.0;
    rst_n = 1'b0;
    link_sync = 1'b1;
    idle(5);
    expected.delete();
    block_ok = 0;
    block_bad_mode = 0;
    block_dropped = 0;
    aborts = 0;
    cells_out = 0;
    mismatches = 0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    idle(3);
  endtask

  task automatic drain_and_check(input int want_ok, input int want_bad, input int want_dropped,
                                 input bit want_locked);
    idle(LATENCY + 20);
    check(mismatches == 0, $sformatf("%s: %0d output mismatches", context_name, mismatches));
    check(expected.size() == 0, $sformatf("%s: %0d expected outputs missing, the first a %s", context_name,
                                          expected.size(), expected.size() ? kind_name(expected[0].kind) : "-"));
    check(block_ok == want_ok, $sformatf("%s: block_ok %0d, expected %0d", context_name, block_ok, want_ok));
    check(block_bad_mode == want_bad,
          $sformatf("%s: block_bad_mode %0d, expected %0d", context_name, block_bad_mode, want_bad));
    check(block_dropped == want_dropped,
          $sformatf("%s: block_dropped %0d, expected %0d", context_name, block_dropped, want_dropped));
    check(locked == want_locked, $sformatf("%s: locked %0d, expected %0d", context_name, locked, want_locked));
  endtask

  task automatic run_vector_file(input string path);
    event_t events [$];
    events = expected;
    restart_unit();
    context_name = path;
    expected = events;
    vector_run = 1'b1;
    foreach (stimulus[index]) begin
      if (stimulus[index].idle) begin
        idle(stimulus[index].cycles);
      end else if (stimulus[index].sync_step) begin
        // a fall acts after the unit's wait, before the next message
        link_sync = stimulus[index].cycles != 0;
        if (!link_sync) idle(SYNC_FALL_WAIT + 1 + $urandom_range(1, 40));
      end else begin
        present(stimulus[index].message);
        if (index + 1 < stimulus.size() && !stimulus[index + 1].idle && !stimulus[index + 1].sync_step)
          idle(random_gap());
      end
    end
    drain_and_check(expected_counts[0], expected_counts[1], expected_counts[2], expected_counts[3] != 0);
    vector_run = 1'b0;
  endtask

  // own blocks, interleaved by the headend rule: data cell n is sent in position (G n) mod L
  function automatic link_msg_t make_message(input logic [3:0] command, input logic [31:0] data);
    return {4'd2, command, data};
  endfunction

  function automatic logic [31:0] data_cell(input int tag, input int n);
    return {tag[7:0], 8'(n >> 16) ^ 8'h5A, n[15:0]};
  endfunction

  task automatic send_block(input logic [3:0] mode, input logic [3:0] code_rate, input int tag,
                            input int number);
    int length;
    int data_of [];
    length = block_length(mode);
    data_of = new[length];
    for (int n = 0; n < length; n++) data_of[(INTERLEAVER_G * n) % length] = n;
    present(make_message(CMD_BLOCK_START, {mode, code_rate, 8'd0, 16'(number)}));
    for (int position = 0; position < length; position++) begin
      idle($urandom_range(0, 3));
      present(make_message(CMD_CELL, data_cell(tag, data_of[position])));
    end
  endtask

  // the first cells of a block, sent in headend order
  task automatic send_partial(input logic [3:0] mode, input logic [3:0] code_rate, input int tag,
                              input int number, input int cells);
    present(make_message(CMD_BLOCK_START, {mode, code_rate, 8'd0, 16'(number)}));
    send_cells(mode, tag, 0, cells);
  endtask

  // positions first to last - 1 of a block, in headend order
  task automatic send_cells(input logic [3:0] mode, input int tag, input int first, input int last);
    int length;
    int data_of [];
    length = block_length(mode);
    data_of = new[length];
    for (int n = 0; n < length; n++) data_of[(INTERLEAVER_G * n) % length] = n;
    for (int position = first; position < last; position++) begin
      idle($urandom_range(0, 3));
      present(make_message(CMD_CELL, data_cell(tag, data_of[position])));
    end
  endtask

  task automatic expect_block(input logic [3:0] mode, input logic [3:0] code_rate, input int tag);
    expect_partial(mode, code_rate, tag, block_length(mode));
  endtask

  task automatic expect_partial(input logic [3:0] mode, input logic [3:0] code_rate, input int tag,
                                input int cells);
    event_t entry;
    for (int n = 0; n < cells; n++) begin
      if (n % cells_per_frame(mode) == 0) begin
        entry.kind = "S";
        entry.value = {24'd0, mode, code_rate};
        expected.push_back(entry);
      end
      entry.kind = "C";
      entry.value = data_cell(tag, n);
      expected.push_back(entry);
    end
  endtask

  task automatic expect_abort();
    event_t entry;
    entry.kind = "A";
    entry.value = '0;
    expected.push_back(entry);
  endtask

  task automatic expect_outage_end();
    event_t entry;
    entry.kind = "E";
    entry.value = '0;
    expected.push_back(entry);
  endtask

  logic [3:0] run_mode, run_rate;

  // a reset in mid-block, then a BLOCK_START in the first cycle after the reset ends
  task automatic reset_in_mid_block();
    restart_unit();
    context_name = "reset in mid-block";
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h11, 0);
    expect_block(run_mode, run_rate, 8'h11);
    fork
      send_block(run_mode, run_rate, 8'h12, 1);
      begin
        idle($urandom_range(2000, 3000));
        #1.3;
        rst_n = 1'b0;
        expected.delete();
      end
    join_any
    idle(7);
    check(!cell_valid && !frame_start && !frame_abort, "reset in mid-block: outputs not cleared in reset");
    wait fork;
    block_ok = 0;
    block_bad_mode = 0;
    block_dropped = 0;
    rst_n = 1'b1;
    send_block(run_mode, run_rate, 8'h13, 2);
    expect_block(run_mode, run_rate, 8'h13);
    send_block(run_mode, run_rate, 8'h14, 3);
    drain_and_check(2, 0, 0, 1'b0);
    present(make_message(CMD_LOCK, 32'd1));
    idle(3);
    check(locked, "reset in mid-block: LOCK after the reset not taken");
  endtask

  // no message for just under and just over 1 ms
  task automatic overdue_block();
    restart_unit();
    context_name = "message gap below the time-out";
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h21, 0);
    idle(TIME_OUT - 50 - 1);
    expect_block(run_mode, run_rate, 8'h21);
    send_block(run_mode, run_rate, 8'h22, 1);
    drain_and_check(2, 0, 0, 1'b1);

    context_name = "overdue stored block";
    idle(TIME_OUT + 50 - 1);
    check(block_dropped == 1, $sformatf("%s: %0d blocks dropped by the time-out, expected 1", context_name,
                                        block_dropped));
    expect_outage_end();
    send_block(run_mode, run_rate, 8'h23, 2);
    expect_block(run_mode, run_rate, 8'h23);
    send_block(run_mode, run_rate, 8'h24, 3);
    expect_block(run_mode, run_rate, 8'h24);
    send_block(run_mode, run_rate, 8'h25, 4);
    drain_and_check(5, 0, 1, 1'b1);
  endtask

  // a refused pair between two blocks of one run leaves the run intact
  task automatic refused_pair();
    logic [3:0] bad_rate;
    bad_rate = VARIANT == 0 ? RATE_4_5 : RATE_5_6;
    restart_unit();
    context_name = $sformatf("refused pair 4096-QAM rate code %0d", bad_rate);
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h31, 0);
    send_block(QAM4096, bad_rate, 8'h32, 1);
    expect_block(run_mode, run_rate, 8'h31);
    send_block(run_mode, run_rate, 8'h33, 2);
    drain_and_check(2, 1, 0, 1'b1);
  endtask

  // messages presented up to 32 cycles after link_sync falls are handled
  // before the fall, and the fall then acts in the first cycle without one
  task automatic sync_fall_timing(input int delay, input bit taken);
    int head_cells;
    restart_unit();
    context_name = $sformatf("cell %0d cycles after a fall of link_sync", delay);
    head_cells = 1000;
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h41, 0);
    expect_partial(run_mode, run_rate, 8'h41, head_cells + (taken ? 1 : 0));
    expect_abort();
    send_partial(run_mode, run_rate, 8'h42, 1, head_cells);
    idle(5);
    link_sync = 1'b0;
    idle(delay);
    present(make_message(CMD_CELL, data_cell(8'h42, 999_999)));
    idle(SYNC_FALL_WAIT + 10);
    check(block_dropped == 2, $sformatf("%s: %0d blocks dropped by the fall, expected 2", context_name,
                                        block_dropped));

    // link_sync stays low: the level does not gate messages, and any number is taken
    expect_outage_end();
    send_block(run_mode, run_rate, 8'h43, 700);
    expect_block(run_mode, run_rate, 8'h43);
    send_block(run_mode, run_rate, 8'h44, 701);
    drain_and_check(3, 0, 2, 1'b1);
  endtask

  // a refused pair out of sequence still ends the run
  task automatic refused_out_of_sequence();
    logic [3:0] bad_rate;
    bad_rate = VARIANT == 0 ? RATE_4_5 : RATE_5_6;
    restart_unit();
    context_name = "refused pair out of sequence";
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h51, 0);
    expect_block(run_mode, run_rate, 8'h51);
    send_block(run_mode, run_rate, 8'h52, 1);
    expect_outage_end();
    send_partial(QAM4096, bad_rate, 8'h53, 5, 300);
    send_block(run_mode, run_rate, 8'h54, 6);
    expect_block(run_mode, run_rate, 8'h54);
    send_block(run_mode, run_rate, 8'h55, 7);
    drain_and_check(4, 1, 1, 1'b1);
  endtask

  // a number that repeats the previous one is out of sequence too
  task automatic repeated_number();
    restart_unit();
    context_name = "repeated sequence number";
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h61, 16'hFFFF);
    expect_block(run_mode, run_rate, 8'h61);
    send_block(run_mode, run_rate, 8'h62, 0);
    expect_outage_end();
    send_block(run_mode, run_rate, 8'h63, 0);
    expect_block(run_mode, run_rate, 8'h63);
    send_block(run_mode, run_rate, 8'h64, 1);
    expect_block(run_mode, run_rate, 8'h64);
    send_block(run_mode, run_rate, 8'h65, 2);
    drain_and_check(5, 0, 1, 1'b1);
  endtask

  // BLOCK_STARTs back to back: a refused one sets the number that the next
  // must carry, and an accepted one is cut short by the next
  task automatic back_to_back_starts();
    logic [3:0] bad_rate;
    bad_rate = VARIANT == 0 ? RATE_4_5 : RATE_5_6;
    restart_unit();
    context_name = "BLOCK_STARTs back to back";
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h71, 0);
    expect_block(run_mode, run_rate, 8'h71);
    present(make_message(CMD_BLOCK_START, {QAM4096, bad_rate, 8'd0, 16'd1}));
    send_block(run_mode, run_rate, 8'h72, 2);
    expect_block(run_mode, run_rate, 8'h72);
    send_block(run_mode, run_rate, 8'h73, 3);
    present(make_message(CMD_BLOCK_START, {run_mode, run_rate, 8'd0, 16'd4}));
    send_block(run_mode, run_rate, 8'h75, 5);
    expect_block(run_mode, run_rate, 8'h75);
    send_block(run_mode, run_rate, 8'h76, 6);
    drain_and_check(5, 1, 2, 1'b1);
  endtask

  // a LOCK 1 outside an outage, in mid-frame, gives nothing. A LOCK 0 inside a
  // frame cuts it, and the LOCK 1 that ends the outage gives outage_end.
  task automatic lock_ends_outage();
    int head;
    restart_unit();
    context_name = "outage ended by LOCK 1";
    head = 2 * cells_per_frame(run_mode) + 7;
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h81, 0);
    expect_block(run_mode, run_rate, 8'h81);
    send_partial(run_mode, run_rate, 8'h82, 1, 1000);
    present(make_message(CMD_LOCK, 32'd1));
    send_cells(run_mode, 8'h82, 1000, block_length(run_mode));
    expect_partial(run_mode, run_rate, 8'h82, head);
    expect_abort();
    expect_outage_end();
    send_partial(run_mode, run_rate, 8'h83, 2, head);
    present(make_message(CMD_LOCK, 32'd0));
    send_cells(run_mode, 8'h83, head, head + 40);
    idle(20);
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h84, 900);
    expect_block(run_mode, run_rate, 8'h84);
    send_block(run_mode, run_rate, 8'h85, 901);
    drain_and_check(4, 0, 2, 1'b1);
  endtask

  // LOCK 0 right behind the last cell of a frame, and the BLOCK_START that
  // ends the outage right behind it: outage_end after that cell
  task automatic block_start_ends_outage();
    int head;
    restart_unit();
    context_name = "outage ended by a BLOCK_START after LOCK 0";
    head = 2 * cells_per_frame(run_mode);
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'h91, 0);
    expect_partial(run_mode, run_rate, 8'h91, head);
    expect_outage_end();
    send_partial(run_mode, run_rate, 8'h92, 1, head);
    present(make_message(CMD_LOCK, 32'd0));
    send_block(run_mode, run_rate, 8'h93, 7);
    expect_block(run_mode, run_rate, 8'h93);
    send_block(run_mode, run_rate, 8'h94, 8);
    drain_and_check(3, 0, 2, 1'b0);
  endtask

  // an outage of two cycles right behind the first cell of a frame
  task automatic short_outage_order();
    int head;
    restart_unit();
    context_name = "LOCK 0 and LOCK 1 right behind a frame start";
    head = cells_per_frame(run_mode) + 1;
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hA1, 0);
    expect_partial(run_mode, run_rate, 8'hA1, head);
    expect_abort();
    expect_outage_end();
    send_partial(run_mode, run_rate, 8'hA2, 1, head);
    present(make_message(CMD_LOCK, 32'd0));
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hA3, 50);
    expect_block(run_mode, run_rate, 8'hA3);
    send_block(run_mode, run_rate, 8'hA4, 51);
    drain_and_check(3, 0, 2, 1'b1);
  endtask

  // a BLOCK_START out of sequence right behind a cell inside a frame starts
  // and ends an outage with one pulse, which carries outage_end
  task automatic number_break_in_frame();
    int head;
    restart_unit();
    context_name = "BLOCK_START out of sequence inside a frame";
    head = cells_per_frame(run_mode) + 9;
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hB1, 10);
    expect_partial(run_mode, run_rate, 8'hB1, head);
    expect_outage_end();
    send_partial(run_mode, run_rate, 8'hB2, 11, head);
    send_block(run_mode, run_rate, 8'hB3, 40);
    expect_block(run_mode, run_rate, 8'hB3);
    send_block(run_mode, run_rate, 8'hB4, 41);
    drain_and_check(3, 0, 2, 1'b1);
  endtask

  // a time-out with only a stored block, ended by LOCK 1; a second LOCK 1 gives nothing
  task automatic time_out_then_lock();
    restart_unit();
    context_name = "time-out ended by LOCK 1";
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hC1, 0);
    expect_block(run_mode, run_rate, 8'hC1);
    send_block(run_mode, run_rate, 8'hC2, 1);
    idle(TIME_OUT + 20);
    check(block_dropped == 1, $sformatf("%s: %0d blocks dropped by the time-out, expected 1", context_name,
                                        block_dropped));
    expect_outage_end();
    present(make_message(CMD_LOCK, 32'd1));
    idle(4);
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hC3, 77);
    expect_block(run_mode, run_rate, 8'hC3);
    send_block(run_mode, run_rate, 8'hC4, 78);
    drain_and_check(4, 0, 1, 1'b1);
  endtask

  // a fall of link_sync inside a frame, ended by LOCK 1
  task automatic fall_then_lock();
    int head;
    restart_unit();
    context_name = "fall of link_sync ended by LOCK 1";
    head = 500;
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hD1, 0);
    expect_partial(run_mode, run_rate, 8'hD1, head);
    expect_abort();
    send_partial(run_mode, run_rate, 8'hD2, 1, head);
    idle(3);
    link_sync = 1'b0;
    idle(SYNC_FALL_WAIT + 10);
    check(block_dropped == 2, $sformatf("%s: %0d blocks dropped by the fall, expected 2", context_name,
                                        block_dropped));
    link_sync = 1'b1;
    idle(5);
    expect_outage_end();
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hD3, 3000);
    expect_block(run_mode, run_rate, 8'hD3);
    send_block(run_mode, run_rate, 8'hD4, 3001);
    drain_and_check(3, 0, 2, 1'b1);
  endtask

  // a reset in an outage ends none: neither the reset nor the LOCK 1 and
  // BLOCK_START after it give a pulse
  task automatic reset_in_outage();
    restart_unit();
    context_name = "reset in an outage";
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hE1, 0);
    present(make_message(CMD_LOCK, 32'd0));
    drain_and_check(1, 0, 1, 1'b0);
    restart_unit();
    idle(10);
    present(make_message(CMD_LOCK, 32'd1));
    send_block(run_mode, run_rate, 8'hE2, 500);
    expect_block(run_mode, run_rate, 8'hE2);
    send_block(run_mode, run_rate, 8'hE3, 501);
    drain_and_check(2, 0, 0, 1'b1);
  endtask

  string listing;
  int    time_limit_us;
  int    files_run = 0;
  int    files_skipped = 0;

  initial begin
    bench_name = VARIANT == 0 ? "deinterleaver_spec_a" : "deinterleaver_spec_b";
    flip_expected = $test$plusargs("flip_expected");
    run_mode = VARIANT == 0 ? QAM4096 : QAM1024;
    run_rate = VARIANT == 0 ? RATE_9_10 : RATE_3_4;
    if (!$value$plusargs("vectors=%s", listing)) begin
      $display("%s: no +vectors=<list file>", bench_name);
      $fatal(1, "no vectors");
    end
    #20.0;
    begin
      int    fd, file_variant;
      string path;
      fd = $fopen(listing, "r");
      if (fd == 0) $fatal(1, "cannot open %s", listing);
      while ($fgets(path, fd) > 0) begin
        while (path.len() > 0 && (path[path.len() - 1] == "\n" || path[path.len() - 1] == " "))
          path = path.substr(0, path.len() - 2);
        if (path.len() == 0) continue;
        read_vector_file(path, file_variant);
        if (file_variant != VARIANT) begin
          files_skipped++;
          continue;
        end
        run_vector_file(path);
        files_run++;
      end
      $fclose(fd);
    end
    check(files_run > 0, $sformatf("no vector file for variant %0d", VARIANT));
    note($sformatf("%0d vector files run, %0d of the other variant left out", files_run, files_skipped));

    reset_in_mid_block();
    overdue_block();
    refused_pair();
    sync_fall_timing(SYNC_FALL_WAIT, 1'b1);
    sync_fall_timing(SYNC_FALL_WAIT + 1, 1'b0);
    refused_out_of_sequence();
    repeated_number();
    back_to_back_starts();
    lock_ends_outage();
    block_start_ends_outage();
    short_outage_order();
    number_break_in_frame();
    time_out_then_lock();
    fall_then_lock();
    reset_in_outage();
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 100000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
