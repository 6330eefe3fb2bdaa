--- a/design.json
+++ b/design.json
@@ -33,17 +33,17 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=latency +seed=2",
-      "+test=update +seed=3",
+      "+test=latency,update +seed=2",
       "+test=conflict +seed=4",
       "+test=regport +seed=5",
-      "+test=parity +seed=6",
-      "+test=seeds +seed=7",
-      "+test=reset_traffic +seed=8",
-      "+test=reset_transfer +seed=9",
+      "+test=parity,seeds +seed=6",
+      "+test=reset_traffic,reset_transfer +seed=8",
       "+test=occupancy +seed=11",
       "+test=occupancy_clear +seed=12 +reg_period_ns=0.25",
-      "+test=window_fill +seed=13"
+      "+test=window_fill +seed=13",
+      "+test=peak,peak_cycle,peak_write +seed=14",
+      "+test=peak_clear +seed=17 +reg_period_ns=0.202",
+      "+test=peak_wrap,peak_reset +seed=18"
     ]
   },
   "spec": "doc/plan.rst",
