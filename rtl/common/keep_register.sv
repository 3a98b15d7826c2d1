module keep_register #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "register",
  parameter bit    RESET = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  // keep goes on the always_ff so that it reaches the flip-flop cells, which
  // opt_merge would otherwise fold into one register per signal. Keep on the
  // variable or on the instance is lost when read_slang flattens the design,
  // and so are the instance names, so the copy name travels as an attribute
  // for the flow check.
  if (RESET) begin : g_reset
    (* keep, register_copy = NAME *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) q <= '0;
      else        q <= d;
  end else begin : g_plain
    (* keep, register_copy = NAME *)
    always_ff @(posedge clk) q <= d;
  end
endmodule
