  // ----------------------------------------------------------------------------
  // expand_convert.svh -- conversion row count held while it runs
  // ----------------------------------------------------------------------------

  // Helper assertions of the design's copy. While a conversion runs, no load
  // or finish changes the degrees, so the row count that the mutant reloads
  // stays the one taken at the start. The cycle after a reset is left out,
  // because the reset branch keeps the conversion active for that cycle.
  reg reset_before = 1'b0;
  always @(posedge clk) reset_before <= rst_n;
  always @(*) begin
    if (cycle >= 8'd3 && reset_before && gold_convert_active_0) begin
      assert (gold_state_4_0 != 5'd0 && gold_state_4_0 != 5'd16 && !gold_top_valid_0);
      assert (gold_convert_rows_6_0 == gate_convert_rows_6_0);
    end
    if (cycle >= 8'd3 && gold_convert_out_valid_0) assert (gold_convert_out_last_0 == gate_convert_out_last_0);
  end
