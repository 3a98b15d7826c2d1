module handshake_sync #(
  parameter int WIDTH = 32,
  parameter bit RESET_HELD = 1'b1,
  parameter bit RESET_VALUE = 1'b1
) (
  input  logic             clk_a,
  input  logic             rst_a_n,
  input  logic [WIDTH-1:0] value_a,
  input  logic             clk_b,
  input  logic             rst_b_n,
  output logic [WIDTH-1:0] value_b,
  output logic             update_b
);
  // the held copy changes only while no request is outstanding, so the
  // destination samples a stable bus one full handshake after the request
  logic [WIDTH-1:0] held;
  logic             request, acknowledge_a, request_b, acknowledge;

  sync_bits u_ack (.clk(clk_a), .rst_n(rst_a_n), .d(acknowledge), .q(acknowledge_a));
  sync_bits u_req (.clk(clk_b), .rst_n(rst_b_n), .d(request), .q(request_b));

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n)                      request <= 1'b0;
    else if (request == acknowledge_a) request <= ~request;

  // the held copy is loaded with the first request after reset, so its reset value is never sent
  if (RESET_HELD) begin : g_held_reset
    always_ff @(posedge clk_a or negedge rst_a_n)
      if (!rst_a_n)                      held <= '0;
      else if (request == acknowledge_a) held <= value_a;
  end else begin : g_held
    always_ff @(posedge clk_a)
      if (request == acknowledge_a) held <= value_a;
  end

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) begin
      acknowledge <= 1'b0;
      update_b    <= 1'b0;
    end else begin
      update_b    <= request_b != acknowledge;
      acknowledge <= request_b;
    end

  // without RESET_VALUE the destination must wait for its first update
  if (RESET_VALUE) begin : g_value_reset
    always_ff @(posedge clk_b or negedge rst_b_n)
      if (!rst_b_n)                      value_b <= '0;
      else if (request_b != acknowledge) value_b <= held;
  end else begin : g_value
    always_ff @(posedge clk_b)
      if (request_b != acknowledge) value_b <= held;
  end
endmodule
