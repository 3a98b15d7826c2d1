module ldpc_datapath
  import ldpc_tables_pkg::*;
#(
  parameter int TAG_BITS = 16,
  parameter int APP_COPIES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                read_valid,
  input  logic                read_unload,
  input  logic [9:0]          read_address,
  input  logic [9:0]          app_read_address [APP_COPIES],
  input  logic [5:0]          read_delta,
  input  logic                read_pass,
  input  logic [8:0]          read_edge,
  input  logic [4:0]          read_position,
  input  logic                read_layer_first,
  input  logic                read_layer_last,
  input  logic                read_first_iteration,
  input  logic                read_frame_first,
  input  logic                read_tag,
  input  logic [5:0]          read_state,
  input  logic [5:0]          read_next_state,
  input  logic [4:0]          read_degree,
  input  logic [4:0]          read_iteration,
  input  logic                read_iteration_last,
  input  logic                read_final,
  input  logic [TAG_BITS-1:0] read_unload_tag,

  output logic                unload_valid,
  output logic [63:0]         unload_word,
  output logic [TAG_BITS-1:0] unload_tag,

  input  logic                load_valid,
  input  logic [9:0]          load_address,
  input  logic [383:0]        load_word,
  output logic                load_accept,

  output logic                done_valid,
  output logic [3:0]          done_slot,
  output logic                done_tag,
  output logic                done_ok,
  output logic                done_final,
  output logic [4:0]          done_iterations
);
  localparam int Z = 64;
  localparam int LANES = 32;
  localparam int APP_WIDTH = 9 * Z;
  localparam int HALF_WIDTH = 9 * LANES;

  // lanes kept after the rotation by 16, 32 or 48 and after the rotation by
  // 4, 8 or 12, enough for 32 lanes after the last step of up to 3
  localparam int FAR_LANES = LANES + 15;
  localparam int NEAR_LANES = LANES + 3;

  // the read path takes 10 cycles from read address to the first write of a pass
  localparam int ST_SHIFT1 = 1;
  localparam int ST_SHIFT2 = 2;
  localparam int ST_SHIFT3 = 3;
  localparam int ST_ALIGNED = 4;
  localparam int ST_Q = 6;
  localparam int ST_MAGNITUDE = 7;
  localparam int ST_TOKEN = 7;

  if (PIPE_WRITE_DELAY != 10 || READ_AFTER_WRITE != 1 || PASSES != 2) begin : g_table_mismatch
    $error("ldpc tables built for a schedule this pipeline does not follow");
  end

  typedef struct packed {
    logic [5:0]          delta;
    logic [5:0]          column;
    logic [8:0]          edge_index;
    logic [4:0]          position;
    logic                layer_first;
    logic                layer_last;
    logic                first_iteration;
    logic                tag;
    logic                parity;
    logic [5:0]          state;
    logic [5:0]          next_state;
    logic [TAG_BITS-1:0] unload_tag;
  } side_t;

  typedef struct packed {
    logic [3:0] slot;
    logic       pass;
    logic [4:0] degree;
    logic       tag;
    logic [4:0] iteration;
    logic       iteration_last;
    logic       final_iteration;
  } token_t;

  typedef struct packed {
    logic [4:0] position;
    logic [3:0] slot;
    logic       pass;
    logic       tag;
    logic [4:0] iteration;
    logic       iteration_end;
    logic       final_iteration;
  } write_side_t;

  typedef struct packed {
    logic [3:0] slot;
    logic       tag;
    logic [4:0] iteration;
    logic       iteration_end;
    logic       final_iteration;
  } commit_t;

  function automatic logic [8:0] pick(input logic [3:0][8:0] choices, input logic [1:0] select);
    return select[1] ? (select[0] ? choices[3] : choices[2]) : (select[0] ? choices[1] : choices[0]);
  endfunction

  function automatic logic pick_bit(input logic [3:0] choices, input logic [1:0] select);
    return select[1] ? (select[0] ? choices[3] : choices[2]) : (select[0] ? choices[1] : choices[0]);
  endfunction

  function automatic logic [8:0] saturate9(input logic [9:0] value);
    if (!value[9] && value[8]) return 9'h0ff;
    if (value[9] && (!value[8] || value[7:0] == 8'd0)) return 9'h101;
    return value[8:0];
  endfunction

  // value + sign * magnitude in one carry chain
  function automatic logic [9:0] add_signed(input logic [8:0] value, input logic negative,
                                            input logic [4:0] magnitude);
    logic [9:0] operand;
    operand = {5'd0, magnitude};
    return {value[8], value} + (negative ? ~operand : operand) + {9'd0, negative};
  endfunction

  // sideband of the read pipeline, with its flags apart because only they are reset
  side_t                 side [ST_MAGNITUDE+1];
  logic [ST_MAGNITUDE:0] side_valid, side_unload;

  assign side_valid[0]  = read_valid;
  assign side_unload[0] = read_unload;

  always_comb begin
    side[0]                 = '0;
    side[0].delta           = read_delta;
    side[0].column          = read_address[5:0];
    side[0].edge_index      = read_edge;
    side[0].position        = read_position;
    side[0].layer_first     = read_layer_first;
    side[0].layer_last      = read_layer_last;
    side[0].first_iteration = read_first_iteration;
    side[0].tag             = read_tag;
    side[0].parity          = read_iteration[0];
    side[0].state           = read_state;
    side[0].next_state      = read_next_state;
    side[0].unload_tag      = read_unload_tag;
  end

  always_ff @(posedge clk)
    for (int stage = 1; stage <= ST_MAGNITUDE; stage++) side[stage] <= side[stage-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      side_valid[ST_MAGNITUDE:1]  <= '0;
      side_unload[ST_MAGNITUDE:1] <= '0;
    end else begin
      side_valid[ST_MAGNITUDE:1]  <= side_valid[ST_MAGNITUDE-1:0];
      side_unload[ST_MAGNITUDE:1] <= side_unload[ST_MAGNITUDE-1:0];
    end

  // lane group copies of the lane controls; each copy is registered from the
  // stage before its original, so it carries the same value in the same cycle
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int GROUP_BITS = 16 * GROUP_LANES;

  logic [GROUPS-1:0][1:0] select16, select4, select1;
  logic [GROUPS-1:0][4:0] old_position, search_position, rnew_position;
  logic [GROUPS-1:0]      old_first, current_load, search_start, search_update, hold_load;
  logic [GROUPS-1:0]      rnew_valid, sum_valid;
  write_side_t            write_fetch;
  commit_t                write_rnew;
  logic                   write_fetch_valid, write_rnew_valid, write_rnew_pass, write_sum_pass;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    keep_register #(.WIDTH(6), .NAME("ldpc_rotation"), .RESET(1'b0)) u_rotation (
      .clk, .rst_n,
      .d ({side[ST_SHIFT1-1].delta[5:4], side[ST_SHIFT2-1].delta[3:2], side[ST_SHIFT3-1].delta[1:0]}),
      .q ({select16[group], select4[group], select1[group]})
    );

    keep_register #(.WIDTH(7), .NAME("ldpc_r_old"), .RESET(1'b0)) u_old (
      .clk, .rst_n,
      .d ({side[ST_SHIFT3-1].position, side[ST_SHIFT3-1].first_iteration,
           side_valid[ST_SHIFT3-2] && side[ST_SHIFT3-2].layer_first}),
      .q ({old_position[group], old_first[group], current_load[group]})
    );

    keep_register #(.WIDTH(8), .NAME("ldpc_search"), .RESET(1'b0)) u_search (
      .clk, .rst_n,
      .d ({side[ST_MAGNITUDE-1].position,
           side_valid[ST_MAGNITUDE-1] && side[ST_MAGNITUDE-1].layer_first,
           side_valid[ST_MAGNITUDE-1] && !side[ST_MAGNITUDE-1].layer_first,
           side_valid[ST_MAGNITUDE] && side[ST_MAGNITUDE].layer_last}),
      .q ({search_position[group], search_start[group], search_update[group], hold_load[group]})
    );

    keep_register #(.WIDTH(7), .NAME("ldpc_write"), .RESET(1'b0)) u_write (
      .clk, .rst_n,
      .d ({write_fetch.position, write_fetch_valid, rnew_valid[group]}),
      .q ({rnew_position[group], rnew_valid[group], sum_valid[group]})
    );
  end

  // APP memory: 16 frame slots of 64 column-group words, rows 0 to 31 of the
  // word in the lower half and rows 32 to 63 in the upper half. Each half is
  // built of APP_COPIES / 2 groups of rows (with 8 copies, 8 rows in four
  // block RAMs), and each group reads at its own copy of the read address.
  localparam int APP_HALF_GROUPS = APP_COPIES / 2;
  localparam int APP_GROUP_WIDTH = HALF_WIDTH / APP_HALF_GROUPS;

  if (APP_COPIES % 2 != 0 || LANES % APP_HALF_GROUPS != 0) begin : g_app_copies_mismatch
    $error("ldpc_datapath: %0d APP read address copies do not divide the two halves", APP_COPIES);
  end

  logic                  app_write_low, app_write_high;
  logic [9:0]            app_write_address;
  logic [HALF_WIDTH-1:0] app_write_data_low, app_write_data_high;
  logic [APP_WIDTH-1:0]  app_raw;

  for (genvar group = 0; group < APP_HALF_GROUPS; group++) begin : g_app_low
    ldpc_ram #(.WIDTH(APP_GROUP_WIDTH), .DEPTH(1024)) u_app (
      .clk           (clk),
      .write_enable  (app_write_low),
      .write_address (app_write_address),
      .write_data    (app_write_data_low[group * APP_GROUP_WIDTH +: APP_GROUP_WIDTH]),
      .read_address  (app_read_address[group]),
      .read_data     (app_raw[group * APP_GROUP_WIDTH +: APP_GROUP_WIDTH])
    );
  end

  for (genvar group = 0; group < APP_HALF_GROUPS; group++) begin : g_app_high
    ldpc_ram #(.WIDTH(APP_GROUP_WIDTH), .DEPTH(1024)) u_app (
      .clk           (clk),
      .write_enable  (app_write_high),
      .write_address (app_write_address),
      .write_data    (app_write_data_high[group * APP_GROUP_WIDTH +: APP_GROUP_WIDTH]),
      .read_address  (app_read_address[APP_HALF_GROUPS + group]),
      .read_data     (app_raw[HALF_WIDTH + group * APP_GROUP_WIDTH +: APP_GROUP_WIDTH])
    );
  end

  // one sign bit per edge and lane, the sign of Q. One frame is decoded at a
  // time, so the read index within the iteration addresses it without the slot.
  logic [LANES-1:0] sign_raw;
  logic [8:0]       sign_write_address;
  logic [LANES-1:0] sign_write_data;
  logic             sign_write_enable;

  ldpc_ram #(.WIDTH(LANES), .DEPTH(512)) u_sign (
    .clk           (clk),
    .write_enable  (sign_write_enable),
    .write_address (sign_write_address),
    .write_data    (sign_write_data),
    .read_address  (read_edge),
    .read_data     (sign_raw)
  );

  // rotator; the first step takes the block RAM outputs directly, so no
  // plain register sits between the APP row and the multiplexers
  logic [9*FAR_LANES-1:0]  shifted1;
  logic [9*NEAR_LANES-1:0] shifted2;
  logic [HALF_WIDTH-1:0]   aligned;
  logic [LANES-1:0]        sign_pipe [1:ST_SHIFT3-1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < FAR_LANES; lane++) begin
      logic [3:0][8:0] choices;
      for (int step = 0; step < 4; step++) choices[step] = app_raw[9*((lane + 16 * step) % Z) +: 9];
      shifted1[9*lane +: 9] <= pick(choices, select16[(lane / GROUP_LANES) % GROUPS]);
    end
    for (int lane = 0; lane < NEAR_LANES; lane++) begin
      logic [3:0][8:0] choices;
      for (int step = 0; step < 4; step++) choices[step] = shifted1[9*(lane + 4 * step) +: 9];
      shifted2[9*lane +: 9] <= pick(choices, select4[(lane / GROUP_LANES) % GROUPS]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0][8:0] choices;
      for (int step = 0; step < 4; step++) choices[step] = shifted2[9*(lane + step) +: 9];
      aligned[9*lane +: 9] <= pick(choices, select1[lane / GROUP_LANES]);
    end

    sign_pipe[1] <= sign_raw;
    for (int stage = 2; stage < ST_SHIFT3; stage++) sign_pipe[stage] <= sign_pipe[stage-1];
  end

  // hard decisions of all 64 rows for the unload, rotated apart from the lanes
  logic [Z-1:0] hard_far, hard_near;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < Z; lane++) begin
      logic [3:0] far, near, last;
      for (int step = 0; step < 4; step++) begin
        far[step]  = app_raw[9*((lane + 16 * step) % Z) + 8];
        near[step] = hard_far[(lane + 4 * step) % Z];
        last[step] = hard_near[(lane + step) % Z];
      end
      hard_far[lane]    <= pick_bit(far, side[ST_SHIFT1].delta[5:4]);
      hard_near[lane]   <= pick_bit(near, side[ST_SHIFT2].delta[3:2]);
      unload_word[lane] <= pick_bit(last, side[ST_SHIFT3].delta[1:0]);
    end
    unload_tag <= side[ST_SHIFT3].unload_tag;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) unload_valid <= 1'b0;
    else        unload_valid <= side_unload[ST_SHIFT3];

  // check-node state per lane: sign product, index of min1, min2 - 1, min1 - 1
  logic [LANES-1:0][15:0] prefetch, current, hold;
  logic [4:0]             r_old_magnitude [LANES];
  logic [LANES-1:0]       r_old_negative;

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] selected;
      selected = old_position[lane / GROUP_LANES] == current[lane][14:10] ? current[lane][9:5]
                                                                          : current[lane][4:0];
      r_old_magnitude[lane] <= old_first[lane / GROUP_LANES] ? 5'd0 : selected;
      r_old_negative[lane]  <= current[lane][15] ^ sign_pipe[ST_SHIFT3-1][lane];
    end

  // Q, hard decision and minimum search
  logic [HALF_WIDTH-1:0] q_word;
  logic [10*LANES-1:0]   q_sum_raw;
  logic [LANES-1:0]      hard_aligned, hard_q, hard_magnitude, sign_q;
  logic [4:0]            magnitude [LANES];

  always_ff @(posedge clk) begin
    // Q = APP - R old, saturated in the next cycle
    for (int lane = 0; lane < LANES; lane++) begin
      q_sum_raw[10*lane +: 10] <= add_signed(aligned[9*lane +: 9], !r_old_negative[lane],
                                             r_old_magnitude[lane]);
      hard_aligned[lane] <= aligned[9*lane+8];
    end
    for (int lane = 0; lane < LANES; lane++) q_word[9*lane +: 9] <= saturate9(q_sum_raw[10*lane +: 10]);
    hard_q <= hard_aligned;

    // max(min(|Q|, 31) - 1, 0): the offset is taken before the minimum
    // search, which leaves every R value as it was because the offset never
    // reorders two magnitudes, and where it makes two equal their R values
    // are equal too. For -31 <= Q <= -1, |Q| - 1 is ~Q in five bits.
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] value;
      value = q_word[9*lane +: 9];
      if (!value[8])
        magnitude[lane] <= value[7:5] != 3'd0 ? 5'd30 : value[4:0] == 5'd0 ? 5'd0 : value[4:0] - 5'd1;
      else if (value[7:5] != 3'b111 || value[4:0] == 5'd0)
        magnitude[lane] <= 5'd30;
      else
        magnitude[lane] <= ~value[4:0];
      sign_q[lane] <= value[8];
    end
    hard_magnitude <= hard_q;
  end

  logic [4:0]       minimum1 [LANES];
  logic [4:0]       minimum2 [LANES];
  logic [4:0]       minimum_index [LANES];
  logic [LANES-1:0] sign_product, check_parity;

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      int group;
      group = lane / GROUP_LANES;
      if (search_start[group]) begin
        minimum1[lane]      <= magnitude[lane];
        minimum2[lane]      <= 5'd30;
        minimum_index[lane] <= search_position[group];
        sign_product[lane]  <= sign_q[lane];
        check_parity[lane]  <= hard_magnitude[lane];
      end else if (search_update[group]) begin
        if (magnitude[lane] < minimum1[lane]) begin
          minimum1[lane]      <= magnitude[lane];
          minimum2[lane]      <= minimum1[lane];
          minimum_index[lane] <= search_position[group];
        end else if (magnitude[lane] < minimum2[lane]) begin
          minimum2[lane] <= magnitude[lane];
        end
        sign_product[lane] <= sign_product[lane] ^ sign_q[lane];
        check_parity[lane] <= check_parity[lane] ^ hard_magnitude[lane];
      end
    end

  // pass end: keep the new state for the write-back and the check memory
  logic       layer_done, layer_done_tag, layer_done_parity, layer_unsatisfied;
  logic [5:0] layer_done_state;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) layer_done <= 1'b0;
    else        layer_done <= side_valid[ST_MAGNITUDE] && side[ST_MAGNITUDE].layer_last;

  always_ff @(posedge clk) begin
    layer_done_tag    <= side[ST_MAGNITUDE].tag;
    layer_done_parity <= side[ST_MAGNITUDE].parity;
    layer_done_state  <= side[ST_MAGNITUDE].state;
  end

  // the parity of a pass is reduced one cycle after the pass ends
  logic layer_checked, layer_checked_tag, layer_checked_parity;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) layer_checked <= 1'b0;
    else        layer_checked <= layer_done;

  always_ff @(posedge clk) begin
    layer_checked_tag    <= layer_done_tag;
    layer_checked_parity <= layer_done_parity;
    layer_unsatisfied    <= check_parity != '0;
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      if (hold_load[lane / GROUP_LANES])
        hold[lane] <= {sign_product[lane], minimum_index[lane], minimum2[lane], minimum1[lane]};

  // check memory: a pass is 4 beats of 8 lanes, written after the pass ends
  // and read back during the pass before it in the next iteration
  localparam int BEATS = GROUPS;

  logic                  prefetch_active, address_valid, writeback_active;
  logic [1:0]            prefetch_beat, writeback_beat;
  logic [BEATS-1:0]      capture_enable;
  logic [5:0]            prefetch_state, writeback_state;
  logic [7:0]            check_read_address;
  logic [GROUP_BITS-1:0] check_raw;

  logic                  check_write_enable;
  logic [7:0]            check_write_address;
  logic [GROUP_BITS-1:0] check_write_data;

  ldpc_ram #(.WIDTH(GROUP_BITS), .DEPTH(256)) u_check (
    .clk           (clk),
    .write_enable  (check_write_enable),
    .write_address (check_write_address),
    .write_data    (check_write_data),
    .read_address  (check_read_address),
    .read_data     (check_raw)
  );

  logic                  data_valid;
  logic [1:0]            data_beat;
  logic [GROUP_BITS-1:0] check_data;
  logic                  prefetch_start;

  assign prefetch_start = side_valid[0] && side[0].layer_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prefetch_active    <= 1'b0;
      prefetch_beat      <= '0;
      address_valid      <= 1'b0;
      data_valid         <= 1'b0;
      capture_enable     <= '0;
      writeback_active   <= 1'b0;
      writeback_beat     <= '0;
      check_write_enable <= 1'b0;
    end else begin
      address_valid      <= 1'b0;
      check_write_enable <= writeback_active;
      if (prefetch_start) begin
        prefetch_active <= 1'b1;
        prefetch_beat   <= 2'd1;
        address_valid   <= 1'b1;
      end else if (prefetch_active) begin
        prefetch_beat   <= prefetch_beat + 2'd1;
        prefetch_active <= prefetch_beat != 2'd3;
        address_valid   <= 1'b1;
      end
      data_valid     <= address_valid;
      capture_enable <= data_valid ? BEATS'(1) << data_beat : '0;

      if (layer_done) begin
        writeback_active <= 1'b1;
        writeback_beat   <= 2'd0;
      end else if (writeback_active) begin
        writeback_beat   <= writeback_beat + 2'd1;
        writeback_active <= writeback_beat != 2'd3;
      end
    end

  // check memory addresses
  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      prefetch_state     <= side[0].next_state;
      check_read_address <= {side[0].next_state, 2'd0};
    end else if (prefetch_active) begin
      check_read_address <= {prefetch_state, prefetch_beat};
    end
    data_beat <= check_read_address[1:0];
    if (layer_done) writeback_state <= layer_done_state;
  end

  always_ff @(posedge clk) begin
    check_write_address <= {writeback_state, writeback_beat};
    check_write_data    <= hold[GROUP_LANES*writeback_beat +: GROUP_LANES];
    check_data          <= check_raw;
    for (int beat = 0; beat < BEATS; beat++)
      if (capture_enable[beat]) prefetch[GROUP_LANES*beat +: GROUP_LANES] <= check_data;
    for (int lane = 0; lane < LANES; lane++)
      if (current_load[lane / GROUP_LANES]) current[lane] <= prefetch[lane];
  end

  // sign memory and Q buffer writes
  localparam int FIFO_WIDTH = HALF_WIDTH + LANES;

  logic [5:0]            fifo_write_pointer, fifo_read_pointer;
  logic [FIFO_WIDTH-1:0] fifo_raw, fifo_data;
  logic [5:0]            column_raw;

  assign sign_write_enable  = side_valid[ST_Q];
  assign sign_write_address = side[ST_Q].edge_index;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sign
    assign sign_write_data[lane] = q_word[9*lane+8];
  end

  ldpc_ram #(.WIDTH(FIFO_WIDTH), .DEPTH(64)) u_fifo (
    .clk           (clk),
    .write_enable  (side_valid[ST_Q]),
    .write_address (fifo_write_pointer),
    .write_data    ({hard_q, q_word}),
    .read_address  (fifo_read_pointer),
    .read_data     (fifo_raw)
  );

  // the column rides in its own small memory, because with it the Q buffer
  // would need a tenth block RAM for 2 bits
  ldpc_ram #(.WIDTH(6), .DEPTH(64)) u_fifo_column (
    .clk           (clk),
    .write_enable  (side_valid[ST_Q]),
    .write_address (fifo_write_pointer),
    .write_data    (side[ST_Q].column),
    .read_address  (fifo_read_pointer),
    .read_data     (column_raw)
  );

  // pass token: starts the write-back P cycles after the last read
  token_t            token [1:ST_TOKEN];
  logic [ST_TOKEN:1] token_valid;
  token_t            token_in;

  always_comb begin
    token_in                 = '0;
    token_in.slot            = read_address[9:6];
    token_in.pass            = read_pass;
    token_in.degree          = read_degree;
    token_in.tag             = read_tag;
    token_in.iteration       = read_iteration;
    token_in.iteration_last  = read_iteration_last;
    token_in.final_iteration = read_final;
  end

  always_ff @(posedge clk) begin
    token[1] <= token_in;
    for (int stage = 2; stage <= ST_TOKEN; stage++) token[stage] <= token[stage-1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) token_valid <= '0;
    else        token_valid <= {token_valid[ST_TOKEN-1:1], read_valid && read_layer_last};

  // write sequencer
  logic        sequence_active;
  logic [4:0]  sequence_position;
  token_t      sequence_token;
  write_side_t write_issue;
  commit_t     write_sum, write_commit, write_check;
  logic        write_issue_valid, write_sum_valid, write_commit_valid, write_check_valid;

  assign write_issue_valid = token_valid[ST_TOKEN] || sequence_active;

  always_comb begin
    write_issue = '0;
    if (token_valid[ST_TOKEN]) begin
      write_issue.position        = 5'd0;
      write_issue.slot            = token[ST_TOKEN].slot;
      write_issue.pass            = token[ST_TOKEN].pass;
      write_issue.tag             = token[ST_TOKEN].tag;
      write_issue.iteration       = token[ST_TOKEN].iteration;
      write_issue.iteration_end   = token[ST_TOKEN].iteration_last && token[ST_TOKEN].degree == 5'd1;
      write_issue.final_iteration = token[ST_TOKEN].final_iteration;
    end else if (sequence_active) begin
      write_issue.position        = sequence_position;
      write_issue.slot            = sequence_token.slot;
      write_issue.pass            = sequence_token.pass;
      write_issue.tag             = sequence_token.tag;
      write_issue.iteration       = sequence_token.iteration;
      write_issue.iteration_end   = sequence_token.iteration_last &&
                                    sequence_position == sequence_token.degree - 5'd1;
      write_issue.final_iteration = sequence_token.final_iteration;
    end
  end

  // the write pipeline's fields are not reset, its valid flags are
  always_ff @(posedge clk) begin
    if (token_valid[ST_TOKEN]) sequence_token <= token[ST_TOKEN];
    write_fetch <= write_issue;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sequence_active    <= 1'b0;
      sequence_position  <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      write_fetch_valid  <= 1'b0;
    end else begin
      if (token_valid[ST_TOKEN]) begin
        sequence_position <= 5'd1;
        sequence_active   <= token[ST_TOKEN].degree != 5'd1;
      end else if (sequence_active) begin
        sequence_position <= sequence_position + 5'd1;
        sequence_active   <= sequence_position != sequence_token.degree - 5'd1;
      end
      if (write_issue_valid) fifo_read_pointer <= fifo_read_pointer + 6'd1;
      if (side_valid[ST_Q]) fifo_write_pointer <= fifo_write_pointer + 6'd1;
      write_fetch_valid <= write_issue_valid;
    end

  // R new and the APP update
  logic [4:0]            r_new_magnitude [LANES];
  logic [LANES-1:0]      r_new_negative;
  logic [HALF_WIDTH-1:0] q_sum, load_high_sum;
  logic [LANES-1:0]      hard_sum, change;
  logic [5:0]            column_data, column_sum;
  logic [1:0][1:0]       dirty;
  logic [1:0]            kill_sticky;
  logic                  iteration_done, clean, kill_now, killed;

  always_ff @(posedge clk) begin
    fifo_data   <= fifo_raw;
    column_data <= column_raw;
  end

  // a load word takes a cycle without a decoder write. Its lower 32 lanes
  // enter the adder with R = 0, which leaves an LLR unchanged, and its upper
  // 32 lanes bypass the adder into the upper half's write data.
  logic       load_sum;
  logic [9:0] load_address_sum;

  assign load_accept = load_valid && !write_rnew_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] selected;
      int group;
      group = lane / GROUP_LANES;
      selected = rnew_position[group] == hold[lane][14:10] ? hold[lane][9:5] : hold[lane][4:0];
      r_new_magnitude[lane] <= rnew_valid[group] ? selected : 5'd0;
      r_new_negative[lane]  <= rnew_valid[group] && (hold[lane][15] ^ fifo_data[9*lane+8]);
      q_sum[9*lane +: 9]    <= rnew_valid[group] ? fifo_data[9*lane +: 9]
                                                 : {{3{load_word[6*lane+5]}}, load_word[6*lane +: 6]};
      load_high_sum[9*lane +: 9] <= {{3{load_word[6*(lane+LANES)+5]}}, load_word[6*(lane+LANES) +: 6]};
    end
    hard_sum         <= fifo_data[HALF_WIDTH +: LANES];
    column_sum       <= column_data;
    load_address_sum <= load_address;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_rnew_valid   <= 1'b0;
      write_sum_valid    <= 1'b0;
      write_commit_valid <= 1'b0;
      load_sum           <= 1'b0;
      app_write_low      <= 1'b0;
      app_write_high     <= 1'b0;
    end else begin
      write_rnew_valid   <= write_fetch_valid;
      write_sum_valid    <= write_rnew_valid;
      load_sum           <= load_accept;
      write_commit_valid <= write_sum_valid && !killed;

      // a write of the iteration after a clean one is dropped, because the
      // frame is finished and its slot is about to be unloaded
      app_write_low  <= write_sum_valid ? !killed && !write_sum_pass : load_sum;
      app_write_high <= write_sum_valid ? !killed && write_sum_pass : load_sum;
    end

  always_ff @(posedge clk) begin
    write_rnew.slot            <= write_fetch.slot;
    write_rnew_pass            <= write_fetch.pass;
    write_sum_pass             <= write_rnew_pass;
    write_rnew.tag             <= write_fetch.tag;
    write_rnew.iteration       <= write_fetch.iteration;
    write_rnew.iteration_end   <= write_fetch.iteration_end;
    write_rnew.final_iteration <= write_fetch.final_iteration;
    write_sum                  <= write_rnew;
    write_commit               <= write_sum;
    app_write_address          <= write_sum_valid ? {write_sum.slot, column_sum} : load_address_sum;
  end

  assign killed = kill_sticky[write_sum.tag] || (kill_now && write_sum.tag == write_check.tag);

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] value;
      value = saturate9(add_signed(q_sum[9*lane +: 9], r_new_negative[lane], r_new_magnitude[lane]));
      app_write_data_low[9*lane +: 9]  <= value;
      app_write_data_high[9*lane +: 9] <= load_sum ? load_high_sum[9*lane +: 9] : value;
      change[lane] <= sum_valid[lane / GROUP_LANES] && (value[8] ^ hard_sum[lane]);
    end

  // early termination: the decision is taken one cycle after the last write
  // of an iteration, and the schedule leaves one idle write cycle after each
  // iteration so that no write of the next one has been made when a clean
  // frame is stopped
  logic change_any;

  assign iteration_done = write_check_valid && write_check.iteration_end;
  assign clean = !dirty[write_check.tag][write_check.iteration[0]] && !change_any;
  assign kill_now = iteration_done && clean && !write_check.final_iteration;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_check_valid <= 1'b0;
      change_any        <= 1'b0;
      dirty             <= '0;
      kill_sticky       <= '0;
      done_valid        <= 1'b0;
    end else begin
      write_check_valid <= write_commit_valid;
      change_any        <= change != '0;

      if (layer_checked && layer_unsatisfied) dirty[layer_checked_tag][layer_checked_parity] <= 1'b1;
      if (write_check_valid && change_any) dirty[write_check.tag][write_check.iteration[0]] <= 1'b1;
      if (iteration_done) dirty[write_check.tag][write_check.iteration[0]] <= 1'b0;
      if (kill_now) kill_sticky[write_check.tag] <= 1'b1;
      if (read_valid && read_frame_first) begin
        dirty[read_tag]       <= 2'b00;
        kill_sticky[read_tag] <= 1'b0;
      end

      done_valid <= iteration_done && (clean || write_check.final_iteration);
    end

  always_ff @(posedge clk) begin
    write_check     <= write_commit;
    done_slot       <= write_check.slot;
    done_tag        <= write_check.tag;
    done_ok         <= clean;
    done_final      <= write_check.final_iteration;
    done_iterations <= write_check.iteration;
  end
endmodule
