module hyperram_ctrl #(
  parameter int POWER_UP_CLOCKS = 15000,
  parameter int RETRY_CLOCKS = 100000
) (
  input  logic        hram_clk,
  input  logic        hram_clk90,
  input  logic        hram_rst_n,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0] cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  cmd_words,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [31:0] wdata,
  output logic        rdata_valid,
  output logic [31:0] rdata,
  output logic        write_done,
  output logic        restart,
  output logic        ready,

  input  logic        train_enable,
  input  logic [19:0] train_interval,
  input  logic        train_start,
  output logic [11:0] train_status,
  output logic [31:0] train_taps [9],
  output logic        ev_strobe_error,
  output logic        ev_train_failed,
  output logic        ev_align_moved,

  output logic        hr_ck,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  output logic        hr_reset_n,
  inout  wire         hr_rwds,
  inout  wire  [7:0]  hr_dq,

  output logic        ev_crossing_reset
);
  localparam int LATENCY_CLOCKS    = 12;
  localparam int RECOVERY_CLOCKS   = 3;
  localparam int RESET_CLOCKS      = 100;
  localparam int DATA_DEPTH_LOG2   = 7;
  localparam int DATA_DEPTH        = 1 << DATA_DEPTH_LOG2;
  localparam int INPUTS            = 9;
  localparam int CAPTURE_DELAY     = 5;
  localparam int TRAIN_CLOCKS      = 32;
  localparam int MIN_WINDOW        = 4;
  localparam int MOVE_MARGIN       = 4;
  localparam int TICK_CLOCKS       = 100;

  localparam logic [21:0] TRAIN_WORD_ADDRESS = 22'h3F_FFC0;

  localparam logic [47:0] CR0_COMMAND = 48'h6000_0100_0000;
  localparam logic [15:0] CR0_VALUE   = 16'h8F1F;

  logic core_xrst_n, hram_xrst_n;

  crossing_reset u_crossing_reset (
    .clk_a(clk), .rst_a_n(rst_n), .clk_b(hram_clk), .rst_b_n(hram_rst_n),
    .xrst_a_n(core_xrst_n), .xrst_b_n(hram_xrst_n)
  );

  // restart and ready
  logic started;

  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) begin
      started <= 1'b0;
      restart <= 1'b0;
    end else begin
      started <= 1'b1;
      restart <= !started;
    end

  assign ev_crossing_reset = restart;

  logic device_ready;

  sync_bits u_ready (.clk(clk), .rst_n(core_xrst_n), .d(device_ready), .q(ready));

  // boundary registers
  logic        command_valid_in, command_write_in, cmd_ready_last;
  logic [22:1] command_addr_in;
  logic [5:0]  command_words_in;
  logic        data_valid_in, wdata_ready_last;
  logic [31:0] data_in;

  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) begin
      command_valid_in <= 1'b0;
      cmd_ready_last   <= 1'b0;
      data_valid_in    <= 1'b0;
      wdata_ready_last <= 1'b0;
    end else begin
      command_valid_in <= cmd_valid;
      cmd_ready_last   <= cmd_ready;
      data_valid_in    <= wdata_valid;
      wdata_ready_last <= wdata_ready;
    end

  always_ff @(posedge clk) begin
    command_write_in <= cmd_write;
    command_addr_in  <= cmd_addr[22:1];
    command_words_in <= cmd_words;
    data_in          <= wdata;
  end

  // held command
  // a write is passed to hram_clk only once all of its words are in the data
  // FIFO, so the engine never waits for data inside a burst
  logic        command_taken, data_taken, pending, pending_next, pending_push;
  logic        pending_write, command_fifo_ready;
  logic [22:1] pending_addr;
  logic [5:0]  pending_words;
  logic [7:0]  data_count;
  logic [DATA_DEPTH_LOG2:0] data_level;

  assign command_taken = command_valid_in && cmd_ready_last;
  assign data_taken    = data_valid_in && wdata_ready_last;
  assign pending_push  = pending && command_fifo_ready && (!pending_write || data_count >= 8'(pending_words));
  assign pending_next  = command_taken || (pending && !pending_push);

  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) begin
      pending     <= 1'b0;
      cmd_ready   <= 1'b0;
      wdata_ready <= 1'b0;
      data_count  <= '0;
    end else begin
      pending     <= pending_next;
      cmd_ready   <= ready && !cmd_ready && !pending_next;
      wdata_ready <= ready && data_level <= (DATA_DEPTH_LOG2 + 1)'(DATA_DEPTH - 4);
      data_count  <= data_count + 8'(data_taken) - (pending_push && pending_write ? 8'(pending_words) : 8'd0);
    end

  always_ff @(posedge clk)
    if (command_taken) begin
      pending_write <= command_write_in;
      pending_addr  <= command_addr_in;
      pending_words <= command_words_in;
    end

  // crossing FIFOs
  /* verilator lint_off PINCONNECTEMPTY */
  logic        command_valid, command_pop, command_write;
  logic [21:0] word_address;
  logic [5:0]  command_words;
  logic        word_valid, word_pop;
  logic [31:0] word;
  logic        read_push;
  logic [31:0] read_word;

  async_fifo #(.WIDTH(29), .DEPTH_LOG2(2)) u_command_fifo (
    .wclk(clk), .wrst_n(core_xrst_n), .wvalid(pending_push), .wready(command_fifo_ready),
    .wdata({pending_write, pending_addr, pending_words}), .wlevel(),
    .rclk(hram_clk), .rrst_n(hram_xrst_n), .rvalid(command_valid), .rready(command_pop),
    .rdata({command_write, word_address, command_words})
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(DATA_DEPTH_LOG2)) u_write_fifo (
    .wclk(clk), .wrst_n(core_xrst_n), .wvalid(data_taken), .wready(), .wdata(data_in),
    .wlevel(data_level),
    .rclk(hram_clk), .rrst_n(hram_xrst_n), .rvalid(word_valid), .rready(word_pop), .rdata(word)
  );

  // the read FIFO is never full, because clk drains it every cycle and
  // hram_clk fills it at most every other cycle
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_read_fifo (
    .wclk(hram_clk), .wrst_n(hram_xrst_n), .wvalid(read_push), .wready(), .wdata(read_word),
    .wlevel(),
    .rclk(clk), .rrst_n(core_xrst_n), .rvalid(rdata_valid), .rready(1'b1), .rdata(rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic write_finished, write_finished_core;

  pulse_sync u_write_done (
    .clk_a(hram_clk), .rst_a_n(hram_xrst_n), .pulse_a(write_finished),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(write_finished_core)
  );

  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) write_done <= 1'b0;
    else              write_done <= write_finished_core;

  // training settings, state and events
  logic        track_enable, retrain_hram, strobe_error, train_failed, align_moved;
  logic        strobe_error_core, train_failed_core, align_moved_core;
  logic [19:0] track_interval;
  logic [11:0] status_hram;
  logic [31:0] taps_hram [INPUTS];
  logic [INPUTS*32+11:0] state_hram, state_core;

  handshake_sync #(.WIDTH(21)) u_train_config (
    .clk_a(clk), .rst_a_n(core_xrst_n), .value_a({train_enable, train_interval}),
    .clk_b(hram_clk), .rst_b_n(hram_xrst_n), .value_b({track_enable, track_interval}), .update_b()
  );

  pulse_sync u_train_start (
    .clk_a(clk), .rst_a_n(core_xrst_n), .pulse_a(train_start),
    .clk_b(hram_clk), .rst_b_n(hram_xrst_n), .pulse_b(retrain_hram)
  );

  always_comb begin
    state_hram[11:0] = status_hram;
    for (int index = 0; index < INPUTS; index++) state_hram[12 + 32 * index +: 32] = taps_hram[index];
  end

  handshake_sync #(.WIDTH(INPUTS * 32 + 12)) u_train_state (
    .clk_a(hram_clk), .rst_a_n(hram_xrst_n), .value_a(state_hram),
    .clk_b(clk), .rst_b_n(core_xrst_n), .value_b(state_core), .update_b()
  );

  assign train_status = state_core[11:0];
  for (genvar index = 0; index < INPUTS; index++) begin : g_tap_out
    assign train_taps[index] = state_core[12 + 32 * index +: 32];
  end

  pulse_sync u_strobe_error (
    .clk_a(hram_clk), .rst_a_n(hram_xrst_n), .pulse_a(strobe_error),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(strobe_error_core)
  );

  pulse_sync u_train_failed (
    .clk_a(hram_clk), .rst_a_n(hram_xrst_n), .pulse_a(train_failed),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(train_failed_core)
  );

  pulse_sync u_align_moved (
    .clk_a(hram_clk), .rst_a_n(hram_xrst_n), .pulse_a(align_moved),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(align_moved_core)
  );

  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) begin
      ev_strobe_error <= 1'b0;
      ev_train_failed <= 1'b0;
      ev_align_moved  <= 1'b0;
    end else begin
      ev_strobe_error <= strobe_error_core;
      ev_train_failed <= train_failed_core;
      ev_align_moved  <= align_moved_core;
    end

  // device initialization
  typedef enum logic [1:0] {DEVICE_RESET, POWER_UP, CONFIGURE, RUNNING} init_t;

  init_t       init_state;
  logic [15:0] init_count;
  logic        configured;
  (* syn_useioff *) logic reset_pin;

  assign hr_reset_n = reset_pin;

  always_ff @(posedge hram_clk or negedge hram_rst_n)
    if (!hram_rst_n) begin
      init_state <= DEVICE_RESET;
      init_count <= 16'(RESET_CLOCKS - 1);
      reset_pin  <= 1'b0;
    end else begin
      case (init_state)
        DEVICE_RESET:
          if (init_count == 0) begin
            init_state <= POWER_UP;
            init_count <= 16'(POWER_UP_CLOCKS - 1);
            reset_pin  <= 1'b1;
          end else begin
            init_count <= init_count - 1'b1;
          end
        POWER_UP:
          if (init_count == 0) init_state <= CONFIGURE;
          else                 init_count <= init_count - 1'b1;
        CONFIGURE:
          if (configured) init_state <= RUNNING;
        default: ;
      endcase
    end

  // transaction engine
  typedef enum logic [2:0] {IDLE, SETUP, COMMAND, LATENCY, DATA, FINISH, RECOVERY} phase_t;

  phase_t      phase;
  logic [7:0]  count;
  logic [47:0] command;
  logic [7:0]  data_clocks;
  logic        is_read, is_register, is_training, half, can_start;
  logic        start_register, start_memory, start_train;
  logic        train_request, train_request_write, train_owns, trained;
  logic        train_write_done;
  logic [6:0]  write_pattern;
  logic [22:0] write_pair;

  // PRBS7 (x^7 + x^6 + 1), two bytes per call, first bit out in bit 15
  function automatic logic [22:0] pattern_pair(input logic [6:0] state);
    logic [6:0]  next;
    logic [15:0] bits;
    next = state;
    for (int step = 0; step < 16; step++) begin
      bits[15 - step] = next[6];
      next = {next[5:0], next[6] ^ next[5]};
    end
    return {next, bits};
  endfunction

  assign write_pair     = pattern_pair(write_pattern);
  assign can_start      = phase == IDLE || (phase == RECOVERY && count == 0);
  assign start_register = can_start && init_state == CONFIGURE && !configured;
  assign start_train    = can_start && init_state == RUNNING && train_request;
  assign start_memory   = can_start && init_state == RUNNING && trained && !train_owns && !train_request
                          && command_valid && (!command_write || word_valid);
  assign command_pop    = start_memory;
  assign word_pop       = phase == DATA && !is_read && !is_register && !is_training && half;

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      phase            <= RECOVERY;
      count            <= 8'(RECOVERY_CLOCKS - 1);
      is_read          <= 1'b0;
      is_register      <= 1'b0;
      is_training      <= 1'b0;
      command          <= '0;
      data_clocks      <= '0;
      half             <= 1'b0;
      configured       <= 1'b0;
      write_finished   <= 1'b0;
      train_write_done <= 1'b0;
      write_pattern    <= '1;
    end else begin
      configured       <= 1'b0;
      write_finished   <= 1'b0;
      train_write_done <= 1'b0;

      case (phase)
        SETUP: begin
          phase <= COMMAND;
          count <= 8'd2;
        end
        COMMAND:
          if (count == 0 && is_register) begin
            phase <= DATA;
            count <= data_clocks - 1'b1;
            half  <= 1'b0;
          end else if (count == 0) begin
            phase <= LATENCY;
            count <= 8'(LATENCY_CLOCKS - 1);
            half  <= 1'b0;
          end else begin
            count <= count - 1'b1;
          end
        LATENCY:
          if (count == 0) begin
            phase <= DATA;
            count <= data_clocks - 1'b1;
          end else begin
            count <= count - 1'b1;
          end
        DATA: begin
          half <= !half;
          if (is_training) write_pattern <= write_pair[22:16];
          if (count == 0) begin
            phase <= FINISH;
            count <= is_read ? 8'd1 : 8'd0;
          end else begin
            count <= count - 1'b1;
          end
        end
        FINISH:
          if (count != 0) begin
            count <= count - 1'b1;
          end else begin
            phase            <= RECOVERY;
            count            <= 8'(RECOVERY_CLOCKS - 2);
            configured       <= is_register;
            write_finished   <= !is_read && !is_register && !is_training;
            train_write_done <= !is_read && is_training;
          end
        RECOVERY:
          if (count != 0) count <= count - 1'b1;
          else            phase <= IDLE;
        default: ;
      endcase

      if (start_register) begin
        phase       <= SETUP;
        command     <= CR0_COMMAND;
        is_read     <= 1'b0;
        is_register <= 1'b1;
        is_training <= 1'b0;
        data_clocks <= 8'd1;
      end else if (start_train) begin
        phase         <= SETUP;
        command       <= {!train_request_write, 1'b0, 1'b1, 10'd0, TRAIN_WORD_ADDRESS[21:3], 13'd0,
                          TRAIN_WORD_ADDRESS[2:0]};
        is_read       <= !train_request_write;
        is_register   <= 1'b0;
        is_training   <= 1'b1;
        data_clocks   <= 8'(TRAIN_CLOCKS);
        write_pattern <= '1;
      end else if (start_memory) begin
        phase       <= SETUP;
        command     <= {!command_write, 1'b0, 1'b1, 10'd0, word_address[21:3], 13'd0, word_address[2:0]};
        is_read     <= !command_write;
        is_register <= 1'b0;
        is_training <= 1'b0;
        data_clocks <= {1'b0, command_words, 1'b0};
      end
    end

  // pin values, one cycle ahead of the output cells
  logic       cs_first, cs_second, ck_run, dq_enable, rwds_enable;
  logic [7:0] dq_first, dq_second;
  logic [1:0] command_byte;

  assign command_byte = 2'd2 - count[1:0];

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      cs_first    <= 1'b1;
      cs_second   <= 1'b1;
      ck_run      <= 1'b0;
      dq_enable   <= 1'b0;
      rwds_enable <= 1'b0;
      dq_first    <= '0;
      dq_second   <= '0;
    end else begin
      cs_first    <= !(phase == COMMAND || phase == LATENCY || phase == DATA || phase == FINISH);
      cs_second   <= !(phase == SETUP || phase == COMMAND || phase == LATENCY || phase == DATA
                       || (phase == FINISH && count != 0));
      ck_run      <= phase == COMMAND || phase == LATENCY || phase == DATA;
      dq_enable   <= phase == SETUP || phase == COMMAND || (!is_read && (phase == LATENCY || phase == DATA));
      rwds_enable <= !is_read && !is_register && ((phase == LATENCY && count < 2) || phase == DATA);
      dq_first    <= '0;
      dq_second   <= '0;
      if (phase == COMMAND) begin
        dq_first  <= command[47 - 16 * command_byte -: 8];
        dq_second <= command[39 - 16 * command_byte -: 8];
      end else if (phase == DATA && is_register) begin
        dq_first  <= CR0_VALUE[15:8];
        dq_second <= CR0_VALUE[7:0];
      end else if (phase == DATA && is_training && !is_read) begin
        dq_first  <= write_pair[15:8];
        dq_second <= write_pair[7:0];
      end else if (phase == DATA && !is_read) begin
        dq_first  <= half ? word[15:8] : word[31:24];
        dq_second <= half ? word[7:0] : word[23:16];
      end
    end

  // output cells
  // CK is launched from hram_clk90 so that its edges fall in the middle of
  // each DQ half cycle, and the hram_clk to falling hram_clk90 path has 7.5 ns
  logic ck_run_90, ck_idle_90;

  always_ff @(negedge hram_clk90 or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      ck_run_90  <= 1'b0;
      ck_idle_90 <= 1'b1;
    end else begin
      ck_run_90  <= ck_run;
      ck_idle_90 <= !ck_run;
    end

  ODDRX1F u_ck   (.SCLK(hram_clk90), .RST(1'b0), .D0(ck_run_90), .D1(1'b0), .Q(hr_ck));
  ODDRX1F u_ck_n (.SCLK(hram_clk90), .RST(1'b0), .D0(ck_idle_90), .D1(1'b1), .Q(hr_ck_n));
  ODDRX1F u_cs   (.SCLK(hram_clk), .RST(1'b0), .D0(cs_first), .D1(cs_second), .Q(hr_cs_n));

  // data cells: DQ 0 to 7 and RWDS (input 8)
  // each pin has its own tristate register in its I/O logic, as a primitive
  // instance with keep because Yosys merges equal registers, and it shares
  // the I/O logic's one reset with the DDR cells. The write mask is always 0,
  // but RWDS still gets its ODDRX1F so that its cell is built like DQ's.
  logic                  io_reset;
  logic [INPUTS-1:0]     pad_out, pad_in, pad_release, out_first, out_second, release_next;
  logic [INPUTS-1:0]     delayed, sample_rise, sample_fall, rise_last, fall_last;
  logic [INPUTS-1:0]     delay_load_n, delay_move, delay_down;

  assign io_reset     = !hram_xrst_n;
  assign out_first    = {1'b0, dq_first};
  assign out_second   = {1'b0, dq_second};
  assign release_next = {!rwds_enable, {8{!dq_enable}}};

  for (genvar index = 0; index < INPUTS; index++) begin : g_pin
    (* keep, syn_useioff *)
    FD1S3BX u_release (.D(release_next[index]), .CK(hram_clk), .PD(io_reset), .Q(pad_release[index]));

    ODDRX1F u_oddr (.SCLK(hram_clk), .RST(io_reset), .D0(out_first[index]), .D1(out_second[index]),
                    .Q(pad_out[index]));

    if (index < 8) begin : g_dq
      BB u_pad (.I(pad_out[index]), .T(pad_release[index]), .O(pad_in[index]), .B(hr_dq[index]));
    end else begin : g_rwds
      BB u_pad (.I(pad_out[index]), .T(pad_release[index]), .O(pad_in[index]), .B(hr_rwds));
    end

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(pad_in[index]), .LOADN(delay_load_n[index]), .MOVE(delay_move[index]),
      .DIRECTION(delay_down[index]), .Z(delayed[index]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX1F u_iddr (.D(delayed[index]), .SCLK(hram_clk), .RST(io_reset),
                    .Q0(sample_rise[index]), .Q1(sample_fall[index]));
  end

  always_ff @(posedge hram_clk) begin
    rise_last <= sample_rise;
    fall_last <= sample_fall;
  end

  // both alignments of every input, first sample in bit 1
  logic [1:0] aligned [INPUTS][2];

  always_comb
    for (int index = 0; index < INPUTS; index++) begin
      aligned[index][0] = {rise_last[index], fall_last[index]};
      aligned[index][1] = {fall_last[index], sample_rise[index]};
    end

  // data positions
  // a pair is taken CAPTURE_DELAY cycles after its data cycle, which puts
  // byte 0 of alignment 0 on the hram_clk rising edge 7.5 ns after the CK edge
  logic [CAPTURE_DELAY-1:0] data_line, train_line;
  logic                     pair_valid, pair_training, pair_valid_last, pair_training_last;

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      data_line          <= '0;
      train_line         <= '0;
      pair_valid_last    <= 1'b0;
      pair_training_last <= 1'b0;
    end else begin
      data_line          <= {data_line[CAPTURE_DELAY-2:0], phase == DATA && is_read};
      train_line         <= {train_line[CAPTURE_DELAY-2:0], is_training};
      pair_valid_last    <= pair_valid;
      pair_training_last <= pair_training;
    end

  assign pair_valid    = data_line[CAPTURE_DELAY-1];
  assign pair_training = train_line[CAPTURE_DELAY-1];

  // collector
  logic [INPUTS-1:0]  alignment;
  logic [1:0]         chosen [INPUTS];
  logic [7:0]         byte_first, byte_second;
  logic               strobe_bad, word_half;
  logic [15:0]        upper_pair;
  logic [6:0]         check_pattern;
  logic [22:0]        check_pair;
  logic [INPUTS-1:0]  pass [2];
  logic               train_result;

  always_comb begin
    for (int index = 0; index < INPUTS; index++) chosen[index] = aligned[index][alignment[index]];
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      byte_first[bit_index]  = chosen[bit_index][1];
      byte_second[bit_index] = chosen[bit_index][0];
    end
  end

  assign check_pair = pattern_pair(pair_valid_last ? check_pattern : 7'h7F);

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      read_push     <= 1'b0;
      word_half     <= 1'b0;
      strobe_bad    <= 1'b0;
      strobe_error  <= 1'b0;
      train_result  <= 1'b0;
      check_pattern <= '1;
      pass[0]       <= '0;
      pass[1]       <= '0;
    end else begin
      read_push    <= 1'b0;
      strobe_error <= 1'b0;
      train_result <= 1'b0;

      if (pair_valid && !pair_training) begin
        word_half <= !word_half;
        read_push <= word_half;
        if (chosen[8] != 2'b10) strobe_bad <= 1'b1;
      end

      if (pair_valid && pair_training) begin
        check_pattern <= check_pair[22:16];
        for (int index = 0; index < INPUTS; index++)
          for (int choice = 0; choice < 2; choice++)
            pass[choice][index] <= (pair_valid_last ? pass[choice][index] : 1'b1)
                                   && aligned[index][choice] == (index == 8 ? 2'b10
                                      : {check_pair[8 + index], check_pair[index]});
      end

      if (!pair_valid && pair_valid_last) begin
        word_half    <= 1'b0;
        strobe_bad   <= 1'b0;
        strobe_error <= !pair_training_last && strobe_bad;
        train_result <= pair_training_last;
      end
    end

  always_ff @(posedge hram_clk)
    if (pair_valid && !pair_training) begin
      if (word_half) read_word  <= {upper_pair, byte_first, byte_second};
      else           upper_pair <= {byte_first, byte_second};
    end

  // delay lines
  // every delay steps toward its target, one tap per two cycles, with the
  // direction set a cycle before MOVE rises
  // moving is registered, so the sequencer waits two cycles after it sets
  // new targets before it trusts the flag
  logic [6:0] tap_now [INPUTS], tap_target [INPUTS];
  logic       delay_load, step_phase, moving;
  logic [1:0] settle;

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      moving <= 1'b0;
    end else begin
      moving <= 1'b0;
      for (int index = 0; index < INPUTS; index++) if (tap_now[index] != tap_target[index]) moving <= 1'b1;
    end

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      delay_load_n <= '0;
      delay_move   <= '0;
      delay_down   <= '0;
      step_phase   <= 1'b0;
      for (int index = 0; index < INPUTS; index++) tap_now[index] <= '0;
    end else begin
      delay_load_n <= {INPUTS{!delay_load}};
      step_phase   <= !step_phase;
      if (delay_load) begin
        delay_move <= '0;
        for (int index = 0; index < INPUTS; index++) tap_now[index] <= '0;
      end else if (!step_phase) begin
        delay_move <= '0;
        for (int index = 0; index < INPUTS; index++) delay_down[index] <= tap_target[index] < tap_now[index];
      end else begin
        for (int index = 0; index < INPUTS; index++)
          if (tap_target[index] != tap_now[index] && delay_down[index] == (tap_target[index] < tap_now[index])) begin
            delay_move[index] <= 1'b1;
            tap_now[index]    <= delay_down[index] ? tap_now[index] - 1'b1 : tap_now[index] + 1'b1;
          end
      end
    end

  // training sequencer
  typedef enum logic [4:0] {
    T_DEVICE, T_LOAD, T_WRITE, T_WRITE_WAIT, T_SWEEP_MOVE, T_SWEEP_READ, T_SWEEP_WAIT, T_SWEEP_RUN,
    T_SWEEP_COMPARE, T_SWEEP_BEST, T_PICK, T_CHECK, T_CHOOSE,
    T_CENTRE, T_PLACE, T_RUN, T_CLAIM, T_PROBE_MOVE, T_PROBE_READ, T_PROBE_WAIT, T_EDGES, T_LENGTHS,
    T_DECIDE, T_UPDATE, T_FAILED
  } train_t;

  train_t            train_state;
  logic              round_due, track_request, retrain_request;
  logic [6:0]        sweep_tap;
  logic [2:0]        probe;
  logic [16:0]       wait_count;
  logic [6:0]        tick_count;
  logic [19:0]       interval_count;
  logic [INPUTS-1:0] no_window;
  logic              failed_last, sweeping;

  // per input state: window of the current alignment, entry edge of the other
  logic [6:0]        window_low [INPUTS], window_high [INPUTS], entry [INPUTS], centre [INPUTS];
  logic [INPUTS-1:0] entry_valid;
  logic [INPUTS-1:0] probe_pass [6];

  // sweep runs per input and alignment
  logic [6:0] run_start [INPUTS][2], best_low [INPUTS][2];
  logic [7:0] run_length [INPUTS][2], best_length [INPUTS][2];
  logic [1:0] run_longer [INPUTS];

  function automatic logic [6:0] probe_tap(input logic [2:0] read_index, input logic choice,
                                           input logic [6:0] low, input logic [6:0] high,
                                           input logic edge_valid, input logic [6:0] edge_tap);
    logic [6:0] entry_end;
    entry_end = choice ? 7'd0 : 7'd127;
    case (read_index)
      3'd0: return low;
      3'd1: return low == 0 ? 7'd0 : low - 1'b1;
      3'd2: return high;
      3'd3: return high == 127 ? 7'd127 : high + 1'b1;
      3'd4: return edge_valid ? edge_tap : entry_end;
      default:
        if (!edge_valid)  return entry_end;
        else if (!choice) return edge_tap == 0 ? 7'd0 : edge_tap - 1'b1;
        else              return edge_tap == 127 ? 7'd127 : edge_tap + 1'b1;
    endcase
  endfunction

  // the six reads of a round visit each input's probe taps in rising order,
  // so its delay sweeps the range once up and once back
  function automatic logic [2:0] probe_kind(input logic [2:0] slot, input logic choice);
    logic [2:0] order [6];
    order = choice ? '{3'd4, 3'd5, 3'd1, 3'd0, 3'd2, 3'd3} : '{3'd1, 3'd0, 3'd2, 3'd3, 3'd5, 3'd4};
    return order[slot];
  endfunction

  // window choice after a sweep, the longer alignment registered first
  logic [INPUTS-1:0] longer;
  logic              choose_alignment [INPUTS];
  logic [6:0]        choose_low [INPUTS], choose_high [INPUTS], choose_entry [INPUTS];
  logic [INPUTS-1:0] choose_entry_valid, choose_none;

  always_comb
    for (int index = 0; index < INPUTS; index++) begin
      logic       choice;
      logic [7:0] length, other_length;
      logic [6:0] other_low;
      choice       = longer[index];
      length       = best_length[index][choice];
      other_length = best_length[index][!choice];
      other_low    = best_low[index][!choice];
      choose_alignment[index] = choice;
      choose_none[index]      = length < 8'(MIN_WINDOW);
      choose_low[index]       = best_low[index][choice];
      choose_high[index]      = 7'(best_low[index][choice] + length - 1'b1);
      if (!choice) begin
        choose_entry_valid[index] = other_length != 0 && 8'(other_low) + other_length == 8'd128;
        choose_entry[index]       = other_low;
      end else begin
        choose_entry_valid[index] = other_length != 0 && other_low == 0;
        choose_entry[index]       = 7'(other_length - 1'b1);
      end
    end

  // tracking update after the six probe reads, in registered steps: new
  // edges, window lengths, the choice, then the new window
  logic signed [8:0] edge_low [INPUTS], edge_high [INPUTS], current_length [INPUTS], other_length [INPUTS];
  logic [6:0]        edge_entry [INPUTS];
  logic [INPUTS-1:0] edge_entry_valid, edge_gone, edge_switch;

  always_ff @(posedge hram_clk)
    for (int index = 0; index < INPUTS; index++) begin
      logic       choice;
      logic [6:0] inward;
      choice = alignment[index];
      inward = probe_tap(3'd5, choice, window_low[index], window_high[index], entry_valid[index], entry[index]);

      if (train_state == T_EDGES) begin
        edge_low[index] <= 9'(window_low[index]);
        if (!probe_pass[0][index])                                edge_low[index] <= 9'(window_low[index]) + 9'sd1;
        else if (probe_pass[1][index] && window_low[index] != 0)  edge_low[index] <= 9'(window_low[index]) - 9'sd1;
        edge_high[index] <= 9'(window_high[index]);
        if (!probe_pass[2][index])                                edge_high[index] <= 9'(window_high[index]) - 9'sd1;
        else if (probe_pass[3][index] && window_high[index] != 127) edge_high[index] <= 9'(window_high[index]) + 9'sd1;

        edge_entry_valid[index] <= entry_valid[index];
        edge_entry[index]       <= entry[index];
        if (entry_valid[index]) begin
          if (!probe_pass[4][index]) begin
            if (entry[index] == (choice ? 7'd0 : 7'd127)) edge_entry_valid[index] <= 1'b0;
            else edge_entry[index] <= choice ? entry[index] - 1'b1 : entry[index] + 1'b1;
          end else if (probe_pass[5][index] && inward != entry[index]) begin
            edge_entry[index] <= inward;
          end
        end else if (probe_pass[4][index]) begin
          edge_entry_valid[index] <= 1'b1;
          edge_entry[index]       <= choice ? 7'd0 : 7'd127;
        end
      end

      if (train_state == T_LENGTHS) begin
        current_length[index] <= edge_high[index] - edge_low[index] + 9'sd1 + 9'(MOVE_MARGIN);
        other_length[index]   <= choice ? 9'(edge_entry[index]) + 9'sd1 : 9'sd128 - 9'(edge_entry[index]);
        edge_gone[index]      <= edge_low[index] > edge_high[index];
      end

      if (train_state == T_DECIDE)
        edge_switch[index] <= edge_entry_valid[index]
                              && (edge_gone[index] || other_length[index] > current_length[index]);
    end

  assign train_owns = train_state != T_RUN;

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      train_state         <= T_DEVICE;
      train_request       <= 1'b0;
      train_request_write <= 1'b0;
      trained             <= 1'b0;
      device_ready        <= 1'b0;
      delay_load          <= 1'b1;
      track_request       <= 1'b0;
      retrain_request     <= 1'b0;
      round_due           <= 1'b0;
      settle              <= '0;
      sweep_tap           <= '0;
      probe               <= '0;
      wait_count          <= '0;
      tick_count          <= '0;
      interval_count      <= '0;
      no_window           <= '0;
      failed_last         <= 1'b0;
      sweeping            <= 1'b0;
      train_failed        <= 1'b0;
      align_moved         <= 1'b0;
      alignment           <= '0;
      entry_valid         <= '0;
      longer              <= '0;
      for (int index = 0; index < INPUTS; index++) begin
        tap_target[index]  <= '0;
        window_low[index]  <= '0;
        window_high[index] <= '0;
        entry[index]       <= '0;
        centre[index]      <= '0;
      end
      for (int read_index = 0; read_index < 6; read_index++) probe_pass[read_index] <= '0;
    end else begin
      train_failed <= 1'b0;
      align_moved  <= 1'b0;
      delay_load   <= 1'b0;
      if (settle != 0) settle <= settle - 1'b1;
      round_due    <= train_state == T_RUN && (track_request || (track_enable && interval_count >= track_interval));
      device_ready <= init_state == RUNNING && trained;
      if (start_train) train_request <= 1'b0;
      if (strobe_error) track_request <= 1'b1;
      if (retrain_hram) retrain_request <= 1'b1;

      // interval in microseconds, counted while the capture is in use
      if (train_state == T_RUN) begin
        tick_count <= tick_count == 7'(TICK_CLOCKS - 1) ? '0 : tick_count + 1'b1;
        if (tick_count == 7'(TICK_CLOCKS - 1) && interval_count != '1) interval_count <= interval_count + 1'b1;
      end

      case (train_state)
        T_DEVICE:
          if (init_state == RUNNING && phase == IDLE) train_state <= T_LOAD;

        T_LOAD: begin
          delay_load      <= 1'b1;
          trained         <= 1'b0;
          sweeping        <= 1'b1;
          retrain_request <= 1'b0;
          track_request   <= 1'b0;
          for (int index = 0; index < INPUTS; index++) begin
            tap_target[index]  <= '0;
            run_length[index]  <= '{default: '0};
            best_length[index] <= '{default: '0};
          end
          sweep_tap           <= '0;
          settle              <= 2'd2;
          train_request       <= 1'b1;
          train_request_write <= 1'b1;
          train_state         <= T_WRITE;
        end

        T_WRITE:
          if (start_train) train_state <= T_WRITE_WAIT;

        T_WRITE_WAIT:
          if (train_write_done) train_state <= T_SWEEP_MOVE;

        T_SWEEP_MOVE:
          if (settle == 0 && !moving && !delay_load) begin
            train_request       <= 1'b1;
            train_request_write <= 1'b0;
            train_state         <= T_SWEEP_READ;
          end

        T_SWEEP_READ:
          if (start_train) train_state <= T_SWEEP_WAIT;

        T_SWEEP_WAIT:
          if (train_result) train_state <= T_SWEEP_RUN;

        T_SWEEP_RUN: begin
          for (int index = 0; index < INPUTS; index++)
            for (int choice = 0; choice < 2; choice++)
              if (pass[choice][index]) begin
                if (run_length[index][choice] == 0) run_start[index][choice] <= sweep_tap;
                run_length[index][choice] <= run_length[index][choice] + 1'b1;
              end else begin
                run_length[index][choice] <= '0;
              end
          train_state <= T_SWEEP_COMPARE;
        end

        // a longer run only replaces the best, so the lowest wins a tie
        T_SWEEP_COMPARE: begin
          for (int index = 0; index < INPUTS; index++)
            for (int choice = 0; choice < 2; choice++)
              run_longer[index][choice] <= run_length[index][choice] > best_length[index][choice];
          train_state <= T_SWEEP_BEST;
        end

        T_SWEEP_BEST: begin
          for (int index = 0; index < INPUTS; index++)
            for (int choice = 0; choice < 2; choice++)
              if (run_longer[index][choice]) begin
                best_low[index][choice]    <= run_start[index][choice];
                best_length[index][choice] <= run_length[index][choice];
              end
          if (sweep_tap == 7'd127) begin
            train_state <= T_PICK;
          end else begin
            sweep_tap <= sweep_tap + 1'b1;
            for (int index = 0; index < INPUTS; index++) tap_target[index] <= sweep_tap + 1'b1;
            settle      <= 2'd2;
            train_state <= T_SWEEP_MOVE;
          end
        end

        T_PICK: begin
          for (int index = 0; index < INPUTS; index++)
            longer[index] <= best_length[index][1] > best_length[index][0];
          train_state <= T_CHECK;
        end

        T_CHECK: begin
          no_window   <= choose_none;
          train_state <= T_CHOOSE;
        end

        T_CHOOSE: begin
          sweeping <= 1'b0;
          if (no_window != 0) begin
            failed_last  <= 1'b1;
            train_failed <= 1'b1;
            wait_count   <= 17'(RETRY_CLOCKS - 1);
            train_state  <= T_FAILED;
          end else begin
            failed_last <= 1'b0;
            for (int index = 0; index < INPUTS; index++) begin
              alignment[index]   <= choose_alignment[index];
              window_low[index]  <= choose_low[index];
              window_high[index] <= choose_high[index];
              entry[index]       <= choose_entry[index];
              entry_valid[index] <= choose_entry_valid[index];
            end
            train_state <= T_CENTRE;
          end
        end

        T_CENTRE: begin
          for (int index = 0; index < INPUTS; index++) begin
            centre[index]     <= 7'((8'(window_low[index]) + 8'(window_high[index])) >> 1);
            tap_target[index] <= 7'((8'(window_low[index]) + 8'(window_high[index])) >> 1);
          end
          settle      <= 2'd2;
          train_state <= T_PLACE;
        end

        T_PLACE:
          if (settle == 0 && !moving) begin
            trained        <= 1'b1;
            interval_count <= '0;
            tick_count     <= '0;
            train_state    <= T_RUN;
          end

        T_RUN:
          if (retrain_request || round_due) train_state <= T_CLAIM;

        // the capture is shared with commands, so the taps move only once
        // the bus and the collector are idle
        T_CLAIM:
          if (phase == IDLE && !pair_valid && !pair_valid_last && !train_result) begin
            if (retrain_request) begin
              train_state <= T_LOAD;
            end else begin
              track_request <= 1'b0;
              probe         <= '0;
              for (int index = 0; index < INPUTS; index++)
                tap_target[index] <= probe_tap(probe_kind(3'd0, alignment[index]), alignment[index],
                                               window_low[index], window_high[index], entry_valid[index],
                                               entry[index]);
              settle      <= 2'd2;
              train_state <= T_PROBE_MOVE;
            end
          end

        T_PROBE_MOVE:
          if (settle == 0 && !moving) begin
            train_request       <= 1'b1;
            train_request_write <= 1'b0;
            train_state         <= T_PROBE_READ;
          end

        T_PROBE_READ:
          if (start_train) train_state <= T_PROBE_WAIT;

        T_PROBE_WAIT:
          if (train_result) begin
            for (int index = 0; index < INPUTS; index++) begin
              logic [2:0] kind;
              kind = probe_kind(probe, alignment[index]);
              probe_pass[kind][index] <= pass[kind < 3'd4 ? alignment[index] : !alignment[index]][index];
            end
            if (probe == 3'd5) begin
              train_state <= T_EDGES;
            end else begin
              probe <= probe + 1'b1;
              for (int index = 0; index < INPUTS; index++)
                tap_target[index] <= probe_tap(probe_kind(probe + 1'b1, alignment[index]), alignment[index],
                                               window_low[index], window_high[index], entry_valid[index],
                                               entry[index]);
              settle      <= 2'd2;
              train_state <= T_PROBE_MOVE;
            end
          end

        T_EDGES:   train_state <= T_LENGTHS;
        T_LENGTHS: train_state <= T_DECIDE;
        T_DECIDE:  train_state <= T_UPDATE;

        T_UPDATE:
          if ((edge_gone & ~edge_switch) != 0) begin
            train_state <= T_LOAD;
          end else begin
            align_moved <= edge_switch != 0;
            for (int index = 0; index < INPUTS; index++) begin
              window_low[index]  <= 7'(edge_low[index]);
              window_high[index] <= 7'(edge_high[index]);
              entry[index]       <= edge_entry[index];
              entry_valid[index] <= edge_entry_valid[index];
              if (edge_switch[index]) begin
                alignment[index] <= !alignment[index];
                entry[index]     <= alignment[index] ? 7'(edge_low[index]) : 7'(edge_high[index]);
                if (!alignment[index]) begin
                  window_low[index]  <= edge_entry[index];
                  window_high[index] <= 7'd127;
                  entry_valid[index] <= !edge_gone[index] && edge_low[index] == 0;
                end else begin
                  window_low[index]  <= 7'd0;
                  window_high[index] <= edge_entry[index];
                  entry_valid[index] <= !edge_gone[index] && edge_high[index] == 127;
                end
              end
            end
            train_state <= T_CENTRE;
          end

        T_FAILED:
          if (retrain_request || wait_count == 0) train_state <= T_LOAD;
          else                                    wait_count <= wait_count - 1'b1;

        default: train_state <= T_DEVICE;
      endcase
    end

  // snapshot for the host
  assign status_hram = {no_window, failed_last, sweeping, trained};

  always_comb
    for (int index = 0; index < INPUTS; index++)
      taps_hram[index] = {entry_valid[index], entry[index], 1'b0, window_high[index], 1'b0, window_low[index],
                          alignment[index], centre[index]};
endmodule
