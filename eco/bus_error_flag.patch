diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index fc25928..37b7ffa 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -41,6 +41,10 @@ module ahb_regs #(
   logic [4:0]  write_index;
   logic        reset_transfer;
   logic        control_write;
+  logic        error_start;
+  logic        flag_clear;
+  logic        error_flag;
+  logic        error_flag_next;
   logic [95:0] taps_next;
   logic [31:0] scales_next;
   logic [31:0] status_value;
@@ -75,10 +79,23 @@ module ahb_regs #(
     end
   end
 
+  // BUS ERROR FLAG
+  assign error_start = !hreadyout && hresp;
+  assign flag_clear = control_write && hwdata[3];
+  assign error_flag_next = error_start || (error_flag && !flag_clear);
+
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n)
+      error_flag <= 1'b0;
+    else
+      error_flag <= error_flag_next;
+  end
+
   // READ MUX
   // Reads see the value being written in the same cycle, including a CONTROL
-  // write that sets a busy bit.
-  assign status_value = {29'd0, sym_reset_seen, snapshot_busy || snapshot_strobe, commit_busy || commit_strobe};
+  // write that sets a busy bit. STATUS[3] shows the flag's next value for the
+  // same reason.
+  assign status_value = {28'd0, error_flag_next, sym_reset_seen, snapshot_busy || snapshot_strobe, commit_busy || commit_strobe};
 
   always_comb begin
     case (index)
diff --git a/tb/sova_top_tb.sv b/tb/sova_top_tb.sv
index b1a54fc..de9744c 100644
--- a/tb/sova_top_tb.sv
+++ b/tb/sova_top_tb.sv
@@ -549,6 +549,7 @@ module sova_top_tb;
 
   // expected response of each transfer
   bit expect_error [int];
+  bit expect_flag [int];                // STATUS[3] of a read, from the model below
   bit expect_check_data [int];
   bit [31:0] expect_data [int];
   string expect_what [int];
@@ -569,6 +570,13 @@ module sova_top_tb;
   bit seen_hresp;
   logic [31:0] seen_hrdata;
 
+  // BUS ERROR FLAG MODEL
+  // The first cycle of an ERROR response sets the flag, the data phase of a CONTROL write with bit 3 that
+  // completes with OKAY clears it, and a fab reset clears it. A STATUS read shows the value that the flag takes
+  // at the end of its address phase.
+  bit flag_model;
+  bit flag_model_next;
+
   function automatic void complete_data_phase();
     int id;
     id = data_phase.id;
@@ -582,6 +590,10 @@ module sova_top_tb;
     else if (expect_check_data[id] && !result_error[id] && result_data[id] !== expect_data[id])
       fail($sformatf("%s: register %h reads %h, expected %h", expect_what[id], data_phase.address,
                      result_data[id], expect_data[id]));
+    else if (data_phase.select && !data_phase.write && data_phase.address == ADDR_STATUS && !result_error[id]
+             && result_data[id][3] !== expect_flag[id])
+      fail($sformatf("%s: STATUS reads %h, the bus error flag model gives bit 3 = %b", expect_what[id],
+                     result_data[id], expect_flag[id]));
   endfunction
 
   function automatic void check_bus_outputs(bit edge_in_reset);
@@ -651,6 +663,7 @@ module sova_top_tb;
           data_in_reset = edge_in_reset;
           reset_waits = 0;
           result_accept[address_phase.id] = fab_cycle;
+          expect_flag[address_phase.id] = flag_model_next;
           result_accept_time[address_phase.id] = $realtime - fab_period / 2.0;
           result_sym_reset_left[address_phase.id] = sym_reset_left;
           if (!address_phase.select)
@@ -677,6 +690,13 @@ module sova_top_tb;
       check_bus_outputs(edge_in_reset);
     seen_hresp = (hresp === 1'b1);
     seen_hrdata = hrdata;
+
+    // bus error flag in this cycle, and after the next edge
+    flag_model_next = (hreadyout === 1'b0 && hresp === 1'b1)
+                      || (flag_model && !(data_valid && bus_owner == OWNER_DUT && data_phase.write
+                                          && data_phase.address == ADDR_CONTROL && data_phase.data[3]
+                                          && hreadyout === 1'b1 && hresp === 1'b0));
+    flag_model = flag_model_next && fab_rst_n === 1'b1;
     other_ready = (other_left == 0);
     if (other_left > 0)
       other_left--;
@@ -1200,6 +1220,7 @@ module sova_top_tb;
       void'(read_expect(ADDR_PARAM, update_window, "PARAM during sym reset"));
     end
     sync_bus();
+    void'(error_expect(0, 12'h050, 3'd2, 32'h0, "unmapped read during sym reset"));
     void'(write_ok(ADDR_CONTROL, 32'h1, "commit during sym reset"));
     void'(write_ok(ADDR_CONTROL, 32'h2, "snapshot during sym reset"));
     for (int i = 0; i < 3; i++)
@@ -1215,7 +1236,9 @@ module sova_top_tb;
       @(posedge sym_clk);
     poll_status(0, "commit after sym reset", 0);
     poll_status(1, "snapshot after sym reset", 0);
-    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after sym reset"));
+    void'(read_expect(ADDR_STATUS, 32'h8, "STATUS after sym reset, the bus error flag kept"));
+    void'(write_ok(ADDR_CONTROL, 32'h8, "CONTROL[3] after sym reset"));
+    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after CONTROL[3]", 1));
     read_counts(counts);
     if (!counts_all_zero(counts))
       fail($sformatf("snapshot right after a sym reset reads%s, expected cleared counters", counts_text(counts)));
@@ -1303,6 +1326,7 @@ module sova_top_tb;
     if (result_accept[id_write] != release_edge + 1)
       fail($sformatf("write accepted at fab edge %0d, the first cycle after reset ends at edge %0d",
                      result_accept[id_write], release_edge + 1));
+    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after a fab reset that no transfer met"));
     read_counts(counts);
     expect_counts_same(counts, kept, "counter registers after the second fab reset");
     finish_stream_counts(0, "gaps counters after fab resets");
@@ -1488,15 +1512,18 @@ module sova_top_tb;
     push_staging_check("staging after ERROR writes");
     void'(read_expect(ADDR_ID, ID_VALUE, "ID after a write"));
     void'(read_expect(ADDR_PARAM, update_window, "PARAM after a write"));
-    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after ERROR writes to CONTROL"));
+    void'(read_expect(ADDR_STATUS, 32'h8, "STATUS after ERROR writes to CONTROL"));
     read_counts(counts);
     if (!counts_all_zero(counts))
       fail($sformatf("counter registers read%s after ERROR writes", counts_text(counts)));
 
-    // CONTROL: zeros and reserved bits do nothing, reads return zero
+    // CONTROL: zeros and reserved bits do nothing, bit 3 clears the bus error flag, reads return zero
     void'(write_ok(ADDR_CONTROL, 32'h0, "CONTROL write of zero"));
-    void'(write_ok(ADDR_CONTROL, 32'hFFFF_FFF8, "CONTROL write of reserved bits"));
-    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after CONTROL writes without request bits", 1));
+    void'(write_ok(ADDR_CONTROL, 32'hFFFF_FFF0, "CONTROL write of reserved bits"));
+    void'(read_expect(ADDR_STATUS, 32'h8, "STATUS after CONTROL writes without request bits", 1));
+    void'(write_ok(ADDR_CONTROL, 32'h8, "CONTROL[3]"));
+    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS in the data phase of CONTROL[3]"));
+    void'(read_expect(ADDR_CONTROL, 32'h0, "CONTROL read after CONTROL[3]"));
     void'(write_ok(ADDR_CONTROL, 32'h3, "commit and snapshot"));
     void'(read_expect(ADDR_CONTROL, 32'h0, "CONTROL read while busy"));
     poll_status(0, "commit and snapshot together", 1);
@@ -2122,6 +2149,8 @@ module sova_top_tb;
     reset_waits = 0;
     data_in_reset = 0;
     seen_hresp = 0;
+    flag_model = 0;
+    flag_model_next = 0;
     seen_hrdata = 0;
     update_window = 0;
     for (int p = 0; p < PAIRS; p++) begin
