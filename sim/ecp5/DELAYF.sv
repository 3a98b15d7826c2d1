/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter real TAP_NS = 0.025
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);
  timeunit 1ns;
  timeprecision 1ps;

  reg [6:0] taps;
  reg       limit;

  initial begin
    Z     = 1'b0;
    taps  = 7'(DEL_VALUE);
    limit = 1'b0;
  end

  // one tap per rising edge of MOVE, saturating at both ends of the line;
  // CFLAG reports a step that was refused at an end
  always @(posedge MOVE or negedge LOADN)
    if (!LOADN) begin
      taps  <= 7'(DEL_VALUE);
      limit <= 1'b0;
    end else if (DIRECTION) begin
      limit <= taps == 7'd0;
      if (taps != 7'd0) taps <= taps - 7'd1;
    end else begin
      limit <= taps == 7'd127;
      if (taps != 7'd127) taps <= taps + 7'd1;
    end

  assign CFLAG = limit;

  // transport delay, so pulses shorter than the delay still pass. Verilator
  // keeps only the last pending intra-assignment delay, so there each edge
  // gets its own process.
`ifdef VERILATOR
  always @(A) begin
    automatic reg      value = A;
    automatic realtime delay = taps * TAP_NS;
    fork
      begin
        #(delay);
        Z = value;
      end
    join_none
  end
`else
  always @(A) Z <= #(taps * TAP_NS) A;
`endif
endmodule
/* verilator lint_on UNUSEDPARAM */
