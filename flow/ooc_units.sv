// one slice as the core builds it, for timing in its own region: the
// deinterleaver and demapper of g_slice, the receive buffer and parser of g_parser
module ooc_slice
  import c2rx_pkg::*;
#(
  parameter int VARIANT = 0,
  parameter int SLICE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     dec_clk,
  input  logic                     dec_rst_n,

  input  logic                     msg_valid,
  input  link_msg_t                msg,
  input  logic                     link_sync,
  input  logic                     frame_mark,
  input  logic                     frame_relock,
  output logic                     locked,
  output logic                     ev_block_ok,
  output logic                     ev_block_bad_mode,
  output logic                     ev_block_dropped,

  output logic                     word_valid,
  input  logic                     word_ready,
  output logic [WORD_LLR_BITS-1:0] word,
  output logic                     word_first,
  output logic                     word_last,
  output logic                     word_abort,
  output logic                     word_mark,
  output logic                     word_relock,
  output logic [3:0]               word_constellation,
  output logic [3:0]               word_rate,
  output logic                     ev_demap_drop,

  input  logic                     link_valid,
  input  logic [72:0]              link_data,
  output logic                     link_ready,
  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [31:0]              rec_word,
  output logic                     rec_last,
  output logic                     ev_header_crc,
  output logic                     ev_packet_crc,
  output logic                     ev_packet,
  output logic                     ev_parser_drop
);
  // deinterleaver and demapper
  logic        cell_valid, frame_start, frame_abort, outage_end;
  logic [31:0] cell_data;
  logic [3:0]  constellation, rate;

  deinterleaver #(.VARIANT(VARIANT), .SLICE(SLICE)) u_deinterleaver (
    .clk, .rst_n, .msg_valid, .msg, .link_sync,
    .cell_valid, .cell_data, .frame_start, .constellation, .rate, .frame_abort, .outage_end,
    .locked, .ev_block_ok, .ev_block_bad_mode, .ev_block_dropped
  );

  slice_demap u_demap (
    .clk, .rst_n,
    .cell_valid, .cell_data, .frame_start, .constellation, .rate, .frame_abort, .frame_mark, .frame_relock,
    .dec_clk, .dec_rst_n,
    .word_valid, .word_ready, .word, .word_first, .word_last, .word_abort, .word_mark, .word_relock,
    .word_constellation, .word_rate,
    .ev_crossing_drop(ev_demap_drop)
  );

  // receive buffer and parser
  logic        parser_valid, parser_ready, parser_first, parser_last, parser_ok, parser_mark, parser_relock;
  logic [63:0] parser_word;
  logic [3:0]  parser_rate;

  boundary_rx #(.WIDTH(73), .RELAYS(0)) u_frame_in (
    .clk(dec_clk), .rst_n(dec_rst_n),
    .link_valid, .link_data, .link_ready,
    .out_valid(parser_valid), .out_ready(parser_ready),
    .out_data ({parser_word, parser_first, parser_last, parser_ok, parser_mark, parser_relock, parser_rate})
  );

  bb_parser u_parser (
    .dec_clk, .dec_rst_n,
    .in_valid(parser_valid), .in_ready(parser_ready), .in_word(parser_word), .in_first(parser_first),
    .in_last(parser_last), .in_ok(parser_ok), .in_rate(parser_rate), .in_mark(parser_mark),
    .in_relock(parser_relock), .clk, .rst_n,
    .rec_valid, .rec_ready, .rec_word, .rec_last,
    .ev_header_crc, .ev_packet_crc, .ev_packet,
    .ev_crossing_drop(ev_parser_drop)
  );
endmodule
