// ----------------------------------------------------------------------------
// module.asd_bank.coef.guarantee.sv -- read-out takes rows at stage 4 only
// ----------------------------------------------------------------------------

module formal_check (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         test_mode,
  input wire         interp_start,
  input wire         interp_buffer,
  input wire         buf_gnt,
  input wire [127:0] buf_rdata,
  input wire         buf_rvalid,
  input wire         poly_ready,
  input wire [2:0]   other_valid,
  input wire [29:0]  other_discrepancy,
  input wire [35:0]  other_degree,
  input wire [539:0] other_coef
);

  wire       row_take;
  wire [7:0] tag_valid;

  design u_design (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .scan_en                            (scan_en),
    .test_mode                          (test_mode),
    .interp_start                       (interp_start),
    .interp_buffer                      (interp_buffer),
    .buf_gnt                            (buf_gnt),
    .buf_rdata                          (buf_rdata),
    .buf_rvalid                         (buf_rvalid),
    .poly_ready                         (poly_ready),
    .other_valid                        (other_valid),
    .other_discrepancy                  (other_discrepancy),
    .other_degree                       (other_degree),
    .other_coef                         (other_coef),
    .x_u_interp_ctrl_u_readout_row_take (row_take),
    .x_u_bank1_u_ctrl_tag_valid         (tag_valid)
  );

  reg [7:0] cycle = 8'd0;
  reg       row_ready = 1'b0;
  always @(posedge clk) if (cycle != 8'hff) cycle <= cycle + 8'd1;
  always @(posedge clk) row_ready <= tag_valid[2];

  // The spine row register takes xo_coef one edge before the read-out takes
  // it, so the row must have been at stage 4 of bank 1 in the cycle before.
  always @(*) begin
    if (cycle < 8'd2) assume (!rst_n);
    assume (!scan_en);
    assume (!test_mode);
    if (cycle >= 8'd2 && row_take) assert (row_ready);
  end

endmodule
