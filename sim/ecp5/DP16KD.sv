// behavioural model for simulation only: widths 9, 18 and 36 (pseudo dual
// port), output latch with or without the output register
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter integer WID = 0,
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter CEAMUX = "CEA",
  parameter CEBMUX = "CEB",
  parameter OCEAMUX = "OCEA",
  parameter OCEBMUX = "OCEB",
  parameter WEAMUX = "WEA",
  parameter WEBMUX = "WEB",
  parameter RSTAMUX = "RSTA",
  parameter RSTBMUX = "RSTB",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam [64*320-1:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  function automatic bit selected(input [39:0] decode, input logic [2:0] cs);
    for (int index = 0; index < 3; index++)
      if ((decode[8 * index +: 8] == "1") != (cs[index] === 1'b1)) return 1'b0;
    return 1'b1;
  endfunction

  // contents as 9-bit bytes, byte 2w and 2w+1 holding the 18-bit init word w
  logic [8:0] memory [0:2047];
  logic [17:0] out_a, out_b;
  logic [35:0] wide_out;
  wire  [35:0] wide_in = {di_b, di_a};
  logic [17:0] held_a, held_b;
  logic [35:0] wide_held;

  initial begin
    if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
        || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18 && DATA_WIDTH_B != 36)
        || (RESETMODE != "ASYNC" && RESETMODE != "SYNC")
        || (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
        || (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
        || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || CEAMUX != "CEA" || CEBMUX != "CEB"
        || WEAMUX != "WEA" || WEBMUX != "WEB" || RSTAMUX != "RSTA" || RSTBMUX != "RSTB") begin
      $display("DP16KD %m: mode not modelled (widths %0d/%0d, %s/%s)", DATA_WIDTH_A, DATA_WIDTH_B,
               REGMODE_A, REGMODE_B);
      $fatal(1, "DP16KD mode not modelled");
    end
`ifdef NETLIST_UNKNOWN_START
    // an all-zero image is what synthesis writes for a RAM without init, so
    // it starts unknown here as the RTL memory would
    if (INIT_ALL == '0) begin
      for (int index = 0; index < 2048; index++) memory[index] = 'x;
      out_a = 'x;
      out_b = 'x;
      wide_out = 'x;
      held_a = 'x;
      held_b = 'x;
      wide_held = 'x;
    end else
`endif
    begin
      for (int word = 0; word < 1024; word++) begin
        memory[2 * word]     = INIT_ALL[(word / 16) * 320 + (word % 16) * 20 +: 9];
        memory[2 * word + 1] = INIT_ALL[(word / 16) * 320 + (word % 16) * 20 + 9 +: 9];
      end
      out_a = '0;
      out_b = '0;
      wide_out = '0;
      held_a = '0;
      held_b = '0;
      wide_held = '0;
    end
  end

  // byte index and enables of one access
  function automatic int first_byte(input integer width, input logic [13:0] address);
    case (width)
      9:       return int'(address[13:3]);
      18:      return int'({address[13:4], 1'b0});
      default: return int'({address[13:5], 2'b00});
    endcase
  endfunction

  function automatic logic [3:0] byte_enables(input integer width, input logic [13:0] address);
    case (width)
      9:       return 4'b0001;
      18:      return {2'b00, address[1:0]};
      default: return address[3:0];
    endcase
  endfunction

  function automatic logic [35:0] read_bytes(input int first);
    logic [35:0] data;
    for (int index = 0; index < 4; index++)
      data[9 * index +: 9] = first + index < 2048 ? memory[first + index] : 9'h0;
    return data;
  endfunction

  // port a: write, and read unless the block is in 36-bit mode
  task automatic access_a();
    int          first;
    logic [3:0]  enables;
    logic [35:0] old_data, new_data;
    first = first_byte(DATA_WIDTH_A, ad_a);
    enables = byte_enables(DATA_WIDTH_A, ad_a);
    old_data = read_bytes(first);
    new_data = old_data;
    if (WEA === 1'b1)
      for (int index = 0; index < (WIDE ? 4 : DATA_WIDTH_A / 9); index++)
        if (enables[index]) begin
          new_data[9 * index +: 9] = wide_in[9 * index +: 9];
          memory[first + index] <= wide_in[9 * index +: 9];
        end
    if (!WIDE) begin
      if (RSTA === 1'b1) out_a <= '0;
      else if (WEA !== 1'b1 || WRITEMODE_A == "READBEFOREWRITE") out_a <= old_data[17:0];
      else if (WRITEMODE_A == "WRITETHROUGH") out_a <= new_data[17:0];
    end
  endtask

  // port b: read of all 36 bits in 36-bit mode
  task automatic access_b();
    int          first;
    logic [3:0]  enables;
    logic [35:0] old_data, new_data;
    first = first_byte(DATA_WIDTH_B, ad_b);
    enables = byte_enables(DATA_WIDTH_B, ad_b);
    old_data = read_bytes(first);
    new_data = old_data;
    if (WEB === 1'b1 && !WIDE)
      for (int index = 0; index < DATA_WIDTH_B / 9; index++)
        if (enables[index]) begin
          new_data[9 * index +: 9] = di_b[9 * index +: 9];
          memory[first + index] <= di_b[9 * index +: 9];
        end
    if (RSTB === 1'b1) begin
      out_b <= '0;
      wide_out <= '0;
    end else if (WIDE) wide_out <= old_data;
    else if (WEB !== 1'b1 || WRITEMODE_B == "READBEFOREWRITE") out_b <= old_data[17:0];
    else if (WRITEMODE_B == "WRITETHROUGH") out_b <= new_data[17:0];
  endtask

  if (RESETMODE == "ASYNC") begin : g_async
    always @(posedge CLKA or posedge RSTA)
      if (RSTA === 1'b1) out_a <= '0;
      else if (CEA === 1'b1 && selected(CSDECODE_A, {CSA2, CSA1, CSA0})) access_a();

    always @(posedge CLKB or posedge RSTB)
      if (RSTB === 1'b1) begin
        out_b <= '0;
        wide_out <= '0;
      end else if (CEB === 1'b1 && selected(CSDECODE_B, {CSB2, CSB1, CSB0})) access_b();
  end else begin : g_sync
    always @(posedge CLKA)
      if (CEA === 1'b1 && selected(CSDECODE_A, {CSA2, CSA1, CSA0})) access_a();

    always @(posedge CLKB)
      if (CEB === 1'b1 && selected(CSDECODE_B, {CSB2, CSB1, CSB0})) access_b();
  end

  // output registers, each loaded from its latch while OCE is high. The reset
  // of a registered port is not modelled and stops the simulation.
  always @(posedge CLKA)
    if (REGMODE_A == "OUTREG") begin
      if (RSTA === 1'b1) $fatal(1, "DP16KD %m: reset of the port A output register not modelled");
      if (OCEA === 1'b1) held_a <= out_a;
    end

  always @(posedge CLKB)
    if (REGMODE_B == "OUTREG") begin
      if (RSTB === 1'b1) $fatal(1, "DP16KD %m: reset of the port B output register not modelled");
      if (OCEB === 1'b1) begin
        held_b <= out_b;
        wide_held <= wide_out;
      end
    end

  wire [17:0] last_a = REGMODE_A == "OUTREG" ? held_a : out_a;
  wire [17:0] last_b = REGMODE_B == "OUTREG" ? held_b : out_b;
  wire [35:0] last_wide = REGMODE_B == "OUTREG" ? wide_held : wide_out;

  // the upper bits of a 9-bit port read as zero
  wire [17:0] do_a = WIDE ? last_wide[17:0] : DATA_WIDTH_A == 9 ? {9'h0, last_a[8:0]} : last_a;
  wire [17:0] do_b = WIDE ? last_wide[35:18] : DATA_WIDTH_B == 9 ? {9'h0, last_b[8:0]} : last_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;
endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on MULTIDRIVEN */
