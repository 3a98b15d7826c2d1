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
  logic         errored, crc_match, fields_match, address_match, long_enough, room;
  logic         frame_end, frame_ok, crc_updated;
  logic         type_ok, destination_broadcast, destination_own, target_own;
  logic [79:0]  sender;

  eth_crc u_crc (.crc(crc), .data(rx_byte), .crc_next(crc_next));

  // the sender fields hold still until the next frame has passed byte 22
  assign request = sender;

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
      frame_end     <= 1'b0;
      frame_ok      <= 1'b0;
      crc_updated   <= 1'b0;
      request_valid <= 1'b0;
      drop          <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      drop          <= 1'b0;
      frame_end     <= 1'b0;

      // checks settle while the frame runs on, so the end of frame needs one LUT
      room          <= request_ready;
      fields_match  <= type_ok;
      address_match <= config_valid && target_own && (destination_broadcast || destination_own);
      long_enough   <= length >= 11'd63;

      // the FCS residue is checked on the registered CRC a cycle after each
      // byte, so the answer to a frame comes one cycle after its end
      crc_updated <= state == DATA && rx_dv;
      if (crc_updated) crc_match <= crc == CRC_RESIDUE;

      if (frame_end) begin
        request_valid <= frame_ok && crc_match;
        drop          <= !(frame_ok && crc_match);
      end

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
            errored <= errored || rx_er;
            if (length != '1) length <= length + 1'b1;
          end else begin
            state     <= IDLE;
            frame_end <= 1'b1;
            frame_ok  <= fields_match && address_match && long_enough && !errored && room;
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

  // field checks, one cycle behind the parser
  // each byte is compared as it passes, and only the sender fields are kept.
  // The expected byte and the field of each position are registered with the
  // byte, so the compare starts from flip-flops.
  localparam logic [79:0] ARP_REQUEST_FIELDS = 80'h0806_0001_0800_0604_0001;

  logic       window_valid, window_start;
  logic [7:0] window_byte, mac_byte, ip_byte, type_byte;
  logic       in_destination, in_type, in_sender, in_target;

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      window_valid <= 1'b0;
      window_start <= 1'b0;
    end else begin
      window_valid <= state == DATA && rx_dv && length < 11'(ARP_BYTES);
      window_start <= state == PREAMBLE && rx_dv && rx_byte == 8'hD5;
    end

  // positions by equality only, so that no carry chain is built for them
  always_ff @(posedge rx_clk) begin
    window_byte    <= rx_byte;
    mac_byte       <= '0;
    ip_byte        <= '0;
    type_byte      <= '0;
    in_destination <= 1'b0;
    in_type        <= 1'b0;
    in_sender      <= 1'b0;
    in_target      <= 1'b0;
    for (int position = 0; position < ARP_BYTES; position++)
      if (length[5:0] == 6'(position)) begin
        if (position < 6) begin
          mac_byte       <= own_mac[8 * (5 - position) +: 8];
          in_destination <= 1'b1;
        end
        if (position >= 12 && position < 22) begin
          type_byte <= ARP_REQUEST_FIELDS[8 * (21 - position) +: 8];
          in_type   <= 1'b1;
        end
        if (position >= 22 && position < 32) in_sender <= 1'b1;
        if (position >= 38) begin
          ip_byte   <= own_ip[8 * (41 - position) +: 8];
          in_target <= 1'b1;
        end
      end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      type_ok               <= 1'b0;
      destination_broadcast <= 1'b0;
      destination_own       <= 1'b0;
      target_own            <= 1'b0;
    end else if (window_start) begin
      type_ok               <= 1'b1;
      destination_broadcast <= 1'b1;
      destination_own       <= 1'b1;
      target_own            <= 1'b1;
    end else if (window_valid) begin
      if (in_destination && window_byte != 8'hFF)    destination_broadcast <= 1'b0;
      if (in_destination && window_byte != mac_byte) destination_own       <= 1'b0;
      if (in_type && window_byte != type_byte)       type_ok               <= 1'b0;
      if (in_target && window_byte != ip_byte)       target_own            <= 1'b0;
    end

  always_ff @(posedge rx_clk)
    if (window_valid && in_sender) sender <= {sender[71:0], window_byte};
endmodule
