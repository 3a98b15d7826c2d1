// bound into hyperram_ctrl to measure trainings and tracking rounds in
// hram_clk cycles
module hyperram_train_timing;
  longint cycle = 0, load_at = -1, run_left_at = -1, claimed_at = -1;
  int     trainings = 0, training_min = 0, training_max = 0;
  int     rounds = 0, hold_min = 0, hold_max = 0, claimed_min = 0, claimed_max = 0;
  int     length, hold, claimed;
  string  state, state_last = "";

  always @(posedge hyperram_ctrl.hram_clk) begin
    cycle++;
    state = hyperram_ctrl.train_state.name();
    if (state != state_last) begin
      if (state == "T_LOAD") begin
        load_at     = cycle;
        run_left_at = -1;
      end
      if (state_last == "T_RUN") run_left_at = cycle;
      if (state_last == "T_CLAIM" && state != "T_LOAD") claimed_at = cycle;
      if (state_last == "T_CLAIM" && state == "T_LOAD") run_left_at = -1;
      if (state == "T_RUN" && load_at >= 0) begin
        length = int'(cycle - load_at);
        training_min = trainings == 0 || length < training_min ? length : training_min;
        training_max = length > training_max ? length : training_max;
        trainings++;
        load_at     = -1;
        run_left_at = -1;
      end else if (state == "T_RUN" && run_left_at >= 0) begin
        hold    = int'(cycle - run_left_at);
        claimed = int'(cycle - claimed_at);
        hold_min    = rounds == 0 || hold < hold_min ? hold : hold_min;
        hold_max    = hold > hold_max ? hold : hold_max;
        claimed_min = rounds == 0 || claimed < claimed_min ? claimed : claimed_min;
        claimed_max = claimed > claimed_max ? claimed : claimed_max;
        rounds++;
        run_left_at = -1;
      end
      state_last = state;
    end
  end

  final begin
    $display("train_timing: %0d trainings of %0d to %0d cycles", trainings, training_min, training_max);
    $display("train_timing: %0d rounds, %0d to %0d cycles from leaving T_RUN, %0d to %0d from the claim", rounds,
             hold_min, hold_max, claimed_min, claimed_max);
  end
endmodule

bind hyperram_ctrl hyperram_train_timing u_train_timing ();
