module ldpc_signed_add (
  input  logic [8:0] value,
  input  logic [5:0] load,
  input  logic       negative,
  input  logic [4:0] magnitude,
  output logic [9:0] sum
);
  // value and load are ored, so the caller keeps one of them at zero

`ifdef SYNTHESIS
  // The carry cells take the or of the two addends and the inversion of the
  // magnitude in their own LUTs, where a generic adder would spend LUTs on
  // both. Each LUT's generate half sees A and B only, which is why the ored
  // addends sit there. The first half cell turns negative into the carry in,
  // as nextpnr's feed-in cell would.
  logic [11:0] a_bits, b_bits, c_bits, d_bits, half_sum;
  logic [6:0]  carry;

  assign a_bits = {1'b0, value[8], value, negative};
  assign b_bits = {1'b0, {4{load[5]}}, load, 1'b1};
  assign c_bits = {1'b0, 5'd0, magnitude, 1'b1};
  assign d_bits = {1'b0, {10{negative}}, 1'b1};
  assign carry[0] = 1'b0;

  for (genvar pair = 0; pair < 6; pair++) begin : g_pair
    CCU2C #(
      .INIT0     (pair == 0 ? 16'h000a : 16'he11e),
      .INIT1     (pair == 5 ? 16'h0000 : 16'he11e),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (carry[pair]),
      .A0   (a_bits[2*pair]),
      .B0   (b_bits[2*pair]),
      .C0   (c_bits[2*pair]),
      .D0   (d_bits[2*pair]),
      .A1   (a_bits[2*pair+1]),
      .B1   (b_bits[2*pair+1]),
      .C1   (c_bits[2*pair+1]),
      .D1   (d_bits[2*pair+1]),
      .S0   (half_sum[2*pair]),
      .S1   (half_sum[2*pair+1]),
      .COUT (carry[pair+1])
    );
  end

  assign sum = half_sum[10:1];
`else
  assign sum = ({value[8], value} | {{4{load[5]}}, load}) + ({5'd0, magnitude} ^ {10{negative}}) +
               {9'd0, negative};
`endif
endmodule
