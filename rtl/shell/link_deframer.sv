module link_deframer
  import c2rx_pkg::*;
#(
  parameter logic [3:0] ADDRESS = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hunt,
  input  logic [1:0]  bits,
  output logic        in_sync,
  output logic        frame_valid,
  output logic [35:0] frame,
  output logic        frame_fits,
  output logic        framing_error
);
  localparam int LOCK_MESSAGES = 8;
  localparam int FILL_CYCLES = 24;

  function automatic logic fits(input logic [7:0] header);
    logic command_known;
    case (header[3:0])
      CMD_CELL, CMD_BLOCK_START, CMD_LOCK: command_known = 1'b1;
      default:                             command_known = 1'b0;
    endcase
    return header[7:4] == ADDRESS && command_known;
  endfunction

  // window, newest bit at index 0; bits[1] is the earlier bit of the pair
  logic [41:0] history;
  logic [43:0] window;

  assign window = {history, bits};

  always_ff @(posedge clk) history <= window[41:0];

  // fill guard after reset and after a forced hunt. The guard restarts when
  // the force begins and runs on through it, because the force lasts about
  // 10 cycles after the clock returns and only the stale bits from before
  // the stop need flushing.
  logic [4:0] fill_count;
  logic       filled, hunt_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_count <= '0;
      filled     <= 1'b0;
      hunt_last  <= 1'b0;
    end else begin
      hunt_last <= hunt;
      if (hunt && !hunt_last) begin
        fill_count <= '0;
        filled     <= 1'b0;
      end else if (!filled) begin
        fill_count <= fill_count + 5'd1;
        filled     <= fill_count == 5'(FILL_CYCLES - 1);
      end
    end

  // tester. Address and command are checked two cycles ahead of the stop bit
  // and the header one cycle ahead: header_ok[j] is for a stop bit at
  // window[j], good_early and any_good for stop bits in history[1:0].
  logic [1:0] fields_fit, header_ok, header_fits;
  logic       good_early, any_good;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      fields_fit[j]  <= fits(window[j+36 -: 8]);
      header_fits[j] <= fields_fit[j];
      header_ok[j]   <= fields_fit[j] && window[j+39] && !window[j+40];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      good_early <= 1'b0;
      any_good   <= 1'b0;
    end else begin
      good_early <= header_ok[1] && !window[1] && filled;
      any_good   <= |(header_ok & ~window[1:0]) && filled;
    end

  // framer state and lock state
  logic       hunting, verifying, synced, framing_last;
  logic [2:0] verify_count;
  logic       seeking, last, late_start, started_early, started_late;
  logic [4:0] count;
  logic       stop_good, stop_bit, stop_fits;
  logic       early, late;

  assign early = history[1];
  assign late  = history[0];

  // message facts at the stop bit, chosen a cycle early by the start position
  always_ff @(posedge clk) begin
    stop_good <= late_start ? header_ok[1] && !window[1] : header_ok[0] && !window[0];
    stop_bit  <= late_start ? window[1] : window[0];
    stop_fits <= late_start ? header_fits[1] : header_fits[0];
  end

  // framer
  logic reload_early, stop_in_early, stop_in_late;

  assign reload_early  = hunting && good_early;
  assign stop_in_early = last && late_start;
  assign stop_in_late  = last && !late_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seeking       <= 1'b1;
      started_early <= 1'b0;
      started_late  <= 1'b0;
      late_start    <= 1'b0;
      count         <= '0;
      last          <= 1'b0;
    end else begin
      started_early <= !hunting && seeking && early;
      started_late  <= (!hunting && seeking && !early && late) || ((stop_in_early || reload_early) && late);
      if (hunting) seeking <= !(good_early && late);
      else         seeking <= (seeking && !early && !late) || stop_in_late || (stop_in_early && !late);

      if (started_late)       late_start <= 1'b1;
      else if (started_early) late_start <= 1'b0;

      // the stop bit is 20 cycles after an early start and 21 after a late one
      if (hunting)            count <= '0;
      else if (started_early) count <= 5'd18;
      else if (started_late)  count <= 5'd19;
      else if (count != '0)   count <= count - 5'd1;
      last <= !hunting && count == 5'd1;
    end

  // lock. The count and the framing flag change only at a stop bit, so their
  // registered summaries are current by the next one, 20 cycles later.
  logic confirm, fail_verify, lose_sync, count_full, lose_armed, message_error;

  // in SYNC a message that does not fit counts towards the loss of lock like
  // a framing error, because a framer that slipped onto a 1 of the address
  // field puts its false stop bits on 0s and never sees a framing error
  assign message_error = stop_bit || !stop_fits;

  assign confirm     = last && verifying && stop_good && count_full;
  assign fail_verify = last && verifying && !stop_good;
  assign lose_sync   = last && lose_armed && message_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_full <= 1'b0;
      lose_armed <= 1'b0;
    end else begin
      count_full <= verify_count == 3'(LOCK_MESSAGES - 1);
      lose_armed <= synced && framing_last;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hunting      <= 1'b1;
      verifying    <= 1'b0;
      synced       <= 1'b0;
      verify_count <= '0;
      framing_last <= 1'b0;
    end else begin
      hunting   <= hunt || (hunting && !any_good) || fail_verify || lose_sync;
      verifying <= !hunt && ((hunting && any_good) || (verifying && !fail_verify && !confirm));
      synced    <= !hunt && ((synced && !lose_sync) || confirm);
      if (hunting)                           verify_count <= 3'd1;
      else if (last && verifying && stop_good) verify_count <= verify_count + 3'd1;
      if (last) framing_last <= synced && message_error;
    end

  // delivery in the cycle after the stop bit
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_valid   <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      frame_valid   <= !hunt && last && (synced || confirm);
      framing_error <= !hunt && last && synced && stop_bit;
    end

  always_ff @(posedge clk)
    if (last) begin
      frame      <= late_start ? history[37:2] : history[36:1];
      frame_fits <= stop_fits;
    end

  assign in_sync = synced;
endmodule
