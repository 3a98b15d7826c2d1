module ldpc_below (
  input  logic [4:0] value,
  input  logic [4:0] limit,
  input  logic       start,
  output logic       take
);
`ifdef SYNTHESIS
  // The compare is a chain of four LUTs, one bit a step after the first two.
  // ABC maps it for depth and spends seven LUTs, and it is not deeper than
  // that mapping.
  logic [2:0] below;

  LUT4 #(.INIT(16'h4f04)) u_bit1 (.A(value[0]), .B(limit[0]), .C(value[1]), .D(limit[1]), .Z(below[0]));
  LUT4 #(.INIT(16'hb2b2)) u_bit2 (.A(below[0]), .B(value[2]), .C(limit[2]), .D(1'b0), .Z(below[1]));
  LUT4 #(.INIT(16'hb2b2)) u_bit3 (.A(below[1]), .B(value[3]), .C(limit[3]), .D(1'b0), .Z(below[2]));
  LUT4 #(.INIT(16'hffb2)) u_bit4 (.A(below[2]), .B(value[4]), .C(limit[4]), .D(start), .Z(take));
`else
  assign take = start || value < limit;
`endif
endmodule
