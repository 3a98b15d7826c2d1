module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit READY_REGISTERED = 1'b0,
  parameter bit RESET_DATA = 1'b1
) (
  input  logic                wclk,
  input  logic                wrst_n,
  input  logic                wvalid,
  output logic                wready,
  input  logic [WIDTH-1:0]    wdata,
  output logic [DEPTH_LOG2:0] wlevel,

  input  logic                rclk,
  input  logic                rrst_n,
  output logic                rvalid,
  input  logic                rready,
  output logic [WIDTH-1:0]    rdata
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    for (int bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++)
      result[bit_index] = ^(value >> bit_index);
    return result;
  endfunction

  logic [DEPTH_LOG2:0] wbin, wgray, rgray_w, rbin_w;
  logic [DEPTH_LOG2:0] rbin, rgray, wgray_r;

  // write side
  logic                write;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_rgray (.clk(wclk), .rst_n(wrst_n), .d(rgray), .q(rgray_w));

  assign rbin_w = from_gray(rgray_w);
  assign wlevel = wbin - rbin_w;
  // a registered ready takes the level compare off the write enable. It is set
  // from the level before the current write and a read pointer one cycle old,
  // so it can refuse the last entry.
  if (READY_REGISTERED) begin : g_ready_registered
    logic [DEPTH_LOG2:0] read_count, level;
    logic                ready;

    assign level = wbin - read_count;

    always_ff @(posedge wclk or negedge wrst_n)
      if (!wrst_n) begin
        read_count <= '0;
        ready      <= 1'b0;
      end else begin
        read_count <= rbin_w;
        ready      <= level < (DEPTH_LOG2 + 1)'(DEPTH - 1);
      end

    assign wready = ready;
  end else begin : g_ready_direct
    assign wready = wrst_n && wlevel != DEPTH[DEPTH_LOG2:0];
  end

  assign write = wvalid && wready;

  always_ff @(posedge wclk)
    if (write) memory[wbin[DEPTH_LOG2-1:0]] <= wdata;

  always_ff @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (write) begin
      wbin  <= wbin + 1'b1;
      wgray <= to_gray(wbin + 1'b1);
    end

  // read side with a fetch stage and an output register
  logic [WIDTH-1:0]    fetched;
  logic                fetched_valid, fetch, advance;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_wgray (.clk(rclk), .rst_n(rrst_n), .d(wgray), .q(wgray_r));

  assign advance = fetched_valid && (!rvalid || rready);
  assign fetch   = (rgray != wgray_r) && (!fetched_valid || advance);

  always_ff @(posedge rclk)
    if (fetch) fetched <= memory[rbin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      rbin          <= '0;
      rgray         <= '0;
      fetched_valid <= 1'b0;
      rvalid        <= 1'b0;
    end else begin
      if (fetch) begin
        rbin  <= rbin + 1'b1;
        rgray <= to_gray(rbin + 1'b1);
      end
      fetched_valid <= fetch || (fetched_valid && !advance);
      if (advance)     rvalid <= 1'b1;
      else if (rready) rvalid <= 1'b0;
    end

  if (RESET_DATA) begin : g_data_reset
    always_ff @(posedge rclk or negedge rrst_n)
      if (!rrst_n)      rdata <= '0;
      else if (advance) rdata <= fetched;
  end else begin : g_data
    always_ff @(posedge rclk)
      if (advance) rdata <= fetched;
  end
endmodule
