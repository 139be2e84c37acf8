// ----------------------------------------------------------------------------
// module.asd_bank.109.guarantee.sv -- row step of bank 1 read with its point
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

  wire       pass_setup;
  wire [9:0] point_x;
  wire [9:0] weight_top;
  wire       row_active;
  wire       row_first;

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
    .x_u_bank1_u_discrepancy_pass_setup          (pass_setup),
    .x_u_bank1_u_discrepancy_point_x             (point_x),
    .x_u_bank1_u_discrepancy_weight_top          (weight_top),
    .x_u_bank1_u_discrepancy_row_active          (row_active),
    .x_u_bank1_u_discrepancy_row_first           (row_first)
  );

  `include "row_step_held.vh"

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
    if (cycle >= 8'd1 && step_read) assert (step_ready);
  end

endmodule
