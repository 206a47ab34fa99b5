diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 9c3ca44..fc25928 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -20,6 +20,7 @@ module ahb_regs #(
   output logic [31:0]  staging_scales,
   output logic         commit_strobe,
   output logic         snapshot_strobe,
+  output logic         clear_strobe,
   input  logic         commit_busy,
   input  logic         snapshot_busy,
   input  logic         sym_reset_seen,    // sym reset, synchronized to fab_clk
@@ -56,7 +57,8 @@ module ahb_regs #(
   // DATA PHASE WRITES
   assign control_write = write_active && (write_index == 5'd3);
   assign commit_strobe = control_write && hwdata[0];
-  assign snapshot_strobe = control_write && hwdata[1];
+  assign snapshot_strobe = control_write && (hwdata[1] || hwdata[2]);
+  assign clear_strobe = control_write && hwdata[2];
 
   for (genvar p = 0; p < 4; p++) begin : pair_staging
     assign taps_next[24*p+23:24*p] = (write_active && write_index == 5'(4 + 4*p)) ? hwdata[23:0] : staging_taps[24*p+23:24*p];
diff --git a/rtl/pair_counters.sv b/rtl/pair_counters.sv
index 7b7224e..3a82f44 100644
--- a/rtl/pair_counters.sv
+++ b/rtl/pair_counters.sv
@@ -5,6 +5,7 @@ module pair_counters (
   input  logic        valid,
   input  logic        revised,
   input  logic        saturated,
+  input  logic        clear,       // copy cycle of a clearing snapshot
   output logic [31:0] errors,
   output logic [31:0] saturations
 );
@@ -39,6 +40,9 @@ module pair_counters (
         if (!rst_n) begin
           count <= '0;
           count_full <= 1'b0;
+        end else if (clear) begin
+          count <= (k == 0) ? {7'd0, counted[c]} : 8'd0;
+          count_full <= 1'b0;
         end else if (carry_in) begin
           count <= count + 8'd1;
           count_full <= (count == 8'hFE);
diff --git a/rtl/snapshot_crossing.sv b/rtl/snapshot_crossing.sv
index 0b1ec8f..2c3782e 100644
--- a/rtl/snapshot_crossing.sv
+++ b/rtl/snapshot_crossing.sv
@@ -4,6 +4,7 @@ module snapshot_crossing (
   input  logic         fab_rst_n,
   input  logic         sym_reset_seen,    // sym reset, synchronized to fab_clk
   input  logic         snapshot_strobe,
+  input  logic         clear_strobe,      // the snapshot also clears the counters
   output logic         snapshot_busy,
   output logic [127:0] error_copies,
   output logic [127:0] saturation_copies,
@@ -12,10 +13,13 @@ module snapshot_crossing (
   input  logic         sym_rst_n,
   input  logic         fab_reset_seen,    // fab reset, synchronized to sym_clk
   input  logic [127:0] error_counts,
-  input  logic [127:0] saturation_counts
+  input  logic [127:0] saturation_counts,
+  output logic         counter_clear
 );
 
   logic         snapshot_pending;
+  logic         clear_pending;
+  logic         held_clear;
   logic         request;
   logic         finishing;
   logic         start;
@@ -33,10 +37,12 @@ module snapshot_crossing (
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       snapshot_pending <= 1'b0;
+      clear_pending <= 1'b0;
       request <= 1'b0;
       finishing <= 1'b0;
     end else begin
       snapshot_pending <= snapshot_strobe || (snapshot_pending && !start);
+      clear_pending <= clear_strobe || (clear_pending && !start);
       if (start)
         request <= 1'b1;
       else if (acknowledge_seen)
@@ -50,6 +56,17 @@ module snapshot_crossing (
 
   assign snapshot_busy = snapshot_pending || request || finishing;
 
+  // HELD CLEAR
+  // Queued requests merge, and the clear of any of them is kept. No reset of
+  // one domain alone touches the held bit, which the sym side reads in the
+  // copy cycle.
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n && sym_reset_seen)
+      held_clear <= 1'b0;
+    else if (fab_rst_n && start)
+      held_clear <= clear_pending;
+  end
+
   // FAB COPIES
   // The holding registers are stable from the acknowledge until the request
   // falls, so they are copied in the first cycle that sees the acknowledge.
@@ -87,6 +104,13 @@ module snapshot_crossing (
   end
 
   // HOLDING REGISTERS
+  // The counters restart in the cycle in which the holding registers take
+  // them, so no event is lost or counted twice. The clear leaves out the
+  // sym reset, which keeps the reset port off the counters' paths: a clear in
+  // the first reset cycle is followed by the counters' own reset, which comes
+  // one station later, before any copy.
+  assign counter_clear = request_seen && !acknowledge && held_clear;
+
   always_ff @(posedge sym_clk) begin
     if (!sym_rst_n && fab_reset_seen) begin
       error_holding <= '0;
diff --git a/rtl/sova_top.sv b/rtl/sova_top.sv
index f24786d..81894ac 100644
--- a/rtl/sova_top.sv
+++ b/rtl/sova_top.sv
@@ -78,6 +78,8 @@ module sova_top #(
   logic [31:0]  staging_scales;
   logic         commit_strobe;
   logic         snapshot_strobe;
+  logic         clear_strobe;
+  logic         counter_clear;
   logic         commit_busy;
   logic         snapshot_busy;
   logic [127:0] error_copies;
@@ -184,6 +186,7 @@ module sova_top #(
       .valid       (scaled_valid),
       .revised     (scaled_revised),
       .saturated   (scaled_saturated),
+      .clear       (counter_clear),
       .errors      (error_counts[32*p+31:32*p]),
       .saturations (saturation_counts[32*p+31:32*p])
     );
@@ -309,6 +312,7 @@ module sova_top #(
     .staging_scales    (staging_scales),
     .commit_strobe     (commit_strobe),
     .snapshot_strobe   (snapshot_strobe),
+    .clear_strobe      (clear_strobe),
     .commit_busy       (commit_busy),
     .snapshot_busy     (snapshot_busy),
     .sym_reset_seen    (sym_reset_seen),
@@ -337,6 +341,7 @@ module sova_top #(
     .fab_rst_n         (fab_rst_n),
     .sym_reset_seen    (sym_reset_seen),
     .snapshot_strobe   (snapshot_strobe),
+    .clear_strobe      (clear_strobe),
     .snapshot_busy     (snapshot_busy),
     .error_copies      (error_copies),
     .saturation_copies (saturation_copies),
@@ -344,7 +349,8 @@ module sova_top #(
     .sym_rst_n         (sym_rst_n),
     .fab_reset_seen    (fab_reset_seen),
     .error_counts      (error_counts),
-    .saturation_counts (saturation_counts)
+    .saturation_counts (saturation_counts),
+    .counter_clear     (counter_clear)
   );
 
 endmodule
