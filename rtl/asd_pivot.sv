// ----------------------------------------------------------------------------
// asd_pivot.sv -- spine exchange registers and pivot row selection
// ----------------------------------------------------------------------------

module asd_pivot #(
  parameter int LANES = 18
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // banks, bank j at slice j
  input  logic [3:0]              xo_valid,
  input  logic [39:0]             xo_discrepancy,
  input  logic [47:0]             xo_degree,
  input  logic [4*LANES*10-1:0]   xo_coef,
  output logic                    xi_valid,
  output logic [1:0]              xi_op,
  output logic [9:0]              xi_point_x,
  output logic [9:0]              xi_point_y,
  output logic [1:0]              xi_r,
  output logic [1:0]              xi_s,
  output logic [3:0]              xi_pivot,
  output logic [9:0]              xi_pivot_discrepancy,
  output logic [LANES*10-1:0]     xi_coef,

  // controller beats
  input  logic                    cmd_valid,
  input  logic [1:0]              cmd_op,
  input  logic [9:0]              cmd_point_x,
  input  logic [9:0]              cmd_point_y,
  input  logic [1:0]              cmd_r,
  input  logic [1:0]              cmd_s,
  input  logic [3:0]              cmd_pivot,
  input  logic [9:0]              cmd_pivot_discrepancy,
  input  logic [LANES*10-1:0]     cmd_coef,

  // decision and selection
  input  logic                    decide,
  input  logic                    select_load,
  input  logic [1:0]              select_bank,
  output logic [47:0]             degree,
  output logic [15:0]             order,
  output logic [LANES*10-1:0]     row
);

  localparam int         WIDTH     = LANES * 10;
  localparam logic [1:0] OP_DECIDE = 2'd2;
  localparam logic [1:0] OP_READ   = 2'd3;

  logic [15:0]      precedes;
  logic [3:0]       decision;
  logic [9:0]       decision_discrepancy;
  logic             select_west;
  logic             select_east;
  logic             select_final;
  logic [WIDTH-1:0] west_row;
  logic [WIDTH-1:0] east_row;
  logic [WIDTH-1:0] pivot_row;

  // Bank order from the registered degrees. A degree changes at a decision
  // and is settled long before the next one, so only the nonzero tests of
  // the discrepancies remain on the exchange path.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (k < j) begin
          precedes[4*j+k] <= $signed(degree[12*j +: 12]) < $signed(degree[12*k +: 12]);
        end else if (k > j) begin
          precedes[4*j+k] <= $signed(degree[12*j +: 12]) <= $signed(degree[12*k +: 12]);
        end else begin
          precedes[4*j+k] <= 1'b1;
        end
      end
    end
  end

  // pivot decision at the centre
  asd_pivot_decide u_decide (
    .discrepancy       (xo_discrepancy),
    .precedes          (precedes),
    .pivot             (decision),
    .pivot_discrepancy (decision_discrepancy)
  );

  assign order = precedes;

  // spine registers towards the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_valid <= 1'b0;
      xi_op    <= '0;
      xi_pivot <= '0;
    end else if (decide) begin
      xi_valid <= 1'b1;
      xi_op    <= OP_DECIDE;
      xi_pivot <= decision;
    end else begin
      xi_valid <= cmd_valid;
      xi_op    <= cmd_op;
      xi_pivot <= cmd_pivot;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      xi_pivot_discrepancy <= decision_discrepancy;
    end else begin
      xi_pivot_discrepancy <= cmd_pivot_discrepancy;
    end
    xi_point_x <= cmd_point_x;
    xi_point_y <= cmd_point_y;
    xi_r       <= cmd_r;
    xi_s       <= cmd_s;
  end

  // column selects, bank 0 NW, 1 NE, 2 SW, 3 SE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_west  <= 1'b0;
      select_east  <= 1'b0;
      select_final <= 1'b0;
    end else if (select_load) begin
      select_west  <= select_bank == 2'd2;
      select_east  <= select_bank == 2'd3;
      select_final <= select_bank[0];
    end else if (decide && decision != 4'd0) begin
      select_west  <= decision[2];
      select_east  <= decision[3];
      select_final <= decision[1] || decision[3];
    end
  end

  // two-level row selection
  asd_pivot_premux #(.WIDTH(WIDTH)) u_premux_west (
    .north        (xo_coef[0*WIDTH +: WIDTH]),
    .south        (xo_coef[2*WIDTH +: WIDTH]),
    .select_south (select_west),
    .row          (west_row)
  );

  asd_pivot_premux #(.WIDTH(WIDTH)) u_premux_east (
    .north        (xo_coef[1*WIDTH +: WIDTH]),
    .south        (xo_coef[3*WIDTH +: WIDTH]),
    .select_south (select_east),
    .row          (east_row)
  );

  assign pivot_row = select_final ? east_row : west_row;

  // a read beat carries no coefficients, so the selected row goes on
  always_ff @(posedge clk) begin
    xi_coef <= cmd_valid && cmd_op != OP_READ ? cmd_coef : pivot_row;
  end

  assign row = xi_coef;

  // degrees of the banks
  always_ff @(posedge clk) begin
    degree <= xo_degree;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  localparam logic [1:0] OP_INIT = 2'd0;
  localparam logic [1:0] OP_PASS = 2'd1;

  logic       first_pending;
  logic       first_window;
  logic [2:0] first_delay;
  logic [5:0] differs;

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A) begin
      assert (!(decide && cmd_valid))
        else $error("spine decision and controller beat in one cycle");
      if (decide) begin
        assert (xo_valid == 4'hf)
          else $error("spine decision without final discrepancies (%b)", xo_valid);
      end
    end
  end

  // four different polynomials after initialization, seen on the first pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      first_window  <= 1'b0;
      first_delay   <= '0;
      differs       <= '0;
    end else if (cmd_valid && cmd_op == OP_INIT) begin
      first_pending <= 1'b1;
      first_window  <= 1'b0;
      first_delay   <= '0;
      differs       <= '0;
    end else if (cmd_valid && cmd_op == OP_PASS && first_pending) begin
      // row 0 reaches xo_coef six cycles after the beat leaves here
      first_pending <= 1'b0;
      first_window  <= 1'b1;
      first_delay   <= 3'd5;
    end else if (first_window && first_delay != 3'd0) begin
      first_delay <= first_delay - 3'd1;
    end else if (cmd_valid && cmd_op == OP_PASS && first_window) begin
      first_window <= 1'b0;
      if (checks_armed == 16'hA55A) begin
        assert (&differs)
          else $error("banks hold equal polynomials after initialization (%b)", differs);
      end
    end else if (first_window) begin
      differs <= differs | {xo_coef[2*WIDTH +: WIDTH] != xo_coef[3*WIDTH +: WIDTH],
                            xo_coef[1*WIDTH +: WIDTH] != xo_coef[3*WIDTH +: WIDTH],
                            xo_coef[1*WIDTH +: WIDTH] != xo_coef[2*WIDTH +: WIDTH],
                            xo_coef[0*WIDTH +: WIDTH] != xo_coef[3*WIDTH +: WIDTH],
                            xo_coef[0*WIDTH +: WIDTH] != xo_coef[2*WIDTH +: WIDTH],
                            xo_coef[0*WIDTH +: WIDTH] != xo_coef[1*WIDTH +: WIDTH]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A && cmd_valid && cmd_op == OP_PASS && first_pending) begin
      assert (xo_degree[11:0] != xo_degree[23:12] && xo_degree[11:0] != xo_degree[35:24] &&
              xo_degree[11:0] != xo_degree[47:36] && xo_degree[23:12] != xo_degree[35:24] &&
              xo_degree[23:12] != xo_degree[47:36] && xo_degree[35:24] != xo_degree[47:36])
        else $error("banks hold equal weighted degrees after initialization");
    end
  end

endmodule
