// ----------------------------------------------------------------------------
// asd_bank_lane.sv -- one coefficient lane of the interpolation bank
// ----------------------------------------------------------------------------

module asd_bank_lane #(
  parameter int LANE = 0
) (
  // update
  input  logic [9:0] own,
  input  logic [9:0] pivot,
  input  logic [9:0] pivot_lower,
  input  logic [9:0] coef_own,
  input  logic [9:0] coef_pivot,
  input  logic       coef_shift,
  output logic [9:0] update,

  // Hasse mask of the next row
  input  logic [1:0] row_phase,
  input  logic [1:0] derivative_r,
  output logic       mask_next,

  // weighted coefficient
  input  logic [9:0] product,
  input  logic [9:0] weight,
  input  logic       mask,
  output logic [9:0] weighted
);

  localparam logic [1:0] LANE_PHASE = 2'(LANE % 4);

  logic [9:0] own_term;
  logic [9:0] pivot_term;
  logic [9:0] shift_term;
  logic [9:0] weight_term;
  logic [1:0] degree_low;

  // A * own + B * pivot + x * pivot
  asd_gf_mul u_mul_own (.a(coef_own), .b(own), .product(own_term));
  asd_gf_mul u_mul_pivot (.a(coef_pivot), .b(pivot), .product(pivot_term));

  assign shift_term = coef_shift ? pivot_lower : 10'd0;
  assign update     = own_term ^ pivot_term ^ shift_term;

  // binomial C(a, r) mod 2 from the two low bits of the x-degree
  assign degree_low = row_phase + LANE_PHASE;
  always_comb begin
    case (derivative_r)
      2'd0:    mask_next = 1'b1;
      2'd1:    mask_next = degree_low[0];
      2'd2:    mask_next = degree_low[1];
      default: mask_next = degree_low[0] & degree_low[1];
    endcase
  end

  // lane weight x^l
  asd_gf_mul u_mul_weight (.a(product), .b(weight), .product(weight_term));

  assign weighted = mask ? weight_term : 10'd0;

endmodule
