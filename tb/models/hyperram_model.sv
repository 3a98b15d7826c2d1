`timescale 1ns/1ps

module hyperram_model
  import tb_report_pkg::*;
#(
  parameter int      LATENCY_CLOCKS = 6,
  parameter realtime CS_LOW_MAX = 4000.0,
  parameter realtime CS_HIGH_MIN = 30.0,
  parameter realtime CK_PERIOD_MIN = 9.95,
  parameter realtime T_CKD = 1.5,
  parameter realtime T_SKEW = 0.6,
  parameter realtime T_SETUP = 1.0,
  parameter realtime T_HOLD = 1.0,
  parameter realtime T_RESET_PULSE = 200.0,
  parameter realtime T_RESET_RECOVERY = 200.0,
  parameter realtime T_POWER_UP = 150_000.0,
  parameter bit      REQUIRE_CR0 = 1'b1
) (
  input  wire       ck,
  input  wire       ck_n,
  input  wire       cs_n,
  input  wire       reset_n,
  inout  wire       rwds,
  inout  wire [7:0] dq
);
  localparam int WORDS = 1 << 22;
  localparam logic [15:0] CR0_DEFAULT = 16'h8F1F;
  localparam logic [15:0] CR1_DEFAULT = 16'hFFC1;
  localparam logic [15:0] ID0 = 16'h0C81;
  localparam logic [15:0] ID1 = 16'h0001;

  // bench controls and statistics
  bit          allow_abort = 1'b0;
  bit          count_only = 1'b0;
  bit          verbose = 1'b0;
  int unsigned errors = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned register_writes = 0;
  int unsigned aborted = 0;
  int unsigned read_bytes = 0;
  int unsigned write_bytes = 0;
  int unsigned rwds_edges = 0;
  logic [15:0] cr0 = CR0_DEFAULT;
  logic [15:0] cr1 = CR1_DEFAULT;
  bit          cr0_written = 1'b0;

  logic [7:0] memory [int unsigned];

  // completed transactions, kept for benches that match them to commands
  typedef struct {
    bit          read;
    bit          register_space;
    int unsigned word_address;
    int          data_edges;
    bit          cut;
  } transaction_t;

  bit           keep_log = 1'b0;
  transaction_t log [$];

  // pin drivers
  logic       dq_enable = 1'b0;
  logic [7:0] dq_value = '0;
  logic       rwds_enable = 1'b0;
  logic       rwds_value = 1'b0;

  assign dq   = dq_enable ? dq_value : 8'bz;
  assign rwds = rwds_enable ? rwds_value : 1'bz;

  // the board has no pull resistors on these pins, the pulldowns only let the
  // model see a controller that drives while it should not
  pulldown dq_pull [7:0] (dq);
  pulldown (rwds);

  function automatic logic [7:0] background(input int unsigned address);
    return address[7:0] ^ address[15:8] ^ {1'b0, address[22:16]} ^ 8'hA5;
  endfunction

  function automatic logic [7:0] peek(input int unsigned byte_address);
    return memory.exists(byte_address) ? memory[byte_address] : background(byte_address);
  endfunction

  function automatic void poke(input int unsigned byte_address, input logic [7:0] value);
    memory[byte_address] = value;
  endfunction

  // a controller reset may cut a transaction anywhere, so the bench sets
  // allow_abort around its resets and the model only counts what it saw
  function automatic void error(input string message);
    if (allow_abort) begin
      aborted++;
      if (verbose) $display("%0t hyperram_model: %s (reset window)", $time, message);
    end else if (count_only) begin
      errors++;
      if (verbose) $display("%0t hyperram_model: %s (expected)", $time, message);
    end else begin
      errors++;
      fail({"hyperram_model: ", message});
    end
  endfunction

  // zero-width pulses come from simulation models of the output registers,
  // which a device pin would never see, so CS# and CK are filtered by 50 ps
  logic cs_n_seen = 1'b1;
  logic ck_seen = 1'b0;

  always @(cs_n) begin
    automatic logic level = cs_n;
    #0.05;
    if (cs_n === level) cs_n_seen = level;
  end

  always @(ck) begin
    automatic logic level = ck;
    #0.05;
    if (ck === level) ck_seen = level;
  end

  // input timing
  realtime last_edge = -1000.0;
  realtime last_rise = -1000.0;
  realtime last_dq_change = -1000.0;
  realtime last_rwds_change = -1000.0;
  realtime cs_rise_time = -1000.0;
  realtime reset_fall_time = -1000.0;
  realtime reset_rise_time = -1000.0;
  bit      dq_sampled = 1'b0;
  bit      rwds_sampled = 1'b0;

  always @(dq) begin
    if (dq_sampled && !dq_enable && $realtime - last_edge < T_HOLD)
      error($sformatf("DQ changed %.2f ns after a CK edge (hold %.2f ns)", $realtime - last_edge, T_HOLD));
    last_dq_change = $realtime;
  end

  always @(rwds) begin
    if (rwds_sampled && !rwds_enable && $realtime - last_edge < T_HOLD)
      error($sformatf("RWDS changed %.2f ns after a CK edge (hold %.2f ns)", $realtime - last_edge, T_HOLD));
    last_rwds_change = $realtime;
  end

  always @(ck) begin
    #0.5;
    if (ck_n !== ~ck) error("CK# is not the complement of CK");
  end

  always @(negedge reset_n) begin
    reset_fall_time = $realtime;
    if (!cs_n_seen) error("RESET# asserted while CS# is low");
  end

  always @(posedge reset_n) begin
    reset_rise_time = $realtime;
    if ($realtime - reset_fall_time < T_RESET_PULSE)
      error($sformatf("RESET# pulse of %.1f ns is shorter than %.1f ns",
                      $realtime - reset_fall_time, T_RESET_PULSE));
  end

  always @(reset_n)
    if (!reset_n) begin
      cr0 = CR0_DEFAULT;
      cr1 = CR1_DEFAULT;
      cr0_written = 1'b0;
    end

  // chip select low time
  int unsigned transaction_id = 0;

  always @(negedge cs_n_seen) begin
    automatic int unsigned id = transaction_id;
    #(CS_LOW_MAX);
    if (!cs_n_seen && id == transaction_id)
      error($sformatf("CS# low for more than %.0f ns", CS_LOW_MAX));
  end

  // transactions
  initial begin
    forever begin
      @(negedge cs_n_seen);
      transaction();
      transaction_id++;
    end
  end

  task automatic release_bus();
    #(data_delay());
    dq_enable = 1'b0;
    rwds_enable = 1'b0;
  endtask

  // DQ is invalid for skew either side of each RWDS edge, as at the device
  // pins. A bench can delay the RWDS edges by rwds_lag to stand in for the
  // clock-network insertion delay of the capture clock, which the primitive
  // models of the FPGA leave out.
  realtime skew = T_SKEW;
  realtime rwds_lag = 0.0;

  // CK-to-data delay as the controller's pins see it, CK output and data
  // return included, moving at drift ns per ms from drift_start and held
  // between delay_low and delay_high
  realtime delay = T_CKD;
  realtime drift = 0.0;
  realtime drift_start = 0.0;
  realtime delay_low = 0.0;
  realtime delay_high = 20.0;

  // DQ bits that the device leaves at 0 in reads
  logic [7:0] stuck_low = '0;

  initial begin
    int value_ps;
    if ($value$plusargs("hram_skew_ps=%d", value_ps)) skew = value_ps / 1000.0;
    if ($value$plusargs("rwds_lag_ps=%d", value_ps)) rwds_lag = value_ps / 1000.0;
    if ($value$plusargs("hram_delay_ps=%d", value_ps)) delay = value_ps / 1000.0;
    if ($value$plusargs("hram_drift_ps_per_ms=%d", value_ps)) drift = value_ps / 1000.0;
  end

  function automatic realtime data_delay();
    realtime value;
    value = delay + drift * ($realtime - drift_start) / 1.0e6;
    return value < delay_low ? delay_low : value > delay_high ? delay_high : value;
  endfunction

  // the delay starts moving from its value now
  function automatic void set_drift(input realtime ns_per_ms, input realtime low, input realtime high);
    delay = data_delay();
    drift_start = $realtime;
    drift = ns_per_ms;
    delay_low = low;
    delay_high = high;
  endfunction

  function automatic void set_delay(input realtime ns);
    delay = ns;
    drift = 0.0;
    drift_start = $realtime;
  endfunction

  // each byte is driven by its own forked process with its own copies, because
  // at a delay above a half period less the skew a byte is still being driven
  // when the next one starts
  task automatic drive_read_byte(input logic [7:0] data, input logic level);
    fork
      begin
        automatic logic [7:0] value = data & ~stuck_low;
        automatic realtime    now = data_delay();
        #(now - skew);
        dq_value = ~value & ~stuck_low;
        #(2.0 * skew);
        dq_value = value;
      end
      begin
        automatic logic    strobe = level;
        automatic realtime now = data_delay();
        #(now + rwds_lag);
        rwds_value = strobe;
        rwds_edges++;
      end
    join_none
  endtask

  task automatic transaction();
    logic [47:0]  ca;
    int           edge_index;
    int           data_start;
    int           data_edges;
    bit           is_read, is_register, is_linear;
    int unsigned  word_address;
    int unsigned  byte_address;
    logic [15:0]  register_value;
    logic [7:0]   sample;
    realtime      cs_fall_time;
    bit           decoded;

    cs_fall_time = $realtime;
    ca = '0;
    edge_index = 0;
    data_edges = 0;
    data_start = 6;
    decoded = 1'b0;
    is_read = 1'b0;
    is_register = 1'b0;
    register_value = '0;

    if ($realtime < T_POWER_UP)
      error($sformatf("CS# asserted %.0f ns after power-up, %.0f ns needed", $realtime, T_POWER_UP));
    if (!reset_n) error("CS# asserted while RESET# is low");
    else if ($realtime - reset_rise_time < T_RESET_RECOVERY)
      error($sformatf("CS# asserted %.1f ns after RESET# rose", $realtime - reset_rise_time));
    if (ck_seen !== 1'b0) error("CS# fell while CK was not low");
    // 1 ps allowed for the rounding of realtime sums
    if (cs_fall_time - cs_rise_time < CS_HIGH_MIN - 0.001)
      error($sformatf("CS# high for only %.1f ns between transactions", cs_fall_time - cs_rise_time));

    forever begin
      @(posedge ck_seen or negedge ck_seen or posedge cs_n_seen);
      if (cs_n_seen) break;

      // clock checks
      if ((edge_index % 2 == 0) != (ck_seen == 1'b1)) error("CK edge out of order");
      if (ck_seen == 1'b1) begin
        if (edge_index > 0 && $realtime - last_rise < CK_PERIOD_MIN)
          error($sformatf("CK period %.2f ns is below %.2f ns", $realtime - last_rise, CK_PERIOD_MIN));
        last_rise = $realtime;
      end
      dq_sampled = edge_index < 6 || (decoded && !is_read && edge_index >= data_start);
      rwds_sampled = decoded && !is_read && !is_register && edge_index >= data_start;
      if (dq_sampled && $realtime - last_dq_change < T_SETUP)
        error($sformatf("DQ changed %.2f ns before a CK edge (setup %.2f ns)",
                        $realtime - last_dq_change, T_SETUP));
      if (rwds_sampled && $realtime - last_rwds_change < T_SETUP)
        error($sformatf("RWDS changed %.2f ns before a CK edge (setup %.2f ns)",
                        $realtime - last_rwds_change, T_SETUP));
      last_edge = $realtime;

      // command and address
      if (edge_index < 6) begin
        ca = {ca[39:0], dq};
        if (edge_index == 5) begin
          decoded = 1'b1;
          is_read = ca[47];
          is_register = ca[46];
          is_linear = ca[45];
          word_address = {ca[44:16], ca[2:0]};
          if (ca[15:3] != 0) error($sformatf("reserved CA bits set in %h", ca));
          if (is_register && !is_read) begin
            data_start = 6;
          end else begin
            data_start = 6 + (cr0[3] ? 4 : 2) * latency_of(cr0);
            if (!is_register) begin
              if (!is_linear) error($sformatf("wrapped burst requested in CA %h", ca));
              if (word_address >= WORDS) error($sformatf("address %h beyond the device", word_address));
              if (REQUIRE_CR0 && !cr0_written) error("memory access before the CR0 write");
            end
          end
          if (verbose)
            $display("%0t hyperram_model: CA %h %s %s word %h", $time, ca, is_read ? "read" : "write",
                     is_register ? "register" : "memory", word_address);
        end

      // latency
      end else if (edge_index < data_start) begin
        if (is_read && edge_index >= data_start - 2 && dq !== 8'h00)
          error("DQ driven by the controller during read latency");
        if (is_read && edge_index == data_start - 1) begin
          if (rwds !== 1'b0) error("RWDS driven by the controller during read latency");
          fork
            begin
              #(data_delay());
              rwds_value = 1'b0;
              rwds_enable = 1'b1;
            end
          join_none
        end

      // data
      end else begin
        byte_address = 2 * word_address + data_edges;
        if (is_read) begin
          if (edge_index == data_start) begin
            dq_enable = 1'b1;
            if (!is_register) reads++;
          end
          if (is_register) sample = register_byte(word_address, data_edges);
          else sample = peek(byte_address % (2 * WORDS));
          if (!is_register && byte_address >= 2 * WORDS) error("read burst ran past the end of the device");
          drive_read_byte(sample, ck_seen);
          if (!is_register) read_bytes++;
        end else if (is_register) begin
          if (data_edges < 2) register_value = {register_value[7:0], dq};
          if (data_edges == 2) error("register write longer than one word");
        end else begin
          if (edge_index == data_start) writes++;
          if (rwds === 1'b0) begin
            if (byte_address >= 2 * WORDS) error("write burst ran past the end of the device");
            else poke(byte_address, dq);
          end
          write_bytes++;
        end
        data_edges++;
      end

      edge_index++;
    end

    // end of transaction
    cs_rise_time = $realtime;
    dq_sampled = 1'b0;
    rwds_sampled = 1'b0;
    if (ck_seen !== 1'b0) error("CS# rose while CK was high");
    if ($realtime - cs_fall_time > CS_LOW_MAX)
      error($sformatf("CS# low for %.1f ns", $realtime - cs_fall_time));
    if (edge_index < 6) error($sformatf("abort: CS# rose during the command (%0d edges)", edge_index));
    else if (edge_index < data_start) error("abort: CS# rose before the data phase");
    else if (data_edges % 2 != 0) error("abort: CS# rose in the middle of a word");

    if (decoded && is_register && !is_read && data_edges >= 2) begin
      register_writes++;
      if (word_address == 32'h800) begin
        cr0 = register_value;
        cr0_written = 1'b1;
        check_cr0(register_value);
      end else if (word_address == 32'h801) begin
        cr1 = register_value;
      end else begin
        error($sformatf("register write to unknown address %h", word_address));
      end
    end

    if (keep_log && decoded) begin
      transaction_t entry;
      entry.read = is_read;
      entry.register_space = is_register;
      entry.word_address = word_address;
      entry.data_edges = data_edges;
      entry.cut = allow_abort;
      log.push_back(entry);
    end

    if (dq_enable || rwds_enable) release_bus();
  endtask

  function automatic int latency_of(input logic [15:0] value);
    case (value[7:4])
      4'b0000: return 5;
      4'b0001: return 6;
      4'b0010: return 7;
      4'b1110: return 3;
      4'b1111: return 4;
      default: return 6;
    endcase
  endfunction

  function automatic logic [7:0] register_byte(input int unsigned address, input int index);
    logic [15:0] value;
    case (address)
      32'h000: value = ID0;
      32'h001: value = ID1;
      32'h800: value = cr0;
      32'h801: value = cr1;
      default: value = 16'h0000;
    endcase
    return index % 2 == 0 ? value[15:8] : value[7:0];
  endfunction

  function automatic void check_cr0(input logic [15:0] value);
    if (verbose) $display("%0t hyperram_model: CR0 = %h", $time, value);
    if (!value[15]) error($sformatf("CR0 %h enters deep power down", value));
    if (value[11:8] != 4'hF) error($sformatf("CR0 %h clears reserved bits 11:8", value));
    if (!value[3]) error($sformatf("CR0 %h selects variable latency, fixed is required", value));
    if (value[7:4] > 4'b0010 && value[7:4] < 4'b1110)
      error($sformatf("CR0 %h has a reserved latency code", value));
    else if (latency_of(value) != LATENCY_CLOCKS)
      error($sformatf("CR0 %h sets %0d latency clocks, %0d expected", value, latency_of(value),
                      LATENCY_CLOCKS));
  endfunction

endmodule
