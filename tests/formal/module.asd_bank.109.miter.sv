  `include "row_step_held.vh"

  always @(*) begin
    if (step_read) assume (step_ready);
    if (step_ready) assert (gold_row_step_9_0 == gate_row_step_9_0);
  end
