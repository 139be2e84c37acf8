// ----------------------------------------------------------------------------
// asd_syndrome.sv -- thirty syndromes of the hard word, four symbols a beat
// ----------------------------------------------------------------------------

module asd_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [39:0]  beat_hard,
  output logic [299:0] syndromes
);

  localparam int COUNT = 30;

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'h001;
    for (int step = 0; step < exponent % 1023; step++) begin
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    end
    return value;
  endfunction

  logic gated_clk;

  asd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Horner step per syndrome, first symbol of the beat in bits 9:0
  for (genvar j = 0; j < COUNT; j++) begin : g_syndrome
    localparam logic [9:0] STEP1 = alpha_power(j);
    localparam logic [9:0] STEP2 = alpha_power(2 * j);
    localparam logic [9:0] STEP3 = alpha_power(3 * j);
    localparam logic [9:0] STEP4 = alpha_power(4 * j);

    logic [9:0] value;
    logic [9:0] carried;
    logic [9:0] term0;
    logic [9:0] term1;
    logic [9:0] term2;

    asd_gf_mul u_carry (.a(value), .b(STEP4), .product(carried));
    asd_gf_mul u_term0 (.a(beat_hard[9:0]), .b(STEP3), .product(term0));
    asd_gf_mul u_term1 (.a(beat_hard[19:10]), .b(STEP2), .product(term1));
    asd_gf_mul u_term2 (.a(beat_hard[29:20]), .b(STEP1), .product(term2));

    // the gate opens on valid beats only
    always_ff @(posedge gated_clk) begin
      value <= (beat_first ? 10'h000 : carried) ^ term0 ^ term1 ^ term2 ^ beat_hard[39:30];
    end

    assign syndromes[10*j +: 10] = value;
  end

endmodule
