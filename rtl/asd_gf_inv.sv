// ----------------------------------------------------------------------------
// asd_gf_inv.sv -- pipelined GF(2^10) inverse as the power 1022
// ----------------------------------------------------------------------------

// The inverse is a^1022, built by eight steps of x -> x^2 * a from a^1 to a^511
// and a final squaring. Two steps share each pipeline stage. Zero maps to zero.
module asd_gf_inv (
  input  logic       clk,
  input  logic [9:0] value,
  output logic [9:0] inverse
);

  localparam int LATENCY = 4;

  logic [9:0] base [0:LATENCY];
  logic [9:0] power [0:LATENCY];
  logic [9:0] square_a [0:LATENCY-1];
  logic [9:0] step_a [0:LATENCY-1];
  logic [9:0] square_b [0:LATENCY-1];
  logic [9:0] step_b [0:LATENCY-1];

  assign base[0]  = value;
  assign power[0] = value;

  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_stage
    asd_gf_mul u_square_a (.a(power[stage]), .b(power[stage]), .product(square_a[stage]));
    asd_gf_mul u_step_a (.a(square_a[stage]), .b(base[stage]), .product(step_a[stage]));
    asd_gf_mul u_square_b (.a(step_a[stage]), .b(step_a[stage]), .product(square_b[stage]));
    asd_gf_mul u_step_b (.a(square_b[stage]), .b(base[stage]), .product(step_b[stage]));

    always_ff @(posedge clk) begin
      base[stage+1]  <= base[stage];
      power[stage+1] <= step_b[stage];
    end
  end

  // final squaring of a^511
  asd_gf_mul u_square_last (.a(power[LATENCY]), .b(power[LATENCY]), .product(inverse));

endmodule
