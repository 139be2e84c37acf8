// ----------------------------------------------------------------------------
// asd_interp_ctrl.sv -- interpolation stage control and pass sequencing
// ----------------------------------------------------------------------------

module asd_interp_ctrl #(
  parameter int LANES = 18
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // stage control
  input  logic                    interp_start,
  input  logic                    interp_buffer,
  output logic                    interp_busy,
  output logic                    interp_done,

  // buffer client
  output logic                    buf_req,
  output logic                    buf_we,
  output logic [8:0]              buf_addr,
  output logic [127:0]            buf_wdata,
  input  logic                    buf_gnt,
  input  logic [127:0]            buf_rdata,
  input  logic                    buf_rvalid,

  // to the factorization partition
  output logic                    poly_valid,
  input  logic                    poly_ready,
  output logic                    poly_last,
  output logic [1:0]              poly_kind,
  output logic [1:0]              poly_zdeg,
  output logic [2:0]              poly_row,
  output logic [LANES*10-1:0]     poly_data,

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
  output logic [LANES*10-1:0]     xi_coef
);

  localparam int         WIDTH   = LANES * 10;
  localparam logic [1:0] OP_INIT = 2'd0;
  localparam logic [1:0] OP_PASS = 2'd1;
  localparam logic [1:0] OP_READ = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    RUN,
    DRAIN,
    OUT
  } state_t;

  state_t            state;
  logic              buffer;
  logic [4:0]        init_row;

  logic              cmd_valid;
  logic [1:0]        cmd_op;
  logic [9:0]        cmd_point_x;
  logic [9:0]        cmd_point_y;
  logic [1:0]        cmd_r;
  logic [1:0]        cmd_s;
  logic [3:0]        cmd_pivot;
  logic [9:0]        cmd_pivot_discrepancy;
  logic [WIDTH-1:0]  cmd_coef;
  logic              decide;
  logic              select_load;
  logic [1:0]        select_bank;
  logic [47:0]       degree;
  logic [15:0]       order;
  logic [WIDTH-1:0]  spine_row;

  logic              points_start;
  logic              points_req;
  logic [8:0]        points_addr;
  logic              points_ready;
  logic [9:0]        points_x;
  logic [9:0]        points_z;
  logic [1:0]        points_r;
  logic [1:0]        points_s;
  logic [WIDTH-1:0]  points_weight;
  logic              points_take;
  logic              points_exhausted;

  logic              readout_start;
  logic              readout_done;
  logic              readout_req;
  logic [8:0]        readout_addr;
  logic              read_valid;
  logic [4:0]        read_row;

  logic              pass_live;
  logic [5:0]        pass_timer;
  logic [5:0]        pass_end;
  logic              pass_pending;
  logic              pass_decide_real;
  logic              slot;
  logic              start_point;
  logic              start_bubble;

  logic signed [11:0] degree_west;
  logic signed [11:0] degree_east;
  logic signed [11:0] degree_top;
  logic [2:0]        plan_top [4];
  logic [5:0]        plan_rows;
  logic [6:0]        plan;
  logic [3:1]        least;

  // ==========================================================================
  // Stage state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      buffer   <= 1'b0;
      init_row <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (interp_start) begin
            state    <= INIT;
            buffer   <= interp_buffer;
            init_row <= '0;
          end
        end
        INIT: begin
          init_row <= init_row + 5'd1;
          if (init_row == 5'd31) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (slot && !points_ready && !pass_pending && points_exhausted) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pass_live || pass_timer >= pass_end + 6'd4) begin
            state <= OUT;
          end
        end
        OUT: begin
          if (readout_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign interp_busy   = state != IDLE;
  assign points_start  = state == IDLE && interp_start;
  assign readout_start = state == DRAIN && (!pass_live || pass_timer >= pass_end + 6'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interp_done <= 1'b0;
    end else begin
      interp_done <= state == OUT && readout_done;
    end
  end

  // ==========================================================================
  // Row plan from the weighted degrees
  // ==========================================================================
  always_ff @(posedge clk) begin
    degree_west  <= $signed(degree[11:0]) > $signed(degree[23:12]) ? degree[11:0] : degree[23:12];
    degree_east  <= $signed(degree[35:24]) > $signed(degree[47:36]) ? degree[35:24] : degree[47:36];
    degree_top   <= degree_west > degree_east ? degree_west : degree_east;
  end

  // top row of z-degree b: number of k in 1..7 with max wdeg + 1 + b >= k LANES
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [2:0] top;
      top = '0;
      for (int k = 1; k < 8; k++) begin
        if (degree_top >= 12'(k * LANES - b - 1)) begin
          top = top + 3'd1;
        end
      end
      plan_top[b] <= top;
    end
  end

  assign plan_rows = 6'd4 + 6'(plan_top[0]) + 6'(plan_top[1]) + 6'(plan_top[2]) + 6'(plan_top[3]);
  assign plan      = {plan_top[3] != plan_top[0], plan_top[2] != plan_top[0],
                      plan_top[1] != plan_top[0], 1'b0, plan_top[0]};

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================
  // A pass that follows a pass with a point must start in its own slot to
  // keep the turnaround. Without a constraint ready it runs as a bubble
  // with no point. A pass after a bubble gets no decision and keeps every
  // polynomial.
  assign slot         = state == RUN && (!pass_live || pass_timer >= pass_end);
  assign start_point  = slot && points_ready;
  assign start_bubble = slot && !points_ready && pass_pending;
  assign points_take  = start_point;

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      pass_live        <= 1'b0;
      pass_timer       <= '0;
      pass_end         <= '0;
      pass_pending     <= 1'b0;
      pass_decide_real <= 1'b0;
    end else if (start_point || start_bubble) begin
      pass_live        <= 1'b1;
      pass_timer       <= '0;
      pass_end         <= plan_rows + 6'd6;
      pass_pending     <= start_point;
      pass_decide_real <= pass_pending;
    end else if (pass_live && pass_timer != 6'h3f) begin
      pass_timer <= pass_timer + 6'd1;
    end
  end

  assign decide = pass_live && pass_timer == 6'd3 && pass_decide_real;

  // ==========================================================================
  // Beats to the banks
  // ==========================================================================
  always_comb begin
    cmd_valid             = 1'b0;
    cmd_op                = OP_PASS;
    cmd_point_x           = '0;
    cmd_point_y           = '0;
    cmd_r                 = '0;
    cmd_s                 = '0;
    cmd_pivot             = '0;
    cmd_pivot_discrepancy = '0;
    cmd_coef              = '0;
    if (state == INIT) begin
      cmd_valid   = 1'b1;
      cmd_op      = OP_INIT;
      cmd_point_x = 10'd0 - {8'd0, init_row[4:3]};
      cmd_point_y = {5'd0, init_row};
      if (init_row[2:0] == 3'd0) begin
        cmd_pivot    = 4'd1 << init_row[4:3];
        cmd_coef[0]  = 1'b1;
      end
    end else if (start_point || start_bubble) begin
      cmd_valid             = 1'b1;
      cmd_op                = OP_PASS;
      cmd_pivot_discrepancy = {3'd0, plan};
      if (start_point) begin
        cmd_point_x = points_x;
        cmd_point_y = points_z;
        cmd_r       = points_r;
        cmd_s       = points_s;
        cmd_coef    = points_weight;
      end
    end else if (read_valid) begin
      cmd_valid   = 1'b1;
      cmd_op      = OP_READ;
      cmd_point_y = {5'd0, read_row};
    end
  end

  // final polynomial, least (wdeg_j, j)
  always_comb begin
    for (int j = 1; j < 4; j++) begin
      least[j] = &order[4*j +: 4];
    end
  end

  assign select_load = readout_start;
  assign select_bank = {least[2] || least[3], least[1] || least[3]};

  // ==========================================================================
  // Spine
  // ==========================================================================
  asd_pivot #(.LANES(LANES)) u_pivot (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .xo_valid              (xo_valid),
    .xo_discrepancy        (xo_discrepancy),
    .xo_degree             (xo_degree),
    .xo_coef               (xo_coef),
    .xi_valid              (xi_valid),
    .xi_op                 (xi_op),
    .xi_point_x            (xi_point_x),
    .xi_point_y            (xi_point_y),
    .xi_r                  (xi_r),
    .xi_s                  (xi_s),
    .xi_pivot              (xi_pivot),
    .xi_pivot_discrepancy  (xi_pivot_discrepancy),
    .xi_coef               (xi_coef),
    .cmd_valid             (cmd_valid),
    .cmd_op                (cmd_op),
    .cmd_point_x           (cmd_point_x),
    .cmd_point_y           (cmd_point_y),
    .cmd_r                 (cmd_r),
    .cmd_s                 (cmd_s),
    .cmd_pivot             (cmd_pivot),
    .cmd_pivot_discrepancy (cmd_pivot_discrepancy),
    .cmd_coef              (cmd_coef),
    .decide                (decide),
    .select_load           (select_load),
    .select_bank           (select_bank),
    .degree                (degree),
    .order                 (order),
    .row                   (spine_row)
  );

  // ==========================================================================
  // Constraint list and readout
  // ==========================================================================
  asd_interp_ctrl_points #(.LANES(LANES)) u_points (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (points_start),
    .buffer       (interp_buffer),
    .buf_req      (points_req),
    .buf_addr     (points_addr),
    .buf_gnt      (buf_gnt && state != OUT),
    .buf_rdata    (buf_rdata),
    .buf_rvalid   (buf_rvalid && state != OUT),
    .ready        (points_ready),
    .point_x      (points_x),
    .point_z      (points_z),
    .derivative_r (points_r),
    .derivative_s (points_s),
    .lane_weight  (points_weight),
    .take         (points_take),
    .exhausted    (points_exhausted)
  );

  asd_interp_ctrl_readout #(.LANES(LANES)) u_readout (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (readout_start),
    .buffer     (buffer),
    .done       (readout_done),
    .buf_req    (readout_req),
    .buf_addr   (readout_addr),
    .buf_gnt    (buf_gnt && state == OUT),
    .buf_rdata  (buf_rdata),
    .buf_rvalid (buf_rvalid && state == OUT),
    .read_valid (read_valid),
    .read_row   (read_row),
    .row_data   (spine_row),
    .poly_valid (poly_valid),
    .poly_ready (poly_ready),
    .poly_last  (poly_last),
    .poly_kind  (poly_kind),
    .poly_zdeg  (poly_zdeg),
    .poly_row   (poly_row),
    .poly_data  (poly_data)
  );

  assign buf_req   = state == OUT ? readout_req : points_req && state != IDLE;
  assign buf_addr  = state == OUT ? readout_addr : points_addr;
  assign buf_we    = 1'b0;
  assign buf_wdata = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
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
    if (rst_n && checks_armed == 16'hA55A && (start_point || start_bubble)) begin
      assert (degree_top + 12'sd4 < 12'(8 * LANES))
        else $error("row plan beyond the 8-row region (degree %0d)", degree_top);
    end
    if (rst_n && checks_armed == 16'hA55A && state == RUN && pass_pending && pass_live && pass_timer > pass_end) begin
      assert (1'b0)
        else $error("pass slot missed after a constraint");
    end
  end

endmodule
