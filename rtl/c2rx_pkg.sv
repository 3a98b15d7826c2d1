package c2rx_pkg;

  localparam int NUM_SLICES = 6;
  localparam int NUM_GROUPS = 3;
  localparam int NUM_DECODERS = 2;
  localparam int SLICES_PER_DECODER = 3;

  // link message
  typedef struct packed {
    logic [3:0]  addr;
    logic [3:0]  cmd;
    logic [31:0] data;
  } link_msg_t;

  localparam logic [3:0] CMD_CELL        = 4'h1;
  localparam logic [3:0] CMD_BLOCK_START = 4'h2;
  localparam logic [3:0] CMD_LOCK        = 4'h3;
  localparam logic [3:0] CMD_TS_RESET    = 4'h8;
  localparam logic [3:0] CMD_TS_START    = 4'h9;
  localparam logic [3:0] CMD_TS_STOP     = 4'hA;
  localparam logic [3:0] ADDR_BROADCAST  = 4'hF;

  // modes
  localparam logic [3:0] QAM16   = 4'd0;
  localparam logic [3:0] QAM64   = 4'd1;
  localparam logic [3:0] QAM256  = 4'd2;
  localparam logic [3:0] QAM1024 = 4'd3;
  localparam logic [3:0] QAM4096 = 4'd4;

  localparam logic [3:0] RATE_2_3  = 4'd0;
  localparam logic [3:0] RATE_3_4  = 4'd1;
  localparam logic [3:0] RATE_4_5  = 4'd2;
  localparam logic [3:0] RATE_5_6  = 4'd3;
  localparam logic [3:0] RATE_9_10 = 4'd4;

  localparam int LDPC_Z = 64;
  localparam int LDPC_COLUMNS = 60;
  localparam int LLR_BITS = 6;
  localparam int APP_BITS = 9;
  localparam int WORD_LLR_BITS = LDPC_Z * LLR_BITS;

  localparam int INTERLEAVER_G = 1031;
  localparam int DEINT_CELLS = 6656;

  function automatic int bits_per_cell(input logic [3:0] constellation);
    case (constellation)
      QAM16:   return 4;
      QAM64:   return 6;
      QAM256:  return 8;
      QAM1024: return 10;
      default: return 12;
    endcase
  endfunction

  function automatic int cells_per_frame(input logic [3:0] constellation);
    return 3840 / bits_per_cell(constellation);
  endfunction

  function automatic int frames_per_block(input logic [3:0] constellation);
    case (constellation)
      QAM16:   return 6;
      QAM64:   return 10;
      QAM256:  return 13;
      QAM1024: return 17;
      default: return 20;
    endcase
  endfunction

  function automatic int block_length(input logic [3:0] constellation);
    return cells_per_frame(constellation) * frames_per_block(constellation);
  endfunction

  function automatic int block_rows(input logic [3:0] rate);
    case (rate)
      RATE_2_3:  return 20;
      RATE_3_4:  return 15;
      RATE_4_5:  return 12;
      RATE_5_6:  return 10;
      default:   return 6;
    endcase
  endfunction

  // variant 0 is A, 1 is B
  function automatic logic mode_allowed(input int variant, input logic [3:0] constellation,
                                        input logic [3:0] rate);
    if (constellation > QAM4096 || rate > RATE_9_10) return 1'b0;
    if (variant != 0 && constellation == QAM4096) return 1'b0;
    case (constellation)
      QAM4096: return rate == RATE_5_6 || rate == RATE_9_10;
      QAM1024: return rate >= RATE_3_4;
      default: return 1'b1;
    endcase
  endfunction

  // packet record
  localparam int RECORD_WORDS = 48;
  localparam int RECORD_BYTES = 192;
  localparam int RING_RECORDS = 7281;
  localparam int ISCR_BITS = 22;

  localparam int FLAG_GAP = 0;
  localparam int FLAG_CRC_ERROR = 1;
  localparam int FLAG_RELOCK = 2;

  // release delay limits in ISCR units (16 periods of 27 MHz)
  localparam int DELAY_MIN = 177188;  // 105 ms
  localparam int DELAY_MAX = 236250;  // 140 ms
  localparam int HOLD_LIMIT = 33750;  // 20 ms

  // event counters: per slice
  localparam int EV_LINK_FRAMING    = 0;
  localparam int EV_LINK_COMMAND    = 1;
  localparam int EV_LINK_OVERFLOW   = 2;
  localparam int EV_BLOCK_OK        = 3;
  localparam int EV_BLOCK_BAD_MODE  = 4;
  localparam int EV_BLOCK_DROPPED   = 5;
  localparam int EV_FRAME_OK        = 6;
  localparam int EV_FRAME_FAILED    = 7;
  localparam int EV_FRAME_MAX_ITER  = 8;
  localparam int EV_HEADER_CRC      = 9;
  localparam int EV_PACKET_CRC      = 10;
  localparam int EV_PACKET_IN       = 11;
  localparam int EV_PACKET_LATE     = 12;
  localparam int EV_ABSENT          = 13;
  localparam int EV_RING_OVERFLOW   = 14;
  localparam int EV_CROSSING_DROP   = 15;
  localparam int SLICE_EVENTS       = 16;

  // event counters: per group
  localparam int EV_GROUP_PACKET_OUT = 0;
  localparam int EV_GROUP_GAP        = 1;
  localparam int EV_GROUP_DATAGRAM   = 2;
  localparam int EV_GROUP_REACQUIRE  = 3;
  localparam int EV_GROUP_PACKET_ERR = 4;
  localparam int EV_GROUP_JITTER     = 5;
  localparam int GROUP_EVENTS        = 8;

  // event counters: global
  localparam int EV_HRAM_WRITE_DONE  = 0;
  localparam int EV_HRAM_XRESET      = 1;
  localparam int EV_HRAM_LOST_WRITE  = 2;
  localparam int EV_HRAM_RETRY_READ  = 3;
  localparam int EV_MAC_FRAME_TX     = 4;
  localparam int EV_MAC_ARP_REPLY    = 5;
  localparam int EV_MAC_RX_DROP      = 6;
  localparam int EV_MAC_FIFO_DROP    = 7;
  localparam int EV_TS_BROADCAST     = 8;
  localparam int EV_TS_EVENT         = 9;
  localparam int EV_REG_REFUSED      = 10;
  localparam int EV_DEC_XRESET       = 11;
  localparam int EV_HRAM_TRAIN_FAIL  = 12;
  localparam int EV_HRAM_ALIGN_MOVE  = 13;
  localparam int EV_HRAM_READ_DROP   = 14;
  localparam int GLOBAL_EVENTS       = 16;

  localparam int NUM_EVENTS = NUM_SLICES * SLICE_EVENTS + NUM_GROUPS * GROUP_EVENTS + GLOBAL_EVENTS;

  function automatic int slice_event(input int slice, input int index);
    return slice * SLICE_EVENTS + index;
  endfunction

  function automatic int group_event(input int group, input int index);
    return NUM_SLICES * SLICE_EVENTS + group * GROUP_EVENTS + index;
  endfunction

  function automatic int global_event(input int index);
    return NUM_SLICES * SLICE_EVENTS + NUM_GROUPS * GROUP_EVENTS + index;
  endfunction

endpackage
