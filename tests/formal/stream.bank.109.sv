// ----------------------------------------------------------------------------
// stream.bank.109.sv -- row step read with its point under the op rules
// ----------------------------------------------------------------------------

module formal_check (
  input wire       clk,
  input wire       rst_n,
  input wire       xi_valid,
  input wire [1:0] xi_op,
  input wire [9:0] xi_pivot_discrepancy
);

  wire       pass_setup;
  wire [9:0] point_x;
  wire [9:0] weight_top;
  wire       row_active;
  wire       row_first;
  wire       seq_valid;
  wire       seq_pass;
  wire [1:0] seq_component;
  wire [2:0] seq_row;
  wire [2:0] top_row [4];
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
    .x_u_discrepancy_pass_setup        (pass_setup),
    .x_u_discrepancy_point_x           (point_x),
    .x_u_discrepancy_weight_top        (weight_top),
    .x_u_discrepancy_row_active        (row_active),
    .x_u_discrepancy_row_first         (row_first),
    .x_u_ctrl_seq_valid                (seq_valid),
    .x_u_ctrl_seq_pass                 (seq_pass),
    .x_u_ctrl_seq_component            (seq_component),
    .x_u_ctrl_seq_row                  (seq_row),
    .x_u_ctrl_top_row_0                (top_row[0]),
    .x_u_ctrl_top_row_1                (top_row[1]),
    .x_u_ctrl_top_row_2                (top_row[2]),
    .x_u_ctrl_top_row_3                (top_row[3])
  );

`ifndef CONTROL
  formal_op_stream u_stream (
`else
  // passes two cycles closer
  formal_op_stream #(.GAP(5)) u_stream (
`endif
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

  `include "row_step_held.vh"

  // rows that the sequencer has still to issue in its pass
  wire [5:0] rows_planned = 6'd4 + {3'd0, top_row[0]} + {3'd0, top_row[1]} + {3'd0, top_row[2]} + {3'd0, top_row[3]};
  wire [5:0] rows_left    = {3'd0, top_row[seq_component]} - {3'd0, seq_row} + 6'd1 +
                            (seq_component < 2'd1 ? {3'd0, top_row[1]} + 6'd1 : 6'd0) +
                            (seq_component < 2'd2 ? {3'd0, top_row[2]} + 6'd1 : 6'd0) +
                            (seq_component < 2'd3 ? {3'd0, top_row[3]} + 6'd1 : 6'd0);

  reg [7:0] cycle = 8'd0;
  reg [1:0] reset_history = 2'b00;
  always @(posedge clk) if (cycle != 8'hff) cycle <= cycle + 8'd1;
  always @(posedge clk) reset_history <= {reset_history[0], rst_n};

  always @(*) begin
    if (cycle < 8'd2) assume (!rst_n);
    // A reset lasts two cycles or more, as doc/interface.rst, section 3.2, asks at the port
    if (cycle >= 8'd2) assume (!(reset_history == 2'b10 && rst_n));
    if (cycle >= 8'd1) assume (stream_ok);

    if (cycle >= 8'd1 && step_read) assert (step_ready);

`ifndef CONTROL
    // helpers
    if (cycle >= 8'd2) begin
      assert (rows_now <= 6'd32 && passes_now != 2'd3);
      assert (!(since_now >= 6'd3 && since_now <= rows_now + 6'd9) || held);
      assert (!setup_q || since_now == 6'd3 || since_now == 6'h3f);
      assert (!(seq_valid && seq_pass) ||
              (since_now >= 6'd2 && rows_planned == rows_now && rows_left + since_now == rows_now + 6'd2));
    end
`endif
  end

endmodule
