module bb_parser
  import c2rx_pkg::*;
(
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_word,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_ok,
  input  logic [3:0]  in_rate,
  input  logic        in_mark,
  input  logic        in_relock,

  input  logic        clk,
  input  logic        rst_n,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_word,
  output logic        rec_last,

  output logic        ev_header_crc,
  output logic        ev_packet_crc,
  output logic        ev_packet,
  output logic        ev_packet_lost,
  output logic        ev_crossing_drop
);
  localparam logic [7:0] SYNC_BYTE = 8'h47;
  localparam int PACKET_BYTES = 191;

  function automatic logic [7:0] crc8_serial(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      value = {value[6:0], 1'b0} ^ ((value[7] ^ data[bit_index]) ? 8'hD5 : 8'h00);
    return value;
  endfunction

  // The CRC step is linear, so each result bit is taken as one XOR over a
  // mask of {data, crc}. Written bit by bit, it maps to a chain of eight
  // dependent steps (nine LUT levels).
  function automatic logic [7:0][15:0] crc8_masks();
    logic [7:0][15:0] masks;
    logic [15:0]      unit;
    logic [7:0]       value;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      unit  = 16'(1) << input_bit;
      value = crc8_serial(unit[7:0], unit[15:8]);
      for (int output_bit = 0; output_bit < 8; output_bit++) masks[output_bit][input_bit] = value[output_bit];
    end
    return masks;
  endfunction

  localparam logic [7:0][15:0] CRC8_MASKS = crc8_masks();

  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    for (int output_bit = 0; output_bit < 8; output_bit++)
      value[output_bit] = ^({data, crc} & CRC8_MASKS[output_bit]);
    return value;
  endfunction

  // parse_rst_n is also sampled as data to count a crossing reset
  /* verilator lint_off SYNCASYNCNET */
  logic write_rst_n, parse_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  crossing_reset u_crossing_reset (
    .clk_a   (dec_clk),
    .rst_a_n (dec_rst_n),
    .clk_b   (clk),
    .rst_b_n (rst_n),
    .xrst_a_n(write_rst_n),
    .xrst_b_n(parse_rst_n)
  );

  // frame store, four slots of 64 words in 32-bit halves
  logic [31:0] frame_memory [512];
  logic [8:0]  write_address, read_address;
  logic [31:0] write_data, read_data;
  logic        write_enable, read_enable;

  always_ff @(posedge dec_clk)
    if (write_enable) frame_memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read_enable) read_data <= frame_memory[read_address];

  // frame queue: frames handed over and released, counted on each side
  logic [2:0] handed, handed_parse, released, released_write;
  logic       space;

  gray_sync #(.WIDTH(3)) u_handed (
    .clk_a(dec_clk), .rst_a_n(write_rst_n), .value_a(handed),
    .clk_b(clk), .rst_b_n(parse_rst_n), .value_b(handed_parse)
  );

  gray_sync #(.WIDTH(3)) u_released (
    .clk_a(clk), .rst_a_n(parse_rst_n), .value_a(released),
    .clk_b(dec_clk), .rst_b_n(write_rst_n), .value_b(released_write)
  );

  // descriptors, held from the handover until the slot is released
  logic       desc_ok [4], desc_mark [4], desc_relock [4];
  logic [3:0] desc_rate [4];

  // write side
  logic [1:0]  slot;
  logic        accept, filling, high_pending, hold_last, hold_write, frame_ok, frame_mark, frame_complete;
  logic        frame_relock;
  logic [31:0] hold_high;
  logic [6:0]  word_count;
  logic [3:0]  frame_rate;

  assign accept = in_valid && in_ready;
  assign slot   = handed[1:0];
  assign space  = 3'(handed - released_write) != 3'd4;

  // information words per frame, K / 64
  logic [6:0] expected_words;

  always_comb
    case (frame_rate)
      RATE_2_3: expected_words = 7'd40;
      RATE_3_4: expected_words = 7'd45;
      RATE_4_5: expected_words = 7'd48;
      RATE_5_6: expected_words = 7'd50;
      default:  expected_words = 7'd54;
    endcase

  always_ff @(posedge dec_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      in_ready       <= 1'b0;
      filling        <= 1'b0;
      handed         <= '0;
      high_pending   <= 1'b0;
      hold_write     <= 1'b0;
      word_count     <= '0;
      frame_complete <= 1'b0;
      write_enable   <= 1'b0;
      frame_relock   <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      high_pending <= 1'b0;

      // a relock stays with the next frame handed over, also when its own
      // frame is restarted
      if (accept && in_first && in_relock) frame_relock <= 1'b1;
      else if (frame_complete)             frame_relock <= 1'b0;

      // one word takes two write cycles
      if (accept) begin
        in_ready <= 1'b0;
        if (in_first) begin
          filling    <= 1'b1;
          hold_write <= 1'b1;
          word_count <= '0;
        end else begin
          hold_write <= filling && word_count != 7'd64;
          if (word_count == 7'd64) filling <= 1'b0;
        end
        write_enable  <= in_first || (filling && word_count != 7'd64);
        high_pending  <= 1'b1;
      end else if (high_pending) begin
        write_enable <= hold_write;
        if (hold_write) word_count <= word_count + 1'b1;
        if (hold_write && hold_last) begin
          frame_complete <= 1'b1;
          filling        <= 1'b0;
        end else begin
          in_ready <= space;
        end
      end else if (frame_complete) begin
        // the slot was free when the frame began, so the handover never waits
        frame_complete <= 1'b0;
        handed         <= handed + 1'b1;
      end else begin
        in_ready <= space;
      end
    end

  always_ff @(posedge dec_clk) begin
    if (accept) begin
      hold_last     <= in_last;
      frame_ok      <= in_first ? in_ok : frame_ok && in_ok;
      hold_high     <= in_word[63:32];
      write_address <= {slot, in_first ? 6'd0 : word_count[5:0], 1'b0};
      write_data    <= in_word[31:0];
      if (in_first) begin
        frame_mark <= in_mark;
        frame_rate <= in_rate;
      end
    end else if (high_pending) begin
      write_address <= {slot, word_count[5:0], 1'b1};
      write_data    <= hold_high;
    end
    if (frame_complete) begin
      desc_ok[slot]   <= frame_ok && word_count == expected_words;
      desc_mark[slot]   <= frame_mark;
      desc_relock[slot] <= frame_relock;
      desc_rate[slot] <= frame_rate;
    end
  end

  // parse side
  typedef enum logic [1:0] {
    IDLE,
    START,
    HEADER,
    DATA
  } parse_state_t;

  parse_state_t parse_state;
  logic [1:0]  frame_slot;
  logic        frame_good, frame_marked, frame_relocked;
  logic [3:0]  parse_rate;
  logic [6:0]  entry_index;
  logic        entry_valid, read_pending;
  logic [1:0]  byte_select;
  logic [31:0] entry;
  logic [3:0]  position;
  logic [8:0]  field_limit;
  logic [7:0]  header_crc;
  logic        header_match, fields_valid, field_empty, sync_none, sync_skip;
  logic [15:0] data_length;
  logic [15:3] sync_distance;
  logic [8:0]  data_bytes;
  logic [7:0]  current_byte;
  logic        take_byte, emitter_busy, take_frame;

  // the first frame after an outage flushes the packet state as it is taken
  logic flush_now;

  assign flush_now = parse_state == START && frame_relocked;

  function automatic logic [7:0] byte_of(input logic [31:0] word, input logic [1:0] index);
    logic [7:0] value;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value[7 - bit_index] = word[{index, 3'(bit_index)}];
    return value;
  endfunction

  // The byte is registered as it is selected, so that the CRC and field
  // logic starts from a flip-flop. It equals the selected byte of entry
  // whenever entry_valid is set, and every use waits for take_byte.
  always_ff @(posedge clk)
    if (read_pending)   current_byte <= byte_of(read_data, 2'd0);
    else if (take_byte) current_byte <= byte_of(entry, byte_select + 2'd1);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (parse_rst_n && entry_valid && current_byte != byte_of(entry, byte_select))
      $error("bb_parser: registered byte %02x differs from byte %0d of the entry", current_byte, byte_select);
`endif

  // the descriptor is held by the write side until the slot is released, and
  // is copied into parse registers before any logic uses it so that the
  // crossing stays flip-flop to flip-flop
  logic lost_idle;

  assign take_frame   = parse_state == IDLE && handed_parse != released && lost_idle;
  assign read_enable  = (parse_state == HEADER || parse_state == DATA) && !entry_valid && !read_pending;
  assign read_address = {frame_slot, entry_index};
  assign take_byte    = (parse_state == HEADER || parse_state == DATA) && entry_valid && !emitter_busy;

  // longest data field in bytes, K / 8 - 10, taken in START from the copied rate
  always_ff @(posedge clk)
    if (parse_state == START)
      case (parse_rate)
        RATE_2_3: field_limit <= 9'd310;
        RATE_3_4: field_limit <= 9'd350;
        RATE_4_5: field_limit <= 9'd374;
        RATE_5_6: field_limit <= 9'd390;
        default:  field_limit <= 9'd422;
      endcase

`ifndef SYNTHESIS
  // bench hook standing for a chance CRC-8 match
  logic force_crc_match;
  initial force_crc_match = $test$plusargs("force_crc_match") != 0;
`else
  localparam logic force_crc_match = 1'b0;
`endif

  // packet state
  logic        consuming, following, pending_valid, pending_slot, write_slot, crc_match, gap, relock;
  logic        partial, completing;
  logic [7:0]  up_position, packet_crc, pending_crc;
  logic [23:0] gather;
  logic [15:0] issy;
  logic [23:0] pending_issy, released_issy;
  logic        record_write, emit_start, emit_slot;
  logic [6:0]  record_address;
  logic [31:0] record_data;
  logic        header_bad, packet_bad, packet_good, frame_done;

  logic data_byte, lose, complete, complete_valid, header_valid, header_end;
  logic at_start, field_last, before_start;

  assign data_byte  = parse_state == DATA && take_byte;
  assign header_end = parse_state == HEADER && take_byte && position == 4'd9;

  // Position flags of the next data byte, registered to keep the index
  // compares off the packet path. The bytes left to SYNCD and to the end of
  // the field are counted down from the header, so that each flag compares a
  // counter with a constant.
  logic signed [13:0] start_left;
  logic        [8:0]  field_left;

  always_ff @(posedge clk or negedge parse_rst_n)
    if (!parse_rst_n) begin
      at_start     <= 1'b0;
      field_last   <= 1'b0;
      before_start <= 1'b0;
    end else if (take_byte) begin
      if (parse_state == HEADER) begin
        at_start     <= !sync_none && sync_distance[15:3] == 0;
        field_last   <= data_bytes == 9'd1;
        before_start <= sync_distance[15:3] > 13'd1;
      end else begin
        at_start     <= !sync_none && start_left == 14'sd1;
        field_last   <= field_left == 9'd2;
        before_start <= start_left > 14'sd2;
      end
    end

  always_ff @(posedge clk or negedge parse_rst_n)
    if (!parse_rst_n) begin
      start_left <= '0;
      field_left <= '0;
    end else if (take_byte) begin
      if (parse_state == HEADER) begin
        start_left <= 14'(sync_distance[15:3]);
        field_left <= data_bytes;
      end else begin
        start_left <= start_left - 14'sd1;
        field_left <= field_left - 9'd1;
      end
    end

  // a packet that ends inside a field must end exactly where SYNCD places
  // the next one, otherwise it and the packet waiting for its CRC are lost
  assign complete       = data_byte && !at_start && consuming && completing;
  assign complete_valid = sync_none ? field_last : !before_start;
  assign header_valid   = header_match && fields_valid;
  assign lose = (parse_state == START && (!frame_good || frame_marked))
             || (header_end && !header_valid)
             || (data_byte && at_start && partial)
             || (complete && !complete_valid);

  always_ff @(posedge clk or negedge parse_rst_n)
    if (!parse_rst_n) begin
      parse_state    <= IDLE;
      released       <= '0;
      entry_index    <= '0;
      entry_valid    <= 1'b0;
      read_pending   <= 1'b0;
      byte_select    <= '0;
      position       <= '0;
      frame_done     <= 1'b0;
      header_bad     <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      header_bad <= 1'b0;

      // fetch one 32-bit half word, then hand out its bytes
      read_pending <= read_enable;
      if (read_pending) begin
        entry_valid <= 1'b1;
        byte_select <= '0;
      end
      if (take_byte) begin
        byte_select <= byte_select + 1'b1;
        if (byte_select == 2'd3) begin
          entry_valid <= 1'b0;
          entry_index <= entry_index + 1'b1;
        end
      end

      case (parse_state)
        IDLE:
          if (take_frame) begin
            entry_index <= '0;
            entry_valid <= 1'b0;
            position    <= '0;
            parse_state <= START;
          end
        START:
          if (frame_good) parse_state <= HEADER;
          else begin
            parse_state <= IDLE;
            released    <= released + 1'b1;
          end
        HEADER:
          if (take_byte) begin
            position <= position + 1'b1;
            if (position == 4'd9) begin
              if (!header_valid || field_empty) begin
                header_bad  <= !header_valid;
                frame_done  <= 1'b1;
                parse_state <= IDLE;
                released    <= released + 1'b1;
              end else begin
                parse_state <= DATA;
              end
            end
          end
        DATA:
          if (take_byte) begin
            if (field_last) begin
              frame_done  <= 1'b1;
              parse_state <= IDLE;
              released    <= released + 1'b1;
            end
          end
        default: ;
      endcase
    end

  // The header checks are taken with header byte 8, a cycle before the CRC
  // byte is parsed, so that the header decision leaves a flip-flop. The CRC
  // byte is byte 1 of the entry that holds byte 8, because the header starts
  // an entry.
  logic [15:0] sync_value;

  assign sync_value = {sync_distance[15:8], current_byte};

  // fields of the frame being parsed
  always_ff @(posedge clk) begin
    if (read_pending) entry <= read_data;
    if (take_frame) begin
      frame_slot   <= released[1:0];
      frame_good   <= desc_ok[released[1:0]];
      frame_marked   <= desc_mark[released[1:0]];
      frame_relocked <= desc_relock[released[1:0]];
      parse_rate   <= desc_rate[released[1:0]];
      header_crc   <= '0;
    end else if (parse_state == HEADER && take_byte) begin
      if (position != 4'd9) header_crc <= crc8(header_crc, current_byte);
      case (position)
        4'd4: data_length[15:8]   <= current_byte;
        4'd5: data_length[7:0]    <= current_byte;
        4'd7: sync_distance[15:8] <= current_byte;
        4'd8: sync_distance[7:3]  <= current_byte[7:3];
        default: ;
      endcase
      data_bytes <= data_length[11:3];
    end

    if (parse_state == HEADER && take_byte && position == 4'd8) begin
      sync_none    <= sync_value == 16'hFFFF;
      sync_skip    <= sync_value != 16'hFFFF && sync_value[15:3] != 0;
      header_match <= crc8(header_crc, current_byte) == byte_of(entry, 2'd1);
      fields_valid <= data_length[2:0] == 0 && data_length[15:3] <= {4'd0, field_limit}
                      && (sync_value == 16'hFFFF || (sync_value[2:0] == 0 && sync_value < data_length));
      field_empty  <= data_length[15:3] == 0;
    end
  end

  // emit_start leaves the parse side for the record output, which the crossing
  // does not reset. It takes the parse side's clear as data, in this clock, and
  // the output takes it as emit_go, gated by that clear again, so an emission
  // never starts in the cycle in which the clear lands. Both are paths that
  // nextpnr times. packet_good is the same decision on the parse side.
  logic emit_go;

  always_ff @(posedge clk)
    emit_start <= parse_rst_n && complete && complete_valid && pending_valid && crc_match;

  assign emit_go = emit_start && parse_rst_n;

  // packets
  always_ff @(posedge clk or negedge parse_rst_n)
    if (!parse_rst_n) begin
      consuming      <= 1'b0;
      following      <= 1'b0;
      pending_valid  <= 1'b0;
      write_slot     <= 1'b0;
      crc_match      <= 1'b0;
      gap            <= 1'b0;
      relock         <= 1'b0;
      up_position    <= '0;
      partial        <= 1'b0;
      completing     <= 1'b0;
      record_write   <= 1'b0;
      packet_bad     <= 1'b0;
      packet_good    <= 1'b0;
    end else begin
      record_write <= 1'b0;
      packet_bad   <= 1'b0;
      packet_good  <= 1'b0;
      if (emit_start) begin
        gap    <= 1'b0;
        relock <= 1'b0;
      end

      // a new field continues a partial packet, or waits for SYNCD
      if (header_end) begin
        consuming <= partial;
        if (!partial && sync_skip) gap <= 1'b1;
      end

      if (data_byte && (consuming || at_start)) begin
        if (at_start || !partial) begin
          crc_match   <= current_byte == pending_crc || force_crc_match;
          up_position <= 8'd1;
          partial     <= 1'b1;
          completing  <= 1'b0;
          consuming   <= 1'b1;
          following   <= 1'b1;
        end else begin
          up_position <= completing ? 8'd0 : up_position + 1'b1;
          partial     <= !completing;
          completing  <= up_position == 8'(PACKET_BYTES - 2);
          if (up_position < 8'd188 && up_position[1:0] == 2'd3) record_write <= 1'b1;
        end
      end

      if (complete && complete_valid) begin
        if (pending_valid) begin
          if (crc_match) begin
            packet_good <= 1'b1;
          end else begin
            packet_bad <= 1'b1;
            gap        <= 1'b1;
          end
        end
        pending_valid <= 1'b1;
        write_slot    <= !write_slot;
      end

      // losses take effect after the byte above
      if (lose) begin
        consuming     <= 1'b0;
        following     <= 1'b0;
        pending_valid <= 1'b0;
        up_position   <= '0;
        partial       <= 1'b0;
        completing    <= 1'b0;
        gap           <= 1'b1;
        if (data_byte && at_start) begin
          consuming   <= 1'b1;
          following   <= 1'b1;
          up_position <= 8'd1;
          partial     <= 1'b1;
        end
      end

      if (flush_now) begin
        if (partial || pending_valid) gap <= 1'b1;
        relock        <= 1'b1;
        consuming     <= 1'b0;
        following     <= 1'b0;
        pending_valid <= 1'b0;
        up_position   <= '0;
        partial       <= 1'b0;
        completing    <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (parse_rst_n && (partial != (up_position != 0) || completing != (up_position == 8'(PACKET_BYTES - 1))))
      $error("bb_parser: packet flags %b%b disagree with up_position %0d", partial, completing, up_position);
`endif

  // lost packets
  // packets that begin inside a frame with an untrusted header are estimated
  // from its longest field and the byte phase, and no frame is taken while
  // pulses are due, so an estimate never meets a drain. The stream is
  // followed from a packet start at SYNCD to the next loss or flush, also
  // across a field that ends on a packet boundary or is empty.
  logic       estimate_frame, estimate_end, estimating, packet_lost;
  logic       field_due, phase_over;
  logic [2:0] lost_held;
  logic [9:0] phase, phase_step;
  logic [1:0] dropped;

  assign estimate_frame = (parse_state == START && !frame_good && !frame_marked && !frame_relocked)
                       || (header_end && !header_valid);
  assign estimate_end   = flush_now || (parse_state == START && frame_marked)
                       || (header_end && header_valid);
  assign dropped        = lose || flush_now ? 2'(pending_valid) + 2'(partial) : 2'd0;
  assign phase_over     = phase > 10'(PACKET_BYTES);
  assign phase_step     = field_due ? {1'b0, field_limit} : -10'(PACKET_BYTES);
  assign packet_lost    = lost_held != 0 || (!field_due && phase_over);
  assign lost_idle      = lost_held == 0 && !field_due && !phase_over;

  always_ff @(posedge clk or negedge parse_rst_n)
    if (!parse_rst_n) begin
      estimating <= 1'b0;
      field_due  <= 1'b0;
      lost_held  <= '0;
      phase      <= '0;
    end else begin
      lost_held <= lost_held + 3'(dropped) - 3'(lost_held != 0);
      field_due <= estimate_frame && (estimating || following);
      if (estimate_frame && !estimating && following)
        phase <= partial ? {2'd0, up_position} : 10'(PACKET_BYTES);
      else if (field_due || (lost_held == 0 && phase_over))
        phase <= phase + phase_step;
      if (estimate_frame && (estimating || following)) estimating <= 1'b1;
      else if (estimate_end)                            estimating <= 1'b0;
    end

  // packet bytes, CRCs and timestamps
  always_ff @(posedge clk) begin
    if (data_byte && (consuming || at_start)) begin
      if (at_start || !partial) begin
        packet_crc <= '0;
        gather     <= {16'd0, SYNC_BYTE};
      end else begin
        packet_crc <= crc8(packet_crc, current_byte);
        gather     <= {gather[15:0], current_byte};
        if (up_position < 8'd188) begin
          record_address <= {write_slot, up_position[7:2]};
          record_data    <= {gather[23:0], current_byte};
        end else begin
          issy <= {issy[7:0], current_byte};
        end
      end
    end

    if (complete && complete_valid) begin
      if (pending_valid) begin
        emit_slot     <= pending_slot;
        released_issy <= pending_issy;
      end
      pending_slot <= write_slot;
      pending_crc  <= crc8(packet_crc, current_byte);
      pending_issy <= {issy[15:0], current_byte};
    end
  end

  // a reset of dec_clk alone is seen as the crossing entering reset while
  // rst_n stays high, and flags the gap on the next record
  logic crossing_held_n, crossing_held_last, crossing_entered;

  sync_bits u_crossing_held (.clk(clk), .rst_n(rst_n), .d(parse_rst_n), .q(crossing_held_n));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) crossing_held_last <= 1'b0;
    else        crossing_held_last <= crossing_held_n;

  assign crossing_entered = crossing_held_last && !crossing_held_n;

  // record output, outside the crossing reset so a record that has
  // started is always finished
  (* ram_style = "block" *) logic [31:0] record_memory [128];
  logic        emitting, emit_from, emit_advance;
  logic [5:0]  emit_index;
  logic [23:0] emit_issy;
  logic [7:0]  emit_flags;
  logic [6:0]  emit_address;
  logic [31:0] emit_word;
  logic        reset_gap;

  always_ff @(posedge clk)
    if (record_write) record_memory[record_address] <= record_data;

  // the read is registered, so the address is the word that the output
  // register takes in the next cycle
  assign emit_advance = emitting && (!rec_valid || rec_ready);
  assign emit_address = emit_go      ? {emit_slot, 6'd0}
                      : emit_advance ? {emit_from, emit_index + 6'd1}
                      :                {emit_from, emit_index};

  always_ff @(posedge clk) emit_word <= record_memory[emit_address];

  assign emitter_busy = emitting || emit_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emitting   <= 1'b0;
      emit_index <= '0;
      rec_valid  <= 1'b0;
      reset_gap  <= 1'b0;
    end else begin
      if (crossing_entered) reset_gap <= 1'b1;
      else if (emit_go)     reset_gap <= 1'b0;
      if (emit_go) begin
        emitting   <= 1'b1;
        emit_index <= '0;
      end else if (emit_advance) begin
        rec_valid  <= 1'b1;
        emit_index <= emit_index + 1'b1;
        if (emit_index == 6'(RECORD_WORDS - 1)) emitting <= 1'b0;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (emit_go) begin
      emit_from  <= emit_slot;
      emit_issy  <= released_issy;
      emit_flags <= (8'(relock) << FLAG_RELOCK) | (8'(gap || reset_gap) << FLAG_GAP);
    end else if (emit_advance) begin
      rec_last <= emit_index == 6'(RECORD_WORDS - 1);
      rec_word <= emit_index == 6'(RECORD_WORDS - 1) ? {emit_flags, emit_issy} : emit_word;
    end

  // events and frames in flight
  logic flight_set, in_flight;

  always_ff @(posedge clk or negedge parse_rst_n)
    if (!parse_rst_n) flight_set <= 1'b0;
    else              flight_set <= parse_state == START && frame_good;

  // the parse side's events are cleared with it, so no register of another
  // reset takes its logic in the cycle in which its clear lands
  always_ff @(posedge clk or negedge parse_rst_n)
    if (!parse_rst_n) begin
      ev_header_crc    <= 1'b0;
      ev_packet_crc    <= 1'b0;
      ev_packet        <= 1'b0;
      ev_packet_lost   <= 1'b0;
    end else begin
      ev_header_crc    <= header_bad;
      ev_packet_crc    <= packet_bad;
      ev_packet        <= packet_good;
      ev_packet_lost   <= packet_lost;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_flight        <= 1'b0;
      ev_crossing_drop <= 1'b0;
    end else begin
      ev_crossing_drop <= !crossing_held_n && in_flight;
      if (!crossing_held_n) in_flight <= 1'b0;
      else if (flight_set)  in_flight <= 1'b1;
      else if (frame_done)  in_flight <= 1'b0;
    end
endmodule
