module ldpc_decoder
  import c2rx_pkg::*;
  import ldpc_tables_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [2:0]               in_valid,
  output logic [2:0]               in_ready,
  input  logic [WORD_LLR_BITS-1:0] in_word [3],
  input  logic [2:0]               in_first,
  input  logic [2:0]               in_last,
  input  logic [2:0]               in_abort,
  input  logic [3:0]               in_constellation [3],
  input  logic [3:0]               in_rate [3],
  input  logic [2:0]               credit_clear,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [63:0]              out_word,
  output logic                     out_first,
  output logic                     out_last,
  output logic [1:0]               out_slice,
  output logic                     out_ok,
  output logic [4:0]               out_iterations,
  output logic [3:0]               out_rate,

  output logic [2:0]               ev_frame_ok,
  output logic [2:0]               ev_frame_failed,
  output logic [2:0]               ev_frame_max_iter
);
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int LAST_WORD = LDPC_COLUMNS - 1;
  localparam int OUTPUT_DEPTH = 16;
  localparam int TAG_BITS = SLOT_BITS + 11;
  localparam int OUTPUT_WIDTH = TAG_BITS - SLOT_BITS + 2 + 64;
  localparam int CREDIT_BITS = 12;
  localparam int WORK_BITS = 14;

  function automatic int longest_iteration();
    int cycles = 0;
    for (int index = 0; index < 5; index++) if (ITERATION_CYCLES[index] > cycles) cycles = ITERATION_CYCLES[index];
    return cycles;
  endfunction

  // the working credit holds the cap plus a refund of 19 unused iterations
  if (CREDIT_MAX >= 2 ** CREDIT_BITS || longest_iteration() >= 512 ||
      CREDIT_MAX + 19 * longest_iteration() >= 2 ** WORK_BITS) begin : g_pool_width
    $error("ldpc pool credit cap or iteration length does not fit the pool registers");
  end

  function automatic logic [8:0] rate_cycles(input logic [2:0] rate);
    logic [8:0] cycles = '0;
    for (int index = 0; index < 5; index++) if (rate == 3'(index)) cycles = 9'(ITERATION_CYCLES[index]);
    return cycles;
  endfunction

  function automatic logic [6:0] rate_overshoot(input logic [2:0] rate);
    logic [6:0] cycles = '0;
    for (int index = 0; index < 5; index++) if (rate == 3'(index)) cycles = 7'(STOP_OVERSHOOT[index]);
    return cycles;
  endfunction

  // input hold registers, one word per slice
  logic [2:0]               hold_full, hold_first, hold_writable, hold_complete, hold_ends_frame;
  logic [WORD_LLR_BITS-1:0] hold_word [3];
  logic [3:0]               hold_constellation [3];
  logic [3:0]               hold_rate [3];
  logic                     ready_enable;

  assign in_ready = ready_enable ? ~hold_full : 3'b000;

  // an empty hold takes its input in every cycle, so that its enable is a
  // local flip-flop and not the input valid from the slice band; only a
  // transfer makes the hold full
  always_ff @(posedge clk)
    for (int slice = 0; slice < 3; slice++)
      if (!hold_full[slice]) begin
        hold_word[slice]          <= in_word[slice];
        hold_constellation[slice] <= in_constellation[slice];
        hold_rate[slice]          <= in_rate[slice];
      end

  // frame assembly per slice; a word is classified as it enters its hold
  // register, because the frame state cannot change while the hold is full
  logic [2:0] receiving, slot_valid;
  logic [5:0]           word_count [3];
  logic [SLOT_BITS-1:0] slice_slot [3];
  logic [2:0]           slice_rate [3];
  logic [4:0]           slice_limit [3];
  logic [4:0]           slice_ceiling [3];
  logic [5:0] hold_index [3];
  logic [2:0] eligible, discard, clear_pending;

  always_comb
    for (int slice = 0; slice < 3; slice++) begin
      eligible[slice] = hold_full[slice] && hold_writable[slice] && slot_valid[slice];
      discard[slice]  = hold_full[slice] && !hold_writable[slice];
    end

  // load arbitration, round robin over the slices, into one staging register
  // that waits for a free cycle of the memory write port, with the choice
  // made a cycle ahead and registered because it selects 384 bits
  logic [1:0]               load_turn, load_pick, next_pick;
  logic                     pick_valid, consume, load_accept;
  logic [2:0]               candidates;
  logic                     stage_valid, stage_complete;
  logic [WORD_LLR_BITS-1:0] stage_word;
  logic [SLOT_BITS+5:0]     stage_address;
  logic [1:0]               stage_slice;
  logic [2:0]               stage_rate;
  logic [4:0]               stage_limit;
  logic [4:0]               stage_ceiling;
  logic                     stage_cleared;

  assign consume = pick_valid && (!stage_valid || load_accept);

  // both choices are formed from registers and consume selects one late
  function automatic logic [1:0] round_robin(input logic [2:0] requests, input logic [1:0] turn);
    logic [1:0] choice;
    choice = turn;
    for (int step = 2; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = 2'((int'(turn) + step) % 3);
      if (requests[candidate]) choice = candidate;
    end
    return choice;
  endfunction

  logic [2:0] others;
  logic [1:0] pick_all, pick_others;

  assign others      = eligible & ~(3'b001 << load_pick);
  assign pick_all    = round_robin(eligible, load_turn);
  assign pick_others = round_robin(others, load_turn);
  assign candidates  = consume ? others : eligible;
  assign next_pick   = consume ? pick_others : pick_all;

  logic load_complete;

  assign load_complete = load_accept && stage_complete && stage_limit != 5'd0;

  // frame slots
  logic [SLOTS-1:0]     slot_busy;
  logic [1:0]           slot_slice [SLOTS];
  logic [2:0]           slot_rate [SLOTS];
  logic [4:0]           slot_limit [SLOTS];
  logic [4:0]           slot_ceiling [SLOTS];
  logic                 slot_cleared [SLOTS];
  logic                 slot_ok [SLOTS];
  logic [4:0]           slot_iterations [SLOTS];
  logic [SLOT_BITS-1:0] free_slot;
  logic                 free_found, allocate;
  logic [1:0]           allocate_turn, allocate_pick;

  always_comb begin
    free_slot  = '0;
    free_found = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (!slot_busy[slot]) begin
        free_slot  = SLOT_BITS'(slot);
        free_found = 1'b1;
      end

    allocate_pick = allocate_turn;
    for (int step = 2; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = 2'((int'(allocate_turn) + step) % 3);
      if (!slot_valid[candidate]) allocate_pick = candidate;
    end
  end

  assign allocate = free_found && slot_valid != 3'b111;

  // decode and unload queues, in order of completion
  logic [SLOT_BITS-1:0] ready_queue [SLOTS];
  logic [SLOT_BITS-1:0] ready_head, ready_tail;
  logic [SLOT_BITS:0]   ready_count;
  logic [SLOT_BITS-1:0] done_queue [SLOTS];
  logic [SLOT_BITS-1:0] done_head, done_tail;
  logic [SLOT_BITS:0]   done_count;

  logic                 frame_take, unload_take, unload_issue;
  logic [SLOT_BITS-1:0] frame_slot, unload_slot;

  assign frame_slot  = ready_queue[ready_head];
  assign unload_slot = done_queue[done_head];

  // local resets of the control, the schedule and the datapath, released
  // together one cycle after rst_n. ready_enable keeps the inputs closed for
  // a further cycle.
  logic control_rst_n, schedule_rst_n, datapath_rst_n;

  keep_register #(.NAME("ldpc_reset")) u_control_reset (.clk, .rst_n, .d(1'b1), .q(control_rst_n));
  keep_register #(.NAME("ldpc_reset")) u_schedule_reset (.clk, .rst_n, .d(1'b1), .q(schedule_rst_n));
  keep_register #(.NAME("ldpc_reset")) u_datapath_reset (.clk, .rst_n, .d(1'b1), .q(datapath_rst_n));

  // the word select takes its own copies of the pick, one per 48 bits, as a
  // single register does not reach 384 selects across the region in a cycle
  localparam int PICK_COPIES = 8;
  localparam int PICK_SPAN = WORD_LLR_BITS / PICK_COPIES;

  // with copies of the two valid flags for its own enable
  logic [1:0] pick_copy [PICK_COPIES];
  logic       pick_valid_copy [PICK_COPIES], stage_valid_copy [PICK_COPIES], consume_copy [PICK_COPIES];

  for (genvar copy = 0; copy < PICK_COPIES; copy++) begin : g_pick
    keep_register #(.WIDTH(4), .NAME("ldpc_load_pick")) u_pick (
      .clk, .rst_n(control_rst_n),
      .d({!pick_valid || consume ? next_pick : pick_copy[copy],
          !pick_valid || consume ? candidates != 3'b000 : pick_valid,
          consume || (stage_valid && !load_accept)}),
      .q({pick_copy[copy], pick_valid_copy[copy], stage_valid_copy[copy]})
    );

    assign consume_copy[copy] = pick_valid_copy[copy] && (!stage_valid_copy[copy] || load_accept);

    always_ff @(posedge clk)
      if (consume_copy[copy])
        stage_word[copy * PICK_SPAN +: PICK_SPAN] <= hold_word[pick_copy[copy]][copy * PICK_SPAN +: PICK_SPAN];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int copy = 0; copy < PICK_COPIES; copy++)
      if (control_rst_n && (pick_copy[copy] != load_pick || consume_copy[copy] != consume))
        $error("ldpc_decoder: copy %0d of the load pick differs from the pick", copy);
`endif

  // datapath and schedule; the APP memory takes its read address from one
  // copy per group of block RAMs (the datapath's APP_GROUP_LANES lanes each)
  localparam int APP_COPIES = 8;

  logic                 read_valid, read_unload, read_layer_first, read_layer_last;
  logic                 read_first_iteration, read_frame_first, read_tag;
  logic                 read_iteration_last, read_final, read_pass;
  logic [SLOT_BITS+5:0] read_address;
  logic [SLOT_BITS+5:0] app_read_address [APP_COPIES];
  logic [8:0]           read_edge;
  logic [5:0]           read_delta, read_state, read_next_state;
  logic [4:0]           read_position, read_degree, read_iteration;
  logic [TAG_BITS+1:0]  read_unload_tag, unload_tag;
  logic                 unload_valid;
  logic [63:0]          unload_word;
  logic                 done_valid, done_tag, done_ok, done_final;
  logic [SLOT_BITS-1:0] done_slot;
  logic [4:0]           done_iterations;
  logic [4:0]           output_credit;
  logic                 limit_take, limit_raise;
  logic [SLOT_BITS-1:0] limit_slot;
  logic [4:0]           raised_limit;

  ldpc_schedule #(.TAG_BITS(TAG_BITS), .APP_COPIES(APP_COPIES)) u_schedule (
    .clk                   (clk),
    .rst_n                 (schedule_rst_n),
    .frame_valid           (ready_count != '0),
    .frame_take            (frame_take),
    .frame_slot            (frame_slot),
    .frame_rate            (slot_rate[frame_slot]),
    .frame_iteration_limit (slot_limit[frame_slot]),
    .limit_take            (limit_take),
    .limit_slot            (limit_slot),
    .limit_raise           (limit_raise),
    .raised_limit          (raised_limit),
    .stop                  (done_valid && !done_final),
    .stop_tag              (done_tag),
    .unload_valid          (done_count != '0),
    .unload_take           (unload_take),
    .unload_slot           (unload_slot),
    .unload_rate           (slot_rate[unload_slot]),
    .unload_tag            ({unload_slot, slot_slice[unload_slot], slot_ok[unload_slot],
                             slot_iterations[unload_slot], slot_rate[unload_slot]}),
    .unload_credit         (output_credit != 5'd0),
    .unload_issue          (unload_issue),
    .load_pending          (stage_valid),
    .load_words            (3'(eligible[0]) + 3'(eligible[1]) + 3'(eligible[2]) + 3'(stage_valid)),
    .load_accept           (load_accept),
    .read_valid            (read_valid),
    .read_unload           (read_unload),
    .read_address          (read_address),
    .app_read_address      (app_read_address),
    .read_delta            (read_delta),
    .read_pass             (read_pass),
    .read_edge             (read_edge),
    .read_position         (read_position),
    .read_layer_first      (read_layer_first),
    .read_layer_last       (read_layer_last),
    .read_first_iteration  (read_first_iteration),
    .read_frame_first      (read_frame_first),
    .read_tag              (read_tag),
    .read_state            (read_state),
    .read_next_state       (read_next_state),
    .read_degree           (read_degree),
    .read_iteration        (read_iteration),
    .read_iteration_last   (read_iteration_last),
    .read_final            (read_final),
    .read_unload_tag       (read_unload_tag)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int copy = 0; copy < APP_COPIES; copy++)
      if (app_read_address[copy] !== read_address)
        $error("ldpc_decoder: copy %0d of the APP read address differs from the read address", copy);
`endif

  ldpc_datapath #(.TAG_BITS(TAG_BITS + 2), .APP_COPIES(APP_COPIES)) u_datapath (
    .clk                  (clk),
    .rst_n                (datapath_rst_n),
    .read_valid           (read_valid),
    .read_unload          (read_unload),
    .read_address         (read_address),
    .app_read_address     (app_read_address),
    .read_delta           (read_delta),
    .read_pass            (read_pass),
    .read_edge            (read_edge),
    .read_position        (read_position),
    .read_layer_first     (read_layer_first),
    .read_layer_last      (read_layer_last),
    .read_first_iteration (read_first_iteration),
    .read_frame_first     (read_frame_first),
    .read_tag             (read_tag),
    .read_state           (read_state),
    .read_next_state      (read_next_state),
    .read_degree          (read_degree),
    .read_iteration       (read_iteration),
    .read_iteration_last  (read_iteration_last),
    .read_final           (read_final),
    .read_unload_tag      (read_unload_tag),
    .unload_valid         (unload_valid),
    .unload_word          (unload_word),
    .unload_tag           (unload_tag),
    .load_valid           (stage_valid),
    .load_address         (stage_address),
    .load_word            (stage_word),
    .load_accept          (load_accept),
    .done_valid           (done_valid),
    .done_slot            (done_slot),
    .done_tag             (done_tag),
    .done_ok              (done_ok),
    .done_final           (done_final),
    .done_iterations      (done_iterations)
  );

  // output buffer
  logic [OUTPUT_WIDTH-1:0] output_memory [OUTPUT_DEPTH];
  logic [3:0]              output_write_pointer, output_read_pointer;
  logic [4:0]              output_count;
  logic                    output_advance;
  logic [OUTPUT_WIDTH-1:0] output_head;

  assign output_head    = output_memory[output_read_pointer];
  assign output_advance = output_count != 5'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk)
    if (unload_valid)
      output_memory[output_write_pointer] <= {unload_tag[TAG_BITS+1:TAG_BITS], unload_tag[TAG_BITS-SLOT_BITS-1:0],
                                              unload_word};

  always_ff @(posedge clk or negedge control_rst_n)
    if (!control_rst_n)      out_valid <= 1'b0;
    else if (output_advance) out_valid <= 1'b1;
    else if (out_ready)      out_valid <= 1'b0;

  always_ff @(posedge clk)
    if (output_advance) begin
      out_word       <= output_head[63:0];
      out_first      <= output_head[76];
      out_last       <= output_head[75];
      out_slice      <= output_head[74:73];
      out_ok         <= output_head[72];
      out_iterations <= output_head[71:67];
      out_rate       <= {1'b0, output_head[66:64]};
    end

  // control state
  always_ff @(posedge clk or negedge control_rst_n)
    if (!control_rst_n) begin
      ready_enable         <= 1'b0;
      hold_full            <= '0;
      receiving            <= '0;
      slot_valid           <= '0;
      word_count           <= '{default: '0};
      load_turn            <= '0;
      load_pick            <= '0;
      pick_valid           <= 1'b0;
      stage_valid          <= 1'b0;
      allocate_turn        <= '0;
      slot_busy            <= '0;
      ready_head           <= '0;
      ready_tail           <= '0;
      ready_count          <= '0;
      done_head            <= '0;
      done_tail            <= '0;
      done_count           <= '0;
      output_write_pointer <= '0;
      output_read_pointer  <= '0;
      output_count         <= '0;
      output_credit        <= 5'(OUTPUT_DEPTH);
      ev_frame_ok          <= '0;
      ev_frame_failed      <= '0;
      ev_frame_max_iter    <= '0;
    end else begin
      ready_enable <= 1'b1;

      // input transfers and words that are dropped without a write
      for (int slice = 0; slice < 3; slice++) begin
        if (in_valid[slice] && in_ready[slice]) begin
          hold_full[slice] <= 1'b1;
        end else if (discard[slice] || (consume && load_pick == 2'(slice))) begin
          hold_full[slice] <= 1'b0;
        end

        if (discard[slice] && hold_ends_frame[slice]) begin
          receiving[slice]  <= 1'b0;
          word_count[slice] <= '0;
        end

        // staging; the 60th word completes the frame
        if (consume && load_pick == 2'(slice)) begin
          if (hold_complete[slice]) begin
            receiving[slice]  <= 1'b0;
            word_count[slice] <= '0;
            // a frame without iterations is dropped and its slot kept for the next
            if (slice_limit[slice] != 5'd0) slot_valid[slice] <= 1'b0;
          end else begin
            receiving[slice]  <= 1'b1;
            word_count[slice] <= hold_index[slice] + 6'd1;
          end
        end
      end

      if (!pick_valid || consume) begin
        pick_valid <= candidates != 3'b000;
        load_pick  <= next_pick;
        if (candidates != 3'b000) load_turn <= next_pick == 2'd2 ? 2'd0 : next_pick + 2'd1;
      end

      if (load_accept) stage_valid <= 1'b0;
      if (consume)     stage_valid <= 1'b1;

      // the frame is queued when its last word is accepted, two cycles before
      // the write, and starting a frame takes longer than that
      if (load_complete) ready_tail <= ready_tail + 1'b1;

      if (allocate) begin
        slot_valid[allocate_pick] <= 1'b1;
        slot_busy[free_slot]      <= 1'b1;
        allocate_turn             <= allocate_pick == 2'd2 ? 2'd0 : allocate_pick + 2'd1;
      end

      if (frame_take) ready_head <= ready_head + 1'b1;
      ready_count <= ready_count + (SLOT_BITS+1)'(load_complete) - (SLOT_BITS+1)'(frame_take);

      // decoded frames
      ev_frame_ok       <= '0;
      ev_frame_failed   <= '0;
      ev_frame_max_iter <= '0;
      if (done_valid) begin
        done_tail                                <= done_tail + 1'b1;
        ev_frame_ok[slot_slice[done_slot]]       <= done_ok;
        ev_frame_failed[slot_slice[done_slot]]   <= !done_ok;
        ev_frame_max_iter[slot_slice[done_slot]] <= done_final && !done_ok;
      end
      if (unload_take) done_head <= done_head + 1'b1;
      done_count <= done_count + (SLOT_BITS+1)'(done_valid) - (SLOT_BITS+1)'(unload_take);

      // unloaded words; the slot is free once its last word is out of the memory
      if (unload_valid) begin
        output_write_pointer <= output_write_pointer + 4'd1;
        if (unload_tag[TAG_BITS]) slot_busy[unload_tag[TAG_BITS-1 -: SLOT_BITS]] <= 1'b0;
      end
      if (output_advance) output_read_pointer <= output_read_pointer + 4'd1;
      output_count  <= output_count + 5'(unload_valid) - 5'(output_advance);
      output_credit <= output_credit - 5'(unload_issue) + 5'(output_advance);
    end

  // payload of the holds, the staging register, the slots and the queues
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 3; slice++) begin
      logic [5:0] index;
      index = in_first[slice] ? 6'd0 : word_count[slice];
      if (!hold_full[slice]) begin
        hold_first[slice]      <= in_first[slice];
        hold_index[slice]      <= index;
        hold_complete[slice]   <= index == 6'(LAST_WORD);
        hold_ends_frame[slice] <= in_abort[slice] || in_last[slice];
        hold_writable[slice]   <= !in_abort[slice] && (in_first[slice] || receiving[slice]) &&
                                  !(in_last[slice] && index != 6'(LAST_WORD));
      end
      if (consume && load_pick == 2'(slice) && hold_first[slice]) begin
        slice_rate[slice]  <= hold_rate[slice][2:0];
        slice_limit[slice] <= max_iterations(hold_constellation[slice], hold_rate[slice]);
        slice_ceiling[slice] <= iteration_ceiling(hold_constellation[slice], hold_rate[slice]);
      end
    end

    if (consume) begin
      stage_address  <= {slice_slot[load_pick], hold_index[load_pick]};
      stage_slice    <= load_pick;
      stage_complete <= hold_complete[load_pick];
      stage_rate     <= slice_rate[load_pick];
      stage_limit    <= slice_limit[load_pick];
      stage_ceiling  <= slice_ceiling[load_pick];
      stage_cleared  <= clear_pending[load_pick];
    end

    if (allocate) slice_slot[allocate_pick] <= free_slot;

    if (load_complete) begin
      slot_slice[stage_address[SLOT_BITS+5:6]]   <= stage_slice;
      slot_rate[stage_address[SLOT_BITS+5:6]]    <= stage_rate;
      slot_limit[stage_address[SLOT_BITS+5:6]]   <= stage_limit;
      slot_ceiling[stage_address[SLOT_BITS+5:6]] <= stage_ceiling;
      slot_cleared[stage_address[SLOT_BITS+5:6]] <= stage_cleared;
      ready_queue[ready_tail]                    <= stage_address[SLOT_BITS+5:6];
    end

    if (done_valid) begin
      slot_ok[done_slot]         <= done_ok;
      slot_iterations[done_slot] <= done_iterations;
      done_queue[done_tail]      <= done_slot;
    end
  end

  // iteration pool, one credit per slice in cycles. A frame takes its slice's
  // credit when its first iteration has been read and settles it when its
  // decoding ends. Frames are decoded one at a time and settle within about
  // 25 cycles of their end, so one set of pool registers serves all. The
  // limit and the settlement are worked one iteration per cycle in the
  // working credit, to keep a quotient and a wide settlement off the
  // decoder's slowest paths.
  typedef enum logic [2:0] {POOL_IDLE, POOL_TAKE, POOL_EXTEND, POOL_DECODE, POOL_REFUND, POOL_STORE} pool_state_t;

  pool_state_t            pool_state;
  logic [2:0]             clear_level, input_clear;
  logic [CREDIT_BITS-1:0] credit [3];
  logic                   pool_cleared, pool_zero, pool_done, pool_stop, pool_final;
  logic [1:0]             pool_slice;
  logic [8:0]             pool_step;
  logic [6:0]             pool_overshoot;
  logic [4:0]             pool_limit, pool_ceiling, pool_iterations;
  logic [WORK_BITS-1:0]   work;
  logic [WORK_BITS:0]     work_less_step;
  logic                   extend;

  sync_bits #(.WIDTH(3)) u_credit_clear (.clk, .rst_n(control_rst_n), .d(credit_clear), .q(clear_level));

  assign work_less_step = {1'b0, work} - (WORK_BITS+1)'(pool_step);
  assign extend = !work_less_step[WORK_BITS] && pool_limit != pool_ceiling;

  always_ff @(posedge clk or negedge control_rst_n)
    if (!control_rst_n) begin
      input_clear   <= '0;
      clear_pending <= '0;
      credit        <= '{default: '0};
      pool_state    <= POOL_IDLE;
      pool_cleared  <= 1'b0;
      pool_done     <= 1'b0;
      limit_raise   <= 1'b0;
    end else begin
      // an abort, a last word before the 60th or a first word inside a frame
      for (int slice = 0; slice < 3; slice++)
        input_clear[slice] <= in_valid[slice] && in_ready[slice] &&
                              (in_abort[slice] || (in_first[slice] && receiving[slice]) ||
                               (in_last[slice] && (in_first[slice] || word_count[slice] != 6'(LAST_WORD))));

      // a dropped frame clears the credit for the next complete frame of its
      // slice and not at once, because frames of the slice queued ahead of
      // the drop must still take the credit that they earned
      for (int slice = 0; slice < 3; slice++)
        if (input_clear[slice])
          clear_pending[slice] <= 1'b1;
        else if (consume && load_pick == 2'(slice) && hold_complete[slice] && slice_limit[slice] != 5'd0)
          clear_pending[slice] <= 1'b0;

      if (limit_take) begin
        pool_cleared <= 1'b0;
      end else if (pool_state != POOL_IDLE && clear_level[pool_slice]) begin
        pool_cleared <= 1'b1;
      end

      if (limit_take)      pool_done <= 1'b0;
      else if (done_valid) pool_done <= 1'b1;

      limit_raise <= pool_state == POOL_EXTEND && !extend;

      case (pool_state)
        POOL_IDLE:   if (limit_take) pool_state <= POOL_TAKE;
        POOL_TAKE:   pool_state <= POOL_EXTEND;
        POOL_EXTEND: if (!extend) pool_state <= POOL_DECODE;
        POOL_DECODE: if (pool_done) pool_state <= POOL_REFUND;
        POOL_REFUND: if (pool_iterations == pool_limit) pool_state <= POOL_STORE;
        default:     pool_state <= POOL_IDLE;
      endcase

      for (int slice = 0; slice < 3; slice++)
        if (clear_level[slice])
          credit[slice] <= '0;
        else if (pool_state == POOL_STORE && pool_slice == 2'(slice))
          credit[slice] <= pool_cleared ? '0 :
                           work >= WORK_BITS'(CREDIT_MAX) ? CREDIT_BITS'(CREDIT_MAX) : work[CREDIT_BITS-1:0];
    end

  // take: the credit is read a cycle after the frame's fields, and a clear in
  // the take cycle has already reached it
  always_ff @(posedge clk) begin
    if (limit_take) begin
      pool_slice     <= slot_slice[limit_slot];
      pool_step      <= rate_cycles(slot_rate[limit_slot]);
      pool_overshoot <= rate_overshoot(slot_rate[limit_slot]);
      pool_limit     <= slot_limit[limit_slot];
      pool_ceiling   <= slot_ceiling[limit_slot];
      pool_zero      <= slot_cleared[limit_slot];
    end

    // extension by one iteration per cycle while the credit covers it
    if (pool_state == POOL_TAKE) work <= pool_zero ? '0 : WORK_BITS'(credit[pool_slice]);
    if (pool_state == POOL_EXTEND && extend) begin
      work       <= work_less_step[WORK_BITS-1:0];
      pool_limit <= pool_limit + 5'd1;
    end
    if (pool_state == POOL_EXTEND && !extend) raised_limit <= pool_limit;

    if (done_valid) begin
      pool_iterations <= done_iterations;
      pool_stop       <= done_ok && !done_final;
      pool_final      <= done_final;
    end

    // settlement: a refund per unused iteration, then the overshoot
    if (pool_state == POOL_REFUND) begin
      if (pool_iterations != pool_limit) begin
        work            <= work + WORK_BITS'(pool_step);
        pool_iterations <= pool_iterations + 5'd1;
      end else if (pool_stop) begin
        work <= work - WORK_BITS'(pool_overshoot);
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (control_rst_n) begin
      if (limit_take && pool_state != POOL_IDLE)
        $error("ldpc_decoder: a frame takes its credit before the frame ahead of it is settled");
      if (done_valid && (pool_state == POOL_IDLE || pool_done || slot_slice[done_slot] != pool_slice))
        $error("ldpc_decoder: a frame of slot %0d ends without having taken its credit", done_slot);
      if (done_valid && !done_ok && done_iterations < slot_limit[done_slot])
        $error("ldpc_decoder: a frame of slot %0d ends after %0d iterations, none clean, below its guarantee of %0d",
               done_slot, done_iterations, slot_limit[done_slot]);
      if (pool_state == POOL_DECODE && pool_done && pool_final != (pool_iterations == pool_limit))
        $error("ldpc_decoder: a frame ends after %0d iterations, final %0d, under a pool limit of %0d",
               pool_iterations, pool_final, pool_limit);
      if (pool_state == POOL_REFUND && pool_iterations == pool_limit && pool_stop && work < WORK_BITS'(pool_overshoot))
        $error("ldpc_decoder: slice %0d settles below 0, %0d cycles less an overshoot of %0d", pool_slice, work,
               pool_overshoot);
    end
`endif
endmodule
