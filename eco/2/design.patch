diff --git a/design.json b/design.json
index b8c7186..5309bd5 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,13 @@
       "+test=reset_transfer +seed=9",
       "+test=occupancy +seed=11",
       "+test=occupancy_clear +seed=12 +reg_period_ns=0.25",
-      "+test=window_fill +seed=13"
+      "+test=window_fill +seed=13",
+      "+test=peak +seed=14",
+      "+test=peak_cycle +seed=15",
+      "+test=peak_write +seed=16",
+      "+test=peak_clear +seed=17 +reg_period_ns=0.202",
+      "+test=peak_wrap +seed=18",
+      "+test=peak_reset +seed=19"
     ]
   },
   "spec": "doc/plan.rst",
