--- a/rtl/nbr_regs.sv
+++ b/rtl/nbr_regs.sv
@@ -99,8 +99,14 @@
     end
   end
 
+  // The copies read 0 while the link reset holds, so the multi-bit step of a
+  // clear never reaches a read. link_reset is already synchronous to clk.
   always_ff @(posedge clk) begin
-    counter_value <= counter_binary;
+    if (link_reset) begin
+      counter_value <= '0;
+    end else begin
+      counter_value <= counter_binary;
+    end
   end
 
   // LINK SESSION
