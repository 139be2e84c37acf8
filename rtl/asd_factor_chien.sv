// ----------------------------------------------------------------------------
// asd_factor_chien.sv -- polynomial zero scan over powers of alpha^-1
// ----------------------------------------------------------------------------

// A step with several zeros holds the scan until its hits have drained, one a
// cycle.
module asd_factor_chien #(
  parameter int LANES_CHIEN = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [9:0]   limit,
  input  logic [159:0] coefficients,
  output logic         hit_valid,
  output logic [9:0]   hit_position,
  output logic [9:0]   hit_point,
  output logic [9:0]   hit_odd,
  output logic         done
);

  localparam int TAPS = 16;

  function automatic logic [9:0] alpha_power(int exponent);
    logic [9:0] value;
    value = 10'h001;
    for (int n = 0; n < exponent % 1023; n++) begin
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    end
    return value;
  endfunction

  function automatic logic [9:0] alpha_inverse_power(int exponent);
    return alpha_power((1023 - (exponent % 1023)) % 1023);
  endfunction

  // tap registers
  logic [9:0] tap [TAPS];
  logic [9:0] point;
  logic [9:0] base;
  logic       scanning;
  logic       advance;

  logic [9:0] tap_next [TAPS];
  logic [9:0] point_next;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap_step
    asd_gf_mul u_step (.a(tap[j]), .b(alpha_inverse_power(j * LANES_CHIEN)), .product(tap_next[j]));
  end
  asd_gf_mul u_point_step (.a(point), .b(alpha_inverse_power(LANES_CHIEN)), .product(point_next));

  // lane sums
  logic [9:0]             lane_sum [LANES_CHIEN];
  logic [9:0]             lane_odd [LANES_CHIEN];
  logic [9:0]             lane_point [LANES_CHIEN];
  logic [LANES_CHIEN-1:0] lane_zero;

  for (genvar l = 0; l < LANES_CHIEN; l++) begin : g_lane
    logic [9:0] term [TAPS];
    for (genvar j = 0; j < TAPS; j++) begin : g_term
      asd_gf_mul u_term (.a(tap[j]), .b(alpha_inverse_power(j * l)), .product(term[j]));
    end
    asd_gf_mul u_lane_point (.a(point), .b(alpha_inverse_power(l)), .product(lane_point[l]));

    always_comb begin
      lane_sum[l] = 10'd0;
      lane_odd[l] = 10'd0;
      for (int j = 0; j < TAPS; j++) begin
        lane_sum[l] = lane_sum[l] ^ term[j];
        if (j % 2 == 1) begin
          lane_odd[l] = lane_odd[l] ^ term[j];
        end
      end
    end

    assign lane_zero[l] = (lane_sum[l] == 10'd0) && ({1'b0, base} + 11'(l) <= {1'b0, limit});
  end

  // hit register
  logic [LANES_CHIEN-1:0] hold_mask;
  logic [9:0]             hold_odd [LANES_CHIEN];
  logic [9:0]             hold_point [LANES_CHIEN];
  logic [9:0]             hold_base;
  logic                   hold_last;
  logic                   hold_valid;
  logic [LANES_CHIEN-1:0] lowest;
  logic [LANES_CHIEN-1:0] remaining;
  logic                   last_step;

  assign lowest    = hold_mask & (~hold_mask + 1'b1);
  assign remaining = hold_mask & ~lowest;
  assign advance   = !hold_valid || (remaining == '0);
  assign last_step = ({1'b0, base} + 11'(LANES_CHIEN) > {1'b0, limit});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      base     <= 10'd0;
    end else if (start) begin
      scanning <= 1'b1;
      base     <= 10'd0;
    end else if (scanning && advance) begin
      scanning <= !last_step;
      base     <= base + 10'(LANES_CHIEN);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < TAPS; j++) begin
        tap[j] <= coefficients[10*j +: 10];
      end
      point <= 10'h001;
    end else if (scanning && advance) begin
      tap   <= tap_next;
      point <= point_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_mask  <= '0;
      hold_last  <= 1'b0;
    end else if (advance) begin
      hold_valid <= scanning;
      hold_mask  <= scanning ? lane_zero : '0;
      hold_last  <= scanning && last_step;
    end else begin
      hold_mask <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (scanning && advance) begin
      hold_odd   <= lane_odd;
      hold_point <= lane_point;
      hold_base  <= base;
    end
  end

  // hit output register
  logic [9:0] pick_odd;
  logic [9:0] pick_point;
  logic [9:0] pick_lane;

  always_comb begin
    pick_odd   = 10'd0;
    pick_point = 10'd0;
    pick_lane  = 10'd0;
    for (int l = 0; l < LANES_CHIEN; l++) begin
      if (lowest[l]) begin
        pick_odd   = hold_odd[l];
        pick_point = hold_point[l];
        pick_lane  = 10'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      hit_valid <= hold_valid && (hold_mask != '0);
      done      <= hold_valid && hold_last && (remaining == '0);
    end
  end

  always_ff @(posedge clk) begin
    hit_odd      <= pick_odd;
    hit_point    <= pick_point;
    hit_position <= hold_base + pick_lane;
  end

endmodule
