module small_core #(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] data_in,
  output logic [15:0] data_out
);
  logic [15:0] data_q;
  logic        started;

  // variant 1 has a flip-flop of its own with a constant D input
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_q  <= '0;
      started <= 1'b0;
    end else begin
      data_q  <= data_in;
      started <= 1'b1;
    end

  always_ff @(posedge clk) data_out <= VARIANT == 1 ? data_q ^ {15'd0, started} : data_q;
endmodule
