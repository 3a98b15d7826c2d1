`timescale 1ns/1ps

module tb_spi_regs_spec #(
  parameter int VARIANT = 0
);
  import c2rx_pkg::*;
  import tb_report_pkg::*;

  localparam int GROUPS = VARIANT == 0 ? 1 : 3;
  localparam logic [31:0] ID_VALUE = VARIANT == 0 ? 32'hC2A0_0001 : 32'hC2B0_0001;

  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_BUILD = 16'h004;
  localparam logic [15:0] ADDR_SOFT_RESET = 16'h008;
  localparam logic [15:0] ADDR_STATUS = 16'h00C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h014;
  localparam logic [15:0] ADDR_SLICE_CONFIG = 16'h018;
  localparam logic [15:0] ADDR_TS_COUNTER_LO = 16'h020;
  localparam logic [15:0] ADDR_TS_COUNTER_HI = 16'h024;
  localparam logic [15:0] ADDR_TIME_BASE_LO = 16'h028;
  localparam logic [15:0] ADDR_TIME_BASE_HI = 16'h02C;
  localparam logic [15:0] ADDR_TS_COMMAND = 16'h030;
  localparam logic [15:0] ADDR_OWN_MAC_HI = 16'h0A0;
  localparam logic [15:0] ADDR_OWN_MAC_LO = 16'h0A4;
  localparam logic [15:0] ADDR_OWN_IP = 16'h0A8;
  localparam logic [15:0] ADDR_COUNTER = 16'h400;

  function automatic logic [15:0] group_address(input int group, input int offset);
    return 16'(16'h040 + 16'h20 * group + offset);
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  logic                  spi_sck = 1'b0;
  logic                  spi_cs_n = 1'b1;
  logic                  spi_mosi = 1'b0;
  logic                  spi_miso;
  logic                  irq;
  logic [NUM_EVENTS-1:0] events = '0;
  logic [31:0]           status = '0;
  logic [47:0]           ts_counter;
  logic [47:0]           time_base = '0;
  logic                  ts_busy = 1'b0;
  logic [11:0]           soft_reset;
  logic [5:0]            slice_enable;
  logic [1:0]            slice_group [6];
  logic [21:0]           group_delay [3];
  logic [31:0]           dest_ip [3];
  logic [15:0]           dest_port [3];
  logic [15:0]           src_port [3];
  logic [47:0]           dest_mac [3];
  logic [2:0]            group_enable;
  logic [2:0]            rtp_enable;
  logic [47:0]           own_mac;
  logic [31:0]           own_ip;
  logic                  ts_command_valid;
  logic [3:0]            ts_command;
  logic                  ev_refused;

  spi_regs dut (
    .variant(VARIANT != 0),
    .clk(clk), .rst_n(rst_n), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .irq(irq), .events(events), .status(status), .ts_counter(ts_counter),
    .time_base(time_base), .ts_busy(ts_busy), .soft_reset(soft_reset), .slice_enable(slice_enable),
    .slice_group(slice_group), .group_delay(group_delay), .dest_ip(dest_ip), .dest_port(dest_port),
    .src_port(src_port), .dest_mac(dest_mac), .group_enable(group_enable), .rtp_enable(rtp_enable),
    .own_mac(own_mac), .own_ip(own_ip), .ts_command_valid(ts_command_valid), .ts_command(ts_command),
    .ev_refused(ev_refused),
    .mdio_start(), .mdio_read(), .mdio_phy_address(), .mdio_register_address(), .mdio_write_data(),
    .mdio_busy(1'b0), .mdio_read_data(16'h0), .mdio_no_response(1'b0), .phy_reset()
  );

  logic [15:0] unused_addresses [$] = '{16'h01C, 16'h034, 16'h03C, 16'h0AC, 16'h0FC, 16'h3FC,
                                        16'h640, 16'h7FC, 16'h800, 16'hFFFC};

  // SPI host, mode 0
  realtime half_period = 40.0;
  bit      flip_expected;
  int      reads_done = 0;

  // CS_N reaches the MISO flip-flop through the two synchronizer stages, so
  // MISO may stay high for 3 cycles after CS_N rises
  int cs_high_cycles = 0;

  always @(posedge clk) begin
    cs_high_cycles = spi_cs_n ? cs_high_cycles + 1 : 0;
    if (cs_high_cycles > 3 && spi_miso && rst_n) fail("MISO high while CS_N is high");
  end

  task automatic spi_byte(input logic [7:0] out_value, output logic [7:0] in_value);
    for (int index = 7; index >= 0; index--) begin
      spi_mosi = out_value[index];
      #(half_period);
      spi_sck = 1'b1;
      in_value[index] = spi_miso;
      #(half_period);
      spi_sck = 1'b0;
    end
  endtask

  // SCK is asynchronous to core_clk, so every frame starts at a random phase
  // that never meets a clock edge exactly
  task automatic frame_begin();
    @(posedge clk);
    #($urandom_range(1, 8) + 0.5);
    spi_cs_n = 1'b0;
    #(half_period);
  endtask

  task automatic frame_end();
    #(half_period);
    spi_cs_n = 1'b1;
    #(2 * half_period);
  endtask

  task automatic write_words(input logic [15:0] address, input logic [31:0] values [$]);
    logic [7:0] ignored;
    frame_begin();
    spi_byte(8'h00, ignored);
    spi_byte(address[15:8], ignored);
    spi_byte(address[7:0], ignored);
    foreach (values[index])
      for (int part = 3; part >= 0; part--) spi_byte(values[index][8 * part +: 8], ignored);
    frame_end();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    write_words(address, {value});
  endtask

  // the core_clk cycle count at the 24th rising SCK edge
  longint request_cycle;

  task automatic read_words(input logic [15:0] address, input int count, output logic [31:0] values [$]);
    logic [7:0] ignored, value;
    logic [31:0] word;
    values.delete();
    frame_begin();
    spi_byte(8'h80, ignored);
    spi_byte(address[15:8], ignored);
    for (int index = 7; index >= 0; index--) begin
      spi_mosi = address[index];
      #(half_period);
      spi_sck = 1'b1;
      if (index == 0) request_cycle = cycle;
      #(half_period);
      spi_sck = 1'b0;
    end
    spi_byte(8'h00, ignored);
    for (int index = 0; index < count; index++) begin
      for (int part = 3; part >= 0; part--) begin
        spi_byte(8'h00, value);
        word[8 * part +: 8] = value;
      end
      values.push_back(word);
    end
    frame_end();
    reads_done++;
    if (flip_expected && reads_done == 3 && values.size() > 0) values[0][7] = ~values[0][7];
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] values [$];
    read_words(address, 1, values);
    value = values[0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string what,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) == (want & mask), $sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address,
                                                     value, want, mask));
  endtask

  // event and refusal monitors
  int  refusals = 0;
  int  command_count = 0;
  logic [3:0] last_command;
  int  soft_pulse_cycles = 0;
  int  soft_pulse_longest = 0;
  longint cycle = 0;
  longint event_count [NUM_EVENTS];
  longint count_history [$];
  int  history_index = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      refusals += ev_refused;
      if (ts_command_valid) begin
        command_count++;
        last_command = ts_command;
      end
      if (soft_reset[0]) soft_pulse_cycles++;
      else if (soft_pulse_cycles > 0) begin
        soft_pulse_longest = soft_pulse_cycles;
        soft_pulse_cycles = 0;
      end
    end
    for (int index = 0; index < NUM_EVENTS; index++) event_count[index] += events[index];
    if (history_index >= 0) count_history.push_back(event_count[history_index]);
  end

  task automatic pulse_event(input int index, input int times = 1);
    repeat (times) begin
      @(posedge clk);
      #0.1;
      events[index] = 1'b1;
      @(posedge clk);
      #0.1;
      events[index] = 1'b0;
    end
  endtask

  task automatic restart_unit();
    #3.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int index = 0; index < NUM_EVENTS; index++) event_count[index] = 0;
    refusals = 0;
    command_count = 0;
    repeat (200) @(posedge clk);
  endtask

  // reset values and outputs
  task automatic reset_values();
    status = 32'h0003_A5F7;
    ts_counter_set = 48'h1234_89AB_CDEF;
    time_base = 48'h0000_0001_2345_6780;
    repeat (5) @(posedge clk);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_BUILD, 32'h0001_0000, "BUILD");
    expect_register(ADDR_SOFT_RESET, 32'h0, "SOFT_RESET reset value");
    expect_register(ADDR_STATUS, status, "STATUS");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_register(ADDR_SLICE_CONFIG, 32'h0000_003F, "SLICE_CONFIG reset value");
    expect_register(ADDR_TS_COUNTER_HI, 32'h0, "TS_COUNTER_HI before any LO read");
    expect_register(ADDR_TS_COUNTER_LO, ts_counter[31:0], "TS_COUNTER_LO");
    expect_register(ADDR_TS_COUNTER_HI, {16'h0, ts_counter[47:32]}, "TS_COUNTER_HI after LO");
    expect_register(ADDR_TIME_BASE_HI, 32'h0, "TIME_BASE_HI before any LO read");
    expect_register(ADDR_TIME_BASE_LO, {time_base[31:4], 4'h0}, "TIME_BASE_LO");
    expect_register(ADDR_TIME_BASE_HI, {16'h0, time_base[47:32]}, "TIME_BASE_HI after LO");
    expect_register(ADDR_TS_COMMAND, 32'h0, "TS_COMMAND reads 0");
    for (int g = 0; g < 3; g++) begin
      bit present;
      present = g < GROUPS;
      expect_register(group_address(g, 0), present ? 32'd202_500 : 32'h0, $sformatf("GROUP_DELAY %0d", g));
      expect_register(group_address(g, 4), present ? 32'hEF00_0001 + g : 32'h0, $sformatf("GROUP_DEST_IP %0d", g));
      expect_register(group_address(g, 8), present ? {16'(5000 + g), 16'(5000 + g)} : 32'h0,
                      $sformatf("GROUP_PORTS %0d", g));
      expect_register(group_address(g, 12), present ? (g == 0 ? 32'h3 : 32'h2) : 32'h0,
                      $sformatf("GROUP_CONTROL %0d", g), 32'h3);
      expect_register(group_address(g, 16), present ? 32'h0000_0100 : 32'h0, $sformatf("GROUP_DEST_MAC_HI %0d", g));
      expect_register(group_address(g, 20), present ? 32'h5E00_0001 + g : 32'h0, $sformatf("GROUP_DEST_MAC_LO %0d", g));
      check(group_delay[g] == (present ? 22'd202_500 : 22'd0), $sformatf("group_delay[%0d] output %0d", g,
                                                                        group_delay[g]));
      check(dest_ip[g] == (present ? 32'hEF00_0001 + g : 32'h0), $sformatf("dest_ip[%0d] output %h", g, dest_ip[g]));
      check(dest_port[g] == (present ? 16'(5000 + g) : 16'h0) && src_port[g] == dest_port[g],
            $sformatf("ports[%0d] outputs %0d %0d", g, dest_port[g], src_port[g]));
      check(dest_mac[g] == (present ? 48'h0100_5E00_0001 + g : 48'h0), $sformatf("dest_mac[%0d] output %h", g,
                                                                                 dest_mac[g]));
    end
    check(group_enable == 3'b001 && rtp_enable == (VARIANT == 0 ? 3'b001 : 3'b111),
          $sformatf("group_enable %b and rtp_enable %b at reset", group_enable, rtp_enable));
    expect_register(ADDR_OWN_MAC_HI, 32'h0000_0200, "OWN_MAC_HI");
    expect_register(ADDR_OWN_MAC_LO, 32'h0000_0001, "OWN_MAC_LO");
    expect_register(ADDR_OWN_IP, 32'hC0A8_0164, "OWN_IP");
    check(own_mac == 48'h0200_0000_0001 && own_ip == 32'hC0A8_0164, "own address outputs at reset");
    check(slice_enable == 6'h3F && soft_reset == 12'h0, "slice_enable and soft_reset outputs at reset");
    for (int index = 0; index < NUM_EVENTS; index += 17)
      expect_register(16'(ADDR_COUNTER + 4 * index), 32'h0, $sformatf("COUNTER[%0d] at reset", index));
    foreach (unused_addresses[index]) expect_register(unused_addresses[index], 32'h0, "unused address");
  endtask

  // access types
  task automatic access_types();
    logic [31:0] values [$];
    write_register(ADDR_ID, 32'h1111_1111);
    write_register(ADDR_BUILD, 32'h2222_2222);
    write_register(ADDR_STATUS, 32'h3333_3333);
    write_register(ADDR_TS_COUNTER_LO, 32'h4444_4444);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_BUILD, 32'h0001_0000, "BUILD after a write");
    expect_register(ADDR_STATUS, status, "STATUS after a write");
    foreach (unused_addresses[index]) write_register(unused_addresses[index], 32'hFFFF_FFFF);
    foreach (unused_addresses[index]) expect_register(unused_addresses[index], 32'h0, "unused address after a write");
    check(refusals == 0, $sformatf("%0d refusals for writes to read-only and unused addresses", refusals));

    write_register(ADDR_IRQ_ENABLE, 32'h0000_000A);
    expect_register(ADDR_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE", 32'hF);
    write_register(ADDR_OWN_IP, 32'h0A00_0002);
    expect_register(ADDR_OWN_IP, 32'h0A00_0002, "OWN_IP");
    write_words(ADDR_OWN_MAC_HI, {32'h0000_0AB1, 32'h2233_4455});
    read_words(ADDR_OWN_MAC_HI, 3, values);
    check(values[0][15:0] == 16'h0AB1 && values[1] == 32'h2233_4455 && values[2] == 32'h0A00_0002,
          $sformatf("burst write and read of the own address: %h %h %h", values[0], values[1], values[2]));
    repeat (2) @(posedge clk);
    check(own_mac == 48'h0AB1_2233_4455 && own_ip == 32'h0A00_0002, $sformatf("own address outputs %h %h", own_mac,
                                                                              own_ip));
    // an unknown command byte and a word cut short have no effect
    begin
      logic [7:0] ignored;
      frame_begin();
      spi_byte(8'h40, ignored);
      spi_byte(8'h00, ignored);
      spi_byte(8'hA8, ignored);
      for (int part = 3; part >= 0; part--) spi_byte(8'h5A, ignored);
      frame_end();
      frame_begin();
      spi_byte(8'h00, ignored);
      spi_byte(8'h00, ignored);
      spi_byte(8'hA8, ignored);
      for (int part = 3; part >= 1; part--) spi_byte(8'hA5, ignored);
      frame_end();
    end
    expect_register(ADDR_OWN_IP, 32'h0A00_0002, "OWN_IP after a bad command byte and a short word");
    // address wrap at 16 bits
    read_words(16'hFFFC, 2, values);
    check(values[1] == ID_VALUE, $sformatf("burst read wrapping past 0xFFFC returns %h at 0x0000", values[1]));
  endtask

  // GROUP_DELAY limits (R1)
  task automatic delay_limits();
    int refusals_before;
    for (int g = 0; g < 3; g++) begin
      logic [31:0] tries [$];
      bit          accepted [$];
      logic [31:0] held;
      tries = '{32'd177_188, 32'd236_250, 32'd237_938, 32'd177_187, 32'd236_251, 32'h8002_B434, 32'd0, 32'd200_000};
      accepted = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      held = g < GROUPS ? 32'd202_500 : 32'd0;
      foreach (tries[index]) begin
        refusals_before = refusals;
        write_register(group_address(g, 0), tries[index]);
        repeat (4) @(posedge clk);
        if (g < GROUPS) begin
          if (accepted[index]) held = tries[index];
          check(refusals == refusals_before + (accepted[index] ? 0 : 1),
                $sformatf("GROUP_DELAY %0d write of %0d: %0d refusals, expected %0d", g, tries[index],
                          refusals - refusals_before, accepted[index] ? 0 : 1));
        end else begin
          check(refusals == refusals_before, $sformatf("GROUP_DELAY %0d of a group the variant lacks refused", g));
        end
        expect_register(group_address(g, 0), held, $sformatf("GROUP_DELAY %0d after writing %0d", g, tries[index]));
        check(group_delay[g] == held[21:0], $sformatf("group_delay[%0d] output %0d, expected %0d", g, group_delay[g],
                                                      held));
      end
    end
  endtask

  // counters count, clear, index mapping and atomic reads
  task automatic counters();
    int          indices [$];
    logic [31:0] value;
    longint      low, high;
    indices = '{slice_event(0, EV_LINK_FRAMING), slice_event(3, EV_PACKET_IN), slice_event(5, EV_CROSSING_DROP),
                group_event(2, EV_GROUP_GAP), group_event(1, EV_GROUP_JITTER), global_event(EV_DEC_XRESET)};
    foreach (indices[index]) pulse_event(indices[index], 3 + index);
    repeat (200) @(posedge clk);
    foreach (indices[index]) begin
      expect_register(16'(ADDR_COUNTER + 4 * indices[index]), 32'(3 + index),
                      $sformatf("COUNTER[%0d] after %0d events", indices[index], 3 + index));
      read_register(16'(ADDR_COUNTER + 4 * (indices[index] + 1)), value);
      check(value == 32'(event_count[indices[index] + 1]),
            $sformatf("COUNTER[%0d] next to a counting one reads %0d", indices[index] + 1, value));
    end
    for (int index = NUM_EVENTS; index < 144; index++)
      expect_register(16'(ADDR_COUNTER + 4 * index), 32'h0, $sformatf("COUNTER[%0d] beyond the events", index));
    write_register(16'(ADDR_COUNTER + 4 * indices[1]), 32'h0);
    repeat (10) @(posedge clk);
    expect_register(16'(ADDR_COUNTER + 4 * indices[1]), 32'h0, "counter after a clear");
    expect_register(16'(ADDR_COUNTER + 4 * indices[2]), 32'd5, "neighbour of a cleared counter");

    // one event per cycle while the counter is read: the value must be the
    // count of one cycle shortly after the request, across low byte carries
    history_index = indices[4];
    count_history.delete();
    fork
      begin
        @(posedge clk);
        #0.1;
        events[indices[4]] = 1'b1;
      end
    join
    for (int attempt = 0; attempt < 6; attempt++) begin
      repeat ($urandom_range(3, 40)) @(posedge clk);
      read_register(16'(ADDR_COUNTER + 4 * indices[4]), value);
      low = 0;
      high = 0;
      // counts seen from 1 to 12 cycles after the request edge
      begin
        longint base_cycle, offset;
        base_cycle = cycle - count_history.size();
        offset = request_cycle - base_cycle;
        if (offset + 12 < count_history.size() && offset >= 0) begin
          low = count_history[offset];
          high = count_history[offset + 12];
        end
      end
      check(value >= low && value <= high && high > 0,
            $sformatf("counter read under load returned %0d, the count ran from %0d to %0d around the request",
                      value, low, high));
    end
    #0.1;
    events[indices[4]] = 1'b0;
    history_index = -1;

    // the 48-bit counter read as LO then HI while it carries into bit 32
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic [31:0] low_word, high_word;
      longint      set_cycle, first, last, seen, low_request;
      @(posedge clk);
      #0.1;
      ts_counter_set = 48'h0000_FFFF_FFFF - 48'(205 - 2 * attempt);
      @(posedge clk);
      #0.1;
      counter_running = 1'b1;
      set_cycle = cycle;
      read_register(ADDR_TS_COUNTER_LO, low_word);
      low_request = request_cycle;
      read_register(ADDR_TS_COUNTER_HI, high_word);
      counter_running = 1'b0;
      first = longint'(48'h0000_FFFF_FFFF - 48'(205 - 2 * attempt)) + (low_request - set_cycle);
      seen = longint'({high_word[15:0], low_word});
      last = first + 12;
      check(seen >= first && seen <= last, $sformatf("TS_COUNTER read as %h, expected %h to %h", seen, first, last));
    end
  endtask

  bit counter_running = 1'b0;

  logic [47:0] ts_counter_set = '0;

  always @(posedge clk) ts_counter <= counter_running ? ts_counter + 1 : ts_counter_set;

  // IRQ_STATUS sources, RW1C and the irq output
  task automatic interrupts();
    write_register(ADDR_IRQ_STATUS, 32'hF);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing", 32'hF);
    pulse_event(slice_event(4, EV_ABSENT));
    pulse_event(slice_event(1, EV_RING_OVERFLOW));
    pulse_event(global_event(EV_HRAM_XRESET));
    repeat (4) @(posedge clk);
    expect_register(ADDR_IRQ_STATUS, 32'hE, "IRQ_STATUS after absent, overflow and crossing reset events", 32'hF);
    check(!irq, "irq with IRQ_ENABLE 0");
    write_register(ADDR_IRQ_ENABLE, 32'h4);
    repeat (2) @(posedge clk);
    check(irq, "irq with an enabled bit set");
    write_register(ADDR_IRQ_STATUS, 32'h4);
    repeat (2) @(posedge clk);
    check(!irq, "irq after its bit was cleared");
    expect_register(ADDR_IRQ_STATUS, 32'hA, "IRQ_STATUS after writing 1 to bit 2", 32'hF);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(group_address(0, 0), 32'd100);
    repeat (2) @(posedge clk);
    check(irq, "irq after a refused write with bit 0 enabled");
    expect_register(ADDR_IRQ_STATUS, 32'hB, "IRQ_STATUS after a refused write", 32'hF);
    write_register(ADDR_IRQ_STATUS, 32'hF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all", 32'hF);
    check(!irq, "irq after clearing all");
  endtask

  // SOFT_RESET, TS_COMMAND and SLICE_CONFIG
  task automatic commands_and_config();
    int refusals_before, commands_before;
    write_register(ADDR_SOFT_RESET, 32'h0000_0001);
    repeat (40) @(posedge clk);
    check(soft_pulse_longest == 16, $sformatf("soft_reset[0] pulse of %0d cycles, expected 16", soft_pulse_longest));
    expect_register(ADDR_SOFT_RESET, 32'h0, "SOFT_RESET bit 0 reads 0", 32'h1);
    write_register(ADDR_SOFT_RESET, 32'h0000_0554);
    expect_register(ADDR_SOFT_RESET, 32'h0000_0554, "SOFT_RESET level bits");
    check(soft_reset == 12'h554, $sformatf("soft_reset output %h", soft_reset));
    write_register(ADDR_SOFT_RESET, 32'hFFFF_FAAA);
    expect_register(ADDR_SOFT_RESET, 32'h0000_0AAA, "SOFT_RESET level bits up to 11");
    check(soft_reset == 12'hAAA, $sformatf("soft_reset output %h", soft_reset));
    write_register(ADDR_SOFT_RESET, 32'h0);
    check(soft_reset == 12'h0, "soft_reset output after clearing");

    refusals_before = command_count;
    write_register(ADDR_TS_COMMAND, 32'd9);
    repeat (4) @(posedge clk);
    check(command_count == refusals_before + 1 && last_command == CMD_TS_START, "TS_COMMAND 9 sends TS_START");
    refusals_before = refusals;
    commands_before = command_count;
    write_register(ADDR_TS_COMMAND, 32'd7);
    ts_busy = 1'b1;
    write_register(ADDR_TS_COMMAND, 32'd8);
    ts_busy = 1'b0;
    repeat (4) @(posedge clk);
    check(command_count == commands_before && refusals == refusals_before + 2,
          $sformatf("TS_COMMAND 7 and a command while busy: %0d refusals and %0d commands, expected 2 and 0",
                    refusals - refusals_before, command_count - commands_before));
    expect_register(ADDR_TS_COMMAND, 32'h0, "TS_COMMAND reads 0");

    refusals_before = refusals;
    write_register(ADDR_SLICE_CONFIG, {14'h0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 6'h2D});
    repeat (2) @(posedge clk);
    if (VARIANT == 0) begin
      expect_register(ADDR_SLICE_CONFIG, 32'h0000_002D, "SLICE_CONFIG in variant A");
      check(slice_enable == 6'h2D, $sformatf("slice_enable output %h", slice_enable));
    end else begin
      expect_register(ADDR_SLICE_CONFIG, {14'h0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 6'h2D}, "SLICE_CONFIG in variant B");
      check(slice_enable == 6'h2D && slice_group[1] == 2'd2 && slice_group[5] == 2'd1,
            $sformatf("slice outputs %h %0d %0d", slice_enable, slice_group[1], slice_group[5]));
      write_register(ADDR_SLICE_CONFIG, {14'h0, 2'd3, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 6'h3F});
      expect_register(ADDR_SLICE_CONFIG, {14'h0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 6'h2D},
                      "SLICE_CONFIG after a refused group value of 3");
      check(refusals == refusals_before + 1, "SLICE_CONFIG with group 3 refused once");
    end
    if (VARIANT == 0) check(refusals == refusals_before, "SLICE_CONFIG group bits refused in variant A");

    for (int g = 0; g < 3; g++) begin
      write_register(group_address(g, 12), 32'h0000_0001);
      write_register(group_address(g, 4), 32'h0A0B_0C00 + g);
    end
    repeat (2) @(posedge clk);
    check(group_enable == (VARIANT == 0 ? 3'b001 : 3'b111) && rtp_enable == 3'b000,
          $sformatf("group_enable %b and rtp_enable %b after GROUP_CONTROL writes", group_enable, rtp_enable));
    for (int g = 0; g < 3; g++) begin
      logic [31:0] address;
      address = g < GROUPS ? 32'h0A0B_0C00 + g : 32'h0;
      check(dest_ip[g] == address, $sformatf("dest_ip[%0d] output %h after its write, expected %h", g, dest_ip[g],
                                             address));
      expect_register(group_address(g, 4), address, $sformatf("GROUP_DEST_IP %0d after its write", g));
    end
  endtask

  // destination addresses of every group
  logic [31:0] ip_written [3];
  logic [31:0] ports_written [3];
  logic [31:0] mac_high_written [3];
  logic [31:0] mac_low_written [3];

  task automatic write_group_addresses(input int g, input logic [31:0] ip, input logic [31:0] ports,
                                       input logic [31:0] mac_high, input logic [31:0] mac_low);
    write_register(group_address(g, 4), ip);
    write_register(group_address(g, 8), ports);
    write_register(group_address(g, 16), mac_high);
    write_register(group_address(g, 20), mac_low);
    ip_written[g] = ip;
    ports_written[g] = ports;
    mac_high_written[g] = mac_high;
    mac_low_written[g] = mac_low;
  endtask

  task automatic expect_group_addresses(input string what);
    repeat (2) @(posedge clk);
    for (int g = 0; g < 3; g++) begin
      bit          present;
      logic [31:0] ip, ports, mac_high, mac_low;
      logic [47:0] mac;
      present = g < GROUPS;
      ip = present ? ip_written[g] : 32'h0;
      ports = present ? ports_written[g] : 32'h0;
      mac_high = present ? {16'h0, mac_high_written[g][15:0]} : 32'h0;
      mac_low = present ? mac_low_written[g] : 32'h0;
      mac = {mac_high[15:0], mac_low};

      check(dest_ip[g] == ip, $sformatf("%s: dest_ip[%0d] output %h, expected %h", what, g, dest_ip[g], ip));
      check(dest_port[g] == ports[31:16], $sformatf("%s: dest_port[%0d] output %h, expected %h", what, g,
                                                    dest_port[g], ports[31:16]));
      check(src_port[g] == ports[15:0], $sformatf("%s: src_port[%0d] output %h, expected %h", what, g, src_port[g],
                                                  ports[15:0]));
      check(dest_mac[g] == mac, $sformatf("%s: dest_mac[%0d] output %h, expected %h", what, g, dest_mac[g], mac));

      expect_register(group_address(g, 4), ip, $sformatf("%s: GROUP_DEST_IP %0d", what, g));
      expect_register(group_address(g, 8), ports, $sformatf("%s: GROUP_PORTS %0d", what, g));
      expect_register(group_address(g, 16), mac_high, $sformatf("%s: GROUP_DEST_MAC_HI %0d", what, g));
      expect_register(group_address(g, 20), mac_low, $sformatf("%s: GROUP_DEST_MAC_LO %0d", what, g));
    end
  endtask

  // Group 1 is changed alone and then held while groups 0 and 2 change, because
  // a write that also lands in a neighbour is hidden once the neighbour is
  // written again.
  task automatic group_addresses();
    logic [31:0] ip [3], ports [3], mac_high [3], mac_low [3];
    int          refusals_before;
    ip = '{32'hEF5A_0F01, 32'hEFA5_3C02, 32'hEF0F_C303};
    ports = '{32'h5A3C_0F96, 32'hC3A5_96F0, 32'h0FF0_A55A};
    mac_high = '{32'h9E37_A5C3, 32'h4B1D_3CA5, 32'hE1F0_5AA5};
    mac_low = '{32'h0102_5EA5, 32'h3C5A_C396, 32'hF00F_6699};
    refusals_before = refusals;

    for (int g = 0; g < 3; g++) write_group_addresses(g, ip[g], ports[g], mac_high[g], mac_low[g]);
    expect_group_addresses("group addresses written");

    write_group_addresses(1, ~ip[1], ~ports[1], ~mac_high[1], ~mac_low[1]);
    expect_group_addresses("group 1 addresses complemented");

    write_group_addresses(2, ~ip[2], ~ports[2], ~mac_high[2], ~mac_low[2]);
    write_group_addresses(0, ~ip[0], ~ports[0], ~mac_high[0], ~mac_low[0]);
    expect_group_addresses("group 0 and 2 addresses complemented");

    check(refusals == refusals_before, $sformatf("%0d refusals for group address writes", refusals - refusals_before));
  endtask

  task automatic group_addresses_at_reset();
    for (int g = 0; g < 3; g++) begin
      ip_written[g] = 32'hEF00_0001 + g;
      ports_written[g] = {16'(5000 + g), 16'(5000 + g)};
      mac_high_written[g] = 32'h0000_0100;
      mac_low_written[g] = 32'h5E00_0001 + g;
    end
    expect_group_addresses("group addresses after a core reset");
  endtask

  // core reset: a frame running at the release is ignored, a frame starting in
  // the first cycle after the release is served
  task automatic reset_and_frames();
    logic [7:0] ignored;
    write_register(ADDR_OWN_IP, 32'h0101_0101);
    #3.0;
    rst_n = 1'b0;
    frame_begin();
    spi_byte(8'h00, ignored);
    spi_byte(8'h00, ignored);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    spi_byte(8'hA8, ignored);
    for (int part = 3; part >= 0; part--) spi_byte(8'h77, ignored);
    frame_end();
    expect_register(ADDR_OWN_IP, 32'hC0A8_0164, "OWN_IP after a frame that ran across the reset release");

    write_register(ADDR_IRQ_ENABLE, 32'h5);
    #3.0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #(half_period);
    for (int index = 0; index < 3; index++)
      spi_byte(index == 2 ? 8'hA8 : 8'h00, ignored);
    for (int part = 3; part >= 0; part--) spi_byte(8'h0A + part, ignored);
    frame_end();
    expect_register(ADDR_OWN_IP, 32'h0D0C_0B0A, "OWN_IP written by a frame starting in the first cycle after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE back to its reset value", 32'hF);
  endtask

  int time_limit_us;

  initial begin
    bench_name = VARIANT == 0 ? "spi_regs_spec_a" : "spi_regs_spec_b";
    flip_expected = $test$plusargs("flip_expected");
    for (int index = 0; index < NUM_EVENTS; index++) event_count[index] = 0;
    #20.0;
    restart_unit();
    reset_values();
    access_types();
    delay_limits();
    counters();
    interrupts();
    commands_and_config();
    group_addresses();
    half_period = 200.0;
    expect_register(ADDR_ID, ID_VALUE, "ID at a slow SCK");
    half_period = 40.0;
    reset_and_frames();
    group_addresses_at_reset();
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 20000;
    #(time_limit_us * 1000.0);
    time_out(bench_name);
  end

endmodule
