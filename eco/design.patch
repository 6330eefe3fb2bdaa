Release 1.1 bench runs: the occupancy test at the specified clocks, and the
occupancy_clear test with reg_clk at 4 GHz. That clock lies outside the specified
ones; at those a clear cannot be requested while an update is in progress, and this
run reaches the case.

--- a/design.json
+++ b/design.json
@@ -40,7 +40,9 @@
       "+test=parity +seed=6",
       "+test=seeds +seed=7",
       "+test=reset_traffic +seed=8",
-      "+test=reset_transfer +seed=9"
+      "+test=reset_transfer +seed=9",
+      "+test=occupancy +seed=11",
+      "+test=occupancy_clear +seed=12 +reg_period_ns=0.25"
     ]
   },
   "spec": "doc/plan.rst",
