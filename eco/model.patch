--- a/model/precoder_model.py
+++ b/model/precoder_model.py
@@ -11,7 +11,7 @@
 START_RE = 0x8F3A5C61
 START_IM = 0x3C95E4B7
 RSQRT_SEED_BITS = 6
-GAIN_CAP_Q14 = 4 << 14
+GAIN_CAP_Q14 = 2 << 14
 NORM_FLOOR = 16
 
 
@@ -142,7 +142,7 @@
 
 class Partition:
     def __init__(self, cov_shift=8, lanczos_steps=8, breakdown_level=0x10, null_level=0x800,
-                 gain_cap_q14=GAIN_CAP_Q14, saturate=False):
+                 gain_cap_q14=GAIN_CAP_Q14, saturate=True):
         self.cov_shift = cov_shift
         self.lanczos_steps = lanczos_steps
         self.breakdown_level = breakdown_level
