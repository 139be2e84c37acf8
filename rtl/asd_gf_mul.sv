// ----------------------------------------------------------------------------
// asd_gf_mul.sv -- GF(2^10) multiplier, field polynomial x^10 + x^3 + 1
// ----------------------------------------------------------------------------

module asd_gf_mul (
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [9:0] product
);

  logic [18:0] wide;

  // carry-less product
  always_comb begin
    wide = '0;
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++) begin
        wide[i+j] = wide[i+j] ^ (a[i] & b[j]);
      end
    end
  end

  // reduction, x^10 = x^3 + 1
  always_comb begin
    logic [18:0] folded;
    folded = wide;
    for (int k = 18; k >= 10; k--) begin
      folded[k-10] = folded[k-10] ^ folded[k];
      folded[k-7]  = folded[k-7] ^ folded[k];
      folded[k]    = 1'b0;
    end
    product = folded[9:0];
  end

endmodule
