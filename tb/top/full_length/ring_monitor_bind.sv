bind merger ring_monitor #(.RECORDS(RING_RECORDS)) ring_monitor (
  .clk(clk), .rst_n(rst_n), .used(used), .ts_valid(ts_valid), .ts_ready(ts_ready), .ts_last(ts_last),
  .ts_stream(ts_stream), .ev_packet_late(ev_packet_late), .ev_absent(ev_absent),
  .ev_ring_overflow(ev_ring_overflow), .ev_lost_write(ev_lost_write)
);
