# ----------------------------------------------------------------------------
# design.patch -- the ECO's sources and its reset pulse sequence
# ----------------------------------------------------------------------------
--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "asd_top",
   "files": [
-    "rtl/*.sv"
+    "build/eco/src/rtl/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -31,8 +31,8 @@
   "bench": {
     "top": "asd_tb",
     "files": [
-      "tb/asd_tb_checks.sv",
-      "tb/asd_tb.sv"
+      "build/eco/src/tb/asd_tb_checks.sv",
+      "build/eco/src/tb/asd_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -46,7 +46,7 @@
       "+test=framing +seed=2",
       "+test=rst_core +seed=3",
       "+test=rst_apb +seed=4",
-      "+test=reset_transfer +seed=5",
+      "+test=reset_transfer +seed=5 +pulse",
       "+test=apb",
       "+test=backpressure +seed=6",
       "+test=asd_beats_hd",
