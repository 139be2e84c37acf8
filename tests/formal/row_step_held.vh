// ----------------------------------------------------------------------------
// row_step_held.vh -- row step read only with the point of its pass
// ----------------------------------------------------------------------------

// step_ready is high when the last setup lies at least two cycles back and
// the point and the top lane weight have not changed since it.
reg [9:0] setup_x;
reg [9:0] setup_weight;
reg       held = 1'b0;
reg       setup_q = 1'b0;

always @(posedge clk) begin
  setup_q <= pass_setup;
  if (pass_setup) begin
    setup_x      <= point_x;
    setup_weight <= weight_top;
    held         <= 1'b1;
  end else begin
    held <= held && point_x == setup_x && weight_top == setup_weight;
  end
end

wire step_read  = row_active && !row_first;
wire step_ready = held && !setup_q;
