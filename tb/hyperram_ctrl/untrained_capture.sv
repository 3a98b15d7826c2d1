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

  always @(posedge hyperram_ctrl.clk) strobe_errors += hyperram_ctrl.ev_strobe_error;

  final
    if ($test$plusargs("untrained")) $display("hyperram_untrained: %0d reads with strobe errors", strobe_errors);
endmodule

bind hyperram_ctrl hyperram_untrained u_untrained ();
