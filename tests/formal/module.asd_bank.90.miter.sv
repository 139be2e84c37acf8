  // A fresh xo_coef of the design equals the read register between loads,
  // which the mutant loads on every cycle.
  always @(*) begin
    if (cycle >= 8'd2 && coef_fresh && !tag_valid[1]) begin
      assert (gold_xo_coef_179_0[137:0] == {gold_read_row_137_92, gold_read_row_91_46, gold_read_row_45_0});
      assert (gold_xo_coef_179_0[179:138] == gold_read_row_183_138[41:0]);
    end
  end
