// fabric stand-ins for the I/O primitives, for out-of-context timing only:
// nextpnr cannot place I/O logic without pads, so the pad-side paths are
// left to the full-chip run
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg rise, fall;

  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;

  always @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end
endmodule

module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
  reg first, second;

  always @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end

  assign Q = SCLK ? first : second;
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
  assign Z = A;
endmodule

module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
  (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule

module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module FD1S3BX #(parameter GSR = "ENABLED") (input D, input CK, input PD, output reg Q);
  always @(posedge CK or posedge PD)
    if (PD) Q <= 1'b1;
    else    Q <= D;
endmodule
