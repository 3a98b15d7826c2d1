// LUT4 and LUT2 as one table lookup each, used to expand the netlist for
// Verilator; the yosys models build a mux tree per instance that Verilator
// keeps as separate variables
(* techmap_celltype = "LUT4" *)
module lut4_table (A, B, C, D, Z);
  parameter [15:0] INIT = 16'h0000;
  input A, B, C, D;
  output Z;
  assign Z = INIT[{D, C, B, A}];
endmodule

(* techmap_celltype = "LUT2" *)
module lut2_table (A, B, Z);
  parameter [3:0] INIT = 4'h0;
  input A, B;
  output Z;
  assign Z = INIT[{B, A}];
endmodule
