module ram_dp_outreg #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2048,
  parameter int ADDR_BITS = $clog2(DEPTH)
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
  // Yosys maps a block RAM without its output register, so the DP16KD is
  // instanced here with REGMODE_B at OUTREG (0.72 ns clock to output against
  // 4.26 ns). Read data is valid two rclk edges after its address, one later
  // than from ram_dp, and no collision logic is built.
  localparam int SLICE = DEPTH == 1024 ? 18 : 9;
  localparam int BLOCKS = (WIDTH + SLICE - 1) / SLICE;

  if (DEPTH != 1024 && DEPTH != 2048) begin : g_depth_check
    $error("ram_dp_outreg: DEPTH %0d is not 1024 or 2048", DEPTH);
  end

  // address pins: the word address sits above the unused low bits, and at
  // 18 bits ADA[1:0] are the two byte write enables
  logic [13:0] write_pins, read_pins;
  logic [BLOCKS*SLICE-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BLOCKS*SLICE-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  if (SLICE == 18) begin : g_wide
    assign write_pins = {waddr, 4'b0011};
    assign read_pins  = {raddr, 4'b0011};
  end else begin : g_narrow
    assign write_pins = {waddr, 3'b000};
    assign read_pins  = {raddr, 3'b000};
  end

  assign write_word = (BLOCKS * SLICE)'(wdata);
  assign rdata      = read_word[WIDTH-1:0];

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] data_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] data_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign data_in = 18'(write_word[block * SLICE +: SLICE]);
    assign read_word[block * SLICE +: SLICE] = data_out[SLICE-1:0];

    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A(SLICE), .DATA_WIDTH_B(SLICE), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("AUTO")
    ) u_ram (
      .CLKA(wclk), .CEA(we), .OCEA(1'b1), .WEA(we), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_pins[13]), .ADA12(write_pins[12]), .ADA11(write_pins[11]), .ADA10(write_pins[10]),
      .ADA9(write_pins[9]), .ADA8(write_pins[8]), .ADA7(write_pins[7]), .ADA6(write_pins[6]),
      .ADA5(write_pins[5]), .ADA4(write_pins[4]), .ADA3(write_pins[3]), .ADA2(write_pins[2]),
      .ADA1(write_pins[1]), .ADA0(write_pins[0]),
      .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
      .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
      .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
      .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
      .DIA1(data_in[1]), .DIA0(data_in[0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

      .CLKB(rclk), .CEB(re), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]),
      .ADB9(read_pins[9]), .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]),
      .ADB5(read_pins[5]), .ADB4(read_pins[4]), .ADB3(read_pins[3]), .ADB2(read_pins[2]),
      .ADB1(read_pins[1]), .ADB0(read_pins[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]),
      .DOB13(data_out[13]), .DOB12(data_out[12]), .DOB11(data_out[11]), .DOB10(data_out[10]),
      .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
      .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]),
      .DOB1(data_out[1]), .DOB0(data_out[0])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

`ifndef SYNTHESIS
  // the block RAM returns an undefined word for a read of the address being
  // written, while the model returns the old one, so no bench may make it
  always_ff @(posedge rclk)
    if (re && we && raddr == waddr)
      $error("ram_dp_outreg: address %0d read in the cycle in which it is written", raddr);
`endif
endmodule
