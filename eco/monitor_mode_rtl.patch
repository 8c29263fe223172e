--- a/rtl/rrm.sv
+++ b/rtl/rrm.sv
@@ -127,6 +127,7 @@
   logic [10:0]                          walk_addr;
   logic                                 config_hold_ahead;
   logic                                 config_steal;
+  logic                                 monitor;
   logic [SHARDS-1:0][EPOCH_BITS-1:0]    shard_epoch;
 
   // reorder buffer and verdicts
@@ -258,6 +259,7 @@
     .policy_window  (ing_policy_word[18:16]),
     .policy_action  (ing_policy_word[20:19]),
     .decide_tag     (decide_tag),
+    .monitor        (monitor),
     .decide_valid   (ing_decide_valid),
     .decide_lookup  (ing_decide_lookup),
     .decide_class   (ing_decide_class),
@@ -343,6 +345,7 @@
     .policy_window  (egr_policy_word[18:16]),
     .policy_action  (egr_policy_word[20:19]),
     .decide_tag     ('0),
+    .monitor        (1'b0),
     .decide_valid   (egr_decide_valid),
     .decide_lookup  (egr_decide_lookup),
     .decide_class   (egr_decide_class),
@@ -400,7 +403,8 @@
     .walk_write             (walk_write),
     .walk_addr              (walk_addr),
     .ingress_hold_ahead     (config_hold_ahead),
-    .egress_steal           (config_steal)
+    .egress_steal           (config_steal),
+    .monitor                (monitor)
   );
 
   rrm_epoch #(
--- a/rtl/rrm_config.sv
+++ b/rtl/rrm_config.sv
@@ -41,7 +41,8 @@
   output logic                  walk_write,
   output logic [10:0]           walk_addr,
   output logic                  ingress_hold_ahead,
-  output logic                  egress_steal
+  output logic                  egress_steal,
+  output logic                  monitor
 );
 
   localparam int QUEUE = 4;
@@ -56,6 +57,7 @@
   localparam logic [15:0] TARGET_EPOCH = 16'd2;
   localparam logic [15:0] TARGET_SWEEP = 16'd3;
   localparam logic [15:0] TARGET_PENDING = 16'd4;
+  localparam logic [15:0] TARGET_MODE = 16'd5;
 
   // pending-change states
   localparam logic [1:0] MATURE_IDLE = 2'd0;
@@ -88,6 +90,8 @@
   logic [11:0]                   stage5_index;
   logic [31:0]                   stage5_data;
   logic [38:0]                   stage5_flip;
+  logic                          stage5_mode;
+  logic                          mode_ok;
   logic [29:0]                   word_q;
   logic                          double_q;
   logic [31:0]                   answer_next;
@@ -282,12 +286,13 @@
       TARGET_CLASS: read_data = {10'd0, class_read_entry};
       TARGET_EPOCH: read_data = {2'd0, epoch_length};
       TARGET_SWEEP: read_data = {27'd0, sweep_interval};
+      TARGET_MODE: read_data = {29'd0, monitor};
       default: read_data = {27'd0, pending_count};
     endcase
   end
 
   always_comb begin
-    if (request_error) begin
+    if (request_error && !mode_ok) begin
       answer_next = {WORD_ERROR, 30'd0};
     end else if (busy) begin
       answer_next = {WORD_BUSY, 30'd0};
@@ -411,6 +416,23 @@
 
   assign epoch_restart = act_valid & act_epoch;
 
+  // Mode register. Its target and index are compared a stage early, so that a mode packet
+  // leaves the error, busy and write-accept logic of the other targets as it was, and it is
+  // written at the decode stage, where the dispatch applies it to the keys in packet order.
+  always_ff @(posedge clk) begin
+    stage5_mode <= (stage4_target == TARGET_MODE) & (stage4_index == 12'd0);
+  end
+
+  assign mode_ok = stage5_mode & (is_write | is_read);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      monitor <= 1'b0;
+    end else if (stage5_valid && is_write && stage5_mode) begin
+      monitor <= stage5_data[0];
+    end
+  end
+
   // pending-change queue entries
   for (genvar i = 0; i < QUEUE; i++) begin : g_queue
     logic        entry_clk;
--- a/rtl/rrm_dispatch.sv
+++ b/rtl/rrm_dispatch.sv
@@ -14,6 +14,7 @@
   input  logic [2:0]                          policy_window,
   input  logic [1:0]                          policy_action,
   input  logic [TAG_BITS-1:0]                 decide_tag,
+  input  logic                                monitor,
   output logic                                decide_valid,
   output logic                                decide_lookup,
   output logic [CLASS_BITS-1:0]               decide_class,
@@ -121,7 +122,8 @@
     result_class <= check_class;
     result_action <= policy_action;
     decide_class <= result_class;
-    decide_action <= result_action;
+    // monitor mode turns a drop (1) into pass-and-mark (3)
+    decide_action <= {result_action[1] | (monitor & result_action[0]), result_action[0]};
   end
 
   // hub register
