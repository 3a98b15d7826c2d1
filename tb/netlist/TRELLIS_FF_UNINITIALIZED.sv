// the ECP5 slice flip-flop without a power-up value, so that a register
// which its reset does not reach stays unknown in a four-state run
module TRELLIS_FF_UNINITIALIZED #(
  parameter GSR = "ENABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET",
  parameter LSRMODE = "LSR"
) (
  input  wire CLK,
  input  wire LSR,
  input  wire CE,
  input  wire DI,
  input  wire M,
  output reg  Q
);
  wire clock = CLKMUX == "INV" ? ~CLK : CLK;
  wire set_reset = LSRMUX == "INV" ? ~LSR : LSR;
  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire reset_value = LSRMODE == "PRLD" ? M : REGSET == "SET";

  // an unknown reset or enable leaves the flip-flop unknown unless both
  // choices give the same value
  task automatic update();
    if (set_reset === 1'b1) Q <= reset_value;
    else if (set_reset !== 1'b0) Q <= Q === reset_value ? Q : 1'bx;
    else if (enable === 1'b1) Q <= DI;
    else if (enable !== 1'b0) Q <= Q === DI ? Q : 1'bx;
  endtask

  if (SRMODE == "ASYNC") begin : g_async
    always @(posedge clock or posedge set_reset) update();
  end else begin : g_sync
    always @(posedge clock) update();
  end
endmodule
