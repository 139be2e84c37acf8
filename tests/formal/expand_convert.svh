  // ----------------------------------------------------------------------------
  // expand_convert.svh -- conversion row count held while it runs
  // ----------------------------------------------------------------------------

  // The design's copy holds convert_rows at 1 + 30 zero_multiplicity while a
  // conversion runs, but for the first cycle of a reset. Proved on the unit
  // under the same reset and restart rules by make invariant-proof-convert_hold.
  reg [1:0] convert_reset_history = 2'b00;
  always @(posedge clk) convert_reset_history <= {convert_reset_history[0], rst_n};
  always @(*) begin
    if (cycle >= 8'd2 && convert_reset_history != 2'b10 && gold_convert_active_0)
      assume (gold_convert_rows_6_0 == 7'd1 + 7'd30 * 7'(gold_x_zero_multiplicity));
  end

  // row count and last row equal in both copies where they are read
  always @(*) begin
    if (cycle >= 8'd2 && gold_convert_active_0) assert (gold_convert_rows_6_0 == gate_convert_rows_6_0);
    if (cycle >= 8'd2 && gold_convert_out_valid_0) assert (gold_convert_out_last_0 == gate_convert_out_last_0);
  end
