// ----------------------------------------------------------------------------
// asd_mult_assign.sv -- greedy point multiplicities under the cost budget
// ----------------------------------------------------------------------------

module asd_mult_assign (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       point_valid,
  input  logic [4:0] point_rank,
  input  logic [5:0] point_rel,
  input  logic       point_second,

  input  logic       assign_start,
  input  logic [7:0] assign_budget,
  input  logic [1:0] assign_cap,
  output logic       assign_done,

  input  logic [4:0] read_rank,
  output logic [1:0] read_hard,
  output logic [1:0] read_second
);

  localparam int         SIZE  = 30;
  localparam int         LISTS = 6;
  localparam logic [4:0] NONE  = 5'd31;
  localparam logic [4:0] LAST  = 5'd29;

  // ==========================================================================
  // Point table and hard-point order
  // ==========================================================================

  // Ranks ascend in reliability, so second points are visited in rank order.
  // Hard points go by reliability descending and rank ascending: each group
  // of equal reliability is walked upward, then jump to the previous group.
  logic [5:0] rel_table [SIZE];
  logic       second_ok [SIZE];
  logic [4:0] jump [SIZE];
  logic       group_end [SIZE];
  logic [4:0] group_start;
  logic [4:0] previous_start;
  logic [5:0] last_rel;

  always_ff @(posedge clk) begin
    if (point_valid) begin
      rel_table[point_rank] <= point_rel;
      second_ok[point_rank] <= point_second;
      last_rel              <= point_rel;
      group_end[point_rank] <= point_rank == LAST;
      if (point_rank == 5'd0) begin
        group_start    <= 5'd0;
        previous_start <= NONE;
        jump[0]        <= NONE;
      end else if (point_rel != last_rel) begin
        group_end[point_rank-5'd1] <= 1'b1;
        previous_start             <= group_start;
        group_start                <= point_rank;
        jump[point_rank]           <= group_start;
      end else begin
        jump[point_rank] <= previous_start;
      end
    end
  end

  // ==========================================================================
  // Six sorted increment lists
  // ==========================================================================

  // List q holds increment q % 3 of the hard (q < 3) or second (q >= 3)
  // points. Each list is a four-deep lookahead: rank, then pi, then key, then
  // the head that the merge compares.
  function automatic logic [9:0] scaled_key(input logic [6:0] pi, input int increment);
    case (increment)
      0:       return {1'b0, pi, 2'b00} + {2'b00, pi, 1'b0};
      1:       return {2'b00, pi, 1'b0} + {3'b000, pi};
      default: return {2'b00, pi, 1'b0};
    endcase
  endfunction

  function automatic logic [6:0] weight(input logic [5:0] rel, input logic second);
    return second ? 7'd64 - {1'b0, rel} : {1'b1, rel};
  endfunction

  logic       running;
  logic [1:0] filling;
  logic       advance [LISTS];

  logic [4:0] far_rank [LISTS];
  logic       head_valid [LISTS];
  logic [4:0] head_rank [LISTS];
  logic [9:0] head_key [LISTS];

  logic [4:0] far_next [LISTS];
  logic       far_next_valid [LISTS];

  always_comb begin
    for (int q = 0; q < LISTS; q++) begin
      if (q >= 3 || !group_end[far_rank[q]]) begin
        far_next[q]       = far_rank[q] + 5'd1;
        far_next_valid[q] = far_rank[q] != LAST;
      end else begin
        far_next[q]       = jump[far_rank[q]];
        far_next_valid[q] = jump[far_rank[q]] != NONE;
      end
    end
  end

  for (genvar q = 0; q < LISTS; q++) begin : g_list
    logic       list_clk;
    logic       far_valid_q;
    logic [4:0] far_rank_q;
    logic       pi_valid_q;
    logic [4:0] pi_rank_q;
    logic [6:0] pi_value_q;
    logic       near_valid_q;
    logic [4:0] near_rank_q;
    logic [9:0] near_key_q;
    logic       head_valid_q;
    logic [4:0] head_rank_q;
    logic [9:0] head_key_q;

    asd_clock_gate u_list_gate (
      .clk       (clk),
      .enable    (assign_start | advance[q]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (list_clk)
    );

    // the gate opens on start and advance cycles only
    always_ff @(posedge list_clk) begin
      if (assign_start) begin
        far_valid_q  <= 1'b1;
        far_rank_q   <= (q < 3) ? group_start : 5'd0;
        pi_valid_q   <= 1'b0;
        near_valid_q <= 1'b0;
        head_valid_q <= 1'b0;
      end else begin
        far_valid_q  <= far_valid_q && far_next_valid[q];
        far_rank_q   <= far_next[q];
        pi_valid_q   <= far_valid_q;
        pi_rank_q    <= far_rank_q;
        pi_value_q   <= weight(rel_table[far_rank_q], q >= 3);
        near_valid_q <= pi_valid_q;
        near_rank_q  <= pi_rank_q;
        near_key_q   <= scaled_key(pi_value_q, q % 3);
        head_valid_q <= near_valid_q;
        head_rank_q  <= near_rank_q;
        head_key_q   <= near_key_q;
      end
    end

    assign far_rank[q]   = far_rank_q;
    assign head_valid[q] = head_valid_q;
    assign head_rank[q]  = head_rank_q;
    assign head_key[q]   = head_key_q;
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Order: key descending, then rank ascending, then hard before second. The
  // composite is unique among valid heads.
  logic [16:0] composite [LISTS];
  logic        beats [LISTS][LISTS];
  logic        wins [LISTS];

  // An empty list holds a stale key and rank read past the table, so its
  // composite is forced to zero to keep them out of the comparison.
  always_comb begin
    for (int q = 0; q < LISTS; q++) begin
      composite[q] = head_valid[q] ? {1'b1, head_key[q], ~head_rank[q], q < 3} : 17'd0;
    end
    for (int q = 0; q < LISTS; q++) begin
      for (int other = 0; other < LISTS; other++) begin
        if (q < other) begin
          beats[q][other] = composite[q] > composite[other];
        end else if (q > other) begin
          beats[q][other] = !beats[other][q];
        end else begin
          beats[q][other] = 1'b1;
        end
      end
    end
    for (int q = 0; q < LISTS; q++) begin
      wins[q] = head_valid[q] && running && filling == 2'd0;
      for (int other = 0; other < LISTS; other++) begin
        wins[q] = wins[q] && beats[q][other];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < LISTS; q++) begin
      advance[q] = wins[q] || (running && filling != 2'd0);
    end
  end

  logic       visit_valid;
  logic [4:0] visit_rank;
  logic       visit_second;
  logic [1:0] visit_increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= 1'b0;
      for (int q = 0; q < LISTS; q++) begin
        if (wins[q]) begin
          visit_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < LISTS; q++) begin
      if (wins[q]) begin
        visit_rank      <= head_rank[q];
        visit_second    <= q >= 3;
        visit_increment <= 2'(q % 3);
      end
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // A point refused at increment j needs j + 2 at any later visit while the
  // remaining budget only falls, so closing a point needs no state.
  logic [1:0] mult_hard [SIZE];
  logic [1:0] mult_second [SIZE];
  logic [7:0] cost;
  logic [7:0] budget;
  logic [1:0] cap;

  logic       visit_active;
  logic [7:0] visit_cost;
  logic       visit_fits;

  assign visit_active = visit_valid && visit_increment < cap &&
                        (!visit_second || second_ok[visit_rank]);
  assign visit_cost   = cost + {6'd0, visit_increment} + 8'd1;
  assign visit_fits   = visit_cost <= budget;

  always_ff @(posedge clk) begin
    if (assign_start) begin
      budget <= assign_budget;
      cap    <= assign_cap;
    end
  end

  always_ff @(posedge clk) begin
    if (assign_start) begin
      cost <= '0;
      for (int r = 0; r < SIZE; r++) begin
        mult_hard[r]   <= '0;
        mult_second[r] <= '0;
      end
    end else if (visit_active && visit_fits) begin
      cost <= visit_cost;
      if (visit_second) begin
        mult_second[visit_rank] <= visit_increment + 2'd1;
      end else begin
        mult_hard[visit_rank] <= visit_increment + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // Stop once the budget is spent, because every later visit is refused.
  logic any_head;

  always_comb begin
    any_head = 1'b0;
    for (int q = 0; q < LISTS; q++) begin
      any_head = any_head | head_valid[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      filling     <= '0;
      assign_done <= 1'b0;
    end else if (assign_start) begin
      running     <= 1'b1;
      filling     <= 2'd3;
      assign_done <= 1'b0;
    end else if (running) begin
      if (filling != 2'd0) begin
        filling <= filling - 2'd1;
      end else if ((!any_head && !visit_valid) || cost == budget) begin
        running     <= 1'b0;
        assign_done <= 1'b1;
      end
    end
  end

  assign read_hard   = mult_hard[read_rank];
  assign read_second = mult_second[read_rank];

endmodule
