// ----------------------------------------------------------------------------
// asd_bank.sv -- interpolation bank, one bivariate polynomial
// ----------------------------------------------------------------------------

module asd_bank #(
  parameter int LANES = 18
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // exchange out
  output logic                  xo_valid,
  output logic [9:0]            xo_discrepancy,
  output logic [11:0]           xo_degree,
  output logic [LANES*10-1:0]   xo_coef,

  // exchange in
  input  logic                  xi_valid,
  input  logic [1:0]            xi_op,
  input  logic [9:0]            xi_point_x,
  input  logic [9:0]            xi_point_y,
  input  logic [1:0]            xi_r,
  input  logic [1:0]            xi_s,
  input  logic                  xi_pivot,
  input  logic [9:0]            xi_pivot_discrepancy,
  input  logic [LANES*10-1:0]   xi_coef
);

  localparam int WIDTH = LANES * 10;
  localparam int ROW   = 184;

  logic              in_valid;
  logic [1:0]        in_op;
  logic [9:0]        in_point_x;
  logic [9:0]        in_point_y;
  logic [1:0]        in_r;
  logic [1:0]        in_s;
  logic              in_pivot;
  logic [9:0]        in_pivot_discrepancy;
  logic [WIDTH-1:0]  in_coef;

  logic              read_enable;
  logic [4:0]        read_address;
  logic              write_enable;
  logic [4:0]        write_address;
  logic [ROW-1:0]    read_row;
  logic [ROW-1:0]    write_row;

  logic              init_beat;
  logic              init_pivot;
  logic              pass_beat;
  logic              pass_setup;
  logic              coef_load;
  logic              own_load;
  logic              update_active;
  logic              update_first;
  logic [1:0]        update_phase;
  logic              weight_active;
  logic              row_active;
  logic              row_first;
  logic [1:0]        row_component;
  logic              accumulate_active;
  logic              accumulate_first;
  logic              product_load;

  logic [9:0]        coef_own;
  logic [9:0]        coef_pivot;
  logic              coef_shift;
  logic [9:0]        point_x;
  logic [9:0]        point_z;
  logic [1:0]        derivative_r;
  logic [1:0]        derivative_s;

  logic [WIDTH-1:0]  own_delay;
  logic [WIDTH-1:0]  own_row;
  logic [9:0]        carry;
  logic [WIDTH-1:0]  pivot_lower;
  logic [WIDTH-1:0]  update;
  logic [WIDTH-1:0]  product;
  logic [WIDTH-1:0]  product_next;
  logic [LANES-1:0]  mask_next;
  logic [LANES-1:0]  mask;
  logic [WIDTH-1:0]  lane_weight;
  logic [WIDTH-1:0]  weighted;

  logic              clk_coef;
  logic              clk_own;
  logic              clk_product;
  logic              clk_weighted;
  logic              clk_lane_weight;

  // chains are stitched in layout
  assign scan_out = '0;

  // exchange input flops, no logic ahead
  always_ff @(posedge clk) begin
    in_valid             <= xi_valid;
    in_op                <= xi_op;
    in_point_x           <= xi_point_x;
    in_point_y           <= xi_point_y;
    in_r                 <= xi_r;
    in_s                 <= xi_s;
    in_pivot             <= xi_pivot;
    in_pivot_discrepancy <= xi_pivot_discrepancy;
    in_coef              <= xi_coef;
  end

  // control
  asd_bank_ctrl #(.LANES(LANES)) u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_op                (in_op),
    .in_point_x           (in_point_x),
    .in_point_y           (in_point_y),
    .in_r                 (in_r),
    .in_s                 (in_s),
    .in_pivot             (in_pivot),
    .in_pivot_discrepancy (in_pivot_discrepancy),
    .own_discrepancy      (xo_discrepancy),
    .carry_nonzero        (in_coef[WIDTH-1 -: 10] != 10'd0),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .init_beat            (init_beat),
    .init_pivot           (init_pivot),
    .pass_beat            (pass_beat),
    .pass_setup           (pass_setup),
    .coef_load            (coef_load),
    .own_load             (own_load),
    .update_active        (update_active),
    .update_first         (update_first),
    .update_phase         (update_phase),
    .weight_active        (weight_active),
    .row_active           (row_active),
    .row_first            (row_first),
    .row_component        (row_component),
    .accumulate_active    (accumulate_active),
    .accumulate_first     (accumulate_first),
    .coef_own             (coef_own),
    .coef_pivot           (coef_pivot),
    .coef_shift           (coef_shift),
    .point_x              (point_x),
    .point_z              (point_z),
    .derivative_r         (derivative_r),
    .derivative_s         (derivative_s),
    .xo_valid             (xo_valid),
    .xo_degree            (xo_degree)
  );

  // row memory, four macros side by side
  assign write_row = {{(ROW-WIDTH){1'b0}}, product};

  asd_sram_2p_32x46 u_mem0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row[45:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row[45:0])
  );

  asd_sram_2p_32x46 u_mem1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row[91:46]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row[91:46])
  );

  asd_sram_2p_32x46 u_mem2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row[137:92]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row[137:92])
  );

  asd_sram_2p_32x46 u_mem3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_row[183:138]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_row[183:138])
  );

  // Assertions are armed by a reset held for twelve cycles. The reset pipeline
  // can hold a short random pulse at power-up, and a 16-bit pattern is set
  // rather than all ones, so that neither a random nor an all-ones start
  // arms them before the logic driving this unit has been reset.
  logic [11:0] reset_history;
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[10:0], rst_n};
    if (reset_history == 12'd0) begin
      checks_armed <= 16'hA55A;
    end
  end

  // The pass never reads a row in the cycle it is written, so the old-word
  // outcome of the macro is not relied on.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A && read_enable && write_enable) begin
      assert (read_address != write_address)
        else $error("bank row %0d read and written in one cycle", read_address);
    end
  end

  // clock gates
  asd_clock_gate u_gate_coef (
    .clk (clk), .enable (coef_load), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_coef)
  );

  asd_clock_gate u_gate_own (
    .clk (clk), .enable (own_load), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_own)
  );

  assign product_load = init_beat || update_active;

  asd_clock_gate u_gate_product (
    .clk (clk), .enable (product_load), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_product)
  );

  asd_clock_gate u_gate_weighted (
    .clk (clk), .enable (weight_active), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_weighted)
  );

  asd_clock_gate u_gate_lane_weight (
    .clk (clk), .enable (pass_beat), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_lane_weight)
  );

  // stream out, then delay the own row to meet the pivot row
  always_ff @(posedge clk_coef) begin
    xo_coef <= read_row[WIDTH-1:0];
  end

  always_ff @(posedge clk_own) begin
    own_delay <= xo_coef;
    own_row   <= own_delay;
  end

  // top lane of the previous pivot row, for the multiply by x
  always_ff @(posedge clk) begin
    if (update_active) begin
      carry <= in_coef[WIDTH-1 -: 10];
    end
  end

  assign pivot_lower = {in_coef[WIDTH-11:0], update_first ? 10'd0 : carry};

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    asd_bank_lane #(.LANE(l)) u_lane (
      .own          (own_row[10*l +: 10]),
      .pivot        (in_coef[10*l +: 10]),
      .pivot_lower  (pivot_lower[10*l +: 10]),
      .coef_own     (coef_own),
      .coef_pivot   (coef_pivot),
      .coef_shift   (coef_shift),
      .update       (update[10*l +: 10]),
      .row_phase    (update_phase),
      .derivative_r (derivative_r),
      .mask_next    (mask_next[l]),
      .product      (product[10*l +: 10]),
      .weight       (lane_weight[10*l +: 10]),
      .mask         (mask[l]),
      .weighted     (weighted[10*l +: 10])
    );
  end

  // product register, feeds the write port and the weight products
  assign product_next = init_beat ? (init_pivot ? in_coef : '0) : update;

  always_ff @(posedge clk_product) begin
    product <= product_next;
    mask    <= mask_next;
  end

  // lane weights x^l of the next constraint
  always_ff @(posedge clk_lane_weight) begin
    lane_weight <= in_coef;
  end

  // discrepancy
  asd_bank_discrepancy #(.LANES(LANES)) u_discrepancy (
    .clk               (clk),
    .clk_weighted      (clk_weighted),
    .rst_n             (rst_n),
    .pass_setup        (pass_setup),
    .point_x           (point_x),
    .point_z           (point_z),
    .derivative_s      (derivative_s),
    .weight_top        (lane_weight[WIDTH-1 -: 10]),
    .weighted          (weighted),
    .row_active        (row_active),
    .row_first         (row_first),
    .row_component     (row_component),
    .accumulate_active (accumulate_active),
    .accumulate_first  (accumulate_first),
    .clear             (init_beat),
    .discrepancy       (xo_discrepancy)
  );

endmodule
