// ----------------------------------------------------------------------------
// tb_apb.sv -- APB registers, configuration and counter crossings
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_apb;

  localparam int CLK_HALF  = 602;
  localparam int PCLK_HALF = 5000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         event_decoded = 1'b0;
  logic         event_failed = 1'b0;
  logic         event_framing = 1'b0;
  logic         event_corrected = 1'b0;
  logic [9:0]   corrected_amount = '0;

  int           errors = 0;
  int           checks = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // ==========================================================================
  // Device, wired as in the top
  // ==========================================================================
  logic         core_reset_sync_n;
  logic         core_reset_stage_n;
  logic         reset_top_n;
  logic         core_in_reset_q;
  logic         apb_reset_n;
  logic         core_in_reset_pclk;
  logic         config_pending;
  logic [10:0]  config_value;
  logic         config_update;
  logic [10:0]  config_data;
  logic         config_valid;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic [127:0] snapshot_data;

  asd_sync #(.WIDTH(1)) u_core_reset_sync (.clk(clk), .data_in(rst_n), .data_out(core_reset_sync_n));
  asd_sync #(.WIDTH(1)) u_apb_reset_sync (.clk(pclk), .data_in(presetn), .data_out(apb_reset_n));

  always_ff @(posedge clk) begin
    core_reset_stage_n <= core_reset_sync_n;
    reset_top_n        <= core_reset_stage_n & core_reset_sync_n;
    core_in_reset_q    <= ~core_reset_stage_n;
  end

  asd_sync #(.WIDTH(1)) u_core_in_reset_sync (.clk(pclk), .data_in(core_in_reset_q), .data_out(core_in_reset_pclk));

  asd_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_reset_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .core_in_reset    (core_in_reset_pclk),
    .config_pending   (config_pending),
    .config_value     (config_value),
    .config_update    (config_update),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

  asd_config_cdc u_config_cdc (
    .pclk           (pclk),
    .apb_rst_n      (apb_reset_n),
    .config_value   (config_value),
    .config_update  (config_update),
    .config_pending (config_pending),
    .clk            (clk),
    .core_rst_n     (reset_top_n),
    .config_data    (config_data),
    .config_valid   (config_valid)
  );

  asd_counters u_counters (
    .clk              (clk),
    .rst_n            (reset_top_n),
    .scan_en          (1'b0),
    .event_decoded    (event_decoded),
    .event_failed     (event_failed),
    .event_framing    (event_framing),
    .event_corrected  (event_corrected),
    .corrected_amount (corrected_amount),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

  // ==========================================================================
  // Checks and bus tasks
  // ==========================================================================
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // pready must never be seen high while the APB logic is in reset
  always @(posedge pclk) begin
    if (!apb_reset_n && pready) begin
      errors++;
      $display("ERROR %0t: pready high in APB reset", $time);
    end
  end

  // Inputs change on the falling edge and outputs are sampled there too,
  // so the bench never races the flops on the rising edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit error, output int waits);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (!pready) begin
      waits++;
      if (waits > 200) begin
        errors++;
        $display("ERROR %0t: APB access to %03h hangs", $time, address);
        break;
      end
      @(negedge pclk);
    end
    read_value = prdata;
    error      = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error,
                          output int waits);
    apb_access(1'b0, address, 32'd0, value, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    int waits;
    apb_access(1'b1, address, value, unused, error, waits);
    check(waits == 0, $sformatf("write to %03h has %0d wait states", address, waits));
  endtask

  int counter_waits_max = 0;

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input bit expected_error, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    apb_read(address, value, error, waits);
    if (waits > counter_waits_max) counter_waits_max = waits;
    check(waits <= 8, $sformatf("%s: %0d wait states", what, waits));
    check(value === expected && error === expected_error,
          $sformatf("%s: read %03h gave %08h err %0d, expected %08h err %0d",
                    what, address, value, error, expected, expected_error));
  endtask

  task automatic expect_immediate_read(input logic [11:0] address, input logic [31:0] expected,
                                       input bit expected_error, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    apb_read(address, value, error, waits);
    check(value === expected && error === expected_error && waits == 0,
          $sformatf("%s: read %03h gave %08h err %0d after %0d waits, expected %08h err %0d at once",
                    what, address, value, error, waits, expected, expected_error));
  endtask

  task automatic pulse_events(input bit decoded, input bit failed, input bit framing,
                              input bit corrected, input logic [9:0] amount);
    @(negedge clk);
    event_decoded    = decoded;
    event_failed     = failed;
    event_framing    = framing;
    event_corrected  = corrected;
    corrected_amount = amount;
    @(negedge clk);
    event_decoded    = 1'b0;
    event_failed     = 1'b0;
    event_framing    = 1'b0;
    event_corrected  = 1'b0;
    corrected_amount = '0;
  endtask

  task automatic wait_config(input logic [10:0] expected, input string what);
    int cycles;
    cycles = 0;
    while (!(config_valid && config_data == expected) && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    check(config_valid && config_data == expected,
          $sformatf("%s: core configuration %03h valid %0d, expected %03h", what, config_data,
                    config_valid, expected));
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;
    bit error;
    int waits;
    longint release_time;
    longint write_time;

    pclk_cycles(4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    @(posedge apb_reset_n);
    @(posedge pclk);

    // identification and defaults
    expect_immediate_read(12'h000, 32'h4153_4401, 1'b0, "ID");
    expect_immediate_read(12'h004, 32'h0000_13A0, 1'b0, "CONFIG default");
    wait_config({1'b1, 2'd3, 8'd160}, "defaults after both resets");
    pclk_cycles(6);
    expect_immediate_read(12'h008, 32'h0000_0000, 1'b0, "STATUS idle");

    // CONFIG write, read-back mask and transfer
    apb_write(12'h004, 32'hFFFF_F264, error);
    check(!error, "CONFIG write error");
    expect_read(12'h004, 32'h0000_1264, 1'b0, "CONFIG read-back");
    wait_config({1'b1, 2'd2, 8'd100}, "written configuration");

    // effective values
    apb_write(12'h004, 32'h0000_0000, error);
    write_time = $time;
    expect_read(12'h004, 32'h0000_0000, 1'b0, "CONFIG zero read-back");
    wait_config({1'b0, 2'd1, 8'd1}, "zero budget and multiplicity act as one");
    $display("FIGURE config_write_end_to_core_ns %0d", ($time - write_time) / 1000);
    apb_write(12'h004, 32'h0000_13C8, error);
    wait_config({1'b1, 2'd3, 8'd160}, "budget 200 acts as 160");
    apb_write(12'h004, 32'h0000_12A1, error);
    wait_config({1'b1, 2'd2, 8'd160}, "budget 161 acts as 160");

    // two writes in a row, the last one wins
    apb_write(12'h004, 32'h0000_0150, error);
    apb_write(12'h004, 32'h0000_1233, error);
    expect_read(12'h008, 32'h0000_0002, 1'b0, "STATUS pending after writes");
    wait_config({1'b1, 2'd2, 8'h33}, "last of two writes");
    pclk_cycles(8);
    expect_read(12'h008, 32'h0000_0000, 1'b0, "STATUS settled");

    // writes to read-only and unmapped addresses
    apb_write(12'h000, 32'h1234_5678, error);
    check(error, "write to ID must give pslverr");
    apb_write(12'h008, 32'hFFFF_FFFF, error);
    check(error, "write to STATUS must give pslverr");
    apb_write(12'h010, 32'hFFFF_FFFF, error);
    check(error, "write to DECODED must give pslverr");
    apb_write(12'h00C, 32'h0000_0000, error);
    check(error, "write to 00C must give pslverr");
    apb_write(12'h006, 32'h0000_0000, error);
    check(error, "write to 006 must give pslverr");
    expect_read(12'h000, 32'h4153_4401, 1'b0, "ID after write");
    expect_read(12'h004, 32'h0000_1233, 1'b0, "CONFIG after bad writes");
    expect_immediate_read(12'h00C, 32'h0, 1'b1, "unmapped 00C");
    expect_immediate_read(12'h020, 32'h0, 1'b1, "unmapped 020");
    expect_immediate_read(12'hFFC, 32'h0, 1'b1, "unmapped FFC");
    expect_immediate_read(12'h011, 32'h0, 1'b1, "unaligned 011");

    // counters
    pulse_events(1, 0, 0, 1, 10'd5);
    pulse_events(1, 0, 0, 1, 10'd7);
    pulse_events(1, 0, 0, 1, 10'd0);
    pulse_events(0, 1, 0, 0, 10'd0);
    pulse_events(0, 1, 1, 0, 10'd0);
    repeat (4) @(posedge clk);
    apb_read(12'h010, value, error, waits);
    check(value == 32'd3 && !error && waits > 0 && waits <= 8,
          $sformatf("DECODED %0d err %0d waits %0d", value, error, waits));
    $display("FIGURE counter_read_wait_states %0d", waits);
    expect_read(12'h014, 32'd2, 1'b0, "FAILED");
    expect_read(12'h018, 32'd1, 1'b0, "FRAMING");
    expect_read(12'h01C, 32'd12, 1'b0, "CORRECTED");
    pulse_events(1, 0, 0, 1, 10'd1023);
    repeat (4) @(posedge clk);
    expect_read(12'h01C, 32'd1035, 1'b0, "CORRECTED large amount");
    expect_read(12'h010, 32'd4, 1'b0, "DECODED again");

    // carry between the halves, and wrap at 32 bits
    for (int n = 0; n < 64; n++) pulse_events(0, 0, 0, 1, 10'd1023);
    repeat (4) @(negedge clk);
    expect_read(12'h01C, 32'd1035 + 32'd64 * 32'd1023, 1'b0, "CORRECTED past 16 bits");
    @(negedge clk);
    force u_counters.low_q[0] = 16'hFFFF;
    force u_counters.high_q[0] = 16'hFFFF;
    @(negedge clk);
    release u_counters.low_q[0];
    release u_counters.high_q[0];
    pulse_events(1, 0, 0, 0, 10'd0);
    repeat (4) @(negedge clk);
    expect_read(12'h010, 32'd0, 1'b0, "DECODED wraps");

    // snapshot requested while a carry is pending between the halves
    force u_counters.request_sync = 1'b0;
    fork
      begin
        apb_read(12'h010, value, error, waits);
      end
      begin
        pclk_cycles(3);
        @(negedge clk);
        force u_counters.low_q[0] = 16'hFFFF;
        @(negedge clk);
        release u_counters.low_q[0];
        event_decoded = 1'b1;
        @(negedge clk);
        event_decoded = 1'b0;
        @(negedge clk);
        check(u_counters.carry_q[0], "carry pending when the request arrives");
        release u_counters.request_sync;
      end
    join
    check(value == 32'h0001_0000 && !error, $sformatf("snapshot during a carry: %08h", value));

    // core reset while a counter read waits for its snapshot
    force u_counters.request_sync = 1'b0;
    fork
      begin
        apb_read(12'h014, value, error, waits);
      end
      begin
        pclk_cycles(3);
        rst_n = 1'b0;
      end
    join
    release u_counters.request_sync;
    check(value == 32'd0 && error, $sformatf("read pending at core reset: %08h err %0d", value, error));

    // access while the core is in reset
    pclk_cycles(2);
    expect_immediate_read(12'h008, 32'h0000_0003, 1'b0, "STATUS in core reset");
    expect_immediate_read(12'h010, 32'h0, 1'b1, "DECODED in core reset");
    expect_immediate_read(12'h01C, 32'h0, 1'b1, "CORRECTED in core reset");
    expect_immediate_read(12'h004, 32'h0000_1233, 1'b0, "CONFIG kept in core reset");
    check(!config_valid, "configuration invalid in core reset");
    apb_write(12'h004, 32'h0000_1077, error);
    check(!error, "CONFIG write in core reset");
    expect_immediate_read(12'h004, 32'h0000_1077, 1'b0, "CONFIG written in core reset");
    pclk_cycles(3);
    check(!config_valid, "no configuration while the core is in reset");

    // first access after the core reset ends
    rst_n = 1'b1;
    release_time = $time;
    fork
      begin
        @(posedge config_valid);
        $display("FIGURE config_valid_after_rst_n_ns %0d", ($time - release_time) / 1000);
      end
    join_none
    @(negedge core_in_reset_pclk);
    expect_read(12'h010, 32'd0, 1'b0, "DECODED cleared, first access after core reset");
    wait_config({1'b1, 2'd1, 8'h77}, "configuration pulled after core reset");
    expect_read(12'h018, 32'd0, 1'b0, "FRAMING cleared");

    // core reset too short to be seen in pclk
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge config_valid);
    wait_config({1'b1, 2'd1, 8'h77}, "configuration pulled after a short core reset");

    // APB reset alone sends the defaults
    pulse_events(1, 0, 0, 1, 10'd3);
    presetn = 1'b0;
    @(negedge apb_reset_n);
    pclk_cycles(3);
    check(config_valid && config_data == {1'b1, 2'd1, 8'h77}, "core keeps its configuration in APB reset");
    presetn = 1'b1;
    @(posedge apb_reset_n);
    expect_immediate_read(12'h004, 32'h0000_13A0, 1'b0, "CONFIG default, first access after APB reset");
    wait_config({1'b1, 2'd3, 8'd160}, "defaults sent after APB reset");
    expect_read(12'h010, 32'd1, 1'b0, "DECODED kept over APB reset");
    expect_read(12'h01C, 32'd3, 1'b0, "CORRECTED kept over APB reset");

    // APB reset in the middle of a counter read
    force u_counters.request_sync = 1'b0;
    fork
      begin
        @(negedge pclk);
        psel    = 1'b1;
        paddr   = 12'h010;
        pwrite  = 1'b0;
        @(negedge pclk);
        penable = 1'b1;
        pclk_cycles(3);
        presetn = 1'b0;
        @(negedge apb_reset_n);
        #1;
        check(!pready, "pready low as the APB reset asserts");
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
      end
    join
    release u_counters.request_sync;
    pclk_cycles(2);
    presetn = 1'b1;
    @(posedge apb_reset_n);
    expect_read(12'h010, 32'd1, 1'b0, "DECODED after APB reset in a counter read");

    // APB reset reaching the flops on the edge that decodes a transfer
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    psel    = 1'b1;
    paddr   = 12'h000;
    pwrite  = 1'b0;
    @(negedge pclk);
    check(!apb_reset_n, "APB reset asserted on the decode edge");
    penable = 1'b1;
    check(!pready, "pready low in the first cycle of APB reset");
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    presetn = 1'b1;
    @(posedge apb_reset_n);
    pclk_cycles(2);

    // setup phase inside the APB reset, access phase after it
    presetn = 1'b0;
    @(negedge apb_reset_n);
    @(negedge pclk);
    psel    = 1'b1;
    paddr   = 12'h000;
    pwrite  = 1'b0;
    presetn = 1'b1;
    @(posedge apb_reset_n);
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (!pready && waits < 20) begin
      waits++;
      @(negedge pclk);
    end
    check(pready && prdata == 32'h4153_4401 && !pslverr,
          $sformatf("access spanning the end of APB reset: ready %0d data %08h", pready, prdata));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pclk_cycles(2);

    $display("FIGURE counter_read_wait_states_max %0d", counter_waits_max);
    if (errors == 0) begin
      $display("PASS tb_apb %0d checks", checks);
    end else begin
      $display("FAIL tb_apb %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL tb_apb time-out");
    $finish;
  end

endmodule
