module eth_event_sync #(
  parameter int COUNT_BITS = 5
) (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic event_a,
  input  logic clk_b,
  input  logic rst_b_n,
  output logic event_b
);
  // events cross as a running count, so events on back-to-back cycles are
  // all delivered, one per clk_b cycle, as long as fewer than 2^COUNT_BITS wait
  logic [COUNT_BITS-1:0] count_a, count_b, taken;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n)     count_a <= '0;
    else if (event_a) count_a <= count_a + 1'b1;

  gray_sync #(.WIDTH(COUNT_BITS)) u_gray (
    .clk_a(clk_a), .rst_a_n(rst_a_n), .value_a(count_a),
    .clk_b(clk_b), .rst_b_n(rst_b_n), .value_b(count_b)
  );

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) begin
      taken   <= '0;
      event_b <= 1'b0;
    end else begin
      event_b <= taken != count_b;
      if (taken != count_b) taken <= taken + 1'b1;
    end
endmodule
