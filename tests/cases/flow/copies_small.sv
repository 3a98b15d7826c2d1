module copies_small (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [2:0]  select,
  input  logic [63:0] value,
  output logic [63:0] result
);
  logic [7:0]      enable_copy;
  logic [7:0][2:0] select_copy;
  logic            local_rst_n;

  keep_register #(.NAME("small_reset")) u_reset (.clk, .rst_n, .d(1'b1), .q(local_rst_n));

  for (genvar group = 0; group < 8; group++) begin : g_group
    keep_register #(.WIDTH(4), .NAME("small_control")) u_control (
      .clk, .rst_n(local_rst_n), .d({enable, select}), .q({enable_copy[group], select_copy[group]})
    );
  end

  always_ff @(posedge clk)
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (enable_copy[bit_index / 8])
        result[bit_index] <= value[8 * (bit_index / 8) + select_copy[bit_index / 8]];
endmodule
