--- a/designs/precoder_partition.json
+++ b/designs/precoder_partition.json
@@ -33,7 +33,7 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=reset_core +seed=1",
-      "+test=reset_apb +seed=1",
+      "+test=output_limits +seed=1",
       "+test=reset_min +seed=1",
       "+test=backpressure +seed=1",
       "+test=malformed +seed=1",
