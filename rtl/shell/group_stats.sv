module group_stats
  import c2rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  group_count,
  input  logic [5:0]  slice_enable,
  input  logic [1:0]  slice_group [6],

  input  logic [2:0]  packet_out,
  input  logic [5:0]  packet_crc,
  input  logic [5:0]  packet_lost,
  input  logic [5:0]  packet_late,
  input  logic [5:0]  ring_overflow,
  input  logic [5:0]  record_lost,
  input  logic [2:0]  mac_discard,
  input  logic        jitter_valid,
  input  logic [1:0]  jitter_group,
  input  logic [21:0] jitter_value,

  input  logic [2:0]  control_snapshot,
  input  logic [2:0]  control_clear,
  input  logic        limit_valid,
  input  logic [1:0]  limit_group,
  input  logic [21:0] limit_value,

  input  logic [1:0]  read_group,
  input  logic [3:0]  read_field,
  output logic [31:0] read_value,

  output logic [2:0]  ev_error,
  output logic [2:0]  ev_jitter
);
  localparam int G = NUM_GROUPS;
  localparam int S = NUM_SLICES;

  typedef logic [21:0] deviation_t;

  function automatic logic [2:0] ones(input logic [S-1:0] bits);
    logic [2:0] count;
    count = '0;
    for (int k = 0; k < S; k++) count += 3'(bits[k]);
    return count;
  endfunction

  // every event and deviation is registered once on entry, the slice events
  // already masked and summed per group, so the counters' carry chains start
  // from flip-flops
  logic [2:0]  packet_out_q, mac_discard_q;
  logic [2:0]  crc_events [G], frame_events [G], drop_events [G];
  logic        jitter_valid_q;
  logic [1:0]  jitter_group_q;
  logic [21:0] jitter_value_q;
  logic [S-1:0] member [G];

  always_comb
    for (int g = 0; g < G; g++)
      for (int k = 0; k < S; k++)
        member[g][k] = slice_enable[k] && slice_group[k] == 2'(g) && 2'(g) < group_count;

  always_ff @(posedge clk)
    if (!rst_n) begin
      packet_out_q   <= '0;
      mac_discard_q  <= '0;
      jitter_valid_q <= 1'b0;
      for (int g = 0; g < G; g++) begin
        crc_events[g]   <= '0;
        frame_events[g] <= '0;
        drop_events[g]  <= '0;
      end
    end else begin
      packet_out_q   <= packet_out;
      mac_discard_q  <= mac_discard;
      jitter_valid_q <= jitter_valid;
      // late and overflow drops come from one admission per cycle, so at
      // most one of them is set across the slices
      for (int g = 0; g < G; g++) begin
        crc_events[g]   <= ones(packet_crc & member[g]);
        frame_events[g] <= ones(packet_lost & member[g]);
        drop_events[g]  <= ones(record_lost & member[g]) + 3'(|((packet_late | ring_overflow) & member[g]));
      end
    end

  always_ff @(posedge clk) begin
    jitter_group_q <= jitter_group;
    jitter_value_q <= jitter_value;
  end

  // deviation, magnitude and limit
  // a deviation that meets a snapshot or clear of its group waits one cycle,
  // so the peaks need no multiplexer; admissions are at least 49 cycles apart
  logic       deviation_valid, deviation_waits;
  logic [1:0] deviation_group;
  deviation_t deviation, magnitude, limit_selected;
  deviation_t limit [G];

  logic [3:0] touched;

  assign touched = {1'b0, control_snapshot | control_clear};
  assign deviation_waits = deviation_valid && touched[deviation_group];

  always_ff @(posedge clk)
    if (!rst_n) deviation_valid <= 1'b0;
    else        deviation_valid <= jitter_valid_q || deviation_waits;

  always_ff @(posedge clk)
    if (!deviation_waits) begin
      deviation_group <= jitter_group_q;
      deviation       <= jitter_value_q;
      magnitude       <= jitter_value_q[21] ? -jitter_value_q : jitter_value_q;
      limit_selected  <= limit[jitter_group_q];
    end

  // live values and the event backlog of each group
  // the clear uses the synchronous reset of the flip-flops to save a
  // multiplexer per bit; the core reset lasts at least two clock edges
  typedef struct packed {
    logic        measured;
    logic [5:0]  wrapped;
    logic [23:0] packets;
    logic [15:0] crc;
    logic [15:0] frame;
    logic [15:0] drop;
    logic [15:0] mac;
    logic [15:0] count;
    deviation_t  late;
    deviation_t  early;
  } stats_t;

  stats_t     live [G], next [G], held [G];
  logic [G-1:0] snapshot, clear;
  logic [7:0] backlog [G];

  for (genvar g = 0; g < G; g++) begin : gen_group
    logic [2:0]  add_crc, add_frame, add_drop;
    logic        add_packet, add_mac, measured, over, raise, lower;
    logic [4:0]  errors, errors_q;
    logic [8:0]  due;
    logic [24:0] packets;
    logic [16:0] crc, frame, drop, mac, count;

    assign add_packet = packet_out_q[g];
    assign add_crc    = crc_events[g];
    assign add_frame  = frame_events[g];
    assign add_drop   = drop_events[g];
    assign add_mac    = mac_discard_q[g];
    assign measured   = deviation_valid && deviation_group == 2'(g) && !touched[g];
    assign over       = measured && magnitude > limit_selected;
    assign errors     = 5'(add_crc) + 5'(add_frame) + 5'(add_drop) + 5'(add_mac);

    assign packets = {1'b0, live[g].packets} + 25'(add_packet);
    assign crc     = {1'b0, live[g].crc} + 17'(add_crc);
    assign frame   = {1'b0, live[g].frame} + 17'(add_frame);
    assign drop    = {1'b0, live[g].drop} + 17'(add_drop);
    assign mac     = {1'b0, live[g].mac} + 17'(add_mac);
    // over comes late, from a snapshot or clear in the same cycle, so the
    // deviation count is incremented ahead and over only selects it
    assign count   = {1'b0, live[g].count} + 17'd1;

    always_comb begin
      next[g]          = live[g];
      next[g].measured = live[g].measured || measured;
      next[g].wrapped  = live[g].wrapped | {over && count[16], mac[16], drop[16], frame[16], crc[16], packets[24]};
      next[g].packets  = packets[23:0];
      next[g].crc      = crc[15:0];
      next[g].frame    = frame[15:0];
      next[g].drop     = drop[15:0];
      next[g].mac      = mac[15:0];
      next[g].count    = over ? count[15:0] : live[g].count;
      if (raise) next[g].late = deviation;
      if (lower) next[g].early = deviation;
    end

    assign raise = measured && $signed(deviation) > $signed(live[g].late);
    assign lower = measured && $signed(deviation) < $signed(live[g].early);

    assign snapshot[g] = control_snapshot[g];
    assign clear[g]    = control_clear[g];

    // a snapshot takes this cycle's events, and a clear starts the next
    // interval after them, so a snapshot with a clear loses nothing
    always_ff @(posedge clk)
      if (!rst_n || clear[g]) live[g] <= '0;
      else                    live[g] <= next[g];

    // no deviation is measured in a snapshot cycle, so the peaks come from live
    always_ff @(posedge clk)
      if (!rst_n) held[g] <= '0;
      else if (snapshot[g]) begin
        held[g]       <= next[g];
        held[g].late  <= live[g].late;
        held[g].early <= live[g].early;
      end

    always_ff @(posedge clk)
      if (!rst_n) begin
        limit[g]          <= '1;
        backlog[g]        <= '0;
        errors_q          <= '0;
        ev_error[g]       <= 1'b0;
        ev_jitter[g]      <= 1'b0;
      end else begin
        if (limit_valid && limit_group == 2'(g)) limit[g] <= limit_value;

        // group event 4, one pulse per error, a cycle behind the counts
        errors_q     <= errors;
        ev_error[g]  <= due != '0;
        backlog[g]   <= due == '0 ? 8'd0 : due > 9'd256 ? 8'hFF : 8'(due - 9'd1);
        ev_jitter[g] <= over;
      end

    assign due = 9'(backlog[g]) + 9'(errors_q);
  end

  stats_t snapshot_word;

  assign snapshot_word = held[read_group];

  // snapshot read, word index within the group's block
  always_comb begin
    read_value = '0;
    case (read_field)
      4'd1: read_value = {snapshot_word.wrapped[0], 7'd0, snapshot_word.packets};
      4'd2: read_value = {snapshot_word.wrapped[1], 15'd0, snapshot_word.crc};
      4'd3: read_value = {snapshot_word.wrapped[2], 15'd0, snapshot_word.frame};
      4'd4: read_value = {snapshot_word.wrapped[3], 15'd0, snapshot_word.drop};
      4'd5: read_value = {snapshot_word.wrapped[4], 15'd0, snapshot_word.mac};
      4'd6: read_value = {{6{snapshot_word.late[21]}}, snapshot_word.late, 4'd0};
      4'd7: read_value = {{6{snapshot_word.early[21]}}, snapshot_word.early, 4'd0};
      4'd8: read_value = {snapshot_word.wrapped[5], snapshot_word.measured, 14'd0, snapshot_word.count};
      4'd9: read_value = {6'd0, limit[read_group], 4'd0};
      default: ;
    endcase
  end
endmodule
