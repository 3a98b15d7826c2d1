module side_reset (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic far_released,
  output logic rst_n,
  output logic released
);
  // The other domain's reset is caught by a reset_sync and taken into this
  // clock by one more stage, so it clears the side at its second edge and
  // never at a time set by the other clock. That is also the first edge at
  // which a two-stage synchronizer of the side shows the far side's reset
  // values, so the side never acts on them. own_rst_n is released in this
  // clock already, and clears the side at once.
  //
  // far_released is the far side's released register, caught with no logic
  // between. It falls after every reset of either domain, at an edge of the
  // far clock, once the far side is in reset.
  logic caught_n, far_caught_n;

  reset_sync u_catch (.clk, .arst_n(other_rst_n), .rst_n(caught_n));
  reset_sync u_far (.clk, .arst_n(far_released), .rst_n(far_caught_n));

  // own_rst_n holds the side directly. The registers below follow it as data
  // through own_done and carry no clear, because own_rst_n may itself be a
  // clear launched at an edge, and a register that it cleared would pass it
  // on one step later. keep goes on each always_ff, as in keep_register, so
  // that Yosys does not fold the registers of sides that see the same
  // resets into one.
  logic own_done = 1'b0;
  logic seen = 1'b0;
  logic own_held = 1'b0;
  logic far_cleared = 1'b0;
  logic released_q = 1'b0;

  (* keep *)
  always_ff @(posedge clk or negedge own_rst_n)
    if (!own_rst_n) own_done <= 1'b0;
    else            own_done <= 1'b1;

  (* keep *)
  always_ff @(posedge clk) seen <= caught_n;

  // after a reset of its own, the side waits until it has seen the far side
  // of the crossing in reset since that reset began, which a short reset can
  // end before
  (* keep *)
  always_ff @(posedge clk) own_held <= !own_done;

  (* keep *)
  always_ff @(posedge clk)
    if (!own_done && !own_held) far_cleared <= !far_caught_n;
    else                        far_cleared <= far_cleared || !far_caught_n;

  (* keep *)
  always_ff @(posedge clk) released_q <= own_done && seen && far_cleared;

  assign released = released_q;
  assign rst_n = own_rst_n && released_q;
endmodule
