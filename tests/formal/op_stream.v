// ----------------------------------------------------------------------------
// op_stream.v -- order and spacing of the ops towards the banks
// ----------------------------------------------------------------------------

// Watches the spine's exchange outputs. A PASS beat runs the sum of
// top_row[b] + 1 rows in a bank, with top_row[b] taken from the beat as the
// bank takes it, and passes counts PASS beats up to two. stream_ok holds
// while every beat keeps the rules below. decide_window marks the cycle in
// which the controller may decide, three cycles after a PASS beat that
// follows another PASS beat.
module formal_op_stream #(
  parameter GAP = 7
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       xi_valid,
  input  wire [1:0] xi_op,
  input  wire [9:0] xi_pivot_discrepancy,
  output wire       stream_ok,
  output wire       decide_window,
  output wire [5:0] since_now,
  output wire [5:0] rows_now,
  output wire [1:0] passes_now
);

  localparam [1:0] OP_PASS   = 2'd1;
  localparam [1:0] OP_DECIDE = 2'd2;

  reg [5:0] since;
  reg [5:0] rows;
  reg [1:0] passes;
  reg       rst_n_q;

  wire pass_beat   = xi_valid && xi_op == OP_PASS;
  wire decide_beat = xi_valid && xi_op == OP_DECIDE;
  wire other_beat  = xi_valid && xi_op != OP_PASS && xi_op != OP_DECIDE;

  // rows of the beat's pass
  wire [2:0] top_0 = xi_pivot_discrepancy[2:0] + {2'd0, xi_pivot_discrepancy[3]};
  wire [2:0] top_1 = xi_pivot_discrepancy[2:0] + {2'd0, xi_pivot_discrepancy[4]};
  wire [2:0] top_2 = xi_pivot_discrepancy[2:0] + {2'd0, xi_pivot_discrepancy[5]};
  wire [2:0] top_3 = xi_pivot_discrepancy[2:0] + {2'd0, xi_pivot_discrepancy[6]};
  wire [5:0] beat_rows = 6'd4 + {3'd0, top_0} + {3'd0, top_1} + {3'd0, top_2} + {3'd0, top_3};

  // state including this cycle's beat
  assign since_now  = pass_beat ? 6'd0 : since;
  assign rows_now   = pass_beat ? beat_rows : rows;
  assign passes_now = pass_beat ? (passes == 2'd0 ? 2'd1 : 2'd2) : other_beat ? 2'd0 : passes;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    if (!rst_n) begin
      since  <= 6'h3f;
      rows   <= 6'd0;
      passes <= 2'd0;
    end else begin
      since  <= since_now == 6'h3f ? 6'h3f : since_now + 6'd1;
      rows   <= rows_now;
      passes <= passes_now;
    end
  end

  // The last pass's rows must leave the sequencer before the next PASS, INIT
  // or READ beat, which is the spacing of G + 7 cycles in doc/interface.rst,
  // section 10.6. A DECIDE beat comes four cycles after a PASS beat that
  // follows another. The spine sends nothing in the cycle after a reset.
  wire spaced  = !(pass_beat || other_beat) || since >= rows + GAP;
  wire decided = !decide_beat || (since == 6'd4 && passes == 2'd2);
  wire settled = rst_n_q || !xi_valid;

  assign stream_ok     = spaced && decided && settled;
  assign decide_window = since_now == 6'd3 && passes_now == 2'd2;

endmodule
