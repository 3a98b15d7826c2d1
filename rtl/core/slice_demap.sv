module slice_demap
  import c2rx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cell_valid,
  input  logic [31:0]              cell_data,
  input  logic                     frame_start,
  input  logic [3:0]               constellation,
  input  logic [3:0]               rate,
  input  logic                     frame_abort,
  input  logic                     frame_mark,
  input  logic                     frame_relock,

  input  logic                     dec_clk,
  input  logic                     dec_rst_n,
  output logic                     word_valid,
  input  logic                     word_ready,
  output logic [WORD_LLR_BITS-1:0] word,
  output logic                     word_first,
  output logic                     word_last,
  output logic                     word_abort,
  output logic                     word_mark,
  output logic                     word_relock,
  output logic [3:0]               word_constellation,
  output logic [3:0]               word_rate,

  output logic                     ev_crossing_drop
);
  localparam int FIFO_LOG2 = 4;
  localparam int ENTRY_BITS = 45;

  // core_rst_n is also sampled as data to count a crossing reset
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n, read_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // The core side leaves reset with rst_n itself, which is already released
  // in core_clk, so that a frame starting in the first cycle after a core_clk
  // reset is kept. A dec_clk reset is caught and taken into core_clk by one
  // more stage, so it clears the core side at a core_clk edge. The read side
  // can clear up to three dec_clk periods after a short core_clk reset, when
  // the core side cannot yet have handed over a block.
  // The read side takes dec_seen alone as the far side's reset: the core
  // side is in reset after every dec_clk reset through it, and u_catch of the
  // read side takes a core_clk reset.
  logic dec_held_n;
  logic dec_seen = 1'b0;

  reset_sync u_dec_held (.clk(clk), .arst_n(dec_rst_n), .rst_n(dec_held_n));

  // keep on the always_ff, as in keep_register, so that Yosys does not fold
  // the demappers' registers into one
  (* keep *)
  always_ff @(posedge clk) dec_seen <= dec_held_n;

  assign core_rst_n = rst_n && dec_seen;

  side_reset u_read_reset (.clk(dec_clk), .own_rst_n(dec_rst_n), .other_rst_n(rst_n), .far_released(dec_seen),
                           .rst_n(read_rst_n), .released());

  // cell queue
  logic [ENTRY_BITS-1:0] queue [1 << FIFO_LOG2];
  logic [FIFO_LOG2:0]    queue_write, queue_read;
  logic                  queue_full, queue_single, queue_empty, push, pop, overrun, owe_abort;
  logic [ENTRY_BITS-1:0] head;

  assign queue_full   = (queue_write - queue_read) == (FIFO_LOG2 + 1)'(1 << FIFO_LOG2);
  assign queue_single = (queue_write - queue_read) == (FIFO_LOG2 + 1)'(1);
  assign push        = (cell_valid || frame_abort || owe_abort) && !queue_full;
  assign overrun     = (cell_valid || frame_abort) && queue_full;
  assign head        = queue[queue_read[FIFO_LOG2-1:0]];

  always_ff @(posedge clk)
    if (push)
      queue[queue_write[FIFO_LOG2-1:0]] <= {frame_relock && frame_start, frame_mark && frame_start,
                                            frame_abort || owe_abort, cell_valid, frame_start, constellation,
                                            rate, cell_data};

  // empty is kept in a flip-flop, because it gates every pop
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_empty <= 1'b1;
      owe_abort   <= 1'b0;
    end else begin
      if (push) queue_write <= queue_write + 1'b1;
      if (pop)  queue_read  <= queue_read + 1'b1;
      if (push)     queue_empty <= 1'b0;
      else if (pop) queue_empty <= queue_single;
      if (overrun)   owe_abort <= 1'b1;
      else if (push) owe_abort <= 1'b0;
    end

  logic       head_relock, head_mark, head_abort, head_cell, head_start;
  logic [3:0] head_constellation, head_rate;
  logic [11:0] head_i, head_q;
  logic [7:0] head_csi;

  assign {head_relock, head_mark, head_abort, head_cell, head_start, head_constellation, head_rate,
          head_i, head_q, head_csi} = head;

  // mode of the frame being filled, decoded from the head of the queue and
  // loaded when the frame starts. The bit and block counts are kept two below
  // their totals, because the ends of a cell and of a block are registered a
  // step ahead.
  logic [3:0] frame_constellation, frame_rate;
  logic [3:0] bits_per_cell_m2, words_m1, blocks_m2, shift;
  logic [6:0] cells_m1;
  logic       wide;
  logic [3:0] head_bits_per_cell_m2, head_words_m1, head_blocks_m2, head_shift;

  always_comb
    case (head_constellation)
      QAM16:   begin head_bits_per_cell_m2 = 4'd2;  head_words_m1 = 4'd3;  head_blocks_m2 = 4'd13; head_shift = 4'd12; end
      QAM64:   begin head_bits_per_cell_m2 = 4'd4;  head_words_m1 = 4'd5;  head_blocks_m2 = 4'd8;  head_shift = 4'd11; end
      QAM256:  begin head_bits_per_cell_m2 = 4'd6;  head_words_m1 = 4'd11; head_blocks_m2 = 4'd3;  head_shift = 4'd10; end
      QAM1024: begin head_bits_per_cell_m2 = 4'd8;  head_words_m1 = 4'd9;  head_blocks_m2 = 4'd4;  head_shift = 4'd9;  end
      default: begin head_bits_per_cell_m2 = 4'd10; head_words_m1 = 4'd11; head_blocks_m2 = 4'd3;  head_shift = 4'd8;  end
    endcase

  assign cells_m1 = wide ? 7'd95 : 7'd63;

  // handshake towards dec_clk
  logic request, acknowledge, acknowledge_core, acknowledge_last, busy;
  logic handover_pending, abort_pending, sent_any, last_outstanding;

  sync_bits u_acknowledge (.clk(clk), .rst_n(core_rst_n), .d(acknowledge), .q(acknowledge_core));

  assign busy = request != acknowledge_core;

  logic       desc_abort, desc_data, desc_buffer, desc_first, desc_last, desc_mark, desc_relock;
  logic [3:0] desc_words_m1, desc_constellation, desc_rate;

  // sequencer, one LLR per cycle
  logic        frame_active, cell_busy;
  logic [3:0]  bit_index, word_index;
  logic signed [12:0] distance_i, distance_q;
  logic [7:0]  csi;
  logic [5:0]  cell_index;
  logic [6:0]  next_cell;
  logic [3:0]  next_residue;
  logic [2:0]  cell_group, next_group;
  logic [3:0]  block_index;
  logic        fill_buffer;
  logic        lost, frame_marked, relock_owed, frame_relocked;
  logic        bit_last, cell_last, block_last;

  logic block_end, frame_end, can_hand, overflow, frame_live, drop_frame;
  logic write_enable, write_hand;
  logic take_start, take_cell;

  assign block_end  = bit_last && cell_last;
  assign frame_end  = block_end && block_last;
  assign can_hand   = !busy && !handover_pending;
  assign overflow   = block_end && !can_hand;
  assign frame_live = frame_active && !overflow && !frame_end;
  assign pop        = !queue_empty && (!cell_busy || bit_last);
  assign take_start = pop && head_cell && head_start;
  assign take_cell  = pop && head_cell && (head_start || (frame_live && !head_abort));
  assign drop_frame = overflow || (pop && frame_live && (head_abort || head_start));

  logic signed [12:0] distance, distance_term, distance_next;
  logic [3:0]  axis_level;

  // 2^k - |d| in one carry chain: 2^k + d for a negative d, else 2^k + ~d + 1
  assign distance      = bit_index[0] ? distance_q : distance_i;
  assign axis_level    = 4'd10 - 4'(bit_index >> 1);
  assign distance_term = distance[12] ? distance : ~distance;
  assign distance_next = $signed(13'(1) << axis_level) + distance_term + 13'(!distance[12]);

  logic [3:0] word_next;
  assign word_next = word_index == words_m1 ? 4'd0 : word_index + 1'b1;

  // stage 2 inputs
  logic        s2_valid, s2_hand;
  logic [8:0]  s2_address;
  logic [1:0]  s2_lane;
  logic [3:0]  s2_shift;
  logic signed [12:0] s2_distance;
  logic [7:0]  s2_csi;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      frame_active        <= 1'b0;
      cell_busy           <= 1'b0;
      bit_index           <= '0;
      word_index          <= '0;
      cell_index          <= '0;
      cell_group          <= '0;
      next_cell           <= '0;
      next_residue        <= '0;
      next_group          <= '0;
      block_index         <= '0;
      fill_buffer         <= 1'b0;
      frame_constellation <= QAM4096;
      frame_rate          <= '0;
      bits_per_cell_m2    <= 4'd10;
      words_m1            <= 4'd11;
      blocks_m2           <= 4'd3;
      shift               <= 4'd8;
      wide                <= 1'b0;
      bit_last            <= 1'b0;
      cell_last           <= 1'b0;
      block_last          <= 1'b0;
      sent_any            <= 1'b0;
      lost                <= 1'b0;
      frame_marked        <= 1'b0;
      relock_owed         <= 1'b0;
      frame_relocked      <= 1'b0;
      abort_pending       <= 1'b0;
      handover_pending    <= 1'b0;
      desc_abort          <= 1'b0;
      desc_data           <= 1'b0;
      desc_buffer         <= 1'b0;
      desc_first          <= 1'b0;
      desc_last           <= 1'b0;
      desc_mark           <= 1'b0;
      desc_relock         <= 1'b0;
      desc_words_m1       <= '0;
      desc_constellation  <= '0;
      desc_rate           <= '0;
      request             <= 1'b0;
      s2_valid            <= 1'b0;
      s2_hand             <= 1'b0;
    end else begin
      // per bit
      s2_valid <= cell_busy;
      s2_hand  <= block_end && can_hand;
      bit_last <= cell_busy && !bit_last && bit_index == bits_per_cell_m2;
      if (cell_busy) begin
        bit_index  <= bit_index + 1'b1;
        word_index <= word_next;
        if (bit_last) cell_busy <= 1'b0;
      end

      // end of block
      if (block_end) begin
        if (can_hand) begin
          handover_pending   <= 1'b1;
          desc_abort         <= abort_pending;
          desc_data          <= 1'b1;
          desc_buffer        <= fill_buffer;
          desc_first         <= block_index == 0;
          desc_last          <= frame_end;
          desc_mark          <= frame_marked && block_index == 0;
          desc_relock        <= frame_relocked && block_index == 0;
          desc_words_m1      <= words_m1;
          desc_constellation <= frame_constellation;
          desc_rate          <= frame_rate;
          abort_pending      <= 1'b0;
          fill_buffer        <= !fill_buffer;
          block_index        <= block_index + 1'b1;
          block_last         <= block_index == blocks_m2;
          sent_any           <= !frame_end;
          if (frame_end) frame_active <= 1'b0;
        end else begin
          frame_active <= 1'b0;
        end
      end

      if (drop_frame) begin
        frame_active <= 1'b0;
        if (sent_any || (block_end && can_hand)) abort_pending <= 1'b1;
        sent_any <= 1'b0;
      end

      // the next frame after one that is dropped here is marked as following a
      // loss, and takes over the relock of the dropped frame
      if (take_start) begin
        frame_marked   <= head_mark || lost || drop_frame;
        frame_relocked <= head_relock || relock_owed || (drop_frame && frame_relocked);
        lost           <= 1'b0;
        relock_owed    <= 1'b0;
      end else if (drop_frame) begin
        lost <= 1'b1;
        if (frame_relocked) relock_owed <= 1'b1;
      end

      // next cell
      if (take_cell) begin
        cell_busy <= 1'b1;
        bit_index <= '0;
        if (take_start) begin
          frame_active        <= 1'b1;
          frame_constellation <= head_constellation;
          frame_rate          <= head_rate;
          bits_per_cell_m2    <= head_bits_per_cell_m2;
          words_m1            <= head_words_m1;
          blocks_m2           <= head_blocks_m2;
          shift               <= head_shift;
          wide                <= head_constellation == QAM256;
          block_index         <= '0;
          block_last          <= 1'b0;
          sent_any            <= 1'b0;
          cell_index          <= '0;
          cell_last           <= 1'b0;
          cell_group          <= '0;
          word_index          <= '0;
          next_cell           <= 7'd1;
          next_residue        <= 4'd1;
          next_group          <= '0;
        end else begin
          cell_index   <= next_cell[5:0];
          cell_last    <= next_cell == cells_m1;
          cell_group   <= next_group;
          word_index   <= next_residue;
          if (next_cell == cells_m1) begin
            next_cell    <= '0;
            next_residue <= '0;
            next_group   <= '0;
          end else begin
            next_cell    <= next_cell + 1'b1;
            next_residue <= next_residue == words_m1 ? 4'd0 : next_residue + 1'b1;
            if (wide && next_residue == words_m1) next_group <= next_group + 1'b1;
          end
        end
      end else if (take_start) begin
        frame_active <= 1'b1;
      end

      // hand over after the last write, or send an abort on its own
      if (write_hand) begin
        request          <= !request;
        handover_pending <= 1'b0;
      end else if (abort_pending && can_hand && !block_end) begin
        request       <= !request;
        desc_abort    <= 1'b1;
        desc_data     <= 1'b0;
        desc_first    <= 1'b0;
        desc_last     <= 1'b0;
        desc_mark     <= 1'b0;
        desc_relock   <= 1'b0;
        abort_pending <= 1'b0;
      end
    end

  // cell values and the first LLR stage
  always_ff @(posedge clk) begin
    if (take_cell) begin
      distance_i <= 13'(signed'(head_i));
      distance_q <= 13'(signed'(head_q));
      csi        <= head_csi;
    end else if (cell_busy) begin
      if (bit_index[0]) distance_q <= distance_next;
      else              distance_i <= distance_next;
    end
    s2_distance <= distance;
    s2_csi      <= csi;
    s2_shift    <= shift;
    s2_address  <= wide ? {fill_buffer, word_index, cell_group, bit_index[2]}
                        : {fill_buffer, word_index, cell_index[5:2]};
    s2_lane     <= wide ? bit_index[1:0] : cell_index[1:0];
  end

  // LLR pipeline
  logic        s3_valid, s3_hand, s4_valid, s4_hand, s5_valid, s5_hand;
  logic [8:0]  s3_address, s4_address, s5_address, write_address;
  logic [1:0]  s3_lane, s4_lane, s5_lane, write_lane;
  logic [3:0]  s3_shift, s4_shift;
  logic signed [21:0] s3_product, s4_sum, s5_shifted;
  logic [5:0]  llr, write_llr;

  always_comb
    if (s5_shifted > 31)       llr = 6'sd31;
    else if (s5_shifted < -31) llr = -6'sd31;
    else                       llr = s5_shifted[5:0];

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      s3_valid     <= 1'b0;
      s3_hand      <= 1'b0;
      s4_valid     <= 1'b0;
      s4_hand      <= 1'b0;
      s5_valid     <= 1'b0;
      s5_hand      <= 1'b0;
      write_enable <= 1'b0;
      write_hand   <= 1'b0;
    end else begin
      s3_valid     <= s2_valid;
      s3_hand      <= s2_hand;
      s4_valid     <= s3_valid;
      s4_hand      <= s3_hand;
      s5_valid     <= s4_valid;
      s5_hand      <= s4_hand;
      write_enable <= s5_valid;
      write_hand   <= s5_hand;
    end

  always_ff @(posedge clk) begin
    s3_product    <= s2_distance * $signed({1'b0, s2_csi});
    s3_address    <= s2_address;
    s3_lane       <= s2_lane;
    s3_shift      <= s2_shift;
    s4_sum        <= s3_product + (22'sd1 <<< (s3_shift - 1'b1));
    s4_address    <= s3_address;
    s4_lane       <= s3_lane;
    s4_shift      <= s3_shift;
    s5_shifted    <= s4_sum >>> s4_shift;
    s5_address    <= s4_address;
    s5_lane       <= s4_lane;
    write_llr     <= llr;
    write_address <= s5_address;
    write_lane    <= s5_lane;
  end

  // LLR buffer, two blocks of up to 12 words by 16 groups of 4 lanes
  logic [35:0] llr_memory [512];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  read_address;
  logic        read_enable;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (write_enable && write_lane == 2'(lane)) llr_memory[write_address][9 * lane +: 9] <= {3'b000, write_llr};

  always_ff @(posedge dec_clk)
    if (read_enable) read_data <= llr_memory[read_address];

  // frames in flight, counted outside the crossing reset so that a reset
  // of dec_clk alone still reports the frames it destroys
  logic       flight_set, flight_clear, crossing_held_n, drop_event;
  logic [1:0] in_flight;

  sync_bits u_crossing_held (.clk(clk), .rst_n(rst_n), .d(core_rst_n), .q(crossing_held_n));

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      acknowledge_last <= 1'b0;
      last_outstanding <= 1'b0;
      flight_set       <= 1'b0;
      flight_clear     <= 1'b0;
      drop_event       <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_core;
      if (write_hand) last_outstanding <= desc_last;
      else if (acknowledge_core != acknowledge_last) last_outstanding <= 1'b0;
      flight_set   <= take_start;
      flight_clear <= drop_frame || (acknowledge_core != acknowledge_last && last_outstanding);
      drop_event   <= overflow || (overrun && !owe_abort);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_flight        <= '0;
      ev_crossing_drop <= 1'b0;
    end else begin
      ev_crossing_drop <= drop_event || (!crossing_held_n && in_flight != 0);
      if (!crossing_held_n) begin
        if (in_flight != 0) in_flight <= in_flight - 1'b1;
      end else begin
        in_flight <= in_flight + flight_set - flight_clear;
      end
    end

  // dec_clk side
  typedef enum logic [1:0] {
    RECOVER,
    IDLE,
    ABORT,
    READ
  } read_state_t;

  read_state_t read_state;
  logic        request_read;
  logic        take_abort, take_data, take_buffer, take_first, take_last, take_mark, take_relock;
  logic [3:0]  take_words_m1, take_constellation, take_rate;
  logic [3:0]  read_word, read_group;
  logic        shift_in, shift_load, shift_first, shift_last;
  logic        load_abort, decoder_open;

  sync_bits u_request (.clk(dec_clk), .rst_n(read_rst_n), .d(request), .q(request_read));

  // a word is assembled in the output register itself, so its reads start
  // only when the register is empty and no load is on its way
  assign read_enable  = read_state == READ && (read_group != 0 || (!word_valid && !shift_in && !load_abort));
  assign read_address = {take_buffer, read_word, read_group};

  always_ff @(posedge dec_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_state         <= RECOVER;
      acknowledge        <= 1'b0;
      take_abort         <= 1'b0;
      take_data          <= 1'b0;
      take_buffer        <= 1'b0;
      take_first         <= 1'b0;
      take_last          <= 1'b0;
      take_mark          <= 1'b0;
      take_relock        <= 1'b0;
      take_words_m1      <= '0;
      take_constellation <= '0;
      take_rate          <= '0;
      read_word          <= '0;
      read_group         <= '0;
      shift_in           <= 1'b0;
      shift_load         <= 1'b0;
      shift_first        <= 1'b0;
      shift_last         <= 1'b0;
      load_abort         <= 1'b0;
    end else begin
      shift_in   <= read_enable;
      shift_load <= read_enable && read_group == 4'd15;
      load_abort <= 1'b0;
      if (read_enable) begin
        shift_first <= take_first && read_word == 0;
        shift_last  <= take_last && read_word == take_words_m1;
        read_group  <= read_group + 1'b1;
        if (read_group == 4'd15) begin
          read_word <= read_word + 1'b1;
          if (read_word == take_words_m1) begin
            acknowledge <= !acknowledge;
            read_state  <= IDLE;
          end
        end
      end

      case (read_state)
        RECOVER, ABORT:
          if (!word_valid && !shift_in && !load_abort) begin
            load_abort <= decoder_open && (read_state == RECOVER || take_abort);
            if (read_state == RECOVER) read_state <= IDLE;
            else if (take_data)        read_state <= READ;
            else begin
              acknowledge <= !acknowledge;
              read_state  <= IDLE;
            end
          end
        IDLE:
          if (request_read != acknowledge) begin
            take_abort         <= desc_abort;
            take_data          <= desc_data;
            take_buffer        <= desc_buffer;
            take_first         <= desc_first;
            take_last          <= desc_last;
            take_mark          <= desc_mark;
            take_relock        <= desc_relock;
            take_words_m1      <= desc_words_m1;
            take_constellation <= desc_constellation;
            take_rate          <= desc_rate;
            read_word          <= '0;
            read_group         <= '0;
            read_state         <= ABORT;
          end
        default: ;
      endcase
    end

  // output word, outside the crossing reset so a word on offer is never withdrawn
  always_ff @(posedge dec_clk)
    if (shift_in)
      word <= {read_data[32:27], read_data[23:18], read_data[14:9], read_data[5:0],
               word[WORD_LLR_BITS-1:24]};

  logic word_rst_n;

  keep_register #(.NAME("demap_reset")) u_word_reset (.clk(dec_clk), .rst_n(dec_rst_n), .d(1'b1), .q(word_rst_n));

  always_ff @(posedge dec_clk or negedge word_rst_n)
    if (!word_rst_n) begin
      word_valid         <= 1'b0;
      word_first         <= 1'b0;
      word_last          <= 1'b0;
      word_abort         <= 1'b0;
      word_mark          <= 1'b0;
      word_relock        <= 1'b0;
      word_constellation <= '0;
      word_rate          <= '0;
      decoder_open       <= 1'b0;
    end else begin
      if (word_valid && word_ready) begin
        if (word_abort || word_last) decoder_open <= 1'b0;
        else if (word_first)         decoder_open <= 1'b1;
      end
      if (shift_load || load_abort) begin
        word_valid         <= 1'b1;
        word_first         <= shift_load && shift_first;
        word_last          <= shift_load && shift_last;
        word_abort         <= load_abort;
        word_mark          <= shift_load && shift_first && take_mark;
        word_relock        <= shift_load && shift_first && take_relock;
        word_constellation <= take_constellation;
        word_rate          <= take_rate;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
endmodule
