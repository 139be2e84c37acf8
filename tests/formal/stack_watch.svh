  // ----------------------------------------------------------------------------
  // stack_watch.svh -- one watched stack write, followed in both copies
  // ----------------------------------------------------------------------------

  // Both copies take the same stack read data. A free choice of one write, or
  // of the start content of one row, is followed to the row that each copy
  // put it in. A read that the unit uses must find the watched row in both
  // copies or in neither.
  wire       watch_pick    = $anyseq;
  wire       watch_initial = $anyseq;
  wire [7:0] watch_row     = $anyconst;

  reg       watch_armed = 1'b0;
  reg [7:0] watch_gold;
  reg [7:0] watch_gate;
  reg       watch_gold_live;
  reg       watch_gate_live;
  reg       gold_hit_macro  = 1'b0;
  reg       gate_hit_macro  = 1'b0;
  reg       gold_hit_data   = 1'b0;
  reg       gate_hit_data   = 1'b0;

  wire stack_write_now = gold_stack_enable && gold_stack_write;
  wire gold_hit = watch_armed && watch_gold_live && gold_stack_address == watch_gold;
  wire gate_hit = watch_armed && watch_gate_live && gate_stack_address == watch_gate;
  wire arm_initial = cycle == 8'd0 && watch_pick && watch_initial;
  wire arm_write   = !watch_armed && watch_pick && !watch_initial && stack_write_now;

  // watched row
  always @(posedge clk) begin
    if (arm_initial) begin
      watch_armed     <= 1'b1;
      watch_gold      <= watch_row;
      watch_gate      <= watch_row;
      watch_gold_live <= !(stack_write_now && gold_stack_address == watch_row);
      watch_gate_live <= !(stack_write_now && gate_stack_address == watch_row);
    end else if (arm_write) begin
      watch_armed     <= 1'b1;
      watch_gold      <= gold_stack_address;
      watch_gate      <= gate_stack_address;
      watch_gold_live <= 1'b1;
      watch_gate_live <= 1'b1;
    end else if (watch_armed && stack_write_now) begin
      if (gold_stack_address == watch_gold) watch_gold_live <= 1'b0;
      if (gate_stack_address == watch_gate) watch_gate_live <= 1'b0;
    end
  end

  // The macro output changes only on an enabled cycle, the read register
  // follows one cycle later.
  always @(posedge clk) begin
    if (gold_stack_enable) begin
      gold_hit_macro <= gold_hit;
      gate_hit_macro <= gate_hit;
    end
    gold_hit_data <= gold_hit_macro;
    gate_hit_data <= gate_hit_macro;
  end

  wire stack_data_used = gold_convert_tag_valid_1_0[1] || gold_x_restore_write;

  always @(*) begin
    if (stack_data_used) assert (gold_hit_data == gate_hit_data);
  end
