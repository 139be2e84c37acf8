  // lane weights equal since a PASS beat, both copies start equal
  wire [7:0] tag_valid = gold_x_u_ctrl_tag_valid;
  wire [7:0] tag_pass  = gold_x_u_ctrl_tag_pass;
  reg        weight_held = 1'b1;

  always @(posedge clk) begin
    weight_held <= (gold_in_valid_0 && gold_in_op_1_0 == 2'd1) || (rst_n && weight_held);
  end

  // ==========================================================================
  // Stage invariants
  // ==========================================================================
  // Index k of the tags is stage k + 2.
  always @(*) begin
    if (weight_held) assert (gold_lane_weight_179_0 == gate_lane_weight_179_0);
    if (gold_pass_setup_0) assert (weight_held);
    if (gold_read_enable_0 && gold_u_ctrl_seq_pass_0) assert (weight_held);
    for (int k = 0; k < 8; k++) begin
      if (tag_valid[k] && tag_pass[k]) assert (weight_held);
    end
    if (tag_valid[5] && tag_pass[5]) assert (gold_product_179_0 == gate_product_179_0);
    if (tag_valid[6] && tag_pass[6]) assert (gold_u_discrepancy_weighted_q_179_0 == gate_u_discrepancy_weighted_q_179_0);
    if (tag_valid[7] && tag_pass[7]) assert (gold_u_discrepancy_lane_sum_q_9_0 == gate_u_discrepancy_lane_sum_q_9_0);
    if (gold_write_enable_0) assert (gold_product_179_0 == gate_product_179_0);
  end
