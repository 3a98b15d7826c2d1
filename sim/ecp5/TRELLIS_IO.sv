module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  // T is taken as a plain enable, because a check for an open T (T === 1'bz)
  // turns T into a tristate net for the simulator, which then refuses the top.
  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT" || DIR == "BIDIR") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : g_unknown
      initial $fatal(1, "TRELLIS_IO: DIR %s is not modelled", DIR);
    end
  endgenerate
endmodule
