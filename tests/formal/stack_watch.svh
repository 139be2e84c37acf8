  // ----------------------------------------------------------------------------
  // stack_watch.svh -- one watched stack write, followed in both copies
  // ----------------------------------------------------------------------------

  // Both copies take the same stack read data. A free choice of one write, or
  // of the start content of one row, is followed to the row that each copy
  // put it in. A read that the unit uses must find the watched row in both
  // copies or in neither.

  // states of the unit
  localparam [4:0] S_LOAD      = 5'd0;
  localparam [4:0] S_PREPARE   = 5'd1;
  localparam [4:0] S_PASS      = 5'd2;
  localparam [4:0] S_PUSH      = 5'd6;
  localparam [4:0] S_SAVE      = 5'd7;
  localparam [4:0] S_BACKTRACK = 5'd14;
  localparam [4:0] S_RESTORE   = 5'd15;
  localparam [4:0] S_FINISHED  = 5'd16;

  // frame stack as the shared control sees it
  wire [4:0] state     = gold_state_4_0;
  wire [1:0] frames    = gold_frame_push_0_frame_count_1;
  wire       advance   = rst_n && !restart;
  wire       push_now  = advance && state == S_PUSH && gold_found_count_1_0[1];
  wire       push_slot = frames[0];
  wire       top_slot  = frames == 2'd2;
  wire       save_slot = !frames[0];

  reg       restore_slot = 1'b0;
  reg [6:0] save_written = 7'd0;

  always @(posedge clk) begin
    if (advance && state == S_BACKTRACK && frames != 2'd0) restore_slot <= top_slot;
    if (push_now) save_written <= 7'd0;
    else if (gold_x_save_write) save_written <= save_written + 7'd1;
  end

  // free choice of the watched write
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

  // what the watched write was
  reg       watch_save    = 1'b0;
  reg       watch_slot    = 1'b0;
  reg [6:0] watch_index   = 7'd0;
  reg       watch_current = 1'b0;
  reg       watch_clean   = 1'b0;

  wire stack_write_now = gold_stack_enable && gold_stack_write;
  wire gold_hit = watch_armed && watch_gold_live && gold_stack_address == watch_gold;
  wire gate_hit = watch_armed && watch_gate_live && gate_stack_address == watch_gate;
  wire arm_initial = cycle == 8'd0 && watch_pick && watch_initial;
  wire arm_write   = !watch_armed && watch_pick && !watch_initial && stack_write_now;

  // A save on the first cycle writes the same row in both copies, because
  // the copies start alike.
  wire save_counted = gold_x_save_write && cycle != 8'd0;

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

  // kind of the watched write
  always @(posedge clk) begin
    if (arm_write) begin
      watch_save    <= gold_x_save_write;
      watch_slot    <= !gold_frame_push_0_frame_count_1[0];
      watch_index   <= save_written;
      watch_current <= gold_x_save_write;
      watch_clean   <= !save_counted;
    end else begin
      if (arm_initial) watch_clean <= !save_counted;
      else if (save_counted) watch_clean <= 1'b0;
      if (push_now && push_slot == watch_slot) watch_current <= 1'b0;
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
