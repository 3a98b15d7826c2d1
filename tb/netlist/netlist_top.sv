// stands in for the RTL top so that the top-level testbench drives the
// synthesized netlist unchanged; the variant is fixed by the netlist
module c2rx_top #(
  parameter int VARIANT = 0
) (
  input  logic       osc_25m,
  input  logic       ref_27m,
  input  logic       reset_n,
  input  logic [5:0] link_clk,
  input  logic [5:0] link_data,
  output logic       ts_broadcast,
  output logic       hr_ck,
  output logic       hr_ck_n,
  output logic       hr_cs_n,
  output logic       hr_reset_n,
  inout  wire        hr_rwds,
  inout  wire  [7:0] hr_dq,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  output logic [3:0] led
);
  c2rx_top_netlist u_netlist (.*);

  initial
    if (VARIANT != `NETLIST_VARIANT) begin
      $display("c2rx_top: bench built with VARIANT=%0d on the netlist of variant %0d", VARIANT, `NETLIST_VARIANT);
      $fatal(1, "variant mismatch");
    end
endmodule
