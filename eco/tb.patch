--- a/tb/precoder_top_tb.sv
+++ b/tb/precoder_top_tb.sv
@@ -1225,6 +1225,7 @@
       "near_subspace": test_near_subspace();
       "dual_pol": run_one_window(2600);
       "long_window": test_long_window();
+      "output_limits": run_one_window(1800);
       default: fatal("unknown test");
     endcase
 
--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -497,15 +497,17 @@
         columns.append(quantize([z * 0.6 / peak for z in vector], FULL_SCALE))
     case.weights(2, weight_frame(29, columns))
     case.check_status(1, [7])
-    wrapped = 0
+    # The columns must leave the 16-bit range, where the wrap and the saturation differ.
+    partition = model.partitions[7]
+    rule = partition.saturate
+    beyond = 0
     for column in columns:
-        partition = model.partitions[7]
-        unwrapped = partition.saturate
         partition.saturate = True
         saturated = partition.project(column)
-        partition.saturate = unwrapped
-        wrapped += sum(a != b for a, b in zip(saturated, partition.project(column)))
-    assert wrapped, "near_subspace columns do not reach the wrap"
+        partition.saturate = False
+        beyond += sum(a != b for a, b in zip(saturated, partition.project(column)))
+    partition.saturate = rule
+    assert beyond, "near_subspace columns stay inside the output range"
 
     # a second run on partition 7 right after its projections
     second = random_direction(case.rng)
