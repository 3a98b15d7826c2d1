module ram_dp_outreg_compare #(parameter int REFERENCE_DELAY = 2);
  logic        clk = 1'b0;
  logic        we = 1'b0, re = 1'b0;
  logic [10:0] waddr = '0, raddr = '0;
  logic [31:0] wdata = '0, rdata, expected;
  int          errors = 0, compared = 0;
  bit          collide;

  ram_dp_outreg #(.WIDTH(32), .DEPTH(2048)) u_ram (
    .wclk(clk), .we, .waddr, .wdata, .rclk(clk), .re, .raddr, .rdata
  );

  // reference: the word read when re was high, REFERENCE_DELAY edges after its address
  logic [31:0] reference [2048];
  logic [31:0] latch, staged;

  always @(posedge clk) begin
    if (we) reference[waddr] <= wdata;
    if (re) latch <= reference[raddr];
    staged <= latch;
  end

  assign expected = REFERENCE_DELAY == 2 ? staged : latch;

  always #5 clk = !clk;

  // both outputs are compared on every edge once each word has been written
  bit checking = 1'b0;

  always @(posedge clk)
    if (checking) begin
      compared++;
      if (rdata !== expected) begin
        errors++;
        if (errors <= 5) $display("ram_dp_outreg_compare: read %h, expected %h", rdata, expected);
      end
    end

  initial begin
    collide = $test$plusargs("collide") != 0;

    // fill
    for (int address = 0; address < 2048; address++) begin
      @(negedge clk);
      we = 1'b1; waddr = 11'(address); wdata = $urandom;
    end
    @(negedge clk);
    we = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1'b1;

    // random reads and writes, never on one address in one cycle
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      we = $urandom_range(0, 1) == 1;
      re = $urandom_range(0, 3) != 0;
      waddr = 11'($urandom);
      raddr = $urandom_range(0, 3) == 0 ? waddr + 1'b1 : 11'($urandom);
      if (raddr == waddr) raddr = raddr + 1'b1;
      wdata = $urandom;
    end
    if (collide) begin
      @(negedge clk);
      we = 1'b1; re = 1'b1; raddr = waddr;
    end
    @(negedge clk);
    we = 1'b0; re = 1'b0;
    repeat (3) @(negedge clk);
    $display("ram_dp_outreg_compare: %0d passed, %0d failed", compared - errors, errors);
    if (errors != 0) $fatal(1, "ram_dp_outreg_compare: output differs from the reference");
    $display("ram_dp_outreg_compare: done");
    $finish;
  end
endmodule
