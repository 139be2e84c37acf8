// ----------------------------------------------------------------------------
// asd_counters.sv -- event counters and their snapshot for APB
// ----------------------------------------------------------------------------

module asd_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // events from the transmitter
  input  logic         event_decoded,
  input  logic         event_failed,
  input  logic         event_framing,
  input  logic         event_corrected,
  input  logic [9:0]   corrected_amount,

  // snapshot handshake, request from pclk
  input  logic         snapshot_request,
  output logic         snapshot_ack,
  output logic [127:0] snapshot_data
);

  localparam int DECODED   = 0;
  localparam int FAILED    = 1;
  localparam int FRAMING   = 2;
  localparam int CORRECTED = 3;

  logic [9:0]  increment_q [4];
  logic [15:0] low_q [4];
  logic [15:0] high_q [4];
  logic [3:0]  carry_q;

  logic        request_sync;
  logic        capture;
  logic        snapshot_clk;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Events are registered first, which keeps the adders off the
  // transmitter's handshake path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q[DECODED]   <= '0;
      increment_q[FAILED]    <= '0;
      increment_q[FRAMING]   <= '0;
      increment_q[CORRECTED] <= '0;
    end else begin
      increment_q[DECODED]   <= {9'd0, event_decoded};
      increment_q[FAILED]    <= {9'd0, event_failed};
      increment_q[FRAMING]   <= {9'd0, event_framing};
      increment_q[CORRECTED] <= event_corrected ? corrected_amount : 10'd0;
    end
  end

  // Each count is split into 16-bit halves, and the carry of the low half
  // reaches the high half one cycle later, because a 32-bit add does not fit
  // the clock period. The count is whole again a cycle after each carry.
  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_q[counter] <= 1'b0;
        low_q[counter]   <= '0;
        high_q[counter]  <= '0;
      end else begin
        {carry_q[counter], low_q[counter]} <= {1'b0, low_q[counter]} + {7'd0, increment_q[counter]};
        high_q[counter] <= high_q[counter] + {15'd0, carry_q[counter]};
      end
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================
  asd_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (request_sync)
  );

  // A capture waits out a pending carry, at most one cycle, and happens only
  // while the core is out of reset.
  assign capture = rst_n & request_sync & ~snapshot_ack & ~(|carry_q);

  // The acknowledge and the word are outside the core reset, so that a
  // reset at any point of the four-phase handshake leaves both as they were:
  // the word stays as captured until the APB side's request has fallen, and
  // the acknowledge falls only after the request.
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_ack <= 1'b1;
    end else if (!request_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  // Open only on a capture
  asd_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // Held while the acknowledge is high, which is when pclk samples it
  always_ff @(posedge snapshot_clk) begin
    snapshot_data <= {high_q[CORRECTED], low_q[CORRECTED], high_q[FRAMING], low_q[FRAMING],
                      high_q[FAILED], low_q[FAILED], high_q[DECODED], low_q[DECODED]};
  end

endmodule
