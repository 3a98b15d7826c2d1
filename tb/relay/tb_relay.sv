`timescale 1ns/1ps

// one registered bus: boundary_tx, RELAYS relay stages and a boundary_rx sized
// for BUFFER_RELAYS, with a numbered word stream and its own checks
module relay_chain_check
  import tb_report_pkg::*;
#(
  parameter int    WIDTH = 32,
  parameter int    RELAYS = 1,
  parameter int    BUFFER_RELAYS = RELAYS,
  parameter string NAME = "bus"
) (
  input  logic clk,
  input  logic rst_n,
  input  int   phase
);
  localparam int IN_FLIGHT = 3 + 2 * RELAYS;
  localparam int DEPTH = 1 << $clog2(2 * (4 + 2 * RELAYS));
  localparam int ROUND_TRIP = 4 + 2 * RELAYS;

  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             link_valid [RELAYS + 1];
  logic [WIDTH-1:0] link_data [RELAYS + 1];
  logic             link_ready [RELAYS + 1];
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  boundary_tx #(.WIDTH(WIDTH)) u_tx (
    .clk, .rst_n, .in_valid, .in_ready, .in_data,
    .link_valid(link_valid[0]), .link_data(link_data[0]), .link_ready(link_ready[0])
  );

  for (genvar stage = 0; stage < RELAYS; stage++) begin : gen_relay
    relay #(.WIDTH(WIDTH)) u_relay (
      .clk, .rst_n,
      .in_valid (link_valid[stage]), .in_data(link_data[stage]), .in_ready(link_ready[stage]),
      .out_valid(link_valid[stage + 1]), .out_data(link_data[stage + 1]), .out_ready(link_ready[stage + 1])
    );
  end

  boundary_rx #(.WIDTH(WIDTH), .RELAYS(BUFFER_RELAYS)) u_rx (
    .clk, .rst_n,
    .link_valid(link_valid[RELAYS]), .link_data(link_data[RELAYS]), .link_ready(link_ready[RELAYS]),
    .out_valid, .out_ready, .out_data
  );

  // words are numbered from 1, so a word of zeros is never a good one
  longint sent = 0;
  longint received = 0;
  longint arrived = 0;
  int     fill = 0;
  int     most_fill = 0;
  int     stall_left = 0;
  int     ready_run = 0;
  longint steady_cycles = 0;
  longint steady_words = 0;
  int     errors = 0;
  bit     sending = 1'b1;

  // sender: a new word 80% of the time, every cycle in phase 0, held until taken
  always @(posedge clk) begin
    if (rst_n) begin
      bit taken;
      taken = in_valid && in_ready;
      if (taken) sent++;
      if (!in_valid || taken) begin
        if (sending && (phase == 0 || $urandom_range(0, 99) < 80)) begin
          in_valid <= 1'b1;
          in_data  <= WIDTH'(sent + 1);
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // consumer: always ready (phase 0), random (1), stalls longer than the round trip (2),
  // stalls of a few thousand cycles (3), always ready to drain (4)
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid && out_ready) begin
        received++;
        if (out_data != WIDTH'(received)) begin
          errors++;
          if (errors <= 5)
            fail($sformatf("%s: word %0d is %0d, %0d expected", NAME, received, out_data, WIDTH'(received)));
          received = longint'(out_data);
        end
      end

      if (phase == 0) begin
        out_ready <= 1'b1;
      end else if (phase == 1) begin
        out_ready <= $urandom_range(0, 1);
      end else if (phase == 2 || phase == 3) begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else if (ready_run > 0) begin
          ready_run--;
          out_ready <= 1'b1;
        end else begin
          stall_left = phase == 2 ? $urandom_range(ROUND_TRIP + 1, 20 * ROUND_TRIP) : $urandom_range(1000, 7000);
          ready_run  = $urandom_range(1, 3 * DEPTH);
          out_ready <= 1'b0;
        end
      end else begin
        out_ready <= 1'b1;
      end

      // words in the receive register and the buffer
      arrived += link_valid[RELAYS];
      fill = int'(arrived - received);
      if (fill > most_fill) most_fill = fill;

      // a steady stream never waits for the permission
      if (phase == 0 && sent > 4 * DEPTH) begin
        steady_cycles++;
        steady_words += out_valid && out_ready;
      end
    end
  end

  task automatic stop_sending();
    sending = 1'b0;
  endtask

  function automatic void summary();
    check(errors == 0, $sformatf("%s: %0d words out of order, lost or repeated", NAME, errors));
    check(received == sent, $sformatf("%s: %0d words sent, %0d received", NAME, sent, received));
    check(most_fill <= DEPTH + 1,
          $sformatf("%s: %0d words held, buffer of %0d and the receive register", NAME, most_fill, DEPTH));
    check(steady_cycles > 0 && steady_words == steady_cycles,
          $sformatf("%s: steady stream moved %0d words in %0d cycles", NAME, steady_words, steady_cycles));
    note($sformatf("%s: %0d relays, %0d words, most held %0d (buffer %0d and the receive register), %0d in flight allowed", NAME, RELAYS,
                   received, most_fill, DEPTH, IN_FLIGHT));
  endfunction
endmodule

module tb_relay;
  import tb_report_pkg::*;

  // 1 sizes the two-relay buffer for one relay, which must lose words
  parameter int UNDER_SIZED = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   phase = 0;

  always #5.0 clk = ~clk;

  // the shell's buses with their relay count, the decoder to parser bus
  // without relays, and two and three relays
  relay_chain_check #(.WIDTH(30), .RELAYS(1), .NAME("hr_cmd")) u_cmd (.clk, .rst_n, .phase);
  relay_chain_check #(.WIDTH(32), .RELAYS(1), .NAME("hr_wdata")) u_wdata (.clk, .rst_n, .phase);
  relay_chain_check #(.WIDTH(37), .RELAYS(1), .NAME("ts")) u_stream (.clk, .rst_n, .phase);
  relay_chain_check #(.WIDTH(72), .RELAYS(0), .NAME("decoder to parser")) u_frame (.clk, .rst_n, .phase);
  relay_chain_check #(.WIDTH(32), .RELAYS(2), .BUFFER_RELAYS(UNDER_SIZED ? 1 : 2), .NAME("two relays")) u_two (
    .clk, .rst_n, .phase);
  relay_chain_check #(.WIDTH(32), .RELAYS(3), .NAME("three relays")) u_three (.clk, .rst_n, .phase);
  relay_chain_check #(.WIDTH(32), .RELAYS(4), .NAME("four relays")) u_four (.clk, .rst_n, .phase);

  int cycles [4] = '{3000, 20000, 60000, 60000};
  int time_limit_us;

  initial begin
    bench_name = "relay";
    repeat (5) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    if ($value$plusargs("phase_cycles=%d", cycles[2])) cycles[3] = cycles[2];
    for (int step = 0; step < 4; step++) begin
      phase = step;
      repeat (cycles[step]) @(posedge clk);
    end
    phase = 4;
    u_cmd.stop_sending();
    u_wdata.stop_sending();
    u_stream.stop_sending();
    u_frame.stop_sending();
    u_two.stop_sending();
    u_three.stop_sending();
    u_four.stop_sending();
    repeat (200) @(posedge clk);
    u_cmd.summary();
    u_wdata.summary();
    u_stream.summary();
    u_frame.summary();
    u_two.summary();
    u_three.summary();
    u_four.summary();
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 5000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end
endmodule
