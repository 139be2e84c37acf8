// ----------------------------------------------------------------------------
// asd_tx.sv -- corrected codeword or failure beat onto the output stream
// ----------------------------------------------------------------------------

module asd_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stage control
  input  logic         tx_start,
  input  logic         tx_buffer,
  output logic         tx_busy,
  output logic         tx_done,

  // buffer client
  output logic         buf_req,
  output logic         buf_we,
  output logic [8:0]   buf_addr,
  output logic [127:0] buf_wdata,
  input  logic         buf_gnt,
  input  logic         buf_rvalid,
  input  logic [127:0] buf_rdata,

  // codeword stream
  output logic         cw_valid,
  output logic         cw_last,
  output logic [47:0]  cw_data,
  input  logic         cw_ready,

  // counter events, one pulse per codeword
  output logic         event_decoded,
  output logic         event_failed,
  output logic         event_framing,
  output logic         event_corrected,
  output logic [9:0]   corrected_amount
);

  localparam logic [7:0] RECORD_WORD = 8'd167;
  localparam logic [7:0] LAST_BEAT   = 8'd135;
  localparam int         DEPTH       = 4;

  typedef enum logic [1:0] {
    IDLE,
    RECORD,
    RECORD_WAIT,
    STREAM
  } state_t;

  state_t      state_q;
  logic        buffer_q;
  logic [7:0]  launch_q;
  logic        launch_done_q;
  logic [7:0]  return_q;
  logic [1:0]  in_flight_q;
  logic [7:0]  status_q;
  logic [9:0]  changed_q;

  logic [40:0] fifo_q [DEPTH];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;

  logic        out_clk;
  logic        out_valid_q;
  logic        out_last_q;
  logic [39:0] out_data_q;

  logic        launch;
  logic        push;
  logic [40:0] push_entry;
  logic        pop;
  logic        last_accepted;
  logic        failure;

  // ==========================================================================
  // Reads
  // ==========================================================================
  assign failure = buf_rdata[0];

  // Credit covers the FIFO and every read still in flight, so cw_ready may
  // stay low indefinitely without overrunning the FIFO.
  assign launch = state_q == STREAM
               & ~launch_done_q
               & ({1'b0, count_q} + {2'b0, in_flight_q} < 4'(DEPTH));

  always_comb begin
    buf_req   = 1'b0;
    buf_addr  = {buffer_q, RECORD_WORD};
    buf_we    = 1'b0;
    buf_wdata = '0;
    if (state_q == RECORD) begin
      buf_req = 1'b1;
    end else if (launch) begin
      buf_req  = 1'b1;
      buf_addr = {buffer_q, launch_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      buffer_q      <= 1'b0;
      launch_q      <= '0;
      launch_done_q <= 1'b0;
      return_q      <= '0;
      in_flight_q   <= '0;
      status_q      <= '0;
      changed_q     <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (tx_start) begin
            state_q  <= RECORD;
            buffer_q <= tx_buffer;
          end
        end

        RECORD: begin
          if (buf_gnt) begin
            state_q <= RECORD_WAIT;
          end
        end

        RECORD_WAIT: begin
          if (buf_rvalid) begin
            state_q       <= STREAM;
            status_q      <= buf_rdata[7:0];
            changed_q     <= buf_rdata[17:8];
            launch_q      <= '0;
            launch_done_q <= failure;
            return_q      <= '0;
          end
        end

        STREAM: begin
          if (launch & buf_gnt) begin
            launch_q      <= launch_q + 8'd1;
            launch_done_q <= launch_q == LAST_BEAT;
          end
          if (push) begin
            return_q <= return_q + 8'd1;
          end
          if (last_accepted) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      in_flight_q <= in_flight_q + {1'b0, launch & buf_gnt} - {1'b0, state_q == STREAM & buf_rvalid};
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================
  // The failure beat enters the FIFO like a data beat, with zero symbols
  always_comb begin
    push       = 1'b0;
    push_entry = {return_q == LAST_BEAT,
                  buf_rdata[87:78], buf_rdata[61:52], buf_rdata[35:26], buf_rdata[9:0]};
    if (state_q == RECORD_WAIT & buf_rvalid & failure) begin
      push       = 1'b1;
      push_entry = {1'b1, 40'd0};
    end else if (state_q == STREAM & buf_rvalid) begin
      push = 1'b1;
    end
  end

  assign pop = (count_q != 3'd0) & (~out_valid_q | cw_ready);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    asd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer_q == entry)),
      .reset     (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [40:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign fifo_q[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'b0, push} - {2'b0, pop};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
      out_last_q  <= fifo_q[read_pointer_q][40];
    end else if (cw_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  asd_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= fifo_q[read_pointer_q][39:0];
    end
  end

  // Forced low together with the reset of the flops behind it
  assign cw_valid = out_valid_q & rst_n;
  assign cw_last  = out_last_q;
  assign cw_data  = {status_q, out_data_q};

  assign last_accepted = out_valid_q & out_last_q & cw_ready;

  // ==========================================================================
  // Stage control and counter events
  // ==========================================================================
  assign tx_busy = state_q != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_done          <= 1'b0;
      event_decoded    <= 1'b0;
      event_failed     <= 1'b0;
      event_framing    <= 1'b0;
      event_corrected  <= 1'b0;
      corrected_amount <= '0;
    end else begin
      tx_done          <= last_accepted;
      event_decoded    <= last_accepted & ~status_q[0];
      event_failed     <= last_accepted & status_q[0];
      event_framing    <= last_accepted & status_q[1];
      event_corrected  <= last_accepted & ~status_q[0];
      corrected_amount <= changed_q;
    end
  end

endmodule
