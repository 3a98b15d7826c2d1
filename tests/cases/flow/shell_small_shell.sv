module small_shell (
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
  output logic [3:0] led,

  output logic        core_clk,
  output logic        core_rst_n,
  output logic [15:0] to_core,
  input  logic [15:0] from_core
);
  logic hram_clk, locked;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(3), .CLKOS_FPHASE(4)
  ) u_pll (
    .CLKI(osc_25m), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(hram_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic [1:0] reset_pipe;
  always_ff @(posedge core_clk or negedge reset_n)
    if (!reset_n) reset_pipe <= '0;
    else reset_pipe <= {reset_pipe[0], locked};
  assign core_rst_n = reset_pipe[1];

  // link capture
  logic [1:0][7:0] link_shift;
  logic [1:0][7:0] link_word;
  for (genvar i = 0; i < 2; i++) begin : g_link
    logic delayed, first_bit, second_bit;
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) u_delay (.A(link_data[i]), .Z(delayed));
    IDDRX1F u_capture (.D(delayed), .SCLK(link_clk[i]), .RST(1'b0), .Q0(first_bit), .Q1(second_bit));
    logic [2:0] count;
    always_ff @(posedge link_clk[i]) begin
      link_shift[i] <= {link_shift[i][5:0], first_bit, second_bit};
      count <= count + 3'd1;
      if (count == 3'd3) link_word[i] <= link_shift[i];
    end
  end

  logic [15:0] from_core_q;

  // lut ram buffer and block ram
  logic [3:0]  write_address, read_address;
  logic [7:0]  buffer [16];
  logic [7:0]  buffer_out;
  logic [9:0]  block_address;
  logic [17:0] block [1024];
  logic [17:0] block_out;
  always_ff @(posedge core_clk) begin
    write_address <= write_address + 4'd1;
    read_address  <= write_address - 4'd3;
    buffer[write_address] <= link_word[0] ^ link_word[1];
    buffer_out <= buffer[read_address];
    block_address <= block_address + 10'd1;
    block[block_address] <= {from_core_q[15:0], 2'b01};
    block_out <= block[block_address ^ 10'h155];
  end

  // core boundary
  logic [31:0] accumulator;
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      to_core <= '0;
      from_core_q <= '0;
      accumulator <= '0;
    end else begin
      to_core <= {buffer_out, link_word[1]};
      from_core_q <= from_core;
      accumulator <= accumulator + {block_out[17:2], from_core_q};
    end

  // spi register read back
  logic [31:0] spi_shift;
  logic [2:0]  spi_sync;
  always_ff @(posedge core_clk) begin
    spi_sync <= {spi_sync[1:0], spi_sck};
    if (spi_cs_n) spi_shift <= accumulator;
    else if (spi_sync[2:1] == 2'b01) spi_shift <= {spi_shift[30:0], spi_mosi};
  end
  assign spi_miso = spi_shift[31];
  assign led = accumulator[31:28];

  // hyperram style pins
  logic [2:0] dq_phase;
  logic [3:0] dq_out;
  logic       dq_drive;
  always_ff @(posedge hram_clk) begin
    dq_phase <= dq_phase + 3'd1;
    dq_out <= accumulator[3:0] ^ {1'b0, dq_phase};
    dq_drive <= dq_phase[2];
  end
  ODDRX1F u_ck (.SCLK(hram_clk), .RST(1'b0), .D0(dq_drive), .D1(1'b0), .Q(hr_ck));
  assign hr_dq = dq_drive ? dq_out : 4'bz;
endmodule
