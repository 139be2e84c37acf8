// ----------------------------------------------------------------------------
// interp_bank.sv -- interpolation controller driving bank 1
// ----------------------------------------------------------------------------

// The controller and the bank share one reset here. In asd_top they take it
// from two flops with the same input (reset_top_n, reset_bank_n), which are
// equal from the second clk edge on. The other banks' outputs are free.
module formal_interp_bank #(
  parameter int LANES = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  logic                   interp_start,
  input  logic                   interp_buffer,
  output logic                   interp_busy,
  output logic                   interp_done,
  output logic                   buf_req,
  output logic [8:0]             buf_addr,
  input  logic                   buf_gnt,
  input  logic [127:0]           buf_rdata,
  input  logic                   buf_rvalid,
  output logic                   poly_valid,
  input  logic                   poly_ready,
  output logic                   poly_last,
  output logic [1:0]             poly_kind,
  output logic [1:0]             poly_zdeg,
  output logic [2:0]             poly_row,
  output logic [LANES*10-1:0]    poly_data,

  input  logic [2:0]             other_valid,
  input  logic [29:0]            other_discrepancy,
  input  logic [35:0]            other_degree,
  input  logic [3*LANES*10-1:0]  other_coef
);

  localparam int WIDTH = LANES * 10;

  logic                 bank_valid;
  logic [9:0]           bank_discrepancy;
  logic [11:0]          bank_degree;
  logic [WIDTH-1:0]     bank_coef;

  logic                 xi_valid;
  logic [1:0]           xi_op;
  logic [9:0]           xi_point_x;
  logic [9:0]           xi_point_y;
  logic [1:0]           xi_r;
  logic [1:0]           xi_s;
  logic [3:0]           xi_pivot;
  logic [9:0]           xi_pivot_discrepancy;
  logic [WIDTH-1:0]     xi_coef;
  logic                 buf_we;
  logic [127:0]         buf_wdata;

  asd_interp_ctrl #(.LANES(LANES)) u_interp_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .interp_start         (interp_start),
    .interp_buffer        (interp_buffer),
    .interp_busy          (interp_busy),
    .interp_done          (interp_done),
    .buf_req              (buf_req),
    .buf_we               (buf_we),
    .buf_addr             (buf_addr),
    .buf_wdata            (buf_wdata),
    .buf_gnt              (buf_gnt),
    .buf_rdata            (buf_rdata),
    .buf_rvalid           (buf_rvalid),
    .poly_valid           (poly_valid),
    .poly_ready           (poly_ready),
    .poly_last            (poly_last),
    .poly_kind            (poly_kind),
    .poly_zdeg            (poly_zdeg),
    .poly_row             (poly_row),
    .poly_data            (poly_data),
    .xo_valid             ({other_valid[2:1], bank_valid, other_valid[0]}),
    .xo_discrepancy       ({other_discrepancy[29:10], bank_discrepancy, other_discrepancy[9:0]}),
    .xo_degree            ({other_degree[35:12], bank_degree, other_degree[11:0]}),
    .xo_coef              ({other_coef[3*WIDTH-1:WIDTH], bank_coef, other_coef[WIDTH-1:0]}),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

  asd_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (4'd0),
    .scan_out             (),
    .xo_valid             (bank_valid),
    .xo_discrepancy       (bank_discrepancy),
    .xo_degree            (bank_degree),
    .xo_coef              (bank_coef),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot[1]),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

endmodule
