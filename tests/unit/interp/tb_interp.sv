// ----------------------------------------------------------------------------
// tb_interp.sv -- spine and four banks against golden interpolation vectors
// ----------------------------------------------------------------------------

module tb_interp;

  parameter int LANES = 16;
  localparam int WIDTH = LANES * 10;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                 interp_start;
  logic                 interp_buffer;
  logic                 interp_busy;
  logic                 interp_done;
  logic                 buf_req;
  logic                 buf_we;
  logic [8:0]           buf_addr;
  logic [127:0]         buf_wdata;
  logic                 buf_gnt;
  logic [127:0]         buf_rdata;
  logic                 buf_rvalid;
  logic                 poly_valid;
  logic                 poly_ready;
  logic                 poly_last;
  logic [1:0]           poly_kind;
  logic [1:0]           poly_zdeg;
  logic [2:0]           poly_row;
  logic [WIDTH-1:0]     poly_data;

  logic [3:0]           xo_valid;
  logic [39:0]          xo_discrepancy;
  logic [47:0]          xo_degree;
  logic [4*WIDTH-1:0]   xo_coef;
  logic                 xi_valid;
  logic [1:0]           xi_op;
  logic [9:0]           xi_point_x;
  logic [9:0]           xi_point_y;
  logic [1:0]           xi_r;
  logic [1:0]           xi_s;
  logic [3:0]           xi_pivot;
  logic [9:0]           xi_pivot_discrepancy;
  logic [WIDTH-1:0]     xi_coef;

  asd_interp_ctrl #(.LANES(LANES)) u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .interp_start         (interp_start),
    .interp_buffer        (interp_buffer),
    .interp_busy          (interp_busy),
    .interp_done          (interp_done),
    .buf_req              (buf_req),
    .buf_we               (buf_we),
    .buf_addr             (buf_addr),
    .buf_wdata            (buf_wdata),
    .buf_gnt              (buf_gnt),
    .buf_rdata            (buf_rdata),
    .buf_rvalid           (buf_rvalid),
    .poly_valid           (poly_valid),
    .poly_ready           (poly_ready),
    .poly_last            (poly_last),
    .poly_kind            (poly_kind),
    .poly_zdeg            (poly_zdeg),
    .poly_row             (poly_row),
    .poly_data            (poly_data),
    .xo_valid             (xo_valid),
    .xo_discrepancy       (xo_discrepancy),
    .xo_degree            (xo_degree),
    .xo_coef              (xo_coef),
    .xi_valid             (xi_valid),
    .xi_op                (xi_op),
    .xi_point_x           (xi_point_x),
    .xi_point_y           (xi_point_y),
    .xi_r                 (xi_r),
    .xi_s                 (xi_s),
    .xi_pivot             (xi_pivot),
    .xi_pivot_discrepancy (xi_pivot_discrepancy),
    .xi_coef              (xi_coef)
  );

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [3:0] scan_out;

    asd_bank #(.LANES(LANES)) u_bank (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (1'b0),
      .test_mode            (1'b0),
      .scan_in              (4'd0),
      .scan_out             (scan_out),
      .xo_valid             (xo_valid[j]),
      .xo_discrepancy       (xo_discrepancy[10*j +: 10]),
      .xo_degree            (xo_degree[12*j +: 12]),
      .xo_coef              (xo_coef[WIDTH*j +: WIDTH]),
      .xi_valid             (xi_valid),
      .xi_op                (xi_op),
      .xi_point_x           (xi_point_x),
      .xi_point_y           (xi_point_y),
      .xi_r                 (xi_r),
      .xi_s                 (xi_s),
      .xi_pivot             (xi_pivot[j]),
      .xi_pivot_discrepancy (xi_pivot_discrepancy),
      .xi_coef              (xi_coef)
    );
  end

  // ==========================================================================
  // Buffer model, grants withheld at random
  // ==========================================================================
  logic [127:0] records [0:MAX_CASES*30-1];
  logic [127:0] buffer_word [0:1][0:255];
  logic [127:0] read_pipe [0:1];
  logic [1:0]   read_valid_pipe;
  int           grant_percent;
  int           ready_percent;
  int           seed;

  always_comb begin
    buf_gnt = buf_req && (($urandom % 100) < grant_percent);
  end

  always_ff @(posedge clk) begin
    read_valid_pipe <= {read_valid_pipe[0], buf_req && buf_gnt && !buf_we};
    read_pipe[0]    <= buffer_word[buf_addr[8]][buf_addr[7:0]];
    read_pipe[1]    <= read_pipe[0];
  end

  assign buf_rvalid = read_valid_pipe[1];
  assign buf_rdata  = buf_rvalid ? read_pipe[1] : {128{1'bx}};

  // ==========================================================================
  // Factor side, ready withheld at random
  // ==========================================================================
  int out_file;
  int beats;

  always_ff @(posedge clk) begin
    poly_ready <= rst_n && (($urandom % 100) < ready_percent);
  end

  always_ff @(posedge clk) begin
    if (poly_valid && poly_ready) begin
      $fwrite(out_file, "beat %0d %0d %0d %0d %h\n", poly_kind, poly_zdeg, poly_row, poly_last, poly_data);
      beats <= beats + 1;
    end
  end

  // ==========================================================================
  // Pass statistics from the exchange
  // ==========================================================================
  int passes;
  int bubbles;
  int rows;
  int last_pass_rows;
  int first_pass;
  int last_pass;
  int cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    // a bubble pass carries no point, and no locator is zero
    if (xi_valid && xi_op == 2'd1 && xi_point_x == 10'd0) begin
      bubbles <= bubbles + 1;
    end
    if (xi_valid && xi_op == 2'd1) begin
      passes <= passes + 1;
      if (passes == 0) begin
        first_pass <= cycle;
      end
      last_pass <= cycle;
      last_pass_rows <= 4 + 4 * int'(xi_pivot_discrepancy[2:0]) + int'(xi_pivot_discrepancy[3]) +
                        int'(xi_pivot_discrepancy[4]) + int'(xi_pivot_discrepancy[5]) +
                        int'(xi_pivot_discrepancy[6]);
      rows <= rows + 4 + 4 * int'(xi_pivot_discrepancy[2:0]) + int'(xi_pivot_discrepancy[3]) +
              int'(xi_pivot_discrepancy[4]) + int'(xi_pivot_discrepancy[5]) + int'(xi_pivot_discrepancy[6]);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int    cases;
  int    start_cycle;
  int    timeout;
  string out_dir;

  initial begin
    if (!$value$plusargs("dir=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("cases=%d", cases)) cases = 1;
    if (!$value$plusargs("grant=%d", grant_percent)) grant_percent = 70;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 80;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh({out_dir, "/records.hex"}, records);
    out_file = $fopen({out_dir, "/observed.txt"}, "w");
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 256; w++) begin
        buffer_word[b][w] = '0;
      end
    end
    interp_start  = 1'b0;
    interp_buffer = 1'b0;
    cycle         = 0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      for (int k = 0; k < 30; k++) begin
        buffer_word[c % 2][136 + k] = records[30 * c + k];
      end
      passes     = 0;
      bubbles    = 0;
      rows       = 0;
      beats      = 0;
      first_pass = 0;
      last_pass  = 0;
      @(posedge clk);
      interp_start  <= 1'b1;
      interp_buffer <= 1'(c % 2);
      start_cycle = cycle;
      @(posedge clk);
      interp_start <= 1'b0;
      timeout = 0;
      while (!interp_done && timeout < 20000) begin
        @(posedge clk);
        timeout++;
      end
      if (!interp_done) begin
        $fwrite(out_file, "case %0d timeout 1\n", c);
        $display("FAIL case %0d timed out", c);
        $fclose(out_file);
        $fatal(1, "timeout");
      end
      // the summary line closes the beats of its case
      $fwrite(out_file, "case %0d cycles %0d passes %0d bubbles %0d rows %0d pass_cycles %0d\n",
              c, cycle - start_cycle, passes, bubbles, rows,
              passes > 0 ? last_pass - first_pass + last_pass_rows + 7 : 0);
      $fflush(out_file);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
