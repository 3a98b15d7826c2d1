module ram_dp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDR_BITS = $clog2(DEPTH),
  parameter bit NO_COLLISION = 1'b0
) (
  input  logic                 wclk,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic                 rclk,
  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [WIDTH-1:0]     rdata
);
  // set NO_COLLISION where an address is never read in the cycle in which it
  // is written, so that Yosys adds no collision logic behind the block RAM
  (* no_rw_check = NO_COLLISION *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge wclk)
    if (we) memory[waddr] <= wdata;

  always_ff @(posedge rclk)
    if (re) rdata <= memory[raddr];

`ifndef SYNTHESIS
  // without the collision logic the block RAM returns an undefined word for
  // such a read, while simulation returns the old one, so no bench may make it
  always_ff @(posedge rclk)
    if (NO_COLLISION && re && we && raddr == waddr)
      $error("ram_dp: address %0d read in the cycle in which it is written", raddr);
`endif
endmodule
