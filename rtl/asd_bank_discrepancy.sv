// ----------------------------------------------------------------------------
// asd_bank_discrepancy.sv -- lane sum, row weights and discrepancy accumulator
// ----------------------------------------------------------------------------

module asd_bank_discrepancy #(
  parameter int LANES = 18
) (
  input  logic                  clk,
  input  logic                  clk_weighted,
  input  logic                  rst_n,

  // point of the constraint
  input  logic                  pass_setup,
  input  logic [9:0]            point_x,
  input  logic [9:0]            point_z,
  input  logic [1:0]            derivative_s,
  input  logic [9:0]            weight_top,

  // weighted lanes, row tags
  input  logic [LANES*10-1:0]   weighted,
  input  logic                  row_active,
  input  logic                  row_first,
  input  logic [1:0]            row_component,
  input  logic                  accumulate_active,
  input  logic                  accumulate_first,
  input  logic                  clear,

  output logic [9:0]            discrepancy
);

  logic [LANES*10-1:0] weighted_q;
  logic [9:0]          lane_sum;
  logic [9:0]          lane_sum_q;
  logic [9:0]          row_step;
  logic [9:0]          row_step_next;
  logic [9:0]          row_weight;
  logic [9:0]          row_weight_next;
  logic [9:0]          z_square;
  logic [9:0]          z_cube;
  logic [9:0]          component_weight [4];
  logic [9:0]          term;

  // weight product register
  always_ff @(posedge clk_weighted) begin
    weighted_q <= weighted;
  end

  // lane sum
  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum ^ weighted_q[10*l +: 10];
    end
  end

  always_ff @(posedge clk) begin
    lane_sum_q <= lane_sum;
  end

  // x^LANES and the z-degree weights C(b,s) z^(b-s)
  asd_gf_mul u_mul_step (.a(weight_top), .b(point_x), .product(row_step_next));
  asd_gf_mul u_mul_square (.a(point_z), .b(point_z), .product(z_square));
  asd_gf_mul u_mul_cube (.a(point_z), .b(z_square), .product(z_cube));

  always_ff @(posedge clk) begin
    if (pass_setup) begin
      row_step <= row_step_next;
      case (derivative_s)
        2'd0: begin
          component_weight[0] <= 10'd1;
          component_weight[1] <= point_z;
          component_weight[2] <= z_square;
          component_weight[3] <= z_cube;
        end
        2'd1: begin
          component_weight[0] <= 10'd0;
          component_weight[1] <= 10'd1;
          component_weight[2] <= 10'd0;
          component_weight[3] <= z_square;
        end
        default: begin
          component_weight[0] <= 10'd0;
          component_weight[1] <= 10'd0;
          component_weight[2] <= 10'd1;
          component_weight[3] <= point_z;
        end
      endcase
    end
  end

  // row weight x^(LANES row) C(b,s) z^(b-s)
  asd_gf_mul u_mul_row (.a(row_weight), .b(row_step), .product(row_weight_next));

  always_ff @(posedge clk) begin
    if (row_active) begin
      row_weight <= row_first ? component_weight[row_component] : row_weight_next;
    end
  end

  // accumulate
  asd_gf_mul u_mul_term (.a(lane_sum_q), .b(row_weight), .product(term));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      discrepancy <= '0;
    end else if (accumulate_active) begin
      discrepancy <= (accumulate_first ? 10'd0 : discrepancy) ^ term;
    end
  end

endmodule
