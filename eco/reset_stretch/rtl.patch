# ----------------------------------------------------------------------------
# rtl.patch -- core reset held two cycles for a one-edge pulse
# ----------------------------------------------------------------------------
--- a/rtl/asd_top.sv
+++ b/rtl/asd_top.sv
@@ -58,6 +58,7 @@
   logic       core_reset_sync_n;
   logic       core_reset_n;
   logic       core_reset_stage_n;
+  logic       core_reset_stretch_n;
   logic       reset_top_n;
   logic       reset_factor_n;
   logic [3:0] reset_bank_n;
@@ -78,12 +79,18 @@
     .value      (core_reset_n)
   );
 
+  // The end flops take the stage and its input together, so that a port
+  // pulse sampled by a single clk edge still holds every unit in reset for
+  // two cycles. A reset of one cycle leaves a held exchange beat and a
+  // running conversion behind it.
+  assign core_reset_stretch_n = core_reset_n & core_reset_stage_n;
+
   // reset pipeline, one end flop per partition
   always_ff @(posedge clk) begin
     core_reset_stage_n <= core_reset_n;
-    reset_top_n        <= core_reset_stage_n;
-    reset_factor_n     <= core_reset_stage_n;
-    reset_bank_n       <= {4{core_reset_stage_n}};
+    reset_top_n        <= core_reset_stretch_n;
+    reset_factor_n     <= core_reset_stretch_n;
+    reset_bank_n       <= {4{core_reset_stretch_n}};
     core_in_reset_q    <= ~core_reset_stage_n;
   end
 
