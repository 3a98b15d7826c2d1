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

  input  logic        control_valid,
  input  logic [1:0]  control_group,
  input  logic        control_snapshot,
  input  logic        control_clear,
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

  function automatic logic [15:0] saturated(input logic [15:0] value, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // membership from the register file's own settings
  logic [S-1:0] member [G];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int g = 0; g < G; g++) member[g] <= '0;
    end else begin
      for (int g = 0; g < G; g++)
        for (int k = 0; k < S; k++)
          member[g][k] <= slice_enable[k] && slice_group[k] == 2'(g) && 2'(g) < group_count;
    end

  // deviation: magnitude and the group's limit first, then the compares
  // against the live peaks in the cycle that updates them
  logic       deviation_valid;
  logic [1:0] deviation_group;
  deviation_t deviation, magnitude, limit_selected;
  deviation_t limit [G];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) deviation_valid <= 1'b0;
    else        deviation_valid <= jitter_valid;

  always_ff @(posedge clk) begin
    deviation_group <= jitter_group;
    deviation       <= jitter_value;
    magnitude       <= jitter_value[21] ? -jitter_value : jitter_value;
    limit_selected  <= limit[jitter_group];
  end

  // live values, snapshots and the event backlog of each group
  logic [23:0] live_packets [G], snap_packets [G];
  logic [15:0] live_crc [G], snap_crc [G];
  logic [15:0] live_frame [G], snap_frame [G];
  logic [15:0] live_drop [G], snap_drop [G];
  logic [15:0] live_mac [G], snap_mac [G];
  logic [15:0] live_count [G], snap_count [G];
  deviation_t  live_late [G], snap_late [G];
  deviation_t  live_early [G], snap_early [G];
  logic        live_measured [G], snap_measured [G];
  logic [7:0]  backlog [G];

  for (genvar g = 0; g < G; g++) begin : gen_group
    logic [2:0]  add_crc, add_frame, add_drop;
    logic        add_packet, add_mac, measured, over;
    logic [4:0]  errors;
    logic [23:0] packets;
    logic [15:0] crc, frame, drop, mac, count;
    deviation_t  late, early;
    logic [8:0]  due;
    logic        snapshot, clear;

    // late and overflow drops come from one admission per cycle, so at most
    // one of them is set across the slices
    assign add_packet = packet_out[g];
    assign add_crc    = ones(packet_crc & member[g]);
    assign add_frame  = ones(packet_lost & member[g]);
    assign add_drop   = ones(record_lost & member[g]) + 3'(|((packet_late | ring_overflow) & member[g]));
    assign add_mac    = mac_discard[g];
    assign measured   = deviation_valid && deviation_group == 2'(g);
    assign over       = measured && magnitude > limit_selected;
    assign errors     = 5'(add_crc) + 5'(add_frame) + 5'(add_drop) + 5'(add_mac);

    assign packets = live_packets[g] == '1 ? live_packets[g] : live_packets[g] + 24'(add_packet);
    assign crc     = saturated(live_crc[g], add_crc);
    assign frame   = saturated(live_frame[g], add_frame);
    assign drop    = saturated(live_drop[g], add_drop);
    assign mac     = saturated(live_mac[g], 3'(add_mac));
    assign count   = saturated(live_count[g], 3'(over));
    assign late    = measured && $signed(deviation) > $signed(live_late[g]) ? deviation : live_late[g];
    assign early   = measured && $signed(deviation) < $signed(live_early[g]) ? deviation : live_early[g];
    assign due     = 9'(backlog[g]) + 9'(errors);

    assign snapshot = control_valid && control_group == 2'(g) && control_snapshot;
    assign clear    = control_valid && control_group == 2'(g) && control_clear;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        live_packets[g]  <= '0;
        live_crc[g]      <= '0;
        live_frame[g]    <= '0;
        live_drop[g]     <= '0;
        live_mac[g]      <= '0;
        live_count[g]    <= '0;
        live_late[g]     <= '0;
        live_early[g]    <= '0;
        live_measured[g] <= 1'b0;
        snap_packets[g]  <= '0;
        snap_crc[g]      <= '0;
        snap_frame[g]    <= '0;
        snap_drop[g]     <= '0;
        snap_mac[g]      <= '0;
        snap_count[g]    <= '0;
        snap_late[g]     <= '0;
        snap_early[g]    <= '0;
        snap_measured[g] <= 1'b0;
        limit[g]         <= '1;
        backlog[g]       <= '0;
        ev_error[g]      <= 1'b0;
        ev_jitter[g]     <= 1'b0;
      end else begin
        // a snapshot takes this cycle's events, and a clear starts the next
        // interval after them, so a snapshot with a clear loses nothing
        if (snapshot) begin
          snap_packets[g]  <= packets;
          snap_crc[g]      <= crc;
          snap_frame[g]    <= frame;
          snap_drop[g]     <= drop;
          snap_mac[g]      <= mac;
          snap_count[g]    <= count;
          snap_late[g]     <= late;
          snap_early[g]    <= early;
          snap_measured[g] <= live_measured[g] || measured;
        end
        if (clear) begin
          live_packets[g]  <= '0;
          live_crc[g]      <= '0;
          live_frame[g]    <= '0;
          live_drop[g]     <= '0;
          live_mac[g]      <= '0;
          live_count[g]    <= '0;
          live_late[g]     <= '0;
          live_early[g]    <= '0;
          live_measured[g] <= 1'b0;
        end else begin
          live_packets[g]  <= packets;
          live_crc[g]      <= crc;
          live_frame[g]    <= frame;
          live_drop[g]     <= drop;
          live_mac[g]      <= mac;
          live_count[g]    <= count;
          live_late[g]     <= late;
          live_early[g]    <= early;
          live_measured[g] <= live_measured[g] || measured;
        end
        if (limit_valid && limit_group == 2'(g)) limit[g] <= limit_value;

        // group event 4, one pulse per error
        ev_error[g]  <= due != '0;
        backlog[g]   <= due == '0 ? 8'd0 : due > 9'd256 ? 8'hFF : 8'(due - 9'd1);
        ev_jitter[g] <= over;
      end
  end

  // snapshot read, word index within the group's block
  always_comb begin
    read_value = '0;
    for (int g = 0; g < G; g++)
      if (read_group == 2'(g))
        case (read_field)
          4'd1: read_value = {snap_measured[g], 7'd0, snap_packets[g]};
          4'd2: read_value = {16'd0, snap_crc[g]};
          4'd3: read_value = {16'd0, snap_frame[g]};
          4'd4: read_value = {16'd0, snap_drop[g]};
          4'd5: read_value = {16'd0, snap_mac[g]};
          4'd6: read_value = {{6{snap_late[g][21]}}, snap_late[g], 4'd0};
          4'd7: read_value = {{6{snap_early[g][21]}}, snap_early[g], 4'd0};
          4'd8: read_value = {16'd0, snap_count[g]};
          4'd9: read_value = {6'd0, limit[g], 4'd0};
          default: ;
        endcase
  end
endmodule
