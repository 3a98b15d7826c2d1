module ram_dp_collision;
  logic       clk = 1'b0;
  logic       we = 1'b0, re = 1'b0;
  logic [3:0] waddr = '0, raddr = '0;
  logic [7:0] wdata = '0, rdata;
  bit         collide;

  ram_dp #(.WIDTH(8), .DEPTH(16), .NO_COLLISION(1'b1)) u_ram (
    .wclk(clk), .we, .waddr, .wdata, .rclk(clk), .re, .raddr, .rdata
  );

  always #5 clk = !clk;

  initial begin
    collide = $test$plusargs("collide") != 0;

    // write 3 and read 2 together, then read 3
    @(negedge clk);
    we = 1'b1; waddr = 4'd3; wdata = 8'h5A;
    re = 1'b1; raddr = collide ? 4'd3 : 4'd2;
    @(negedge clk);
    we = 1'b0; raddr = 4'd3;
    @(negedge clk);
    if (rdata != 8'h5A) $fatal(1, "read back %h", rdata);
    $display("ram_dp_collision: done");
    $finish;
  end
endmodule
