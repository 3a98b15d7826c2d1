module compare_cases (
  input  logic [4:0]        a, b,
  input  logic signed [5:0] c, d,
  input  logic [8:0]        e,
  input  logic [2:0]        f,
  input  logic [9:0]        g, h,
  output logic [13:0]       y
);
  assign y[0]     = a < b;
  assign y[1]     = a <= b;
  assign y[2]     = a > b;
  assign y[3]     = a >= b;
  assign y[4]     = c < d;
  assign y[5]     = c >= d;
  assign y[6]     = a < f;
  assign y[7]     = e > {4'd0, a};
  assign y[8]     = e < 9'd300;
  assign y[9]     = c <= 6'sd3;
  assign y[10]    = f > a;
  assign y[11]    = g < h;
  assign y[13:12] = 2'(a < 5'd7) + 2'(c > d);
endmodule
