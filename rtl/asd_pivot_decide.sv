// ----------------------------------------------------------------------------
// asd_pivot_decide.sv -- pivot bank of least order with nonzero discrepancy
// ----------------------------------------------------------------------------

module asd_pivot_decide (
  input  logic [39:0] discrepancy,
  input  logic [15:0] precedes,
  output logic [3:0]  pivot,
  output logic [9:0]  pivot_discrepancy
);

  logic [3:0] nonzero;
  logic [3:0] wins [4];

  // precedes[4j+k]: bank j comes before bank k in the order (wdeg, j), set for k = j
  for (genvar j = 0; j < 4; j++) begin : g_bank
    assign nonzero[j] = discrepancy[10*j +: 10] != 10'd0;

    for (genvar k = 0; k < 4; k++) begin : g_other
      assign wins[j][k] = !nonzero[k] || precedes[4*j+k];
    end

    assign pivot[j] = nonzero[j] && (&wins[j]);
  end

  always_comb begin
    pivot_discrepancy = '0;
    for (int j = 0; j < 4; j++) begin
      pivot_discrepancy = pivot_discrepancy | ({10{pivot[j]}} & discrepancy[10*j +: 10]);
    end
  end

endmodule
