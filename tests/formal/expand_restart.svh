  // ----------------------------------------------------------------------------
  // expand_restart.svh -- restart only at or right after the finish
  // ----------------------------------------------------------------------------

  // The candidate unit raises list_done in C_RELEASE, which it enters while
  // the expansion is finished and leaves one cycle after the restart, so
  // restart is high with finished or on the cycle after a restart.
  // Proved on the candidate unit by make candidate-release-proof.
  reg restart_before = 1'b0;
  always @(posedge clk) restart_before <= restart && rst_n;
  always @(*) begin
    if (cycle >= 8'd2 && restart) assume (gold_finished || restart_before);
  end
