// ----------------------------------------------------------------------------
// asd_reencode_locator.sv -- locator alpha^i of a position, two-cycle pipeline
// ----------------------------------------------------------------------------

module asd_reencode_locator (
  input  logic       clk,
  input  logic [9:0] position,
  output logic [9:0] locator
);

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'h001;
    for (int step = 0; step < exponent; step++) begin
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    end
    return value;
  endfunction

  function automatic logic [319:0] low_table();
    logic [319:0] table_bits;
    for (int b = 0; b < 32; b++) begin
      table_bits[10*b +: 10] = alpha_power(b);
    end
    return table_bits;
  endfunction

  function automatic logic [319:0] high_table();
    logic [319:0] table_bits;
    for (int a = 0; a < 32; a++) begin
      table_bits[10*a +: 10] = alpha_power(32 * a);
    end
    return table_bits;
  endfunction

  localparam logic [319:0] LOW  = low_table();
  localparam logic [319:0] HIGH = high_table();

  // alpha^(32a + b) = alpha^(32a) * alpha^b
  logic [9:0] low_power;
  logic [9:0] high_power;
  logic [9:0] product;

  always_ff @(posedge clk) begin
    low_power  <= LOW[10*position[4:0] +: 10];
    high_power <= HIGH[10*position[9:5] +: 10];
  end

  asd_gf_mul u_mul (.a(high_power), .b(low_power), .product(product));

  always_ff @(posedge clk) begin
    locator <= product;
  end

endmodule
