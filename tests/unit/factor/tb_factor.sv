// ----------------------------------------------------------------------------
// tb_factor.sv -- unit testbench of the factorization partition
// ----------------------------------------------------------------------------

module tb_factor;

  parameter int LANES = 16;

  localparam int MAX_BEATS = 4096;
  localparam int TIMEOUT   = 20000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                poly_valid = 1'b0;
  logic                poly_ready;
  logic                poly_last = 1'b0;
  logic [1:0]          poly_kind = 2'd0;
  logic [1:0]          poly_zdeg = 2'd0;
  logic [2:0]          poly_row = 3'd0;
  logic [LANES*10-1:0] poly_data = '0;
  logic                cand_valid;
  logic                cand_ready = 1'b0;
  logic [1:0]          cand_kind;
  logic [4:0]          cand_index;
  logic [9:0]          cand_position;
  logic [9:0]          cand_value;
  logic [3:0]          scan_out;

  asd_factor #(
    .LANES (LANES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out),
    .poly_valid    (poly_valid),
    .poly_ready    (poly_ready),
    .poly_last     (poly_last),
    .poly_kind     (poly_kind),
    .poly_zdeg     (poly_zdeg),
    .poly_row      (poly_row),
    .poly_data     (poly_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_kind     (cand_kind),
    .cand_index    (cand_index),
    .cand_position (cand_position),
    .cand_value    (cand_value)
  );

  always #5 clk = !clk;

  // vectors
  logic [1:0]          beat_kind [MAX_BEATS];
  logic [1:0]          beat_zdeg [MAX_BEATS];
  logic [2:0]          beat_row [MAX_BEATS];
  logic                beat_last [MAX_BEATS];
  logic [LANES*10-1:0] beat_data [MAX_BEATS];
  int                  beats;
  int                  polys;
  int                  gap_percent;
  int                  stall_percent;
  int                  out_file;
  longint              cycle;
  longint              first_cycle [256];
  longint              last_cycle [256];
  int                  done_polys;
  longint              idle_cycles;

  initial begin
    string in_name;
    string out_name;
    string header;
    int    in_file;
    int    kind;
    int    zdeg;
    int    row;
    int    last;
    int    seed;
    logic [LANES*10-1:0] data;

    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "tb_factor: +in= and +out= are required");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    in_file = $fopen(in_name, "r");
    if (in_file == 0) begin
      $fatal(1, "tb_factor: cannot open %s", in_name);
    end
    void'($fgets(header, in_file));
    beats = 0;
    polys = 0;
    while ($fscanf(in_file, "%d %d %d %d %h\n", kind, zdeg, row, last, data) == 5) begin
      beat_kind[beats] = 2'(kind);
      beat_zdeg[beats] = 2'(zdeg);
      beat_row[beats]  = 3'(row);
      beat_last[beats] = last[0];
      beat_data[beats] = data;
      beats++;
      if (last != 0) polys++;
    end
    $fclose(in_file);
    if (beats == 0) begin
      $fatal(1, "tb_factor: no beats in %s", in_name);
    end
    out_file = $fopen(out_name, "w");
    if (out_file == 0) begin
      $fatal(1, "tb_factor: cannot write %s", out_name);
    end
  end

  // driver: inputs change and ready is sampled on the falling edge, so a
  // transfer is known before the rising edge that makes it
  initial begin
    int poly;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    poly = 0;
    for (int n = 0; n < beats; n++) begin
      while (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        poly_valid <= 1'b0;
        @(negedge clk);
      end
      poly_valid <= 1'b1;
      poly_kind  <= beat_kind[n];
      poly_zdeg  <= beat_zdeg[n];
      poly_row   <= beat_row[n];
      poly_last  <= beat_last[n];
      poly_data  <= beat_data[n];
      #1;
      while (!poly_ready) @(negedge clk);
      if (n == 0 || beat_last[n-1]) first_cycle[poly] = cycle;
      if (beat_last[n]) begin
        last_cycle[poly] = cycle;
        poly++;
      end
      @(negedge clk);
    end
    poly_valid <= 1'b0;
  end

  // monitor
  always @(negedge clk) begin
    logic ready;
    ready = (stall_percent == 0) || (($urandom % 100) >= stall_percent);
    cand_ready <= ready;
    cycle <= cycle + 1;
    if (rst_n && cand_valid && ready) begin
      idle_cycles <= 0;
      $fwrite(out_file, "%0d %0d %0d %0d %0d\n", done_polys, cand_kind, cand_index, cand_position, cand_value);
      if (cand_kind == 2'd3) begin
        $fwrite(out_file, "C %0d %0d %0d\n", done_polys, cycle - first_cycle[done_polys],
                cycle - last_cycle[done_polys]);
        done_polys <= done_polys + 1;
        if (done_polys + 1 == polys) begin
          $fclose(out_file);
          $finish;
        end
      end
    end else begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles > TIMEOUT) begin
        $fatal(1, "tb_factor: no candidate beat for %0d cycles (poly %0d)", TIMEOUT, done_polys);
      end
    end
  end

  initial begin
    cycle       = 0;
    done_polys  = 0;
    idle_cycles = 0;
  end

endmodule
