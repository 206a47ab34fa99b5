--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -124,9 +124,13 @@
 
   // TRANSFER ACCEPTED IN RESET
   // This register has no reset, because the transfer that it records waits
-  // through the reset and is answered with ERROR after it.
+  // through the reset and is answered with ERROR after it. A reset that cuts
+  // the first cycle of an ERROR response sets it too, so that transfer also
+  // gets its whole ERROR response once the reset ends.
   always_ff @(posedge fab_clk) begin
-    if (hready)
+    if (!fab_rst_n && error_start)
+      reset_transfer <= 1'b1;
+    else if (hready)
       reset_transfer <= hsel && htrans[1] && !fab_rst_n;
   end
 
