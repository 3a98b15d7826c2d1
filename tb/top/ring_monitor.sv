`timescale 1ns/1ps

module ring_monitor
  import tb_report_pkg::*;
#(
  parameter int RECORDS = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [12:0] used [6],
  input logic        ts_valid,
  input logic        ts_ready,
  input logic        ts_last,
  input logic [1:0]  ts_stream,
  input logic [5:0]  ev_packet_late,
  input logic [5:0]  ev_absent,
  input logic [5:0]  ev_ring_overflow,
  input logic        ev_lost_write
);
  localparam real PAYLOAD_BITS = 188.0 * 8.0;

  int      report_ms;
  bit      enabled;
  int      peak [6];
  realtime peak_at [6];
  longint  packets [3];
  longint  interval_packets;
  int      late [6];
  int      absent [6];
  int      overflow [6];
  int      lost;
  realtime first_out, last_out;
  longint  first_total, total;
  real     best_interval_rate;

  initial begin
    enabled = $value$plusargs("ring_report_ms=%d", report_ms) && report_ms > 0;
    first_out = -1.0;
  end

  // counts and peaks
  always @(posedge clk) begin
    if (enabled && rst_n) begin
      for (int k = 0; k < 6; k++) begin
        if (int'(used[k]) > peak[k]) begin
          peak[k] = int'(used[k]);
          peak_at[k] = $realtime;
        end
        late[k] += int'(ev_packet_late[k]);
        absent[k] += int'(ev_absent[k]);
        if (ev_ring_overflow[k]) begin
          overflow[k]++;
          fail($sformatf("ring of slice %0d overflowed with %0d records", k, used[k]));
        end
      end
      if (ev_lost_write) begin
        lost++;
        fail("record lost by a HyperRAM restart");
      end
      if (ts_valid && ts_ready && ts_last) begin
        packets[ts_stream]++;
        interval_packets++;
        total++;
        if (first_out < 0.0) first_out = $realtime;
        last_out = $realtime;
      end
    end
  end

  function automatic string occupancy();
    string text = "";
    for (int k = 0; k < 6; k++) text = {text, $sformatf(" %0d/%0d", used[k], peak[k])};
    return text;
  endfunction

  // periodic report
  initial begin
    #1;
    if (enabled) begin
      forever begin
        real rate;
        #(report_ms * 1e6);
        rate = interval_packets * PAYLOAD_BITS / (report_ms * 1e-3) / 1e6;
        if (rate > best_interval_rate) best_interval_rate = rate;
        $display("%0t ring: %.0f ms, packets %0d %0d %0d, %.1f Mb/s in the last %0d ms, used/peak%s, late %0d, overflow %0d, lost %0d",
                 $time, $realtime / 1e6, packets[0], packets[1], packets[2], rate, report_ms, occupancy(),
                 late.sum(), overflow.sum(), lost);
        // the long runs may be stopped before they end, so the report is flushed as it goes
        $fflush();
        interval_packets = 0;
      end
    end
  end

  final begin
    if (enabled) begin
      real seconds;
      int  highest;
      seconds = (last_out - first_out) / 1e9;
      highest = 0;
      for (int k = 0; k < 6; k++) if (peak[k] > peak[highest]) highest = k;
      $display("ring: %0d packets released from %.3f to %.3f ms, %.1f Mb/s payload, best %0d ms interval %.1f Mb/s",
               total, first_out / 1e6, last_out / 1e6,
               seconds > 0.0 ? (total - 1) * PAYLOAD_BITS / seconds / 1e6 : 0.0, report_ms, best_interval_rate);
      for (int k = 0; k < 6; k++)
        $display("ring: slice %0d peak %0d of %0d records at %.3f ms, late %0d, absent %0d, overflow %0d",
                 k, peak[k], RECORDS, peak_at[k] / 1e6, late[k], absent[k], overflow[k]);
      $display("ring: highest peak %0d of %0d records (slice %0d), %0d lost writes",
               peak[highest], RECORDS, highest, lost);
    end
  end

endmodule
