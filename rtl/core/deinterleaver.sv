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

  logic is_cell, is_block_start, is_lock;
  assign is_cell        = in_valid && in_command == CMD_CELL;
  assign is_block_start = in_valid && in_command == CMD_BLOCK_START;
  assign is_lock        = in_valid && in_command == CMD_LOCK;

  // silence timer
  logic [16:0] silent_cycles;
  logic        timeout;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                               silent_cycles <= '0;
    else if (in_valid)                        silent_cycles <= '0;
    else if (silent_cycles != TIMEOUT_CYCLES) silent_cycles <= silent_cycles + 1'b1;

  assign timeout = !in_valid && silent_cycles == TIMEOUT_CYCLES - 1;

  // link left SYNC. The fall is held back so that the messages the link
  // receiver delivered before it, which take the longer path through its
  // FIFO, are handled first, and it then acts in a cycle without a message.
  logic       sync_last, sync_pending, sync_lost;
  logic [5:0] sync_wait;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_last    <= 1'b0;
      sync_pending <= 1'b0;
      sync_wait    <= '0;
    end else begin
      sync_last <= link_sync;
      if (sync_last && !link_sync) begin
        sync_pending <= 1'b1;
        sync_wait    <= SYNC_FALL_WAIT;
      end else if (sync_pending) begin
        if (sync_wait != 0) sync_wait    <= sync_wait - 1'b1;
        else if (!in_valid) sync_pending <= 1'b0;
      end
    end

  assign sync_lost = sync_pending && sync_wait == 0 && !in_valid;

  // announced mode
  logic [3:0]  new_constellation, new_rate;
  logic        new_allowed;
  logic [12:0] new_length;

  assign new_constellation = in_data[31:28];
  assign new_rate          = in_data[27:24];
  assign new_allowed       = mode_allowed(VARIANT, new_constellation, new_rate);

  always_comb
    case (new_constellation)
      QAM16:   new_length = 13'd5760;
      QAM64:   new_length = 13'd6400;
      QAM256:  new_length = 13'd6240;
      QAM1024: new_length = 13'd6528;
      default: new_length = 13'd6400;
    endcase

  // block state
  state_t      state;
  logic        outage;
  logic [12:0] length;
  logic [12:0] stride, length_minus_stride;
  logic        next_stride_ready;
  logic [12:0] count;
  logic [12:0] product;
  logic [12:0] address;
  logic [3:0]  block_constellation, block_rate;

  logic        stored_valid;
  logic [3:0]  stored_constellation, stored_rate;
  logic [9:0]  frame_cell, frame_cells;
  logic        output_frame_open;

  logic        lose, recover, start_accept, start_reject, continue_run;
  logic        sequence_known, sequence_gap;
  logic [15:0] sequence_next;
  logic        take_cell, last_cell, cut_block, cut_stored;
  logic [1:0]  drops;

  // an outage starts on loss of lock, on silence while a block is held, or
  // when the link leaves SYNC. A BLOCK_START out of sequence starts one and
  // ends it in the same cycle.
  assign lose         = (is_lock && !in_data[0] && !outage)
                      || (timeout && (stored_valid || state == RECEIVE))
                      || sync_lost;
  assign recover      = outage && (is_block_start || (is_lock && in_data[0]));
  assign sequence_gap = is_block_start && sequence_known && in_data[15:0] != sequence_next;
  assign start_accept = is_block_start && new_allowed;
  assign start_reject = is_block_start && !new_allowed;
  assign continue_run = stored_valid && state != RECEIVE && new_length == length && next_stride_ready
                      && !sequence_gap;
  assign take_cell    = is_cell && state == RECEIVE;
  assign last_cell    = take_cell && count == length - 1'b1;

  // a refused block leaves the stored block alone, so the next allowed block
  // with the same length still reads it out
  assign cut_block  = (lose || is_block_start) && state == RECEIVE;
  assign cut_stored = stored_valid && (lose || cut_block || sequence_gap || (start_accept && !continue_run));
  assign drops      = 2'(cut_block) + 2'(cut_stored);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state                <= IDLE;
      outage               <= 1'b0;
      locked               <= 1'b0;
      length               <= '0;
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
      if (is_lock) locked <= in_data[0];

      if (lose) begin
        sequence_known <= 1'b0;
      end else if (is_block_start) begin
        sequence_known <= 1'b1;
        sequence_next  <= in_data[15:0] + 1'b1;
      end

      if (recover) outage <= 1'b0;

      if (lose) begin
        state  <= IDLE;
        outage <= 1'b1;
      end else if (start_reject) begin
        state <= SKIP;
      end else if (start_accept) begin
        state               <= RECEIVE;
        length              <= new_length;
        count               <= '0;
        address             <= '0;
        block_constellation <= new_constellation;
        block_rate          <= new_rate;
        if (continue_run) begin
          stride              <= product;
          length_minus_stride <= new_length - product;
        end else begin
          stride              <= 13'd1;
          length_minus_stride <= new_length - 1'b1;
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

  // frame position of the cells read out
  always_comb
    case (stored_constellation)
      QAM16:   frame_cells = 10'd960;
      QAM64:   frame_cells = 10'd640;
      QAM256:  frame_cells = 10'd480;
      QAM1024: frame_cells = 10'd384;
      default: frame_cells = 10'd320;
    endcase

  logic emit, abort_now;
  assign emit      = take_cell && stored_valid;
  assign abort_now = (cut_stored && output_frame_open) || recover || sequence_gap;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_cell        <= '0;
      output_frame_open <= 1'b0;
    end else if (cut_stored || start_accept) begin
      frame_cell        <= '0;
      output_frame_open <= 1'b0;
    end else if (emit) begin
      if (frame_cell == frame_cells - 1'b1) begin
        frame_cell        <= '0;
        output_frame_open <= 1'b0;
      end else begin
        frame_cell        <= frame_cell + 1'b1;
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
      write_data   <= in_data;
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

  logic             read_valid, read_start, read_abort;
  logic [3:0]       read_constellation, read_rate;
  logic [BANKS-1:0] read_select;
  logic             pair_valid, pair_start, pair_abort;
  logic [3:0]       pair_constellation, pair_rate;
  logic [31:0]      pair_data [PAIRS];
  logic [31:0]      merged;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid         <= 1'b0;
      read_start         <= 1'b0;
      read_abort         <= 1'b0;
      read_select        <= '0;
      read_constellation <= '0;
      read_rate          <= '0;
      pair_valid         <= 1'b0;
      pair_start         <= 1'b0;
      pair_abort         <= 1'b0;
      pair_constellation <= '0;
      pair_rate          <= '0;
    end else begin
      read_valid         <= emit;
      read_start         <= emit && frame_cell == 0;
      read_abort         <= abort_now;
      read_select        <= BANKS'(1) << address[12:9];
      read_constellation <= stored_constellation;
      read_rate          <= stored_rate;

      pair_valid         <= read_valid;
      pair_start         <= read_start;
      pair_abort         <= read_abort;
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
    end else begin
      cell_valid  <= pair_valid;
      frame_start <= pair_start;
      frame_abort <= pair_abort;
      if (pair_valid) begin
        cell_data     <= merged;
        constellation <= pair_constellation;
        rate          <= pair_rate;
      end
    end

  // events
  logic [1:0] drops_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drops_pending     <= '0;
      ev_block_dropped  <= 1'b0;
      ev_block_ok       <= 1'b0;
      ev_block_bad_mode <= 1'b0;
    end else begin
      ev_block_dropped  <= drops != 0 || drops_pending != 0;
      drops_pending     <= drops_pending + drops - ((drops != 0 || drops_pending != 0) ? 2'd1 : 2'd0);
      ev_block_ok       <= last_cell;
      ev_block_bad_mode <= start_reject;
    end
endmodule
