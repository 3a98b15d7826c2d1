module eth_mac (
  input  logic        eth_clk,
  input  logic        eth_clk90,
  input  logic        eth_rst_n,
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst_n,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_valid,
  output logic        ts_ready,
  input  logic [31:0] ts_word,
  input  logic        ts_first,
  input  logic        ts_last,
  input  logic [1:0]  ts_stream,
  input  logic        ts_gap,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [47:0] dest_mac [3],
  input  logic [31:0] dest_ip [3],
  input  logic [15:0] dest_port [3],
  input  logic [15:0] src_port [3],
  input  logic [2:0]  rtp_enable,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  output logic [2:0]  ev_datagram,
  output logic        ev_frame_tx,
  output logic        ev_arp_reply,
  output logic        ev_rx_drop,
  output logic        ev_fifo_drop
);
  localparam int PACKET_WORDS = 47;
  localparam int SLOT_WORDS   = 336;
  localparam int CONFIG_BITS  = 48 + 32 + 3 * (48 + 32 + 16 + 16) + 3;

  function automatic logic [10:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd0:    return 11'd0;
      3'd1:    return 11'(SLOT_WORDS);
      3'd2:    return 11'(2 * SLOT_WORDS);
      3'd3:    return 11'(3 * SLOT_WORDS);
      3'd4:    return 11'(4 * SLOT_WORDS);
      default: return 11'(5 * SLOT_WORDS);
    endcase
  endfunction

  // resets
  logic core_xrst_n, eth_xrst_n, rx_rst_n, arp_rst_n;

  crossing_reset u_core_crossing (
    .clk_a(clk), .rst_a_n(rst_n), .clk_b(eth_clk), .rst_b_n(eth_rst_n),
    .xrst_a_n(core_xrst_n), .xrst_b_n(eth_xrst_n)
  );

  // the receive parser sits behind the crossing reset, so it is held while
  // either side is in reset and never writes into a FIFO that cannot take it
  crossing_reset u_rx_crossing (
    .clk_a(eth_rx_clk), .rst_a_n(eth_rx_rst_n), .clk_b(eth_clk), .rst_b_n(eth_xrst_n),
    .xrst_a_n(rx_rst_n), .xrst_b_n(arp_rst_n)
  );

  // packet words into eth_clk. The registered ready keeps the level compare
  // off the shell's stream buffer, at the cost of the last entry.
  typedef struct packed {
    logic [31:0] data;
    logic        first, last;
    logic [1:0]  stream;
    logic        gap;
  } packet_word_t;

  packet_word_t head;
  logic         head_valid, head_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(37), .DEPTH_LOG2(4), .READY_REGISTERED(1'b1), .RESET_DATA(1'b0)) u_packet_fifo (
    .wclk(clk), .wrst_n(core_xrst_n), .wvalid(ts_valid), .wready(ts_ready),
    .wdata({ts_word, ts_first, ts_last, ts_stream, ts_gap}), .wlevel(),
    .rclk(eth_clk), .rrst_n(eth_xrst_n), .rvalid(head_valid), .rready(head_pop), .rdata(head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // configuration, refreshed continuously and sampled per frame
  logic [CONFIG_BITS-1:0] config_core, config_eth;
  logic                   config_update, config_valid;
  logic [47:0]            own_mac_eth;
  logic [31:0]            own_ip_eth;
  logic [47:0]            dest_mac_eth [3];
  logic [31:0]            dest_ip_eth [3];
  logic [15:0]            dest_port_eth [3];
  logic [15:0]            src_port_eth [3];
  logic [2:0]             rtp_enable_eth;

  // registered here because the register file is placed far from the mac
  always_ff @(posedge clk)
    config_core <= {own_mac, own_ip,
                    dest_mac[0], dest_mac[1], dest_mac[2], dest_ip[0], dest_ip[1], dest_ip[2],
                    dest_port[0], dest_port[1], dest_port[2], src_port[0], src_port[1], src_port[2],
                    rtp_enable};

  handshake_sync #(.WIDTH(CONFIG_BITS), .RESET_HELD(1'b0), .RESET_VALUE(1'b0)) u_config (
    .clk_a(clk), .rst_a_n(core_xrst_n), .value_a(config_core),
    .clk_b(eth_clk), .rst_b_n(eth_xrst_n), .value_b(config_eth), .update_b(config_update)
  );

  assign {own_mac_eth, own_ip_eth,
          dest_mac_eth[0], dest_mac_eth[1], dest_mac_eth[2], dest_ip_eth[0], dest_ip_eth[1], dest_ip_eth[2],
          dest_port_eth[0], dest_port_eth[1], dest_port_eth[2], src_port_eth[0], src_port_eth[1], src_port_eth[2],
          rtp_enable_eth} = config_eth;

  always_ff @(posedge eth_clk or negedge eth_xrst_n)
    if (!eth_xrst_n)        config_valid <= 1'b0;
    else if (config_update) config_valid <= 1'b1;

  // datagram loader
  // a packet waits in the FIFO while its stream has no free slot, so a full
  // buffer holds ts_ready low instead of losing the packet
  logic        in_packet, orphan, loader_drop, write_enable, queue_push;
  logic [1:0]  packet_stream;
  logic [2:0]  packet_slot;
  logic        packet_closes, word_last;
  logic [5:0]  word_index;
  logic [10:0] write_address, write_address_next;
  logic [31:0] write_data;
  logic [2:0]  fill_half, pending_marker, datagram_done;
  logic [2:0]  packet_count [3];
  logic [10:0] next_packet [3];
  logic [5:0]  slot_busy, slot_marker;
  logic [2:0]  push_slot;
  logic        release_valid;
  logic [2:0]  release_slot;

  // skid buffer behind the FIFO
  // the FIFO is read whenever the spare entry is empty, so that its read
  // enable is a flip-flop and the slot check stays off the FIFO pointers
  packet_word_t word, spare, load;
  logic         word_valid, spare_valid, load_valid, take;
  logic [3:0]   blocked;
  logic [1:0]   last_taken;
  logic         close_pending, packet_done;

  assign head_pop = !spare_valid;

  // a first word waits while its slot is busy. A packet end reaches the slot
  // state three cycles after its last word is taken and blocked a cycle after
  // that, so a first word also waits in the three cycles after a last word.
  assign take = word_valid && !(word.first && word.stream != 2'd3 && (blocked[word.stream] || close_pending));

  always_ff @(posedge eth_clk or negedge eth_xrst_n)
    if (!eth_xrst_n) begin
      word_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      load_valid    <= 1'b0;
      last_taken    <= '0;
      close_pending <= 1'b0;
      blocked       <= '0;
    end else begin
      if (!word_valid || take) begin
        word_valid  <= spare_valid || head_valid;
        spare_valid <= 1'b0;
      end else if (head_valid && !spare_valid) begin
        spare_valid <= 1'b1;
      end
      load_valid    <= take;
      last_taken    <= {last_taken[0], take && word.last && !word.first};
      close_pending <= (take && word.last && !word.first) || last_taken != 2'd0;
      for (int stream = 0; stream < 3; stream++)
        blocked[stream] <= slot_busy[{stream[1:0], fill_half[stream]}];
    end

  always_ff @(posedge eth_clk) begin
    if (!spare_valid)        spare <= head;
    if (!word_valid || take) word  <= spare_valid ? spare : head;
    load <= word;
  end

  // packet state, one word per cycle
  always_ff @(posedge eth_clk or negedge eth_xrst_n)
    if (!eth_xrst_n) begin
      in_packet    <= 1'b0;
      orphan       <= 1'b0;
      word_last    <= 1'b0;
      word_index   <= '0;
      write_enable <= 1'b0;
      loader_drop  <= 1'b0;
      packet_done  <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      loader_drop  <= 1'b0;
      packet_done  <= 1'b0;

      if (load_valid && load.first) begin
        loader_drop <= in_packet || load.stream == 2'd3 || load.last;
        in_packet   <= load.stream != 2'd3 && !load.last;
        orphan      <= load.stream == 2'd3;
        if (load.stream != 2'd3 && !load.last) begin
          word_last    <= 1'b0;
          word_index   <= '0;
          write_enable <= 1'b1;
        end
      end else if (load_valid && in_packet) begin
        write_enable <= 1'b1;
        word_index   <= word_index + 1'b1;
        word_last    <= word_index == 6'(PACKET_WORDS - 3);
        if (load.last || word_last) begin
          in_packet <= 1'b0;
          if (!(load.last && word_last)) begin
            loader_drop <= 1'b1;
            orphan      <= !load.last;
          end else begin
            packet_done <= 1'b1;
          end
        end
      end else if (load_valid) begin
        // words of a packet whose start was lost count once as a drop
        loader_drop <= !orphan;
        orphan      <= 1'b1;
      end
    end

  // slot state, a cycle after the packet's last word
  always_ff @(posedge eth_clk or negedge eth_xrst_n)
    if (!eth_xrst_n) begin
      queue_push     <= 1'b0;
      fill_half      <= '0;
      pending_marker <= '0;
      datagram_done  <= '0;
      for (int stream = 0; stream < 3; stream++) begin
        packet_count[stream] <= '0;
        next_packet[stream]  <= 11'(2 * stream * SLOT_WORDS);
      end
      slot_busy      <= '0;
    end else begin
      queue_push    <= 1'b0;
      datagram_done <= '0;

      if (release_valid) slot_busy[release_slot] <= 1'b0;

      if (packet_done && packet_closes) begin
        packet_count[packet_stream]   <= '0;
        fill_half[packet_stream]      <= !packet_slot[0];
        next_packet[packet_stream]    <= slot_base(packet_slot ^ 3'd1);
        pending_marker[packet_stream] <= 1'b0;
        slot_busy[packet_slot]        <= 1'b1;
        queue_push                    <= 1'b1;
        datagram_done[packet_stream]  <= 1'b1;
      end else if (packet_done) begin
        packet_count[packet_stream] <= packet_count[packet_stream] + 1'b1;
        next_packet[packet_stream]  <= next_packet[packet_stream] + 11'(PACKET_WORDS);
      end

      if (load_valid && load.first && load.stream != 2'd3 && !load.last && load.gap)
        pending_marker[load.stream] <= 1'b1;
    end

  // packet and datagram fields
  always_ff @(posedge eth_clk) begin
    if (load_valid && load.first && load.stream != 2'd3 && !load.last) begin
      packet_stream <= load.stream;
      packet_slot   <= {load.stream, fill_half[load.stream]};
      packet_closes <= packet_count[load.stream] == 3'd6;
    end
    if (packet_done && packet_closes) begin
      slot_marker[packet_slot] <= pending_marker[packet_stream];
      push_slot                <= packet_slot;
    end
  end

  always_ff @(posedge eth_clk) begin
    if (load_valid && load.first) begin
      write_address      <= next_packet[load.stream];
      write_address_next <= next_packet[load.stream] + 1'b1;
    end else if (load_valid && in_packet) begin
      write_address      <= write_address_next;
      write_address_next <= write_address_next + 1'b1;
    end
    write_data <= load.data;
  end

  // datagram buffer, two slots per stream
  logic        read_enable;
  logic [10:0] read_address;
  logic [31:0] read_data;

  // the loader writes only slots that are free and the transmitter reads only
  // slots that are queued, so a word is never read in the cycle it is written
  ram_dp_outreg #(.WIDTH(32), .DEPTH(2048)) u_buffer (
    .wclk(eth_clk), .we(write_enable), .waddr(write_address), .wdata(write_data),
    .rclk(eth_clk), .re(read_enable), .raddr(read_address), .rdata(read_data)
  );

  // completed datagrams in order
  logic [2:0] queue [8];
  logic [2:0] queue_head, queue_tail;
  logic       queue_valid, queue_pop;

  assign queue_valid = queue_head != queue_tail;

  always_ff @(posedge eth_clk)
    if (queue_push) queue[queue_tail] <= push_slot;

  always_ff @(posedge eth_clk or negedge eth_xrst_n)
    if (!eth_xrst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (queue_pop)  queue_head <= queue_head + 1'b1;
    end

  // ARP requests from the receive clock
  logic        request_valid, request_ready, rx_drop;
  logic [79:0] request, arp_entry;
  logic        arp_entry_valid, arp_entry_pop, arp_pending, arp_pop;
  logic [47:0] arp_mac, rx_own_mac;
  logic [31:0] arp_ip, rx_own_ip;
  logic        rx_config_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(.WIDTH(81), .RESET_HELD(1'b0)) u_rx_config (
    .clk_a(eth_clk), .rst_a_n(arp_rst_n), .value_a({config_valid, own_mac_eth, own_ip_eth}),
    .clk_b(eth_rx_clk), .rst_b_n(rx_rst_n), .value_b({rx_config_valid, rx_own_mac, rx_own_ip}),
    .update_b()
  );

  eth_rx u_rx (
    .rx_clk(eth_rx_clk), .rx_rst_n(rx_rst_n), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .config_valid(rx_config_valid), .own_mac(rx_own_mac), .own_ip(rx_own_ip),
    .request_valid(request_valid), .request_ready(request_ready), .request(request), .drop(rx_drop)
  );

  async_fifo #(.WIDTH(80), .DEPTH_LOG2(2), .RESET_DATA(1'b0)) u_arp_fifo (
    .wclk(eth_rx_clk), .wrst_n(rx_rst_n), .wvalid(request_valid), .wready(request_ready), .wdata(request),
    .wlevel(),
    .rclk(eth_clk), .rrst_n(arp_rst_n), .rvalid(arp_entry_valid), .rready(arp_entry_pop), .rdata(arp_entry)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the reply state is not part of the crossing and leaves with a count when
  // the crossing reset reaches it through the synchronizer
  logic arp_live, lost_requests;

  sync_bits u_arp_live (.clk(eth_clk), .rst_n(eth_xrst_n), .d(arp_rst_n), .q(arp_live));

  assign arp_entry_pop = arp_entry_valid && !arp_pending && arp_live;

  always_ff @(posedge eth_clk or negedge eth_xrst_n)
    if (!eth_xrst_n) begin
      arp_pending   <= 1'b0;
      lost_requests <= 1'b0;
    end else begin
      lost_requests <= arp_pending && !arp_live;
      if (!arp_live || arp_pop) arp_pending <= 1'b0;
      if (arp_entry_pop)        arp_pending <= 1'b1;
    end

  always_ff @(posedge eth_clk)
    if (arp_entry_pop) begin
      arp_mac <= arp_entry[79:32];
      arp_ip  <= arp_entry[31:0];
    end

  // transmitter
  logic frame_sent, arp_sent;

  eth_tx u_tx (
    .eth_clk(eth_clk), .eth_clk90(eth_clk90), .rst_n(eth_xrst_n),
    .config_valid(config_valid), .own_mac(own_mac_eth), .own_ip(own_ip_eth),
    .dest_mac(dest_mac_eth), .dest_ip(dest_ip_eth), .dest_port(dest_port_eth), .src_port(src_port_eth),
    .rtp_enable(rtp_enable_eth),
    .queue_valid(queue_valid), .queue_slot(queue[queue_head]), .queue_marker(slot_marker[queue[queue_head]]),
    .queue_pop(queue_pop),
    .arp_valid(arp_pending), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_pop(arp_pop),
    .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
    .release_valid(release_valid), .release_slot(release_slot),
    .frame_sent(frame_sent), .arp_sent(arp_sent),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // events into clk
  logic       rx_drop_eth;
  logic [6:0] event_eth, event_core;

  eth_event_sync #(.COUNT_BITS(3)) u_rx_drop (
    .clk_a(eth_rx_clk), .rst_a_n(rx_rst_n), .event_a(rx_drop),
    .clk_b(eth_clk), .rst_b_n(arp_rst_n), .event_b(rx_drop_eth)
  );

  assign event_eth = {datagram_done, frame_sent, arp_sent, rx_drop_eth || lost_requests, loader_drop};

  // loader drops can come on consecutive cycles, the other events cannot
  for (genvar i = 0; i < 7; i++) begin : g_event
    eth_event_sync #(.COUNT_BITS(i == 0 ? 5 : 3)) u_event (
      .clk_a(eth_clk), .rst_a_n(eth_xrst_n), .event_a(event_eth[i]),
      .clk_b(clk), .rst_b_n(core_xrst_n), .event_b(event_core[i])
    );
  end

  assign {ev_datagram, ev_frame_tx, ev_arp_reply, ev_rx_drop, ev_fifo_drop} = event_core;
endmodule
