  // discrepancy compared only while fresh, read rows make it stale
  wire fresh;

  formal_discrepancy_fresh u_fresh (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (gold_init_beat),
    .accumulate_active (gold_x_u_ctrl_tag_valid[7] && gold_x_u_ctrl_tag_pass[7]),
    .accumulate_first  (gold_accumulate_first),
    .stale             (gold_x_u_ctrl_tag_valid[7] && !gold_x_u_ctrl_tag_pass[7]),
    .fresh             (fresh)
  );
