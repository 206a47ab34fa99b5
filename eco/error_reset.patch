--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -124,10 +124,16 @@
 
   // TRANSFER ACCEPTED IN RESET
   // This register has no reset, because the transfer that it records waits
-  // through the reset and is answered with ERROR after it.
+  // through the reset and is answered with ERROR after it. A reset that cuts
+  // the first cycle of an ERROR response, with its data phase waiting, sets it
+  // too, so that transfer also gets its whole ERROR response after the reset.
+  // hready takes precedence, so a power-up state that looks like an ERROR is
+  // dropped at the reset edge at which hready is high.
   always_ff @(posedge fab_clk) begin
     if (hready)
       reset_transfer <= hsel && htrans[1] && !fab_rst_n;
+    else if (!fab_rst_n && error_start)
+      reset_transfer <= 1'b1;
   end
 
   // RESPONSE
