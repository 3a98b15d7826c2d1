`timescale 1ns/1ps

module tb_deinterleaver_outage #(
  parameter int VARIANT = 0,
  parameter bit CORE = 1'b0
);
  import c2rx_pkg::link_msg_t;
  import tb_report_pkg::*;

  localparam int          TIME_OUT = 100_000;
  localparam int          FALL_WINDOW = 33;
  localparam int          G = 1031;
  localparam logic [3:0]  CELL = 4'h1;
  localparam logic [3:0]  BLOCK_START = 4'h2;
  localparam logic [3:0]  LOCK = 4'h3;

  logic clk = 1'b0;
  logic dec_clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;
  initial begin
    #1.7;
    forever #(1000.0 / 180.0) dec_clk = ~dec_clk;
  end

  logic      msg_valid = 1'b0;
  link_msg_t msg = '0;
  logic      link_sync = 1'b1;

  logic        out_valid, out_start, out_abort, out_end, out_mark, out_locked;
  logic [31:0] out_data;
  logic [3:0]  out_constellation, out_rate;
  logic        out_ok, out_bad_mode, out_dropped;

  // with CORE set, slice 0's deinterleaver runs inside c2rx_core, so that the
  // lost-frame mark made there from its events is checked too
  if (CORE) begin : g_core
    link_msg_t [5:0] msg_in;
    logic            hr_cmd_valid, hr_cmd_write, hr_wdata_valid, ts_valid, ts_first, ts_last, ts_gap;
    logic            variant_out;
    logic [22:0]     hr_cmd_addr;
    logic [5:0]      hr_cmd_words, locked_out;
    logic [31:0]     hr_wdata, ts_word;
    logic [1:0]      ts_stream;
    logic [c2rx_pkg::NUM_EVENTS-1:0] events;

    always_comb begin
      msg_in = '0;
      msg_in[0] = msg;
    end

    c2rx_core #(.VARIANT(VARIANT)) core (
      .clk, .rst_n, .dec_clk, .dec_rst_n(rst_n),
      .msg_valid_in({5'd0, msg_valid}), .msg_in, .link_sync_in({5'd0, link_sync}),
      .time_base_in('0), .time_restart_in(1'b0),
      .slice_enable_in(6'h01), .slice_group_in('0), .group_delay_in('0),
      .hr_cmd_valid, .hr_cmd_ready(1'b0), .hr_cmd_write, .hr_cmd_addr, .hr_cmd_words,
      .hr_wdata_valid, .hr_wdata_ready(1'b0), .hr_wdata,
      .hr_rdata_valid(1'b0), .hr_rdata('0), .hr_write_done(1'b0), .hr_restart(1'b0),
      .ts_valid, .ts_ready(1'b0), .ts_word, .ts_first, .ts_last, .ts_stream, .ts_gap,
      .variant(variant_out), .locked(locked_out), .events
    );

    assign out_valid         = core.cell_valid[0];
    assign out_start         = core.frame_start[0];
    assign out_data          = core.cells[0];
    assign out_constellation = core.cell_constellation[0];
    assign out_rate          = core.cell_rate[0];
    assign out_abort         = core.frame_abort[0];
    assign out_end           = core.g_slice[0].u_deinterleaver.outage_end;
    assign out_mark          = core.frame_mark[0];
    assign out_locked        = core.slice_locked[0];
    assign out_ok            = core.ev_block_ok[0];
    assign out_bad_mode      = core.ev_block_bad_mode[0];
    assign out_dropped       = core.ev_block_dropped[0];
  end else begin : g_unit
    deinterleaver #(.VARIANT(VARIANT), .SLICE(0)) unit (
      .clk, .rst_n, .msg_valid, .msg, .link_sync,
      .cell_valid(out_valid), .cell_data(out_data), .frame_start(out_start),
      .constellation(out_constellation), .rate(out_rate), .frame_abort(out_abort),
      .outage_end(out_end), .locked(out_locked), .ev_block_ok(out_ok), .ev_block_bad_mode(out_bad_mode),
      .ev_block_dropped(out_dropped)
    );
    assign out_mark = 1'b0;
  end

  // block sizes and allowed pairs as the specification gives them
  function automatic int length_of(input logic [3:0] constellation);
    case (constellation)
      4'd0:    return 5760;
      4'd1:    return 6400;
      4'd2:    return 6240;
      4'd3:    return 6528;
      default: return 6400;
    endcase
  endfunction

  function automatic int frame_cells(input logic [3:0] constellation);
    case (constellation)
      4'd0:    return 960;
      4'd1:    return 640;
      4'd2:    return 480;
      4'd3:    return 384;
      default: return 320;
    endcase
  endfunction

  function automatic bit allowed(input logic [3:0] constellation, input logic [3:0] rate);
    if (constellation > 4 || rate > 4) return 1'b0;
    if (constellation == 4) return VARIANT == 0 && rate >= 3;
    if (constellation == 3) return rate >= 1;
    return 1'b1;
  endfunction

  // reference model, fed with what the unit samples in every cycle. Kind E is
  // the frame_abort that ends an outage, given with outage_end.
  typedef struct {
    byte         kind;
    logic [31:0] value;
    int          mark;
  } event_t;

  event_t      expected [$];
  int          expected_groups [$];
  logic [31:0] current_cells [6656];
  logic [31:0] stored_cells [6656];

  bit         outage, any_number, current_active, stored, stored_mark, loss_pending, model_locked;
  logic [15:0] next_number;
  int         current_count, current_length, stored_length;
  logic [3:0] current_mode, current_rate, stored_mode, stored_rate;
  int         model_ok, model_bad_mode, model_dropped, model_ends;
  int         silent;
  bit         sync_before, fall_pending, message_before;
  int         fall_age;
  int         scenario_errors;

  task automatic model_reset();
    outage = 1'b0;
    any_number = 1'b1;
    current_active = 1'b0;
    stored = 1'b0;
    stored_mark = 1'b0;
    loss_pending = 1'b0;
    model_locked = 1'b0;
    next_number = '0;
    current_count = 0;
    model_ok = 0;
    model_bad_mode = 0;
    model_dropped = 0;
    model_ends = 0;
    silent = 0;
    sync_before = 1'b1;
    fall_pending = 1'b0;
    message_before = 1'b0;
    fall_age = 0;
    expected.delete();
    expected_groups.delete();
  endtask

  function automatic void expect_abort(input bit ending = 1'b0);
    event_t entry;
    entry.kind = ending ? "E" : "A";
    entry.value = '0;
    entry.mark = 2;
    expected.push_back(entry);
    model_ends += ending;
  endfunction

  function automatic void drop(input int blocks);
    if (blocks == 0) return;
    model_dropped += blocks;
    expected_groups.push_back(blocks);
    loss_pending = 1'b1;
  endfunction

  // the read-out is inside a frame when some but not all cells of a frame are out
  function automatic bit inside_frame();
    return stored && current_active && current_count % frame_cells(stored_mode) != 0;
  endfunction

  function automatic void start_outage(input bit by_number);
    if (!by_number && inside_frame()) expect_abort();
    drop(int'(current_active) + int'(stored));
    current_active = 1'b0;
    stored = 1'b0;
    outage = 1'b1;
    any_number = 1'b1;
    // one pulse for an outage that a BLOCK_START starts and ends
    if (by_number) begin
      expect_abort(1'b1);
      outage = 1'b0;
    end
  endfunction

  function automatic void end_outage();
    expect_abort(1'b1);
    outage = 1'b0;
  endfunction

  function automatic void take_cell(input logic [31:0] data);
    event_t entry;
    if (outage || !current_active) return;
    if (stored) begin
      if (current_count % frame_cells(stored_mode) == 0) begin
        entry.kind = "S";
        entry.value = {24'd0, stored_mode, stored_rate};
        entry.mark = current_count == 0 ? int'(stored_mark) : 0;
        expected.push_back(entry);
      end
      entry.kind = "C";
      entry.value = stored_cells[(G * current_count) % stored_length];
      entry.mark = 2;
      expected.push_back(entry);
    end
    current_cells[current_count] = data;
    current_count++;
    if (current_count == current_length) begin
      model_ok++;
      stored = 1'b1;
      stored_length = current_length;
      stored_mode = current_mode;
      stored_rate = current_rate;
      stored_cells = current_cells;
      stored_mark = loss_pending;
      loss_pending = 1'b0;
      current_active = 1'b0;
    end
  endfunction

  function automatic void take_block_start(input logic [31:0] data);
    logic [15:0] number;
    logic [3:0]  mode, code_rate;
    mode = data[31:28];
    code_rate = data[27:24];
    number = data[15:0];
    if (current_active && current_count == 0) begin
      scenario_errors++;
      fail("bench: a BLOCK_START right after another is not specified");
    end
    if (outage) begin
      end_outage();
    end else if (!any_number && number != next_number) begin
      start_outage(1'b1);
    end else if (current_active) begin
      if (inside_frame()) expect_abort();
      drop(1 + int'(stored));
      current_active = 1'b0;
      stored = 1'b0;
    end
    any_number = 1'b0;
    next_number = number + 16'd1;
    if (!allowed(mode, code_rate)) begin
      model_bad_mode++;
      loss_pending = 1'b1;
      current_active = 1'b0;
      return;
    end
    if (stored && length_of(mode) != stored_length) begin
      drop(1);
      stored = 1'b0;
    end
    current_active = 1'b1;
    current_count = 0;
    current_length = length_of(mode);
    current_mode = mode;
    current_rate = code_rate;
  endfunction

  function automatic void take_lock(input logic [31:0] data);
    model_locked = data[0];
    if (!data[0]) begin
      if (!outage) start_outage(1'b0);
    end else if (outage) begin
      end_outage();
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      if (sync_before && !link_sync) begin
        if (fall_pending) begin
          scenario_errors++;
          fail("bench: a second fall of link_sync inside the wait of the first");
        end
        fall_pending = 1'b1;
        fall_age = 0;
      end else if (fall_pending) begin
        fall_age++;
      end
      sync_before = link_sync;

      if (msg_valid) begin
        // the document leaves open whether the fall acts in an idle 33rd cycle
        if (fall_pending && fall_age == FALL_WINDOW && !message_before) begin
          scenario_errors++;
          fail("bench: a message after an idle last cycle of the fall's wait is not specified");
        end
        silent = 0;
        case (msg.cmd)
          CELL:        take_cell(msg.data);
          BLOCK_START: take_block_start(msg.data);
          LOCK:        take_lock(msg.data);
          default:     ;
        endcase
      end else begin
        silent++;
        if (fall_pending && fall_age >= FALL_WINDOW) begin
          fall_pending = 1'b0;
          if (!outage) start_outage(1'b0);
        end else if (silent == TIME_OUT && (current_active || stored) && !outage) begin
          start_outage(1'b0);
        end
      end
      message_before = msg_valid;
    end
  end

  // output monitor
  int      seen_ok, seen_bad_mode, seen_dropped, seen_aborts, seen_ends, mismatches;
  int      seen_groups [$];
  int      marks_checked = 0;
  int      ends_total = 0;
  int      last_drop_cycle;
  longint  cycle = 0;
  string   scenario = "";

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

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= 5) fail($sformatf("%s: %s", scenario, message));
  endfunction

  function automatic void observe(input byte kind, input logic [31:0] value, input bit mark);
    event_t entry;
    if (expected.size() == 0) begin
      mismatch($sformatf("%s %h with nothing expected", kind_name(kind), value));
      return;
    end
    entry = expected.pop_front();
    if (entry.kind != kind) begin
      mismatch($sformatf("%s %h where a %s %h was expected", kind_name(kind), value, kind_name(entry.kind),
                         entry.value));
      // resynchronize on an unexpected or missing abort, while an abort of
      // the wrong kind takes the expected one
      if (is_abort(kind) && !is_abort(entry.kind)) expected.push_front(entry);
      else if (!is_abort(kind) && is_abort(entry.kind) && expected.size() > 0 && expected[0].kind == kind)
        void'(expected.pop_front());
      return;
    end
    if (entry.value != value)
      mismatch($sformatf("%s %h, expected %h", kind_name(kind), value, entry.value));
    if (CORE && kind == "S" && entry.mark != 2) begin
      marks_checked += entry.mark;
      if (int'(mark) != entry.mark) mismatch($sformatf("frame_mark %0d on a frame start, expected %0d", mark,
                                                       entry.mark));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (out_end) mismatch("outage_end during reset");
    end else begin
      if (out_end) begin
        seen_ends++;
        ends_total++;
        if (!out_abort) mismatch("outage_end without frame_abort");
      end
      if (out_abort) begin
        seen_aborts++;
        observe(out_end ? "E" : "A", '0, 1'b0);
      end
      if (out_valid) begin
        if (out_start) observe("S", {24'd0, out_constellation, out_rate}, out_mark);
        observe("C", out_data, 1'b0);
      end
      seen_ok += out_ok;
      seen_bad_mode += out_bad_mode;
      if (out_dropped) begin
        seen_dropped++;
        if (seen_groups.size() > 0 && last_drop_cycle == cycle - 1) seen_groups[$]++;
        else seen_groups.push_back(1);
        last_drop_cycle = cycle;
      end
    end
  end

  // drivers
  task automatic present(input logic [3:0] command, input logic [31:0] data);
    msg_valid = 1'b1;
    msg = {4'd0, command, data};
    @(posedge clk);
    #0.1;
    msg_valid = 1'b0;
    msg = {$urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic lock(input bit value);
    present(LOCK, {31'd0, value});
  endtask

  task automatic start(input logic [3:0] mode, input logic [3:0] code_rate, input int number);
    present(BLOCK_START, {mode, code_rate, 8'd0, 16'(number)});
  endtask

  function automatic logic [31:0] data_cell(input int tag, input int n);
    return {8'(tag), 3'd0, 13'(n), 8'(n * 37 + tag)};
  endfunction

  // positions first to last - 1 of a block in headend order: data cell n goes
  // out in position (G n) mod L; gap 0 sends back to back, -1 a random spacing
  task automatic cells(input logic [3:0] mode, input int tag, input int first, input int last, input int gap);
    int length;
    int data_of [];
    length = length_of(mode);
    data_of = new[length];
    for (int n = 0; n < length; n++) data_of[(G * n) % length] = n;
    for (int position = first; position < last; position++) begin
      present(CELL, data_cell(tag, data_of[position]));
      if (position + 1 < last) idle(gap >= 0 ? gap : $urandom_range(0, 3));
    end
  endtask

  task automatic block(input logic [3:0] mode, input logic [3:0] code_rate, input int tag, input int number);
    start(mode, code_rate, number);
    idle($urandom_range(0, 2));
    cells(mode, tag, 0, length_of(mode), -1);
    idle($urandom_range(1, 4));
  endtask

  task automatic partial(input logic [3:0] mode, input logic [3:0] code_rate, input int tag, input int number,
                         input int count);
    start(mode, code_rate, number);
    idle($urandom_range(0, 2));
    cells(mode, tag, 0, count, -1);
  endtask

  // the fall is presented with the next edge; messages may follow inside the wait
  task automatic fall();
    link_sync = 1'b0;
  endtask

  task automatic restart_unit(input string name);
    #2.0;
    rst_n = 1'b0;
    link_sync = 1'b1;
    idle(5);
    seen_ok = 0;
    seen_bad_mode = 0;
    seen_dropped = 0;
    seen_aborts = 0;
    seen_ends = 0;
    seen_groups.delete();
    mismatches = 0;
    scenario = name;
    scenario_errors = 0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    idle(3);
  endtask

  task automatic checkpoint(input string step);
    string where;
    idle(40);
    where = {scenario, ", ", step};
    check(mismatches == 0, $sformatf("%s: %0d output mismatches", where, mismatches));
    check(expected.size() == 0, $sformatf("%s: %0d expected outputs missing, the first a %s", where,
                                          expected.size(), expected.size() ? kind_name(expected[0].kind) : "-"));
    check(seen_ok == model_ok, $sformatf("%s: ev_block_ok %0d, expected %0d", where, seen_ok, model_ok));
    check(seen_bad_mode == model_bad_mode,
          $sformatf("%s: ev_block_bad_mode %0d, expected %0d", where, seen_bad_mode, model_bad_mode));
    check(seen_dropped == model_dropped,
          $sformatf("%s: ev_block_dropped %0d, expected %0d", where, seen_dropped, model_dropped));
    check(seen_groups == expected_groups,
          $sformatf("%s: drop pulses in runs of %p, expected %p", where, seen_groups, expected_groups));
    check(out_locked == model_locked, $sformatf("%s: locked %0d, expected %0d", where, out_locked, model_locked));
    check(seen_ends == model_ends, $sformatf("%s: outage_end %0d, expected %0d", where, seen_ends, model_ends));
    check(scenario_errors == 0, $sformatf("%s: the stimulus met an unspecified case", where));
    mismatches = 0;
    expected.delete();
  endtask

  logic [3:0] mode, code_rate;
  int         frame;
  int         rounds;

  // LOCK outage, LOCK relock and a second LOCK outage with nothing held, then a
  // fall and a number break that each find one block
  task automatic two_outages();
    restart_unit("two outages back to back");
    lock(1);
    block(mode, code_rate, 1, 16'h1234);
    block(mode, code_rate, 2, 16'h1235);
    partial(mode, code_rate, 3, 16'h1236, 2 * frame + 17);
    idle(5);
    lock(0);
    checkpoint("LOCK 0 in mid-frame");
    lock(1);
    lock(0);
    checkpoint("LOCK 1 and LOCK 0");
    block(mode, code_rate, 4, 40);
    block(mode, code_rate, 5, 41);
    block(mode, code_rate, 6, 42);
    checkpoint("blocks after the second outage");
    partial(mode, code_rate, 7, 43, frame + 5);
    idle(3);
    fall();
    idle(FALL_WINDOW + 10);
    link_sync = 1'b1;
    checkpoint("fall with a block in progress");
    partial(mode, code_rate, 8, 9000, 100);
    start(mode, code_rate, 50);
    idle(10);
    checkpoint("number break after a fall");
    cells(mode, 9, 0, length_of(mode), -1);
    block(mode, code_rate, 10, 51);
    block(mode, code_rate, 11, 52);
    checkpoint("new run");
  endtask

  // the number break comes inside the fall's wait and is handled first, then the
  // fall finds the new block in progress
  task automatic fall_and_break_in_wait();
    restart_unit("fall and number break, break inside the wait");
    lock(1);
    block(mode, code_rate, 21, 200);
    block(mode, code_rate, 22, 201);
    partial(mode, code_rate, 23, 202, frame + 50);
    fall();
    idle(3);
    start(mode, code_rate, 230);
    idle(1);
    cells(mode, 24, 0, 10, 1);
    idle(FALL_WINDOW + 20);
    link_sync = 1'b1;
    checkpoint("break then fall");
    block(mode, code_rate, 25, 500);
    block(mode, code_rate, 26, 501);
    block(mode, code_rate, 27, 502);
    checkpoint("new run");
  endtask

  task automatic fall_then_break();
    restart_unit("fall and number break, break after the fall acted");
    lock(1);
    block(mode, code_rate, 31, 300);
    block(mode, code_rate, 32, 301);
    partial(mode, code_rate, 33, 302, 2 * frame + 1);
    fall();
    idle(FALL_WINDOW + 20);
    checkpoint("fall");
    start(mode, code_rate, 777);
    idle(2);
    checkpoint("BLOCK_START out of sequence after the fall");
    cells(mode, 34, 0, length_of(mode), -1);
    block(mode, code_rate, 35, 778);
    block(mode, code_rate, 36, 779);
    link_sync = 1'b1;
    checkpoint("new run with link_sync still low");
  endtask

  task automatic wrap_after_outage();
    restart_unit("0xFFFF after an outage");
    lock(1);
    block(mode, code_rate, 41, 10);
    block(mode, code_rate, 42, 11);
    lock(0);
    checkpoint("LOCK 0 with a stored block");
    block(mode, code_rate, 43, 16'hFFFF);
    block(mode, code_rate, 44, 0);
    block(mode, code_rate, 45, 1);
    checkpoint("0xFFFF, 0 and 1");
    lock(0);
    block(mode, code_rate, 46, 16'hFFFF);
    start(mode, code_rate, 1);
    idle(5);
    checkpoint("0xFFFF followed by 1");
    cells(mode, 47, 0, length_of(mode), -1);
    block(mode, code_rate, 48, 2);
    block(mode, code_rate, 49, 3);
    checkpoint("new run from 1");
  endtask

  // the stored block is being read out while cells keep coming inside the wait
  task automatic fall_in_read_out(input int head, input int gap, input int during);
    restart_unit($sformatf("fall in the read-out after %0d cells, %0d more at spacing %0d", head, during, gap));
    lock(1);
    block(mode, code_rate, 51, 60);
    block(mode, code_rate, 52, 61);
    partial(mode, code_rate, 53, 62, head);
    idle(gap);
    fall();
    if (during > 0) cells(mode, 53, head, head + during, gap);
    idle(FALL_WINDOW + 10);
    cells(mode, 53, head + during, head + during + 50, -1);
    link_sync = 1'b1;
    checkpoint("fall");
    lock(1);
    checkpoint("LOCK 1 ends the outage");
    block(mode, code_rate, 54, 4000);
    block(mode, code_rate, 55, 4001);
    block(mode, code_rate, 56, 4002);
    checkpoint("new run");
  endtask

  // a fall whose level returns at once still acts
  task automatic short_fall();
    restart_unit("fall with link_sync back after 3 cycles");
    lock(1);
    block(mode, code_rate, 61, 5);
    block(mode, code_rate, 62, 6);
    partial(mode, code_rate, 63, 7, 700);
    fall();
    idle(3);
    link_sync = 1'b1;
    idle(FALL_WINDOW + 10);
    checkpoint("short fall");
    block(mode, code_rate, 64, 8);
    block(mode, code_rate, 65, 9);
    checkpoint("new run");
  endtask

  task automatic locks_in_outage();
    restart_unit("LOCK messages during an outage");
    lock(1);
    block(mode, code_rate, 71, 0);
    block(mode, code_rate, 72, 1);
    partial(mode, code_rate, 73, 2, 500);
    lock(0);
    checkpoint("LOCK 0 in mid-block");
    cells(mode, 73, 500, 600, -1);
    lock(0);
    cells(mode, 73, 600, 700, -1);
    checkpoint("cells and a second LOCK 0 in the outage");
    lock(1);
    checkpoint("LOCK 1 ends it");
    cells(mode, 73, 700, 800, -1);
    lock(1);
    checkpoint("cells and LOCK 1 with no block accepted");
    lock(0);
    idle(2);
    lock(1);
    checkpoint("LOCK 0 and 1 with nothing held");
    block(mode, code_rate, 74, 9);
    start(mode, code_rate, 10);
    cells(mode, 75, 0, 3000, -1);
    lock(1);
    cells(mode, 75, 3000, length_of(mode), -1);
    block(mode, code_rate, 76, 11);
    checkpoint("LOCK 1 inside a block");
  endtask

  // a message in the 99,999th cycle after the last keeps the blocks, and the
  // 100,000th cycle without one starts an outage
  task automatic time_out_edges();
    restart_unit("time-out edges");
    lock(1);
    block(mode, code_rate, 81, 100);
    start(mode, code_rate, 101);
    idle(TIME_OUT - 2);
    cells(mode, 82, 0, length_of(mode), -1);
    start(mode, code_rate, 102);
    idle(TIME_OUT - 2);
    cells(mode, 83, 0, 500, -1);
    checkpoint("gaps of 99,998 cycles");
    idle(TIME_OUT);
    checkpoint("block in progress and stored block at the time-out");
    lock(1);
    start(mode, code_rate, 1);
    cells(mode, 84, 0, length_of(mode), -1);
    start(mode, code_rate, 2);
    cells(mode, 85, 0, length_of(mode), -1);
    idle(TIME_OUT);
    lock(1);
    checkpoint("stored block, next message in the 100,001st cycle");
    idle(TIME_OUT + 5);
    block(mode, code_rate, 86, 7);
    block(mode, code_rate, 87, 8);
    checkpoint("no time-out with nothing held, new run");
  endtask

  // a reset inside the fall's wait clears the pending fall
  task automatic reset_in_wait();
    restart_unit("reset inside the fall's wait");
    lock(1);
    block(mode, code_rate, 91, 0);
    fall();
    idle(10);
    restart_unit("reset inside the fall's wait");
    block(mode, code_rate, 92, 16'h8000);
    block(mode, code_rate, 93, 16'h8001);
    block(mode, code_rate, 94, 16'h8002);
    checkpoint("blocks after the reset");
  endtask

  // outages of one or two cycles right behind a cell of the read-out, at a
  // frame start, inside a frame and at a frame end, so that outage_end must
  // follow the cells still in the pipeline
  task automatic outages_behind_cells();
    restart_unit("outages right behind a cell");
    lock(1);
    block(mode, code_rate, 101, 0);
    start(mode, code_rate, 1);
    cells(mode, 102, 0, frame + 1, 0);
    lock(0);
    lock(1);
    checkpoint("LOCK 0 and 1 behind a frame start");
    block(mode, code_rate, 103, 10);
    start(mode, code_rate, 11);
    cells(mode, 104, 0, frame + 30, 0);
    start(mode, code_rate, 90);
    idle(5);
    checkpoint("BLOCK_START out of sequence behind a cell");
    cells(mode, 105, 0, length_of(mode), -1);
    start(mode, code_rate, 91);
    cells(mode, 106, 0, 2 * frame, 0);
    lock(0);
    start(mode, code_rate, 200);
    idle(5);
    checkpoint("LOCK 0 at a frame end and a BLOCK_START behind it");
    cells(mode, 107, 0, length_of(mode), -1);
    start(mode, code_rate, 201);
    cells(mode, 108, 0, 3 * frame - 1, 0);
    fall();
    idle(FALL_WINDOW + 10);
    link_sync = 1'b1;
    lock(1);
    checkpoint("fall one cell before a frame end, then LOCK 1");
    block(mode, code_rate, 109, 300);
    block(mode, code_rate, 110, 301);
    checkpoint("new run");
  endtask

  // a reset ends no outage, and the LOCK 1 and BLOCK_START after it give no pulse
  task automatic reset_in_outage();
    restart_unit("reset in an outage");
    lock(1);
    block(mode, code_rate, 111, 0);
    block(mode, code_rate, 112, 1);
    partial(mode, code_rate, 113, 2, frame + 3);
    lock(0);
    checkpoint("LOCK 0");
    restart_unit("reset in an outage");
    idle(10);
    lock(1);
    block(mode, code_rate, 114, 700);
    block(mode, code_rate, 115, 701);
    checkpoint("LOCK 1 and blocks after the reset");
  endtask

  // rounds of one block each, with a random disturbance in some of them; a
  // fall is followed by back-to-back cells and then a long idle, so that it
  // never meets the case that the documents leave open
  task automatic random_rounds(input int rounds);
    logic [15:0] number;
    logic [3:0]  round_mode, round_rate;
    int          pick, cells_sent, back_to_back;
    number = 16'($urandom);
    restart_unit("random disturbances");
    lock(1);
    for (int round = 0; round < rounds; round++) begin
      pick = $urandom_range(0, 99);
      round_mode = mode;
      round_rate = code_rate;
      if (pick >= 88 && pick < 93) begin
        round_mode = VARIANT == 0 ? 4'd0 : 4'd2;
        round_rate = 4'd0;
      end else if (pick >= 93 && pick < 97) begin
        round_mode = 4'd1;
        round_rate = 4'd2;
      end else if (pick >= 83 && pick < 88) begin
        round_mode = 4'd4;
        round_rate = VARIANT == 0 ? 4'd2 : 4'd3;
      end
      if (pick >= 97) number = number + 16'($urandom_range(2, 60000));
      cells_sent = pick < 50 || pick >= 79 ? length_of(round_mode) : $urandom_range(1, length_of(round_mode) - 1);
      start(round_mode, round_rate, number);
      number++;
      idle($urandom_range(0, 2));
      cells(round_mode, round, 0, cells_sent, -1);
      if (pick >= 50 && pick < 58) begin
        idle($urandom_range(0, 5));
        lock(0);
        cells(round_mode, round, cells_sent, cells_sent + $urandom_range(0, 30), -1);
        if ($urandom_range(0, 1)) lock(1);
      end else if (pick >= 58 && pick < 66) begin
        back_to_back = $urandom_range(0, 50);
        if (cells_sent + back_to_back > length_of(round_mode)) back_to_back = length_of(round_mode) - cells_sent;
        fall();
        cells(round_mode, round, cells_sent, cells_sent + back_to_back, 0);
        idle(FALL_WINDOW + 8);
        link_sync = 1'b1;
      end else if (pick >= 66 && pick < 73) begin
        number = number + 16'($urandom_range(1, 60000));
      end else if (pick >= 79 && pick < 83) begin
        idle(TIME_OUT + $urandom_range(0, 10));
      end
      idle($urandom_range(1, 4));
      checkpoint($sformatf("round %0d, pick %0d, %0d cells", round, pick, cells_sent));
    end
  endtask

  int time_limit_us;

  initial begin
    bench_name = CORE ? "deinterleaver_outage_core" : VARIANT == 0 ? "deinterleaver_outage_a" : "deinterleaver_outage_b";
    mode = VARIANT == 0 ? 4'd4 : 4'd3;
    code_rate = VARIANT == 0 ? 4'd4 : 4'd1;
    frame = frame_cells(mode);
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 60;
    #20.0;

    two_outages();
    fall_and_break_in_wait();
    fall_then_break();
    wrap_after_outage();
    fall_in_read_out(3 * frame + 10, 0, 20);
    fall_in_read_out(2 * frame, 2, 0);
    fall_in_read_out(frame + 1, 0, 60);
    short_fall();
    locks_in_outage();
    time_out_edges();
    reset_in_wait();
    outages_behind_cells();
    reset_in_outage();
    random_rounds(rounds);
    if (CORE) check(marks_checked > 0, "no marked frame was expected");
    check(ends_total > 0, "no outage end was seen");
    note($sformatf("%0d marked frames checked, %0d outage ends", marks_checked, ends_total));
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 100_000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
