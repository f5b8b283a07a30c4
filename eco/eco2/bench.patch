--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "tests/cases"
     ],
     "timescale": "1ns/1ps",
-    "seconds": 12,
+    "seconds": 24,
     "plusargs": [
       "+test=workload",
       "+test=mixed",
@@ -82,7 +82,8 @@
       "+test=reset_step",
       "+test=arm_points",
       "+test=end_of_slot",
-      "+test=end_of_slot_reset"
+      "+test=end_of_slot_reset",
+      "+test=deadline_missed"
     ]
   },
   "spec": "doc/plan.rst",
