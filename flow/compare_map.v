// small comparisons as logic, so that they take a few LUTs and not a carry
// chain, which nextpnr extends by a carry cell at each end to bring in the
// constant carry and to bring out the result
(* techmap_celltype = "$lt $le $gt $ge" *)
module compare_as_logic (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CELLTYPE_ = "";

  (* force_downto *)
  input [A_WIDTH-1:0] A;
  (* force_downto *)
  input [B_WIDTH-1:0] B;
  (* force_downto *)
  output [Y_WIDTH-1:0] Y;

  localparam WIDTH = A_WIDTH > B_WIDTH ? A_WIDTH : B_WIDTH;
  localparam SIGNED = A_SIGNED && B_SIGNED;
  localparam SWAP = _TECHMAP_CELLTYPE_ == "$gt" || _TECHMAP_CELLTYPE_ == "$ge";
  localparam EQUAL = _TECHMAP_CELLTYPE_ == "$le" || _TECHMAP_CELLTYPE_ == "$ge";

  wire _TECHMAP_FAIL_ = WIDTH > 8;

  (* force_downto *)
  wire [WIDTH-1:0] a, b, left, right;
  \$pos #(.A_SIGNED(SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(WIDTH)) extend_a (.A(A), .Y(a));
  \$pos #(.A_SIGNED(SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(WIDTH)) extend_b (.A(B), .Y(b));

  // a signed compare is an unsigned one with the sign bits inverted
  localparam [WIDTH-1:0] FLIP = SIGNED ? {1'b1, {(WIDTH-1){1'b0}}} : {WIDTH{1'b0}};
  assign left  = (SWAP ? b : a) ^ FLIP;
  assign right = (SWAP ? a : b) ^ FLIP;

  // less-than from the least significant bit up
  wire [WIDTH:0] less;
  assign less[0] = EQUAL;

  genvar i;
  generate for (i = 0; i < WIDTH; i = i + 1) begin : bit_step
    assign less[i+1] = (~left[i] & right[i]) | (~(left[i] ^ right[i]) & less[i]);
  end endgenerate

  assign Y = {{(Y_WIDTH-1){1'b0}}, less[WIDTH]};
endmodule
