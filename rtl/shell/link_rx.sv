module link_rx
  import c2rx_pkg::*;
#(
  parameter int LINK = 0,
  parameter int DATA_DELAY = 0
) (
  input  logic      pad_clk,
  input  logic      pad_data,
  input  logic      cap_rst_n,

  input  logic      clk,
  input  logic      rst_n,
  output logic      msg_valid,
  output link_msg_t msg,
  output logic      aligned,

  output logic      ev_framing,
  output logic      ev_command,
  output logic      ev_overflow,
  output logic      ev_crossing_drop
);
  localparam logic [3:0] ADDRESS = LINK[3:0];

  // 64 core_clk cycles is 640 ns, and the heartbeat changes every 4 cap_clk cycles
  localparam int WATCHDOG_LIMIT = 64;

  logic cap_clk;
  logic cap_xrst_n;

  // also sampled as data, to count the crossing resets that the core domain did not cause
  /* verilator lint_off SYNCASYNCNET */
  logic core_xrst_n;
  /* verilator lint_on SYNCASYNCNET */

  assign cap_clk = pad_clk;

  crossing_reset u_crossing_reset (
    .clk_a(cap_clk), .rst_a_n(cap_rst_n),
    .clk_b(clk),     .rst_b_n(rst_n),
    .xrst_a_n(cap_xrst_n), .xrst_b_n(core_xrst_n)
  );

  // capture
  logic data_delayed, first_bit, second_bit;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) u_delay (
    .A(pad_data), .Z(data_delayed)
  );

  IDDRX1F u_capture (
    .D(data_delayed), .SCLK(cap_clk), .RST(1'b0), .Q0(first_bit), .Q1(second_bit)
  );

  // pin registers, placed beside the I/O cell
  logic [1:0] line_bits;

  always_ff @(posedge cap_clk) line_bits <= {first_bit, second_bit};

  // deframing
  logic        hunt, in_sync, frame_valid, frame_fits, framing_error;
  logic [35:0] frame;
  logic        link_dead;

  // the deframer leaves reset in HUNT by itself. A force held through the
  // release would restart its fill guard and lose the first bits.
  sync_bits #(.WIDTH(1)) u_hunt (
    .clk(cap_clk), .rst_n(cap_xrst_n), .d(link_dead), .q(hunt)
  );

  link_deframer #(.ADDRESS(ADDRESS)) u_deframer (
    .clk(cap_clk), .rst_n(cap_xrst_n), .hunt(hunt), .bits(line_bits),
    .in_sync(in_sync), .frame_valid(frame_valid), .frame(frame), .frame_fits(frame_fits),
    .framing_error(framing_error)
  );

  // address and command filter
  logic        accept, reject, framing_cap, overflow_cap;
  logic [35:0] accepted;
  logic        fifo_ready;

  always_ff @(posedge cap_clk or negedge cap_xrst_n)
    if (!cap_xrst_n) begin
      accept      <= 1'b0;
      reject      <= 1'b0;
      framing_cap <= 1'b0;
    end else begin
      accept      <= frame_valid && frame_fits;
      reject      <= frame_valid && !frame_fits;
      framing_cap <= framing_error;
    end

  always_ff @(posedge cap_clk) accepted <= frame;

  assign overflow_cap = accept && !fifo_ready;

  // crossing to core_clk
  logic        fifo_valid;
  logic [35:0] fifo_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(36), .DEPTH_LOG2(4), .READY_REGISTERED(1'b1), .RESET_DATA(1'b0)) u_fifo (
    .wclk(cap_clk), .wrst_n(cap_xrst_n), .wvalid(accept), .wready(fifo_ready),
    .wdata(accepted), .wlevel(),
    .rclk(clk), .rrst_n(core_xrst_n), .rvalid(fifo_valid), .rready(1'b1), .rdata(fifo_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic framing_core, command_core, overflow_core;

  pulse_sync u_framing_sync (
    .clk_a(cap_clk), .rst_a_n(cap_xrst_n), .pulse_a(framing_cap),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(framing_core)
  );

  pulse_sync u_command_sync (
    .clk_a(cap_clk), .rst_a_n(cap_xrst_n), .pulse_a(reject),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(command_core)
  );

  pulse_sync u_overflow_sync (
    .clk_a(cap_clk), .rst_a_n(cap_xrst_n), .pulse_a(overflow_cap),
    .clk_b(clk), .rst_b_n(core_xrst_n), .pulse_b(overflow_core)
  );

  logic sync_core;

  sync_bits u_sync_flag (.clk(clk), .rst_n(core_xrst_n), .d(in_sync), .q(sync_core));

  // link clock watchdog
  logic [2:0] heartbeat_count;
  logic       heartbeat_core, heartbeat_last;
  logic [6:0] silence;

  always_ff @(posedge cap_clk or negedge cap_xrst_n)
    if (!cap_xrst_n) heartbeat_count <= '0;
    else             heartbeat_count <= heartbeat_count + 3'd1;

  sync_bits u_heartbeat (.clk(clk), .rst_n(core_xrst_n), .d(heartbeat_count[2]), .q(heartbeat_core));

  // link_dead is a register because it crosses into cap_clk, where a
  // glitch from a counter comparison could start a false hunt
  always_ff @(posedge clk or negedge core_xrst_n)
    if (!core_xrst_n) begin
      heartbeat_last <= 1'b0;
      silence        <= '0;
      link_dead      <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_core;
      if (heartbeat_core != heartbeat_last) begin
        silence   <= '0;
        link_dead <= 1'b0;
      end else if (!link_dead) begin
        silence   <= silence + 7'd1;
        link_dead <= silence == 7'(WATCHDOG_LIMIT - 1);
      end
    end

  // crossing reset seen from the running core domain, on a local copy of rst_n
  logic link_rst_n, xrst_seen, xrst_last;

  keep_register #(.NAME("link_reset")) u_link_reset (.clk, .rst_n, .d(1'b1), .q(link_rst_n));

  sync_bits u_xrst_seen (.clk(clk), .rst_n(link_rst_n), .d(core_xrst_n), .q(xrst_seen));

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) begin
      xrst_last        <= 1'b0;
      ev_crossing_drop <= 1'b0;
    end else begin
      xrst_last        <= xrst_seen;
      ev_crossing_drop <= xrst_last && !xrst_seen;
    end

  // core outputs
  always_ff @(posedge clk) msg <= {ADDRESS, fifo_data};

  // The outputs feed registers of other resets. They take the side's clear as
  // data, in this clock, so it reaches them as a path that nextpnr times, and
  // they change only at clock edges. A register that the side's clear clears
  // asynchronously would pass that clear on through its clear-to-output
  // delay, which nextpnr does not time.
  always_ff @(posedge clk) begin
    msg_valid   <= core_xrst_n && fifo_valid;
    aligned     <= core_xrst_n && sync_core && !link_dead;
    ev_framing  <= core_xrst_n && framing_core;
    ev_command  <= core_xrst_n && command_core;
    ev_overflow <= core_xrst_n && overflow_core;
  end
endmodule
