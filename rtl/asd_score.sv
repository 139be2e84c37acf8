// ----------------------------------------------------------------------------
// asd_score.sv -- candidate scoring, store and patch of the buffer
// ----------------------------------------------------------------------------

module asd_score (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stage control
  input  logic         score_start,
  input  logic         score_buffer,
  output logic         score_busy,
  output logic         score_done,

  // buffer client
  output logic         buf_req,
  output logic         buf_we,
  output logic [8:0]   buf_addr,
  output logic [127:0] buf_wdata,
  input  logic         buf_gnt,
  input  logic         buf_rvalid,
  input  logic [127:0] buf_rdata,

  // candidates from the factorization partition
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [1:0]   cand_kind,
  input  logic [4:0]   cand_index,
  input  logic [9:0]   cand_position,
  input  logic [9:0]   cand_value
);

  localparam logic [1:0] KIND_RELIABLE = 2'd0;
  localparam logic [1:0] KIND_LRP      = 2'd1;
  localparam logic [1:0] KIND_END      = 2'd2;
  localparam logic [1:0] KIND_LIST     = 2'd3;

  localparam logic [7:0] RECORD_BASE   = 8'd136;
  localparam logic [7:0] STORE_BASE    = 8'd168;
  localparam logic [7:0] RESULT_WORD   = 8'd167;
  localparam logic [9:0] LAST_POSITION = 10'd543;
  localparam logic [5:0] LAST_SLOT     = 6'd45;
  localparam logic [3:0] LAST_WORD     = 4'd11;
  localparam logic [3:0] FIRST_LRP     = 4'd4;

  typedef enum logic [3:0] {
    IDLE,
    COLLECT,
    STORE_READ,
    STORE_WAIT,
    ENTRY,
    PATCH_READ,
    PATCH_WAIT,
    PATCH_WRITE,
    RESULT
  } state_t;

  state_t      state_q;
  logic        buffer_q;

  // input FIFO, two beats behind a registered ready
  logic [26:0] fifo_q [2];
  logic        fifo_write_q;
  logic        fifo_read_q;
  logic [1:0]  fifo_count_q;
  logic        collect_q;
  logic        push;
  logic        start;
  logic        pop;
  logic [1:0]  fifo_count_next;
  logic        collect_next;
  logic [26:0] head;
  logic [1:0]  head_kind;
  logic [4:0]  head_index;
  logic [9:0]  head_position;
  logic [9:0]  head_value;

  // launch stage
  logic        p1_valid_q;
  logic [1:0]  p1_kind_q;
  logic [9:0]  p1_value_q;
  logic [7:0]  p1_word_q;
  logic [1:0]  p1_symbol_q;
  logic [5:0]  p1_slot_q;
  logic [9:0]  head_stream_index;
  logic [5:0]  head_slot;
  logic        p1_read;
  logic        p1_new_word;
  logic        flush;
  logic        request;
  logic        launch;
  logic        candidate_end;
  logic [4:0]  reliable_base;
  logic        p1_retire;
  logic        p1_load;

  // store word assembly, also the entry holder during the patch
  logic        claim_valid_q;
  logic [3:0]  claim_word_q;
  logic [20:0] lane_q [4];
  logic [127:0] store_word;

  // candidate bookkeeping
  logic [4:0]  reliable_count_q;
  logic [1:0]  candidate_q;
  logic [11:0] cost_q;
  logic [5:0]  changed_q;
  logic        best_valid_q;
  logic [1:0]  best_candidate_q;
  logic [11:0] best_cost_q;
  logic [3:0]  best_reliable_q;
  logic [5:0]  best_changed_q;
  logic [1:0]  found_q;

  // patch
  logic [3:0]  patch_word_q;
  logic [1:0]  patch_lane_q;
  logic [127:0] patch_data_q;
  logic [20:0] patch_entry;
  logic [5:0]  patch_slot;
  logic        patch_entry_valid;
  logic [3:0]  first_word;
  logic [3:0]  next_word;
  logic        last_lane;
  logic [127:0] merged;
  logic [7:0]  store_address;
  logic [7:0]  candidate_store_address;

  // evaluation pipeline
  logic        entry_valid;
  logic [1:0]  entry_lane;
  logic [20:0] entry;
  logic        cost_valid;
  logic [6:0]  cost_increment;
  logic        entry_changed;
  logic        eval_busy;

  logic [7:0]  status;

  // ==========================================================================
  // Input FIFO
  // ==========================================================================
  assign push  = cand_valid & cand_ready;
  assign start = score_start & ~score_busy;

  assign fifo_count_next = fifo_count_q + {1'b0, push} - {1'b0, pop};
  assign collect_next    = (collect_q | start) & ~(push & cand_kind == KIND_LIST);

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic        entry_clk;
    logic [26:0] entry_q;

    asd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (fifo_write_q == slot)),
      .reset     (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {cand_kind, cand_index, cand_position, cand_value};
    end

    assign fifo_q[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 1'b0;
      fifo_read_q  <= 1'b0;
      fifo_count_q <= '0;
      collect_q    <= 1'b0;
      cand_ready   <= 1'b0;
    end else begin
      fifo_write_q <= fifo_write_q ^ push;
      fifo_read_q  <= fifo_read_q ^ pop;
      fifo_count_q <= fifo_count_next;
      collect_q    <= collect_next;
      cand_ready   <= collect_next & (fifo_count_next < 2'd2);
    end
  end

  assign head          = fifo_q[fifo_read_q];
  assign head_kind     = head[26:25];
  assign head_index    = head[24:20];
  assign head_position = head[19:10];
  assign head_value    = head[9:0];

  assign head_stream_index = LAST_POSITION - head_position;
  assign head_slot = (head_kind == KIND_LRP) ? (6'd16 + {1'b0, head_index}) : {1'b0, reliable_base};

  // ==========================================================================
  // Launch stage
  // ==========================================================================
  // Beats of one store word launch back to back. A beat of the next word, or
  // the end of a candidate, waits until the evaluation pipeline has drained
  // and the finished word is written, so reads and store writes never
  // compete for the buffer port.
  // beats of a fourth candidate are dropped
  assign p1_read     = (p1_kind_q == KIND_RELIABLE | p1_kind_q == KIND_LRP) & (candidate_q != 2'd3);
  assign p1_new_word = ~p1_read | (claim_word_q != p1_slot_q[5:2]);
  assign flush       = state_q == COLLECT & p1_valid_q & claim_valid_q & p1_new_word & ~eval_busy;
  assign request    = state_q == COLLECT & p1_valid_q & p1_read & ~(claim_valid_q & p1_new_word);
  assign launch       = request & buf_gnt;
  assign p1_retire   = state_q == COLLECT & p1_valid_q & ~p1_read & ~claim_valid_q & ~eval_busy;
  assign p1_load     = (fifo_count_q != 2'd0) & (~p1_valid_q | launch | p1_retire);
  assign pop         = p1_load;

  // the next candidate's first beat may load as the end beat retires
  assign candidate_end = p1_retire & p1_kind_q == KIND_END;
  assign reliable_base = candidate_end ? 5'd0 : reliable_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else if (p1_load) begin
      p1_valid_q <= 1'b1;
    end else if (launch | p1_retire) begin
      p1_valid_q <= 1'b0;
    end
  end

  logic p1_clk;

  asd_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (p1_load),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_kind_q  <= head_kind;
    p1_value_q <= head_value;
    p1_slot_q  <= head_slot;
    if (head_kind == KIND_LRP) begin
      p1_word_q   <= RECORD_BASE + {3'd0, head_index};
      p1_symbol_q <= 2'd0;
    end else begin
      p1_word_q   <= head_stream_index[9:2];
      p1_symbol_q <= head_stream_index[1:0];
    end
  end

  // ==========================================================================
  // Evaluation
  // ==========================================================================
  asd_score_eval u_eval (
    .clk            (clk),
    .rst_n          (rst_n),
    .launch          (launch),
    .launch_lrp      (p1_kind_q == KIND_LRP),
    .launch_symbol   (p1_symbol_q),
    .launch_word     (p1_word_q),
    .launch_value    (p1_value_q),
    .launch_lane     (p1_slot_q[1:0]),
    .read_data      (buf_rdata),
    .entry_valid    (entry_valid),
    .entry_lane     (entry_lane),
    .entry          (entry),
    .cost_valid     (cost_valid),
    .cost_increment (cost_increment),
    .changed        (entry_changed),
    .busy           (eval_busy)
  );

  // ==========================================================================
  // Store word lanes
  // ==========================================================================
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic        lane_load;
    logic [20:0] lane_value;

    assign lane_load = (entry_valid & entry_lane == lane)
                     | (state_q == STORE_WAIT & buf_rvalid);

    asd_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_load),
      .reset     (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_value <= '0;
      end else if (state_q == STORE_WAIT) begin
        lane_value <= buf_rdata[32*lane +: 21];
      end else begin
        lane_value <= entry;
      end
    end

    assign lane_q[lane] = lane_value;
    assign store_word[32*lane +: 32] = {11'd0, lane_value};
  end

  // ==========================================================================
  // Candidate bookkeeping
  // ==========================================================================
  assign candidate_store_address = STORE_BASE + {2'd0, candidate_q, claim_word_q};

  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      claim_valid_q    <= 1'b0;
      claim_word_q     <= '0;
      reliable_count_q <= '0;
      candidate_q      <= '0;
      cost_q           <= '0;
      changed_q        <= '0;
      best_valid_q     <= 1'b0;
      best_candidate_q <= '0;
      best_cost_q      <= '0;
      best_reliable_q  <= '0;
      best_changed_q   <= '0;
      found_q          <= '0;
    end else begin
      if (flush & buf_gnt) begin
        claim_valid_q <= 1'b0;
      end else if (launch) begin
        claim_valid_q <= 1'b1;
        claim_word_q  <= p1_slot_q[5:2];
      end

      reliable_count_q <= reliable_base + {4'd0, p1_load & head_kind == KIND_RELIABLE};

      if (cost_valid) begin
        cost_q    <= cost_q + {5'd0, cost_increment};
        changed_q <= changed_q + {5'd0, entry_changed};
      end

      // least cost wins, ties stay with the earlier candidate
      if (candidate_end & candidate_q != 2'd3) begin
        candidate_q <= candidate_q + 2'd1;
        cost_q      <= '0;
        changed_q   <= '0;
        if (!best_valid_q | cost_q < best_cost_q) begin
          best_valid_q     <= 1'b1;
          best_candidate_q <= candidate_q;
          best_cost_q      <= cost_q;
          best_reliable_q  <= reliable_count_q[3:0];
          best_changed_q   <= changed_q;
        end
      end

      if (p1_retire & p1_kind_q == KIND_LIST) begin
        found_q <= p1_value_q[1:0];
      end
    end
  end

  // ==========================================================================
  // Patch of the received word
  // ==========================================================================
  assign first_word        = (best_reliable_q == 4'd0) ? FIRST_LRP : 4'd0;

  // store words of reliable corrections past the last one are skipped
  always_comb begin
    next_word = patch_word_q + 4'd1;
    if (next_word < FIRST_LRP & {next_word, 2'd0} >= {2'd0, best_reliable_q}) begin
      next_word = FIRST_LRP;
    end
  end
  assign patch_entry       = lane_q[patch_lane_q];
  assign patch_slot        = {patch_word_q, patch_lane_q};
  assign last_lane         = patch_lane_q == 2'd3;
  assign patch_entry_valid = patch_entry[20]
                           & ((patch_word_q < FIRST_LRP) ? (patch_slot < {2'd0, best_reliable_q})
                                                         : (patch_slot <= LAST_SLOT));
  assign store_address     = STORE_BASE + {2'd0, best_candidate_q, patch_word_q};

  always_comb begin
    merged = buf_rdata;
    case (patch_entry[11:10])
      2'd0:    merged[9:0]   = patch_entry[9:0];
      2'd1:    merged[35:26] = patch_entry[9:0];
      2'd2:    merged[61:52] = patch_entry[9:0];
      default: merged[87:78] = patch_entry[9:0];
    endcase
  end

  logic patch_clk;

  asd_clock_gate u_patch_gate (
    .clk       (clk),
    .enable    (state_q == PATCH_WAIT & buf_rvalid),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    if (!rst_n) begin
      patch_data_q <= '0;
    end else begin
      patch_data_q <= merged;
    end
  end

  // ==========================================================================
  // Stage sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      buffer_q     <= 1'b0;
      patch_word_q <= '0;
      patch_lane_q <= '0;
      score_done   <= 1'b0;
    end else begin
      score_done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q  <= COLLECT;
            buffer_q <= score_buffer;
          end
        end

        COLLECT: begin
          if (p1_retire & p1_kind_q == KIND_LIST) begin
            state_q      <= best_valid_q ? STORE_READ : RESULT;
            patch_word_q <= first_word;
            patch_lane_q <= '0;
          end
        end

        STORE_READ: begin
          if (buf_gnt) begin
            state_q <= STORE_WAIT;
          end
        end

        STORE_WAIT: begin
          if (buf_rvalid) begin
            state_q <= ENTRY;
          end
        end

        ENTRY: begin
          if (patch_entry_valid) begin
            state_q <= PATCH_READ;
          end else begin
            patch_lane_q <= patch_lane_q + 2'd1;
            if (last_lane) begin
              patch_word_q <= next_word;
              state_q      <= (patch_word_q == LAST_WORD) ? RESULT : STORE_READ;
            end
          end
        end

        PATCH_READ: begin
          if (buf_gnt) begin
            state_q <= PATCH_WAIT;
          end
        end

        PATCH_WAIT: begin
          if (buf_rvalid) begin
            state_q <= PATCH_WRITE;
          end
        end

        PATCH_WRITE: begin
          if (buf_gnt) begin
            patch_lane_q <= patch_lane_q + 2'd1;
            if (last_lane) begin
              patch_word_q <= next_word;
              state_q      <= (patch_word_q == LAST_WORD) ? RESULT : STORE_READ;
            end else begin
              state_q <= ENTRY;
            end
          end
        end

        RESULT: begin
          if (buf_gnt) begin
            state_q    <= IDLE;
            score_done <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign score_busy = state_q != IDLE;

  // ==========================================================================
  // Buffer requests
  // ==========================================================================
  assign status = best_valid_q ? {best_reliable_q, found_q, 2'b00} : {4'd0, found_q, 2'b01};

  always_comb begin
    buf_req   = 1'b0;
    buf_we    = 1'b0;
    buf_addr  = {buffer_q, p1_word_q};
    buf_wdata = store_word;
    case (state_q)
      COLLECT: begin
        if (flush) begin
          buf_req  = 1'b1;
          buf_we   = 1'b1;
          buf_addr = {buffer_q, candidate_store_address};
        end else if (request) begin
          buf_req = 1'b1;
        end
      end
      STORE_READ: begin
        buf_req  = 1'b1;
        buf_addr = {buffer_q, store_address};
      end
      PATCH_READ: begin
        buf_req  = 1'b1;
        buf_addr = {buffer_q, patch_entry[19:12]};
      end
      PATCH_WRITE: begin
        buf_req   = 1'b1;
        buf_we    = 1'b1;
        buf_addr  = {buffer_q, patch_entry[19:12]};
        buf_wdata = patch_data_q;
      end
      RESULT: begin
        buf_req   = 1'b1;
        buf_we    = 1'b1;
        buf_addr  = {buffer_q, RESULT_WORD};
        buf_wdata = {110'd0, best_valid_q ? {4'd0, best_changed_q} : 10'd0, status};
      end
      default: begin
      end
    endcase
  end

endmodule
