module spi_frame (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        write_valid,
  output logic [15:0] write_address,
  output logic [31:0] write_data,

  output logic        fetch_request,
  output logic [15:0] fetch_address,
  input  logic [31:0] fetch_data,
  output logic        word_loaded,
  output logic        word_sent
);
  typedef enum logic [2:0] {HEADER, WRITE, DUMMY, READ, IGNORE} phase_t;

  // the pin synchronizer keeps sampling during reset, so that at the release it
  // tells a frame that started before the reset from one that starts after it.
  // SCK is sampled in the fabric, because nextpnr refuses an I/O cell flip-flop
  // on a pad that also drives a clock.
  (* syn_useioff *) logic cs_n_pin, mosi_pin;
  logic sck_pin;
  logic sck_sync, cs_n_sync, mosi_sync;
  logic sck, mosi, sck_last;

  always_ff @(posedge clk) begin
    sck_pin   <= spi_sck;
    cs_n_pin  <= spi_cs_n;
    mosi_pin  <= spi_mosi;
    sck_sync  <= sck_pin;
    cs_n_sync <= cs_n_pin;
    mosi_sync <= mosi_pin;
    sck       <= sck_sync;
    mosi      <= mosi_sync;
    sck_last  <= sck;
  end

  // a frame already running when reset ends is ignored until cs_n goes high
  logic armed, selected, active, rise, fall;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         armed <= 1'b0;
    else if (cs_n_sync) armed <= 1'b1;

  assign selected = armed && !cs_n_sync;

  // The second samples sit near the pins and the frame logic may be placed far
  // away, so every input takes one more register before the logic. active is
  // that register for CS_N, and it stays level with sck and mosi.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) active <= 1'b0;
    else        active <= selected;

  assign rise = active && sck && !sck_last;
  assign fall = active && !sck && sck_last;

  phase_t      phase;
  logic [4:0]  count;
  logic [30:0] shift_in;
  logic [29:0] shift_out;
  logic [15:0] address;
  logic        read;
  logic [31:0] word_in;
  logic        miso_next, miso_clear;

  assign word_in = {shift_in, mosi};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase         <= HEADER;
      count         <= '0;
      miso_next     <= 1'b0;
      miso_clear    <= 1'b1;
      write_valid   <= 1'b0;
      fetch_request <= 1'b0;
      word_loaded   <= 1'b0;
      word_sent     <= 1'b0;
    end else begin
      write_valid   <= 1'b0;
      fetch_request <= 1'b0;
      word_loaded   <= 1'b0;
      word_sent     <= 1'b0;
      miso_clear    <= !selected;

      if (!active) begin
        phase     <= HEADER;
        count     <= '0;
        miso_next <= 1'b0;
      end else if (rise) begin
        count <= count + 5'd1;

        // the host has taken the first bit of a read word
        if (phase == READ && count == '0) word_sent <= 1'b1;

        case (phase)
          HEADER: begin
            if (count == 5'd7 && word_in[7:0] != 8'h80 && word_in[7:0] != 8'h00) phase <= IGNORE;
            if (count == 5'd23) begin
              count         <= '0;
              phase         <= read ? DUMMY : WRITE;
              fetch_request <= read;
            end
          end
          WRITE:
            if (count == 5'd31) write_valid <= 1'b1;
          DUMMY:
            if (count == 5'd7) begin
              phase <= READ;
              count <= '0;
            end
          default: ;
        endcase
      end else if (fall) begin
        // miso_next is the bit for the falling edge after this one
        if (phase == DUMMY && count == 5'd7) miso_next <= fetch_data[31];

        // a new word goes out after the last rising edge of the previous unit
        if (phase == READ) begin
          if (count == '0) begin
            word_loaded   <= 1'b1;
            miso_next     <= fetch_data[30];
            fetch_request <= 1'b1;
          end else begin
            miso_next <= count == 5'd31 ? fetch_data[31] : shift_out[29];
          end
        end
      end
    end

  // shift registers, address and words, read only in the phase that sets them
  always_ff @(posedge clk)
    if (active && rise) begin
      shift_in <= word_in[30:0];
      if (phase == HEADER && count == 5'd7) read <= word_in[7:0] == 8'h80;
      if (phase == HEADER && count == 5'd23) begin
        address       <= {word_in[15:2], 2'b00};
        fetch_address <= {word_in[15:2], 2'b00};
      end
      if (phase == WRITE && count == 5'd31) begin
        write_address <= address;
        write_data    <= word_in;
        address       <= address + 16'd4;
      end
    end else if (active && fall && phase == READ) begin
      if (count == '0) begin
        shift_out     <= fetch_data[29:0];
        fetch_address <= address + 16'd4;
        address       <= address + 16'd4;
      end else begin
        shift_out <= {shift_out[28:0], 1'b0};
      end
    end

  // MISO is launched by the SCK falling edge itself. A core_clk register sees the
  // edge up to four cycles late, which leaves a 12.5 MHz host too little setup.
  // miso_next changes only while a falling edge is handled, at least three core_clk
  // cycles after that edge and long before the next one. miso_clear is taken
  // ahead of the relay, so MISO still returns to 0 within 40 ns of CS_N rising.
  (* syn_useioff *) logic miso_out;

  always_ff @(negedge spi_sck or posedge miso_clear)
    if (miso_clear) miso_out <= 1'b0;
    else            miso_out <= miso_next;

  assign spi_miso = miso_out;
endmodule
