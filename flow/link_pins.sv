module link_pins (
  input  logic [0:0] link_clk,
  input  logic [0:0] link_data,
  input  logic       core_clk,
  input  logic       rst_n,
  output logic [3:0] probe
);
  import c2rx_pkg::*;

  logic      msg_valid, aligned, ev_framing, ev_command, ev_overflow, ev_crossing_drop;
  link_msg_t msg;

  link_rx #(.LINK(0)) u_link (
    .pad_clk(link_clk[0]), .pad_data(link_data[0]), .cap_rst_n(rst_n),
    .clk(core_clk), .rst_n(rst_n),
    .msg_valid(msg_valid), .msg(msg), .aligned(aligned),
    .ev_framing(ev_framing), .ev_command(ev_command), .ev_overflow(ev_overflow),
    .ev_crossing_drop(ev_crossing_drop)
  );

  // fold the message into a few pins so that nothing is optimized away
  always_ff @(posedge core_clk)
    probe <= {^msg, msg_valid, aligned, ev_framing ^ ev_command ^ ev_overflow ^ ev_crossing_drop};
endmodule
