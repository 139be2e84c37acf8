// ----------------------------------------------------------------------------
// stream.interp_ctrl.sv -- controller's ops keep the bank's op rules
// ----------------------------------------------------------------------------

module formal_check (
  input wire clk,
  input wire rst_n
);

  localparam [2:0] IDLE = 3'd0, INIT = 3'd1, RUN = 3'd2, DRAIN = 3'd3, OUT = 3'd4;
  localparam [1:0] OP_INIT = 2'd0, OP_PASS = 2'd1, OP_DECIDE = 2'd2, OP_READ = 2'd3;

  wire       xi_valid;
  wire [1:0] xi_op;
  wire [9:0] xi_pivot_discrepancy;
  wire       decide;
  wire [2:0] state;
  wire       pass_live;
  wire [5:0] pass_timer;
  wire [5:0] pass_end;
  wire       pass_pending;
  wire       pass_decide_real;
  wire [6:0] plan;
  wire [5:0] plan_rows;
  wire [1:0] readout_phase;
  wire       stream_ok;
  wire       decide_window;
  wire [5:0] since_now;
  wire [5:0] rows_now;
  wire [1:0] passes_now;

  // Inputs left open are free. Scan is held low as doc/interface.rst, section 3.4, asks.
  design u_design (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .x_decide             (decide),
    .x_state              (state),
    .x_pass_live          (pass_live),
    .x_pass_timer         (pass_timer),
    .x_pass_end           (pass_end),
    .x_pass_pending       (pass_pending),
    .x_pass_decide_real   (pass_decide_real),
    .x_plan               (plan),
    .x_plan_rows          (plan_rows),
    .x_u_readout_phase    (readout_phase)
  );

  formal_op_stream u_stream (
    .clk                  (clk),
    .rst_n                (rst_n),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .stream_ok            (stream_ok),
    .decide_window        (decide_window),
    .since_now            (since_now),
    .rows_now             (rows_now),
    .passes_now           (passes_now)
  );

  // rows that the banks run for the current plan
  wire [2:0] top_0 = plan[2:0] + {2'd0, plan[3]};
  wire [2:0] top_1 = plan[2:0] + {2'd0, plan[4]};
  wire [2:0] top_2 = plan[2:0] + {2'd0, plan[5]};
  wire [2:0] top_3 = plan[2:0] + {2'd0, plan[6]};
  wire [5:0] bank_rows = 6'd4 + {3'd0, top_0} + {3'd0, top_1} + {3'd0, top_2} + {3'd0, top_3};

  wire pass_beat   = xi_valid && xi_op == OP_PASS;
  wire decide_beat = xi_valid && xi_op == OP_DECIDE;
  wire init_beat   = xi_valid && xi_op == OP_INIT;
  wire read_beat   = xi_valid && xi_op == OP_READ;

  reg [7:0] cycle = 8'd0;
  reg [1:0] reset_history = 2'b00;
  always @(posedge clk) if (cycle != 8'hff) cycle <= cycle + 8'd1;
  always @(posedge clk) reset_history <= {reset_history[0], rst_n};

  always @(*) begin
    if (cycle < 8'd2) assume (!rst_n);
    // A reset lasts two cycles or more, as doc/interface.rst, section 3.2, asks at the port
    if (cycle >= 8'd2) assume (!(reset_history == 2'b10 && rst_n));

    // op rules and decisions
    if (cycle >= 8'd1) assert (stream_ok);
    if (cycle >= 8'd1 && decide) assert (decide_window);

`ifndef CONTROL
    // helpers, the plan
    if (cycle >= 8'd1) assert (bank_rows == plan_rows);

    // helpers, pass timing against the last PASS beat
    if (cycle >= 8'd2) begin
      assert (state <= OUT && readout_phase != 2'd3);
      assert ((state == OUT) == (readout_phase != 2'd0));
      assert (!pass_live || (since_now == pass_timer && rows_now + 6'd6 == pass_end));
      assert (pass_live || since_now >= rows_now + 6'd7);
      assert (!(pass_pending || pass_decide_real) || pass_live);
      assert (rows_now <= 6'd32);
      assert (state != INIT || (!pass_live && !pass_pending && !pass_decide_real));
      assert (!(state == DRAIN || state == OUT || state == IDLE) || !pass_pending);
      assert (!((state == DRAIN || state == OUT || state == IDLE) && pass_live) || pass_timer >= pass_end);
      assert (!((state == OUT || state == IDLE) && pass_live) || pass_timer >= pass_end + 6'd4);
      assert (!(state == RUN && pass_pending) || passes_now != 2'd0);
      assert (!(state == RUN && pass_decide_real) || passes_now == 2'd2);
      assert (!pass_beat || (state == RUN && pass_live && pass_timer == 6'd0));
      assert (!decide_beat || (state == RUN && pass_live && pass_timer == 6'd4 && pass_decide_real));
      assert (!init_beat || state == INIT || (state == RUN && !pass_live));
      assert (!read_beat || state == OUT || state == IDLE);
    end
`endif
  end

endmodule
