module eth_tx (
  input  logic        eth_clk,
  input  logic        eth_clk90,
  input  logic        rst_n,

  input  logic        config_valid,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [47:0] dest_mac [3],
  input  logic [31:0] dest_ip [3],
  input  logic [15:0] dest_port [3],
  input  logic [15:0] src_port [3],
  input  logic [2:0]  rtp_enable,

  input  logic        queue_valid,
  input  logic [2:0]  queue_slot,
  input  logic        queue_marker,
  output logic        queue_pop,

  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_pop,

  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [31:0] read_data,
  output logic        release_valid,
  output logic [2:0]  release_slot,

  output logic        frame_sent,
  output logic        arp_sent,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);
  localparam int HEADER_BYTES     = 62;
  localparam int PAYLOAD_BYTES    = 1316;
  localparam int ARP_PADDING      = 18;
  localparam int GAP_BYTES        = 12;
  localparam logic [6:0] RTP_TYPE = 7'd33;

  // first word of each 336-word slot, as a table because an adder here sat on
  // the longest eth_clk path
  function automatic logic [10:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd0:    return 11'd0;
      3'd1:    return 11'd336;
      3'd2:    return 11'd672;
      3'd3:    return 11'd1008;
      3'd4:    return 11'd1344;
      default: return 11'd1680;
    endcase
  endfunction

  // 90 kHz timestamp, 125 MHz times 9 / 12500
  logic [13:0] tick_phase;
  logic [31:0] timestamp;

  always_ff @(posedge eth_clk or negedge rst_n)
    if (!rst_n) begin
      tick_phase <= '0;
      timestamp  <= '0;
    end else if (tick_phase >= 14'(12500 - 9)) begin
      tick_phase <= tick_phase - 14'(12500 - 9);
      timestamp  <= timestamp + 1'b1;
    end else begin
      tick_phase <= tick_phase + 14'd9;
    end

  // frame preparation
  // the next header is built while the current frame sends its payload,
  // so back-to-back frames keep the 12-byte gap
  typedef enum logic [1:0] {PREPARE_IDLE, PREPARE_SELECT, PREPARE_SUM, PREPARE_DONE} prepare_t;
  typedef enum logic [2:0] {TX_IDLE, TX_HEADER, TX_PAYLOAD, TX_FCS, TX_GAP} tx_t;

  prepare_t    prepare_state;
  tx_t         tx_state;
  logic        job_arp, job_marker, job_rtp, header_free;
  logic        header_load, in_header;
  logic [2:0]  job_slot;
  logic [1:0]  job_stream;
  logic [47:0] job_mac, job_own_mac;
  logic [31:0] job_ip, job_own_ip;
  logic [15:0] job_source_port, job_dest_port, job_udp_length, job_ip_length, job_sequence;
  logic [15:0] job_sequence_next;
  logic [47:0] pick_mac;
  logic [31:0] pick_ip;
  logic [15:0] pick_source_port, pick_dest_port;
  logic        pick_rtp;
  logic [2:0]  sequence_step;
  logic        sum_done;
  logic [3:0]  sum_index;
  logic [19:0] sum;
  logic [15:0] sum_term, sum_addend, identification;
  logic [15:0] sequence_number [3];

  logic [HEADER_BYTES*8-1:0] header, header_arp, header_udp;
  logic [5:0]  next_header_count;
  logic [10:0] next_payload_count;
  logic        next_arp;
  logic [2:0]  next_slot;
  logic [10:0] next_base;

  logic [10:0] count, count_reload, payload_index, word_counter, current_base;
  logic [5:0]  header_position;
  logic        count_zero, reload_zero, current_arp, start_frame;
  logic [2:0]  current_slot;
  logic [31:0] payload_word;
  logic [7:0]  a_byte;
  logic        a_valid, a_crc, a_fcs;

  assign start_frame = prepare_state == PREPARE_DONE && (tx_state == TX_IDLE || (tx_state == TX_GAP && count_zero));

  assign header_free = !in_header;

  // header strobes, one cycle ahead
  // header_load matches PREPARE_SUM with the sum done and the header free a
  // cycle earlier, and in_header matches tx_state == TX_HEADER
  logic header_load_next, in_header_next;

  assign header_load_next = prepare_state == PREPARE_SUM && !header_load && (sum_done || sum_index == 4'd11)
                            && header_free;
  assign in_header_next   = start_frame || (in_header && !count_zero);

  always_ff @(posedge eth_clk or negedge rst_n)
    if (!rst_n) begin
      header_load <= 1'b0;
      in_header   <= 1'b0;
    end else begin
      header_load <= header_load_next;
      in_header   <= in_header_next;
    end

  // the header register takes its strobes from its own copies, one pair per
  // eight bytes, because a single strobe would reach all 496 bits
  localparam int HEADER_GROUPS = (HEADER_BYTES + 7) / 8;

  logic [HEADER_GROUPS-1:0] load_copy, enable_copy, arp_copy;

  for (genvar group = 0; group < HEADER_GROUPS; group++) begin : g_header_copy
    (* keep *) eth_copy u_load (.clk(eth_clk), .rst_n(rst_n), .d(header_load_next), .q(load_copy[group]));
    (* keep *) eth_copy u_enable (
      .clk(eth_clk), .rst_n(rst_n), .d(header_load_next || in_header_next), .q(enable_copy[group])
    );
    // job_arp is set at least 13 cycles before the header is loaded
    (* keep *) eth_copy u_arp (.clk(eth_clk), .rst_n(rst_n), .d(job_arp), .q(arp_copy[group]));
  end

  // byte 0 of the header is the most significant
  for (genvar position = 0; position < HEADER_BYTES; position++) begin : g_header_byte
    localparam int GROUP = position / 8;
    localparam int LOW   = (HEADER_BYTES - 1 - position) * 8;

    logic [7:0] loaded, shifted;

    assign loaded = arp_copy[GROUP] ? header_arp[LOW +: 8] : header_udp[LOW +: 8];

    if (position == HEADER_BYTES - 1) begin : g_last
      assign shifted = 8'd0;
    end else begin : g_inner
      assign shifted = header[LOW - 8 +: 8];
    end

    always_ff @(posedge eth_clk)
      if (enable_copy[GROUP]) header[LOW +: 8] <= load_copy[GROUP] ? loaded : shifted;
  end

  assign job_stream = job_slot[2:1];

  always_comb
    case (sum_index)
      4'd0:    sum_term = 16'h4500;
      4'd1:    sum_term = job_ip_length;
      4'd2:    sum_term = identification;
      4'd3:    sum_term = 16'h4000;
      4'd4:    sum_term = 16'h4011;
      4'd5:    sum_term = job_own_ip[31:16];
      4'd6:    sum_term = job_own_ip[15:0];
      4'd7:    sum_term = job_ip[31:16];
      4'd8:    sum_term = job_ip[15:0];
      default: sum_term = 16'h0000;
    endcase

  assign header_arp = {
    {7{8'h55}}, 8'hD5, job_mac, job_own_mac, 16'h0806,
    16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
    job_own_mac, job_own_ip, job_mac, job_ip, 96'd0};

  assign header_udp = {
    {7{8'h55}}, 8'hD5, job_mac, job_own_mac, 16'h0800,
    16'h4500, job_ip_length, identification, 16'h4000, 16'h4011, ~sum[15:0],
    job_own_ip, job_ip,
    job_source_port, job_dest_port, job_udp_length, 16'h0000,
    8'h80, job_marker, RTP_TYPE, job_sequence, timestamp, 30'd0, job_stream + 2'd1};

  always_ff @(posedge eth_clk or negedge rst_n)
    if (!rst_n) begin
      prepare_state  <= PREPARE_IDLE;
      queue_pop      <= 1'b0;
      arp_pop        <= 1'b0;
      job_arp        <= 1'b0;
      sum_done       <= 1'b0;
      sum_index      <= '0;
      identification <= '0;
      for (int stream = 0; stream < 3; stream++) sequence_number[stream] <= '0;
    end else begin
      queue_pop <= 1'b0;
      arp_pop   <= 1'b0;

      case (prepare_state)
        PREPARE_IDLE:
          if (config_valid) begin
            if (arp_valid) begin
              prepare_state <= PREPARE_SELECT;
              arp_pop       <= 1'b1;
              job_arp       <= 1'b1;
            end else if (queue_valid) begin
              prepare_state <= PREPARE_SELECT;
              queue_pop     <= 1'b1;
              job_arp       <= 1'b0;
            end
          end
        PREPARE_SELECT: begin
          prepare_state <= PREPARE_SUM;
          sum_index     <= '0;
          sum_done      <= 1'b0;
        end
        PREPARE_SUM:
          if (!sum_done) begin
            sum_index <= sum_index + 1'b1;
            sum_done  <= sum_index == 4'd11;
          end else if (header_load) begin
            prepare_state <= PREPARE_DONE;
            if (!job_arp) identification <= identification + 1'b1;
            for (int stream = 0; stream < 3; stream++)
              if (sequence_step[stream]) sequence_number[stream] <= job_sequence_next;
          end
        PREPARE_DONE:
          if (start_frame) prepare_state <= PREPARE_IDLE;
      endcase
    end

  // job fields
  always_ff @(posedge eth_clk)
    case (prepare_state)
      PREPARE_IDLE:
        if (config_valid) begin
          if (arp_valid) begin
            job_mac <= arp_mac;
            job_ip  <= arp_ip;
          end else if (queue_valid) begin
            job_slot   <= queue_slot;
            job_marker <= queue_marker;
          end
        end
      PREPARE_SELECT: begin
        sum          <= '0;
        job_sequence <= sequence_number[job_stream];
        job_own_mac  <= own_mac;
        job_own_ip   <= own_ip;
        pick_mac         <= dest_mac[job_stream];
        pick_ip          <= dest_ip[job_stream];
        pick_source_port <= src_port[job_stream];
        pick_dest_port   <= dest_port[job_stream];
        pick_rtp         <= rtp_enable[job_stream];
      end
      PREPARE_SUM: begin
        // The stream's settings are picked beside the configuration and taken
        // in the first sum cycle, so that no multiplexer output crosses the MAC
        // in the cycle that selects it. The sum reads them from index 1.
        if (sum_index == 4'd0 && !job_arp) begin
          job_mac         <= pick_mac;
          job_ip          <= pick_ip;
          job_source_port <= pick_source_port;
          job_dest_port   <= pick_dest_port;
          job_rtp         <= pick_rtp;
          job_udp_length  <= pick_rtp ? 16'd1336 : 16'd1324;
          job_ip_length   <= pick_rtp ? 16'd1356 : 16'd1344;
        end

        // the terms are registered and summed wide, then the carries are folded twice
        if (!sum_done) begin
          sum_addend <= sum_term;
          job_sequence_next <= job_sequence + 1'b1;
          for (int stream = 0; stream < 3; stream++)
            sequence_step[stream] <= !job_arp && job_rtp && job_stream == 2'(stream);
          if (sum_index >= 4'd1 && sum_index <= 4'd9) sum <= sum + 20'(sum_addend);
          if (sum_index == 4'd10 || sum_index == 4'd11) sum <= 20'(sum[15:0]) + 20'(sum[19:16]);
        end else if (header_load) begin
          next_arp           <= job_arp;
          next_slot          <= job_slot;
          next_base          <= slot_base(job_slot);
          next_header_count  <= job_arp || !job_rtp ? 6'd49 : 6'(HEADER_BYTES - 1);
          next_payload_count <= job_arp ? 11'(ARP_PADDING - 1) : 11'(PAYLOAD_BYTES - 1);
        end
      end
      default: ;
    endcase

  // the buffer has an output register and its data is registered again here,
  // so each word is read two cycles earlier than it is needed
  logic [31:0] read_held;

  always_ff @(posedge eth_clk) read_held <= read_data;

  // byte engine
  // count runs down to zero in every state and then takes count_reload, the
  // length of the next state, so that count_zero can be a flip-flop
  always_ff @(posedge eth_clk or negedge rst_n)
    if (!rst_n) begin
      tx_state        <= TX_IDLE;
      count           <= '0;
      count_zero      <= 1'b1;
      count_reload    <= '0;
      reload_zero     <= 1'b1;
      payload_index   <= '0;
      word_counter    <= '0;
      header_position <= '0;
      read_enable     <= 1'b0;
      release_valid   <= 1'b0;
      frame_sent      <= 1'b0;
      arp_sent        <= 1'b0;
      a_valid         <= 1'b0;
      a_crc           <= 1'b0;
      a_fcs           <= 1'b0;
    end else begin
      read_enable   <= 1'b0;
      release_valid <= 1'b0;
      frame_sent    <= 1'b0;
      arp_sent      <= 1'b0;
      a_valid       <= 1'b0;
      a_crc         <= 1'b0;
      a_fcs         <= 1'b0;

      if (count_zero) count <= count_reload;
      else            count <= count - 1'b1;
      count_zero <= count_zero ? reload_zero : count == 11'd1;

      case (tx_state)
        TX_HEADER: begin
          a_valid         <= 1'b1;
          a_crc           <= header_position[5:3] != 3'd0;
          header_position <= header_position + 1'b1;
          if (count == 11'd4 && !current_arp) begin
            read_enable  <= 1'b1;
            word_counter <= 11'd1;
          end
          if (count_zero && !current_arp) begin
            read_enable  <= 1'b1;
            word_counter <= word_counter + 1'b1;
          end
          if (count_zero) begin
            tx_state      <= TX_PAYLOAD;
            count_reload  <= 11'd3;
            payload_index <= '0;
          end
        end
        TX_PAYLOAD: begin
          a_valid       <= 1'b1;
          a_crc         <= 1'b1;
          payload_index <= payload_index + 1'b1;
          if (payload_index[1:0] == 2'd3 && !count_zero && !current_arp) begin
            read_enable  <= 1'b1;
            word_counter <= word_counter + 1'b1;
          end
          if (count_zero) begin
            tx_state      <= TX_FCS;
            count_reload  <= 11'(GAP_BYTES - 1);
            release_valid <= !current_arp;
          end
        end
        TX_FCS: begin
          a_valid <= 1'b1;
          a_fcs   <= 1'b1;
          if (count_zero) begin
            tx_state     <= TX_GAP;
            count_reload <= '0;
            reload_zero  <= 1'b1;
            frame_sent   <= 1'b1;
            arp_sent     <= current_arp;
          end
        end
        TX_GAP:
          if (count_zero) tx_state <= TX_IDLE;
        default: ;
      endcase

      if (start_frame) begin
        tx_state        <= TX_HEADER;
        count           <= 11'(next_header_count);
        count_zero      <= 1'b0;
        count_reload    <= next_payload_count;
        reload_zero     <= 1'b0;
        header_position <= '0;
      end
    end

  // bytes, buffer addresses and the fields of the frame being sent
  always_ff @(posedge eth_clk) begin
    a_byte <= '0;
    case (tx_state)
      TX_HEADER: begin
        a_byte <= header[HEADER_BYTES*8-1 -: 8];
        if (count == 11'd4 && !current_arp) read_address <= current_base;
        if (count_zero && !current_arp) read_address <= current_base + word_counter;
        if (count_zero) payload_word <= current_arp ? 32'd0 : read_held;
      end
      TX_PAYLOAD: begin
        a_byte <= payload_word[31 - 8 * payload_index[1:0] -: 8];
        if (payload_index[1:0] == 2'd3 && !count_zero && !current_arp) read_address <= current_base + word_counter;
        if (payload_index[1:0] == 2'd3) payload_word <= current_arp ? 32'd0 : read_held;
        if (count_zero) release_slot <= current_slot;
      end
      default: ;
    endcase

    if (start_frame) begin
      current_arp  <= next_arp;
      current_slot <= next_slot;
      current_base <= next_base;
    end
  end

  // frame check sequence
  // the CRC is linear, so the byte's share of it is computed a cycle ahead
  // and the register that feeds back on itself only adds its own share
  logic [31:0] crc, crc_shifted, byte_term, byte_term_next;
  logic [7:0]  crc_byte, out_byte;
  logic        crc_valid, crc_add, crc_fcs, out_enable;

  eth_crc u_byte_term (.crc(32'd0), .data(a_byte), .crc_next(byte_term_next));
  eth_crc u_crc (.crc(crc), .data(8'd0), .crc_next(crc_shifted));

  always_ff @(posedge eth_clk) begin
    crc_byte  <= a_byte;
    byte_term <= byte_term_next;
  end

  // the CRC starts again in every cycle without a byte, so it needs no reset
  always_ff @(posedge eth_clk)
    if (!crc_valid)   crc <= '1;
    else if (crc_add) crc <= crc_shifted ^ byte_term;
    else if (crc_fcs) crc <= {8'hFF, crc[31:8]};

  always_ff @(posedge eth_clk or negedge rst_n)
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_add   <= 1'b0;
      crc_fcs   <= 1'b0;
    end else begin
      crc_valid <= a_valid;
      crc_add   <= a_crc;
      crc_fcs   <= a_fcs;
    end

  // the output registers sit at the pins, far from the domain reset, so they
  // take a local copy of it, and the byte needs none because TX_EN is low
  logic out_rst_n;

  eth_copy u_out_reset (.clk(eth_clk), .rst_n(rst_n), .d(1'b1), .q(out_rst_n));

  always_ff @(posedge eth_clk) out_byte <= crc_fcs ? ~crc[7:0] : crc_byte;

  always_ff @(posedge eth_clk or negedge out_rst_n)
    if (!out_rst_n) out_enable <= 1'b0;
    else            out_enable <= crc_valid;

  // output cells, TXC from eth_clk90 so that its edges sit mid-nibble
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (.SCLK(eth_clk), .RST(1'b0), .D0(out_byte[i]), .D1(out_byte[i + 4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F u_ctl (.SCLK(eth_clk), .RST(1'b0), .D0(out_enable), .D1(out_enable), .Q(rgmii_tx_ctl));
  ODDRX1F u_txc (.SCLK(eth_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
endmodule
