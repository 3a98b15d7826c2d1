module mdio_master #(
  parameter int HALF_PERIOD = 25
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        no_response,

  output logic        mdc,
  output logic        mdio_drive_low,
  input  logic        mdio_in
);
  localparam int TICK_BITS = $clog2(HALF_PERIOD);
  localparam logic [TICK_BITS-1:0] TICK_LAST = TICK_BITS'(HALF_PERIOD - 1);

  // frame bit positions, counted from the first preamble bit
  localparam logic [5:0] TURNAROUND_LOW = 6'd47;
  localparam logic [5:0] FIRST_DATA     = 6'd48;
  localparam logic [5:0] LAST_BIT       = 6'd63;

  logic mdio_sync;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mdio (
    .clk(clk), .rst_n(rst_n), .d(mdio_in), .q(mdio_sync)
  );

  // a 1 in the frame releases the line, and a read frame releases it from
  // the turnaround on, so that the PHY can answer
  logic [63:0]          next_frame;
  logic [62:0]          frame;
  logic [5:0]           bit_index;
  logic [TICK_BITS-1:0] tick;
  logic                 read_frame;
  logic [15:0]          read_shift;
  logic                 turnaround_seen;
  logic                 mdc_phase, drive_phase;

  assign next_frame = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                       read ? 18'h3_FFFF : {2'b10, write_data}};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy            <= 1'b0;
      mdc_phase       <= 1'b0;
      drive_phase     <= 1'b0;
      frame           <= '1;
      bit_index       <= '0;
      tick            <= '0;
      read_frame      <= 1'b0;
      read_shift      <= '0;
      turnaround_seen <= 1'b0;
      read_data       <= '0;
      no_response     <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy        <= 1'b1;
        frame       <= next_frame[62:0];
        read_frame  <= read;
        bit_index   <= '0;
        tick        <= TICK_LAST;
        drive_phase <= !next_frame[63];
      end
    end else if (tick != '0) begin
      // a low phase counts only while the pin is low, because the pin may still
      // be finishing a high phase that a reset cut short
      if (mdc_phase || !mdc) tick <= tick - 1'b1;
    end else begin
      tick <= TICK_LAST;

      // rising edge: the PHY's bits are taken here
      if (!mdc_phase) begin
        mdc_phase <= 1'b1;
        if (read_frame && bit_index == TURNAROUND_LOW) turnaround_seen <= !mdio_sync;
        if (read_frame && bit_index >= FIRST_DATA) read_shift <= {read_shift[14:0], mdio_sync};

      // falling edge: the next bit goes out
      end else begin
        mdc_phase <= 1'b0;
        if (bit_index == LAST_BIT) begin
          busy        <= 1'b0;
          drive_phase <= 1'b0;
          if (read_frame) begin
            read_data   <= read_shift;
            no_response <= !turnaround_seen;
          end
        end else begin
          bit_index   <= bit_index + 1'b1;
          frame       <= {frame[61:0], 1'b1};
          drive_phase <= !frame[62];
        end
      end
    end

  // a reset that cuts a high MDC phase short keeps both pins until the phase
  // has had its full length, so that the PHY never sees a runt clock pulse or
  // a data change inside its hold time. The pins therefore have no reset, and
  // mdc takes its power-up value instead.
  logic [TICK_BITS-1:0] high_time;

  initial mdc = 1'b0;

  always_ff @(posedge clk) begin
    high_time <= mdc ? high_time + 1'b1 : '0;
    if (!mdc || mdc_phase || high_time >= TICK_LAST) begin
      mdc            <= mdc_phase;
      mdio_drive_low <= drive_phase;
    end
  end
endmodule
