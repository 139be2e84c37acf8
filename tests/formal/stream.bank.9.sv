// ----------------------------------------------------------------------------
// stream.bank.9.sv -- decisions on a fresh discrepancy under the op rules
// ----------------------------------------------------------------------------

module formal_check (
  input wire       clk,
  input wire       rst_n,
  input wire       xi_valid,
  input wire [1:0] xi_op,
  input wire [9:0] xi_pivot_discrepancy
);

  localparam [1:0] OP_INIT = 2'd0, OP_READ = 2'd3;

  wire       in_valid;
  wire [1:0] in_op;
  wire       op_decide;
  wire       clear;
  wire       accumulate_active;
  wire       accumulate_first;
  wire [7:0] tag_valid;
  wire [7:0] tag_pass;
  wire       fresh;
  wire       stream_ok;
  wire       decide_window;
  wire [5:0] since_now;
  wire [5:0] rows_now;
  wire [1:0] passes_now;

  // Inputs left open are free. Scan is held low as doc/interface.rst, section 3.4, asks.
  design u_design (
    .clk                               (clk),
    .rst_n                             (rst_n),
    .scan_en                           (1'b0),
    .test_mode                         (1'b0),
    .scan_in                           (4'd0),
    .xi_valid                          (xi_valid),
    .xi_op                             (xi_op),
    .xi_pivot_discrepancy              (xi_pivot_discrepancy),
    .x_in_valid                        (in_valid),
    .x_in_op                           (in_op),
    .x_u_ctrl_op_decide                (op_decide),
    .x_u_ctrl_tag_valid                (tag_valid),
    .x_u_ctrl_tag_pass                 (tag_pass),
    .x_u_discrepancy_clear             (clear),
    .x_u_discrepancy_accumulate_active (accumulate_active),
    .x_u_discrepancy_accumulate_first  (accumulate_first)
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

  // tag_valid[7] and tag_pass[7] are stage 9
  formal_discrepancy_fresh u_fresh (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .accumulate_active (accumulate_active),
    .accumulate_first  (accumulate_first),
    .stale             (tag_valid[7] && !tag_pass[7]),
    .fresh             (fresh)
  );

  reg [7:0] cycle = 8'd0;
  reg [1:0] reset_history = 2'b00;
  always @(posedge clk) if (cycle != 8'hff) cycle <= cycle + 8'd1;
  always @(posedge clk) reset_history <= {reset_history[0], rst_n};

  always @(*) begin
    if (cycle < 8'd2) assume (!rst_n);
    // A reset lasts two cycles or more, as doc/interface.rst, section 3.2, asks at the port
    if (cycle >= 8'd2) assume (!(reset_history == 2'b10 && rst_n));
    if (cycle >= 8'd1) assume (stream_ok);

    // reads of the discrepancy, by the controller and by the bank
`ifndef CONTROL
    if (cycle >= 8'd1 && decide_window) assert (fresh);
`else
    // a decision after every pass, also the first
    if (cycle >= 8'd1 && since_now == 6'd3 && passes_now != 2'd0) assert (fresh);
`endif
    if (cycle >= 8'd1 && rst_n && op_decide) assert (fresh);

`ifndef CONTROL
    // helpers
    if (cycle >= 8'd2) begin
      assert (rows_now <= 6'd32 && passes_now != 2'd3);
      assert (!(passes_now == 2'd2 || (passes_now == 2'd1 && since_now >= 6'd11)) || fresh);
      assert (!(passes_now != 2'd0 && in_valid && (in_op == OP_INIT || in_op == OP_READ)) ||
              (since_now == 6'd0 && passes_now == 2'd1));
    end
`endif
  end

endmodule
