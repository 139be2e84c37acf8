// ----------------------------------------------------------------------------
// module.asd_bank.9.guarantee.sv -- bank 1 discrepancy fresh, no read rows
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

  wire decide;
  wire op_decide;
  wire clear;
  wire accumulate_active;
  wire accumulate_first;
  wire [7:0] tag_valid;
  wire [7:0] tag_pass;
  wire fresh;

  design u_design (
    .clk                                         (clk),
    .rst_n                                       (rst_n),
    .scan_en                                     (scan_en),
    .test_mode                                   (test_mode),
    .interp_start                                (interp_start),
    .interp_buffer                               (interp_buffer),
    .buf_gnt                                     (buf_gnt),
    .buf_rdata                                   (buf_rdata),
    .buf_rvalid                                  (buf_rvalid),
    .poly_ready                                  (poly_ready),
    .other_valid                                 (other_valid),
    .other_discrepancy                           (other_discrepancy),
    .other_degree                                (other_degree),
    .other_coef                                  (other_coef),
    .x_u_interp_ctrl_decide                      (decide),
    .x_u_bank1_u_ctrl_op_decide                  (op_decide),
    .x_u_bank1_u_discrepancy_clear               (clear),
    .x_u_bank1_u_discrepancy_accumulate_active   (accumulate_active),
    .x_u_bank1_u_discrepancy_accumulate_first    (accumulate_first),
    .x_u_bank1_u_ctrl_tag_valid                  (tag_valid),
    .x_u_bank1_u_ctrl_tag_pass                   (tag_pass)
  );

  formal_discrepancy_fresh u_fresh (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .accumulate_active (accumulate_active),
    .accumulate_first  (accumulate_first),
    .stale             (tag_valid[7] && !tag_pass[7]),
    .fresh             (fresh)
  );

  reg [7:0] cycle = 8'd0;
  reg [1:0] reset_history = 2'b00;
  always @(posedge clk) if (cycle != 8'hff) cycle <= cycle + 8'd1;
  always @(posedge clk) reset_history <= {reset_history[0], rst_n};

  // Scan and test mode are held low as doc/interface.rst, section 3.4, asks
  always @(*) begin
    if (cycle < 8'd2) assume (!rst_n);
    // A reset lasts two cycles or more, as doc/interface.rst, section 3.2, asks at the port
    if (cycle >= 8'd2) assume (!(reset_history == 2'b10 && rst_n));
    assume (!scan_en);
    assume (!test_mode);
    if (cycle >= 8'd1 && decide) assert (fresh);
    if (cycle >= 8'd1 && rst_n && op_decide) assert (fresh);
  end

endmodule
