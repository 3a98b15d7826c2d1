`timescale 1ns/1ps

module tb_relay_chain;
  import tb_report_pkg::*;

  parameter int RELAYS = 2;
  parameter int BUFFER_RELAYS = RELAYS;
  localparam int WIDTH = 33;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  // sender, relays and receive buffer as the core wires them
  logic             send_valid, send_ready;
  logic [WIDTH-1:0] send_data;
  logic             take_valid, take_ready;
  logic [WIDTH-1:0] take_data;

  logic [RELAYS:0]            stage_valid, stage_ready;
  logic [RELAYS:0][WIDTH-1:0] stage_data;

  boundary_tx #(.WIDTH(WIDTH)) u_tx (
    .clk, .rst_n,
    .in_valid(send_valid), .in_ready(send_ready), .in_data(send_data),
    .link_valid(stage_valid[0]), .link_data(stage_data[0]), .link_ready(stage_ready[0])
  );

  for (genvar stage = 0; stage < RELAYS; stage++) begin : g_relay
    relay #(.WIDTH(WIDTH)) u_relay (
      .clk, .rst_n,
      .in_valid(stage_valid[stage]), .in_data(stage_data[stage]), .in_ready(stage_ready[stage]),
      .out_valid(stage_valid[stage + 1]), .out_data(stage_data[stage + 1]), .out_ready(stage_ready[stage + 1])
    );
  end

  boundary_rx #(.WIDTH(WIDTH), .RELAYS(BUFFER_RELAYS)) u_rx (
    .clk, .rst_n,
    .link_valid(stage_valid[RELAYS]), .link_data(stage_data[RELAYS]), .link_ready(stage_ready[RELAYS]),
    .out_valid(take_valid), .out_ready(take_ready), .out_data(take_data)
  );

  // traffic: a sender that is sometimes idle and a consumer with stalls far
  // longer than the round trip
  int unsigned sent = 0;
  int unsigned received = 0;
  int          send_percent = 100;
  int          stall_left = 0;
  int          take_percent = 100;
  bit          running = 1'b0;
  int          longest_stall = 0;

  assign send_data = {~sent[0], sent};

  always @(posedge clk) begin
    if (running && send_valid && send_ready) sent <= sent + 1;
    if (take_valid && take_ready) begin
      logic [WIDTH-1:0] expected;
      expected = {~received[0], received};
      if (take_data != expected) begin
        fail($sformatf("word %0d is %h, expected %h", received, take_data, expected));
        received <= take_data[31:0] + 1;
      end else begin
        passed++;
        received <= received + 1;
      end
    end
    if (!rst_n && take_valid) fail("receive buffer valid in reset");
  end

  always @(negedge clk) begin
    send_valid <= running && $urandom_range(0, 99) < send_percent;
    if (stall_left > 0) begin
      stall_left--;
      take_ready <= 1'b0;
    end else begin
      take_ready <= $urandom_range(0, 99) < take_percent;
      if ($urandom_range(0, 99) < 3) begin
        stall_left = $urandom_range(1, 80);
        longest_stall = stall_left > longest_stall ? stall_left : longest_stall;
      end
    end
  end

  task automatic phase(input int cycles, input int send, input int take);
    send_percent = send;
    take_percent = take;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    bench_name = "relay_chain";
    send_valid = 1'b0;
    take_ready = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    running = 1'b1;

    phase(4000, 100, 100);
    phase(4000, 100, 50);
    phase(4000, 30, 100);
    phase(4000, 100, 10);

    // drain and compare the counts
    running = 1'b0;
    take_percent = 100;
    stall_left = 0;
    repeat (200) @(posedge clk);
    check(received == sent, $sformatf("%0d words sent, %0d received", sent, received));
    check(!take_valid, "receive buffer not empty after the drain");
    note($sformatf("%0d relays, buffer for %0d: %0d words, longest stall %0d cycles", RELAYS, BUFFER_RELAYS,
                   received, longest_stall));
    finish_bench();
  end

  initial begin
    #(1_000_000.0);
    time_out("relay_chain");
  end
endmodule
