module hyperram_ctrl #(
  parameter int POWER_UP_CLOCKS = 15000,
  parameter int RETRY_CLOCKS = 100000
) (
  input  logic        hram_clk,
  input  logic        hram_clk90,
  input  logic        hram_rst_n,
  input  logic        device_rst_n,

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
  output logic        rdata_error,
  output logic        write_done,
  output logic        restart,
  output logic        ready,
  output logic        buffer_rst_n,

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
  localparam int MIN_MARGIN        = 4;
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
    if (!core_xrst_n) started <= 1'b0;
    else              started <= 1'b1;

  // restart, write_done and the events feed registers of other resets, so they
  // take the crossing's clear as data, in this clock, where nextpnr times it
  always_ff @(posedge clk) restart <= core_xrst_n && !started;

  assign ev_crossing_reset = restart;

  // receive buffers ahead of cmd and wdata
  // they are reset with the crossing and released 4 cycles after it, so a word
  // that the requester sent before restart reached it (two boundary registers
  // on the way) dies in them and never runs after the restart. The release
  // takes the crossing's clear as data and the buffers take it directly, so
  // a clear that the crossing launches at a clk edge passes no other
  // register's clear on its way.
  logic [3:0] buffer_release;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)            buffer_release <= '0;
    else if (!core_xrst_n) buffer_release <= '0;
    else                   buffer_release <= {buffer_release[2:0], 1'b1};

  assign buffer_rst_n = core_xrst_n && buffer_release[3];

  logic device_ready;

  logic ready_core;

  sync_bits u_ready (.clk(clk), .rst_n(core_xrst_n), .d(device_ready), .q(ready_core));

  // ready is read as status, in registers of other resets, so it takes the
  // crossing's clear as data, in this clock, where nextpnr times it
  always_ff @(posedge clk) ready <= core_xrst_n && ready_core;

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
      cmd_ready   <= ready_core && !cmd_ready && !pending_next;
      wdata_ready <= ready_core && data_level <= (DATA_DEPTH_LOG2 + 1)'(DATA_DEPTH - 4);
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
  logic        read_push, read_word_error;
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
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) u_read_fifo (
    .wclk(hram_clk), .wrst_n(hram_xrst_n), .wvalid(read_push), .wready(),
    .wdata({read_word_error, read_word}), .wlevel(),
    .rclk(clk), .rrst_n(core_xrst_n), .rvalid(rdata_valid), .rready(1'b1), .rdata({rdata_error, rdata})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic write_finished, write_finished_core;

  pulse_sync u_write_done (
    .clk_a(hram_clk), .rst_a_n(hram_xrst_n), .pulse_a(write_finished),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(write_finished_core)
  );

  always_ff @(posedge clk) write_done <= core_xrst_n && write_finished_core;

  // training settings, events and snapshot
  logic        track_enable, retrain_hram, strobe_error, train_failed, align_moved;
  logic        strobe_error_core, train_failed_core, align_moved_core;
  logic [19:0] track_interval;
  logic [11:0] status_hram;

  handshake_sync #(.WIDTH(21)) u_train_config (
    .clk_a(clk), .rst_a_n(core_xrst_n), .value_a({train_enable, train_interval}),
    .clk_b(hram_clk), .rst_b_n(hram_xrst_n), .value_b({track_enable, track_interval}), .update_b()
  );

  pulse_sync u_train_start (
    .clk_a(clk), .rst_a_n(core_xrst_n), .pulse_a(train_start),
    .clk_b(hram_clk), .rst_b_n(hram_xrst_n), .pulse_b(retrain_hram)
  );

  // snapshot words, one input at a time and the status last
  // a word is {index, value}, with value {entry valid, entry, high, low,
  // alignment, centre} for inputs 0 to 8 and the status for index 9
  logic        snapshot_push, snapshot_ready, snapshot_valid;
  logic [33:0] snapshot_word, snapshot_core;
  logic [29:0] tap_value;

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(2)) u_train_state (
    .wclk(hram_clk), .wrst_n(hram_xrst_n), .wvalid(snapshot_push), .wready(snapshot_ready),
    .wdata(snapshot_word), .wlevel(),
    .rclk(clk), .rrst_n(core_xrst_n), .rvalid(snapshot_valid), .rready(1'b1), .rdata(snapshot_core)
  );

  assign tap_value = snapshot_core[29:0];

  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) begin
      train_status <= '0;
      for (int index = 0; index < INPUTS; index++) train_taps[index] <= '0;
    end else if (snapshot_valid) begin
      if (snapshot_core[33:30] == 4'(INPUTS)) train_status <= snapshot_core[11:0];
      for (int index = 0; index < INPUTS; index++)
        if (snapshot_core[33:30] == 4'(index))
          train_taps[index] <= {tap_value[29:22], 1'b0, tap_value[21:15], 1'b0, tap_value[14:0]};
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

  always_ff @(posedge clk) begin
    ev_strobe_error <= core_xrst_n && strobe_error_core;
    ev_train_failed <= core_xrst_n && train_failed_core;
    ev_align_moved  <= core_xrst_n && align_moved_core;
  end

  // device initialization
  // the device keeps its configuration through a reset of hram_clk alone, so
  // RESET#, the power-up wait and the CR0 write follow device_rst_n only
  typedef enum logic [1:0] {DEVICE_RESET, POWER_UP, CONFIGURE, RUNNING} init_t;

  init_t       init_state;
  logic [15:0] init_count;
  logic        configured;
  (* syn_useioff *) logic reset_pin;

  assign hr_reset_n = reset_pin;

  always_ff @(posedge hram_clk or negedge device_rst_n)
    if (!device_rst_n) begin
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

  // the last word of a read is pushed in the cycle after its last pair, when
  // strobe_bad holds the verdict of the whole read and is about to clear
  assign read_word_error = strobe_bad && !pair_valid;

  // delay lines
  // every delay steps toward its target, one tap per two cycles, with the
  // direction set a cycle before MOVE rises. The steps stop while delay_hold
  // is set, so that the targets of the next probe read can be written during
  // the current one. moving is registered, so the sequencer waits two cycles
  // after it sets new targets before it trusts the flag.
  logic [6:0] tap_now [INPUTS], tap_target [INPUTS];
  logic       delay_load, delay_hold, step_phase, moving;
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
      end else if (delay_hold || !step_phase) begin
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

  logic [INPUTS-1:0] no_window;
  logic [INPUTS-1:0] probe_pass [6];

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

  // taps from the centre tap to the nearer window edge inside the range, 255
  // for a window over the whole range
  function automatic logic [7:0] inner_margin(input logic [6:0] low, input logic [7:0] length);
    if (low != 0)              return (length - 1'b1) >> 1;
    else if (length != 8'd128) return length >> 1;
    else                       return 8'd255;
  endfunction

  // the six reads of a round visit each input's probe taps in rising order,
  // so its delay sweeps the range once up and once back
  function automatic logic [2:0] probe_kind(input logic [2:0] slot, input logic choice);
    logic [2:0] order [6];
    order = choice ? '{3'd4, 3'd5, 3'd1, 3'd0, 3'd2, 3'd3} : '{3'd1, 3'd0, 3'd2, 3'd3, 3'd5, 3'd4};
    return order[slot];
  endfunction

  // sweep records per input and alignment: run length, best low edge, best length
  // after each training read the serial unit reads one record per cycle and
  // writes it back a cycle later. It takes the pass bits directly, because
  // the next training read changes them no earlier than 20 cycles after its
  // request.
  logic [22:0] record_read [2], record_write [2], record_1 [2];
  logic [3:0]  unit_index, index_1;
  logic [6:0]  evaluate_tap;
  logic        valid_1;

  typedef enum logic [2:0] {U_EVALUATE, U_TARGETS, U_CHECK, U_CHOOSE, U_JUDGE, U_UPDATE} unit_t;

  unit_t       unit_task;

  for (genvar choice = 0; choice < 2; choice++) begin : g_record
    logic [22:0] memory [16];

    always_ff @(posedge hram_clk)
      if (valid_1 && unit_task == U_EVALUATE) memory[index_1] <= record_write[choice];

    assign record_read[choice] = memory[unit_index];
  end

  // record update terms
  // the run count, the compare and the run start are taken from the record
  // as it is read, so the write back is only a select
  logic       first_1;
  logic [1:0] pass_1, extend_1;
  logic [7:0] run_next_1 [2];
  logic [6:0] run_start_1 [2];

  always_ff @(posedge hram_clk) begin
    first_1 <= evaluate_tap == 0;
    for (int choice = 0; choice < 2; choice++) begin
      logic [7:0] run, best_length;
      run                  = evaluate_tap == 0 ? '0 : record_read[choice][22:15];
      best_length          = evaluate_tap == 0 ? '0 : record_read[choice][7:0];
      pass_1[choice]      <= pass[choice][unit_index];
      extend_1[choice]    <= run >= best_length;
      run_next_1[choice]  <= run + 1'b1;
      run_start_1[choice] <= 7'(evaluate_tap - run[6:0]);
    end
  end

  // a longer run only replaces the best, so the lowest wins a tie
  always_comb
    for (int choice = 0; choice < 2; choice++) begin
      logic [14:0] best;
      best                 = first_1 ? '0 : record_1[choice][14:0];
      record_write[choice] = {8'd0, best};
      if (pass_1[choice]) begin
        record_write[choice][22:15] = run_next_1[choice];
        if (extend_1[choice]) record_write[choice][14:0] = {run_start_1[choice], run_next_1[choice]};
      end
    end

  // serial unit
  // one input per cycle: its state is read in stage 1 and worked on in
  // stages 2 to 4, whose results go out on registered write buses
  logic              unit_run, unit_idle;
  logic [3:0]        state_index, publish_index;
  logic [2:0]        target_slot;

  logic              valid_2, valid_3;
  logic [3:0]        index_2, index_3;
  logic              choice_1, choice_2, choice_3;
  logic [6:0]        low_1, high_1, entry_1;
  logic              entry_valid_1;
  logic [5:0]        passes_1;

  logic [6:0]        pick_low, pick_other_low;
  logic [7:0]        pick_length, pick_other_length;
  logic signed [8:0] edge_low_2, edge_high_2, edge_low_3, edge_high_3;
  logic signed [8:0] current_length, other_length;
  logic [6:0]        edge_entry_2, edge_entry_3;
  logic              edge_entry_valid_2, edge_entry_valid_3, edge_gone;
  logic              edge_switch, round_lost, round_moved;

  logic              target_valid, check_valid, check_none, write_valid, place_valid;
  logic [3:0]        target_index, check_index, write_index, place_index;
  logic [6:0]        target_tap, place_tap;
  logic              write_alignment, write_entry_valid;
  logic [6:0]        write_low, write_high, write_entry;

  assign state_index = unit_run ? unit_index : publish_index;

  // per input state: window of the current alignment, entry edge of the
  // other, and the tap at the centre of the window
  logic [21:0] window_read;
  logic [6:0]  centre_read;
  logic [21:0] window_memory [16];
  logic [6:0]  centre_memory [16];

  always_ff @(posedge hram_clk) begin
    if (write_valid) window_memory[write_index] <= {write_entry_valid, write_entry, write_high, write_low};
    if (place_valid) centre_memory[place_index] <= place_tap;
  end

  assign window_read = window_memory[state_index];
  assign centre_read = centre_memory[state_index];
  assign unit_idle   = !unit_run && !valid_1 && !valid_2 && !valid_3 && !target_valid && !check_valid
                       && !write_valid && !place_valid;
  assign edge_switch = edge_entry_valid_3 && (edge_gone || other_length > current_length);

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      valid_1      <= 1'b0;
      valid_2      <= 1'b0;
      valid_3      <= 1'b0;
      target_valid <= 1'b0;
      check_valid  <= 1'b0;
      write_valid  <= 1'b0;
      place_valid  <= 1'b0;
      round_lost   <= 1'b0;
      round_moved  <= 1'b0;
    end else begin
      valid_1      <= unit_run;
      valid_2      <= valid_1 && (unit_task == U_CHOOSE || unit_task == U_JUDGE || unit_task == U_UPDATE);
      valid_3      <= valid_2 && unit_task != U_CHOOSE;
      target_valid <= valid_1 && unit_task == U_TARGETS;
      check_valid  <= valid_1 && unit_task == U_CHECK;
      write_valid  <= unit_task == U_CHOOSE ? valid_2 : valid_3 && unit_task == U_UPDATE;
      place_valid  <= write_valid;

      if (unit_run && unit_index == 0) begin
        round_lost  <= 1'b0;
        round_moved <= 1'b0;
      end else if (valid_3 && unit_task == U_JUDGE) begin
        if (edge_gone && !edge_switch) round_lost  <= 1'b1;
        if (edge_switch)               round_moved <= 1'b1;
      end
    end

  always_ff @(posedge hram_clk) begin
    // stage 1: read
    index_1       <= unit_index;
    choice_1      <= alignment[state_index];
    low_1         <= window_read[6:0];
    high_1        <= window_read[13:7];
    entry_1       <= window_read[20:14];
    entry_valid_1 <= window_read[21];
    record_1      <= record_read;
    for (int read_index = 0; read_index < 6; read_index++) passes_1[read_index] <= probe_pass[read_index][state_index];

    // stage 2: probe tap, window check, alignment choice or new edges
    index_2    <= index_1;
    choice_2   <= choice_1;
    target_index <= index_1;
    target_tap   <= probe_tap(probe_kind(target_slot, choice_1), choice_1, low_1, high_1, entry_valid_1, entry_1);
    check_index  <= index_1;
    begin
      logic longer;
      longer     = record_1[1][7:0] > record_1[0][7:0];
      check_none <= record_1[longer][7:0] < 8'(MIN_WINDOW)
                    || inner_margin(record_1[longer][14:8], record_1[longer][7:0]) < 8'(MIN_MARGIN);
    end

    if (unit_task == U_CHOOSE) begin
      logic longer;
      longer            = record_1[1][7:0] > record_1[0][7:0];
      choice_2          <= longer;
      pick_low          <= record_1[longer][14:8];
      pick_length       <= record_1[longer][7:0];
      pick_other_low    <= record_1[!longer][14:8];
      pick_other_length <= record_1[!longer][7:0];
    end

    begin
      logic [6:0] inward;
      inward = probe_tap(3'd5, choice_1, low_1, high_1, entry_valid_1, entry_1);

      edge_low_2 <= 9'(low_1);
      if (!passes_1[0])                      edge_low_2 <= 9'(low_1) + 9'sd1;
      else if (passes_1[1] && low_1 != 0)    edge_low_2 <= 9'(low_1) - 9'sd1;
      edge_high_2 <= 9'(high_1);
      if (!passes_1[2])                      edge_high_2 <= 9'(high_1) - 9'sd1;
      else if (passes_1[3] && high_1 != 127) edge_high_2 <= 9'(high_1) + 9'sd1;

      edge_entry_valid_2 <= entry_valid_1;
      edge_entry_2       <= entry_1;
      if (entry_valid_1) begin
        if (!passes_1[4]) begin
          if (entry_1 == (choice_1 ? 7'd0 : 7'd127)) edge_entry_valid_2 <= 1'b0;
          else edge_entry_2 <= choice_1 ? entry_1 - 1'b1 : entry_1 + 1'b1;
        end else if (passes_1[5] && inward != entry_1) begin
          edge_entry_2 <= inward;
        end
      end else if (passes_1[4]) begin
        edge_entry_valid_2 <= 1'b1;
        edge_entry_2       <= choice_1 ? 7'd0 : 7'd127;
      end
    end

    // stage 3: window lengths
    index_3            <= index_2;
    choice_3           <= choice_2;
    edge_low_3         <= edge_low_2;
    edge_high_3        <= edge_high_2;
    edge_entry_3       <= edge_entry_2;
    edge_entry_valid_3 <= edge_entry_valid_2;
    current_length     <= edge_high_2 - edge_low_2 + 9'sd1 + 9'(MOVE_MARGIN);
    other_length       <= choice_2 ? 9'(edge_entry_2) + 9'sd1 : 9'sd128 - 9'(edge_entry_2);
    edge_gone          <= edge_low_2 > edge_high_2;

    // write bus: the chosen window after a sweep, or the tracked one
    if (unit_task == U_CHOOSE) begin
      write_index     <= index_2;
      write_alignment <= choice_2;
      write_low       <= pick_low;
      write_high      <= 7'(pick_low + pick_length - 1'b1);
      if (!choice_2) begin
        write_entry_valid <= pick_other_length != 0 && 8'(pick_other_low) + pick_other_length == 8'd128;
        write_entry       <= pick_other_low;
      end else begin
        write_entry_valid <= pick_other_length != 0 && pick_other_low == 0;
        write_entry       <= 7'(pick_other_length - 1'b1);
      end
    end else begin
      write_index       <= index_3;
      write_alignment   <= choice_3;
      write_low         <= 7'(edge_low_3);
      write_high        <= 7'(edge_high_3);
      write_entry       <= edge_entry_3;
      write_entry_valid <= edge_entry_valid_3;
      if (edge_switch) begin
        write_alignment <= !choice_3;
        write_entry     <= choice_3 ? 7'(edge_low_3) : 7'(edge_high_3);
        if (!choice_3) begin
          write_low         <= edge_entry_3;
          write_high        <= 7'd127;
          write_entry_valid <= !edge_gone && edge_low_3 == 0;
        end else begin
          write_low         <= 7'd0;
          write_high        <= edge_entry_3;
          write_entry_valid <= !edge_gone && edge_high_3 == 127;
        end
      end
    end

    // centre of the written window
    place_index <= write_index;
    place_tap   <= 7'((8'(write_low) + 8'(write_high)) >> 1);
  end

  // training sequencer
  typedef enum logic [4:0] {
    T_DEVICE, T_LOAD, T_WRITE, T_WRITE_WAIT, T_SWEEP_MOVE, T_SWEEP_READ, T_SWEEP_WAIT, T_SWEEP_DRAIN,
    T_CHECK, T_CHOOSE, T_SETTLE, T_PLACE, T_RUN, T_CLAIM, T_PROBE_MOVE, T_PROBE_READ, T_PROBE_WAIT,
    T_JUDGE, T_FAILED
  } train_t;

  train_t      train_state;
  logic        round_due, track_request, retrain_request;
  logic [6:0]  sweep_tap;
  logic [2:0]  probe;
  logic [16:0] wait_count;
  logic [6:0]  tick_count;
  logic [19:0] interval_count;
  logic        failed_last, sweeping;

  assign delay_hold = train_state == T_CLAIM || train_state == T_PROBE_READ || train_state == T_PROBE_WAIT;

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      train_state         <= T_DEVICE;
      train_owns          <= 1'b1;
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
      evaluate_tap        <= '0;
      unit_run            <= 1'b0;
      unit_index          <= '0;
      unit_task           <= U_TARGETS;
      target_slot         <= '0;
      for (int index = 0; index < INPUTS; index++) tap_target[index] <= '0;
      for (int read_index = 0; read_index < 6; read_index++) probe_pass[read_index] <= '0;
    end else begin
      train_failed  <= 1'b0;
      align_moved   <= 1'b0;
      delay_load    <= 1'b0;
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

      // serial unit and its write buses
      if (unit_run) begin
        unit_index <= unit_index + 1'b1;
        if (unit_index == 4'(INPUTS - 1)) unit_run <= 1'b0;
      end

      if (target_valid) tap_target[target_index] <= target_tap;
      if (check_valid) no_window[check_index] <= check_none;

      if (write_valid) alignment[write_index] <= write_alignment;
      if (place_valid) tap_target[place_index] <= place_tap;

      case (train_state)
        T_DEVICE:
          if (init_state == RUNNING && phase == IDLE) train_state <= T_LOAD;

        T_LOAD: begin
          delay_load      <= 1'b1;
          trained         <= 1'b0;
          sweeping        <= 1'b1;
          retrain_request <= 1'b0;
          track_request   <= 1'b0;
          for (int index = 0; index < INPUTS; index++) tap_target[index] <= '0;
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
          if (train_result) begin
            unit_run       <= 1'b1;
            unit_index     <= '0;
            unit_task      <= U_EVALUATE;
            evaluate_tap   <= sweep_tap;
            if (sweep_tap == 7'd127) begin
              train_state <= T_SWEEP_DRAIN;
            end else begin
              sweep_tap <= sweep_tap + 1'b1;
              for (int index = 0; index < INPUTS; index++) tap_target[index] <= sweep_tap + 1'b1;
              settle      <= 2'd2;
              train_state <= T_SWEEP_MOVE;
            end
          end

        T_SWEEP_DRAIN:
          if (unit_idle) begin
            unit_run    <= 1'b1;
            unit_index  <= '0;
            unit_task   <= U_CHECK;
            train_state <= T_CHECK;
          end

        T_CHECK:
          if (unit_idle) train_state <= T_CHOOSE;

        T_CHOOSE: begin
          sweeping <= 1'b0;
          if (no_window != 0) begin
            failed_last  <= 1'b1;
            train_failed <= 1'b1;
            wait_count   <= 17'(RETRY_CLOCKS - 1);
            train_state  <= T_FAILED;
          end else begin
            failed_last <= 1'b0;
            unit_run    <= 1'b1;
            unit_index  <= '0;
            unit_task   <= U_CHOOSE;
            train_state <= T_SETTLE;
          end
        end

        T_SETTLE:
          if (unit_idle) begin
            settle      <= 2'd2;
            train_state <= T_PLACE;
          end

        // train_owns is kept equal to train_state != T_RUN in its own flip-flop,
        // which takes the state decode off the command FIFO's read
        T_PLACE:
          if (settle == 0 && !moving) begin
            train_owns     <= 1'b0;
            trained        <= 1'b1;
            interval_count <= '0;
            tick_count     <= '0;
            train_state    <= T_RUN;
          end

        T_RUN:
          if (retrain_request || round_due) begin
            train_owns  <= 1'b1;
            unit_run    <= 1'b1;
            unit_index  <= '0;
            unit_task   <= U_TARGETS;
            target_slot <= '0;
            train_state <= T_CLAIM;
          end

        // the capture is shared with commands, so the taps move only once
        // the bus and the collector are idle
        T_CLAIM:
          if (unit_idle && phase == IDLE && !pair_valid && !pair_valid_last && !train_result) begin
            if (retrain_request) begin
              train_state <= T_LOAD;
            end else begin
              track_request <= 1'b0;
              probe         <= '0;
              settle        <= 2'd2;
              train_state   <= T_PROBE_MOVE;
            end
          end

        T_PROBE_MOVE:
          if (settle == 0 && !moving) begin
            train_request       <= 1'b1;
            train_request_write <= 1'b0;
            train_state         <= T_PROBE_READ;
          end

        // the next probe taps are written while this read runs, with the
        // delays held
        T_PROBE_READ:
          if (start_train) begin
            if (probe != 3'd5) begin
              unit_run    <= 1'b1;
              unit_index  <= '0;
              unit_task   <= U_TARGETS;
              target_slot <= probe + 1'b1;
            end
            train_state <= T_PROBE_WAIT;
          end

        T_PROBE_WAIT:
          if (train_result) begin
            for (int index = 0; index < INPUTS; index++) begin
              logic [2:0] kind;
              kind = probe_kind(probe, alignment[index]);
              probe_pass[kind][index] <= pass[kind < 3'd4 ? alignment[index] : !alignment[index]][index];
            end
            if (probe == 3'd5) begin
              unit_run    <= 1'b1;
              unit_index  <= '0;
              unit_task   <= U_JUDGE;
              train_state <= T_JUDGE;
            end else begin
              probe       <= probe + 1'b1;
              settle      <= 2'd2;
              train_state <= T_PROBE_MOVE;
            end
          end

        T_JUDGE:
          if (unit_idle && unit_task == U_JUDGE) begin
            if (round_lost) begin
              train_state <= T_LOAD;
            end else begin
              align_moved <= round_moved;
              unit_run    <= 1'b1;
              unit_index  <= '0;
              unit_task   <= U_UPDATE;
              train_state <= T_SETTLE;
            end
          end

        T_FAILED:
          if (retrain_request || wait_count == 0) train_state <= T_LOAD;
          else                                    wait_count <= wait_count - 1'b1;

        default: begin
          train_owns  <= 1'b1;
          train_state <= T_DEVICE;
        end
      endcase
    end

  // snapshot for the host
  // the word of an input is sent after every write to its state, and the
  // status word once the status has changed and no input word is waiting,
  // so a status never reaches clk ahead of the windows it belongs to. Each
  // word waits in a register until the FIFO takes it.
  logic [11:0]       status_last;
  logic [INPUTS-1:0] tap_dirty;
  logic              status_dirty, status_send, tap_send, snapshot_load;

  assign status_hram   = {no_window, failed_last, sweeping, trained};
  assign tap_send      = tap_dirty != 0;
  assign status_send   = (status_dirty || status_hram != status_last) && !tap_send;
  assign snapshot_load = !snapshot_push || snapshot_ready;

  always_comb begin
    publish_index = '0;
    for (int index = INPUTS - 1; index >= 0; index--) if (tap_dirty[index]) publish_index = 4'(index);
  end

  always_ff @(posedge hram_clk or negedge hram_xrst_n)
    if (!hram_xrst_n) begin
      status_last   <= '0;
      status_dirty  <= 1'b0;
      tap_dirty     <= '0;
      snapshot_push <= 1'b0;
      snapshot_word <= '0;
    end else begin
      status_last  <= status_hram;
      status_dirty <= (status_dirty || status_hram != status_last) && !(status_send && snapshot_load);

      if (snapshot_load) begin
        snapshot_push <= (tap_send && !unit_run) || status_send;
        snapshot_word <= tap_send
                         ? {publish_index, window_read, alignment[state_index], centre_read}
                         : {4'(INPUTS), 18'd0, status_hram};
      end

      for (int index = 0; index < INPUTS; index++)
        if ((write_valid && write_index == 4'(index)) || (place_valid && place_index == 4'(index)))
          tap_dirty[index] <= 1'b1;
        else if (snapshot_load && !unit_run && publish_index == 4'(index))
          tap_dirty[index] <= 1'b0;
    end
endmodule
