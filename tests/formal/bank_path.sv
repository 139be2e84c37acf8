// ----------------------------------------------------------------------------
// bank_path.sv -- bank control and discrepancy accumulator of one bank
// ----------------------------------------------------------------------------

// Wired as in asd_bank. accumulate_active stays inside, and own_discrepancy
// is free, because the bank's control reads it only at a decision.
module formal_bank_path #(
  parameter int LANES = 18
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [1:0]          in_op,
  input  logic [9:0]          in_point_x,
  input  logic [9:0]          in_point_y,
  input  logic [1:0]          in_r,
  input  logic [1:0]          in_s,
  input  logic                in_pivot,
  input  logic [9:0]          in_pivot_discrepancy,
  input  logic [9:0]          own_discrepancy,
  input  logic                carry_nonzero,
  input  logic [9:0]          weight_top,
  input  logic [LANES*10-1:0] weighted,

  output logic                read_enable,
  output logic [4:0]          read_address,
  output logic                write_enable,
  output logic [4:0]          write_address,
  output logic                init_beat,
  output logic                init_pivot,
  output logic                pass_beat,
  output logic                pass_setup,
  output logic                coef_load,
  output logic                own_load,
  output logic                update_active,
  output logic                update_first,
  output logic [1:0]          update_phase,
  output logic                weight_active,
  output logic                row_active,
  output logic                row_first,
  output logic [1:0]          row_component,
  output logic                accumulate_first,
  output logic [9:0]          coef_own,
  output logic [9:0]          coef_pivot,
  output logic                coef_shift,
  output logic [9:0]          point_x,
  output logic [9:0]          point_z,
  output logic [1:0]          derivative_r,
  output logic [1:0]          derivative_s,
  output logic                xo_valid,
  output logic [11:0]         xo_degree,
  output logic [9:0]          discrepancy
);

  logic accumulate_active;
  logic clk_weighted;

  asd_bank_ctrl #(.LANES(LANES)) u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_op                (in_op),
    .in_point_x           (in_point_x),
    .in_point_y           (in_point_y),
    .in_r                 (in_r),
    .in_s                 (in_s),
    .in_pivot             (in_pivot),
    .in_pivot_discrepancy (in_pivot_discrepancy),
    .own_discrepancy      (own_discrepancy),
    .carry_nonzero        (carry_nonzero),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .init_beat            (init_beat),
    .init_pivot           (init_pivot),
    .pass_beat            (pass_beat),
    .pass_setup           (pass_setup),
    .coef_load            (coef_load),
    .own_load             (own_load),
    .update_active        (update_active),
    .update_first         (update_first),
    .update_phase         (update_phase),
    .weight_active        (weight_active),
    .row_active           (row_active),
    .row_first            (row_first),
    .row_component        (row_component),
    .accumulate_active    (accumulate_active),
    .accumulate_first     (accumulate_first),
    .coef_own             (coef_own),
    .coef_pivot           (coef_pivot),
    .coef_shift           (coef_shift),
    .point_x              (point_x),
    .point_z              (point_z),
    .derivative_r         (derivative_r),
    .derivative_s         (derivative_s),
    .xo_valid             (xo_valid),
    .xo_degree            (xo_degree)
  );

  asd_clock_gate u_gate_weighted (
    .clk (clk), .enable (weight_active), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_weighted)
  );

  asd_bank_discrepancy #(.LANES(LANES)) u_discrepancy (
    .clk               (clk),
    .clk_weighted      (clk_weighted),
    .rst_n             (rst_n),
    .pass_setup        (pass_setup),
    .point_x           (point_x),
    .point_z           (point_z),
    .derivative_s      (derivative_s),
    .weight_top        (weight_top),
    .weighted          (weighted),
    .row_active        (row_active),
    .row_first         (row_first),
    .row_component     (row_component),
    .accumulate_active (accumulate_active),
    .accumulate_first  (accumulate_first),
    .clear             (init_beat),
    .discrepancy       (discrepancy)
  );

endmodule
