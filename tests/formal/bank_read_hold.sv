// ----------------------------------------------------------------------------
// bank_read_hold.sv -- fresh xo_coef equal to the read register
// ----------------------------------------------------------------------------

// The macro outputs and the read register change only after a row read, and
// xo_coef loads the read register at stage 3. Once xo_coef is fresh it equals
// the read register in every cycle without a row at stage 3, and the read
// register of the cycle before in every cycle.
module formal_check (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         test_mode,
  input wire [3:0]   scan_in,
  input wire         xi_valid,
  input wire [1:0]   xi_op,
  input wire [9:0]   xi_point_x,
  input wire [9:0]   xi_point_y,
  input wire [1:0]   xi_r,
  input wire [1:0]   xi_s,
  input wire         xi_pivot,
  input wire [9:0]   xi_pivot_discrepancy,
  input wire [179:0] xi_coef
);

  wire [179:0] xo_coef;
  wire [7:0]   tag_valid;
  wire         read_enable;
  wire [183:0] read_row;
  wire [45:0]  macro_data0, macro_data1, macro_data2, macro_data3;
  wire         coef_fresh;

  design u_design (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in),
    .xi_valid                 (xi_valid),
    .xi_op                    (xi_op),
    .xi_point_x               (xi_point_x),
    .xi_point_y               (xi_point_y),
    .xi_r                     (xi_r),
    .xi_s                     (xi_s),
    .xi_pivot                 (xi_pivot),
    .xi_pivot_discrepancy     (xi_pivot_discrepancy),
    .xi_coef                  (xi_coef),
    .xo_coef                  (xo_coef),
    .x_u_ctrl_tag_valid       (tag_valid),
    .x_read_enable            (read_enable),
    .x_read_row               (read_row),
    .x_u_mem0_macro_data      (macro_data0),
    .x_u_mem1_macro_data      (macro_data1),
    .x_u_mem2_macro_data      (macro_data2),
    .x_u_mem3_macro_data      (macro_data3)
  );

  formal_coef_fresh u_coef_fresh (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_valid (tag_valid[2]),
    .fresh     (coef_fresh)
  );

  reg [7:0]   cycle = 8'd0;
  reg         read_q = 1'b0;
  reg         reset_q = 1'b0;
  reg [179:0] row_q;

  always @(posedge clk) begin
    if (cycle != 8'hff) cycle <= cycle + 8'd1;
    read_q  <= read_enable;
    reset_q <= rst_n;
    row_q   <= read_row[179:0];
  end

  always @(*) begin
    if (cycle < 8'd2) assume (!rst_n);
    assume (!scan_en);
    assume (!test_mode);

    // reset and read history
    if (cycle >= 8'd1 && (tag_valid != 8'd0 || coef_fresh)) assert (reset_q);
    if (cycle >= 8'd1 && read_q && reset_q) assert (tag_valid[0]);
    if (cycle >= 8'd1 && !read_q) assert ({macro_data3, macro_data2, macro_data1, macro_data0} == read_row);

`ifdef CONTROL
    // also with a row at stage 3
    if (cycle >= 8'd2 && coef_fresh) assert (xo_coef == read_row[179:0]);
`else
    if (cycle >= 8'd2 && coef_fresh && !tag_valid[1]) assert (xo_coef == read_row[179:0]);
`endif
    if (cycle >= 8'd2 && coef_fresh) assert (xo_coef == row_q);
  end

endmodule
