module timestamp
  import c2rx_pkg::*;
(
  input  logic        ts_clk,
  input  logic        ts_rst_n,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_valid,
  input  logic [3:0]  command,
  output logic        command_busy = 1'b1,
  output logic [47:0] counter,
  output logic        counter_running,
  output logic [47:0] time_base,
  output logic        time_restart,

  output logic        broadcast_out,

  output logic        ev_broadcast,
  output logic        ev_event
);
  logic ts_xrst_n;

  // also sampled as data, to see the time base restart
  /* verilator lint_off SYNCASYNCNET */
  logic core_xrst_n;
  /* verilator lint_on SYNCASYNCNET */

  crossing_reset u_crossing_reset (
    .clk_a(ts_clk), .rst_a_n(ts_rst_n),
    .clk_b(clk),    .rst_b_n(rst_n),
    .xrst_a_n(ts_xrst_n), .xrst_b_n(core_xrst_n)
  );

  // host command request
  logic       request, acknowledge_core;
  logic [3:0] held_command;
  logic       command_known, accept;

  assign command_known = command == CMD_TS_RESET || command == CMD_TS_START || command == CMD_TS_STOP;
  assign accept        = command_valid && command_known && !command_busy;

  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) begin
      request      <= 1'b0;
      command_busy <= 1'b1;
    end else if (accept) begin
      request      <= ~request;
      command_busy <= 1'b1;
    end else begin
      command_busy <= request != acknowledge_core;
    end

  always_ff @(posedge clk)
    if (accept) held_command <= command;

  logic request_ts, taken, acknowledge;

  sync_bits u_request (.clk(ts_clk), .rst_n(ts_xrst_n), .d(request), .q(request_ts));
  sync_bits u_acknowledge (.clk(clk), .rst_n(core_xrst_n), .d(acknowledge), .q(acknowledge_core));

  // broadcast transmitter
  logic [40:0] shift;
  logic [5:0]  bits_left;
  logic [3:0]  sending_command;
  logic        applying, start;

  assign start = request_ts != taken && bits_left == '0 && !applying;

  always_ff @(posedge ts_clk or negedge ts_rst_n)
    if (!ts_rst_n) begin
      bits_left     <= '0;
      applying      <= 1'b0;
      broadcast_out <= 1'b0;
    end else begin
      applying <= bits_left == 6'd1;
      if (bits_left != '0) begin
        broadcast_out <= shift[40];
        bits_left     <= bits_left - 6'd1;
      end else begin
        broadcast_out <= 1'b0;
        if (start) bits_left <= 6'd41;
      end
    end

  // held_command is stable here because it changes only before request toggles
  always_ff @(posedge ts_clk)
    if (bits_left != '0) begin
      shift <= shift << 1;
    end else if (start) begin
      shift           <= {1'b1, ADDR_BROADCAST, held_command, 32'h0};
      sending_command <= held_command;
    end

  // a core reset clears taken and acknowledge, and a message already on the line still completes
  always_ff @(posedge ts_clk or negedge ts_xrst_n)
    if (!ts_xrst_n) begin
      taken       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start)    taken       <= request_ts;
      if (applying) acknowledge <= taken;
    end

  // aligned counter, applied at the edge where broadcast_out returns to idle
  logic [47:0] aligned_count;
  logic        running;

  always_ff @(posedge ts_clk or negedge ts_rst_n)
    if (!ts_rst_n) begin
      aligned_count <= '0;
      running       <= 1'b0;
    end else if (applying) begin
      case (sending_command)
        CMD_TS_RESET: begin
          aligned_count <= '0;
          running       <= 1'b0;
        end
        CMD_TS_START: running <= 1'b1;
        default:      running <= 1'b0;
      endcase
    end else if (running) begin
      aligned_count <= aligned_count + 48'd1;
    end

  logic update_unused, running_core;

  handshake_sync #(.WIDTH(49), .RESET_HELD(1'b0)) u_counter_sync (
    .clk_a(ts_clk), .rst_a_n(ts_xrst_n), .value_a({running, aligned_count}),
    .clk_b(clk), .rst_b_n(core_xrst_n), .value_b({running_core, counter}),
    .update_b(update_unused)
  );

  // the running flag feeds the status word and the LEDs, registers of other
  // resets, so it takes the crossing's clear as data, in this clock, where
  // nextpnr times it
  always_ff @(posedge clk) counter_running <= core_xrst_n && running_core;

  // release time base, crossed in ISCR units
  logic [47:0] base;
  logic [43:0] base_core;

  always_ff @(posedge ts_clk or negedge ts_rst_n)
    if (!ts_rst_n) base <= '0;
    else           base <= base + 48'd1;

  // the source register is cleared only with the time base itself, so a core reset
  // never makes it jump by more than one Gray step
  gray_sync #(.WIDTH(44)) u_base_sync (
    .clk_a(ts_clk), .rst_a_n(ts_rst_n), .value_a(base[47:4]),
    .clk_b(clk), .rst_b_n(core_xrst_n), .value_b(base_core)
  );

  assign time_base = {base_core, 4'd0};

  logic restart_seen, restart_last, restart_pending;

  sync_bits u_restart (.clk(clk), .rst_n(rst_n), .d(core_xrst_n), .q(restart_seen));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restart_last    <= 1'b0;
      restart_pending <= 1'b0;
      time_restart    <= 1'b0;
    end else begin
      restart_last <= restart_seen;
      time_restart <= restart_pending && restart_seen && !restart_last;
      if (restart_last && !restart_seen)      restart_pending <= 1'b1;
      else if (restart_seen && !restart_last) restart_pending <= 1'b0;
    end

  // events
  logic applied_core;

  pulse_sync u_applied_sync (
    .clk_a(ts_clk), .rst_a_n(ts_xrst_n), .pulse_a(applying),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(applied_core)
  );

  // the events feed registers of other resets, so they take the crossing's
  // clear as data, in this clock, where nextpnr times it
  always_ff @(posedge clk) begin
    ev_broadcast <= core_xrst_n && applied_core;
    ev_event     <= core_xrst_n && applied_core;
  end
endmodule
