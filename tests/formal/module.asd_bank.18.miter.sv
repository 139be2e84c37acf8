  // macro 2 output and read register equal while a row read is at stage 2, 3
  always @(*) begin
    if (tag_valid[0]) assert (gold_u_mem2_macro_data_45_0 == gate_u_mem2_macro_data_45_0);
    if (tag_valid[1]) assert (gold_read_row_137_92 == gate_read_row_137_92);
  end
