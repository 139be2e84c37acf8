// ----------------------------------------------------------------------------
// asd_bank_ctrl.sv -- op decoding, row sequencer and row tags
// ----------------------------------------------------------------------------

module asd_bank_ctrl #(
  parameter int LANES = 18
) (
  input  logic        clk,
  input  logic        rst_n,

  // flopped exchange inputs
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [9:0]  in_point_x,
  input  logic [9:0]  in_point_y,
  input  logic [1:0]  in_r,
  input  logic [1:0]  in_s,
  input  logic        in_pivot,
  input  logic [9:0]  in_pivot_discrepancy,
  input  logic [9:0]  own_discrepancy,
  input  logic        carry_nonzero,

  // memory ports
  output logic        read_enable,
  output logic [4:0]  read_address,
  output logic        write_enable,
  output logic [4:0]  write_address,

  // stage strobes
  output logic        init_beat,
  output logic        init_pivot,
  output logic        pass_beat,
  output logic        pass_setup,
  output logic        coef_load,
  output logic        own_load,
  output logic        update_active,
  output logic        update_first,
  output logic [1:0]  update_phase,
  output logic        weight_active,
  output logic        row_active,
  output logic        row_first,
  output logic [1:0]  row_component,
  output logic        accumulate_active,
  output logic        accumulate_first,

  // update coefficients and point
  output logic [9:0]  coef_own,
  output logic [9:0]  coef_pivot,
  output logic        coef_shift,
  output logic [9:0]  point_x,
  output logic [9:0]  point_z,
  output logic [1:0]  derivative_r,
  output logic [1:0]  derivative_s,

  // exchange outputs
  output logic        xo_valid,
  output logic [11:0] xo_degree
);

  localparam logic [1:0] OP_INIT   = 2'd0;
  localparam logic [1:0] OP_PASS   = 2'd1;
  localparam logic [1:0] OP_DECIDE = 2'd2;
  localparam logic [1:0] OP_READ   = 2'd3;
  localparam int         LAST      = 9;

  logic       op_init;
  logic       op_pass;
  logic       op_decide;
  logic       op_read;
  logic [9:0] update_x;
  logic [2:0] top_row [4];

  logic       seq_valid;
  logic       seq_pass;
  logic [1:0] seq_component;
  logic [2:0] seq_row;
  logic       seq_last_component;
  logic       seq_last;

  logic [LAST:2] tag_valid;
  logic [LAST:2] tag_pass;
  logic [6:2]    tag_last_component;
  logic [LAST:2] tag_last;
  logic [1:0]    tag_component [2:LAST];
  logic [2:0]    tag_row [2:LAST];

  // op decoding
  assign op_init   = in_valid && in_op == OP_INIT;
  assign op_pass   = in_valid && in_op == OP_PASS;
  assign op_decide = in_valid && in_op == OP_DECIDE;
  assign op_read   = in_valid && in_op == OP_READ;

  assign init_beat  = op_init;
  assign init_pivot = in_pivot;
  assign pass_beat  = op_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_setup <= 1'b0;
    end else begin
      pass_setup <= op_pass;
    end
  end

  // row plan of the pass
  always_ff @(posedge clk) begin
    if (op_pass) begin
      for (int b = 0; b < 4; b++) begin
        top_row[b] <= in_pivot_discrepancy[2:0] + 3'(in_pivot_discrepancy[3+b]);
      end
    end
  end

  // point of the next discrepancy, x of the pending update
  always_ff @(posedge clk) begin
    if (!rst_n || op_init) begin
      point_x      <= '0;
      point_z      <= '0;
      derivative_r <= '0;
      derivative_s <= '0;
      update_x     <= '0;
    end else if (op_pass) begin
      update_x     <= point_x;
      point_x      <= in_point_x;
      point_z      <= in_point_y;
      derivative_r <= in_r;
      derivative_s <= in_s;
    end
  end

  // update coefficients, kept unless a decision arrives
  always_ff @(posedge clk) begin
    if (!rst_n || op_init || op_pass) begin
      coef_own   <= 10'd1;
      coef_pivot <= '0;
      coef_shift <= 1'b0;
    end else if (op_decide) begin
      if (in_pivot) begin
        coef_own   <= '0;
        coef_pivot <= update_x;
        coef_shift <= 1'b1;
      end else if (own_discrepancy != '0) begin
        coef_own   <= in_pivot_discrepancy;
        coef_pivot <= own_discrepancy;
        coef_shift <= 1'b0;
      end
    end
  end

  // weighted degree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_degree <= '0;
    end else if (op_init && in_pivot) begin
      xo_degree <= {{2{in_point_x[9]}}, in_point_x};
    end else if (op_decide && in_pivot) begin
      xo_degree <= xo_degree + 12'd1;
    end
  end

  // row sequencer, also the read request stage
  assign seq_last_component = seq_row == top_row[seq_component];
  assign seq_last           = seq_last_component && seq_component == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid     <= 1'b0;
      seq_pass      <= 1'b0;
      seq_component <= '0;
      seq_row       <= '0;
    end else if (op_pass) begin
      seq_valid     <= 1'b1;
      seq_pass      <= 1'b1;
      seq_component <= '0;
      seq_row       <= '0;
    end else if (op_read) begin
      seq_valid     <= 1'b1;
      seq_pass      <= 1'b0;
      seq_component <= in_point_y[4:3];
      seq_row       <= in_point_y[2:0];
    end else if (seq_valid && seq_pass && !seq_last) begin
      if (seq_last_component) begin
        seq_component <= seq_component + 2'd1;
        seq_row       <= '0;
      end else begin
        seq_row <= seq_row + 3'd1;
      end
    end else begin
      seq_valid <= 1'b0;
    end
  end

  assign read_enable  = seq_valid;
  assign read_address = {seq_component, seq_row};

  // row tags, stage k holds the tag of the row whose data is at stage k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LAST-1:2], seq_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pass           <= {tag_pass[LAST-1:2], seq_pass};
    tag_last_component <= {tag_last_component[5:2], seq_last_component};
    tag_last           <= {tag_last[LAST-1:2], seq_last};
    tag_component[2]   <= seq_component;
    tag_row[2]         <= seq_row;
    for (int k = 3; k <= LAST; k++) begin
      tag_component[k] <= tag_component[k-1];
      tag_row[k]       <= tag_row[k-1];
    end
  end

  // stage 3 read data, 4 xo_coef, 5 and 6 own row delay
  assign coef_load = tag_valid[3];
  assign own_load  = (tag_valid[4] && tag_pass[4]) || (tag_valid[5] && tag_pass[5]);

  // stage 6 update
  assign update_active = tag_valid[6] && tag_pass[6];
  assign update_first  = tag_row[6] == 3'd0;
  assign update_phase  = 2'(((LANES % 4) * int'(tag_row[6])) % 4);

  // stage 7 product register and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= op_init || update_active;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= op_init ? in_point_y[4:0] : {tag_component[6], tag_row[6]};
  end

  assign weight_active = tag_valid[7] && tag_pass[7];

  // stage 8 lane sum and row weight
  assign row_active    = tag_valid[8] && tag_pass[8];
  assign row_first     = tag_row[8] == 3'd0;
  assign row_component = tag_component[8];

  // stage 9 accumulate
  assign accumulate_active = tag_valid[9] && tag_pass[9];
  assign accumulate_first  = tag_component[9] == 2'd0 && tag_row[9] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= 1'b0;
    end else begin
      xo_valid <= accumulate_active && tag_last[9];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  logic        turn_seen;
  logic        turn_armed;
  logic [3:0]  turn_count;
  logic        write_first;
  logic [31:0] row_written;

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
    if (!rst_n) begin
      write_first <= 1'b0;
    end else begin
      write_first <= update_active && tag_component[6] == 2'd0 && tag_row[6] == 3'd0;
    end
  end

  // turnaround, final discrepancy to first updated row in memory
  always_ff @(posedge clk) begin
    if (!rst_n || op_init) begin
      turn_seen  <= 1'b0;
      turn_count <= '0;
    end else if (xo_valid) begin
      turn_seen  <= 1'b1;
      turn_count <= 4'd1;
    end else if (turn_count != 4'hf) begin
      turn_count <= turn_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || op_init) begin
      turn_armed <= 1'b0;
    end else if (op_decide) begin
      turn_armed <= turn_seen;
    end else if (write_enable && write_first) begin
      turn_armed <= 1'b0;
      if (turn_armed && checks_armed == 16'hA55A) begin
        assert (turn_count + 4'd1 <= 4'd8)
          else $error("bank turnaround of %0d cycles", turn_count + 4'd1);
      end
    end
  end

  // every row written by the initialization op before it is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_written <= '0;
    end else if (op_init) begin
      row_written <= (in_point_y[4:0] == 5'd0 ? 32'd0 : row_written) | (32'd1 << in_point_y[4:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A && read_enable) begin
      assert (row_written[read_address])
        else $error("bank row %0d read before initialization", read_address);
    end
  end

  // no z-component leaves its 8-row region
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A && op_pass) begin
      assert (!(in_pivot_discrepancy[2:0] == 3'd7 && in_pivot_discrepancy[6:3] != 4'd0))
        else $error("bank row plan beyond row 7");
    end
    if (rst_n && checks_armed == 16'hA55A && update_active && coef_shift && tag_last_component[6]) begin
      assert (!carry_nonzero)
        else $error("bank coefficient carried out of z-degree %0d at row %0d",
                    tag_component[6], tag_row[6]);
    end
  end

  // one op at a time
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A && op_init) begin
      assert (!update_active && !seq_valid)
        else $error("bank initialization during a pass");
    end
    if (rst_n && checks_armed == 16'hA55A && (op_pass || op_read)) begin
      assert (!(seq_valid && seq_pass && !seq_last))
        else $error("bank row request during the rows of a pass");
    end
  end

endmodule
