module eth_rx (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,

  input  logic         config_valid,
  input  logic [47:0]  own_mac,
  input  logic [31:0]  own_ip,

  output logic         request_valid,
  input  logic         request_ready,
  output logic [79:0]  request,
  output logic         drop
);
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int ARP_BYTES = 42;

  // input cells
  logic [3:0] rise_nibble, fall_nibble;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (.D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise_nibble[i]), .Q1(fall_nibble[i]));
  end

  IDDRX1F u_ctl (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rx_dv <= ctl_rise;
      rx_er <= ctl_rise ^ ctl_fall;
    end

  always_ff @(posedge rx_clk) rx_byte <= {fall_nibble, rise_nibble};

  // frame parser
  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, SKIP} state_t;

  state_t       state;
  logic [10:0]  length;
  logic [31:0]  crc, crc_next;
  logic [335:0] fields;
  logic         errored, accept, crc_match, fields_match, address_match, long_enough, room;

  eth_crc u_crc (.crc(crc), .data(rx_byte), .crc_next(crc_next));

  assign accept = crc_match && fields_match && address_match && long_enough && !errored;

  // the fields hold still until the next frame has passed its preamble
  assign request = fields[159:80];

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      state         <= IDLE;
      length        <= '0;
      errored       <= 1'b0;
      crc_match     <= 1'b0;
      fields_match  <= 1'b0;
      address_match <= 1'b0;
      long_enough   <= 1'b0;
      room          <= 1'b0;
      request_valid <= 1'b0;
      drop          <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      drop          <= 1'b0;

      // checks settle while the frame runs on, so the end of frame needs one LUT
      room          <= request_ready;
      fields_match  <= fields[239:224] == 16'h0806 && fields[223:208] == 16'h0001
                       && fields[207:192] == 16'h0800 && fields[191:176] == 16'h0604
                       && fields[175:160] == 16'h0001;
      address_match <= config_valid && fields[31:0] == own_ip
                       && (fields[335:288] == '1 || fields[335:288] == own_mac);
      long_enough   <= length >= 11'd63;

      case (state)
        IDLE:
          if (rx_dv && rx_byte == 8'h55) state <= PREAMBLE;
          else if (rx_dv)                 state <= SKIP;
        PREAMBLE:
          if (!rx_dv) begin
            state <= IDLE;
            drop  <= 1'b1;
          end else if (rx_byte == 8'hD5) begin
            state   <= DATA;
            length  <= '0;
            errored <= 1'b0;
          end else if (rx_byte != 8'h55) begin
            state <= SKIP;
          end
        DATA:
          if (rx_dv) begin
            crc_match <= crc_next == CRC_RESIDUE;
            errored   <= errored || rx_er;
            if (length != '1) length <= length + 1'b1;
          end else begin
            state         <= IDLE;
            request_valid <= accept && room;
            drop          <= !(accept && room);
          end
        SKIP:
          if (!rx_dv) begin
            state <= IDLE;
            drop  <= 1'b1;
          end
      endcase
    end

  // frame CRC
  always_ff @(posedge rx_clk)
    if (state == PREAMBLE && rx_dv && rx_byte == 8'hD5) crc <= '1;
    else if (state == DATA && rx_dv)                     crc <= crc_next;

  // field window, one cycle behind the parser
  // each seven bytes take their own copy of the shift enable, because one
  // enable would reach all 336 bits
  localparam int WINDOW_GROUPS = ARP_BYTES / 7;

  logic                     window_shift;
  logic [7:0]               window_byte;
  logic [WINDOW_GROUPS-1:0] shift_copy;

  assign window_shift = state == DATA && rx_dv && length < 11'(ARP_BYTES);

  always_ff @(posedge rx_clk) window_byte <= rx_byte;

  for (genvar group = 0; group < WINDOW_GROUPS; group++) begin : g_window_copy
    (* keep *) eth_copy u_shift (.clk(rx_clk), .rst_n(rx_rst_n), .d(window_shift), .q(shift_copy[group]));
  end

  for (genvar position = 0; position < ARP_BYTES; position++) begin : g_window
    if (position == 0) begin : g_first
      always_ff @(posedge rx_clk)
        if (shift_copy[0]) fields[7:0] <= window_byte;
    end else begin : g_next
      always_ff @(posedge rx_clk)
        if (shift_copy[position / 7]) fields[8 * position +: 8] <= fields[8 * (position - 1) +: 8];
    end
  end
endmodule
