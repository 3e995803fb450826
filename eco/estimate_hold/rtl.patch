# ============================================================================
# rtl.patch  HOLD register, release 1.2 estimate hold
# ============================================================================

diff -ru a/rtl/mic_apb.v b/rtl/mic_apb.v
--- a/rtl/mic_apb.v	2026-12-26 23:33:26.964679500 +0000
+++ b/rtl/mic_apb.v	2026-12-26 23:33:27.197198155 +0000
@@ -25,7 +25,8 @@
   output wire [47:0] staging_level,
   output wire [11:0] staging_gain_value,
   output wire [11:0] staging_gain_rate,
-  output wire        staging_enable
+  output wire        staging_enable,
+  output wire        staging_hold
 );
 
   // Register word addresses
@@ -42,6 +43,7 @@
   localparam [9:0] ADDRESS_COMMIT     = 10'd10;
   localparam [9:0] ADDRESS_SNAPSHOT   = 10'd11;
   localparam [9:0] ADDRESS_STATUS     = 10'd12;
+  localparam [9:0] ADDRESS_HOLD       = 10'd13;
   localparam [9:0] ADDRESS_ESTIMATE0  = 10'd16;
   localparam [9:0] ADDRESS_ESTIMATE1  = 10'd17;
   localparam [9:0] ADDRESS_ESTIMATE2  = 10'd18;
@@ -69,21 +71,25 @@
   wire        commit_hit;
   wire        snapshot_hit;
   wire        status_hit;
+  wire        hold_hit;
   wire        estimate_hit;
   wire        handshake_write;
   wire        access_error;
   wire        staging_write;
+  wire        hold_write;
   wire        commit_done;
   wire        snapshot_done;
   wire        load_estimate;
   wire        prdata_clk;
   wire        estimate_clk;
+  wire        hold_clk;
   wire [9:0]  staging_clk;
   reg  [31:0] read_data;
 
   reg         commit_wait;
   reg         snapshot_wait;
   reg         enable_register;
+  reg         hold_register;
   reg  [11:0] threshold0;
   reg  [11:0] threshold1;
   reg  [11:0] threshold2;
@@ -132,11 +138,13 @@
   assign commit_hit      = (word_address == ADDRESS_COMMIT);
   assign snapshot_hit    = (word_address == ADDRESS_SNAPSHOT);
   assign status_hit      = (word_address == ADDRESS_STATUS);
+  assign hold_hit        = (word_address == ADDRESS_HOLD);
   assign estimate_hit    = (word_address[9:2] == ADDRESS_ESTIMATE0[9:2]);
   assign handshake_write = pwrite & (commit_hit | snapshot_hit);
-  assign access_error    = ~(staging_hit | commit_hit | snapshot_hit | status_hit | estimate_hit)
+  assign access_error    = ~(staging_hit | hold_hit | commit_hit | snapshot_hit | status_hit | estimate_hit)
                          | (pwrite & (status_hit | estimate_hit));
   assign staging_write   = decode & pwrite & staging_hit;
+  assign hold_write      = decode & pwrite & hold_hit;
 
   // Handshake completion, a core reset taking precedence
   assign commit_done     = commit_wait & core_running & (commit_ack_sync == commit_request);
@@ -157,6 +165,7 @@
       ADDRESS_GAIN_VALUE: read_data = {20'd0, gain_value};
       ADDRESS_GAIN_RATE:  read_data = {20'd0, gain_rate};
       ADDRESS_STATUS:     read_data = {31'd0, ~core_running};
+      ADDRESS_HOLD:       read_data = {31'd0, hold_register};
       ADDRESS_ESTIMATE0:  read_data = {16'd0, estimate0};
       ADDRESS_ESTIMATE1:  read_data = {16'd0, estimate1};
       ADDRESS_ESTIMATE2:  read_data = {16'd0, estimate2};
@@ -382,11 +391,28 @@
   end
 
   assign staging_enable     = enable_register;
+  assign staging_hold       = hold_register;
   assign staging_threshold  = {threshold2, threshold1, threshold0};
   assign staging_level      = {level3, level2, level1, level0};
   assign staging_gain_value = gain_value;
   assign staging_gain_rate  = gain_rate;
 
+  // HOLD, a staging register at an offset of its own
+  mic_clock_gate u_gate_hold (
+    .clk       (pclk),
+    .enable    (~apb_reset_n | hold_write),
+    .scan_en   (scan_en),
+    .gated_clk (hold_clk)
+  );
+
+  always @(posedge hold_clk) begin
+    if (!apb_reset_n) begin
+      hold_register <= 1'b0;
+    end else begin
+      hold_register <= pwdata[0];
+    end
+  end
+
   // ESTIMATE copy, a qualified crossing of the core's snapshot register
   mic_clock_gate u_gate_estimate (
     .clk       (pclk),
diff -ru a/rtl/mic_config.v b/rtl/mic_config.v
--- a/rtl/mic_config.v	2026-12-26 23:33:26.964899367 +0000
+++ b/rtl/mic_config.v	2026-12-26 23:33:27.198404445 +0000
@@ -14,6 +14,7 @@
   input  wire [11:0] staging_gain_value,
   input  wire [11:0] staging_gain_rate,
   input  wire        staging_enable,
+  input  wire        staging_hold,
   input  wire        window_boundary,
   input  wire        level3_loaded,
   input  wire [63:0] est_all,
@@ -25,6 +26,7 @@
   output reg  [11:0] cfg_gain_value,
   output reg  [11:0] cfg_gain_rate,
   output reg         cfg_enable,
+  output reg         cfg_hold,
   output reg         cfg_change
 );
 
@@ -53,6 +55,7 @@
   reg  [11:0] next_gain_value;
   reg  [11:0] next_gain_rate;
   reg         next_enable;
+  reg         next_hold;
 
   // Crossings from the APB block
   mic_sync u_sync_commit (
@@ -126,6 +129,7 @@
     next_gain_value <= staging_gain_value;
     next_gain_rate  <= staging_gain_rate;
     next_enable     <= staging_enable;
+    next_hold       <= staging_hold;
   end
 
   // Shadow set
@@ -143,12 +147,14 @@
       cfg_gain_value <= DEFAULT_GAIN_VALUE;
       cfg_gain_rate  <= DEFAULT_GAIN_RATE;
       cfg_enable     <= 1'b0;
+      cfg_hold       <= 1'b0;
     end else begin
       cfg_threshold  <= next_threshold;
       cfg_level      <= next_level;
       cfg_gain_value <= next_gain_value;
       cfg_gain_rate  <= next_gain_rate;
       cfg_enable     <= next_enable;
+      cfg_hold       <= next_hold;
     end
   end
 
diff -ru a/rtl/mic_kalman.v b/rtl/mic_kalman.v
--- a/rtl/mic_kalman.v	2026-12-26 23:33:26.965130267 +0000
+++ b/rtl/mic_kalman.v	2026-12-26 23:33:27.199891519 +0000
@@ -14,6 +14,7 @@
   input  wire [11:0] set_gain_value,
   input  wire [11:0] set_gain_rate,
   input  wire        set_enable,
+  input  wire        set_hold,
   output wire [15:0] est_value,
   output wire [1:0]  est_level,
   output wire        est_valid,
@@ -24,7 +25,7 @@
   genvar l;
 
   // ==========================================================================
-  // Gains and enable
+  // Gains, enable and hold
   // ==========================================================================
 
   // The pending copy takes the set that sliced the window ending at this
@@ -52,20 +53,24 @@
   reg [11:0] pending_gain_value_q;
   reg [11:0] pending_gain_rate_q;
   reg        pending_enable_q;
+  reg        pending_hold_q;
   reg [11:0] active_gain_value_q;
   reg [11:0] active_gain_rate_q;
   reg        active_enable_q;
+  reg        active_hold_q;
 
   always @(posedge pending_clk) begin
     pending_gain_value_q <= set_gain_value;
     pending_gain_rate_q  <= set_gain_rate;
     pending_enable_q     <= set_enable;
+    pending_hold_q       <= set_hold;
   end
 
   always @(posedge active_clk) begin
     active_gain_value_q <= pending_gain_value_q;
     active_gain_rate_q  <= pending_gain_rate_q;
     active_enable_q     <= pending_enable_q;
+    active_hold_q       <= pending_hold_q;
   end
 
   // ==========================================================================
@@ -564,10 +569,10 @@
 
   wire [15:0] update_rate  = rate_clip ? {rate_sum[21], {15{~rate_sum[21]}}} : rate_sum[15:0];
 
-  // Enable low clears every level, and an empty level keeps its state
+  // Enable low clears every level, and an empty level or a hold keeps its state
   assign new_value   = active_enable_q ? update_value : 16'd0;
   assign new_rate    = active_enable_q ? update_rate : 16'd0;
-  assign state_write = product_valid_q & (~product_empty_q | ~active_enable_q);
+  assign state_write = product_valid_q & ((~product_empty_q & ~active_hold_q) | ~active_enable_q);
 
   wire [15:0] estimate = state_write ? new_value : old_value;
 
diff -ru a/rtl/tucana_mic.v b/rtl/tucana_mic.v
--- a/rtl/tucana_mic.v	2026-12-26 23:33:26.965721013 +0000
+++ b/rtl/tucana_mic.v	2026-12-26 23:33:39.441569852 +0000
@@ -55,11 +55,13 @@
   wire [11:0]  staging_gain_value;
   wire [11:0]  staging_gain_rate;
   wire         staging_enable;
+  wire         staging_hold;
   wire [35:0]  cfg_threshold;
   wire [47:0]  cfg_level;
   wire [11:0]  cfg_gain_value;
   wire [11:0]  cfg_gain_rate;
   wire         cfg_enable;
+  wire         cfg_hold;
   wire         cfg_change;
 
   // Accumulators and estimates
@@ -398,6 +400,7 @@
     .set_gain_value  (cfg_gain_value),
     .set_gain_rate   (cfg_gain_rate),
     .set_enable      (cfg_enable),
+    .set_hold        (cfg_hold),
     .est_value       (est_value),
     .est_level       (est_level),
     .est_valid       (est_valid),
@@ -430,6 +433,7 @@
     .staging_gain_value (staging_gain_value),
     .staging_gain_rate  (staging_gain_rate),
     .staging_enable     (staging_enable),
+    .staging_hold       (staging_hold),
     .window_boundary    (word_last),
     .level3_loaded      (level3_loaded),
     .est_all            (est_all),
@@ -441,6 +445,7 @@
     .cfg_gain_value     (cfg_gain_value),
     .cfg_gain_rate      (cfg_gain_rate),
     .cfg_enable         (cfg_enable),
+    .cfg_hold           (cfg_hold),
     .cfg_change         (cfg_change)
   );
 
@@ -468,7 +473,8 @@
     .staging_level      (staging_level),
     .staging_gain_value (staging_gain_value),
     .staging_gain_rate  (staging_gain_rate),
-    .staging_enable     (staging_enable)
+    .staging_enable     (staging_enable),
+    .staging_hold       (staging_hold)
   );
 
   // Output port registers, valid from tile 0 since every tile's is equal
