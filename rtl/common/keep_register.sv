module keep_register #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "register"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  // keep goes on the always_ff so that it reaches the flip-flop cells, which
  // opt_merge would otherwise fold into one register per signal. Keep on the
  // variable or on the instance is lost when read_slang flattens the design,
  // and so are the instance names, so the copy name travels as an attribute
  // for the flow check.
  (* keep, register_copy = NAME *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= '0;
    else        q <= d;
endmodule
