module small_top (
  input  logic       osc_25m,
  input  logic       reset_n,
  input  logic [1:0] link_clk,
  input  logic [1:0] link_data,
  output logic       hr_ck,
  inout  wire  [3:0] hr_dq,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic [3:0] led
);
  logic        core_clk, core_rst_n;
  logic [15:0] to_core, from_core;

  small_shell u_shell (
    .osc_25m, .reset_n, .link_clk, .link_data, .hr_ck, .hr_dq,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .led,
    .core_clk, .core_rst_n, .to_core, .from_core
  );

  small_core u_core (.clk(core_clk), .rst_n(core_rst_n), .data_in(to_core), .data_out(from_core));
endmodule
