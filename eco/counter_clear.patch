diff --git a/designs/sova_top.json b/designs/sova_top.json
index b88c5be..5373542 100644
--- a/designs/sova_top.json
+++ b/designs/sova_top.json
@@ -64,7 +64,8 @@
       "+test=fab_reset",
       "+test=commit",
       "+test=ahb",
-      "+test=stress"
+      "+test=stress",
+      "+test=clear"
     ]
   },
   "spec": "doc/interface.rst",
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
diff --git a/tb/counter_saturation_tb.sv b/tb/counter_saturation_tb.sv
new file mode 100644
index 0000000..87dfe30
--- /dev/null
+++ b/tb/counter_saturation_tb.sv
@@ -0,0 +1,150 @@
+`timescale 1ns/1ps
+
+module counter_saturation_tb;
+
+  localparam real PERIOD = 1.25;            // sym_clk
+  localparam int RESUME_EVENTS = 300;       // past 0xFF, so a stale all-ones flag would show
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic valid = 1'b0;
+  logic revised = 1'b0;
+  logic saturated = 1'b0;
+  logic clear = 1'b0;
+  wire [31:0] errors;
+  wire [31:0] saturations;
+  int checks = 0;
+  int failures = 0;
+
+  pair_counters dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .valid       (valid),
+    .revised     (revised),
+    .saturated   (saturated),
+    .clear       (clear),
+    .errors      (errors),
+    .saturations (saturations)
+  );
+
+  always #(PERIOD / 2.0) clk = ~clk;
+
+  // Inputs change after a falling edge, so each call is one rising edge.
+  task automatic cycle(bit slot_valid, bit slot_revised, bit slot_saturated, bit slot_clear);
+    valid = slot_valid;
+    revised = slot_revised;
+    saturated = slot_saturated;
+    clear = slot_clear;
+    @(negedge clk);
+    valid = 1'b0;
+    revised = 1'b0;
+    saturated = 1'b0;
+    clear = 1'b0;
+  endtask
+
+  task automatic events(int count);
+    repeat (count) cycle(1, 1, 1, 0);
+  endtask
+
+  // Byte registers and all-ones flags are forced for a quarter period between edges and then released, so
+  // each keeps the deposited value until the counter next loads it. A force needs static values.
+  bit [31:0] error_deposit;
+  bit [31:0] saturation_deposit;
+
+  `define DEPOSIT_BYTE(counter_index, byte_index, value) \
+    force dut.counter[counter_index].slice[byte_index].count = value[8*byte_index+7:8*byte_index]; \
+    force dut.counter[counter_index].slice[byte_index].count_full = &value[8*byte_index+7:8*byte_index];
+
+  `define RELEASE_BYTE(counter_index, byte_index) \
+    release dut.counter[counter_index].slice[byte_index].count; \
+    release dut.counter[counter_index].slice[byte_index].count_full;
+
+  task automatic deposit(bit [31:0] error_value, bit [31:0] saturation_value);
+    error_deposit = error_value;
+    saturation_deposit = saturation_value;
+    `DEPOSIT_BYTE(0, 0, error_deposit)
+    `DEPOSIT_BYTE(0, 1, error_deposit)
+    `DEPOSIT_BYTE(0, 2, error_deposit)
+    `DEPOSIT_BYTE(0, 3, error_deposit)
+    `DEPOSIT_BYTE(1, 0, saturation_deposit)
+    `DEPOSIT_BYTE(1, 1, saturation_deposit)
+    `DEPOSIT_BYTE(1, 2, saturation_deposit)
+    `DEPOSIT_BYTE(1, 3, saturation_deposit)
+    #(PERIOD / 4.0);
+    `RELEASE_BYTE(0, 0)
+    `RELEASE_BYTE(0, 1)
+    `RELEASE_BYTE(0, 2)
+    `RELEASE_BYTE(0, 3)
+    `RELEASE_BYTE(1, 0)
+    `RELEASE_BYTE(1, 1)
+    `RELEASE_BYTE(1, 2)
+    `RELEASE_BYTE(1, 3)
+  endtask
+
+  function automatic void expect_counts(bit [31:0] error_value, bit [31:0] saturation_value, string what);
+    checks++;
+    if (errors === error_value && saturations === saturation_value)
+      $display("PASS %s: errors %h, saturations %h", what, errors, saturations);
+    else begin
+      failures++;
+      $display("FAIL %s: errors %h, saturations %h, expected %h and %h", what, errors, saturations,
+               error_value, saturation_value);
+    end
+  endfunction
+
+  initial begin
+    @(negedge clk);
+
+    // reset
+    rst_n = 1'b0;
+    repeat (4) cycle(1, 1, 1, 0);
+    rst_n = 1'b1;
+    expect_counts(32'h0, 32'h0, "reset");
+
+    // count up to the stop and stay there
+    deposit(32'hFFFF_FFFD, 32'hFFFF_FFFD);
+    expect_counts(32'hFFFF_FFFD, 32'hFFFF_FFFD, "deposit");
+    events(1);
+    expect_counts(32'hFFFF_FFFE, 32'hFFFF_FFFE, "one event below the stop");
+    events(1);
+    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "stop reached");
+    events(5);
+    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "stop with five more events");
+
+    // clear at the stop, with and without an event in the same cycle
+    cycle(1, 1, 0, 1);
+    expect_counts(32'h1, 32'h0, "clear with an error event");
+    deposit(32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    cycle(1, 0, 1, 1);
+    expect_counts(32'h0, 32'h1, "clear with a saturation event");
+    deposit(32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    cycle(0, 1, 1, 1);
+    expect_counts(32'h0, 32'h0, "clear with flags but no valid symbol");
+    deposit(32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    cycle(0, 0, 0, 1);
+    expect_counts(32'h0, 32'h0, "clear without an event");
+
+    // counting resumes
+    events(RESUME_EVENTS);
+    expect_counts(32'(RESUME_EVENTS), 32'(RESUME_EVENTS), "counting after a clear at the stop");
+
+    // carry into the fourth byte
+    deposit(32'h00FF_FFFF, 32'h00FF_FFFE);
+    events(1);
+    expect_counts(32'h0100_0000, 32'h00FF_FFFF, "carry into the fourth byte");
+
+    // reset before clear
+    deposit(32'hFFFF_FFFF, 32'h1234_5678);
+    rst_n = 1'b0;
+    cycle(1, 1, 1, 1);
+    rst_n = 1'b1;
+    expect_counts(32'h0, 32'h0, "reset with a clear and an event");
+
+    if (failures == 0)
+      $display("PASS counter saturation: %0d checks", checks);
+    else
+      $display("FAIL counter saturation: %0d of %0d checks failed", failures, checks);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/sova_top_tb.sv b/tb/sova_top_tb.sv
index 1f86b83..b1a54fc 100644
--- a/tb/sova_top_tb.sv
+++ b/tb/sova_top_tb.sv
@@ -19,6 +19,7 @@ module sova_top_tb;
   localparam int THROUGHPUT_CYCLES = 2048;
   localparam int WATCHDOG_CYCLES = 20000;
   localparam int LONG_WATCHDOG_CYCLES = 90000;   // the saturation run, whose second case is 65,928 slots
+  localparam int CLEAR_WATCHDOG_CYCLES = 30000;  // the clear run, about 16,000 cycles
   localparam bit [31:0] ID_VALUE = 32'h534F_5641;
 
   localparam bit [11:0] ADDR_ID = 12'h000;
@@ -234,6 +235,8 @@ module sova_top_tb;
     candidate_first[candidate] = "";
   endfunction
 
+  int removed_repeats;           // repeats of the held block left out of this play
+
   // A held case plays lines hold_first to hold_first + hold_length - 1 hold_repeats more times before it goes on,
   // so stream slots and file lines differ from the end of the first block on.
   function automatic int line_of(int slot);
@@ -249,6 +252,7 @@ module sova_top_tb;
     hold_first = 0;
     hold_length = 0;
     hold_repeats = 0;
+    removed_repeats = 0;
     lines = load_file({folder, "/hold.mem"});
     if (lines < 0)
       return;
@@ -295,6 +299,15 @@ module sova_top_tb;
       finish_bench($sformatf("%s has no candidate folder k<K>", folder));
   endfunction
 
+  // Plays the held block fewer times. Every repeat gives the same output lines, so the vectors still hold.
+  function automatic void shorten_hold(int repeats);
+    if (repeats > hold_repeats)
+      finish_bench($sformatf("the held block has %0d repeats, not %0d", hold_repeats, repeats));
+    removed_repeats += hold_repeats - repeats;
+    stream_slots -= hold_length * (hold_repeats - repeats);
+    hold_repeats = repeats;
+  endfunction
+
   // Prefix counts let a snapshot be checked as one instant of the stream.
   int prefix_errors [PAIRS][MAX_SLOTS+1];
   int prefix_saturations [PAIRS][MAX_SLOTS+1];
@@ -305,16 +318,21 @@ module sova_top_tb;
     return ((magnitude * int'(scale)) / 16) > 15;
   endfunction
 
+  // The counts of the held block's repeats that were left out are taken off counts.mem before the comparison.
   function automatic void build_prefix_counts(int candidate);
     logic [50:0] expected;
     bit saturated;
-    if (hold_repeats > 0)
-      finish_bench("prefix counts of a held case");
+    int block_end;
+    int total_errors;
+    int total_saturations;
+    if (stream_slots > MAX_SLOTS)
+      finish_bench($sformatf("prefix counts of a stream of %0d slots", stream_slots));
+    block_end = hold_first + hold_length;
     for (int p = 0; p < PAIRS; p++) begin
       prefix_errors[p][0] = 0;
       prefix_saturations[p][0] = 0;
       for (int i = 0; i < stream_slots; i++) begin
-        expected = expect_out[candidate][p][i];
+        expected = expect_out[candidate][p][line_of(i)];
         saturated = 0;
         for (int b = 0; b < 4; b++)
           saturated |= llr_saturates(expected[26+6*b +: 6], case_config[0][2*p+1][7:0]);
@@ -323,11 +341,15 @@ module sova_top_tb;
         prefix_errors[p][i+1] = prefix_errors[p][i] + int'(expected[24] & expected[50] & ~&expected);
         prefix_saturations[p][i+1] = prefix_saturations[p][i] + int'(expected[24] & saturated);
       end
-      if (32'(prefix_errors[p][stream_slots]) != expect_counts[candidate][2*p]
-          || 32'(prefix_saturations[p][stream_slots]) != expect_counts[candidate][2*p+1])
+      total_errors = prefix_errors[p][stream_slots]
+                     + removed_repeats * (prefix_errors[p][block_end] - prefix_errors[p][hold_first]);
+      total_saturations = prefix_saturations[p][stream_slots]
+                          + removed_repeats * (prefix_saturations[p][block_end] - prefix_saturations[p][hold_first]);
+      if (32'(total_errors) != expect_counts[candidate][2*p]
+          || 32'(total_saturations) != expect_counts[candidate][2*p+1])
         finish_bench($sformatf("pair %0d: counts.mem (%0d, %0d) disagrees with out_p%0d.mem (%0d, %0d)",
                                p, expect_counts[candidate][2*p], expect_counts[candidate][2*p+1], p,
-                               prefix_errors[p][stream_slots], prefix_saturations[p][stream_slots]));
+                               total_errors, total_saturations));
     end
   endfunction
 
@@ -472,6 +494,16 @@ module sova_top_tb;
     end
   end
 
+  // time of the last edge that sampled sym_rst_n high after a reset
+  real sym_release_time;
+  bit sym_was_running;
+
+  always @(posedge sym_clk) begin
+    if (sym_rst_n === 1'b1 && !sym_was_running)
+      sym_release_time = $realtime;
+    sym_was_running = (sym_rst_n === 1'b1);
+  end
+
   // Outputs are judged from the first release of sym_rst_n, since before it the state is unknown.
   always @(posedge sym_clk)
     if (sym_rst_n === 1'b1 && !check_outputs)
@@ -511,6 +543,7 @@ module sova_top_tb;
   bit result_error [int];
   bit [31:0] result_data [int];
   int result_accept [int];
+  real result_accept_time [int];      // the accepting edge
   int result_sym_reset_left [int];
   int result_slot [int];                // slot driven when the transfer completed
 
@@ -618,6 +651,7 @@ module sova_top_tb;
           data_in_reset = edge_in_reset;
           reset_waits = 0;
           result_accept[address_phase.id] = fab_cycle;
+          result_accept_time[address_phase.id] = $realtime - fab_period / 2.0;
           result_sym_reset_left[address_phase.id] = sym_reset_left;
           if (!address_phase.select)
             other_left = address_phase.waits;
@@ -784,9 +818,9 @@ module sova_top_tb;
   // STATUS is read back to back after the CONTROL write 'request', so the cycle in which bit 'which' falls
   // is known exactly. The bit must read high first and stay low once it has fallen, with no new request.
   // 'cycles' is -1 when it is still high after 'reads' reads.
-  task automatic watch_status(int which, int request, int reads, string what, output int cycles);
+  task automatic watch_status(int which, int request, int reads, string what, output int cycles, input int gap = 1);
     int first;
-    first = read_any(ADDR_STATUS, what, 1);
+    first = read_any(ADDR_STATUS, what, gap);
     for (int i = 1; i < reads; i++)
       void'(read_any(ADDR_STATUS, what));
     sync_bus();
@@ -1461,7 +1495,7 @@ module sova_top_tb;
 
     // CONTROL: zeros and reserved bits do nothing, reads return zero
     void'(write_ok(ADDR_CONTROL, 32'h0, "CONTROL write of zero"));
-    void'(write_ok(ADDR_CONTROL, 32'hFFFF_FFFC, "CONTROL write of reserved bits"));
+    void'(write_ok(ADDR_CONTROL, 32'hFFFF_FFF8, "CONTROL write of reserved bits"));
     void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after CONTROL writes without request bits", 1));
     void'(write_ok(ADDR_CONTROL, 32'h3, "commit and snapshot"));
     void'(read_expect(ADDR_CONTROL, 32'h0, "CONTROL read while busy"));
@@ -1495,6 +1529,544 @@ module sova_top_tb;
                      queued_cycles[0]));
   endtask
 
+  // CLEARING SNAPSHOT MODEL
+  // The copy cycle is not seen at the ports, so the model keeps every slot that can still be the last clear
+  // (base), each with the earliest slot that the last copy since then can have been (floor). A reading must
+  // equal the counts from one possible base to one common slot of all pairs at or after its floor.
+  bit clear_base [MAX_SLOTS+1];
+  int clear_floor [MAX_SLOTS+1];
+  bit next_base [MAX_SLOTS+1];
+  int next_floor [MAX_SLOTS+1];
+  bit saved_base [MAX_SLOTS+1];
+  int saved_floor [MAX_SLOTS+1];
+  int copy_first;                       // slots that the last reading matched
+  int copy_last;
+
+  // the counters as cleared by a sym reset, on a stream that restarts from slot 0
+  function automatic void model_restart();
+    for (int n = 0; n <= MAX_SLOTS; n++)
+      clear_base[n] = 0;
+    clear_base[0] = 1;
+    clear_floor[0] = 0;
+  endfunction
+
+  function automatic void model_save();
+    saved_base = clear_base;
+    saved_floor = clear_floor;
+  endfunction
+
+  function automatic void model_restore();
+    clear_base = saved_base;
+    clear_floor = saved_floor;
+  endfunction
+
+  // Counts of slots base to instant - 1 against a reading: 1 when a counter is already beyond it.
+  function automatic int interval_compare(bit [31:0] counts [2*PAIRS], int base, int instant);
+    longint errors;
+    longint saturations;
+    int result;
+    result = 0;
+    for (int p = 0; p < PAIRS; p++) begin
+      errors = longint'(prefix_errors[p][instant] - prefix_errors[p][base]);
+      saturations = longint'(prefix_saturations[p][instant] - prefix_saturations[p][base]);
+      if (errors > longint'(counts[2*p]) || saturations > longint'(counts[2*p+1]))
+        return 1;
+      if (errors != longint'(counts[2*p]) || saturations != longint'(counts[2*p+1]))
+        result = -1;
+    end
+    return result;
+  endfunction
+
+  // Returns how many (base, slot) pairs give the reading, and moves the model on unless 'trial' is set.
+  function automatic int model_reading(bit [31:0] counts [2*PAIRS], bit clearing, bit trial);
+    int hits;
+    int verdict;
+    hits = 0;
+    copy_first = -1;
+    copy_last = -1;
+    for (int n = 0; n <= MAX_SLOTS; n++)
+      next_base[n] = 0;
+    for (int base = 0; base <= stream_slots; base++)
+      if (clear_base[base])
+        for (int n = clear_floor[base]; n <= stream_slots; n++) begin
+          verdict = interval_compare(counts, base, n);
+          if (verdict > 0)
+            break;
+          if (verdict == 0) begin
+            hits++;
+            if (copy_first < 0 || n < copy_first)
+              copy_first = n;
+            if (n > copy_last)
+              copy_last = n;
+            if (clearing) begin
+              next_base[n] = 1;
+              next_floor[n] = n;
+            end else if (!next_base[base]) begin
+              next_base[base] = 1;
+              next_floor[base] = n;
+            end
+          end
+        end
+    if (hits > 0 && !trial) begin
+      clear_base = next_base;
+      clear_floor = next_floor;
+    end
+    return hits;
+  endfunction
+
+  // A clearing snapshot whose reading is overwritten before it can be read, or one that 'maybe' was taken.
+  function automatic void model_unseen_clear(bit maybe);
+    int lowest;
+    lowest = MAX_SLOTS + 1;
+    for (int n = 0; n <= stream_slots; n++)
+      if (clear_base[n] && clear_floor[n] < lowest)
+        lowest = clear_floor[n];
+    for (int n = 0; n <= stream_slots; n++)
+      if (n >= lowest) begin
+        clear_base[n] = 1;
+        clear_floor[n] = n;
+      end else if (!maybe)
+        clear_base[n] = 0;
+  endfunction
+
+  function automatic int lowest_base();
+    for (int n = 0; n <= stream_slots; n++)
+      if (clear_base[n])
+        return n;
+    return -1;
+  endfunction
+
+  function automatic void judge_reading(bit [31:0] counts [2*PAIRS], bit clearing, string what);
+    int base;
+    base = lowest_base();
+    if (model_reading(counts, clearing, 0) == 0)
+      fail($sformatf("%s: counters read%s, which no interval from a possible clear (first slot %0d) gives",
+                     what, counts_text(counts), base));
+  endfunction
+
+  // An event in the copy cycle is certain when exactly one slot gives the reading and that slot holds an
+  // event, since the copy holds the slots before it.
+  function automatic bit copy_event(bit errors_only);
+    bit found;
+    found = 0;
+    if (copy_first < 0 || copy_first != copy_last || copy_first >= stream_slots)
+      return 0;
+    for (int p = 0; p < PAIRS; p++) begin
+      found |= prefix_errors[p][copy_first+1] != prefix_errors[p][copy_first];
+      if (!errors_only)
+        found |= prefix_saturations[p][copy_first+1] != prefix_saturations[p][copy_first];
+    end
+    return found;
+  endfunction
+
+  // CLEAR
+  localparam int CARRY_REPEATS = 150;       // repeats of counter_carry's held block in the clear run
+  localparam int BACK_TO_BACK = 30;
+  localparam int SPACED = 16;
+  localparam int CARRY_FIRST_CLEAR = 300;   // sym cycles of counter_carry before its first clear
+  localparam int STRESS_FIRST_CLEAR = 2000; // slot of stress by which every error counter has passed 255
+
+  longint clear_sums [2*PAIRS];
+  int clear_count;
+  int copy_events;
+  int copy_error_events;
+  int snapshot_cycles;
+  int queued_snapshot_cycles;
+
+  // CONTROL write 'value', STATUS read back to back behind it, then the counter registers.
+  task automatic request_snapshot(bit [31:0] value, string what, int reads, output bit [31:0] counts [2*PAIRS],
+                                  output int cycles, input int gap = 1);
+    int id;
+    id = write_ok(ADDR_CONTROL, value, what);
+    watch_status(1, id, reads, what, cycles, gap);
+    if (cycles < 0)
+      poll_status(1, what, 0);
+    read_counts(counts);
+  endtask
+
+  task automatic clearing_snapshot(string what, int reads, output int cycles);
+    bit [31:0] counts [2*PAIRS];
+    request_snapshot(32'h4, what, reads, counts, cycles);
+    judge_reading(counts, 1, what);
+    for (int i = 0; i < 2 * PAIRS; i++)
+      clear_sums[i] += longint'(counts[i]);
+    clear_count++;
+    copy_events += int'(copy_event(0));
+    copy_error_events += int'(copy_event(1));
+  endtask
+
+  task automatic plain_snapshot(string what);
+    bit [31:0] counts [2*PAIRS];
+    int cycles;
+    request_snapshot(32'h2, what, SNAPSHOT_READS, counts, cycles);
+    judge_reading(counts, 0, what);
+  endtask
+
+  function automatic void clear_totals_reset();
+    for (int i = 0; i < 2 * PAIRS; i++)
+      clear_sums[i] = 0;
+    clear_count = 0;
+    copy_events = 0;
+    copy_error_events = 0;
+  endfunction
+
+  function automatic void expect_sums(bit [31:0] totals [2*PAIRS], string what);
+    for (int i = 0; i < 2 * PAIRS; i++)
+      if (clear_sums[i] != longint'(totals[i]))
+        fail($sformatf("%s: %s adds up to %0d over %0d clearing snapshots, expected %0d", what, counter_name(i),
+                       clear_sums[i], clear_count, totals[i]));
+  endfunction
+
+  function automatic void expect_busy(int cycles, int reference, string what, string reference_name);
+    if (cycles != reference)
+      fail($sformatf("%s: STATUS[1] low %0d fab cycles after the request, %0d for %s", what, cycles, reference,
+                     reference_name));
+  endfunction
+
+  // Every valid slot of counter_carry saturates an LLR on every pair, so whatever cycle is the copy cycle holds
+  // an event on all four pairs.
+  task automatic clear_carry();
+    bit [31:0] counts [2*PAIRS];
+    bit [31:0] totals [2*PAIRS];
+    int cycles;
+    int last_slot;
+    load_case("counter_carry");
+    shorten_hold(CARRY_REPEATS);
+    build_prefix_counts(0);
+    start_stream(0);
+    model_restart();
+    clear_totals_reset();
+    wait_first_output();
+    sym_wait(CARRY_FIRST_CLEAR);
+    last_slot = hold_first + hold_length * CARRY_REPEATS;
+    for (int i = 0; stream_slot >= 0 && stream_slot < last_slot && !finished; i++) begin
+      clearing_snapshot("clearing snapshot on counter_carry", SNAPSHOT_READS, cycles);
+      if (i % 3 == 2)
+        plain_snapshot("plain snapshot behind a clearing one on counter_carry");
+      sym_wait(3 * (i % 4));
+    end
+    if (copy_events != clear_count)
+      fail($sformatf("counter_carry: %0d of %0d copy cycles held an event", copy_events, clear_count));
+    $display("clear: %0d clearing snapshots in the counter_carry stream, each with an event in the copy cycle",
+             clear_count);
+    wait_stream_done();
+    clearing_snapshot("clearing snapshot after counter_carry", SNAPSHOT_READS, cycles);
+    for (int p = 0; p < PAIRS; p++) begin
+      totals[2*p] = 32'(prefix_errors[p][stream_slots]);
+      totals[2*p+1] = 32'(prefix_saturations[p][stream_slots]);
+    end
+    expect_sums(totals, "counter_carry");
+    request_snapshot(32'h2, "plain snapshot after the last clear", SNAPSHOT_READS, counts, cycles);
+    judge_reading(counts, 0, "plain snapshot after the last clear");
+    if (!counts_all_zero(counts))
+      fail($sformatf("counters read%s after the last clear and no traffic", counts_text(counts)));
+    $display("clear: %0d clearing snapshots on counter_carry (%0d slots) add up to%s", clear_count, stream_slots,
+             counts_text(totals));
+  endtask
+
+  // Back-to-back and spaced clearing snapshots over the whole stress stream add up to counts.mem.
+  task automatic clear_totals();
+    bit [31:0] counts [2*PAIRS];
+    int cycles;
+    load_case("stress");
+    build_prefix_counts(0);
+    start_stream(0);
+    model_restart();
+    clear_totals_reset();
+    wait_first_output();
+    for (int i = 0; i < BACK_TO_BACK && stream_slot >= 0 && !finished; i++)
+      clearing_snapshot("back-to-back clearing snapshot", SNAPSHOT_READS / 2, cycles);
+    for (int i = 0; i < SPACED && stream_slot >= 0 && !finished; i++) begin
+      sym_wait(7 + 5 * i);
+      clearing_snapshot("spaced clearing snapshot", SNAPSHOT_READS / 2, cycles);
+    end
+    if (stream_slot < 0)
+      fail("stress stream ended before the last spaced clearing snapshot");
+    wait_stream_done();
+    clearing_snapshot("clearing snapshot after stress", SNAPSHOT_READS / 2, cycles);
+    expect_sums(expect_counts[0], "stress");
+    plain_snapshot("plain snapshot after the last clear of stress");
+    $display("clear: %0d clearing snapshots on stress add up to counts.mem", clear_count);
+    $display("clear: %0d of them certainly with an event in the copy cycle, %0d of these an error", copy_events,
+             copy_error_events);
+
+    // a second play whose first clear meets every error counter above 255, so that it reaches their upper bytes
+    sym_reset(4, 1);
+    model_restart();
+    clear_totals_reset();
+    wait_slot(STRESS_FIRST_CLEAR);
+    request_snapshot(32'h4, "first clearing snapshot of a second stress play", SNAPSHOT_READS, counts, cycles);
+    judge_reading(counts, 1, "first clearing snapshot of a second stress play");
+    for (int i = 0; i < 2 * PAIRS; i++)
+      clear_sums[i] += longint'(counts[i]);
+    for (int p = 0; p < PAIRS; p++)
+      if (counts[2*p] < 256)
+        fail($sformatf("ERRORS%0d reads %0d at the first clear of the second stress play, expected above 255", p,
+                       counts[2*p]));
+    while (stream_slot >= 0 && !finished)
+      clearing_snapshot("back-to-back clearing snapshot", SNAPSHOT_READS / 2, cycles);
+    wait_stream_done();
+    clearing_snapshot("clearing snapshot after the second stress play", SNAPSHOT_READS / 2, cycles);
+    expect_sums(expect_counts[0], "second stress play");
+    $display("clear: a clear at%s and %0d more add up to counts.mem", counts_text(counts), clear_count);
+  endtask
+
+  // Restarts the stream behind a short sym reset once fewer than 'slots' are left.
+  task automatic keep_stream(int slots);
+    if (stream_slot >= 0 && stream_slot < stream_slots - slots)
+      return;
+    sym_reset(4, 1);
+    model_restart();
+    wait_slot(latency_reference + 40);
+  endtask
+
+  // Requests that meet with the sym domain running.
+  task automatic clear_meeting();
+    bit [31:0] counts [2*PAIRS];
+    int cycles;
+    int id;
+
+    // a plain and a clearing snapshot alone, STATUS read from the cycle after the write
+    keep_stream(300);
+    request_snapshot(32'h2, "plain snapshot", SNAPSHOT_READS, counts, snapshot_cycles, 0);
+    judge_reading(counts, 0, "plain snapshot");
+    request_snapshot(32'h4, "clearing snapshot", SNAPSHOT_READS, counts, cycles, 0);
+    judge_reading(counts, 1, "clearing snapshot");
+    expect_busy(cycles, snapshot_cycles, "clearing snapshot", "a plain one");
+    plain_snapshot("plain snapshot behind a clearing one");
+
+    // bits 1 and 2 in one write
+    keep_stream(300);
+    request_snapshot(32'h6, "bits 1 and 2 in one write", SNAPSHOT_READS, counts, cycles);
+    judge_reading(counts, 1, "bits 1 and 2 in one write");
+    expect_busy(cycles, snapshot_cycles, "bits 1 and 2 in one write", "a plain snapshot");
+    plain_snapshot("plain snapshot behind bits 1 and 2");
+
+    // a plain snapshot queued behind a busy one, for the busy time of two
+    keep_stream(300);
+    id = write_ok(ADDR_CONTROL, 32'h2, "plain snapshot");
+    void'(write_ok(ADDR_CONTROL, 32'h2, "plain snapshot queued behind it"));
+    watch_status(1, id, QUEUED_READS, "plain behind plain", queued_snapshot_cycles);
+    read_counts(counts);
+    judge_reading(counts, 0, "plain behind plain");
+    if (queued_snapshot_cycles <= snapshot_cycles)
+      fail($sformatf("a snapshot with one queued took %0d fab cycles, one alone %0d", queued_snapshot_cycles,
+                     snapshot_cycles));
+
+    // plain and clearing queued together behind a busy plain one, in both orders
+    for (int order = 0; order < 2 && !finished; order++) begin
+      keep_stream(300);
+      id = write_ok(ADDR_CONTROL, 32'h2, "busy plain snapshot");
+      void'(write_ok(ADDR_CONTROL, order ? 32'h4 : 32'h2, "first queued snapshot"));
+      void'(write_ok(ADDR_CONTROL, order ? 32'h2 : 32'h4, "second queued snapshot"));
+      watch_status(1, id, QUEUED_READS, "plain and clearing queued together", cycles);
+      expect_busy(cycles, queued_snapshot_cycles, "plain and clearing queued together", "one queued");
+      read_counts(counts);
+      judge_reading(counts, 1, "plain and clearing queued together");
+      plain_snapshot("plain snapshot behind merged requests");
+    end
+
+    // clearing queued behind a busy plain one
+    keep_stream(300);
+    id = write_ok(ADDR_CONTROL, 32'h2, "busy plain snapshot");
+    void'(write_ok(ADDR_CONTROL, 32'h4, "clearing snapshot queued behind it"));
+    watch_status(1, id, QUEUED_READS, "clearing behind plain", cycles);
+    expect_busy(cycles, queued_snapshot_cycles, "clearing behind plain", "one queued");
+    read_counts(counts);
+    judge_reading(counts, 1, "clearing behind plain");
+    plain_snapshot("plain snapshot behind clearing behind plain");
+
+    // plain queued behind a busy clearing one, whose reading is overwritten
+    keep_stream(300);
+    id = write_ok(ADDR_CONTROL, 32'h4, "busy clearing snapshot");
+    void'(write_ok(ADDR_CONTROL, 32'h2, "plain snapshot queued behind it"));
+    watch_status(1, id, QUEUED_READS, "plain behind clearing", cycles);
+    expect_busy(cycles, queued_snapshot_cycles, "plain behind clearing", "one queued");
+    model_unseen_clear(0);
+    read_counts(counts);
+    judge_reading(counts, 0, "plain behind clearing");
+    sym_wait(20);
+    clearing_snapshot("clearing snapshot behind plain behind clearing", SNAPSHOT_READS, cycles);
+    plain_snapshot("plain snapshot after the clearing ones");
+  endtask
+
+  // Fab resets that meet a clearing snapshot queued behind a busy plain one. The reset starts before the busy
+  // one could complete, so the counter registers keep their values. The queued request is dropped, so two plain
+  // snapshots after the reset must both count from the last clear before it.
+  task automatic clear_fab_reset();
+    bit [31:0] kept [2*PAIRS];
+    bit [31:0] counts [2*PAIRS];
+    int id;
+    int id_other;
+    int cycles;
+    int release_edge;
+    for (int offset = 0; offset < 4 && !finished; offset++) begin
+      keep_stream(400);
+      read_counts(kept);
+      id = write_ok(ADDR_CONTROL, 32'h2, "busy plain snapshot");
+      void'(write_ok(ADDR_CONTROL, 32'h4, "clearing snapshot queued before a fab reset"));
+      id_other = bus(0, 2'b10, 1, 12'h800, 3'd2, 32'hFFFF_FFFF, 0, 0, 0, "other slave", 3, offset, 5);
+      sync_bus();
+      if (result_accept[id_other] + 1 - result_accept[id] >= snapshot_cycles)
+        fail($sformatf("fab reset %0d fab cycles after the busy snapshot, which ends after %0d",
+                       result_accept[id_other] + 1 - result_accept[id], snapshot_cycles));
+      wait_fab_running();
+      poll_status(1, "snapshot across a fab reset", 0);
+      read_counts(counts);
+      expect_counts_same(counts, kept, "counter registers after a fab reset");
+      plain_snapshot("first plain snapshot after a dropped clear");
+      sym_wait(30);
+      plain_snapshot("second plain snapshot after a dropped clear");
+    end
+
+    // A CONTROL[2] write in the first cycle after a fab reset, with the bus idle and then with a plain snapshot
+    // cut by the reset.
+    for (int cut = 0; cut < 2 && !finished; cut++) begin
+      keep_stream(400);
+      if (cut) begin
+        void'(write_ok(ADDR_CONTROL, 32'h2, "plain snapshot cut by a fab reset"));
+        sync_bus();
+      end
+      @(posedge fab_clk);
+      fab_reset_left = 4;
+      fab_wait(2);
+      id = write_ok(ADDR_CONTROL, 32'h4, "CONTROL[2] in the first cycle after a fab reset");
+      while ((fab_release_edge < 0 || fab_reset_left > 0) && !finished)
+        @(posedge fab_clk);
+      release_edge = fab_release_edge;
+      watch_status(1, id, QUEUED_READS, "CONTROL[2] in the first cycle after a fab reset", cycles);
+      if (result_accept[id] != release_edge + 1)
+        fail($sformatf("CONTROL[2] accepted at fab edge %0d, the first cycle after reset ends at edge %0d",
+                       result_accept[id], release_edge + 1));
+      if (cycles < 0)
+        poll_status(1, "CONTROL[2] in the first cycle after a fab reset", 0);
+      read_counts(counts);
+      judge_reading(counts, 1, "CONTROL[2] in the first cycle after a fab reset");
+      sym_wait(20);
+      plain_snapshot("plain snapshot behind CONTROL[2] after a fab reset");
+    end
+  endtask
+
+  // A copy taken from the restart of the stream holds no event yet.
+  function automatic void expect_restart_copy(bit [31:0] counts [2*PAIRS], string what);
+    if (!counts_all_zero(counts))
+      fail($sformatf("%s: counters read%s, expected zero from the restart", what, counts_text(counts)));
+  endfunction
+
+  // Sym resets that meet a clearing snapshot. Each restarts the stream from slot 0, and the detectors give no
+  // event for a latency after it, so a copy taken from the restart reads zero.
+  task automatic clear_sym_reset();
+    bit [31:0] counts [2*PAIRS];
+    int status_reads [3];
+    int id;
+    int cycles;
+    real offset;
+    int first_cycle_writes;
+    int lengths [6];
+    int gaps [6];
+
+    // clearing snapshot written during a sym reset
+    keep_stream(400);
+    @(posedge sym_clk);
+    sym_reset_left = 60;
+    stream_armed = 1;
+    model_restart();
+    sym_wait(4);
+    void'(write_ok(ADDR_CONTROL, 32'h4, "clearing snapshot during sym reset"));
+    for (int i = 0; i < 3; i++)
+      status_reads[i] = read_any(ADDR_STATUS, "STATUS during sym reset", 2);
+    sync_bus();
+    for (int i = 0; i < 3; i++)
+      if (result_sym_reset_left[status_reads[i]] > 8 && result_data[status_reads[i]][2:0] !== 3'b110)
+        fail($sformatf("STATUS reads %h during sym reset with a clearing snapshot waiting, expected 6",
+                       result_data[status_reads[i]]));
+    if (result_sym_reset_left[status_reads[2]] <= 8)
+      fail("sym reset too short for the STATUS reads");
+    while (sym_rst_n !== 1'b1 && !finished)
+      @(posedge sym_clk);
+    poll_status(1, "clearing snapshot after sym reset", 0);
+    read_counts(counts);
+    expect_restart_copy(counts, "clearing snapshot after sym reset");
+    wait_slot(latency_reference + 60);
+    plain_snapshot("plain snapshot after a clear behind a sym reset");
+
+    // sym reset 2 to 8 cycles after a clearing snapshot was written: its copy came before or after the reset
+    for (int delay = 0; delay < 8 && !finished; delay += 2) begin
+      keep_stream(400);
+      sym_wait(40);
+      void'(write_ok(ADDR_CONTROL, 32'h4, "clearing snapshot before a sym reset"));
+      sync_bus();
+      sym_wait(delay);
+      model_save();
+      sym_reset(6, 1);
+      model_restart();
+      poll_status(1, "clearing snapshot across a sym reset", 0);
+      read_counts(counts);
+      if (counts_all_zero(counts))
+        $display("sym reset %0d cycles after a clearing snapshot: the copy came after the reset", delay + 2);
+      else begin
+        model_restore();
+        judge_reading(counts, 1, "clearing snapshot across a sym reset");
+        model_restart();
+        $display("sym reset %0d cycles after a clearing snapshot: the copy came before the reset", delay + 2);
+      end
+      wait_slot(latency_reference + 60);
+      plain_snapshot("plain snapshot after a clearing snapshot across a sym reset");
+    end
+
+    // CONTROL[2] near the end of a sym reset. Started at a fab edge, a reset of 'length' cycles and a write
+    // behind 'gap' idle cycles put the accepting edge 0.8 + 2 gap - length sym cycles after the end of the
+    // reset, so these pairs go from 3.2 cycles before it to 2.8 after.
+    lengths = '{6, 6, 6, 6, 7, 7};
+    gaps = '{1, 2, 3, 4, 3, 4};
+    first_cycle_writes = 0;
+    for (int i = 0; i < 6 && !finished; i++) begin
+      keep_stream(400);
+      sync_bus();
+      @(posedge fab_clk);
+      sym_reset_left = lengths[i];
+      stream_armed = 1;
+      model_restart();
+      id = write_ok(ADDR_CONTROL, 32'h4, "CONTROL[2] near the end of a sym reset", gaps[i]);
+      sync_bus();
+      while (sym_rst_n !== 1'b1 && !finished)
+        @(posedge sym_clk);
+      @(posedge sym_clk);
+      offset = (result_accept_time[id] - sym_release_time) / sym_period;
+      if (offset >= 0.0 && offset < 1.0)
+        first_cycle_writes++;
+      poll_status(1, "CONTROL[2] near the end of a sym reset", 0);
+      read_counts(counts);
+      expect_restart_copy(counts, $sformatf("CONTROL[2] %0.1f sym cycles after the end of a sym reset", offset));
+      $display("clear: CONTROL[2] accepted %0.1f sym cycles after the end of a sym reset", offset);
+    end
+    if (first_cycle_writes == 0)
+      fail("no CONTROL[2] write was accepted in the first cycle after a sym reset");
+    wait_slot(latency_reference + 60);
+    plain_snapshot("plain snapshot after CONTROL[2] writes at the end of sym resets");
+  endtask
+
+  task automatic test_clear();
+    int cycles;
+    clear_carry();
+    clear_totals();
+    load_case("workload");
+    build_prefix_counts(0);
+    start_stream(0);
+    model_restart();
+    wait_first_output();
+    clear_meeting();
+    clear_fab_reset();
+    clear_sym_reset();
+    keep_stream(200);
+    clear_totals_reset();
+    wait_stream_done();
+    clearing_snapshot("clearing snapshot after workload", SNAPSHOT_READS, cycles);
+    plain_snapshot("plain snapshot after workload");
+    $display("clear: one snapshot alone takes %0d fab cycles, one with another queued %0d", snapshot_cycles,
+             queued_snapshot_cycles);
+  endtask
+
   // MAIN SEQUENCE
   real watchdog_ns;
   bit started = 1'b0;
@@ -1564,7 +2136,8 @@ module sova_top_tb;
     if (!$value$plusargs("period_ns=%f", sym_period))
       sym_period = 1.25;
     fab_period = 2.0 * sym_period;
-    watchdog_ns = real'(test_name == "saturation" ? LONG_WATCHDOG_CYCLES : WATCHDOG_CYCLES) * sym_period;
+    watchdog_ns = real'(test_name == "saturation" ? LONG_WATCHDOG_CYCLES
+                        : test_name == "clear" ? CLEAR_WATCHDOG_CYCLES : WATCHDOG_CYCLES) * sym_period;
 
     // fab_clk starts 0.3 sym periods late, so that no edges of the two clocks coincide
     fork
@@ -1587,7 +2160,7 @@ module sova_top_tb;
 
     started = 1;
     if (!(test_name inside {"workload", "gaps", "saturation", "powerup", "sym_reset", "fab_reset", "commit", "ahb",
-                         "window_edge", "reliability_edge", "stress"}))
+                         "window_edge", "reliability_edge", "stress", "clear"}))
       finish_bench($sformatf("unknown test %s", test_name));
   end
 
@@ -1675,4 +2248,12 @@ module sova_top_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "clear") begin
+      test_clear();
+      end_test();
+    end
+  end
+
 endmodule
