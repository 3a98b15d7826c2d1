module merger
  import c2rx_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  rec_valid,
  output logic [5:0]  rec_ready,
  input  logic [31:0] rec_word [6],
  input  logic [5:0]  rec_last,
  input  logic [5:0]  slice_locked,

  input  logic [47:0] time_base,
  input  logic        time_restart,

  input  logic [5:0]  slice_enable,
  input  logic [1:0]  slice_group [6],
  input  logic [21:0] group_delay [3],

  output logic        hr_cmd_valid,
  input  logic        hr_cmd_ready,
  output logic        hr_cmd_write,
  output logic [22:0] hr_cmd_addr,
  output logic [5:0]  hr_cmd_words,
  output logic        hr_wdata_valid,
  input  logic        hr_wdata_ready,
  output logic [31:0] hr_wdata,
  input  logic        hr_rdata_valid,
  input  logic [31:0] hr_rdata,
  input  logic        hr_rdata_error,
  input  logic        hr_write_done,
  input  logic        hr_restart,
  input  logic        hr_restart_read,

  output logic        ts_valid,
  input  logic        ts_ready,
  output logic [31:0] ts_word,
  output logic        ts_first,
  output logic        ts_last,
  output logic [1:0]  ts_stream,
  output logic        ts_gap,

  output logic [5:0]  ev_packet_late,
  output logic [5:0]  ev_absent,
  output logic [5:0]  ev_ring_overflow,
  output logic [2:0]  ev_group_packet_out,
  output logic [2:0]  ev_group_gap,
  output logic [2:0]  ev_group_reacquire,
  output logic        ev_lost_write,
  output logic        ev_retry_read,
  output logic        ev_read_dropped,
  output logic [5:0]  ev_record_lost,

  output logic        jitter_valid,
  output logic [1:0]  jitter_group,
  output logic [21:0] jitter_value
);
  localparam int S = NUM_SLICES;
  localparam int GROUPS = VARIANT == 0 ? 1 : NUM_GROUPS;

  // 100 ms of slice skew in ISCR units
  localparam int SKEW_LIMIT = 168750;
  localparam int SLEW_WINDOW = 10000;
  localparam int RESTART_WAIT = 63;
  localparam int TRACK_LOG2 = 4;
  localparam int RING_BYTES = RING_RECORDS * RECORD_BYTES;

  typedef logic [ISCR_BITS-1:0] iscr_t;
  typedef logic [12:0] index_t;
  typedef logic [2:0] slice_t;

  typedef enum logic [1:0] {KIND_NONE, KIND_HEAD, KIND_WAIT, KIND_FRONT} kind_t;
  // a RETRY buffer waits for its read to be repeated, a FAILED one for its
  // record to be dropped at the head of the queue
  typedef enum logic [2:0] {BUF_FREE, BUF_PENDING, BUF_FULL, BUF_SENDING, BUF_RETRY, BUF_FAILED} buffer_state_t;
  typedef enum logic [1:0] {HALF_FREE, HALF_FILLING, HALF_DECIDE, HALF_QUEUED} half_state_t;
  typedef enum logic [1:0] {GROUP_IDLE, GROUP_ACQUIRE, GROUP_TRACK} group_state_t;

  // a is later than b when a - b lies in 1 to 2^21 modulo 2^22, which is
  // the sign of b - a alone, with no zero test
  function automatic logic later(input iscr_t a, input iscr_t b);
    iscr_t difference;
    difference = b - a;
    return difference[ISCR_BITS-1];
  endfunction

  // round-robin choice after last: the lowest request above last, or else
  // the lowest request
  function automatic logic [3:0] round_robin(input logic [S-1:0] request, input slice_t last);
    logic [3:0] choice;
    choice = '0;
    for (int k = S - 1; k >= 0; k--)
      if (request[k]) choice = {1'b1, slice_t'(k)};
    for (int k = S - 1; k >= 0; k--)
      if (request[k] && slice_t'(k) > last) choice = {1'b1, slice_t'(k)};
    return choice;
  endfunction

  function automatic index_t ring_step(input index_t index);
    return index == index_t'(RING_RECORDS - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [22:0] ring_address(input slice_t slice, input index_t index);
    logic [22:0] base;
    case (slice)
      3'd1:    base = 23'(RING_BYTES);
      3'd2:    base = 23'(2 * RING_BYTES);
      3'd3:    base = 23'(3 * RING_BYTES);
      3'd4:    base = 23'(4 * RING_BYTES);
      3'd5:    base = 23'(5 * RING_BYTES);
      default: base = '0;
    endcase
    return base + {3'b0, index, 7'b0} + {4'b0, index, 6'b0};
  endfunction

  // time base in ISCR units

  // now trails the input by three registers, so a step is seen one cycle
  // before now takes it and an admission can keep clear of it
  iscr_t time_sample, time_next, now, now_previous;
  logic  tick;
  logic [13:0] window_count;
  logic  window_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      time_sample  <= '0;
      time_next    <= '0;
      now          <= '0;
      now_previous <= '0;
      window_count <= '0;
      window_end   <= 1'b0;
    end else begin
      time_sample  <= time_base[25:4];
      time_next    <= time_sample;
      now          <= time_next;
      now_previous <= now;
      window_end   <= 1'b0;
      if (tick) begin
        if (window_count == 14'(SLEW_WINDOW - 1)) begin
          window_count <= '0;
          window_end   <= 1'b1;
        end else begin
          window_count <= window_count + 1'b1;
        end
      end
    end

  assign tick = now != now_previous;

  // a step of the time base (a ts_clk reset alone) is added to every offset
  // in the cycle in which now takes it, so release times and hold timers
  // keep their place
  iscr_t step_next, time_step;
  logic jump_next, time_jump;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_next <= '0;
      jump_next <= 1'b0;
      time_step <= '0;
      time_jump <= 1'b0;
    end else begin
      step_next <= time_sample - time_next;
      jump_next <= time_sample - time_next > iscr_t'(1);
      time_step <= step_next;
      time_jump <= jump_next;
    end

  // group membership
  // the settings come from the core's boundary register across the die, so
  // they are decoded into registers here, which every stage reads alike; a
  // change reaches the merger one cycle later

  logic [1:0] group_of [S];
  logic [S-1:0] member [NUM_GROUPS];
  logic [S-1:0] own_member;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < S; k++) group_of[k] <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) member[g] <= '0;
      own_member <= '0;
    end else begin
      for (int k = 0; k < S; k++) begin
        automatic logic [1:0] group = VARIANT == 0 || 32'(slice_group[k]) >= GROUPS ? 2'd0 : slice_group[k];
        automatic logic enabled = slice_enable[k] && (VARIANT == 0 || 32'(slice_group[k]) < GROUPS);
        group_of[k] <= group;
        for (int g = 0; g < NUM_GROUPS; g++) member[g][k] <= g < GROUPS && enabled && group == 2'(g);
        own_member[k] <= enabled;
      end
    end

  // slice and group state

  index_t wr_index [S];
  index_t rd_index [S];
  index_t used [S];
  logic [4:0] pending [S];
  logic [4:0] log_slot [S];
  logic [S-1:0] present;
  iscr_t newest [S];

  logic [1:0] queued [S];
  logic head [S];
  buffer_state_t buffer_state [S][2];
  iscr_t buffer_iscr [S][2];
  logic buffer_gap [S][2];
  logic buffer_flagged [S][2];

  group_state_t group_state [NUM_GROUPS];
  logic armed [NUM_GROUPS];
  iscr_t offset [NUM_GROUPS];
  iscr_t release_point [NUM_GROUPS];
  logic release_valid [NUM_GROUPS];
  iscr_t last_out [NUM_GROUPS];
  logic last_valid [NUM_GROUPS];
  logic gap_pending [NUM_GROUPS];
  logic [S-1:0] mark_valid;
  iscr_t mark [S];
  iscr_t min_error [NUM_GROUPS];
  logic min_valid [NUM_GROUPS];

  logic [NUM_GROUPS-1:0] started;

  always_comb
    for (int g = 0; g < NUM_GROUPS; g++)
      started[g] = |(present & member[g]);

  // record input and staging buffer

  half_state_t half_state [2];
  slice_t half_slice [2];
  iscr_t half_iscr [2];
  logic [22:0] half_addr [2];

  logic input_busy, input_half, input_bad, input_drain;
  slice_t input_slice, input_last_grant;
  logic [5:0] input_word;
  logic input_accept, input_end;
  logic [31:0] input_data;
  logic pop_valid, pop_last;
  logic stage_we;
  logic [6:0] stage_waddr;

  logic free_half_found, free_half;
  logic grant_found;
  slice_t grant;

  always_comb begin
    free_half_found = 1'b0;
    free_half = 1'b0;
    for (int h = 1; h >= 0; h--)
      if (half_state[h] == HALF_FREE) begin
        free_half_found = 1'b1;
        free_half = 1'(h);
      end

    {grant_found, grant} = round_robin(rec_valid, input_last_grant);
  end

  // The six receive buffers lie along the record buses, far apart, so the word
  // of the granted slice is registered before the capture. The pops stop at the
  // record's last word and the grant waits for its capture.
  always_comb
    for (int k = 0; k < S; k++)
      rec_ready[k] = input_busy && !input_drain && input_slice == slice_t'(k);

  assign pop_valid = input_busy && !input_drain && rec_valid[input_slice];
  assign pop_last  = rec_last[input_slice];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      input_accept <= 1'b0;
      input_end    <= 1'b0;
      input_drain  <= 1'b0;
    end else begin
      input_accept <= pop_valid;
      input_end    <= pop_valid && pop_last;
      if (input_end)                  input_drain <= 1'b0;
      else if (pop_valid && pop_last) input_drain <= 1'b1;
    end

  always_ff @(posedge clk)
    input_data <= rec_word[input_slice];
  assign stage_we     = input_accept && input_word < 6'd48;
  assign stage_waddr  = {input_half, input_word};

  // restart scan of lost records
  logic iscr_we;
  logic [7:0] iscr_waddr, iscr_raddr;
  iscr_t iscr_rdata;
  logic [S-1:0] scan_lost;
  slice_t scan_slice;
  logic scan_active, scan_valid;
  slice_t scan_result_slice;

  // admission

  logic decide_now;
  logic arrived_half;
  slice_t arrived_slice;
  iscr_t arrived_iscr;
  logic [1:0] arrived_group;
  logic decide_half, decide_present;
  slice_t decide_slice;
  iscr_t decide_iscr;
  logic [1:0] decide_group;
  iscr_t decide_error;
  logic decide_started, decide_early, decide_after_release, decide_after_newest;
  logic decide_full, decide_below_min, decide_member;
  iscr_t decide_newest;
  logic [22:0] decide_addr;
  index_t decide_next;
  logic [4:0] decide_log_slot;
  logic prepare_valid, disturb_now;
  logic admit_start, admit_rejoin, admit_accept, drop_late, drop_overflow;
  logic [S-1:0] leave_now;
  logic stall_decide;
  logic window_late, window_now;

  // the time base and the restart event cross from ts_clk by different
  // paths, so decisions wait until both have settled
  logic [5:0] restart_wait;
  logic restart_busy;
  logic retake_now;

  assign retake_now = restart_wait == 6'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restart_wait <= '0;
      restart_busy <= 1'b0;
    end else if (time_restart) begin
      restart_wait <= 6'(RESTART_WAIT);
      restart_busy <= 1'b1;
    end else if (restart_busy) begin
      restart_wait <= restart_wait - 1'b1;
      restart_busy <= restart_wait != 6'd1;
    end

  // no slice is granted while a half waits for its decision, so the waiting
  // half and its slice are those of the last grant, taken from the grant
  // registers to keep the half states off the operand paths
  assign arrived_half = input_half;

  // a kept copy of input_slice for the operand logic, loaded by the same
  // grant. Synthesis folds input_slice into it, as both have the same inputs,
  // so one register still drives the record inputs and the operands
  logic take_grant;

  assign take_grant = !input_busy && grant_found && free_half_found && half_state[0] != HALF_DECIDE
                      && half_state[1] != HALF_DECIDE;

  keep_register #(.WIDTH($bits(slice_t)), .NAME("merger_arrived")) u_arrived_slice (
    .clk, .rst_n,
    .d (take_grant ? grant : arrived_slice),
    .q (arrived_slice)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && arrived_slice != input_slice)
      $error("merger: the operand copy of the input slice differs from input_slice");
`endif
  assign arrived_iscr = half_iscr[arrived_half];
  assign arrived_group = group_of[arrived_slice];

  // admission waits for any event that writes the same slice or group
  // registers in this cycle, so each register has one writer per cycle, and
  // an absence waits for the admission
  assign stall_decide = hr_restart || time_restart || scan_active || scan_valid || restart_busy || time_jump
                        || jump_next || window_now;
  assign decide_now = prepare_valid && !stall_decide;

  always_comb begin
    admit_start   = 1'b0;
    admit_rejoin  = 1'b0;
    admit_accept  = 1'b0;
    drop_late     = 1'b0;
    drop_overflow = 1'b0;
    if (decide_member) begin
      if (!decide_started)
        admit_start = 1'b1;
      else if (decide_early)
        drop_late = 1'b1;
      else if (!decide_present)
        if (decide_after_release) admit_rejoin = 1'b1;
        else drop_late = 1'b1;
      else if (!decide_after_newest || !decide_after_release)
        drop_late = 1'b1;
      else
        admit_accept = 1'b1;

      if ((admit_rejoin || admit_accept) && decide_full) begin
        admit_rejoin  = 1'b0;
        admit_accept  = 1'b0;
        drop_overflow = 1'b1;
      end
    end
  end

  // the outcome is applied one cycle after the decision and only hr_restart
  // can cancel it, because every other event that writes the same registers
  // is known a cycle ahead and stalls the decision, or waits (slew boundary)
  logic apply_valid, apply_start, apply_rejoin, apply_admit, apply_late, apply_overflow;
  logic apply_half, apply_below_min;
  logic [S-1:0] apply_hot;
  slice_t apply_slice;
  logic [1:0] apply_group;
  iscr_t apply_iscr, apply_error, apply_newest;
  logic [22:0] apply_addr;
  index_t apply_next;
  logic [4:0] apply_log_slot;
  logic apply_now, admit_now, start_now, join_now, late_now, overflow_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_start <= 1'b0;
      apply_rejoin <= 1'b0;
      apply_admit <= 1'b0;
      apply_late <= 1'b0;
      apply_overflow <= 1'b0;
      apply_half <= 1'b0;
      apply_below_min <= 1'b0;
      apply_hot <= '0;
      apply_slice <= '0;
      apply_group <= '0;
      apply_iscr <= '0;
      apply_error <= '0;
      apply_newest <= '0;
      apply_addr <= '0;
      apply_next <= '0;
      apply_log_slot <= '0;
    end else begin
      apply_valid <= decide_now;
      apply_start <= admit_start;
      apply_rejoin <= admit_rejoin;
      apply_admit <= admit_start || admit_rejoin || admit_accept;
      apply_late <= drop_late;
      apply_overflow <= drop_overflow;
      apply_half <= decide_half;
      apply_below_min <= decide_below_min;
      for (int k = 0; k < S; k++) apply_hot[k] <= decide_slice == slice_t'(k);
      apply_slice <= decide_slice;
      apply_group <= decide_group;
      apply_iscr <= decide_iscr;
      apply_error <= decide_error;
      apply_newest <= decide_newest;
      apply_addr <= decide_addr;
      apply_next <= decide_next;
      apply_log_slot <= decide_log_slot;
    end

  assign apply_now = apply_valid && !hr_restart;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) window_late <= 1'b0;
    else window_late <= window_end && apply_valid;

  assign window_now = window_late || (window_end && !apply_valid);
  assign admit_now = apply_now && apply_admit;
  assign start_now = apply_now && apply_start;
  assign join_now = apply_now && (apply_start || apply_rejoin);
  assign late_now = apply_now && apply_late;
  assign overflow_now = apply_now && apply_overflow;

  // write order of admitted halves
  logic [1:0] write_queue;
  logic write_first;

  // hyperram command port

  logic cmd_valid_q, cmd_write_q;
  logic [22:0] cmd_addr_q;
  slice_t cmd_slice_q;
  logic cmd_buffer_q, cmd_retry_q;
  logic cmd_accept;
  logic prefer_read;

  assign hr_cmd_valid = cmd_valid_q && !hr_restart;
  assign hr_cmd_write = cmd_write_q;
  assign hr_cmd_addr  = cmd_addr_q;
  assign hr_cmd_words = 6'd48;
  assign cmd_accept   = hr_cmd_valid && hr_cmd_ready;

  // write tracking, one entry per accepted write command
  slice_t write_track [1 << TRACK_LOG2];
  iscr_t write_track_iscr [1 << TRACK_LOG2];
  iscr_t done_iscr [S];
  logic [TRACK_LOG2-1:0] write_track_wr, write_track_rd;
  logic write_track_full;
  logic [TRACK_LOG2:0] write_track_count, read_track_count;
  slice_t done_slice;
  logic write_done_now;

  assign write_track_full = write_track_count[TRACK_LOG2];
  assign done_slice = write_track[write_track_rd];
  assign write_done_now = hr_write_done && !hr_restart && write_track_count != '0;

  // read tracking, one entry per accepted read command
  logic [3:0] read_track [1 << TRACK_LOG2];
  logic [TRACK_LOG2-1:0] read_track_wr, read_track_rd;
  logic read_track_full;
  logic [5:0] read_word;
  slice_t fill_slice;
  logic fill_buffer;
  logic read_data_now, read_end;

  assign read_track_full = read_track_count[TRACK_LOG2];
  assign {fill_slice, fill_buffer} = read_track[read_track_rd];
  // hr_restart_read is a copy of hr_restart placed at this logic
  assign read_data_now = hr_rdata_valid && !hr_restart_read && read_track_count != '0;
  assign read_end = read_data_now && read_word == 6'd47;

  // writer: one admitted half at a time, command then 48 words
  logic writing;
  logic write_half;
  logic writer_busy;
  logic writer_start;
  logic write_stream_valid, write_stream_first, write_stream_last;
  logic [31:0] write_stream_data;
  logic stage_re;
  logic [6:0] stage_raddr;
  logic [31:0] stage_rdata;

  assign write_half = write_first;
  assign writer_start = cmd_accept && cmd_write_q;

  // entry counts kept beside the pointers, so full and empty are single bits
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_track_count <= '0;
      read_track_count <= '0;
    end else if (hr_restart) begin
      write_track_count <= '0;
      read_track_count <= '0;
    end else begin
      write_track_count <= write_track_count + (TRACK_LOG2 + 1)'(writer_start)
                           - (TRACK_LOG2 + 1)'(write_done_now);
      read_track_count <= read_track_count + (TRACK_LOG2 + 1)'(cmd_accept && !cmd_write_q)
                          - (TRACK_LOG2 + 1)'(read_end);
    end

  ram_dp #(.WIDTH(32), .DEPTH(128)) u_stage (
    .wclk(clk), .we(stage_we), .waddr(stage_waddr), .wdata(input_data),
    .rclk(clk), .re(stage_re), .raddr(stage_raddr), .rdata(stage_rdata)
  );

  merger_reader #(.ADDR_BITS(7), .WORD_BITS(6)) u_write_reader (
    .clk, .rst_n, .clear(hr_restart),
    .start(writer_start), .base({cmd_buffer_q, 6'd0}), .last_word(6'd47), .busy(writer_busy),
    .ram_re(stage_re), .ram_addr(stage_raddr), .ram_rdata(stage_rdata),
    .out_valid(write_stream_valid), .out_ready(hr_wdata_ready), .out_data(write_stream_data),
    .out_first(write_stream_first), .out_last(write_stream_last)
  );

  assign hr_wdata_valid = write_stream_valid && !hr_restart;
  assign hr_wdata = write_stream_data;

  logic write_finished;
  assign write_finished = hr_wdata_valid && hr_wdata_ready && write_stream_last;

  // prefetch selection, a repeat ahead of a read that extends the queue; the
  // queue is in ring order, so a repeated buffer's slot follows from its place
  logic [S-1:0] fetch_want, fetch_retry;
  logic fetch_found;
  slice_t fetch_slice, fetch_last;
  logic fetch_buffer [S];
  index_t fetch_index [S];

  always_comb
    for (int k = 0; k < S; k++) begin
      automatic index_t step_one = ring_step(rd_index[k]);
      automatic logic retry_head = queued[k] != 2'd0 && buffer_state[k][head[k]] == BUF_RETRY;
      automatic logic retry_next = queued[k] == 2'd2 && buffer_state[k][!head[k]] == BUF_RETRY;
      automatic logic extend = queued[k] < 2'd2
                               && used[k] > index_t'(pending[k]) + index_t'(queued[k])
                               && buffer_state[k][head[k] ^ queued[k][0]] == BUF_FREE;
      fetch_retry[k] = retry_head || retry_next;
      fetch_buffer[k] = retry_head ? head[k] : retry_next ? !head[k] : head[k] ^ queued[k][0];
      fetch_index[k] = retry_head || (!retry_next && queued[k] == 2'd0) ? rd_index[k] : step_one;
      fetch_want[k] = fetch_retry[k] || extend;
    end

  // three registered stages, the wants of every slice, the choice and the
  // address, which are not used for three cycles after a read is accepted
  // or a restart, because those move the slice's queue
  logic [S-1:0] fetch_want_q;
  logic fetch_buffer_w [S];
  logic fetch_retry_w [S];
  index_t fetch_index_w [S];
  logic fetch_valid_q, fetch_valid_r;
  logic [2:0] fetch_block;
  slice_t fetch_slice_q, fetch_slice_r;
  logic fetch_buffer_q, fetch_buffer_r;
  logic fetch_retry_q, fetch_retry_r;
  index_t fetch_index_q;
  logic [22:0] fetch_addr_r;

  assign {fetch_found, fetch_slice} = round_robin(fetch_want_q, fetch_last);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_want_q <= '0;
      for (int k = 0; k < S; k++) begin
        fetch_buffer_w[k] <= 1'b0;
        fetch_retry_w[k] <= 1'b0;
        fetch_index_w[k] <= '0;
      end
      fetch_valid_q <= 1'b0;
      fetch_block <= '0;
      fetch_slice_q <= '0;
      fetch_buffer_q <= 1'b0;
      fetch_retry_q <= 1'b0;
      fetch_index_q <= '0;
      fetch_valid_r <= 1'b0;
      fetch_slice_r <= '0;
      fetch_buffer_r <= 1'b0;
      fetch_retry_r <= 1'b0;
      fetch_addr_r <= '0;
    end else begin
      fetch_want_q <= fetch_want;
      for (int k = 0; k < S; k++) begin
        fetch_buffer_w[k] <= fetch_buffer[k];
        fetch_retry_w[k] <= fetch_retry[k];
        fetch_index_w[k] <= fetch_index[k];
      end
      fetch_valid_q <= fetch_found;
      fetch_block <= {fetch_block[1:0], hr_restart || cmd_accept};
      fetch_slice_q <= fetch_slice;
      fetch_buffer_q <= fetch_buffer_w[fetch_slice];
      fetch_retry_q <= fetch_retry_w[fetch_slice];
      fetch_index_q <= fetch_index_w[fetch_slice];
      fetch_valid_r <= fetch_valid_q;
      fetch_slice_r <= fetch_slice_q;
      fetch_buffer_r <= fetch_buffer_q;
      fetch_retry_r <= fetch_retry_q;
      fetch_addr_r <= ring_address(fetch_slice_q, fetch_index_q);
    end

  logic want_write, want_read, load_write, load_read;
  assign want_write = write_queue != 2'd0 && !writing && !write_track_full;
  assign want_read = fetch_valid_r && fetch_block == '0 && !read_track_full;
  assign load_write = !cmd_valid_q && !hr_restart && want_write && (!prefer_read || !want_read);
  assign load_read = !cmd_valid_q && !hr_restart && want_read && !load_write;

  // release evaluation, four registered stages

  iscr_t horizon [NUM_GROUPS];
  slice_t hold_slice, hold_index;
  iscr_t hold_horizon, hold_newest, hold_newest_limit;
  iscr_t pace_horizon [NUM_GROUPS];
  logic pace_free [NUM_GROUPS];

  kind_t kind_a [S];
  iscr_t key_a [S];
  logic head_a [S];
  logic hold_a [S];

  kind_t kind_b [S];
  logic [S-1:0] head_b;
  iscr_t key_b [S];
  logic [S-1:0] before_b [S];
  logic [S-1:0] flagged_b;
  logic hold_any;

  logic release_c [NUM_GROUPS];
  slice_t slice_c [NUM_GROUPS];
  logic [S-1:0] winner_c [NUM_GROUPS];
  logic buffer_c [NUM_GROUPS];
  iscr_t key_c [NUM_GROUPS];
  logic flagged_c [NUM_GROUPS];

  logic release_d [NUM_GROUPS];
  slice_t slice_d [NUM_GROUPS];
  logic [S-1:0] winner_d [NUM_GROUPS];
  logic buffer_d [NUM_GROUPS];
  iscr_t key_d [NUM_GROUPS];
  logic flagged_d [NUM_GROUPS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        horizon[g] <= '0;
        pace_horizon[g] <= '0;
        pace_free[g] <= 1'b1;
      end
      hold_slice <= '0;
      hold_index <= '0;
      hold_horizon <= '0;
      hold_newest <= '0;
      hold_newest_limit <= iscr_t'(HOLD_LIMIT);
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        automatic iscr_t elapsed = now - last_out[g];
        horizon[g] <= now - offset[g] - group_delay[g];
        pace_horizon[g] <= release_point[g] + {elapsed[ISCR_BITS-2:0], 1'b0};
        pace_free[g] <= !last_valid[g] || elapsed[ISCR_BITS-1:ISCR_BITS-2] != 2'b00;
      end
      // one slice per cycle takes the hold test, its operands taken a cycle
      // ahead of the test, which the three quiet cycles before an absence
      // cover
      hold_slice <= hold_slice == slice_t'(S - 1) ? '0 : hold_slice + 1'b1;
      hold_index <= hold_slice;
      hold_horizon <= horizon[group_of[hold_slice]];
      hold_newest <= newest[hold_slice];
      hold_newest_limit <= newest[hold_slice] + iscr_t'(HOLD_LIMIT);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < S; k++) begin
        kind_a[k] <= KIND_NONE;
        key_a[k] <= '0;
        head_a[k] <= 1'b0;
        hold_a[k] <= 1'b0;
      end
      hold_any <= 1'b0;
    end else begin
      automatic logic [S-1:0] hold = '0;
      // the silence lies in HOLD_LIMIT to 2^21 - 1 exactly when neither it
      // nor the silence less HOLD_LIMIT is negative, so the two subtractions
      // run side by side and no compare follows them
      automatic iscr_t silence = hold_horizon - hold_newest;
      automatic iscr_t silence_over = hold_horizon - hold_newest_limit;
      automatic logic expired = !silence[ISCR_BITS-1] && !silence_over[ISCR_BITS-1];
      for (int k = 0; k < S; k++) begin
        automatic logic full_head = queued[k] != 2'd0 && buffer_state[k][head[k]] == BUF_FULL;
        if (!own_member[k]) kind_a[k] <= KIND_NONE;
        else if (full_head) kind_a[k] <= KIND_HEAD;
        else if (used[k] != '0) kind_a[k] <= KIND_WAIT;
        else if (present[k]) kind_a[k] <= KIND_FRONT;
        else kind_a[k] <= KIND_NONE;
        key_a[k] <= full_head ? buffer_iscr[k][head[k]] : newest[k];
        head_a[k] <= head[k];
        hold[k] = hold_index == slice_t'(k) && own_member[k] && present[k] && used[k] == '0 && expired;
        hold_a[k] <= hold[k];
      end
      hold_any <= |hold;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < S; k++) begin
        kind_b[k] <= KIND_NONE;
        head_b[k] <= 1'b0;
        key_b[k] <= '0;
        before_b[k] <= '0;
      end
      flagged_b <= '0;
    end else begin
      for (int k = 0; k < S; k++) begin
        kind_b[k] <= kind_a[k];
        head_b[k] <= head_a[k];
        key_b[k] <= key_a[k];
        flagged_b[k] <= buffer_gap[k][head_a[k]];
        // only the pairs with k < m are compared, because the order is
        // antisymmetric; k comes first when key m - key k - 1 + tie is not
        // negative, and tie is set where k wins equal keys (a slice without
        // records stands for its newest ISCR and wins ties)
        for (int m = k + 1; m < S; m++) begin
          automatic logic tie = kind_a[k] == KIND_FRONT || kind_a[m] != KIND_FRONT;
          automatic logic [ISCR_BITS:0] distance = {key_a[m], 1'b1} + {~key_a[k], tie};
          before_b[k][m] <= !distance[ISCR_BITS];
        end
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        release_c[g] <= 1'b0;
        slice_c[g] <= '0;
        winner_c[g] <= '0;
        buffer_c[g] <= 1'b0;
        key_c[g] <= '0;
        flagged_c[g] <= 1'b0;
      end
    end else begin
      // the order is strict, so at most one slice wins and its fields are
      // merged with an or instead of a multiplexer
      for (int g = 0; g < GROUPS; g++) begin
        automatic logic wait_any = 1'b0;
        automatic logic [S-1:0] wins = '0;
        automatic slice_t winner = '0;
        automatic iscr_t key = '0;
        for (int k = 0; k < S; k++) begin
          if (member[g][k] && kind_b[k] == KIND_WAIT) wait_any = 1'b1;
          wins[k] = member[g][k] && kind_b[k] == KIND_HEAD;
          for (int m = 0; m < S; m++)
            if (m != k && member[g][m] && (kind_b[m] == KIND_HEAD || kind_b[m] == KIND_FRONT)
                && !(k < m ? before_b[k][m] : !before_b[m][k]))
              wins[k] = 1'b0;
        end
        for (int k = 0; k < S; k++)
          if (wins[k]) begin
            winner = winner | slice_t'(k);
            key = key | key_b[k];
          end
        release_c[g] <= |wins && !wait_any && started[g];
        slice_c[g] <= winner;
        winner_c[g] <= wins;
        buffer_c[g] <= |(wins & head_b);
        key_c[g] <= key;
        flagged_c[g] <= |(wins & flagged_b);
      end
    end

  // the release time and the catch-up limit are tested on the winner's key
  // alone
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        release_d[g] <= 1'b0;
        slice_d[g] <= '0;
        winner_d[g] <= '0;
        buffer_d[g] <= 1'b0;
        key_d[g] <= '0;
        flagged_d[g] <= 1'b0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        release_d[g] <= release_c[g] && !later(key_c[g], horizon[g])
                        && (pace_free[g] || !later(key_c[g], pace_horizon[g]));
        slice_d[g] <= slice_c[g];
        winner_d[g] <= winner_c[g];
        buffer_d[g] <= buffer_c[g];
        key_d[g] <= key_c[g];
        flagged_d[g] <= flagged_c[g];
      end
    end

  // pick and quiet window

  logic [2:0] quiet;
  logic event_now, event_now_except_pick;
  logic output_busy, output_started;
  logic pick_now;
  logic [1:0] pick_group, pick_last;
  logic take_valid, take_now;
  logic [1:0] take_group;
  slice_t take_slice;
  logic [S-1:0] take_winner;
  logic take_buffer;
  iscr_t take_key;
  logic take_gap;
  logic output_done;
  slice_t out_slice;
  logic out_buffer;

  // a record whose repeated read was flagged too leaves the ring in a cycle
  // that holds the pick back; the wants are registered, and a slice's want
  // is cleared with its drop, because the registered copy still shows it
  logic [S-1:0] drop_want;
  logic drop_any, drop_now;
  slice_t drop_slice;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) drop_want <= '0;
    else
      for (int k = 0; k < S; k++)
        drop_want[k] <= queued[k] != 2'd0 && buffer_state[k][head[k]] == BUF_FAILED
                        && !(drop_now && drop_slice == slice_t'(k));

  always_comb begin
    drop_slice = '0;
    for (int k = S - 1; k >= 0; k--)
      if (drop_want[k]) drop_slice = slice_t'(k);
  end

  assign drop_any = |drop_want;

  assign event_now = apply_valid || hr_restart || scan_active || scan_valid || restart_busy
                     || time_jump || pick_now || take_valid || drop_now || (|leave_now);

  always_comb begin
    automatic logic found = 1'b0;
    pick_group = '0;
    for (int l = 0; l < GROUPS; l++)
      if (pick_last == 2'(l))
        for (int step = GROUPS; step >= 1; step--)
          if (release_d[(l + step) % GROUPS]) begin
            found = 1'b1;
            pick_group = 2'((l + step) % GROUPS);
          end
    pick_now = found && !output_busy && quiet == 3'd4 && !event_now_except_pick;
  end

  // a pending absence or drop holds the pick back, so neither meets a pick
  // in a cycle, and the expired hold holds the drop back in turn
  logic drop_blocked, drop_held;
  assign drop_blocked = drop_held || hold_any || hr_restart;
  assign drop_now = drop_any && !drop_blocked;
  assign event_now_except_pick = drop_blocked || drop_any;

  // the pick is registered and takes its record in the next cycle, unless
  // hr_restart comes in that cycle and cancels it; nothing else that writes
  // the same registers can happen then
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_group <= '0;
      take_slice <= '0;
      take_winner <= '0;
      take_buffer <= 1'b0;
      take_key <= '0;
      take_gap <= 1'b0;
    end else begin
      take_valid <= pick_now;
      if (pick_now) begin
        take_group <= pick_group;
        take_slice <= slice_d[pick_group];
        take_winner <= winner_d[pick_group];
        take_buffer <= buffer_d[pick_group];
        take_key <= key_d[pick_group];
        take_gap <= gap_pending[pick_group] || flagged_d[pick_group];
      end
    end

  assign take_now = take_valid && !hr_restart;

  // the gap marks are compared with the released key only, in the cycle
  // after the take, when nothing else writes them; ts_gap is ready a cycle
  // before the first word
  logic sent_valid;
  logic [S-1:0] sent_passed;

  always_comb
    for (int m = 0; m < S; m++)
      sent_passed[m] = sent_valid && mark_valid[m] && member[take_group][m] && later(take_key, mark[m]);

  // absence
  logic [S-1:0] absence_now;
  logic [S-1:0] restart_leave, restart_fallback;

  always_comb
    for (int k = 0; k < S; k++)
      absence_now[k] = hold_a[k] && quiet >= 3'd3 && !restart_busy && !time_jump && !prepare_valid
                       && !apply_valid;

  // a slice whose ring the restart left empty leaves in the next cycle,
  // which is inside the scan, when nothing else writes its registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restart_leave <= '0;
      restart_fallback <= '0;
    end else begin
      for (int k = 0; k < S; k++) begin
        restart_leave[k] <= hr_restart && present[k] && pending[k] != '0 && used[k] == index_t'(pending[k]);
        restart_fallback[k] <= hr_restart && pending[k] != '0 && used[k] != index_t'(pending[k]);
      end
    end

  assign leave_now = absence_now | restart_leave;

  // admission compares are prepared in three registered steps (operands,
  // arrival error, compares), and a cycle with any event that writes their
  // inputs makes them stale, so the decision then waits for the next
  // preparation
  assign disturb_now = pick_now || take_valid || drop_now || (|leave_now) || hr_restart || time_jump || window_now
                       || scan_active || scan_valid || restart_busy;

  logic operand_valid, operand_started, operand_full, operand_member;
  logic operand_release_valid, operand_min_valid;
  iscr_t operand_iscr, operand_offset, operand_release, operand_newest, operand_min;
  logic operand_half, operand_present;
  slice_t operand_slice;
  logic [1:0] operand_group;
  index_t operand_index;
  logic [4:0] operand_log_slot;
  logic error_valid, error_min_valid, prepare_next;
  iscr_t error_value, error_min;

  assign prepare_next = error_valid && !decide_now && !apply_valid && !disturb_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_started <= 1'b0;
      operand_full <= 1'b0;
      operand_member <= 1'b0;
      operand_release_valid <= 1'b0;
      operand_min_valid <= 1'b0;
      operand_iscr <= '0;
      operand_offset <= '0;
      operand_release <= '0;
      operand_newest <= '0;
      operand_min <= '0;
      prepare_valid <= 1'b0;
      decide_error <= '0;
      decide_started <= 1'b0;
      decide_early <= 1'b0;
      decide_after_release <= 1'b0;
      decide_after_newest <= 1'b0;
      decide_full <= 1'b0;
      decide_below_min <= 1'b0;
      decide_member <= 1'b0;
      operand_half <= 1'b0;
      operand_slice <= '0;
      operand_group <= '0;
      operand_present <= 1'b0;
      decide_half <= 1'b0;
      decide_slice <= '0;
      decide_group <= '0;
      decide_iscr <= '0;
      decide_present <= 1'b0;
      operand_index <= '0;
      operand_log_slot <= '0;
      error_valid <= 1'b0;
      error_value <= '0;
      error_min <= '0;
      error_min_valid <= 1'b0;
      decide_log_slot <= '0;
      decide_newest <= '0;
      decide_addr <= '0;
      decide_next <= '0;
    end else begin
      operand_valid <= (half_state[0] == HALF_DECIDE || half_state[1] == HALF_DECIDE)
                       && !decide_now && !apply_valid && !disturb_now;
      operand_started <= started[arrived_group];
      operand_full <= used[arrived_slice] == index_t'(RING_RECORDS);
      operand_member <= own_member[arrived_slice];
      operand_release_valid <= release_valid[arrived_group];
      operand_min_valid <= min_valid[arrived_group];
      operand_iscr <= arrived_iscr;
      operand_offset <= offset[arrived_group];
      operand_release <= release_point[arrived_group];
      operand_newest <= newest[arrived_slice];
      operand_min <= min_error[arrived_group];
      operand_half <= arrived_half;
      operand_slice <= arrived_slice;
      operand_group <= arrived_group;
      operand_present <= present[arrived_slice];
      operand_index <= wr_index[arrived_slice];
      operand_log_slot <= log_slot[arrived_slice];

      error_valid <= operand_valid && !decide_now && !apply_valid && !disturb_now;
      error_value <= now - operand_iscr - operand_offset;
      error_min <= operand_min;
      error_min_valid <= operand_min_valid;

      prepare_valid <= prepare_next;
      decide_error <= error_value;
      decide_early <= $signed(error_value) < -ISCR_BITS'(SKEW_LIMIT);
      decide_below_min <= !error_min_valid || $signed(error_value) < $signed(error_min);
      decide_started <= operand_started;
      decide_after_release <= !operand_release_valid || later(operand_iscr, operand_release);
      decide_after_newest <= later(operand_iscr, operand_newest);
      decide_full <= operand_full;
      decide_member <= operand_member;
      decide_half <= operand_half;
      decide_slice <= operand_slice;
      decide_group <= operand_group;
      decide_iscr <= operand_iscr;
      decide_present <= operand_present;
      decide_log_slot <= operand_log_slot;
      decide_newest <= operand_newest;
      decide_addr <= ring_address(operand_slice, operand_index);
      decide_next <= ring_step(operand_index);
    end

  // drop_held stands for prepare_valid, apply_valid, take_valid, time_jump,
  // the scan and the restart wait in drop_blocked, registered from the next
  // value of each, which keeps the wide or off the path from a drop to the
  // per-slice enables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) drop_held <= 1'b0;
    else drop_held <= prepare_next || decide_now || pick_now || jump_next
                      || hr_restart || (scan_active && scan_slice != slice_t'(S - 1))
                      || (scan_active && scan_lost[scan_slice])
                      || time_restart || (restart_busy && restart_wait != 6'd1);

  // output of released records
  logic prefetch_we;
  logic [9:0] prefetch_waddr;
  logic prefetch_re;
  logic [9:0] prefetch_raddr;
  logic [31:0] prefetch_rdata;
  logic out_reader_busy;

  assign prefetch_we = read_data_now;
  assign prefetch_waddr = {fill_slice, fill_buffer, read_word};

  ram_dp #(.WIDTH(32), .DEPTH(1024)) u_prefetch (
    .wclk(clk), .we(prefetch_we), .waddr(prefetch_waddr), .wdata(hr_rdata),
    .rclk(clk), .re(prefetch_re), .raddr(prefetch_raddr), .rdata(prefetch_rdata)
  );

  merger_reader #(.ADDR_BITS(10), .WORD_BITS(6)) u_out_reader (
    .clk, .rst_n, .clear(1'b0),
    .start(take_now), .base({take_slice, take_buffer, 6'd0}), .last_word(6'd46), .busy(out_reader_busy),
    .ram_re(prefetch_re), .ram_addr(prefetch_raddr), .ram_rdata(prefetch_rdata),
    .out_valid(ts_valid), .out_ready(ts_ready), .out_data(ts_word),
    .out_first(ts_first), .out_last(ts_last)
  );

  assign output_done = output_busy && output_started && !out_reader_busy;

  // iscr of each admitted record by slice and admission count modulo 32,
  // which covers every record that can be pending at a restart, and not by
  // ring index, which aliases at the ring end because 7,281 is no multiple of 32

  assign iscr_we = admit_now;
  assign iscr_waddr = {apply_slice, apply_log_slot};
  assign iscr_raddr = {scan_slice, 5'(log_slot[scan_slice] - 1'b1)};

  ram_dp #(.WIDTH(ISCR_BITS), .DEPTH(256)) u_iscr (
    .wclk(clk), .we(iscr_we), .waddr(iscr_waddr), .wdata(apply_iscr),
    .rclk(clk), .re(1'b1), .raddr(iscr_raddr), .rdata(iscr_rdata)
  );

  // a slice's newest record sits one slot below its log slot, and after a
  // restart the scan reads it for every slice that lost records, one slice
  // per cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_valid <= 1'b0;
      scan_slice <= '0;
      scan_result_slice <= '0;
      scan_lost <= '0;
    end else begin
      scan_valid <= scan_active && scan_lost[scan_slice];
      scan_result_slice <= scan_slice;
      if (hr_restart) begin
        scan_active <= 1'b1;
        scan_slice <= '0;
        for (int k = 0; k < S; k++) scan_lost[k] <= pending[k] != '0;
      end else if (scan_active) begin
        if (scan_slice == slice_t'(S - 1)) scan_active <= 1'b0;
        else scan_slice <= scan_slice + 1'b1;
      end
    end

  // restart accounting
  logic [4:0] lost_sum;
  logic [3:0] retry_sum;
  logic [7:0] lost_backlog, retry_backlog;
  logic [4:0] lost_count;
  logic [3:0] retry_count;
  logic restart_seen, restart_counted;
  logic strobe_retry;
  logic [4:0] lost_pending [S];
  logic [2*S-1:0] retry_pending;
  logic [1:0] retry_part [4];

  // counts are taken from the state registered in the restart cycle and
  // summed in the cycle after
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < S; k++) lost_pending[k] <= '0;
      retry_pending <= '0;
    end else begin
      for (int k = 0; k < S; k++) begin
        lost_pending[k] <= pending[k];
        for (int b = 0; b < 2; b++) retry_pending[2 * k + b] <= buffer_state[k][b] == BUF_PENDING;
      end
    end

  always_comb begin
    lost_sum = ((lost_pending[0] + lost_pending[1]) + (lost_pending[2] + lost_pending[3]))
               + (lost_pending[4] + lost_pending[5]);
    for (int i = 0; i < 4; i++)
      retry_part[i] = 2'(retry_pending[3 * i]) + 2'(retry_pending[3 * i + 1]) + 2'(retry_pending[3 * i + 2]);
    retry_sum = (4'(retry_part[0]) + 4'(retry_part[1])) + (4'(retry_part[2]) + 4'(retry_part[3]));
  end

  assign ev_lost_write = lost_backlog != '0;
  assign ev_retry_read = retry_backlog != '0;

  // a lost record (overflow or restart) reaches its slice's gap mark one
  // cycle later, and the quiet window keeps a pick away until then
  logic [S-1:0] offer_slice;
  slice_t offer_index;
  iscr_t offer_iscr;
  logic offer_earlier;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offer_slice <= '0;
      offer_index <= '0;
      offer_iscr <= '0;
    end else begin
      for (int k = 0; k < S; k++)
        offer_slice[k] <= (scan_valid && scan_result_slice == slice_t'(k)) || (overflow_now && apply_hot[k]);
      offer_index <= scan_valid ? scan_result_slice : apply_slice;
      offer_iscr <= scan_valid ? iscr_rdata : apply_newest;
    end

  // only one slice has an offer in a cycle
  assign offer_earlier = !mark_valid[offer_index] || later(mark[offer_index], offer_iscr);

  // state update

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      input_busy <= 1'b0;
      input_half <= 1'b0;
      input_bad <= 1'b0;
      input_slice <= '0;
      input_last_grant <= slice_t'(S - 1);
      input_word <= '0;
      for (int h = 0; h < 2; h++) begin
        half_state[h] <= HALF_FREE;
        half_slice[h] <= '0;
        half_iscr[h] <= '0;
        half_addr[h] <= '0;
      end
      write_queue <= '0;
      write_first <= 1'b0;
      writing <= 1'b0;

      cmd_valid_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_addr_q <= '0;
      cmd_slice_q <= '0;
      cmd_buffer_q <= 1'b0;
      cmd_retry_q <= 1'b0;
      prefer_read <= 1'b0;
      fetch_last <= slice_t'(S - 1);
      write_track_wr <= '0;
      write_track_rd <= '0;
      read_track_wr <= '0;
      read_track_rd <= '0;
      read_word <= '0;

      for (int k = 0; k < S; k++) begin
        wr_index[k] <= '0;
        rd_index[k] <= '0;
        used[k] <= '0;
        pending[k] <= '0;
        log_slot[k] <= '0;
        mark_valid[k] <= 1'b0;
        mark[k] <= '0;
        present[k] <= 1'b0;
        newest[k] <= '0;
        done_iscr[k] <= '0;
        queued[k] <= '0;
        head[k] <= 1'b0;
        for (int b = 0; b < 2; b++) begin
          buffer_state[k][b] <= BUF_FREE;
          buffer_iscr[k][b] <= '0;
          buffer_gap[k][b] <= 1'b0;
          buffer_flagged[k][b] <= 1'b0;
        end
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_state[g] <= GROUP_IDLE;
        armed[g] <= 1'b0;
        offset[g] <= '0;
        release_point[g] <= '0;
        release_valid[g] <= 1'b0;
        last_out[g] <= '0;
        last_valid[g] <= 1'b0;
        gap_pending[g] <= 1'b0;
        min_error[g] <= '0;
        min_valid[g] <= 1'b0;
      end

      quiet <= '0;
      output_busy <= 1'b0;
      output_started <= 1'b0;
      pick_last <= 2'(GROUPS - 1);
      out_slice <= '0;
      out_buffer <= 1'b0;
      ts_stream <= '0;
      ts_gap <= 1'b0;
      sent_valid <= 1'b0;
      lost_backlog <= '0;
      retry_backlog <= '0;
      lost_count <= '0;
      retry_count <= '0;
      restart_seen <= 1'b0;
      restart_counted <= 1'b0;
      strobe_retry <= 1'b0;

      ev_packet_late <= '0;
      ev_absent <= '0;
      ev_ring_overflow <= '0;
      ev_group_packet_out <= '0;
      ev_group_gap <= '0;
      ev_group_reacquire <= '0;
      ev_read_dropped <= 1'b0;
    end else begin
      ev_packet_late <= '0;
      ev_absent <= '0;
      ev_ring_overflow <= '0;
      ev_group_packet_out <= '0;
      ev_group_gap <= '0;
      ev_group_reacquire <= '0;

      // input grant and capture
      if (!input_busy) begin
        if (grant_found && free_half_found && half_state[0] != HALF_DECIDE && half_state[1] != HALF_DECIDE) begin
          input_busy <= 1'b1;
          input_slice <= grant;
          input_last_grant <= grant;
          input_half <= free_half;
          input_word <= '0;
          input_bad <= 1'b0;
          half_state[free_half] <= HALF_FILLING;
          half_slice[free_half] <= grant;
        end
      end else if (input_accept) begin
        if (input_word != 6'd63) input_word <= input_word + 1'b1;
        if (input_word == 6'd47) half_iscr[input_half] <= input_data[ISCR_BITS-1:0];
        if (input_end) begin
          input_busy <= 1'b0;
          // a record that is not exactly 48 words long is dropped
          half_state[input_half] <= (input_word == 6'd47 && !input_bad) ? HALF_DECIDE : HALF_FREE;
        end else if (input_word >= 6'd47) begin
          input_bad <= 1'b1;
        end
      end

      // admission
      if (apply_now) begin
        if (apply_admit) begin
          half_state[apply_half] <= HALF_QUEUED;
          half_addr[apply_half] <= apply_addr;
          if (write_queue == 2'd0) write_first <= apply_half;
          write_queue <= write_queue + 1'b1;
        end else begin
          half_state[apply_half] <= HALF_FREE;
        end
      end
      ev_packet_late <= {S{late_now}} & apply_hot;
      ev_ring_overflow <= {S{overflow_now}} & apply_hot;

      // per slice pointers
      for (int k = 0; k < S; k++) begin
        automatic logic admit_here = admit_now && apply_hot[k];
        automatic logic pick_here = take_now && take_winner[k];
        automatic logic drop_here = drop_now && drop_slice == slice_t'(k);
        automatic logic take_here = pick_here || drop_here;
        automatic logic done_here = write_done_now && done_slice == slice_t'(k);
        automatic logic read_here = cmd_accept && !cmd_write_q && cmd_slice_q == slice_t'(k);
        automatic logic fill_here = read_end && fill_slice == slice_t'(k);

        if (hr_restart) begin
          // the borrow of the subtraction tells when the slots wrap
          automatic logic [13:0] back = {1'b0, wr_index[k]} - 14'(pending[k]);
          wr_index[k] <= back[13] ? back[12:0] + index_t'(RING_RECORDS) : back[12:0];
          pending[k] <= '0;
        end else begin
          if (admit_here) begin
            wr_index[k] <= apply_next;
            log_slot[k] <= log_slot[k] + 1'b1;
          end
          if (admit_here != done_here) pending[k] <= pending[k] + (admit_here ? 5'd1 : '1);
        end
        if (take_here) rd_index[k] <= ring_step(rd_index[k]);
        // one adder per ring count; a restart gives back the pending records
        if (hr_restart || admit_here != take_here)
          used[k] <= used[k] + (hr_restart ? -index_t'(pending[k]) : admit_here ? index_t'(1) : '1);

        // a loss inside the ring (lost write, overflow) marks its slice, and the
        // first packet that the group releases with a later iscr clears the mark
        // and carries the gap
        if (sent_passed[k]) begin
          mark_valid[k] <= 1'b0;
        end else if (offer_slice[k] && offer_earlier) begin
          mark_valid[k] <= 1'b1;
          mark[k] <= offer_iscr;
        end

        // lost records do not count as delivered, and a slice left with no
        // record in its ring is marked absent at once
        if (admit_here) newest[k] <= apply_iscr;
        else if (restart_fallback[k]) newest[k] <= done_iscr[k];
        if (done_here) done_iscr[k] <= write_track_iscr[write_track_rd];
        if (join_now && apply_hot[k]) present[k] <= 1'b1;
        if (leave_now[k]) begin
          present[k] <= 1'b0;
          ev_absent[k] <= 1'b1;
        end

        // prefetch queue in ring order; a read cut by a restart keeps its
        // place and is repeated, and a flagged read is repeated once
        if (hr_restart) begin
          for (int b = 0; b < 2; b++)
            if (buffer_state[k][b] == BUF_PENDING) buffer_state[k][b] <= BUF_RETRY;
        end else begin
          queued[k] <= queued[k] + 2'(read_here && !cmd_retry_q) - 2'(take_here);
          if (read_here) begin
            buffer_state[k][cmd_buffer_q] <= BUF_PENDING;
            if (!cmd_retry_q) buffer_flagged[k][cmd_buffer_q] <= 1'b0;
          end
          if (fill_here) begin
            if (!hr_rdata_error) buffer_state[k][fill_buffer] <= BUF_FULL;
            else if (buffer_flagged[k][fill_buffer]) buffer_state[k][fill_buffer] <= BUF_FAILED;
            else buffer_state[k][fill_buffer] <= BUF_RETRY;
            if (hr_rdata_error) buffer_flagged[k][fill_buffer] <= 1'b1;
            buffer_iscr[k][fill_buffer] <= hr_rdata[ISCR_BITS-1:0];
            buffer_gap[k][fill_buffer] <= hr_rdata[24 + FLAG_GAP];
          end
        end
        if (pick_here) begin
          buffer_state[k][take_buffer] <= BUF_SENDING;
          head[k] <= !head[k];
        end
        if (drop_here) begin
          buffer_state[k][head[k]] <= BUF_FREE;
          head[k] <= !head[k];
        end
        if (output_done && out_slice == slice_t'(k)) buffer_state[k][out_buffer] <= BUF_FREE;
      end

      // per group timing and gaps
      for (int g = 0; g < GROUPS; g++) begin
        automatic logic here = 32'(apply_group) == g;
        automatic logic absent_here = |(leave_now & member[g]);
        automatic logic pick_here = take_now && 32'(take_group) == g;
        automatic iscr_t moved = offset[g] + (time_jump ? time_step : min_error[g][ISCR_BITS-1] ? '1 : iscr_t'(1));

        if (start_now && here) begin
          group_state[g] <= GROUP_ACQUIRE;
          armed[g] <= 1'b0;
          offset[g] <= now - apply_iscr;
          release_valid[g] <= 1'b0;
          last_valid[g] <= 1'b0;
          min_valid[g] <= 1'b0;
          ev_group_reacquire[g] <= 1'b1;
        end else if (admit_now && !apply_start && here) begin
          if (group_state[g] == GROUP_ACQUIRE) begin
            if (apply_error[ISCR_BITS-1]) offset[g] <= now - apply_iscr;
          end else if (apply_below_min) begin
            min_error[g] <= apply_error;
            min_valid[g] <= 1'b1;
          end
        end else if (time_jump) begin
          offset[g] <= moved;
        end else if (retake_now && group_state[g] != GROUP_IDLE) begin
          group_state[g] <= GROUP_ACQUIRE;
          armed[g] <= 1'b0;
          min_valid[g] <= 1'b0;
          ev_group_reacquire[g] <= 1'b1;
        end else if (window_now) begin
          if (group_state[g] == GROUP_ACQUIRE) begin
            if (armed[g]) group_state[g] <= GROUP_TRACK;
            armed[g] <= 1'b1;
          end else if (group_state[g] == GROUP_TRACK && min_valid[g]) begin
            if (min_error[g] != '0) offset[g] <= moved;
            min_valid[g] <= 1'b0;
          end
        end

        if (absent_here && !(|(present & member[g] & ~leave_now))) begin
          group_state[g] <= GROUP_IDLE;
          release_valid[g] <= 1'b0;
        end

        if (pick_here) begin
          release_point[g] <= take_key;
          release_valid[g] <= 1'b1;
          last_out[g] <= now;
          last_valid[g] <= 1'b1;
        end else if (time_jump) begin
          last_out[g] <= last_out[g] + time_step;
        end

        // gap flags
        begin
          automatic logic immediate = (start_now && here) || (retake_now && group_state[g] != GROUP_IDLE)
                                      || (late_now && here) || absent_here || (drop_now && member[g][drop_slice]);

          if (immediate) gap_pending[g] <= 1'b1;
          else if (pick_here) gap_pending[g] <= 1'b0;
        end
      end

      // hyperram command register
      if (hr_restart) begin
        cmd_valid_q <= 1'b0;
      end else if (cmd_accept) begin
        cmd_valid_q <= 1'b0;
      end else if (load_write) begin
        cmd_valid_q <= 1'b1;
        cmd_write_q <= 1'b1;
        cmd_slice_q <= half_slice[write_half];
        cmd_buffer_q <= write_half;
        cmd_retry_q <= 1'b0;
        cmd_addr_q <= half_addr[write_half];
        prefer_read <= 1'b1;
      end else if (load_read) begin
        cmd_valid_q <= 1'b1;
        cmd_write_q <= 1'b0;
        cmd_slice_q <= fetch_slice_r;
        cmd_buffer_q <= fetch_buffer_r;
        cmd_retry_q <= fetch_retry_r;
        cmd_addr_q <= fetch_addr_r;
        fetch_last <= fetch_slice_r;
        prefer_read <= 1'b0;
      end

      // writer and write tracking
      if (hr_restart) begin
        writing <= 1'b0;
        write_queue <= '0;
        write_track_wr <= '0;
        write_track_rd <= '0;
        for (int h = 0; h < 2; h++)
          if (half_state[h] == HALF_QUEUED) half_state[h] <= HALF_FREE;
      end else begin
        if (writer_start) begin
          writing <= 1'b1;
          write_track[write_track_wr] <= cmd_slice_q;
          write_track_iscr[write_track_wr] <= half_iscr[write_half];
          write_track_wr <= write_track_wr + 1'b1;
        end
        if (write_finished) begin
          writing <= 1'b0;
          half_state[write_half] <= HALF_FREE;
          write_first <= !write_half;
          write_queue <= write_queue - 1'b1 + 2'(admit_now);
        end
        if (write_done_now) write_track_rd <= write_track_rd + 1'b1;
      end

      // read tracking
      if (hr_restart) begin
        read_track_wr <= '0;
        read_track_rd <= '0;
        read_word <= '0;
      end else begin
        if (cmd_accept && !cmd_write_q) begin
          read_track[read_track_wr] <= {cmd_slice_q, cmd_buffer_q};
          read_track_wr <= read_track_wr + 1'b1;
        end
        if (read_data_now) begin
          read_word <= read_end ? 6'd0 : read_word + 1'b1;
          if (read_end) read_track_rd <= read_track_rd + 1'b1;
        end
      end

      // quiet window after events that the evaluation has not yet seen
      quiet <= event_now ? 3'd0 : (quiet == 3'd4 ? 3'd4 : quiet + 1'b1);

      // output
      if (take_now) begin
        output_busy <= 1'b1;
        output_started <= 1'b0;
        pick_last <= take_group;
        out_slice <= take_slice;
        out_buffer <= take_buffer;
        ts_stream <= take_group;
      end else if (output_busy) begin
        output_started <= 1'b1;
        if (output_done) output_busy <= 1'b0;
      end
      sent_valid <= take_now;
      if (sent_valid) begin
        ts_gap <= take_gap || (|sent_passed);
        ev_group_packet_out[take_group] <= 1'b1;
        ev_group_gap[take_group] <= take_gap || (|sent_passed);
      end

      // restart counters, one pulse per record, counted from the state
      // registered in the restart cycle
      restart_seen <= hr_restart;
      restart_counted <= restart_seen;
      lost_count <= lost_sum;
      retry_count <= retry_sum;
      strobe_retry <= read_end && hr_rdata_error && !buffer_flagged[fill_slice][fill_buffer];
      if (restart_counted) begin
        lost_backlog <= lost_backlog + 8'(lost_count) - 8'(lost_backlog != '0);
        retry_backlog <= retry_backlog + 8'(retry_count) + 8'(strobe_retry) - 8'(retry_backlog != '0);
      end else begin
        if (lost_backlog != '0) lost_backlog <= lost_backlog - 1'b1;
        retry_backlog <= retry_backlog + 8'(strobe_retry) - 8'(retry_backlog != '0);
      end
      ev_read_dropped <= drop_now;
    end

  // statistics outputs
  logic [4:0] lost_left [S];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < S; k++) lost_left[k] <= '0;
      ev_record_lost <= '0;
      jitter_valid <= 1'b0;
    end else begin
      for (int k = 0; k < S; k++) begin
        automatic logic drop_here = drop_now && drop_slice == slice_t'(k);
        automatic logic lost_here = !drop_here && lost_left[k] != '0;
        // restarts are a controller training apart, so a backlog has always
        // drained before the next one loads
        if (restart_seen) lost_left[k] <= lost_pending[k];
        else if (lost_here) lost_left[k] <= lost_left[k] - 1'b1;
        ev_record_lost[k] <= drop_here || lost_here;
      end
      jitter_valid <= admit_now && !apply_start && group_state[apply_group] == GROUP_TRACK;
    end

  always_ff @(posedge clk)
    if (admit_now) begin
      jitter_group <= apply_group;
      jitter_value <= apply_error;
    end

  logic unused;
  assign unused = ^{slice_locked, time_base[47:26], time_base[3:0], writer_busy, write_stream_first};
endmodule
