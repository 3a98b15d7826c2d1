module deinterleaver
  import c2rx_pkg::*;
#(
  parameter int VARIANT = 0,
  /* verilator lint_off UNUSEDPARAM */
  parameter int SLICE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        msg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_msg_t   msg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        link_sync,

  output logic        cell_valid,
  output logic [31:0] cell_data,
  output logic        frame_start,
  output logic [3:0]  constellation,
  output logic [3:0]  rate,
  output logic        frame_abort,
  output logic        outage_end,

  output logic        locked,
  output logic        ev_block_ok,
  output logic        ev_block_bad_mode,
  output logic        ev_block_dropped
);
  localparam int BANKS = 13;
  localparam logic [16:0] TIMEOUT_CYCLES = 17'd100_000;
  localparam logic [5:0]  SYNC_FALL_WAIT = 6'd32;
  localparam logic [15:0] G_BITS = 16'(INTERLEAVER_G);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    SKIP
  } state_t;

  // boundary register, the address was checked by the link receiver
  logic        in_valid;
  logic [3:0]  in_command;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_command <= '0;
      in_data    <= '0;
    end else begin
      in_valid   <= msg_valid;
      in_command <= msg.cmd;
      in_data    <= msg.data;
    end

  // message decode, a cycle ahead of the block state. A BLOCK_START in the
  // block state sets the number that the message behind it must carry, so
  // the compare takes that number from the decode stage. The length compare
  // needs no such bypass, because after an accepted BLOCK_START the block is
  // being received and a run cannot continue.
  logic [3:0]  new_constellation, new_rate;
  logic [12:0] new_length;

  assign new_constellation = in_data[31:28];
  assign new_rate          = in_data[27:24];

  always_comb
    case (new_constellation)
      QAM16:   new_length = 13'd5760;
      QAM64:   new_length = 13'd6400;
      QAM256:  new_length = 13'd6240;
      QAM1024: new_length = 13'd6528;
      default: new_length = 13'd6400;
    endcase

  logic        message_valid, is_cell, is_block_start, is_lock;
  logic [31:0] message_data;
  logic [12:0] message_length, message_final, length, final_count;
  logic        message_allowed, message_same_length, message_in_sequence;
  logic [15:0] message_successor, sequence_next, expected_sequence;

  assign expected_sequence = is_block_start ? message_successor : sequence_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      message_valid       <= 1'b0;
      is_cell             <= 1'b0;
      is_block_start      <= 1'b0;
      is_lock             <= 1'b0;
      message_data        <= '0;
      message_length      <= '0;
      message_final       <= '0;
      message_allowed     <= 1'b0;
      message_same_length <= 1'b0;
      message_in_sequence <= 1'b0;
      message_successor   <= '0;
    end else begin
      message_valid       <= in_valid;
      is_cell             <= in_valid && in_command == CMD_CELL;
      is_block_start      <= in_valid && in_command == CMD_BLOCK_START;
      is_lock             <= in_valid && in_command == CMD_LOCK;
      message_data        <= in_data;
      message_length      <= new_length;
      message_final       <= new_length - 1'b1;
      message_allowed     <= mode_allowed(VARIANT, new_constellation, new_rate);
      message_same_length <= new_length == length;
      message_in_sequence <= in_data[15:0] == expected_sequence;
      message_successor   <= in_data[15:0] + 1'b1;
    end

  // silence timer
  logic [16:0] silent_cycles;
  logic        silent_last, timeout;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      silent_cycles <= '0;
      silent_last   <= 1'b0;
    end else if (message_valid) begin
      silent_cycles <= '0;
      silent_last   <= 1'b0;
    end else if (silent_cycles != TIMEOUT_CYCLES) begin
      silent_cycles <= silent_cycles + 1'b1;
      silent_last   <= silent_cycles == TIMEOUT_CYCLES - 2;
    end

  assign timeout = !message_valid && silent_last;

  // link left SYNC. The fall is held back so that the messages the link
  // receiver delivered before it, which take the longer path through its
  // FIFO, are handled first, and it then acts in a cycle without a message.
  // link_sync passes one flip-flop more to stay in step with the decode stage.
  logic       sync_now, sync_last, sync_pending, sync_due, sync_lost;
  logic [5:0] sync_wait;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_now     <= 1'b0;
      sync_last    <= 1'b0;
      sync_pending <= 1'b0;
      sync_due     <= 1'b0;
      sync_wait    <= '0;
    end else begin
      sync_now  <= link_sync;
      sync_last <= sync_now;
      if (sync_last && !sync_now) begin
        sync_pending <= 1'b1;
        sync_due     <= 1'b0;
        sync_wait    <= SYNC_FALL_WAIT;
      end else if (sync_pending) begin
        if (sync_wait != 0) begin
          sync_wait <= sync_wait - 1'b1;
          sync_due  <= sync_wait == 1;
        end else if (!message_valid) begin
          sync_pending <= 1'b0;
          sync_due     <= 1'b0;
        end
      end
    end

  assign sync_lost = sync_due && !message_valid;

  // block state
  state_t      state;
  logic        outage;
  logic [12:0] stride, length_minus_stride;
  logic        next_stride_ready;
  logic [12:0] count;
  logic [12:0] product;
  logic [12:0] address;
  logic [3:0]  block_constellation, block_rate;

  logic        stored_valid;
  logic [3:0]  stored_constellation, stored_rate;
  logic [9:0]  frame_cell, frame_penultimate;
  logic        frame_last, output_frame_open;

  logic        lose, recover, start_accept, start_reject, continue_run;
  logic        sequence_known, sequence_gap;
  logic        take_cell, last_cell, cut_block, cut_stored;

  // an outage starts on loss of lock, on silence while a block is held, or
  // when the link leaves SYNC. A BLOCK_START out of sequence starts one and
  // ends it in the same cycle.
  assign lose         = (is_lock && !message_data[0] && !outage)
                      || (timeout && (stored_valid || state == RECEIVE))
                      || sync_lost;
  assign recover      = outage && (is_block_start || (is_lock && message_data[0]));
  assign sequence_gap = is_block_start && sequence_known && !message_in_sequence;
  assign start_accept = is_block_start && message_allowed;
  assign start_reject = is_block_start && !message_allowed;
  assign continue_run = stored_valid && state != RECEIVE && message_same_length && next_stride_ready
                      && !sequence_gap;
  assign take_cell    = is_cell && state == RECEIVE;
  assign last_cell    = take_cell && count == final_count;

  // a refused block leaves the stored block alone, so the next allowed block
  // with the same length still reads it out
  assign cut_block  = (lose || is_block_start) && state == RECEIVE;
  assign cut_stored = stored_valid && (lose || cut_block || sequence_gap || (start_accept && !continue_run));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state                <= IDLE;
      outage               <= 1'b0;
      locked               <= 1'b0;
      length               <= '0;
      final_count          <= '0;
      stride               <= 13'd1;
      length_minus_stride  <= '0;
      count                <= '0;
      address              <= '0;
      block_constellation  <= '0;
      block_rate           <= '0;
      stored_valid         <= 1'b0;
      stored_constellation <= '0;
      stored_rate          <= '0;
      sequence_known       <= 1'b0;
      sequence_next        <= '0;
    end else begin
      if (is_lock) locked <= message_data[0];

      if (lose) begin
        sequence_known <= 1'b0;
      end else if (is_block_start) begin
        sequence_known <= 1'b1;
        sequence_next  <= message_successor;
      end

      if (recover) outage <= 1'b0;

      if (lose) begin
        state  <= IDLE;
        outage <= 1'b1;
      end else if (start_reject) begin
        state <= SKIP;
      end else if (start_accept) begin
        state               <= RECEIVE;
        length              <= message_length;
        final_count         <= message_final;
        count               <= '0;
        address             <= '0;
        block_constellation <= message_data[31:28];
        block_rate          <= message_data[27:24];
        if (continue_run) begin
          stride              <= product;
          length_minus_stride <= message_length - product;
        end else begin
          stride              <= 13'd1;
          length_minus_stride <= message_length - 1'b1;
        end
      end else if (take_cell) begin
        count <= count + 1'b1;
        if (address >= length_minus_stride) address <= address - length_minus_stride;
        else                                address <= address + stride;
        if (last_cell) state <= IDLE;
      end

      if (cut_stored) stored_valid <= 1'b0;
      else if (last_cell) begin
        stored_valid         <= 1'b1;
        stored_constellation <= block_constellation;
        stored_rate          <= block_rate;
      end
    end

  // next stride, S * G mod L by shift and add over the bits of G
  logic [4:0]  step;
  logic        multiply_busy;
  logic [13:0] doubled, added;

  assign doubled = {product, 1'b0} - {1'b0, length};
  assign added   = {1'b0, product} + {1'b0, stride} - {1'b0, length};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      product           <= '0;
      step              <= '0;
      multiply_busy     <= 1'b0;
      next_stride_ready <= 1'b0;
    end else if (start_accept) begin
      product           <= '0;
      step              <= 5'd21;
      multiply_busy     <= 1'b1;
      next_stride_ready <= 1'b0;
    end else if (multiply_busy) begin
      if (step[0])                product <= doubled[13] ? {product[11:0], 1'b0} : doubled[12:0];
      else if (G_BITS[step[4:1]]) product <= added[13] ? product + stride : added[12:0];
      step <= step - 1'b1;
      if (step == 0) begin
        multiply_busy     <= 1'b0;
        next_stride_ready <= 1'b1;
      end
    end

  // frame position of the cells read out, open exactly while it is not 0.
  // Only an accepted BLOCK_START clears it. A cut leaves no stored block, and
  // no cell is read out again before the next accepted BLOCK_START, so the
  // cut need not reach these registers. For the same reason the stored
  // constellation, which changes at the end of a block, stays valid for
  // frame_last, decoded a cell ahead.
  always_comb
    case (stored_constellation)
      QAM16:   frame_penultimate = 10'd958;
      QAM64:   frame_penultimate = 10'd638;
      QAM256:  frame_penultimate = 10'd478;
      QAM1024: frame_penultimate = 10'd382;
      default: frame_penultimate = 10'd318;
    endcase

  logic emit, abort_now;
  assign emit      = take_cell && stored_valid;
  assign abort_now = (cut_stored && output_frame_open) || recover || sequence_gap;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_cell        <= '0;
      frame_last        <= 1'b0;
      output_frame_open <= 1'b0;
    end else if (start_accept) begin
      frame_cell        <= '0;
      frame_last        <= 1'b0;
      output_frame_open <= 1'b0;
    end else if (emit) begin
      if (frame_last) begin
        frame_cell        <= '0;
        frame_last        <= 1'b0;
        output_frame_open <= 1'b0;
      end else begin
        frame_cell        <= frame_cell + 1'b1;
        frame_last        <= frame_cell == frame_penultimate;
        output_frame_open <= 1'b1;
      end
    end

  // block memory, read before write
  logic [3:0]  write_bank;
  logic [8:0]  write_offset;
  logic [31:0] write_data;
  logic        write_enable;
  logic [31:0] bank_data [BANKS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_bank   <= '0;
      write_offset <= '0;
      write_data   <= '0;
    end else begin
      write_enable <= take_cell;
      write_bank   <= address[12:9];
      write_offset <= address[8:0];
      write_data   <= message_data;
    end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ram_dp #(.WIDTH(32), .DEPTH(512)) u_ram (
      .wclk (clk),
      .we   (write_enable && write_bank == 4'(bank)),
      .waddr(write_offset),
      .wdata(write_data),
      .rclk (clk),
      .re   (take_cell),
      .raddr(address[8:0]),
      .rdata(bank_data[bank])
    );
  end

  // output pipeline
  // the EBR outputs are used without their output registers, so the 13-way
  // select is split over two register stages to meet 133 MHz
  localparam int PAIRS = (BANKS + 1) / 2;

  logic             read_valid, read_start, read_abort, read_end;
  logic [3:0]       read_constellation, read_rate;
  logic [BANKS-1:0] read_select;
  logic             pair_valid, pair_start, pair_abort, pair_end;
  logic [3:0]       pair_constellation, pair_rate;
  logic [31:0]      pair_data [PAIRS];
  logic [31:0]      merged;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid         <= 1'b0;
      read_start         <= 1'b0;
      read_abort         <= 1'b0;
      read_end           <= 1'b0;
      read_select        <= '0;
      read_constellation <= '0;
      read_rate          <= '0;
      pair_valid         <= 1'b0;
      pair_start         <= 1'b0;
      pair_abort         <= 1'b0;
      pair_end           <= 1'b0;
      pair_constellation <= '0;
      pair_rate          <= '0;
    end else begin
      read_valid         <= emit;
      read_start         <= emit && !output_frame_open;
      read_abort         <= abort_now;
      read_end           <= recover || sequence_gap;
      read_select        <= BANKS'(1) << address[12:9];
      read_constellation <= stored_constellation;
      read_rate          <= stored_rate;

      pair_valid         <= read_valid;
      pair_start         <= read_start;
      pair_abort         <= read_abort;
      pair_end           <= read_end;
      pair_constellation <= read_constellation;
      pair_rate          <= read_rate;
    end

  always_ff @(posedge clk)
    for (int pair = 0; pair < PAIRS; pair++)
      if (2 * pair + 1 < BANKS)
        pair_data[pair] <= (bank_data[2 * pair] & {32{read_select[2 * pair]}})
                         | (bank_data[2 * pair + 1] & {32{read_select[2 * pair + 1]}});
      else
        pair_data[pair] <= bank_data[2 * pair] & {32{read_select[2 * pair]}};

  always_comb begin
    merged = '0;
    for (int pair = 0; pair < PAIRS; pair++) merged = merged | pair_data[pair];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cell_valid    <= 1'b0;
      cell_data     <= '0;
      frame_start   <= 1'b0;
      constellation <= '0;
      rate          <= '0;
      frame_abort   <= 1'b0;
      outage_end    <= 1'b0;
    end else begin
      cell_valid  <= pair_valid;
      frame_start <= pair_start;
      frame_abort <= pair_abort;
      outage_end  <= pair_end;
      if (pair_valid) begin
        cell_data     <= merged;
        constellation <= pair_constellation;
        rate          <= pair_rate;
      end
    end

  // events, a second drop in one cycle is sent in the next
  logic [1:0] drops_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drops_pending     <= '0;
      ev_block_dropped  <= 1'b0;
      ev_block_ok       <= 1'b0;
      ev_block_bad_mode <= 1'b0;
    end else begin
      ev_block_dropped  <= cut_block || cut_stored || drops_pending != 0;
      if (cut_block && cut_stored)                              drops_pending <= drops_pending + 1'b1;
      else if (!cut_block && !cut_stored && drops_pending != 0) drops_pending <= drops_pending - 1'b1;
      ev_block_ok       <= last_cell;
      ev_block_bad_mode <= start_reject;
    end
endmodule
