module reg_counters #(
  parameter int COUNT = 144
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [COUNT-1:0] events,

  input  logic             host_valid,
  input  logic             host_clear,
  input  logic [7:0]       host_index,
  output logic             host_done,
  output logic [31:0]      host_value
);
  typedef enum logic [1:0] {SWEEP, HOST_READ, HOST_CLEAR} kind_t;

  typedef struct packed {
    logic [7:0] index;
    kind_t      kind;
    logic       stored;
  } slot_t;

  localparam int GROUPS = (COUNT + 15) / 16;

  // host request, held until its slot is taken
  logic       host_pending, host_pending_clear;
  logic [7:0] host_pending_index;

  // slot pipeline: slot is the counter captured this cycle, stage1 and stage2 follow it
  slot_t      slot, stage1, stage2, next_slot;
  logic       slot_valid, stage1_valid, stage2_valid, next_valid;
  logic [7:0] sweep_index;
  logic       first_pass;
  logic       take_host;

  // a counter is read again only after its write-back, so the next slot avoids
  // the two counters still in flight
  function automatic logic in_flight(input logic [7:0] index);
    return (slot_valid && slot.index == index) || (stage1_valid && stage1.index == index);
  endfunction

  always_comb begin
    take_host        = host_pending && !first_pass && !in_flight(host_pending_index);
    next_valid       = take_host || !in_flight(sweep_index);
    next_slot.index  = take_host ? host_pending_index : sweep_index;
    if (!take_host)              next_slot.kind = SWEEP;
    else if (host_pending_clear) next_slot.kind = HOST_CLEAR;
    else                         next_slot.kind = HOST_READ;
    next_slot.stored = take_host || !first_pass;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          host_pending <= 1'b0;
    else if (host_valid) host_pending <= 1'b1;
    else if (take_host)  host_pending <= 1'b0;

  always_ff @(posedge clk)
    if (host_valid) begin
      host_pending_clear <= host_clear;
      host_pending_index <= host_index;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sweep_index <= '0;
      first_pass  <= 1'b1;
    end else if (next_valid && next_slot.kind == SWEEP) begin
      if (sweep_index == 8'(COUNT - 1)) begin
        sweep_index <= '0;
        first_pass  <= 1'b0;
      end else begin
        sweep_index <= sweep_index + 8'd1;
      end
    end

  // pending counts, cleared synchronously so that clear and enable map onto the
  // flip-flop's own LSR and CE. The event of the capture cycle goes with the capture.
  logic [7:0] pending [COUNT];
  logic       clearing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clearing <= 1'b1;
    else        clearing <= 1'b0;

  for (genvar index = 0; index < COUNT; index++) begin : gen_pending
    always_ff @(posedge clk)
      if (clearing || (slot_valid && slot.index == 8'(index))) pending[index] <= '0;
      else if (events[index])                                  pending[index] <= pending[index] + 8'd1;
  end

  // capture in two mux levels, sixteen counters per group
  logic [7:0] group_pending [GROUPS];
  logic       group_event [GROUPS];

  always_ff @(posedge clk)
    for (int group = 0; group < GROUPS; group++) begin
      group_pending[group] <= '0;
      group_event[group]   <= 1'b0;
      for (int member = 0; member < 16; member++)
        if (group * 16 + member < COUNT && slot.index[3:0] == 4'(member)) begin
          group_pending[group] <= pending[group * 16 + member];
          group_event[group]   <= events[group * 16 + member];
        end
    end

  // counter memory
  logic [31:0] stored, stored_held, write_value;
  logic [8:0]  increment;

  ram_dp #(.WIDTH(32), .DEPTH(256)) u_memory (
    .wclk(clk), .we(stage2_valid), .waddr(stage2.index), .wdata(write_value),
    .rclk(clk), .re(slot_valid), .raddr(slot.index), .rdata(stored)
  );

  assign write_value = stage2.kind == HOST_CLEAR ? 32'd0
                     : (stage2.stored ? stored_held : 32'd0) + {23'd0, increment};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      host_done    <= 1'b0;
    end else begin
      slot_valid   <= next_valid;
      stage1_valid <= slot_valid;
      stage2_valid <= stage1_valid;
      host_done    <= stage2_valid && stage2.kind == HOST_READ;
    end

  always_ff @(posedge clk) begin
    slot        <= next_slot;
    stage1      <= slot;
    stage2      <= stage1;
    increment   <= {1'b0, group_pending[stage1.index[7:4]]} + {8'd0, group_event[stage1.index[7:4]]};
    stored_held <= stored;
    if (stage2_valid && stage2.kind == HOST_READ) host_value <= write_value;
  end
endmodule
