module relay #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);
  // valid goes forward whatever ready says, because the sender only sends
  // with permission and the receive buffer at the end keeps room for the
  // words in flight
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_ready  <= out_ready;
    end

  always_ff @(posedge clk) out_data <= in_data;
endmodule
