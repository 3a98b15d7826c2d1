// the read capture held at its reset setting (every tap 0, alignment 0), as if
// training were left out, for the cases that must fail outside that setting's
// window
module hyperram_untrained;
  int unsigned strobe_errors = 0;

  initial
    if ($test$plusargs("untrained")) begin
      force hyperram_ctrl.delay_load_n = '0;
      force hyperram_ctrl.alignment = '0;
    end

  // a failing bench ends in $fatal, where final blocks do not run, so the
  // count is printed as it passes 1, 10, 100 and so on
  int unsigned next_report = 1;

  always @(posedge hyperram_ctrl.clk)
    if (hyperram_ctrl.ev_strobe_error) begin
      strobe_errors++;
      if (strobe_errors == next_report && $test$plusargs("untrained")) begin
        $display("hyperram_untrained: %0d reads with strobe errors", strobe_errors);
        next_report *= 10;
      end
    end
endmodule

bind hyperram_ctrl hyperram_untrained u_untrained ();
