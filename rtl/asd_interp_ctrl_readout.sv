// ----------------------------------------------------------------------------
// asd_interp_ctrl_readout.sv -- LRP beats and rows of Q on poly_
// ----------------------------------------------------------------------------

module asd_interp_ctrl_readout #(
  parameter int LANES = 18
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  buffer,
  output logic                  done,

  // buffer client, reads only
  output logic                  buf_req,
  output logic [8:0]            buf_addr,
  input  logic                  buf_gnt,
  input  logic [127:0]          buf_rdata,
  input  logic                  buf_rvalid,

  // row reads through the spine
  output logic                  read_valid,
  output logic [4:0]            read_row,
  input  logic [LANES*10-1:0]   row_data,

  // to the factorization partition
  output logic                  poly_valid,
  input  logic                  poly_ready,
  output logic                  poly_last,
  output logic [1:0]            poly_kind,
  output logic [1:0]            poly_zdeg,
  output logic [2:0]            poly_row,
  output logic [LANES*10-1:0]   poly_data
);

  localparam int WIDTH   = LANES * 10;
  localparam int RANKS   = 30;
  // READ beat from here to the spine row register
  localparam int LATENCY = 7;
  localparam logic [5:0] FIRST_END = 6'(LANES < RANKS ? LANES : RANKS);

  typedef enum logic [1:0] {
    IDLE,
    RECORDS,
    ROWS
  } phase_t;

  phase_t            phase;
  logic              source_buffer;
  logic              kind;
  logic [5:0]        beat_first;
  logic [5:0]        beat_end;
  logic [5:0]        request_rank;
  logic [5:0]        receive_rank;
  logic              pack_full;
  logic [WIDTH-1:0]  pack;
  logic [9:0]        field;
  logic              clk_pack;
  logic              pack_write;

  logic              poly_free;
  logic              poly_load;
  logic [WIDTH-1:0]  poly_next;
  logic [1:0]        kind_next;
  logic [4:0]        row_next;
  logic              last_next;
  logic              clk_poly;

  logic [5:0]        wanted;
  logic [5:0]        next_read;
  logic [LATENCY:1]  flight_valid;
  logic [4:0]        flight_row [1:LATENCY];
  logic              row_back;
  logic              row_take;
  logic              rewind;

  assign poly_free = !poly_valid || poly_ready;

  // ==========================================================================
  // LRP positions then locators, packed LANES to a beat
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= IDLE;
      source_buffer <= 1'b0;
      kind          <= 1'b0;
      beat_first    <= '0;
      beat_end      <= FIRST_END;
      request_rank  <= '0;
      receive_rank  <= '0;
      pack_full     <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase         <= RECORDS;
            source_buffer <= buffer;
            kind          <= 1'b0;
            beat_first    <= '0;
            beat_end      <= FIRST_END;
            request_rank  <= '0;
            receive_rank  <= '0;
            pack_full     <= 1'b0;
          end
        end
        RECORDS: begin
          if (buf_req && buf_gnt) begin
            request_rank <= request_rank + 6'd1;
          end
          if (buf_rvalid && !pack_full) begin
            receive_rank <= receive_rank + 6'd1;
            pack_full    <= receive_rank + 6'd1 == beat_end;
          end
          if (pack_full && poly_free) begin
            pack_full <= 1'b0;
            if (beat_end == 6'(RANKS)) begin
              kind         <= 1'b1;
              beat_first   <= '0;
              beat_end     <= FIRST_END;
              request_rank <= '0;
              receive_rank <= '0;
              if (kind) begin
                phase <= ROWS;
              end
            end else begin
              beat_first <= beat_end;
              beat_end   <= beat_end + 6'(LANES) > 6'(RANKS) ? 6'(RANKS) : beat_end + 6'(LANES);
            end
          end
        end
        ROWS: begin
          if (poly_valid && poly_ready && poly_last) begin
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  assign buf_req  = phase == RECORDS && !pack_full && request_rank < beat_end;
  assign buf_addr = {source_buffer, 8'd136 + {2'd0, request_rank}};
  assign field    = kind ? buf_rdata[75:66] : buf_rdata[9:0];

  assign pack_write = (phase == RECORDS && buf_rvalid && !pack_full) ||
                      (phase == RECORDS && pack_full && poly_free);

  asd_clock_gate u_gate_pack (
    .clk (clk), .enable (pack_write), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_pack)
  );

  always_ff @(posedge clk_pack) begin
    if (pack_full) begin
      pack <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (6'(l) == receive_rank - beat_first) begin
          pack[10*l +: 10] <= field;
        end
      end
    end
  end

  // ==========================================================================
  // Rows of Q, read ahead and taken in order
  // ==========================================================================
  // Rows are read ahead of the output register. A returning row that the
  // output register cannot take drops every row in flight and the read
  // pointer falls back to it, so no row buffer is needed.
  assign row_back = flight_valid[LATENCY];
  assign row_take = phase == ROWS && row_back && poly_free;
  assign rewind   = phase == ROWS && row_back && !poly_free;

  always_ff @(posedge clk) begin
    if (!rst_n || phase != ROWS) begin
      wanted       <= '0;
      next_read    <= '0;
      flight_valid <= '0;
    end else begin
      if (row_take) begin
        wanted <= wanted + 6'd1;
      end
      if (rewind) begin
        next_read    <= wanted;
        flight_valid <= '0;
      end else begin
        if (read_valid) begin
          next_read <= next_read + 6'd1;
        end
        flight_valid <= {flight_valid[LATENCY-1:1], read_valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_row[1] <= next_read[4:0];
    for (int k = 2; k <= LATENCY; k++) begin
      flight_row[k] <= flight_row[k-1];
    end
  end

  assign read_valid = phase == ROWS && !next_read[5] && !rewind && poly_free;
  assign read_row   = next_read[4:0];

  // ==========================================================================
  // Output register
  // ==========================================================================
  assign poly_load = (phase == RECORDS && pack_full && poly_free) || row_take;

  always_comb begin
    if (phase == ROWS) begin
      poly_next = row_data;
      kind_next = 2'd2;
      row_next  = flight_row[LATENCY];
      last_next = flight_row[LATENCY] == 5'd31;
    end else begin
      poly_next = pack;
      kind_next = {1'b0, kind};
      row_next  = '0;
      last_next = 1'b0;
    end
  end

  asd_clock_gate u_gate_poly (
    .clk (clk), .enable (poly_load), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_poly)
  );

  always_ff @(posedge clk_poly) begin
    poly_data <= poly_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poly_valid <= 1'b0;
      poly_last  <= 1'b0;
      poly_kind  <= '0;
      poly_zdeg  <= '0;
      poly_row   <= '0;
    end else if (poly_load) begin
      poly_valid <= 1'b1;
      poly_last  <= last_next;
      poly_kind  <= kind_next;
      poly_zdeg  <= row_next[4:3];
      poly_row   <= row_next[2:0];
    end else if (poly_ready) begin
      poly_valid <= 1'b0;
    end
  end

  assign done = phase == ROWS && poly_valid && poly_ready && poly_last;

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
    if (rst_n && checks_armed == 16'hA55A && row_back && phase == ROWS) begin
      assert (flight_row[LATENCY] == wanted[4:0])
        else $error("row %0d returned while row %0d is due", flight_row[LATENCY], wanted);
    end
  end

endmodule
