module boundary_rx #(
  parameter int WIDTH = 32,
  parameter int RELAYS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_ready,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  // words that can still arrive after link_ready falls: the one in the
  // receive register, the one on the link and the one the sender issues,
  // and two for each relay stage, one on the way out and one on the way back
  localparam int IN_FLIGHT = 3 + 2 * RELAYS;

  // twice the round trip, so a steady stream never waits for link_ready
  localparam int DEPTH = 1 << $clog2(2 * (IN_FLIGHT + 1));
  localparam int THRESHOLD = DEPTH - IN_FLIGHT - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic                    valid_q;
  logic [WIDTH-1:0]        data_q;
  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] head, tail;
  logic [COUNT_BITS-1:0]   count, count_next;
  logic                    push, pop;

  assign push = valid_q;
  assign pop  = out_valid && out_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  assign out_valid = count != 0;
  assign out_data  = entries[tail];

  always_ff @(posedge clk) begin
    data_q <= link_data;
    if (push) entries[head] <= data_q;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q    <= 1'b0;
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      link_ready <= 1'b0;
    end else begin
      valid_q    <= link_valid;
      head       <= head + POINTER_BITS'(push);
      tail       <= tail + POINTER_BITS'(pop);
      count      <= count_next;
      // this cycle's pop is left out, so that the consumer's ready does not
      // reach link_ready; it can only fall a cycle early or rise a cycle late
      link_ready <= count + COUNT_BITS'(push) <= COUNT_BITS'(THRESHOLD);
    end
endmodule
