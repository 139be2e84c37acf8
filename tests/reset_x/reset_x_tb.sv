// ----------------------------------------------------------------------------
// reset_x_tb.sv -- control outputs known after both resets, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS     = 0.6024;
  localparam real PCLK_HALF_NS    = 5.0;
  localparam int  CORE_ACT_CYCLES = 8;
  localparam int  APB_ACT_CYCLES  = 4;
  localparam int  RESET_CYCLES    = 16;
  localparam int  READY_TIMEOUT   = 4000;
  localparam int  DECODE_TIMEOUT  = 20000;
  localparam int  FRAME_BEATS     = 136;

  logic         clk       = 1'b0;
  logic         pclk      = 1'b0;
  logic         rst_n     = 1'b0;
  logic         presetn   = 1'b0;
  logic         sym_valid = 1'b0;
  logic         sym_last  = 1'b0;
  logic [103:0] sym_data  = '0;
  logic         cw_ready  = 1'b1;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [11:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  logic [8:0]   scan_in   = '0;

  wire          sym_ready;
  wire          cw_valid;
  wire          cw_last;
  wire  [47:0]  cw_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [8:0]   scan_out;

  asd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .sym_valid (sym_valid),
    .sym_last  (sym_last),
    .sym_data  (sym_data),
    .sym_ready (sym_ready),
    .cw_valid  (cw_valid),
    .cw_last   (cw_last),
    .cw_data   (cw_data),
    .cw_ready  (cw_ready),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CLK_HALF_NS)  clk  = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================
  bit    core_watch = 1'b0;
  bit    apb_watch  = 1'b0;
  int    core_cycles;
  int    unknown_count;
  string first_unknown = "";

  task automatic note_unknown(string name, logic [31:0] value);
    unknown_count++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s = %0h at %0t ps, core cycle %0d after release", name, value, $time,
                                core_cycles);
  endtask

  always @(posedge clk) begin
    if (rst_n)
      core_cycles++;
    if (core_watch) begin
      if ($isunknown(sym_ready)) note_unknown("sym_ready", sym_ready);
      if ($isunknown(cw_valid))  note_unknown("cw_valid", cw_valid);
      if ($isunknown(cw_last))   note_unknown("cw_last", cw_last);
    end
  end

  int         output_beats;
  logic [7:0] last_status;

  int         unknown_data;

  // Unknown data in a valid beat is reported beside the verdict
  always @(posedge clk)
    if (cw_valid === 1'b1 && cw_ready === 1'b1) begin
      output_beats++;
      last_status = cw_data[47:40];
      if ($isunknown(cw_data))
        unknown_data++;
    end

  always @(posedge pclk) begin
    if (apb_watch) begin
      if ($isunknown(pready))                    note_unknown("pready", pready);
      if ($isunknown(pslverr))                   note_unknown("pslverr", pslverr);
      if (pready === 1'b1 && $isunknown(prdata)) note_unknown("prdata", prdata);
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    psel    = 1'b1;
    paddr   = address;
    pwrite  = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    data = prdata;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets are asserted from time zero, with every register unknown.
  // The watch starts once each reset has passed its synchronizer and
  // pipeline, and holds through the release, an APB read and one codeword.
  logic [111:0] beats [0:511];
  logic [31:0]  id_value;
  bit           codeword_sent;
  bit           answered;
  int           waited;

  initial begin
    string case_file;
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/backtoback_in.hex";
    for (int i = 0; i < 512; i++)
      beats[i] = 'x;
    $readmemh(case_file, beats);

    fork
      begin
        repeat (CORE_ACT_CYCLES) @(posedge clk);
        core_watch = 1'b1;
      end
      begin
        repeat (APB_ACT_CYCLES) @(posedge pclk);
        apb_watch = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    apb_read(12'h000, id_value);

    waited = 0;
    while (sym_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end

    // One codeword of the back-to-back case
    if (sym_ready === 1'b1 && !$isunknown(beats[FRAME_BEATS - 1])) begin
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        @(negedge clk);
        sym_valid = 1'b1;
        sym_data  = beats[beat][103:0];
        sym_last  = beat == FRAME_BEATS - 1;
        do @(posedge clk); while (sym_ready !== 1'b1 && core_cycles < DECODE_TIMEOUT);
      end
      @(negedge clk);
      sym_valid = 1'b0;
      sym_last  = 1'b0;
      codeword_sent = core_cycles < DECODE_TIMEOUT;
    end

    while (!answered && core_cycles < DECODE_TIMEOUT) begin
      @(posedge clk);
      answered = cw_valid === 1'b1 && cw_last === 1'b1 && cw_ready === 1'b1;
    end
    repeat (4) @(posedge pclk);

    // ========================================================================
    // Verdict
    // ========================================================================
    $display("reset_x: watched from %0d core and %0d APB cycles after both resets fell, for %0d core cycles after release",
             CORE_ACT_CYCLES, APB_ACT_CYCLES, core_cycles);
    $display("reset_x: ID read %08h, sym_ready after %0d cycles, codeword %s, answer %s (%0d beats, status %02h)",
             id_value, waited, codeword_sent ? "sent" : "not sent", answered ? "seen" : "not seen", output_beats,
             last_status);
    $display("reset_x: cw_data unknown in %0d of %0d valid beats", unknown_data, output_beats);
    if (unknown_count != 0)
      $display("FAIL  reset_x: %0d unknown control outputs, first %s", unknown_count, first_unknown);
    else if (!codeword_sent || !answered || id_value !== 32'h4153_4401)
      $display("FAIL  reset_x: the sequence did not complete (ID %08h, codeword %s, answer %s)", id_value,
               codeword_sent ? "sent" : "not sent", answered ? "seen" : "not seen");
    else
      $display("PASS  reset_x: no X or Z on sym_ready, cw_valid, cw_last, pready, pslverr or prdata over %0d core cycles",
               core_cycles);
    $finish;
  end

endmodule
