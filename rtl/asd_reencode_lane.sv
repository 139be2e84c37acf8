// ----------------------------------------------------------------------------
// asd_reencode_lane.sv -- one factor stage and one evaluation lane
// ----------------------------------------------------------------------------

module asd_reencode_lane (
  input  logic       clk,
  input  logic       factor_clk,

  input  logic       locator_write,
  input  logic [1:0] locator_slot,
  input  logic [9:0] locator_value,
  input  logic [1:0] group,

  input  logic [9:0] factor_in,
  input  logic       factor_in_first,
  input  logic       factor_in_active,
  input  logic [1:0] factor_in_pass,
  output logic [9:0] factor_out,
  output logic       factor_out_first,
  output logic       factor_out_active,
  output logic [1:0] factor_out_pass,

  input  logic       evaluate,
  input  logic [9:0] coefficient,
  input  logic       horner_load,
  input  logic       horner_step,
  input  logic       horner_square,
  input  logic       horner_keep,

  output logic [9:0] value_z,
  output logic [9:0] value_p,
  output logic [9:0] value_x
);

  function automatic logic [9:0] gf_square(input logic [9:0] x);
    logic [9:0] result;
    logic [9:0] term;
    result = '0;
    term   = 10'h001;
    for (int i = 0; i < 10; i++) begin
      if (x[i]) begin
        result = result ^ term;
      end
      term = {term[8:0], 1'b0} ^ (term[9] ? 10'h009 : 10'h000);
      term = {term[8:0], 1'b0} ^ (term[9] ? 10'h009 : 10'h000);
    end
    return result;
  endfunction

  // ==========================================================================
  // Locators of ranks t, t + 10, t + 20
  // ==========================================================================

  logic [9:0] locator [3];
  logic [9:0] point;
  logic [9:0] point_square;

  always_ff @(posedge clk) begin
    if (locator_write) begin
      locator[locator_slot] <= locator_value;
    end
  end

  always_ff @(posedge clk) begin
    point        <= locator[group];
    point_square <= gf_square(locator[group]);
  end

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  logic [9:0] previous;
  logic [9:0] factor_x;
  logic [9:0] accumulator;
  logic [9:0] operand_a;
  logic [9:0] operand_b;
  logic [9:0] product;

  assign factor_x  = factor_in_active ? locator[factor_in_pass] : 10'h000;
  assign operand_a = evaluate ? accumulator : (factor_in_first ? 10'h000 : previous);
  assign operand_b = evaluate ? (horner_square ? point_square : point) : factor_x;

  asd_gf_mul u_mul (.a(operand_a), .b(operand_b), .product(product));

  // ==========================================================================
  // Factor stage, out_k = in_k + X * in_(k-1)
  // ==========================================================================

  // factor_clk runs while factoring only
  always_ff @(posedge factor_clk) begin
    previous          <= factor_in;
    factor_out        <= factor_in ^ product;
    factor_out_first  <= factor_in_first;
    factor_out_active <= factor_in_active;
    factor_out_pass   <= factor_in_pass;
  end

  // ==========================================================================
  // Horner evaluation
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (horner_load) begin
      accumulator <= coefficient;
    end else if (horner_step) begin
      accumulator <= product ^ coefficient;
    end
  end

  always_ff @(posedge clk) begin
    if (horner_keep) begin
      value_z <= accumulator;
    end
  end

  assign value_p = accumulator;
  assign value_x = point;

endmodule
