`timescale 1ns/1ps

// management interface of a PHY after IEEE 802.3 clause 22
module mdio_phy_model #(
  parameter logic [4:0]  ADDRESS      = 5'd1,
  parameter logic [15:0] ID_HIGH      = 16'h0D1E,
  parameter logic [15:0] ID_LOW       = 16'hA5C1,
  parameter realtime     OUTPUT_DELAY = 300.0,
  parameter realtime     READY_TIME   = 1000.0
) (
  input  wire  mdc,
  inout  wire  mdio,
  input  wire  reset_n,
  input  logic link_up
);
  import tb_report_pkg::*;

  // limits of clause 22.2.2.13 and 22.3.4
  localparam realtime MDC_HIGH_MIN   = 160.0;
  localparam realtime MDC_LOW_MIN    = 160.0;
  localparam realtime MDC_PERIOD_MIN = 400.0;
  localparam realtime SETUP_MIN      = 10.0;
  localparam realtime HOLD_MIN       = 10.0;

  localparam logic [15:0] CONTROL_RESET = 16'h1140;
  localparam logic [15:0] STATUS_FIXED  = 16'h7949;
  localparam logic [15:0] ADVERTISE     = 16'h01E1;

  logic [15:0] registers [32];
  logic        link_latched;

  // counters the bench reads
  int writes = 0;
  int reads = 0;
  int foreign = 0;

  function automatic logic [15:0] read_value(input logic [4:0] index);
    if (index == 5'd1) return STATUS_FIXED | {10'd0, link_up, 2'b0, link_latched, 2'b0};
    return registers[index];
  endfunction

  task automatic defaults();
    for (int index = 0; index < 32; index++) registers[index] = '0;
    registers[0] = CONTROL_RESET;
    registers[2] = ID_HIGH;
    registers[3] = ID_LOW;
    registers[4] = ADVERTISE;
    link_latched = link_up;
  endtask

  initial defaults();

  // link status latches low until it is read
  always @(negedge link_up) link_latched = 1'b0;

  // line driver: the PHY drives only the turnaround zero and read data
  logic drive = 1'b0;
  logic drive_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;

  // reset and ready time
  realtime ready_at = 0.0;

  always @(negedge reset_n) begin
    defaults();
    drive = 1'b0;
  end

  always @(posedge reset_n) ready_at = $realtime + READY_TIME;

  // clock and station timing
  realtime last_rise = -1.0e9, last_fall = -1.0e9, last_change = -1.0e9;
  logic    phy_changing = 1'b0;

  always @(posedge mdc) begin
    if ($realtime - last_rise < MDC_PERIOD_MIN && last_rise >= 0.0)
      fail($sformatf("MDC period %.1f ns under %.1f ns", $realtime - last_rise, MDC_PERIOD_MIN));
    if ($realtime - last_fall < MDC_LOW_MIN && last_fall >= 0.0)
      fail($sformatf("MDC low for %.1f ns", $realtime - last_fall));
    if (!drive && $realtime - last_change < SETUP_MIN)
      fail($sformatf("MDIO changed %.1f ns before the MDC rising edge", $realtime - last_change));
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < MDC_HIGH_MIN)
      fail($sformatf("MDC high for %.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // a PHY answering a read may change the line right after the edge
  logic answering = 1'b0;

  always @(mdio) begin
    if (!phy_changing && !drive && !answering && $realtime - last_rise < HOLD_MIN)
      fail($sformatf("MDIO changed %.1f ns after the MDC rising edge", $realtime - last_rise));
    last_change = $realtime;
  end

  // a line held low by someone else while this PHY drives a one
  always @(posedge mdc)
    if (drive && drive_value && mdio !== 1'b1) fail("MDIO pulled low while the PHY drives it high");

  // frame decoder, one bit per MDC rising edge
  typedef enum {UNSYNCED, IDLE, START, OPCODE, PHY, REGISTER, TURNAROUND, DATA} state_t;

  state_t      state = UNSYNCED;
  int          ones = 0;
  int          position = 0;
  logic [1:0]  opcode;
  logic [4:0]  phy_field, register_field;
  logic [15:0] data_field;
  logic        addressed;
  logic        next_drive, next_value;

  always @(posedge mdc) begin
    logic line;
    line = mdio === 1'b0 ? 1'b0 : 1'b1;
    next_drive = drive;
    next_value = drive_value;
    answering = 1'b0;

    if (!reset_n || $realtime < ready_at) begin
      state = UNSYNCED;
      ones = 0;
      next_drive = 1'b0;
    end else begin
      case (state)
        // 32 ones synchronize the PHY, and later frames may follow a single idle bit
        UNSYNCED: begin
          ones = line ? ones + 1 : 0;
          if (ones >= 32) state = IDLE;
        end
        IDLE:
          if (!line) state = START;
        START: begin
          if (line) begin
            state = OPCODE;
            position = 0;
          end else begin
            fail("start field not 01");
            state = UNSYNCED;
            ones = 0;
          end
        end
        OPCODE: begin
          opcode[1 - position] = line;
          position++;
          if (position == 2) begin
            state = PHY;
            position = 0;
          end
        end
        PHY: begin
          phy_field[4 - position] = line;
          position++;
          if (position == 5) begin
            state = REGISTER;
            position = 0;
          end
        end
        REGISTER: begin
          register_field[4 - position] = line;
          position++;
          if (position == 5) begin
            state = TURNAROUND;
            position = 0;
            addressed = phy_field == ADDRESS;
            if (!addressed) foreign++;
            if (opcode != 2'b10 && opcode != 2'b01) begin
              fail($sformatf("opcode %b", opcode));
              state = UNSYNCED;
              ones = 0;
            end
            if (opcode == 2'b10 && addressed) begin
              data_field = read_value(register_field);
              if (register_field == 5'd1) link_latched = link_up;
            end
          end
        end
        // a read is answered with a zero in the second turnaround bit
        TURNAROUND: begin
          if (opcode == 2'b10 && position == 0 && !line) fail("MDIO low in the first turnaround bit of a read");
          if (opcode == 2'b01 && line != (position == 0))
            fail($sformatf("write turnaround bit %0d is %b", position, line));
          if (opcode == 2'b10 && addressed) begin
            next_drive = 1'b1;
            next_value = position == 0 ? 1'b0 : data_field[15];
          end
          position++;
          if (position == 2) begin
            state = DATA;
            position = 0;
          end
        end
        DATA: begin
          if (opcode == 2'b01) data_field[15 - position] = line;
          position++;
          if (opcode == 2'b10 && addressed) begin
            if (position < 16) next_value = data_field[15 - position];
            else next_drive = 1'b0;
          end
          if (position == 16) begin
            state = IDLE;
            answering = opcode == 2'b10;
            if (opcode == 2'b10 && addressed) reads++;
            if (opcode == 2'b01 && addressed) begin
              writes++;
              if (register_field == 5'd0 && data_field[15]) defaults();
              else if (register_field == 5'd0 || register_field > 5'd3) registers[register_field] = data_field;
            end
          end
        end
        default: ;
      endcase
      if (opcode == 2'b10 && (state == TURNAROUND || state == DATA)) answering = 1'b1;
    end
  end

  // the PHY's output changes OUTPUT_DELAY after the rising edge
  always @(posedge mdc) begin
    #(OUTPUT_DELAY);
    if (next_drive != drive || next_value != drive_value) begin
      phy_changing = 1'b1;
      drive = next_drive && reset_n;
      drive_value = next_value;
      #0.001;
      phy_changing = 1'b0;
    end
  end
endmodule
