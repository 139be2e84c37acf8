// ----------------------------------------------------------------------------
// asd_factor_taylor.sv -- Taylor shift of one row in z
// ----------------------------------------------------------------------------

// component c = sum over b of C(b,c) gamma^(b-c) q_b, binomials mod 2
module asd_factor_taylor (
  input  logic [39:0] row,
  input  logic [9:0]  gamma1,
  input  logic [9:0]  gamma2,
  input  logic [9:0]  gamma3,
  output logic [39:0] shifted
);

  logic [9:0] q0;
  logic [9:0] q1;
  logic [9:0] q2;
  logic [9:0] q3;
  logic [9:0] q1_g1;
  logic [9:0] q2_g2;
  logic [9:0] q3_g3;
  logic [9:0] q3_g2;
  logic [9:0] q3_g1;

  assign q0 = row[9:0];
  assign q1 = row[19:10];
  assign q2 = row[29:20];
  assign q3 = row[39:30];

  asd_gf_mul u_q1_g1 (.a(q1), .b(gamma1), .product(q1_g1));
  asd_gf_mul u_q2_g2 (.a(q2), .b(gamma2), .product(q2_g2));
  asd_gf_mul u_q3_g3 (.a(q3), .b(gamma3), .product(q3_g3));
  asd_gf_mul u_q3_g2 (.a(q3), .b(gamma2), .product(q3_g2));
  asd_gf_mul u_q3_g1 (.a(q3), .b(gamma1), .product(q3_g1));

  assign shifted[9:0]   = q0 ^ q1_g1 ^ q2_g2 ^ q3_g3;
  assign shifted[19:10] = q1 ^ q3_g2;
  assign shifted[29:20] = q2 ^ q3_g1;
  assign shifted[39:30] = q3;

endmodule
