module ldpc_select4 (
  input  logic [1:0] select,
  input  logic [3:0] data,
  output logic       out
);
`ifdef SYNTHESIS
  // A 4:1 multiplexer in two LUTs without sharing: the first LUT passes
  // select[0] on when select[1] is set, and the second uses it to pick from
  // the upper pair. The binary tree needs two LUTs per bit only when its
  // first level is shared between neighbouring bits, which the lane-group
  // copies of the selects prevent.
  logic low;

  LUT4 #(.INIT(16'hba98)) u_low (.A(select[0]), .B(select[1]), .C(data[0]), .D(data[1]), .Z(low));
  LUT4 #(.INIT(16'hea62)) u_out (.A(low), .B(select[1]), .C(data[2]), .D(data[3]), .Z(out));
`else
  assign out = data[select];
`endif
endmodule
