module ldpc_schedule
  import ldpc_tables_pkg::*;
#(
  parameter int TAG_BITS = 14,
  parameter int APP_COPIES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                frame_valid,
  output logic                frame_take,
  input  logic [3:0]          frame_slot,
  input  logic [2:0]          frame_rate,
  input  logic [4:0]          frame_iteration_limit,

  output logic                limit_take,
  output logic [3:0]          limit_slot,
  input  logic                limit_raise,
  input  logic [4:0]          raised_limit,

  input  logic                stop,
  input  logic                stop_tag,

  input  logic                unload_valid,
  output logic                unload_take,
  input  logic [3:0]          unload_slot,
  input  logic [2:0]          unload_rate,
  input  logic [TAG_BITS-1:0] unload_tag,
  input  logic                unload_credit,
  output logic                unload_issue,

  input  logic                load_pending,
  input  logic [2:0]          load_words,
  input  logic                load_accept,

  output logic                read_valid,
  output logic                read_unload,
  output logic [9:0]          read_address,
  output logic [9:0]          app_read_address [APP_COPIES],
  output logic [5:0]          read_delta,
  output logic                read_pass,
  output logic [8:0]          read_edge,
  output logic [4:0]          read_position,
  output logic                read_layer_first,
  output logic                read_layer_last,
  output logic                read_first_iteration,
  output logic                read_frame_first,
  output logic                read_tag,
  output logic [5:0]          read_state,
  output logic [5:0]          read_next_state,
  output logic [4:0]          read_degree,
  output logic [4:0]          read_iteration,
  output logic                read_iteration_last,
  output logic                read_final,
  output logic [TAG_BITS+1:0] read_unload_tag
);
  localparam int RATES = 5;

  // extra idle cycles added at a layer end when loading or unloading has
  // waited too long (up to STEAL_CYCLES), and the minimum spacing of such
  // steals (STEAL_HOLDOFF), both from the table package because the
  // overshoot of a clean stop is derived from them. A steal is as long as
  // the words waiting for the write port, or STEAL_CYCLES when unload reads
  // wait: a slice's input register refills only every second cycle, so a
  // fixed 4 cycles went half unused at full load, and a fixed 1 cycle let
  // the blocks of three slices wait past the demappers' margin
  // (runs/ldpc_decoder_32.md).
  localparam int SERVICE_PATIENCE = 16;

  // code tables
  typedef struct packed {
    logic [RATES*32-1:0][4:0] degree;
    logic [RATES*32-1:0][4:0] gap;
    logic [RATES*64-1:0][5:0] rotation;
  } tables_t;

  // a column group is left rotated by the shift of its last circulant in
  // table order once an iteration is complete, which the unload undoes
  function automatic tables_t build_tables();
    tables_t result = '0;
    for (int rate = 0; rate < RATES; rate++) begin
      int layer = 0;
      int count = 0;
      for (int k = 0; k < RATE_CIRCULANTS[rate]; k++) begin
        ldpc_entry_t entry = ldpc_entry(10'(RATE_BASE[rate] + k));
        result.rotation[rate*64 + int'(entry.column)] = entry.shift;
        count++;
        if (entry.layer_last) begin
          result.degree[rate*32 + layer] = 5'(count);
          result.gap[rate*32 + layer] = entry.gap;
          layer++;
          count = 0;
        end
      end
    end
    return result;
  endfunction

  localparam tables_t TABLES = build_tables();

  function automatic bit layers_valid();
    for (int rate = 0; rate < RATES; rate++)
      for (int layer = 0; layer < RATE_LAYERS[rate]; layer++)
        if (TABLES.degree[rate*32 + layer] < 5'd2) return 1'b0;
    return 1'b1;
  endfunction

  if (TABLE_SIZE > 1024 || RATE_BASE[RATES-1] + RATE_CIRCULANTS[RATES-1] != TABLE_SIZE ||
      !layers_valid()) begin : g_table_check
    $error("ldpc table does not fit the 10-bit index or has a layer of fewer than two circulants");
  end

  function automatic logic [9:0] rate_base(input logic [2:0] rate);
    return 10'(RATE_BASE[rate]);
  endfunction

  function automatic logic [7:0] layer_slot(input logic [2:0] rate, input logic [4:0] layer);
    return {rate, layer};
  endfunction

  function automatic logic [4:0] rate_layers(input logic [2:0] rate);
    return 5'(RATE_LAYERS[rate]);
  endfunction

  // next frame, taken from the queue ahead of its start
  logic       pending, pending_take, start;
  logic [3:0] pending_slot;
  logic [2:0] pending_rate;
  logic [4:0] pending_limit;

  assign pending_take = frame_valid && !pending;
  assign frame_take = pending_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_slot  <= '0;
      pending_rate  <= '0;
      pending_limit <= '0;
    end else if (pending_take) begin
      pending       <= 1'b1;
      pending_slot  <= frame_slot;
      pending_rate  <= frame_rate;
      pending_limit <= frame_iteration_limit;
    end else if (start) begin
      pending <= 1'b0;
    end

  // issue state; the table values of the next two layers are looked up ahead
  logic       active, stopping, tag, frame_first, kill_request, last_layer, final_iteration, pass;
  logic       at_first, at_last, gap_zero, clear_to_start, service_due, next_final;
  logic [3:0] slot;
  logic [2:0] rate;
  logic [4:0] iteration_limit, iteration, layers, position, last_position, degree, collision;
  logic [4:0] layer, layer_following, layer_after, next_degree, layer_gap;
  logic [9:0] index, base, layer_index;
  logic [8:0] edge_index;
  logic [5:0] gap_count, steal_holdoff;
  logic [2:0] steal_length;
  logic [4:0] service_wait;
  logic [5:0] unload_column, unload_last_column;

  logic issue, end_now, kill, pass_end, layer_end, iteration_end, frame_end, steal, service_reset;
  logic unload_last;

  function automatic logic [4:0] wrap_layer(input logic [4:0] value, input logic [4:0] count);
    return value + 5'd1 == count ? 5'd0 : value + 5'd1;
  endfunction

  assign start = !active && pending;
  assign kill = active && kill_request;
  assign end_now = active && at_first && (stopping || kill);
  assign issue = active && !end_now && gap_zero && (!at_first || clear_to_start);
  assign pass_end = issue && at_last;
  assign layer_end = pass_end && pass;
  assign iteration_end = layer_end && last_layer;
  assign frame_end = layer_end && (stopping || kill || (last_layer && final_iteration));
  assign steal = layer_end && !frame_end && service_due && steal_holdoff == 6'd0;

  // the pool raises the limit within about ten cycles of the second
  // iteration's start. The schedule has then decided only that the second and
  // third iterations are not the last, which holds because every guarantee is
  // at least 4. A raise is taken in the second iteration only, so that one
  // for a frame that has already stopped cannot reach the next frame.
  assign limit_take = iteration_end && iteration == 5'd1;
  assign limit_slot = slot;

  assign unload_issue = !issue && unload_valid && unload_credit;
  assign service_reset = !(load_pending || (unload_valid && unload_credit)) || load_accept || unload_issue;
  assign unload_last = unload_column == unload_last_column;
  assign unload_take = unload_issue && unload_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active             <= 1'b0;
      stopping           <= 1'b0;
      tag                <= 1'b0;
      frame_first        <= 1'b0;
      kill_request       <= 1'b0;
      last_layer         <= 1'b0;
      final_iteration    <= 1'b0;
      pass               <= 1'b0;
      slot               <= '0;
      rate               <= '0;
      iteration_limit    <= '0;
      iteration          <= '0;
      layers             <= '0;
      position           <= '0;
      last_position      <= '0;
      degree             <= '0;
      collision          <= '0;
      layer              <= '0;
      layer_following    <= '0;
      layer_after        <= '0;
      next_degree        <= '0;
      layer_gap          <= '0;
      index              <= '0;
      base               <= '0;
      layer_index        <= '0;
      edge_index         <= '0;
      gap_count          <= '0;
      steal_holdoff      <= '0;
      steal_length       <= 3'd1;
      service_wait       <= '0;
      unload_column      <= '0;
      unload_last_column <= '0;
      at_first           <= 1'b1;
      at_last            <= 1'b0;
      gap_zero           <= 1'b1;
      clear_to_start     <= 1'b1;
      service_due        <= 1'b0;
      next_final         <= 1'b0;
    end else begin
      // an early stop is acted on one cycle late, which only costs a read
      kill_request <= stop && stop_tag == tag;

      // frame start
      if (start) begin
        active          <= 1'b1;
        stopping        <= 1'b0;
        tag             <= ~tag;
        frame_first     <= 1'b1;
        slot            <= pending_slot;
        rate            <= pending_rate;
        iteration_limit <= pending_limit;
        iteration       <= 5'd1;
        final_iteration <= pending_limit == 5'd1;
        next_final      <= pending_limit == 5'd2;
        layers          <= rate_layers(pending_rate);
        layer           <= 5'd0;
        layer_following <= 5'd1;
        layer_after     <= 5'd2;
        last_layer      <= 1'b0;
        position        <= 5'd0;
        degree          <= TABLES.degree[layer_slot(pending_rate, 5'd0)];
        last_position   <= TABLES.degree[layer_slot(pending_rate, 5'd0)] - 5'd1;
        next_degree     <= TABLES.degree[layer_slot(pending_rate, 5'd1)];
        layer_gap       <= TABLES.gap[layer_slot(pending_rate, 5'd0)];
        base            <= rate_base(pending_rate);
        index           <= rate_base(pending_rate);
        layer_index     <= rate_base(pending_rate);
        pass            <= 1'b0;
        edge_index      <= 9'd0;
        gap_count       <= 6'd0;
      end

      if (end_now) begin
        active   <= 1'b0;
        stopping <= 1'b0;
      end else if (kill) begin
        stopping <= 1'b1;
      end

      if (limit_raise && active && iteration == 5'd2) iteration_limit <= raised_limit;

      // read issue; the second pass reads the layer's entries again
      if (issue) begin
        frame_first <= 1'b0;
        position    <= pass_end ? 5'd0 : position + 5'd1;
        edge_index  <= iteration_end ? 9'd0 : edge_index + 9'd1;
        if (iteration_end)          index <= base;
        else if (pass_end && !pass) index <= layer_index;
        else                        index <= index + 10'd1;
        if (pass_end) pass <= !pass;
        if (layer_end) layer_index <= iteration_end ? base : index + 10'd1;
      end

      // layer end: the next layer may not start before this one's writes end
      if (layer_end) begin
        collision       <= iteration_end && !frame_end ? degree + 5'd1 : degree;
        layer           <= layer_following;
        layer_following <= layer_after;
        layer_after     <= wrap_layer(layer_after, layers);
        last_layer      <= layer_following == layers - 5'd1;
        degree          <= next_degree;
        last_position   <= next_degree - 5'd1;
        next_degree     <= TABLES.degree[layer_slot(rate, layer_after)];
        layer_gap       <= TABLES.gap[layer_slot(rate, layer_following)];
        if (iteration_end) begin
          iteration       <= iteration + 5'd1;
          final_iteration <= next_final;
          next_final      <= iteration + 5'd2 == iteration_limit;
        end
        if (frame_end) begin
          active    <= 1'b0;
          stopping  <= 1'b0;
          gap_count <= 6'd0;
        end else begin
          gap_count <= 6'(layer_gap) + (steal ? 6'(steal_length) : 6'd0);
        end
      end else begin
        if (collision != 5'd0) collision <= collision - 5'd1;
        if (gap_count != 6'd0 && !start) gap_count <= gap_count - 6'd1;
      end

      // steal pacing
      if (steal) steal_holdoff <= 6'(STEAL_HOLDOFF);
      else if (steal_holdoff != 6'd0) steal_holdoff <= steal_holdoff - 6'd1;

      if (service_reset)
        service_wait <= 5'd0;
      else if (service_wait != 5'h1f)
        service_wait <= service_wait + 5'd1;

      // issue conditions for the next cycle; every layer has at least two
      // circulants, so the first and last read of a layer are never the same
      if (start || layer_end) at_first <= 1'b1;
      else if (issue) at_first <= 1'b0;

      if (start || pass_end) at_last <= 1'b0;
      else if (issue) at_last <= position + 5'd1 == last_position;

      if (start) gap_zero <= 1'b1;
      else if (layer_end) gap_zero <= frame_end || (layer_gap == 5'd0 && !steal);
      else gap_zero <= gap_count <= 6'd1;

      // a layer may start once the writes of the layer before can end first
      if (start)
        clear_to_start <= collision <= TABLES.degree[layer_slot(pending_rate, 5'd0)] + 5'd1;
      else if (layer_end)
        clear_to_start <= (iteration_end && !frame_end ? degree + 5'd1 : degree) <= next_degree;
      else
        clear_to_start <= collision <= degree + 5'd1;

      service_due <= !service_reset && service_wait >= 5'(SERVICE_PATIENCE) - 5'd1;

      if (unload_valid && unload_credit || load_words >= 3'(STEAL_CYCLES)) steal_length <= 3'(STEAL_CYCLES);
      else if (load_words == 3'd0)                                        steal_length <= 3'd1;
      else                                                                steal_length <= load_words;

      // unload reads fill cycles without a decoder read; the word count is
      // registered and is stale only in the first read of a frame
      unload_last_column <= 6'd59 - 6'(rate_layers(unload_rate));
      if (unload_issue) unload_column <= unload_last ? 6'd0 : unload_column + 6'd1;
    end

`ifndef SYNTHESIS
  // a clean stop may hold the schedule no longer than the overshoot that the
  // pool charges for it, counted from the last read of the clean iteration
  int overshoot;
  int frame_guarantee;

  always_ff @(posedge clk) begin
    if (iteration_end) overshoot <= 1;
    else               overshoot <= overshoot + 1;
    if (start) frame_guarantee <= int'(pending_limit);
  end

  always_ff @(posedge clk)
    if (rst_n) begin
      if ((end_now || (frame_end && (stopping || kill))) && overshoot > STOP_OVERSHOOT[rate])
        $error("ldpc_schedule: a clean stop at rate %0d overshoots by %0d cycles, more than %0d", rate, overshoot,
               STOP_OVERSHOOT[rate]);
      if (frame_end && !(stopping || kill) && int'(iteration) < frame_guarantee)
        $error("ldpc_schedule: a frame ends after %0d iterations, below its guarantee of %0d", iteration,
               frame_guarantee);
      if (limit_raise && active && iteration > 5'd2)
        $error("ldpc_schedule: the limit is raised in iteration %0d, after the last iteration was chosen",
               iteration);
    end
`endif

  // read pipeline: decision, table ROM, rotation, memory address
  typedef struct packed {
    logic [3:0]          slot;
    logic [5:0]          column;
    logic [5:0]          shift;
    logic                pass;
    logic [8:0]          edge_index;
    logic [4:0]          position;
    logic                layer_first;
    logic                layer_last;
    logic                first_iteration;
    logic                frame_first;
    logic                tag;
    logic [5:0]          state;
    logic [5:0]          next_state;
    logic [4:0]          degree;
    logic [4:0]          iteration;
    logic                iteration_last;
    logic                final_iteration;
    logic [TAG_BITS+1:0] unload_tag;
  } stage_t;

  stage_t     stage1, stage2, stage3, stage4;
  logic [2:0] unload_rate1, unload_rate2;
  logic [5:0] unload_delta;
  logic [5:0] stage4_rotation, stage4_delta;
  logic [9:0] rom_index;
  logic [5:0] rom_column, rom_shift;

  // the flags are reset and kept apart from the fields they qualify
  logic [4:1] stage_valid, stage_unload;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_unload <= '0;
    end else begin
      stage_valid  <= {stage_valid[3:1], issue};
      stage_unload <= {stage_unload[3:1], unload_issue};
    end

  always_ff @(posedge clk) begin
    stage1                 <= '0;
    stage1.slot            <= issue ? slot : unload_slot;
    stage1.column          <= unload_column;
    stage1.pass            <= pass;
    stage1.edge_index      <= edge_index;
    stage1.position        <= position;
    stage1.layer_first     <= position == 5'd0;
    stage1.layer_last      <= pass_end;
    stage1.first_iteration <= iteration == 5'd1;
    stage1.frame_first     <= frame_first;
    stage1.tag             <= tag;
    stage1.state           <= {layer, pass};
    stage1.next_state      <= pass ? {layer_following, 1'b0} : {layer, 1'b1};
    stage1.degree          <= degree;
    stage1.iteration       <= iteration;
    stage1.iteration_last  <= iteration_end;
    stage1.final_iteration <= final_iteration;
    stage1.unload_tag      <= {unload_column == 6'd0, unload_last, unload_tag};
    rom_index              <= index;
  end

  // the table ROM, inferred as one block RAM
  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    ldpc_entry_t entry;
    /* verilator lint_on UNUSEDSIGNAL */
    entry = ldpc_entry(rom_index);
    rom_column <= entry.column;
    rom_shift  <= entry.shift;
  end

  // the negation and the reset of the rate registers keep this small table in
  // logic. Yosys infers a block RAM for a bare registered lookup, and folds
  // reset-free registers in front of it into the RAM's read address.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      unload_rate1 <= '0;
      unload_rate2 <= '0;
    end else begin
      unload_rate1 <= unload_rate;
      unload_rate2 <= unload_rate1;
    end

  always_ff @(posedge clk) unload_delta <= 6'd0 - TABLES.rotation[{unload_rate2, stage2.column}];

  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
    if (stage_valid[2]) begin
      stage3.column <= rom_column;
      stage3.shift  <= rom_shift;
    end
  end

  // rotation each column group is stored with, 0 after loading. Both passes
  // of a layer read the word as the layer before left it, so only the second
  // pass moves the rotation on.
  logic [5:0]  rotation [64];
  logic [63:0] rotation_known;
  logic [5:0]  current_rotation;

  always_comb
    if (stage3.frame_first || !rotation_known[stage3.column])
      current_rotation = 6'd0;
    else
      current_rotation = rotation[stage3.column];

  always_ff @(posedge clk)
    if (stage_valid[3] && stage3.pass) rotation[stage3.column] <= stage3.shift;

  // the first read of every frame clears the known flags, so they need no reset
  always_ff @(posedge clk)
    if (stage_valid[3])
      rotation_known <= (stage3.frame_first ? 64'd0 : rotation_known) |
                        (stage3.pass ? 64'd1 << stage3.column : 64'd0);

  always_ff @(posedge clk) begin
    stage4          <= stage3;
    stage4_rotation <= current_rotation;
    stage4_delta    <= unload_delta;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid       <= 1'b0;
      read_unload      <= 1'b0;
      read_layer_first <= 1'b0;
      read_layer_last  <= 1'b0;
      read_frame_first <= 1'b0;
    end else begin
      read_valid       <= stage_valid[4];
      read_unload      <= stage_unload[4];
      read_layer_first <= stage_valid[4] && stage4.layer_first;
      read_layer_last  <= stage_valid[4] && stage4.layer_last;
      read_frame_first <= stage_valid[4] && stage4.frame_first;
    end

  // one kept copy of the read address per group of APP block RAMs, placed
  // beside its group. read_address has the same inputs and no keep, so
  // synthesis folds it into one copy, which then feeds the sideband too
  for (genvar copy = 0; copy < APP_COPIES; copy++) begin : g_app_read
    keep_register #(.WIDTH(10), .NAME("ldpc_app_read"), .RESET(1'b0)) u_address (
      .clk, .rst_n,
      .d ({stage4.slot, stage4.column}),
      .q (app_read_address[copy])
    );
  end

  always_ff @(posedge clk) begin
    read_address         <= {stage4.slot, stage4.column};
    read_delta           <= stage_valid[4] ? stage4.shift - stage4_rotation + {stage4.pass, 5'd0} : stage4_delta;
    read_pass            <= stage4.pass;
    read_edge            <= stage4.edge_index;
    read_position        <= stage4.position;
    read_first_iteration <= stage4.first_iteration;
    read_tag             <= stage4.tag;
    read_state           <= stage4.state;
    read_next_state      <= stage4.next_state;
    read_degree          <= stage4.degree;
    read_iteration       <= stage4.iteration;
    read_iteration_last  <= stage4.iteration_last;
    read_final           <= stage4.final_iteration;
    read_unload_tag      <= stage4.unload_tag;
  end
endmodule
