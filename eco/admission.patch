diff --git a/rtl/fac_admit.sv b/rtl/fac_admit.sv
index c27594e..1e0a08e 100644
--- a/rtl/fac_admit.sv
+++ b/rtl/fac_admit.sv
@@ -84,12 +84,16 @@ module fac_admit (
   );
 
   // SATURATION AND COMPARE
+  // A saturated threshold admits the all-ones draw as well. The flag is ORed in last, because
+  // the admit register ends the top's worst setup path.
   logic [23:0] threshold;
+  logic        saturated;
 
   assign threshold = product[31:24] != '0 ? '1 : product[23:0];
+  assign saturated = threshold == '1;
 
   always_ff @(posedge clk) begin
-    admit <= t1_draw < threshold;
+    admit <= t1_draw < threshold || saturated;
   end
 
 endmodule
