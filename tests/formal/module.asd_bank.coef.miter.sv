  // xo_coef compared only while fresh
  wire [7:0] tag_valid = gold_x_u_ctrl_tag_valid;
  wire [7:0] tag_pass  = gold_x_u_ctrl_tag_pass;
  wire       coef_fresh;

  formal_coef_fresh u_coef_fresh (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_valid (tag_valid[2]),
    .fresh     (coef_fresh)
  );

  // ==========================================================================
  // Stage invariants
  // ==========================================================================
  // Each data register of a pass row is equal in both copies while the row
  // tag of its stage is set. Index k of the tags is stage k + 2.
  always @(*) begin
    if (tag_valid[3] && tag_pass[3]) assert (gold_own_delay_179_0 == gate_own_delay_179_0);
    if (tag_valid[4] && tag_pass[4]) assert (gold_own_row_179_0 == gate_own_row_179_0);
    if (tag_valid[5] && tag_pass[5]) assert (gold_product_179_0 == gate_product_179_0);
    if (tag_valid[6] && tag_pass[6]) assert (gold_u_discrepancy_weighted_q_179_0 == gate_u_discrepancy_weighted_q_179_0);
    if (tag_valid[7] && tag_pass[7]) assert (gold_u_discrepancy_lane_sum_q_9_0 == gate_u_discrepancy_lane_sum_q_9_0);
    if (gold_write_enable_0) assert (gold_product_179_0 == gate_product_179_0);
  end
