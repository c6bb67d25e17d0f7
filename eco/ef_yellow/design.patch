diff --git a/design.json b/design.json
index 9c25f85..4f70973 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,7 @@
       "+test=case +case=tests/cases/rates.hex +period_ns=0.833",
       "+test=case +case=tests/cases/meter_write.hex +period_ns=0.833",
       "+test=case +case=tests/cases/buckets.hex +period_ns=0.833",
-      "+test=drop_red +case=tests/cases/drop_red.hex +period_ns=0.833"
+      "+test=ef_yellow +case=tests/cases/ef_yellow.hex +period_ns=0.833"
     ]
   },
   "spec": "doc/specification.rst",
