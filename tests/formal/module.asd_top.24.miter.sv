  // discrepancy compared only while fresh
  wire fresh;

  formal_discrepancy_fresh u_fresh (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .accumulate_active (accumulate_active),
    .accumulate_first  (accumulate_first),
    .stale             (1'b0),
    .fresh             (fresh)
  );
