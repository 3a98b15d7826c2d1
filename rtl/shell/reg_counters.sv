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

  // own reset copy, so that the reset reaches the counters' registers from
  // beside them and not from the far side of the register file
  logic counter_rst_n;

  keep_register #(.NAME("counter_reset")) u_reset (.clk, .rst_n, .d(1'b1), .q(counter_rst_n));

  // host request, held until its slot is taken
  logic       host_pending, host_pending_clear;
  logic [7:0] host_pending_index;

  // slot pipeline: slot is the counter chosen this cycle, stage1 to stage4 follow it
  slot_t      slot, stage1, stage2, stage3, stage4, next_slot;
  logic       slot_valid, stage1_valid, stage2_valid, stage3_valid, stage4_valid, next_valid;
  logic [7:0] sweep_index;
  logic       first_pass;
  logic       take_host;

  // a counter is read again only after its write-back, so the next slot avoids
  // the two counters whose read comes before that write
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

  always_ff @(posedge clk or negedge counter_rst_n)
    if (!counter_rst_n)  host_pending <= 1'b0;
    else if (host_valid) host_pending <= 1'b1;
    else if (take_host)  host_pending <= 1'b0;

  always_ff @(posedge clk)
    if (host_valid) begin
      host_pending_clear <= host_clear;
      host_pending_index <= host_index;
    end

  always_ff @(posedge clk or negedge counter_rst_n)
    if (!counter_rst_n) begin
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

  always_ff @(posedge clk or negedge counter_rst_n)
    if (!counter_rst_n) clearing <= 1'b1;
    else        clearing <= 1'b0;

  // The groups of sixteen counters lie near their event sources, spread over
  // the die, so each group takes its own registered copy of the slot and
  // captures in stage1, and the group select is an OR behind a register.
  logic [3:0] pick_member [GROUPS];
  logic       pick_here [GROUPS], pick_late [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : gen_pick
    keep_register #(.WIDTH(5), .NAME("counter_pick"), .RESET(1'b0)) u_pick (
      .clk, .rst_n(counter_rst_n),
      .d({slot_valid && slot.index[7:4] == 4'(group), slot.index[3:0]}),
      .q({pick_here[group], pick_member[group]})
    );
  end

  for (genvar index = 0; index < COUNT; index++) begin : gen_pending
    always_ff @(posedge clk)
      if (clearing || (pick_here[index / 16] && pick_member[index / 16] == 4'(index % 16)))
        pending[index] <= '0;
      else if (events[index])
        pending[index] <= pending[index] + 8'd1;
  end

  logic [7:0] group_pending [GROUPS];
  logic       group_event [GROUPS];
  logic [8:0] group_sum [GROUPS];

  always_ff @(posedge clk)
    for (int group = 0; group < GROUPS; group++) begin
      pick_late[group]     <= pick_here[group];
      group_pending[group] <= '0;
      group_event[group]   <= 1'b0;
      for (int member = 0; member < 16; member++)
        if (group * 16 + member < COUNT && pick_member[group] == 4'(member)) begin
          group_pending[group] <= pending[group * 16 + member];
          group_event[group]   <= events[group * 16 + member];
        end
      group_sum[group] <= pick_late[group] ? {1'b0, group_pending[group]} + {8'd0, group_event[group]} : '0;
    end

  // counter memory
  logic [31:0] stored, stored_held, write_value;
  logic [8:0]  increment;

  // read in stage2, so that the value is held in stage4 beside its write
  ram_dp #(.WIDTH(32), .DEPTH(256)) u_memory (
    .wclk(clk), .we(stage4_valid), .waddr(stage4.index), .wdata(write_value),
    .rclk(clk), .re(stage2_valid), .raddr(stage2.index), .rdata(stored)
  );

  assign write_value = stage4.kind == HOST_CLEAR ? 32'd0
                     : (stage4.stored ? stored_held : 32'd0) + {23'd0, increment};

  always_ff @(posedge clk or negedge counter_rst_n)
    if (!counter_rst_n) begin
      slot_valid   <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      host_done    <= 1'b0;
    end else begin
      slot_valid   <= next_valid;
      stage1_valid <= slot_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      host_done    <= stage4_valid && stage4.kind == HOST_READ;
    end

  always_ff @(posedge clk) begin
    slot        <= next_slot;
    stage1      <= slot;
    stage2      <= stage1;
    stage3      <= stage2;
    stage4      <= stage3;
    stored_held <= stored;
    if (stage4_valid && stage4.kind == HOST_READ) host_value <= write_value;
  end

  logic [8:0] selected;

  always_comb begin
    selected = '0;
    for (int group = 0; group < GROUPS; group++)
      selected |= group_sum[group];
  end

  always_ff @(posedge clk)
    increment <= selected;
endmodule
