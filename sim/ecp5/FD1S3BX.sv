/* verilator lint_off UNUSEDPARAM */
module FD1S3BX #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire CK,
  input  wire PD,
  output reg  Q
);
  always @(posedge CK or posedge PD)
    if (PD) Q <= 1'b1;
    else    Q <= D;
endmodule
/* verilator lint_on UNUSEDPARAM */
