diff -ruN a/rtl/ceq_demapper.sv b/rtl/ceq_demapper.sv
--- a/rtl/ceq_demapper.sv
+++ b/rtl/ceq_demapper.sv
@@ -185,11 +185,12 @@
   // Soft bits
   // ---------------------------------------------------------------------------
 
+  // Both ends are held to 31 steps, so -32 never leaves the demapper.
   function automatic logic [5:0] saturate6(input logic signed [17:0] value);
     if (value > 18'sd31) begin
       return 6'sd31;
-    end else if (value < -18'sd32) begin
-      return -6'sd32;
+    end else if (value < -18'sd31) begin
+      return -6'sd31;
     end
     return value[5:0];
   endfunction
