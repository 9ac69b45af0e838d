--- a/rtl/partition/prc_output_stage.v
+++ b/rtl/partition/prc_output_stage.v
@@ -22,7 +22,7 @@
     output reg  [15:0] out_imag
 );
 
-    localparam GAIN_CAP_Q14 = 18'd65536;   // gain cap 4 with 14 fraction bits
+    localparam GAIN_CAP_Q14 = 18'd32768;   // gain cap 2 with 14 fraction bits
     localparam NORM_FLOOR = 40'd16;
 
     // GAIN SEQUENCE
@@ -111,9 +111,23 @@
         end
     end
 
-    // ROUND AND WRAP
-    wire [29:0] real_rounded = in_real[29:0] + 30'd8192;
-    wire [29:0] imag_rounded = in_imag[29:0] + 30'd8192;
+    // ROUND AND SATURATE
+    // The rounding takes all 40 bits of the lane result, so that no product wraps before it saturates.
+    wire [39:0] real_rounded = in_real + 40'd8192;
+    wire [39:0] imag_rounded = in_imag + 40'd8192;
+
+    function [15:0] saturate16;
+        input [39:0] value;
+        begin
+            if (&value[39:29] || ~|value[39:29]) begin
+                saturate16 = value[29:14];
+            end else if (value[39]) begin
+                saturate16 = 16'h8000;
+            end else begin
+                saturate16 = 16'h7FFF;
+            end
+        end
+    endfunction
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -125,8 +139,8 @@
 
     // Outputs are used only with out_valid, so they have no reset.
     always @(posedge clk) begin
-        out_real <= real_rounded[29:14];
-        out_imag <= imag_rounded[29:14];
+        out_real <= saturate16(real_rounded);
+        out_imag <= saturate16(imag_rounded);
     end
 
 endmodule
