`timescale 1ns/1ps

// decoder 0's output and the ready of its three parsers are forced, so the
// decoder to parser bus of c2rx_core is driven as it stands
module tb_decoder_parser;
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam realtime DEC_PERIOD = 1000.0 / 90.0;
  localparam int      SLICES = 3;
  localparam int      ROUND_TRIP = 4;

  logic clk = 1'b0;
  logic dec_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dec_rst_n = 1'b0;

  always #5.0 clk = ~clk;
  initial begin
    #2.1;
    forever #(DEC_PERIOD / 2.0) dec_clk = ~dec_clk;
  end

  logic                  hr_cmd_valid, hr_cmd_write, hr_wdata_valid, ts_valid, ts_first, ts_last, ts_gap, variant;
  logic [22:0]           hr_cmd_addr;
  logic [5:0]            hr_cmd_words, locked;
  logic [31:0]           hr_wdata, ts_word;
  logic [1:0]            ts_stream;
  logic [NUM_EVENTS-1:0] events;
  link_msg_t [5:0]       msg_in = '0;

  c2rx_core #(.VARIANT(0)) dut (
    .clk, .rst_n, .dec_clk, .dec_rst_n,
    .msg_valid_in('0), .msg_in, .link_sync_in('0),
    .time_base_in('0), .time_restart_in(1'b0),
    .slice_enable_in('0), .slice_group_in('0), .group_delay_in('0),
    .hr_cmd_valid, .hr_cmd_ready(1'b0), .hr_cmd_write, .hr_cmd_addr, .hr_cmd_words,
    .hr_wdata_valid, .hr_wdata_ready(1'b0), .hr_wdata,
    .hr_rdata_valid(1'b0), .hr_rdata('0), .hr_rdata_error(1'b0), .hr_write_done(1'b0), .hr_restart(1'b0),
    .ts_valid, .ts_ready(1'b0), .ts_word, .ts_first, .ts_last, .ts_stream, .ts_gap,
    .variant, .locked, .events
  );

  // decoder 0's output port, as the decoder drives it: a word stays on offer
  // until out_ready takes it
  logic        drive_valid = 1'b0;
  logic [63:0] drive_word = '0;
  logic [1:0]  drive_slice = '0;
  logic        drive_first = 1'b0;
  logic        drive_last = 1'b0;
  logic [2:0]  parser_hold = '0;

  initial begin
    force dut.dec_out_valid[0] = drive_valid;
    force dut.dec_out_word[0]  = drive_word;
    force dut.dec_out_slice[0] = drive_slice;
    force dut.dec_out_first[0] = drive_first;
    force dut.dec_out_last[0]  = drive_last;
    force dut.dec_out_ok[0]    = 1'b1;
    force dut.dec_out_rate[0]  = RATE_9_10;
    // a sender that ignores the buffers' permission, to see the check fail
    if ($test$plusargs("ignore_permission")) force dut.slice_ready[0] = 3'b111;
    force dut.parser_ready[0]  = !parser_hold[0];
    force dut.parser_ready[1]  = !parser_hold[1];
    force dut.parser_ready[2]  = !parser_hold[2];
  end

  // every word carries its slice and a number per slice
  longint sent [SLICES];
  longint received [SLICES];
  int     errors = 0;
  int     phase = 0;
  bit     sending = 1'b1;

  // handshakes are sampled half a cycle before the edge that acts on them, and the
  // bench changes its signals just after that edge
  bit taken = 1'b0;
  bit popped [SLICES];
  logic [63:0] popped_word [SLICES];

  always @(negedge dec_clk) begin
    taken = drive_valid && dut.dec_out_ready[0];
    for (int slice = 0; slice < SLICES; slice++) begin
      popped[slice] = dut.parser_valid[slice] && dut.parser_ready[slice];
      popped_word[slice] = dut.parser_word[slice];
    end
  end

  always @(posedge dec_clk) begin
    #0.1;
    if (dec_rst_n) begin
      if (taken) sent[drive_slice]++;
      if (!drive_valid || taken) begin
        if (sending && $urandom_range(0, 99) < 90) begin
          int slice;
          slice = $urandom_range(0, SLICES - 1);
          drive_valid = 1'b1;
          drive_slice = 2'(slice);
          drive_word  = {8'hA5, 8'(slice), 48'(sent[slice] + 1)};
        end else begin
          drive_valid = 1'b0;
        end
      end
    end
  end

  // what leaves each receive buffer towards its parser
  int stall_left [SLICES];

  always @(posedge dec_clk) begin
    #0.1;
    if (dec_rst_n)
      for (int slice = 0; slice < SLICES; slice++) begin
        if (popped[slice]) begin
          received[slice]++;
          if (popped_word[slice] != {8'hA5, 8'(slice), 48'(received[slice])}) begin
            errors++;
            if (errors <= 5)
              fail($sformatf("slice %0d: word %0d is %h", slice, received[slice], popped_word[slice]));
            received[slice] = longint'(popped_word[slice][47:0]);
          end
        end

        // slice 0 is held for long stalls, the others for short ones, and every
        // parser takes a word in at most every second cycle
        if (phase == 0) begin
          parser_hold[slice] = 1'b0;
        end else if (stall_left[slice] > 0) begin
          stall_left[slice]--;
          parser_hold[slice] = 1'b1;
        end else if ($urandom_range(0, 9) == 0) begin
          stall_left[slice] = slice == 0 ? $urandom_range(ROUND_TRIP + 1, 3000) : $urandom_range(1, 40);
          parser_hold[slice] = 1'b1;
        end else begin
          parser_hold[slice] = !parser_hold[slice] && $urandom_range(0, 1);
        end
      end
  end

  int time_limit_us;

  initial begin
    bench_name = "decoder_parser";
    #50.0;
    @(posedge dec_clk);
    #0.1;
    dec_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    phase = 1;
    repeat (100000) @(posedge dec_clk);
    sending = 1'b0;
    phase = 0;
    repeat (200) @(posedge dec_clk);
    check(errors == 0, $sformatf("%0d words out of order, lost or repeated", errors));
    for (int slice = 0; slice < SLICES; slice++) begin
      check(sent[slice] > 1000 && received[slice] == sent[slice],
            $sformatf("slice %0d: %0d words sent, %0d received", slice, sent[slice], received[slice]));
      note($sformatf("slice %0d: %0d words through its receive buffer", slice, received[slice]));
    end
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 5000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end
endmodule
