# ============================================================================
# tb.patch  Hold checks on the design's own snapshot responses
# ============================================================================

diff -ru a/tb/tucana_mic_tb.sv b/tb/tucana_mic_tb.sv
--- a/tb/tucana_mic_tb.sv	2026-12-26 23:38:56.857220220 +0000
+++ b/tb/tucana_mic_tb.sv	2026-12-26 23:41:29.637663284 +0000
@@ -44,6 +44,18 @@
   localparam integer OUTPUT_SEARCH   = 128;
   localparam integer MIN_USE_WINDOWS = 64;
 
+  // Register word addresses that the hold checks follow
+  localparam [9:0]   WORD_ENABLE     = 10'd0;
+  localparam [9:0]   WORD_COMMIT     = 10'd10;
+  localparam [9:0]   WORD_SNAPSHOT   = 10'd11;
+  localparam [9:0]   WORD_HOLD       = 10'd13;
+  localparam [9:0]   WORD_ESTIMATE0  = 10'd16;
+
+  // Applied set as the hold checks know it
+  localparam integer SET_UNKNOWN     = 0;
+  localparam integer SET_HELD        = 1;
+  localparam integer SET_DISABLED    = 2;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -115,6 +127,13 @@
   reg [31:0]  apb_rdata   [0:MAX_LINES-1];
   integer     apb_lines;
 
+  // Responses of the design, for the hold checks
+  reg         apb_done    [0:MAX_LINES-1];
+  reg         apb_seen_error [0:MAX_LINES-1];
+  reg [31:0]  apb_seen_rdata [0:MAX_LINES-1];
+  integer     held_pairs_needed;
+  integer     disabled_snapshots_needed;
+
   string      test_name;
   string      case_dir;
   real        period_ns;
@@ -658,6 +677,9 @@
     if (apb_kind[line_index] == KIND_READ) begin
       apb_check(line_index, ready_edge, "prdata", apb_rdata[line_index], prdata);
     end
+    apb_done[line_index]       = 1'b1;
+    apb_seen_error[line_index] = pslverr;
+    apb_seen_rdata[line_index] = prdata;
     checked_transfers = checked_transfers + 1;
 
     wait_until(pclk_drive_time(ready_edge + 1));
@@ -949,6 +971,140 @@
   endtask
 
   // ==========================================================================
+  // Estimate hold
+  // ==========================================================================
+
+  // Interface specification, HOLD register: while a committed set with the
+  // enable and HOLD set is applied, every estimate keeps its value, so two
+  // snapshots taken after that commit read the same estimates. After a commit
+  // with the enable clear every estimate is zero. An APB reset leaves the
+  // applied set in force. These follow the design's own responses, apart from
+  // the model's vectors; a later commit of any outcome or a core reset ends
+  // what is known.
+  function automatic bit core_reset_between(input time first, input time last);
+    for (longint n = first / CLK_PERIOD; n <= last / CLK_PERIOD + 1 && n < core_edges; n++) begin
+      if (!core_reset[n]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic check_hold;
+    reg        staged_enable;
+    reg        staged_hold;
+    integer    applied;
+    time       applied_time;
+    integer    snapshot_line;
+    reg [3:0]  snapshot_read;
+    reg [15:0] snapshot_value [0:3];
+    reg [15:0] held_value     [0:3];
+    integer    held_line;
+    integer    held_pairs;
+    integer    disabled_snapshots;
+    reg [9:0]  word;
+    time       snapshot_time;
+
+    staged_enable      = 1'b0;
+    staged_hold        = 1'b0;
+    applied            = SET_UNKNOWN;
+    applied_time       = 0;
+    snapshot_line      = -1;
+    snapshot_read      = 4'b0000;
+    held_line          = -1;
+    held_pairs         = 0;
+    disabled_snapshots = 0;
+    for (int i = 0; i < apb_lines; i++) begin
+      word = apb_addr[i][11:2];
+
+      // APB reset: staging and ESTIMATE registers to their reset values
+      if (apb_kind[i] == KIND_PRESETN) begin
+        if (apb_data[i][0] == 1'b0) begin
+          staged_enable = 1'b0;
+          staged_hold   = 1'b0;
+          snapshot_line = -1;
+        end
+        continue;
+      end
+
+      if (apb_kind[i] == KIND_WRITE && word == WORD_COMMIT) begin
+        applied   = SET_UNKNOWN;
+        held_line = -1;
+        if (!apb_lost[i] && apb_done[i] && !apb_seen_error[i]) begin
+          applied      = !staged_enable ? SET_DISABLED : staged_hold ? SET_HELD : SET_UNKNOWN;
+          applied_time = pclk_drive_time(apb_edge[i]);
+        end
+        continue;
+      end
+      if (apb_lost[i] || !apb_done[i] || apb_seen_error[i]) begin
+        if (word == WORD_SNAPSHOT) begin
+          snapshot_line = -1;
+        end
+        continue;
+      end
+
+      // Staging copy of the enable and HOLD
+      if (apb_kind[i] == KIND_WRITE && word == WORD_ENABLE) begin
+        staged_enable = apb_data[i][0];
+      end
+      if (apb_kind[i] == KIND_WRITE && word == WORD_HOLD) begin
+        staged_hold = apb_data[i][0];
+      end
+      if (apb_kind[i] == KIND_WRITE && word == WORD_SNAPSHOT) begin
+        snapshot_line = i;
+        snapshot_read = 4'b0000;
+      end
+
+      // The four ESTIMATE reads after a snapshot
+      if (apb_kind[i] == KIND_READ && snapshot_line >= 0 &&
+          word >= WORD_ESTIMATE0 && word < WORD_ESTIMATE0 + 4) begin
+        snapshot_value[word - WORD_ESTIMATE0] = apb_seen_rdata[i][15:0];
+        snapshot_read[word - WORD_ESTIMATE0]  = 1'b1;
+        if (snapshot_read != 4'b1111) begin
+          continue;
+        end
+        snapshot_time = pclk_drive_time(apb_edge[i]);
+        if (applied != SET_UNKNOWN && core_reset_between(applied_time, snapshot_time)) begin
+          applied   = SET_UNKNOWN;
+          held_line = -1;
+        end
+        if (applied == SET_DISABLED) begin
+          if ({snapshot_value[0], snapshot_value[1], snapshot_value[2], snapshot_value[3]} != 64'b0) begin
+            protocol_error($sformatf("hold: snapshot at pclk edge %0d reads %04h %04h %04h %04h with the enable committed clear",
+                                     apb_edge[snapshot_line], snapshot_value[0], snapshot_value[1],
+                                     snapshot_value[2], snapshot_value[3]));
+          end
+          disabled_snapshots = disabled_snapshots + 1;
+        end
+        if (applied == SET_HELD) begin
+          if (held_line >= 0) begin
+            for (int l = 0; l < 4; l++) begin
+              if (snapshot_value[l] != held_value[l]) begin
+                protocol_error($sformatf("hold: level %0d of the snapshot at pclk edge %0d reads %04h, the snapshot at pclk edge %0d under the same held set %04h",
+                                         l, apb_edge[snapshot_line], snapshot_value[l],
+                                         apb_edge[held_line], held_value[l]));
+              end
+            end
+            held_pairs = held_pairs + 1;
+          end
+          held_line = snapshot_line;
+          for (int l = 0; l < 4; l++) begin
+            held_value[l] = snapshot_value[l];
+          end
+        end
+        snapshot_line = -1;
+      end
+    end
+
+    $display("hold checks: %0d snapshot pairs under a held set, %0d snapshots with the enable clear",
+             held_pairs, disabled_snapshots);
+    if (held_pairs < held_pairs_needed || disabled_snapshots < disabled_snapshots_needed) begin
+      protocol_error($sformatf("hold: %0d held pairs and %0d disabled snapshots, at least %0d and %0d needed",
+                               held_pairs, disabled_snapshots, held_pairs_needed, disabled_snapshots_needed));
+    end
+  endtask
+
+  // ==========================================================================
   // Tile port runs
   // ==========================================================================
 
@@ -1526,6 +1682,12 @@
     if (!$value$plusargs("cases=%s", case_dir)) begin
       case_dir = "tests/cases";
     end
+    if (!$value$plusargs("held_pairs=%d", held_pairs_needed)) begin
+      held_pairs_needed = 0;
+    end
+    if (!$value$plusargs("disabled_snapshots=%d", disabled_snapshots_needed)) begin
+      disabled_snapshots_needed = 0;
+    end
     if (error_count() != 0) begin
       finish_run();
     end
@@ -1555,6 +1717,9 @@
       finish_run();
     end
     $display("test %s: %0d core edges, %0d APB lines", test_name, core_edges, apb_lines);
+    for (int i = 0; i < apb_lines; i++) begin
+      apb_done[i] = 1'b0;
+    end
     measure_estimate = (test_name == "workload");
 
     // Watchdog on simulated time
@@ -1588,6 +1753,7 @@
       watch_apb();
     join_none
     wait (drivers_done == 3);
+    check_hold();
 
     if (test_name == "workload") begin
       report_figures();
