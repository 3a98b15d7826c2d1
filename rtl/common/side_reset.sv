module side_reset (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic far_rst_n,
  output logic rst_n
);
  // The other domain's reset is caught by a reset_sync and taken into this
  // clock by one more stage, so it clears the side at its second edge and
  // never at a time set by the other clock. That is also the first edge at
  // which a two-stage synchronizer of the side shows the far side's reset
  // values, so the side never acts on them.
  logic own_done_n, caught_n, far_caught_n;

  reset_sync u_own (.clk, .arst_n(own_rst_n), .rst_n(own_done_n));
  reset_sync u_catch (.clk, .arst_n(other_rst_n), .rst_n(caught_n));
  reset_sync u_far (.clk, .arst_n(far_rst_n), .rst_n(far_caught_n));

  (* keep *) logic seen = 1'b0;
  (* keep *) logic far_cleared = 1'b0;

  always_ff @(posedge clk or negedge own_rst_n)
    if (!own_rst_n) seen <= 1'b0;
    else            seen <= caught_n;

  // after a reset of its own, the side waits until it has seen the far side
  // of the crossing in reset, which a short reset can end before
  always_ff @(posedge clk or negedge own_rst_n)
    if (!own_rst_n)         far_cleared <= 1'b0;
    else if (!far_caught_n) far_cleared <= 1'b1;

  (* keep *) logic released = 1'b0;

  always_ff @(posedge clk or negedge own_rst_n)
    if (!own_rst_n) released <= 1'b0;
    else            released <= seen && far_cleared;

  assign rst_n = own_done_n && released;
endmodule
