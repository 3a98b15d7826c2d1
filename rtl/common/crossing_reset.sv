module crossing_reset (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  output logic xrst_a_n,
  output logic xrst_b_n
);
  // each side is cleared at once by its own domain's reset and at an edge of
  // its own clock by the other's, and neither leaves reset before both
  // resets have ended and the far side has been cleared
  logic released_a, released_b;

  side_reset u_a (.clk(clk_a), .own_rst_n(rst_a_n), .other_rst_n(rst_b_n), .far_released(released_b),
                  .rst_n(xrst_a_n), .released(released_a));
  side_reset u_b (.clk(clk_b), .own_rst_n(rst_b_n), .other_rst_n(rst_a_n), .far_released(released_a),
                  .rst_n(xrst_b_n), .released(released_b));
endmodule
