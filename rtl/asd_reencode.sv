// ----------------------------------------------------------------------------
// asd_reencode.sv -- erasure decoding of the thirty least reliable positions
// ----------------------------------------------------------------------------

module asd_reencode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         prepare_start,
  input  logic         prepare_buffer,
  output logic         prepare_busy,
  output logic         prepare_done,
  output logic         prepare_release,

  input  logic [299:0] syndromes,
  input  logic [479:0] lrp_list,

  output logic         buf_req,
  output logic         buf_we,
  output logic [8:0]   buf_addr,
  output logic [127:0] buf_wdata,
  input  logic         buf_gnt,
  input  logic [127:0] buf_rdata,
  input  logic         buf_rvalid
);

  localparam int         LANES        = 10;
  localparam int         RING         = 60;
  localparam logic [7:0] RECORD_WORD  = 8'd136;
  localparam logic [7:0] CONTEXT_WORD = 8'd166;
  localparam logic [9:0] LAST_INDEX   = 10'd543;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_FACTOR,
    RING_EVALUATE,
    RING_DONE
  } ring_state_t;

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic       active;
  logic       buffer_index;
  logic       take_phase;
  logic [5:0] take_count;
  logic       closing;
  logic       released;

  always_ff @(posedge clk) begin
    if (prepare_start) begin
      buffer_index <= prepare_buffer;
    end
  end

  // ==========================================================================
  // Take phase, two cycles a rank
  // ==========================================================================

  // Cycle 2r looks up rank r, 2r+1 reads its beat word, 2r+3 receives it and
  // 2r+4 writes the first half of its record. Cycle 0 reads the context.
  logic       take_lookup;
  logic       take_read;
  logic       take_receive;
  logic       take_write;
  logic [4:0] take_rank;

  // strobes registered from the next count, because each drives a wide enable
  logic       take_phase_next;
  logic [5:0] take_count_next;
  logic       assign_start;

  always_comb begin
    take_phase_next = take_phase;
    take_count_next = take_count;
    if (prepare_start && !active) begin
      take_phase_next = 1'b1;
      take_count_next = '0;
    end else if (take_phase) begin
      take_count_next = take_count + 6'd1;
      take_phase_next = take_count != 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_lookup  <= 1'b0;
      take_read    <= 1'b0;
      take_receive <= 1'b0;
      take_write   <= 1'b0;
      assign_start <= 1'b0;
    end else begin
      assign_start <= take_phase_next && take_count_next == 6'd63;
      take_lookup  <= take_phase_next && !take_count_next[0] && take_count_next <= 6'd58;
      take_read    <= take_phase_next && take_count_next[0] && take_count_next <= 6'd59;
      take_receive <= take_phase_next && take_count_next[0] && take_count_next >= 6'd3 &&
                      take_count_next <= 6'd61;
      take_write   <= take_phase_next && !take_count_next[0] && take_count_next >= 6'd4 &&
                      take_count_next <= 6'd62;
    end
  end

  assign take_rank = take_count[5:1];

  logic [4:0] lookup_rank;
  logic [9:0] lookup_index;
  logic [5:0] lookup_rel;
  logic [9:0] lookup_position;
  logic [4:0] pending_rank;
  logic [1:0] pending_symbol;
  logic [5:0] pending_rel;
  logic [9:0] pending_position;

  assign lookup_position = LAST_INDEX - lookup_index;

  // one-hot rank pointer, so the list select needs no decoder
  logic [29:0] rank_select;
  logic [15:0] rank_entry;

  always_ff @(posedge clk) begin
    if (prepare_start) begin
      rank_select <= 30'd1;
    end else if (take_lookup) begin
      rank_select <= {rank_select[28:0], 1'b0};
    end
  end

  always_comb begin
    rank_entry = '0;
    for (int r = 0; r < 30; r++) begin
      rank_entry = rank_entry | ({16{rank_select[r]}} & lrp_list[16*r +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (take_lookup) begin
      lookup_rank     <= take_rank;
      lookup_index    <= rank_entry[9:0];
      lookup_rel      <= rank_entry[15:10];
    end
    if (take_read) begin
      pending_rank     <= lookup_rank;
      pending_symbol   <= lookup_index[1:0];
      pending_rel      <= lookup_rel;
      pending_position <= lookup_position;
    end
  end

  logic [11:0] context_bits;
  logic        second_enable;

  always_ff @(posedge clk) begin
    if (take_phase && take_count == 6'd2) begin
      context_bits <= buf_rdata[11:0];
    end
  end

  assign second_enable = context_bits[10];

  logic [19:0] symbol;
  logic [9:0]  symbol_hard;
  logic [9:0]  symbol_second;

  assign symbol        = buf_rdata[26*pending_symbol +: 20];
  assign symbol_hard   = symbol[9:0];
  assign symbol_second = symbol[19:10];

  // ==========================================================================
  // Locators
  // ==========================================================================

  logic [9:0] locator;
  logic [5:0] locator_count;
  logic [3:0] locator_lane;
  logic [1:0] locator_slot;

  asd_reencode_locator u_locator (
    .clk      (clk),
    .position (lookup_position),
    .locator  (locator)
  );

  always_ff @(posedge clk) begin
    if (prepare_start) begin
      locator_count <= '0;
      locator_lane  <= '0;
      locator_slot  <= '0;
    end else if (take_receive) begin
      locator_count <= locator_count + 6'd1;
      if (locator_lane == 4'(LANES - 1)) begin
        locator_lane <= '0;
        locator_slot <= locator_slot + 2'd1;
      end else begin
        locator_lane <= locator_lane + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Multiplicities
  // ==========================================================================

  logic       assign_done;
  logic [4:0] mult_rank;
  logic [1:0] mult_hard;
  logic [1:0] mult_second;

  asd_mult_assign u_mult_assign (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .point_valid   (take_receive),
    .point_rank    (pending_rank),
    .point_rel     (pending_rel),
    .point_second  (second_enable && symbol_hard != symbol_second),
    .assign_start  (assign_start),
    .assign_budget (context_bits[7:0]),
    .assign_cap    (context_bits[9:8]),
    .assign_done   (assign_done),
    .read_rank     (mult_rank),
    .read_hard     (mult_hard),
    .read_second   (mult_second)
  );

  // ==========================================================================
  // Ring of Omega and Gamma coefficients
  // ==========================================================================

  // Slots 0..29 hold Omega and slots 30..59 hold Gamma. The first pass takes
  // its input from the syndromes and from Gamma = 1 instead of the ring, so
  // the ring needs no load. While factoring, the ring runs through the ten
  // lane stages and takes 70 cycles a pass, so slots 60..69 are bubbles that
  // are never read. While evaluating, the ring closes on itself.
  ring_state_t ring_state;
  logic [6:0]  ring_count;
  logic [1:0]  ring_pass;
  logic        pass_active;
  logic        pass_ready;
  logic        ring_shift;
  logic [9:0]  ring [RING];
  logic [9:0]  initial_value;
  logic [6:0]  ring_count_next;
  logic [9:0]  stage_data [LANES+1];
  logic        stage_first [LANES+1];
  logic        stage_active [LANES+1];
  logic [1:0]  stage_pass [LANES+1];
  logic        factor_shift;
  logic        evaluate;
  logic        horner_load;
  logic        horner_step;
  logic        horner_square;
  logic        horner_keep;

  assign ring_shift = factor_shift || evaluate;

  always_comb begin
    case (ring_pass)
      2'd0:    pass_ready = locator_count >= 6'd10;
      2'd1:    pass_ready = locator_count >= 6'd20;
      default: pass_ready = locator_count >= 6'd30;
    endcase
  end

  // selected a cycle ahead, off the multiplier path of stage 0
  always_ff @(posedge clk) begin
    initial_value <= '0;
    for (int i = 0; i < 30; i++) begin
      if (ring_count_next == 7'(i)) begin
        initial_value <= syndromes[10*i +: 10];
      end
    end
    if (ring_count_next == 7'd30) begin
      initial_value <= 10'h001;
    end
  end

  logic ring_clk;

  asd_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_shift),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // the gate opens on shift cycles only
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < RING - 1; i++) begin
      ring[i] <= ring[i+1];
    end
    ring[RING-1] <= evaluate ? ring[0] : stage_data[LANES];
  end

  assign stage_data[0]   = (ring_pass == 2'd0) ? initial_value : ring[0];
  assign stage_first[0]  = ring_count == 7'd0 || ring_count == 7'd30;
  assign stage_active[0] = (ring_count == 7'd0) ? pass_ready : pass_active;
  assign stage_pass[0]   = ring_pass;

  // ==========================================================================
  // Ring sequence
  // ==========================================================================

  // Omega_rev(X) by Horner over slots 0..29, then P'(X) as a polynomial in
  // X^2 over the odd Gamma slots 31..59. The lane controls are decoded from
  // the next state and registered, because each one fans out to all lanes.
  ring_state_t ring_state_next;
  logic [1:0]  ring_pass_next;
  logic [1:0]  group;
  logic [1:0]  group_next;
  logic [1:0]  captured_group;
  logic        capture_pending;
  logic        capture_pending_next;
  logic        capture_last;
  logic        capture_last_next;
  logic        capture;
  logic        finish_busy;
  logic        decide;

  assign decide = !finish_busy && assign_done;

  always_comb begin
    ring_state_next      = ring_state;
    ring_count_next      = ring_count;
    ring_pass_next       = ring_pass;
    group_next           = group;
    capture_pending_next = capture_pending;
    capture_last_next    = capture_last;
    case (ring_state)
      RING_IDLE: begin
        ring_count_next      = '0;
        ring_pass_next       = '0;
        group_next           = '0;
        capture_pending_next = 1'b0;
        capture_last_next    = 1'b0;
        if (active && take_phase && take_count != 6'd0 && locator_count >= 6'd10) begin
          ring_state_next = RING_FACTOR;
        end
      end
      RING_FACTOR: begin
        if (ring_count == 7'd69) begin
          ring_count_next = '0;
          if (pass_active) begin
            ring_pass_next = ring_pass + 2'd1;
            if (ring_pass == 2'd2) begin
              ring_state_next = RING_EVALUATE;
            end
          end
        end else begin
          ring_count_next = ring_count + 7'd1;
        end
      end
      RING_EVALUATE: begin
        ring_count_next = (ring_count == 7'd59) ? 7'd0 : ring_count + 7'd1;
        if (ring_count == 7'd59) begin
          capture_pending_next = decide;
          if (decide) begin
            if (group == 2'd2) begin
              capture_last_next = 1'b1;
            end else begin
              group_next = group + 2'd1;
            end
          end
        end
        if (capture) begin
          capture_pending_next = 1'b0;
          if (capture_last) begin
            ring_state_next = RING_DONE;
          end
        end
      end
      default: begin
        if (!active) begin
          ring_state_next = RING_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_state      <= RING_IDLE;
      ring_count      <= '0;
      ring_pass       <= '0;
      pass_active     <= 1'b0;
      group           <= '0;
      capture_pending <= 1'b0;
      capture_last    <= 1'b0;
    end else begin
      ring_state      <= ring_state_next;
      ring_count      <= ring_count_next;
      ring_pass       <= ring_pass_next;
      group           <= group_next;
      capture_pending <= capture_pending_next;
      capture_last    <= capture_last_next;
      if (ring_state == RING_FACTOR && ring_count == 7'd0) begin
        pass_active <= pass_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_state == RING_EVALUATE && ring_count == 7'd59) begin
      captured_group <= group;
    end
  end

  // registered lane controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_shift  <= 1'b0;
      evaluate      <= 1'b0;
      horner_load   <= 1'b0;
      horner_step   <= 1'b0;
      horner_square <= 1'b0;
      horner_keep   <= 1'b0;
      capture       <= 1'b0;
    end else begin
      factor_shift  <= ring_state_next == RING_FACTOR;
      evaluate      <= ring_state_next == RING_EVALUATE;
      horner_load   <= ring_state_next == RING_EVALUATE &&
                       (ring_count_next == 7'd0 || ring_count_next == 7'd31);
      horner_step   <= ring_state_next == RING_EVALUATE &&
                       ((ring_count_next >= 7'd1 && ring_count_next <= 7'd29) ||
                        (ring_count_next >= 7'd33 && ring_count_next[0]));
      horner_square <= ring_count_next >= 7'd31;
      horner_keep   <= ring_state_next == RING_EVALUATE && ring_count_next == 7'd30;
      capture       <= ring_state_next == RING_EVALUATE && ring_count_next == 7'd0 &&
                       capture_pending_next;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic factor_clk;

  asd_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (factor_shift),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  logic [9:0] value_z [LANES];
  logic [9:0] value_p [LANES];
  logic [9:0] value_x [LANES];

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    asd_reencode_lane u_lane (
      .clk               (clk),
      .factor_clk        (factor_clk),
      .locator_write     (take_receive && locator_lane == 4'(t)),
      .locator_slot      (locator_slot),
      .locator_value     (locator),
      .group             (group),
      .factor_in         (stage_data[t]),
      .factor_in_first   (stage_first[t]),
      .factor_in_active  (stage_active[t]),
      .factor_in_pass    (stage_pass[t]),
      .factor_out        (stage_data[t+1]),
      .factor_out_first  (stage_first[t+1]),
      .factor_out_active (stage_active[t+1]),
      .factor_out_pass   (stage_pass[t+1]),
      .evaluate          (evaluate),
      .coefficient       (ring[0]),
      .horner_load       (horner_load),
      .horner_step       (horner_step),
      .horner_square     (horner_square),
      .horner_keep       (horner_keep),
      .value_z           (value_z[t]),
      .value_p           (value_p[t]),
      .value_x           (value_x[t])
    );
  end

  // ==========================================================================
  // Finish phase, two cycles a rank
  // ==========================================================================

  // Results shift out of the lane holding registers every two cycles. Cycle
  // 2t+2 reads the record of rank t, 2t+4 receives it and 2t+5 writes it
  // back. The inverse of P' sees the head from cycle 2t and gives it at 2t+4.
  logic [4:0] finish_count;
  logic [4:0] finish_base;
  logic [9:0] result_z [LANES];
  logic [9:0] result_p [LANES];
  logic [9:0] result_x [LANES];
  logic [9:0] hold_z [2];
  logic [9:0] hold_p [2];
  logic [9:0] hold_x [2];
  logic       finish_shift;
  logic       finish_read;
  logic       finish_receive;
  logic       finish_write;
  logic [3:0] finish_rank;

  logic       finish_busy_next;
  logic [4:0] finish_count_next;

  always_comb begin
    finish_busy_next  = finish_busy;
    finish_count_next = finish_count;
    if (capture) begin
      finish_busy_next  = 1'b1;
      finish_count_next = '0;
    end else if (finish_busy) begin
      finish_count_next = finish_count + 5'd1;
      finish_busy_next  = finish_count != 5'd23;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_shift   <= 1'b0;
      finish_read    <= 1'b0;
      finish_receive <= 1'b0;
      finish_write   <= 1'b0;
    end else begin
      finish_shift   <= finish_busy_next && finish_count_next[0];
      finish_read    <= finish_busy_next && !finish_count_next[0] && finish_count_next >= 5'd2 &&
                        finish_count_next <= 5'd20;
      finish_receive <= finish_busy_next && !finish_count_next[0] && finish_count_next >= 5'd4;
      finish_write   <= finish_busy_next && finish_count_next[0] && finish_count_next >= 5'd5;
    end
  end
  assign finish_rank    = finish_count[4:1] - 4'd1;

  logic result_clk;

  asd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (capture | finish_shift),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (capture) begin
      for (int t = 0; t < LANES; t++) begin
        result_z[t] <= value_z[t];
        result_p[t] <= value_p[t];
        result_x[t] <= value_x[t];
      end
    end else begin
      for (int t = 0; t < LANES - 1; t++) begin
        result_z[t] <= result_z[t+1];
        result_p[t] <= result_p[t+1];
        result_x[t] <= result_x[t+1];
      end
      hold_z[0] <= result_z[0];
      hold_p[0] <= result_p[0];
      hold_x[0] <= result_x[0];
      hold_z[1] <= hold_z[0];
      hold_p[1] <= hold_p[0];
      hold_x[1] <= hold_x[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_busy  <= 1'b0;
      finish_count <= '0;
    end else begin
      finish_busy  <= finish_busy_next;
      finish_count <= finish_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      finish_base <= {captured_group, 3'b000} + {2'b00, captured_group, 1'b0};
    end
  end

  logic [9:0] inverse_p;

  asd_gf_inv u_inverse (
    .clk     (clk),
    .value   (result_p[0]),
    .inverse (inverse_p)
  );

  logic [9:0] record_hard;
  logic [9:0] record_second;
  logic [9:0] z_second;

  assign record_hard   = buf_rdata[19:10];
  assign record_second = buf_rdata[29:20];
  assign mult_rank     = finish_base + {1'b0, finish_rank} - 5'd1;

  asd_gf_mul u_second (.a(record_hard ^ record_second), .b(hold_p[1]), .product(z_second));

  // ==========================================================================
  // Buffer access
  // ==========================================================================

  logic [127:0] write_data;
  logic [7:0]   write_word;
  logic [7:0]   read_word;

  always_ff @(posedge clk) begin
    if (take_receive) begin
      write_data <= {92'd0, pending_rel, symbol_second, symbol_hard, pending_position};
      write_word <= RECORD_WORD + {3'd0, pending_rank};
    end else if (finish_receive) begin
      write_data <= {48'd0, mult_second, mult_hard, hold_x[1], inverse_p, z_second ^ hold_z[1],
                     hold_z[1], buf_rdata[35:0]};
      write_word <= RECORD_WORD + {3'd0, mult_rank};
    end
  end

  assign read_word = RECORD_WORD + {3'd0, finish_base} + {4'd0, finish_rank};

  always_comb begin
    buf_req   = 1'b0;
    buf_we    = 1'b0;
    buf_addr  = {buffer_index, CONTEXT_WORD};
    buf_wdata = write_data;
    if (take_phase && take_count == 6'd0) begin
      buf_req = 1'b1;
    end else if (take_read) begin
      buf_req  = 1'b1;
      buf_addr = {buffer_index, lookup_index[9:2]};
    end else if (take_write || finish_write) begin
      buf_req  = 1'b1;
      buf_we   = 1'b1;
      buf_addr = {buffer_index, write_word};
    end else if (finish_read) begin
      buf_req  = 1'b1;
      buf_addr = {buffer_index, read_word};
    end else if (closing) begin
      buf_req   = 1'b1;
      buf_we    = 1'b1;
      buf_wdata = {115'd0, 1'b1, context_bits[11:0]};
    end
  end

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

  // Prepare is second in priority and the receiver never addresses the buffer
  // in prepare, so every request is granted at once and the fixed schedule holds.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed == 16'hA55A) begin
      assert (!buf_req || buf_gnt);
      assert (!(take_receive || finish_receive) || buf_rvalid);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      take_phase      <= 1'b0;
      take_count      <= '0;
      closing         <= 1'b0;
      prepare_done    <= 1'b0;
      prepare_release <= 1'b0;
      released        <= 1'b0;
    end else begin
      prepare_done    <= closing;
      prepare_release <= 1'b0;
      if (active && !released && !take_phase && ring_pass != 2'd0) begin
        prepare_release <= 1'b1;
        released        <= 1'b1;
      end
      closing         <= 1'b0;
      take_phase <= take_phase_next;
      take_count <= take_count_next;
      if (prepare_start && !active) begin
        released <= 1'b0;
        active   <= 1'b1;
      end
      if (active && ring_state == RING_DONE && !finish_busy && !closing && !prepare_done) begin
        closing <= 1'b1;
      end
      if (prepare_done) begin
        active <= 1'b0;
      end
    end
  end

  assign prepare_busy = active;

endmodule
