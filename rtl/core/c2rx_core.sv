module c2rx_core
  import c2rx_pkg::*;
  import ldpc_tables_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dec_clk,
  input  logic                  dec_rst_n,

  input  logic [5:0]            msg_valid_in,
  input  link_msg_t [5:0]       msg_in,
  input  logic [5:0]            link_sync_in,

  input  logic [47:0]           time_base_in,
  input  logic                  time_restart_in,
  input  logic [5:0]            slice_enable_in,
  input  logic [5:0][1:0]       slice_group_in,
  input  logic [2:0][21:0]      group_delay_in,

  output logic                  hr_cmd_valid,
  input  logic                  hr_cmd_ready,
  output logic                  hr_cmd_write,
  output logic [22:0]           hr_cmd_addr,
  output logic [5:0]            hr_cmd_words,
  output logic                  hr_wdata_valid,
  input  logic                  hr_wdata_ready,
  output logic [31:0]           hr_wdata,
  input  logic                  hr_rdata_valid,
  input  logic [31:0]           hr_rdata,
  input  logic                  hr_rdata_error,
  input  logic                  hr_write_done,
  input  logic                  hr_restart,

  output logic                  ts_valid,
  input  logic                  ts_ready,
  output logic [31:0]           ts_word,
  output logic                  ts_first,
  output logic                  ts_last,
  output logic [1:0]            ts_stream,
  output logic                  ts_gap,

  output logic                  variant,
  output logic [5:0]            locked,
  output logic [NUM_EVENTS-1:0] events,
  output logic [5:0]            packet_lost,
  output logic [5:0]            record_lost,
  output logic                  jitter_valid,
  output logic [1:0]            jitter_group,
  output logic [21:0]           jitter_value
);
  // local reset copies of the boundary, event and bus logic, released one
  // cycle after rst_n, so that no reset net crosses the die
  logic boundary_rst_n, event_rst_n, bus_rst_n;

  keep_register #(.NAME("core_reset")) u_boundary_reset (.clk, .rst_n, .d(1'b1), .q(boundary_rst_n));
  keep_register #(.NAME("core_reset")) u_event_reset (.clk, .rst_n, .d(1'b1), .q(event_rst_n));
  keep_register #(.NAME("core_reset")) u_bus_reset (.clk, .rst_n, .d(1'b1), .q(bus_rst_n));

  // boundary registers on the core side; only the valid flags are reset
  logic [5:0]  msg_valid;
  link_msg_t   msg [6];
  logic [5:0]  link_sync;
  logic [47:0] time_base;
  logic        time_restart;
  logic [5:0]  slice_enable;
  logic [1:0]  slice_group [6];
  logic [21:0] group_delay [3];

  always_ff @(posedge clk or negedge boundary_rst_n)
    if (!boundary_rst_n) begin
      msg_valid    <= '0;
      link_sync    <= '0;
      time_restart <= 1'b0;
      slice_enable <= '0;
    end else begin
      msg_valid    <= msg_valid_in;
      link_sync    <= link_sync_in;
      time_restart <= time_restart_in;
      slice_enable <= slice_enable_in;
    end

  always_ff @(posedge clk) begin
    time_base <= time_base_in;
    for (int slice = 0; slice < 6; slice++) begin
      msg[slice]         <= msg_in[slice];
      slice_group[slice] <= slice_group_in[slice];
    end
    for (int group = 0; group < 3; group++) group_delay[group] <= group_delay_in[group];
  end

  // slice front ends
  logic [5:0]               cell_valid, frame_start, frame_abort, outage_end;
  logic [31:0]              cells [6];
  logic [3:0]               cell_constellation [6], cell_rate [6];
  logic [5:0]               slice_locked;
  logic [5:0]               ev_block_ok, ev_block_bad_mode, ev_block_dropped;

  logic [5:0]               frame_mark, frame_relock;
  logic [5:0]               word_valid, word_ready, word_first, word_last, word_abort, word_mark, word_relock;
  logic [WORD_LLR_BITS-1:0] word [6];
  logic [3:0]               word_constellation [6], word_rate [6];
  logic [5:0]               ev_demap_drop;

  // local reset copies in each slice region and the merger's, released one
  // cycle after rst_n, which is before a cell can reach the deinterleaver
  logic [5:0] slice_rst_n;
  logic       merger_rst_n;

  keep_register #(.NAME("merger_reset")) u_merger_reset (.clk, .rst_n, .d(1'b1), .q(merger_rst_n));

  for (genvar slice = 0; slice < 6; slice++) begin : g_slice
    keep_register #(.NAME("slice_reset")) u_slice_reset (.clk, .rst_n, .d(1'b1), .q(slice_rst_n[slice]));

    deinterleaver #(.VARIANT(VARIANT), .SLICE(slice)) u_deinterleaver (
      .clk,
      .rst_n            (slice_rst_n[slice]),
      .msg_valid        (msg_valid[slice]),
      .msg              (msg[slice]),
      .link_sync        (link_sync[slice]),
      .cell_valid       (cell_valid[slice]),
      .cell_data        (cells[slice]),
      .frame_start      (frame_start[slice]),
      .constellation    (cell_constellation[slice]),
      .rate             (cell_rate[slice]),
      .frame_abort      (frame_abort[slice]),
      .outage_end       (outage_end[slice]),
      .locked           (slice_locked[slice]),
      .ev_block_ok      (ev_block_ok[slice]),
      .ev_block_bad_mode(ev_block_bad_mode[slice]),
      .ev_block_dropped (ev_block_dropped[slice])
    );

    slice_demap u_demap (
      .clk,
      .rst_n             (slice_rst_n[slice]),
      .cell_valid        (cell_valid[slice]),
      .cell_data         (cells[slice]),
      .frame_start       (frame_start[slice]),
      .constellation     (cell_constellation[slice]),
      .rate              (cell_rate[slice]),
      .frame_abort       (frame_abort[slice]),
      .frame_mark        (frame_mark[slice]),
      .frame_relock      (frame_relock[slice]),
      .dec_clk, .dec_rst_n,
      .word_valid        (word_valid[slice]),
      .word_ready        (word_ready[slice]),
      .word              (word[slice]),
      .word_first        (word_first[slice]),
      .word_last         (word_last[slice]),
      .word_abort        (word_abort[slice]),
      .word_mark         (word_mark[slice]),
      .word_relock       (word_relock[slice]),
      .word_constellation(word_constellation[slice]),
      .word_rate         (word_rate[slice]),
      .ev_crossing_drop  (ev_demap_drop[slice])
    );
  end

  // lost blocks: the first frame read out of the next block stored after a
  // refused or dropped block is marked, because a refused block leaves the
  // stored block to be read out before the gap
  for (genvar slice = 0; slice < 6; slice++) begin : g_lost
    logic block_lost, stored_marked, mark_armed, relock_armed;

    always_ff @(posedge clk or negedge slice_rst_n[slice])
      if (!slice_rst_n[slice]) begin
        block_lost    <= 1'b0;
        stored_marked <= 1'b0;
        mark_armed    <= 1'b0;
        relock_armed  <= 1'b0;
      end else begin
        if (ev_block_ok[slice]) begin
          stored_marked <= block_lost || ev_block_bad_mode[slice] || ev_block_dropped[slice];
          block_lost    <= 1'b0;
          mark_armed    <= 1'b1;
        end else begin
          if (ev_block_bad_mode[slice] || ev_block_dropped[slice]) block_lost <= 1'b1;
          if (cell_valid[slice] && frame_start[slice])            mark_armed <= 1'b0;
        end
        // the end of an outage comes in cell order, so the next frame start
        // is the first frame read out after it
        if (outage_end[slice])                          relock_armed <= 1'b1;
        else if (cell_valid[slice] && frame_start[slice]) relock_armed <= 1'b0;
      end

    assign frame_mark[slice]   = mark_armed && stored_marked;
    assign frame_relock[slice] = relock_armed;
  end

  // decoders, three slices each
  logic [1:0]  dec_out_valid, dec_out_ready, dec_out_first, dec_out_last, dec_out_ok;
  logic [63:0] dec_out_word [2];
  logic [1:0]  dec_out_slice [2];
  logic [3:0]  dec_out_rate [2];
  logic [2:0]  dec_ev_ok [2], dec_ev_failed [2], dec_ev_max_iter [2];
  logic [5:0]  credit_clear;

  // marks and relocks of the frames inside each decoder, queued per slice in
  // arrival order
  logic [5:0]  frame_open, open_mark, open_relock, open_void, carry_mark, carry_relock;
  logic [15:0] mark_queue [6], relock_queue [6];
  logic [4:0]  mark_write [6], mark_read [6];
  logic [5:0]  mark_pop;
  logic [5:0]  parser_rst_n;

  for (genvar slice = 0; slice < 6; slice++) begin : g_mark
    logic        taken;
    logic [15:0] queue, relocks;
    logic [4:0]  write_pointer, read_pointer;

    assign mark_queue[slice]   = queue;
    assign relock_queue[slice] = relocks;
    assign mark_write[slice] = write_pointer;
    assign mark_read[slice]  = read_pointer;

    // the shell's dec_clk reset reaches the parser side of every slice
    // through a copy of its own, beside the slice
    keep_register #(.NAME("parser_reset")) u_parser_reset (.clk(dec_clk), .rst_n(dec_rst_n), .d(1'b1),
                                                          .q(parser_rst_n[slice]));

    assign taken = word_valid[slice] && word_ready[slice];

    always_ff @(posedge dec_clk or negedge parser_rst_n[slice])
      if (!parser_rst_n[slice]) begin
        frame_open[slice] <= 1'b0;
        open_mark[slice]    <= 1'b0;
        open_relock[slice]  <= 1'b0;
        open_void[slice]    <= 1'b0;
        carry_mark[slice]   <= 1'b0;
        carry_relock[slice] <= 1'b0;
        write_pointer       <= '0;
        read_pointer      <= '0;
      end else begin
        // the decoder drops an aborted frame and a frame of a mode without
        // an iteration limit, and the next frame of the slice then carries the
        // mark and any relock of the dropped one
        if (taken && word_first[slice]) begin
          frame_open[slice]   <= 1'b1;
          open_mark[slice]    <= word_mark[slice] || carry_mark[slice] || frame_open[slice];
          open_relock[slice]  <= word_relock[slice] || carry_relock[slice] || (frame_open[slice] && open_relock[slice]);
          open_void[slice]    <= max_iterations(word_constellation[slice], word_rate[slice]) == 5'd0;
          carry_mark[slice]   <= 1'b0;
          carry_relock[slice] <= 1'b0;
        end else if (taken && frame_open[slice] && (word_last[slice] || word_abort[slice])) begin
          frame_open[slice] <= 1'b0;
          if (word_abort[slice] || open_void[slice]) begin
            carry_mark[slice]   <= 1'b1;
            carry_relock[slice] <= open_relock[slice];
          end else begin
            queue[write_pointer[3:0]]   <= open_mark[slice];
            relocks[write_pointer[3:0]] <= open_relock[slice];
            write_pointer <= write_pointer + 1'b1;
          end
        end
        if (mark_pop[slice]) read_pointer <= read_pointer + 1'b1;
      end
  end

  // decoder output, registered towards the parsers' receive buffers
  localparam int LINK_BITS = 64 + 5 + 4;

  logic [1:0]           link_valid;
  logic [1:0]           link_slice [2];
  logic [LINK_BITS-1:0] link_data [2];
  logic [2:0]           slice_ready [2];
  logic [1:0]           out_mark, out_relock;
  logic [5:0]           buffer_ready;

  logic [5:0]  parser_valid, parser_ready, parser_first, parser_last, parser_ok, parser_mark, parser_relock;
  logic [63:0] parser_word [6];
  logic [3:0]  parser_rate [6];

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_decoder
    localparam int FIRST = 3 * decoder;

    ldpc_decoder u_decoder (
      .clk              (dec_clk),
      .rst_n            (dec_rst_n),
      .in_valid         (word_valid[FIRST +: 3]),
      .in_ready         (word_ready[FIRST +: 3]),
      .in_word          (word[FIRST:FIRST+2]),
      .in_first         (word_first[FIRST +: 3]),
      .in_last          (word_last[FIRST +: 3]),
      .in_abort         (word_abort[FIRST +: 3]),
      .in_constellation (word_constellation[FIRST:FIRST+2]),
      .in_rate          (word_rate[FIRST:FIRST+2]),
      .credit_clear     (credit_clear[FIRST +: 3]),
      .out_valid        (dec_out_valid[decoder]),
      .out_ready        (dec_out_ready[decoder]),
      .out_word         (dec_out_word[decoder]),
      .out_first        (dec_out_first[decoder]),
      .out_last         (dec_out_last[decoder]),
      .out_slice        (dec_out_slice[decoder]),
      .out_ok           (dec_out_ok[decoder]),
      .out_iterations   (),
      .out_rate         (dec_out_rate[decoder]),
      .ev_frame_ok      (dec_ev_ok[decoder]),
      .ev_frame_failed  (dec_ev_failed[decoder]),
      .ev_frame_max_iter(dec_ev_max_iter[decoder])
    );

    // the ready of each slice is a registered copy of its buffer's, so one
    // slice that is held back stops the decoder only once its buffer is full
    logic [2:0] first_taken;
    logic       queue_empty;

    assign dec_out_ready[decoder] = dec_out_slice[decoder] != 2'd3 && slice_ready[decoder][dec_out_slice[decoder]];

    for (genvar local_slice = 0; local_slice < 3; local_slice++) begin : g_pop
      assign first_taken[local_slice] = dec_out_valid[decoder] && dec_out_ready[decoder] && dec_out_first[decoder]
                                        && dec_out_slice[decoder] == local_slice;
      assign mark_pop[FIRST + local_slice] = first_taken[local_slice];
    end

    // a frame with no queued mark would mean the queue lost step with the
    // decoder, and is taken as a loss
    always_comb begin
      queue_empty = 1'b1;
      out_mark[decoder]   = 1'b1;
      out_relock[decoder] = 1'b0;
      for (int local_slice = 0; local_slice < 3; local_slice++)
        if (dec_out_slice[decoder] == 2'(local_slice)) begin
          queue_empty = mark_write[FIRST + local_slice] == mark_read[FIRST + local_slice];
          out_mark[decoder]   = queue_empty ||
                                mark_queue[FIRST + local_slice][mark_read[FIRST + local_slice][3:0]];
          out_relock[decoder] = !queue_empty &&
                                relock_queue[FIRST + local_slice][mark_read[FIRST + local_slice][3:0]];
        end
    end

    always_ff @(posedge dec_clk or negedge dec_rst_n)
      if (!dec_rst_n) begin
        slice_ready[decoder] <= '0;
        link_valid[decoder]  <= 1'b0;
      end else begin
        slice_ready[decoder] <= buffer_ready[FIRST +: 3];
        link_valid[decoder]  <= dec_out_valid[decoder] && dec_out_ready[decoder];
      end

    always_ff @(posedge dec_clk) begin
      link_slice[decoder] <= dec_out_slice[decoder];
      link_data[decoder]  <= {dec_out_word[decoder], dec_out_first[decoder], dec_out_last[decoder],
                              dec_out_ok[decoder], out_mark[decoder] && dec_out_first[decoder],
                              out_relock[decoder] && dec_out_first[decoder], dec_out_rate[decoder]};
    end
  end

  // baseband frame parsers
  logic [5:0]  record_valid, record_ready, record_last;
  logic [31:0] record_word [6];
  logic [5:0]  record_link_valid, record_link_ready;
  logic [32:0] record_link [6];
  logic [5:0]  ev_header_crc, ev_packet_crc, ev_packet, ev_parser_lost, ev_parser_drop;

  for (genvar slice = 0; slice < 6; slice++) begin : g_parser
    localparam int DECODER = slice / 3;

    boundary_rx #(.WIDTH(LINK_BITS), .RELAYS(0)) u_frame_in (
      .clk       (dec_clk),
      .rst_n     (parser_rst_n[slice]),
      .link_valid(link_valid[DECODER] && link_slice[DECODER] == 2'(slice % 3)),
      .link_data (link_data[DECODER]),
      .link_ready(buffer_ready[slice]),
      .out_valid (parser_valid[slice]),
      .out_ready (parser_ready[slice]),
      .out_data  ({parser_word[slice], parser_first[slice], parser_last[slice], parser_ok[slice],
                   parser_mark[slice], parser_relock[slice], parser_rate[slice]})
    );

    bb_parser u_parser (
      .dec_clk,
      .dec_rst_n       (parser_rst_n[slice]),
      .in_valid        (parser_valid[slice]),
      .in_ready        (parser_ready[slice]),
      .in_word         (parser_word[slice]),
      .in_first        (parser_first[slice]),
      .in_last         (parser_last[slice]),
      .in_ok           (parser_ok[slice]),
      .in_rate         (parser_rate[slice]),
      .in_mark         (parser_mark[slice]),
      .in_relock       (parser_relock[slice]),
      .clk,
      .rst_n           (slice_rst_n[slice]),
      .rec_valid       (record_valid[slice]),
      .rec_ready       (record_ready[slice]),
      .rec_word        (record_word[slice]),
      .rec_last        (record_last[slice]),
      .ev_header_crc   (ev_header_crc[slice]),
      .ev_packet_crc   (ev_packet_crc[slice]),
      .ev_packet       (ev_packet[slice]),
      .ev_packet_lost  (ev_parser_lost[slice]),
      .ev_crossing_drop(ev_parser_drop[slice])
    );

    boundary_tx #(.WIDTH(33)) u_record_out (
      .clk,
      .rst_n     (slice_rst_n[slice]),
      .in_valid  (record_valid[slice]),
      .in_ready  (record_ready[slice]),
      .in_data   ({record_last[slice], record_word[slice]}),
      .link_valid(record_link_valid[slice]),
      .link_data (record_link[slice]),
      .link_ready(record_link_ready[slice])
    );
  end

  // record buses up to the merger. The slices and the merger lie on opposite
  // sides of the decoder band, about 50 tile rows apart, so each bus has two
  // relays between its sender in the slice region and its receive buffer.
  // None of them matches a unit's name, so the placer puts them along the way.
  localparam int RECORD_RELAYS = 2;

  logic [5:0]  rec_valid, rec_ready, rec_last;
  logic [31:0] rec_word [6];

  for (genvar slice = 0; slice < 6; slice++) begin : g_record
    logic [RECORD_RELAYS:0]       stage_valid, stage_ready;
    logic [RECORD_RELAYS:0][32:0] stage_data;
    logic                         record_rst_n;

    keep_register #(.NAME("record_reset")) u_record_reset (.clk, .rst_n, .d(1'b1), .q(record_rst_n));

    assign stage_valid[0]           = record_link_valid[slice];
    assign stage_data[0]            = record_link[slice];
    assign record_link_ready[slice] = stage_ready[0];

    for (genvar stage = 0; stage < RECORD_RELAYS; stage++) begin : g_relay
      relay #(.WIDTH(33)) u_relay (
        .clk,
        .rst_n    (record_rst_n),
        .in_valid (stage_valid[stage]),
        .in_data  (stage_data[stage]),
        .in_ready (stage_ready[stage]),
        .out_valid(stage_valid[stage + 1]),
        .out_data (stage_data[stage + 1]),
        .out_ready(stage_ready[stage + 1])
      );
    end

    boundary_rx #(.WIDTH(33), .RELAYS(RECORD_RELAYS)) u_record_in (
      .clk,
      .rst_n     (record_rst_n),
      .link_valid(stage_valid[RECORD_RELAYS]),
      .link_data (stage_data[RECORD_RELAYS]),
      .link_ready(stage_ready[RECORD_RELAYS]),
      .out_valid (rec_valid[slice]),
      .out_ready (rec_ready[slice]),
      .out_data  ({rec_last[slice], rec_word[slice]})
    );
  end

  // merger
  logic [5:0] ev_packet_late, ev_absent, ev_ring_overflow;
  logic [2:0] ev_group_packet_out, ev_group_gap, ev_group_reacquire;
  logic       ev_lost_write, ev_retry_read, ev_read_dropped;
  logic [5:0] ev_record_lost;
  logic       merger_jitter_valid;
  logic [1:0] merger_jitter_group;
  logic [21:0] merger_jitter_value;

  logic        cmd_valid, cmd_ready, cmd_write;
  logic [22:0] cmd_addr;
  logic [5:0]  cmd_words;
  logic        wdata_valid, wdata_ready;
  logic [31:0] wdata;
  logic        stream_valid, stream_ready, stream_first, stream_last, stream_gap;
  logic [31:0] stream_word;
  logic [1:0]  stream_id;

  logic        rdata_valid, rdata_error, write_done, restart;
  logic [31:0] rdata;

  always_ff @(posedge clk or negedge boundary_rst_n)
    if (!boundary_rst_n) begin
      rdata_valid <= 1'b0;
      rdata_error <= 1'b0;
      write_done  <= 1'b0;
      restart     <= 1'b0;
    end else begin
      rdata_valid <= hr_rdata_valid;
      rdata_error <= hr_rdata_error;
      write_done  <= hr_write_done;
      restart     <= hr_restart;
    end

  always_ff @(posedge clk) rdata <= hr_rdata;

  // a copy of restart for the merger's read logic, which the placer can put
  // beside it; it equals restart in every cycle
  logic read_restart;

  keep_register #(.NAME("read_restart")) u_read_restart (.clk, .rst_n(boundary_rst_n), .d(hr_restart),
                                                          .q(read_restart));

  merger #(.VARIANT(VARIANT)) u_merger (
    .clk,
    .rst_n          (merger_rst_n),
    .rec_valid, .rec_ready, .rec_word, .rec_last,
    .slice_locked,
    .time_base, .time_restart,
    .slice_enable, .slice_group, .group_delay,
    .hr_cmd_valid   (cmd_valid),
    .hr_cmd_ready   (cmd_ready),
    .hr_cmd_write   (cmd_write),
    .hr_cmd_addr    (cmd_addr),
    .hr_cmd_words   (cmd_words),
    .hr_wdata_valid (wdata_valid),
    .hr_wdata_ready (wdata_ready),
    .hr_wdata       (wdata),
    .hr_rdata_valid (rdata_valid),
    .hr_rdata       (rdata),
    .hr_rdata_error (rdata_error),
    .hr_write_done  (write_done),
    .hr_restart     (restart),
    .hr_restart_read(read_restart),
    .ts_valid       (stream_valid),
    .ts_ready       (stream_ready),
    .ts_word        (stream_word),
    .ts_first       (stream_first),
    .ts_last        (stream_last),
    .ts_stream      (stream_id),
    .ts_gap         (stream_gap),
    .ev_packet_late, .ev_absent, .ev_ring_overflow,
    .ev_group_packet_out, .ev_group_gap, .ev_group_reacquire,
    .ev_lost_write, .ev_retry_read, .ev_read_dropped, .ev_record_lost,
    .jitter_valid   (merger_jitter_valid),
    .jitter_group   (merger_jitter_group),
    .jitter_value   (merger_jitter_value)
  );

  // iteration credit clears of the decoders, registered for their
  // synchronizers. The absent event is held for three cycles so that dec_clk
  // samples it.
  logic [5:0] absent_recent [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      absent_recent <= '{default: '0};
      credit_clear  <= '1;
    end else begin
      absent_recent[0] <= ev_absent;
      absent_recent[1] <= absent_recent[0];
      credit_clear     <= ~slice_locked | ev_absent | absent_recent[0] | absent_recent[1];
    end

  // boundary senders and one relay stage each on the core side; the shell's
  // receive buffers are sized for one relay
  logic        cmd_link_valid, cmd_link_ready, wdata_link_valid, wdata_link_ready;
  logic        stream_link_valid, stream_link_ready;
  logic [29:0] cmd_link;
  logic [31:0] wdata_link;
  logic [36:0] stream_link;

  boundary_tx #(.WIDTH(30)) u_cmd_out (
    .clk,
    .rst_n     (bus_rst_n),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   ({cmd_write, cmd_addr, cmd_words}),
    .link_valid(cmd_link_valid),
    .link_data (cmd_link),
    .link_ready(cmd_link_ready)
  );

  relay #(.WIDTH(30)) u_cmd_relay (
    .clk,
    .rst_n     (bus_rst_n),
    .in_valid (cmd_link_valid),
    .in_data  (cmd_link),
    .in_ready (cmd_link_ready),
    .out_valid(hr_cmd_valid),
    .out_data ({hr_cmd_write, hr_cmd_addr, hr_cmd_words}),
    .out_ready(hr_cmd_ready)
  );

  boundary_tx #(.WIDTH(32)) u_wdata_out (
    .clk,
    .rst_n     (bus_rst_n),
    .in_valid  (wdata_valid),
    .in_ready  (wdata_ready),
    .in_data   (wdata),
    .link_valid(wdata_link_valid),
    .link_data (wdata_link),
    .link_ready(wdata_link_ready)
  );

  relay #(.WIDTH(32)) u_wdata_relay (
    .clk,
    .rst_n     (bus_rst_n),
    .in_valid (wdata_link_valid),
    .in_data  (wdata_link),
    .in_ready (wdata_link_ready),
    .out_valid(hr_wdata_valid),
    .out_data (hr_wdata),
    .out_ready(hr_wdata_ready)
  );

  boundary_tx #(.WIDTH(37)) u_stream_out (
    .clk,
    .rst_n     (bus_rst_n),
    .in_valid  (stream_valid),
    .in_ready  (stream_ready),
    .in_data   ({stream_word, stream_first, stream_last, stream_id, stream_gap}),
    .link_valid(stream_link_valid),
    .link_data (stream_link),
    .link_ready(stream_link_ready)
  );

  relay #(.WIDTH(37)) u_stream_relay (
    .clk,
    .rst_n     (bus_rst_n),
    .in_valid (stream_link_valid),
    .in_data  (stream_link),
    .in_ready (stream_link_ready),
    .out_valid(ts_valid),
    .out_data ({ts_word, ts_first, ts_last, ts_stream, ts_gap}),
    .out_ready(ts_ready)
  );

  // decoder events into core_clk
  logic [5:0] frame_ok, frame_failed, frame_max_iter;

  for (genvar slice = 0; slice < 6; slice++) begin : g_dec_events
    pulse_sync u_ok (.clk_a(dec_clk), .rst_a_n(dec_rst_n), .pulse_a(dec_ev_ok[slice / 3][slice % 3]),
                     .clk_b(clk), .rst_b_n(event_rst_n), .pulse_b(frame_ok[slice]));
    pulse_sync u_failed (.clk_a(dec_clk), .rst_a_n(dec_rst_n), .pulse_a(dec_ev_failed[slice / 3][slice % 3]),
                         .clk_b(clk), .rst_b_n(event_rst_n), .pulse_b(frame_failed[slice]));
    pulse_sync u_max (.clk_a(dec_clk), .rst_a_n(dec_rst_n), .pulse_a(dec_ev_max_iter[slice / 3][slice % 3]),
                      .clk_b(clk), .rst_b_n(event_rst_n), .pulse_b(frame_max_iter[slice]));
  end

  // decoder crossing reset, one count per dec_clk reset seen from core_clk
  logic dec_reset_seen, dec_reset_was, ev_dec_xreset;

  sync_bits u_dec_reset (.clk(clk), .rst_n(event_rst_n), .d(dec_rst_n), .q(dec_reset_seen));

  always_ff @(posedge clk or negedge event_rst_n)
    if (!event_rst_n) begin
      dec_reset_was <= 1'b0;
      ev_dec_xreset <= 1'b0;
    end else begin
      dec_reset_was <= dec_reset_seen;
      ev_dec_xreset <= dec_reset_was && !dec_reset_seen;
    end

  // event vector
  logic [NUM_EVENTS-1:0] core_events;

  always_comb begin
    core_events = '0;
    for (int slice = 0; slice < 6; slice++) begin
      core_events[slice_event(slice, EV_BLOCK_OK)]       = ev_block_ok[slice];
      core_events[slice_event(slice, EV_BLOCK_BAD_MODE)] = ev_block_bad_mode[slice];
      core_events[slice_event(slice, EV_BLOCK_DROPPED)]  = ev_block_dropped[slice];
      core_events[slice_event(slice, EV_FRAME_OK)]       = frame_ok[slice];
      core_events[slice_event(slice, EV_FRAME_FAILED)]   = frame_failed[slice];
      core_events[slice_event(slice, EV_FRAME_MAX_ITER)] = frame_max_iter[slice];
      core_events[slice_event(slice, EV_HEADER_CRC)]     = ev_header_crc[slice];
      core_events[slice_event(slice, EV_PACKET_CRC)]     = ev_packet_crc[slice];
      core_events[slice_event(slice, EV_PACKET_IN)]      = ev_packet[slice];
      core_events[slice_event(slice, EV_PACKET_LATE)]    = ev_packet_late[slice];
      core_events[slice_event(slice, EV_ABSENT)]         = ev_absent[slice];
      core_events[slice_event(slice, EV_RING_OVERFLOW)]  = ev_ring_overflow[slice];
      core_events[slice_event(slice, EV_CROSSING_DROP)]  = ev_demap_drop[slice] | ev_parser_drop[slice];
    end
    for (int group = 0; group < 3; group++) begin
      core_events[group_event(group, EV_GROUP_PACKET_OUT)] = ev_group_packet_out[group];
      core_events[group_event(group, EV_GROUP_GAP)]        = ev_group_gap[group];
      core_events[group_event(group, EV_GROUP_REACQUIRE)]  = ev_group_reacquire[group];
    end
    core_events[global_event(EV_HRAM_LOST_WRITE)] = ev_lost_write;
    core_events[global_event(EV_HRAM_RETRY_READ)] = ev_retry_read;
    core_events[global_event(EV_HRAM_READ_DROP)]  = ev_read_dropped;
    core_events[global_event(EV_DEC_XRESET)]      = ev_dec_xreset;
  end

  // one relay stage ahead of the boundary register, because the events of
  // the slice band travel up to about 110 tiles to the register file
  logic [NUM_EVENTS-1:0] events_relay;
  logic [5:0]            locked_relay, packet_lost_relay, record_lost_relay;
  logic                  jitter_valid_relay;
  logic [1:0]            jitter_group_relay;
  logic [21:0]           jitter_value_relay;

  always_ff @(posedge clk or negedge event_rst_n)
    if (!event_rst_n) begin
      events_relay       <= '0;
      locked_relay       <= '0;
      packet_lost_relay  <= '0;
      record_lost_relay  <= '0;
      jitter_valid_relay <= 1'b0;
      events             <= '0;
      locked             <= '0;
      packet_lost        <= '0;
      record_lost        <= '0;
      jitter_valid       <= 1'b0;
    end else begin
      events_relay       <= core_events;
      locked_relay       <= slice_locked;
      packet_lost_relay  <= ev_parser_lost;
      record_lost_relay  <= ev_record_lost;
      jitter_valid_relay <= merger_jitter_valid;
      events             <= events_relay;
      locked             <= locked_relay;
      packet_lost        <= packet_lost_relay;
      record_lost        <= record_lost_relay;
      jitter_valid       <= jitter_valid_relay;
    end

  // the deviation is held between its valid pulses, so it needs no reset
  always_ff @(posedge clk) begin
    jitter_group_relay <= merger_jitter_group;
    jitter_value_relay <= merger_jitter_value;
    jitter_group       <= jitter_group_relay;
    jitter_value       <= jitter_value_relay;
  end

  // a constant, so the register map knows the variant while the core is in reset
  assign variant = VARIANT != 0;
endmodule
