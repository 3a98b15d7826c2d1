module raw_capture (
  input  logic       clk_b,
  input  logic [7:0] value_a,
  output logic [7:0] value_b
);
  always_ff @(posedge clk_b) value_b <= value_a;
endmodule

module xing_small #(
  parameter bit BAD = 0
) (
  input  logic       rgmii_rxc,
  input  logic       ref_27m,
  input  logic       reset_n,
  input  logic       spi_mosi,
  input  logic       spi_sck,
  output logic [3:0] led,
  output logic       spi_miso
);
  logic clk_a, clk_b, rst_a_n, rst_b_n, xrst_a_n, xrst_b_n;
  assign clk_a = rgmii_rxc;
  assign clk_b = ref_27m;

  reset_sync u_rst_a (.clk(clk_a), .arst_n(reset_n), .rst_n(rst_a_n));
  reset_sync u_rst_b (.clk(clk_b), .arst_n(reset_n), .rst_n(rst_b_n));
  crossing_reset u_xrst (.clk_a, .rst_a_n, .clk_b, .rst_b_n, .xrst_a_n, .xrst_b_n);

  logic [7:0] count_a;
  always_ff @(posedge clk_a or negedge xrst_a_n)
    if (!xrst_a_n) count_a <= '0;
    else           count_a <= count_a + {7'd0, spi_mosi};

  logic [7:0] gray_b;
  gray_sync #(.WIDTH(8)) u_gray (.clk_a, .rst_a_n(xrst_a_n), .value_a(count_a), .clk_b, .rst_b_n(xrst_b_n), .value_b(gray_b));

  logic pulse_b;
  pulse_sync u_pulse (.clk_a, .rst_a_n(xrst_a_n), .pulse_a(count_a[3]), .clk_b, .rst_b_n(xrst_b_n), .pulse_b);

  logic wready, rvalid;
  logic [11:0] rdata;
  logic [4:0]  wlevel;
  async_fifo #(.WIDTH(12), .DEPTH_LOG2(4)) u_fifo (
    .wclk(clk_a), .wrst_n(xrst_a_n), .wvalid(spi_mosi), .wready, .wdata({count_a, count_a[3:0]}), .wlevel,
    .rclk(clk_b), .rrst_n(xrst_b_n), .rvalid, .rready(spi_sck), .rdata
  );

  logic [7:0] raw_b;
  logic       lut_b;
  if (BAD) begin : g_bad
    // bus without synchronizer, and a LUT ahead of a synchronizer
    raw_capture u_raw (.clk_b, .value_a(count_a), .value_b(raw_b));
    sync_bits u_lut (.clk(clk_b), .rst_n(xrst_b_n), .d(count_a[0] ^ count_a[5]), .q(lut_b));
  end else begin : g_good
    assign raw_b = '0;
    assign lut_b = 1'b0;
  end

  logic [7:0] fold_b;
  always_ff @(posedge clk_b) fold_b <= gray_b ^ raw_b ^ rdata[11:4] ^ rdata[7:0] ^ {7'd0, pulse_b ^ lut_b ^ rvalid};
  assign led = fold_b[3:0] ^ fold_b[7:4];
  assign spi_miso = ^{wready, wlevel};
endmodule
