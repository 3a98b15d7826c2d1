// core stand-in for the shell-only build: every port of the real core ends
// in a flip-flop, so the shell's boundary registers keep their own paths and
// the shell netlist is joined unchanged
module c2rx_core
  import c2rx_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dec_clk,
  input  logic                  dec_rst_n,

  input  logic [5:0]            msg_valid_in,
  input  link_msg_t [5:0]       msg_in,
  input  logic [5:0]            link_sync_in,

  input  logic [47:0]           time_base_in,
  input  logic                  time_restart_in,
  input  logic [5:0]            slice_enable_in,
  input  logic [5:0][1:0]       slice_group_in,
  input  logic [2:0][21:0]      group_delay_in,

  output logic                  hr_cmd_valid,
  input  logic                  hr_cmd_ready,
  output logic                  hr_cmd_write,
  output logic [22:0]           hr_cmd_addr,
  output logic [5:0]            hr_cmd_words,
  output logic                  hr_wdata_valid,
  input  logic                  hr_wdata_ready,
  output logic [31:0]           hr_wdata,
  input  logic                  hr_rdata_valid,
  input  logic [31:0]           hr_rdata,
  input  logic                  hr_rdata_error,
  input  logic                  hr_write_done,
  input  logic                  hr_restart,

  output logic                  ts_valid,
  input  logic                  ts_ready,
  output logic [31:0]           ts_word,
  output logic                  ts_first,
  output logic                  ts_last,
  output logic [1:0]            ts_stream,
  output logic                  ts_gap,

  output logic                  variant,
  output logic [5:0]            locked,
  output logic [NUM_EVENTS-1:0] events,
  output logic [5:0]            packet_lost,
  output logic [5:0]            record_lost,
  output logic                  jitter_valid,
  output logic [1:0]            jitter_group,
  output logic [21:0]           jitter_value
);
  localparam int IN_BITS  = 6 + 6 * $bits(link_msg_t) + 6 + 48 + 1 + 6 + 12 + 66 + 2 + 32 + 4 + 1;
  localparam int OUT_BITS = 1 + 1 + 23 + 6 + 1 + 32 + 1 + 32 + 1 + 1 + 2 + 1 + 6 + NUM_EVENTS + 6 + 6 + 1 + 2 + 22;

  logic [IN_BITS-1:0]  taken;
  logic [OUT_BITS-1:0] given;

  // inputs
  always_ff @(posedge clk)
    taken <= {msg_valid_in, msg_in, link_sync_in, time_base_in, time_restart_in, slice_enable_in, slice_group_in,
              group_delay_in, hr_cmd_ready, hr_wdata_ready, hr_rdata, hr_rdata_valid, hr_rdata_error,
              hr_write_done, hr_restart, ts_ready};

  // outputs, each bit a fold of the inputs so that none is constant. Each
  // bit is one LUT of three inputs and its neighbour, so that the stand-in
  // adds no logic path of its own to core_clk.
  if (IN_BITS > 3 * OUT_BITS) begin : g_fold_check
    $error("ooc stand-in: %0d inputs do not fold into %0d outputs", IN_BITS, OUT_BITS);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) given <= '0;
    else        given <= OUT_BITS'(taken) ^ OUT_BITS'(taken >> OUT_BITS) ^ OUT_BITS'(taken >> (2 * OUT_BITS))
                         ^ {given[OUT_BITS-2:0], given[OUT_BITS-1]};

  assign {hr_cmd_valid, hr_cmd_write, hr_cmd_addr, hr_cmd_words, hr_wdata_valid, hr_wdata, ts_valid, ts_word,
          ts_first, ts_last, ts_stream, ts_gap, locked, events, packet_lost, record_lost, jitter_valid, jitter_group,
          jitter_value} = given;
  assign variant = VARIANT != 0;
endmodule

module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
  (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule

module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module FD1S3BX #(parameter GSR = "ENABLED") (input D, input CK, input PD, output reg Q);
  always @(posedge CK or posedge PD)
    if (PD) Q <= 1'b1;
    else    Q <= D;
endmodule
