// ----------------------------------------------------------------------------
// reset_path.sv -- port reset pulses reach the partitions whole
// ----------------------------------------------------------------------------

module reset_path (
  input  logic clk,
  input  logic rst_n
);

  logic reset_top_n;
  logic reset_factor_n;

  asd_top u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .reset_top_n    (reset_top_n),
    .reset_factor_n (reset_factor_n)
  );

  // history
  reg [2:0] cycle = 3'd0;
  reg [3:0] port_before = 4'd0;
  reg [1:0] top_before = 2'd0;
  reg [1:0] factor_before = 2'd0;
  always @(posedge clk) begin
    if (cycle != 3'd7) cycle <= cycle + 3'd1;
    port_before   <= {port_before[2:0], rst_n};
    top_before    <= {top_before[0], reset_top_n};
    factor_before <= {factor_before[0], reset_factor_n};
  end

  // The end flops take the stage and its input together, so the units see
  // the port four cycles late, stretched by one cycle, and every low lasts
  // at least two cycles whatever the port's pulse width. The control holds
  // the units to the port unstretched, which the stretch breaks.
  always @(*) begin
    if (cycle >= 3'd4) begin
`ifndef CONTROL
      assert (reset_top_n == (port_before[3] & port_before[2]));
      assert (reset_factor_n == (port_before[3] & port_before[2]));
`else
      assert (reset_top_n == port_before[3]);
      assert (reset_factor_n == port_before[3]);
`endif
    end
    if (cycle >= 3'd6 && top_before[1] && !top_before[0]) assert (!reset_top_n);
    if (cycle >= 3'd6 && factor_before[1] && !factor_before[0]) assert (!reset_factor_n);
  end

endmodule
