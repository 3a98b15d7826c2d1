module boundary_tx #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             link_valid,
  output logic [WIDTH-1:0] link_data,
  input  logic             link_ready
);
  // every boundary net runs flip-flop to flip-flop, so the permission to
  // send arrives a cycle late and the receiver keeps room for the beats in flight
  logic ready_q;

  assign in_ready = ready_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_q    <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      ready_q    <= link_ready;
      link_valid <= in_valid && ready_q;
    end

  always_ff @(posedge clk) link_data <= in_data;
endmodule
