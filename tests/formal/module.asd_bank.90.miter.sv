  // The mutant's xo_coef is the read register of the cycle before. A fresh
  // xo_coef of the design is the same, which bank-read-hold-proof proves
  // (bank_read_hold.sv) and the design's copy assumes here.
  reg [179:0] row_q;

  always @(posedge clk) row_q <= {gold_read_row_183_138[41:0], gold_read_row_137_92, gold_read_row_91_46,
                                  gold_read_row_45_0};

  always @(*) begin
    if (cycle >= 8'd2 && coef_fresh) assume (gold_xo_coef_179_0 == row_q);
    if (cycle >= 8'd1) assert (gate_xo_coef_179_0 == row_q);
  end
