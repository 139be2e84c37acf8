// ----------------------------------------------------------------------------
// asd_lrp_select.sv -- thirty least reliable positions, sorted while streaming
// ----------------------------------------------------------------------------

module asd_lrp_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [7:0]   beat_index,
  input  logic [23:0]  beat_rel,
  output logic [479:0] lrp_list
);

  localparam int SIZE = 30;

  // ==========================================================================
  // Sort the four symbols of a beat
  // ==========================================================================

  logic [5:0] symbol_rel [4];
  logic       precedes [4][4];
  logic [1:0] order [4];

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    assign symbol_rel[s] = beat_rel[6*s +: 6];
  end

  // symbol a ahead of symbol b, ties by stream order
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a < b) begin
          precedes[a][b] = symbol_rel[a] <= symbol_rel[b];
        end else begin
          precedes[a][b] = symbol_rel[a] < symbol_rel[b];
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      order[a] = '0;
      for (int b = 0; b < 4; b++) begin
        if (b != a && precedes[b][a]) begin
          order[a] = order[a] + 2'd1;
        end
      end
    end
  end

  logic       sorted_valid;
  logic       sorted_first;
  logic [5:0] sorted_rel [4];
  logic [9:0] sorted_index [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      sorted_first <= beat_first;
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < 4; s++) begin
          if (order[s] == t[1:0]) begin
            sorted_rel[t]   <= symbol_rel[s];
            sorted_index[t] <= {beat_index, s[1:0]};
          end
        end
      end
    end
  end

  // ==========================================================================
  // Merge the sorted beat into the list
  // ==========================================================================

  // An empty slot is treated as larger than any symbol. The list is taken as
  // empty on the first beat of a frame, so it needs no clearing.
  logic       list_full [SIZE];
  logic [5:0] list_rel [SIZE];
  logic [9:0] list_index [SIZE];
  logic       ahead [SIZE][4];

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      for (int t = 0; t < 4; t++) begin
        ahead[i][t] = list_full[i] && !sorted_first && (list_rel[i] <= sorted_rel[t]);
      end
    end
  end

  logic       next_full [SIZE];
  logic [5:0] next_rel [SIZE];
  logic [9:0] next_index [SIZE];

  // Old entry i lands at i + u when exactly u new symbols precede it. New
  // symbol t lands at t + c when exactly c old entries precede it.
  always_comb begin
    for (int j = 0; j < SIZE; j++) begin
      next_full[j]  = 1'b0;
      next_rel[j]   = '0;
      next_index[j] = '0;
      for (int u = 0; u <= 4; u++) begin
        if (j - u >= 0) begin
          if ((u == 0 || !ahead[j-u][u-1]) && (u == 4 || ahead[j-u][u]) && list_full[j-u] && !sorted_first) begin
            next_full[j]  = 1'b1;
            next_rel[j]   = next_rel[j] | list_rel[j-u];
            next_index[j] = next_index[j] | list_index[j-u];
          end
        end
      end
      for (int t = 0; t < 4; t++) begin
        if (j - t >= 0) begin
          if ((j - t == 0 || ahead[j-t-1][t]) && !ahead[j-t][t]) begin
            next_full[j]  = 1'b1;
            next_rel[j]   = next_rel[j] | sorted_rel[t];
            next_index[j] = next_index[j] | sorted_index[t];
          end
        end
      end
    end
  end

  logic gated_clk;

  asd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sorted_valid),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // the gate opens on merge cycles only
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < SIZE; j++) begin
      list_full[j]  <= next_full[j];
      list_rel[j]   <= next_rel[j];
      list_index[j] <= next_index[j];
    end
  end

  for (genvar r = 0; r < SIZE; r++) begin : g_output
    assign lrp_list[16*r +: 16] = {list_rel[r], list_index[r]};
  end

endmodule
