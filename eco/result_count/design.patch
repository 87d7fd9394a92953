diff --git a/a/design.json b/b/design.json
index 78cb735..d3520f1 100644
--- a/a/design.json
+++ b/b/design.json
@@ -32,7 +32,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=random", "+test=saturation", "+test=abort", "+test=ahb", "+test=core_reset", "+test=ahb_reset", "+test=both_resets", "+test=review", "+test=started"]
+    "plusargs": ["+test=workload", "+test=random", "+test=saturation", "+test=abort", "+test=ahb", "+test=core_reset", "+test=ahb_reset", "+test=both_resets", "+test=review", "+test=started", "+test=result_count", "+test=result_count_cut"]
   },
   "spec": "doc/interface.rst",
   "model": "model/vdi_model.py",
