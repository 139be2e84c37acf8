# ----------------------------------------------------------------------------
# bench.patch -- reset pulse sequence of reset_transfer and reset windows
# ----------------------------------------------------------------------------
--- a/tb/asd_tb.sv
+++ b/tb/asd_tb.sv
@@ -407,6 +407,15 @@ module asd_tb;
     timed_index++;
   endfunction
 
+  // Records after this point are not timed, and the timed ones must all
+  // have ended.
+  function automatic void close_record_times();
+    if (timed_count > 0 && timed_index != timed_count)
+      error($sformatf("%0d records ended, %0d are timed", timed_index, timed_count));
+    timed_count = 0;
+    timed_index = 0;
+  endfunction
+
   // ==========================================================================
   // Symbol stream driver
   // ==========================================================================
@@ -738,6 +747,129 @@ module asd_tb;
   endtask
 
   // ==========================================================================
+  // Reset pulses
+  // ==========================================================================
+
+  // 64th DECIDE beat and first conversion start, measured on the RTL of release 1.2 by a run with probes
+  localparam longint PULSE_DECIDE_CYCLE  = 1353;
+  localparam longint PULSE_CONVERT_CYCLE = 3287;
+
+  localparam logic [1:0] EVENT_INPUT  = 2'd1;
+  localparam logic [1:0] EVENT_OUTPUT = 2'd2;
+
+  // Beats taken at both streams, in clk cycles, and the cycle of the first
+  // beat taken in the current pass
+  bit         trace_on       = 1'b0;
+  bit         reference_pass = 1'b0;
+  longint     pass_origin    = -1;
+  longint     trace_cycle [$];
+  logic [1:0] trace_kind  [$];
+
+  always @(posedge clk) begin
+    if (trace_on) begin
+      if (pass_origin < 0 && sym_valid === 1'b1 && sym_ready === 1'b1)
+        pass_origin = clk_cycle;
+      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
+        trace_cycle.push_back(clk_cycle);
+        trace_kind.push_back(EVENT_INPUT);
+      end
+      if (cw_valid === 1'b1 && cw_ready === 1'b1) begin
+        trace_cycle.push_back(clk_cycle);
+        trace_kind.push_back(EVENT_OUTPUT);
+      end
+    end
+  end
+
+  // A pass aimed at must repeat the reference pass beat for beat at the
+  // ports up to the aimed cycle. The aimed event itself is inside the block
+  // and rests on the measured constants.
+  task automatic check_aim(input string what, input longint reference, input longint origin, input longint limit);
+    longint expected [$];
+    longint seen     [$];
+    foreach (trace_cycle[i]) begin
+      if (trace_cycle[i] >= reference && trace_cycle[i] < reference + limit)
+        expected.push_back(4 * (trace_cycle[i] - reference) + trace_kind[i]);
+      if (trace_cycle[i] >= origin && trace_cycle[i] < origin + limit)
+        seen.push_back(4 * (trace_cycle[i] - origin) + trace_kind[i]);
+    end
+    if (expected.size() == 0) begin
+      error($sformatf("%s: the reference pass has no beat before cycle %0d", what, limit));
+      return;
+    end
+    for (int i = 0; i < expected.size(); i++) begin
+      if (i >= seen.size() || seen[i] != expected[i]) begin
+        error($sformatf("%s: beat %0d of %0d before cycle %0d differs from the reference pass (cycle %0d kind %0d, reference cycle %0d kind %0d)",
+                        what, i, expected.size(), limit, i < seen.size() ? seen[i] / 4 : -1,
+                        i < seen.size() ? seen[i] % 4 : -1, expected[i] / 4, expected[i] % 4));
+        return;
+      end
+    end
+    if (seen.size() != expected.size())
+      error($sformatf("%s: %0d beats before cycle %0d, the reference pass has %0d", what, seen.size(), limit,
+                      expected.size()));
+    else
+      $display("PULSE %s aimed at cycle %0d, %0d port beats before it as in the reference pass", what, limit,
+               expected.size());
+  endtask
+
+  // The port is sampled low by exactly one clk edge, the fourth before the
+  // pass reaches cycle `at`. A core that entered reset four edges after the
+  // fall would then reset for the one cycle that ends on the aimed edge. The
+  // next pass is set up at once and offers its first beat in the cycle in
+  // which the core logic enters reset, three edges after the fall, and the
+  // monitor starts over in that cycle.
+  task automatic pulse_core_reset(input longint at, output longint origin);
+    while (pass_origin < 0) @(posedge clk);
+    origin = pass_origin;
+    do begin
+      @(posedge clk);
+      #(clk_period * 0.37);
+    end while (clk_cycle < origin + at - 4);
+    if (clk_cycle != origin + at - 4)
+      fatal($sformatf("reset pulse for cycle %0d of the pass comes too late", at));
+    if (drv_index < drv_stop)
+      fatal($sformatf("reset pulse for cycle %0d of the pass falls before the input has ended", at));
+
+    rst_n = 1'b0;
+    @(posedge clk);
+    #(clk_period * 0.61);
+    rst_n = 1'b1;
+
+    @(posedge clk);
+    #(clk_period * 0.5);
+    pass_origin = -1;
+    start_pass();
+    @(posedge clk);
+    #(clk_period * 0.5);
+    restart_monitor();
+    passes = 1;
+  endtask
+
+  // The port is low for exactly one pclk edge. The slave is in reset in the
+  // second cycle after that edge.
+  task automatic pulse_apb_reset();
+    #(pclk_period * 0.33);
+    presetn = 1'b0;
+    @(posedge pclk);
+    #(pclk_period * 0.47);
+    presetn = 1'b1;
+  endtask
+
+  // CONFIG is set away from its reset value before each APB pulse. Its
+  // budget of 255 acts as 160, so the codewords decode as at the default.
+  task automatic read_config_after_pulse(input string what, input int expected_waits);
+    logic [31:0] rdata;
+    logic        slverr;
+    int          waits;
+    bit          aborted;
+    apb_access(1'b0, ADDR_CONFIG, '0, rdata, slverr, waits, aborted);
+    if (rdata !== CONFIG_DEFAULT || slverr !== 1'b0 || aborted)
+      error($sformatf("CONFIG read %s: got %08h pslverr %0b", what, rdata, slverr));
+    if (waits != expected_waits)
+      error($sformatf("CONFIG read %s took %0d wait states, expected %0d", what, waits, expected_waits));
+  endtask
+
+  // ==========================================================================
   // Start of every run
   // ==========================================================================
 
@@ -995,6 +1127,104 @@ module asd_tb;
     finish_traffic();
   endtask
 
+  // Four passes of the backtoback case after the run's own part: a
+  // reference pass, core pulses aimed at a DECIDE beat and at a conversion
+  // start, and a pass with three APB pulses.
+  task automatic run_reset_pulse();
+    logic [31:0] configured;
+    logic [31:0] decoded_before;
+    logic [31:0] rdata;
+    logic        slverr;
+    int          waits;
+    bit          aborted;
+    longint      reference;
+    longint      reference_end [$];
+    longint      decide_origin;
+    longint      convert_origin;
+
+    if (frame_config(0) != CONFIG_DEFAULT)
+      error($sformatf("case %s must run at the default CONFIG for the APB reset pulses", case_name));
+    configured = CONFIG_DEFAULT | 32'hFF;
+    program_config(configured);
+    restart_monitor();
+
+    // reference pass
+    trace_on       = 1'b1;
+    reference_pass = 1'b1;
+    pass_origin    = -1;
+    start_pass();
+    wait_records(rec_count);
+    reference_pass = 1'b0;
+    reference = pass_origin;
+    for (int k = 0; k < rec_count; k++) reference_end.push_back(rec_last_cycle[k] - reference);
+    $display("PULSE reference pass: records end at cycles %0d and %0d, pulses aimed at cycles %0d and %0d",
+             reference_end[0], reference_end[rec_count - 1], PULSE_DECIDE_CYCLE, PULSE_CONVERT_CYCLE);
+    repeat (200) @(posedge clk);
+
+    // DECIDE beat in the banks' exchange registers
+    pass_origin = -1;
+    start_pass();
+    pulse_core_reset(PULSE_DECIDE_CYCLE, decide_origin);
+
+    // counters cleared by a pulse
+    apb_access(1'b0, ADDR_DECODED, '0, rdata, slverr, waits, aborted);
+    $display("PULSE DECODED read just after the reset pulse: %08h pslverr %0b, %0d wait states", rdata, slverr, waits);
+    if (rdata !== 32'h0)
+      error($sformatf("DECODED read just after the reset pulse: got %08h pslverr %0b", rdata, slverr));
+    wait_status(32'h1, 32'h0, "the core to leave reset");
+    expect_read(ADDR_DECODED, 32'h0, 1'b0);
+    check_aim("DECIDE pulse", reference, decide_origin, PULSE_DECIDE_CYCLE);
+
+    // conversion start in the expansion unit
+    pulse_core_reset(PULSE_CONVERT_CYCLE, convert_origin);
+    repeat (8) @(posedge clk);
+    check_aim("conversion pulse", reference, convert_origin, PULSE_CONVERT_CYCLE);
+
+    // APB pulse on a counter read that waits for its snapshot
+    wait_records(1);
+    decoded_before = total_decoded;
+    start_side_read(ADDR_DECODED);
+    @(posedge pclk);
+    while (!(psel && penable)) @(posedge pclk);
+    pulse_apb_reset();
+    wait_side_read();
+    $display("PULSE DECODED read held across the APB reset pulse: %08h pslverr %0b, %0d wait states",
+             side_rdata, side_slverr, side_waits);
+    if (side_aborted || side_slverr !== 1'b0 || side_rdata < decoded_before || side_rdata > total_decoded)
+      error($sformatf("DECODED read across the APB reset pulse: got %08h pslverr %0b, expected %08h",
+                      side_rdata, side_slverr, decoded_before));
+    if (side_waits <= 5)
+      error($sformatf("DECODED read completed with %0d wait states, before the APB reset pulse", side_waits));
+    read_config_after_pulse("after the read held across the APB reset pulse", 0);
+
+    // APB pulses before a setup phase in the reset cycle and in the next one
+    program_config(configured);
+    @(posedge pclk);
+    pulse_apb_reset();
+    read_config_after_pulse("set up in the APB reset cycle", 1);
+
+    program_config(configured);
+    @(posedge pclk);
+    pulse_apb_reset();
+    @(posedge pclk);
+    read_config_after_pulse("set up in the first cycle after the APB reset", 0);
+
+    wait_status(32'h3, 32'h0, "the defaults to reach the core");
+    expect_read(ADDR_ID, ID_VALUE, 1'b0);
+    finish_traffic();
+
+    // The pulses must leave nothing behind that changes the decoding, so
+    // every record ends on the cycle of the reference pass.
+    if (exp_index != out_count || rec_checked != rec_count)
+      error($sformatf("%0d beats in %0d records after the pulses, expected %0d in %0d",
+                      exp_index, rec_checked, out_count, rec_count));
+    for (int k = 0; k < rec_count && k < rec_checked; k++)
+      if (rec_last_cycle[k] - pass_origin != reference_end[k])
+        error($sformatf("record %0d after the pulses ends at cycle %0d of its pass, the reference pass at %0d",
+                        k, rec_last_cycle[k] - pass_origin, reference_end[k]));
+    trace_on = 1'b0;
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1052,7 +1282,13 @@ module asd_tb;
       "apb":            run_apb();
       "rst_core":       run_rst_core();
       "rst_apb":        run_rst_apb();
-      "reset_transfer": run_reset_transfer();
+      "reset_transfer": begin
+                          run_reset_transfer();
+                          if ($test$plusargs("pulse")) begin
+                            close_record_times();
+                            run_reset_pulse();
+                          end
+                        end
       default:          fatal($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/asd_tb_checks.sv
+++ b/tb/asd_tb_checks.sv
@@ -27,9 +27,12 @@ module asd_tb_checks (
 
   // Each reset passes two synchronizer flops, both edges synchronous, and
   // the core reset a further two pipeline flops before the logic behind the
-  // ports. The ports cannot show the edge on which that logic enters reset,
-  // so the handshake outputs must be low when sampled after these edges.
-  localparam int CORE_RESET_EDGES = 4;
+  // ports. The core logic enters reset three clk edges after rst_n falls,
+  // because the end flops also take the synchronizer output, and leaves it
+  // four edges after rst_n rises. The handshake outputs must be low when
+  // sampled in between, for a pulse as for a long reset.
+  localparam int CORE_ENTER_EDGES = 3;
+  localparam int CORE_LEAVE_EDGES = 4;
   localparam int APB_RESET_EDGES  = 2;
   localparam int FRAME_BEATS      = 136;
 
@@ -39,23 +42,58 @@ module asd_tb_checks (
   // Reset edge counts
   // ==========================================================================
 
+  // Edges are counted from the first edge that samples a reset low, on past
+  // the release, and from the first edge that samples it high. Every block
+  // of an edge calls the count first and only the first call counts, so the
+  // checks do not depend on the order in which the blocks run.
   int unsigned core_low_edges  = 0;
+  int unsigned core_fall_edges = 0;
   int unsigned core_high_edges = 0;
   int unsigned apb_low_edges   = 0;
-
-  always @(posedge clk) begin
+  int unsigned apb_fall_edges  = 0;
+  int unsigned apb_high_edges  = 0;
+  realtime     core_counted_at = -1.0;
+
+  bit          core_in_reset   = 1'b0;
+  bit          core_reset_span = 1'b0;
+  bit          core_not_ready  = 1'b0;
+  bit          apb_in_reset    = 1'b0;
+
+  function automatic void count_core_edges();
+    if ($realtime == core_counted_at) return;
+    core_counted_at = $realtime;
     if (!rst_n) begin
+      if (core_low_edges == 0) core_fall_edges = 0;
       core_low_edges  = core_low_edges + 1;
       core_high_edges = 0;
     end else begin
       core_low_edges  = 0;
       core_high_edges = core_high_edges + 1;
     end
-  end
+    if (core_fall_edges > 0 || !rst_n) core_fall_edges = core_fall_edges + 1;
+
+    core_reset_span = core_fall_edges > 0 && (!rst_n || core_high_edges <= CORE_LEAVE_EDGES);
+    core_in_reset   = core_reset_span && core_fall_edges > CORE_ENTER_EDGES;
+    core_not_ready  = core_fall_edges > CORE_ENTER_EDGES && (!rst_n || core_high_edges <= CORE_LEAVE_EDGES + 1);
+  endfunction
 
   always @(posedge pclk) begin
-    if (!presetn) apb_low_edges = apb_low_edges + 1;
-    else          apb_low_edges = 0;
+    if (!presetn) begin
+      if (apb_low_edges == 0) apb_fall_edges = 0;
+      apb_low_edges  = apb_low_edges + 1;
+      apb_high_edges = 0;
+    end else begin
+      apb_low_edges  = 0;
+      apb_high_edges = apb_high_edges + 1;
+    end
+    if (apb_fall_edges > 0 || !presetn) apb_fall_edges = apb_fall_edges + 1;
+
+    // pready held in APB reset
+    apb_in_reset = apb_fall_edges > APB_RESET_EDGES && (!presetn || apb_high_edges <= APB_RESET_EDGES);
+    if (apb_in_reset) begin
+      assert (pready === 1'b0)
+        else begin failures++; $error("pready high %0d pclk edges after presetn fell", apb_fall_edges); end
+    end
   end
 
   // ==========================================================================
@@ -63,25 +101,17 @@ module asd_tb_checks (
   // ==========================================================================
 
   always @(posedge clk) begin
-    if (core_low_edges > CORE_RESET_EDGES) begin
-      assert (sym_ready === 1'b0)
-        else begin failures++; $error("sym_ready high %0d clk edges into core reset", core_low_edges); end
+    count_core_edges();
+    if (core_in_reset) begin
       assert (cw_valid === 1'b0)
-        else begin failures++; $error("cw_valid high %0d clk edges into core reset", core_low_edges); end
+        else begin failures++; $error("cw_valid high %0d clk edges after rst_n fell", core_fall_edges); end
     end
 
     // The core asks for its configuration after reset, so sym_ready cannot
     // rise until the reset has released and a crossing has been made.
-    if (armed && rst_n && core_high_edges >= 1 && core_high_edges <= CORE_RESET_EDGES + 1) begin
+    if (core_not_ready && (armed || !rst_n)) begin
       assert (sym_ready === 1'b0)
-        else begin failures++; $error("sym_ready high %0d clk edges after core reset release", core_high_edges); end
-    end
-  end
-
-  always @(posedge pclk) begin
-    if (apb_low_edges > APB_RESET_EDGES) begin
-      assert (pready === 1'b0)
-        else begin failures++; $error("pready high %0d pclk edges into APB reset", apb_low_edges); end
+        else begin failures++; $error("sym_ready high %0d clk edges after rst_n fell", core_fall_edges); end
     end
   end
 
@@ -113,14 +143,15 @@ module asd_tb_checks (
   logic [47:0] held_data  = '0;
 
   always @(posedge clk) begin
-    if (armed && rst_n && held_valid) begin
+    count_core_edges();
+    if (armed && !core_reset_span && held_valid) begin
       assert (cw_valid === 1'b1)
         else begin failures++; $error("cw_valid withdrawn before cw_ready"); end
       assert (cw_last === held_last && cw_data === held_data)
         else begin failures++; $error("codeword beat changed under backpressure: %0h_%012h became %0h_%012h",
                                       held_last, held_data, cw_last, cw_data); end
     end
-    held_valid = rst_n && cw_valid === 1'b1 && cw_ready !== 1'b1;
+    held_valid = !core_reset_span && cw_valid === 1'b1 && cw_ready !== 1'b1;
     held_last  = cw_last;
     held_data  = cw_data;
   end
@@ -168,6 +199,8 @@ module asd_tb_checks (
   // Frames are closed by the framing rules on the accepted beats. A record
   // cannot start before its frame has closed, and a new frame can only be
   // received once at most one earlier frame is still waiting for its record.
+  // Transfers made between the fall of rst_n and the reset of the logic
+  // belong to the traffic that the reset drops.
   int unsigned frames_closed  = 0;
   int unsigned records_begun  = 0;
   int unsigned records_done   = 0;
@@ -176,7 +209,8 @@ module asd_tb_checks (
   bit          in_record      = 1'b0;
 
   always @(posedge clk) begin
-    if (!rst_n) begin
+    count_core_edges();
+    if (core_reset_span) begin
       frames_closed = 0;
       records_begun = 0;
       records_done  = 0;
