# ----------------------------------------------------------------------------
# design.patch -- the ECO's sources and its reset pulse run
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
@@ -51,7 +51,8 @@
       "+test=backpressure +seed=6",
       "+test=asd_beats_hd",
       "+test=failures",
-      "+test=budget +seed=7"
+      "+test=budget +seed=7",
+      "+test=reset_pulse +seed=8"
     ]
   },
   "spec": "doc/specification.rst",
