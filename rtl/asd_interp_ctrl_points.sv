// ----------------------------------------------------------------------------
// asd_interp_ctrl_points.sv -- LRP records to the ordered constraint list
// ----------------------------------------------------------------------------

module asd_interp_ctrl_points #(
  parameter int LANES = 18
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  buffer,

  // buffer client, reads only
  output logic                  buf_req,
  output logic [8:0]            buf_addr,
  input  logic                  buf_gnt,
  input  logic [127:0]          buf_rdata,
  input  logic                  buf_rvalid,

  // head of the constraint list
  output logic                  ready,
  output logic [9:0]            point_x,
  output logic [9:0]            point_z,
  output logic [1:0]            derivative_r,
  output logic [1:0]            derivative_s,
  output logic [LANES*10-1:0]   lane_weight,
  input  logic                  take,
  output logic                  exhausted
);

  localparam int WIDTH = LANES * 10;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int DEPTH = 4;
  localparam int RANKS = 30;

  // record fields
  typedef struct packed {
    logic [1:0] m_second;
    logic [1:0] m_hard;
    logic [9:0] z_second;
    logic [9:0] z_hard;
    logic [9:0] locator;
  } record_t;

  logic              running;
  logic              reader_buffer;
  logic [4:0]        request_rank;
  logic [2:0]        outstanding;
  record_t           fifo [DEPTH];
  logic [1:0]        fifo_write;
  logic [1:0]        fifo_read;
  logic [2:0]        fifo_count;
  record_t           fifo_head;
  record_t           incoming;
  logic              fifo_pop;

  logic              gen_busy;
  logic              gen_ready;
  record_t           gen_record;
  logic [9:0]        gen_even;
  logic [9:0]        gen_odd;
  logic [9:0]        gen_square;
  logic [9:0]        gen_even_next;
  logic [9:0]        gen_odd_next;
  logic [9:0]        head_square;
  logic [3:0]        gen_step;
  logic [20*PAIRS-1:0] gen_weights;
  logic              clk_gen;

  logic              cur_valid;
  record_t           cur_record;
  logic              cur_point;
  logic [1:0]        cur_r;
  logic [1:0]        cur_s;
  logic              cur_load;
  logic              clk_cur;
  logic [1:0]        cur_m;

  // ==========================================================================
  // Record reader
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      reader_buffer <= 1'b0;
      request_rank  <= '0;
    end else if (start) begin
      running       <= 1'b1;
      reader_buffer <= buffer;
      request_rank  <= '0;
    end else if (buf_req && buf_gnt) begin
      request_rank <= request_rank + 5'd1;
    end
  end

  assign buf_req  = running && request_rank < 5'(RANKS) && 3'(outstanding + fifo_count) < 3'(DEPTH);
  assign buf_addr = {reader_buffer, 8'd136 + {3'd0, request_rank}};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(buf_req && buf_gnt) - 3'(buf_rvalid && outstanding != 3'd0);
    end
  end

  // record word: [75:66] locator, [45:36] z_hard, [55:46] z_second, [77:76] m_hard, [79:78] m_second
  assign incoming.locator  = buf_rdata[75:66];
  assign incoming.z_hard   = buf_rdata[45:36];
  assign incoming.z_second = buf_rdata[55:46];
  assign incoming.m_hard   = buf_rdata[77:76];
  assign incoming.m_second = buf_rdata[79:78];

  always_ff @(posedge clk) begin
    if (buf_rvalid && outstanding != 3'd0) begin
      fifo[fifo_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (buf_rvalid && outstanding != 3'd0) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(buf_rvalid && outstanding != 3'd0) - 3'(fifo_pop);
    end
  end

  assign fifo_head = fifo[fifo_read];

  // ==========================================================================
  // Lane weight generator, two chains of x^2 steps
  // ==========================================================================
  // Points of multiplicity zero are dropped here, so a rank without
  // constraints never reaches the pass sequence.
  assign fifo_pop = fifo_count != 3'd0 && !gen_busy && !gen_ready;

  asd_gf_mul u_mul_head_square (.a(fifo_head.locator), .b(fifo_head.locator), .product(head_square));
  asd_gf_mul u_mul_even (.a(gen_even), .b(gen_square), .product(gen_even_next));
  asd_gf_mul u_mul_odd (.a(gen_odd), .b(gen_square), .product(gen_odd_next));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      gen_busy  <= 1'b0;
      gen_ready <= 1'b0;
    end else if (fifo_pop) begin
      gen_busy <= fifo_head.m_hard != 2'd0 || fifo_head.m_second != 2'd0;
    end else if (gen_busy && gen_step == 4'(PAIRS - 1)) begin
      gen_busy  <= 1'b0;
      gen_ready <= 1'b1;
    end else if (cur_load) begin
      gen_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      gen_record <= fifo_head;
      gen_even   <= 10'd1;
      gen_odd    <= fifo_head.locator;
      gen_square <= head_square;
      gen_step   <= '0;
    end else if (gen_busy) begin
      gen_even <= gen_even_next;
      gen_odd  <= gen_odd_next;
      gen_step <= gen_step + 4'd1;
    end
  end

  asd_clock_gate u_gate_gen (
    .clk (clk), .enable (gen_busy), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_gen)
  );

  always_ff @(posedge clk_gen) begin
    gen_weights <= {gen_odd, gen_even, gen_weights[20*PAIRS-1:20]};
  end

  // ==========================================================================
  // Current rank and its (point, r, s) iterator
  // ==========================================================================
  assign cur_load = gen_ready && !cur_valid;

  asd_clock_gate u_gate_cur (
    .clk (clk), .enable (cur_load), .reset (!rst_n), .scan_en (scan_en), .gated_clk (clk_cur)
  );

  always_ff @(posedge clk_cur) begin
    lane_weight <= gen_weights[WIDTH-1:0];
  end

  assign cur_m = cur_point ? cur_record.m_second : cur_record.m_hard;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= 1'b1;
    end else if (take) begin
      if (cur_r + cur_s + 2'd1 < cur_m || cur_r + 2'd1 < cur_m) begin
        cur_valid <= 1'b1;
      end else begin
        cur_valid <= !cur_point && cur_record.m_second != 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_record <= gen_record;
      cur_point  <= gen_record.m_hard == 2'd0;
      cur_r      <= '0;
      cur_s      <= '0;
    end else if (take) begin
      if (cur_r + cur_s + 2'd1 < cur_m) begin
        cur_s <= cur_s + 2'd1;
      end else if (cur_r + 2'd1 < cur_m) begin
        cur_r <= cur_r + 2'd1;
        cur_s <= '0;
      end else begin
        cur_point <= 1'b1;
        cur_r     <= '0;
        cur_s     <= '0;
      end
    end
  end

  assign ready        = cur_valid;
  assign point_x      = cur_record.locator;
  assign point_z      = cur_point ? cur_record.z_second : cur_record.z_hard;
  assign derivative_r = cur_r;
  assign derivative_s = cur_s;

  assign exhausted = running && request_rank == 5'(RANKS) && outstanding == 3'd0 &&
                     fifo_count == 3'd0 && !gen_busy && !gen_ready && !cur_valid;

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
    if (rst_n && checks_armed == 16'hA55A && take) begin
      assert (cur_valid)
        else $error("constraint taken from an empty list");
    end
  end

endmodule
