module small_core #(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] data_in,
  output logic [15:0] data_out
);
  logic [15:0] data_q;
  logic [23:0] state;
  logic [15:0] result;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_q <= '0;
      state <= 24'h1;
      result <= '0;
    end else begin
      data_q <= data_in;
      if (VARIANT == 0) begin
        state <= {state[22:0], state[23] ^ state[22] ^ state[21] ^ state[16]} ^ {8'h0, data_q};
        result <= state[15:0] + state[23:8];
      end else begin
        state <= state + {8'h0, data_q} + 24'd3;
        result <= (state[15:0] ^ data_q) - state[23:8];
      end
    end

  // variant 2 drives the shell straight from a LUT, which the boundary rule forbids
  if (VARIANT == 2) begin : g_unregistered
    assign data_out = result ^ data_q;
  end else begin : g_registered
    always_ff @(posedge clk) data_out <= result;
  end
endmodule
