--- a/rtl/colne_hte.sv
+++ b/rtl/colne_hte.sv
@@ -97,9 +97,11 @@
   logic [31:0]  bist_cycles;
   logic [172:0] bist_status;
 
+  // The BIST run level is synchronized through a core reset too, so that a level left set after
+  // a run does not look like a new rising edge when the reset ends.
   sync_2ff #(.WIDTH(1)) u_bist_run_sync (
     .clk (clk),
-    .rst (rst),
+    .rst (1'b0),
     .d   (bist_run_tck),
     .q   (bist_run)
   );
@@ -401,6 +403,8 @@
   logic [NUM_SUB-1:0][BUCKET_W-1:0] cmd_bucket;
   logic [SOURCE_W-1:0]              cmd_source;
   logic                             lrn_pending;
+  logic                             lrn_hashing;
+  logic                             mv_abandon;
   logic                             cam_full;
   logic                             engine_idle;
   logic                             mv_done;
@@ -443,7 +447,8 @@
     .cmd_action   (cmd_action),
     .cmd_bucket   (cmd_bucket),
     .cmd_source   (cmd_source),
-    .lrn_pending  (lrn_pending)
+    .lrn_pending  (lrn_pending),
+    .lrn_hashing  (lrn_hashing)
   );
 
   insert_engine #(.CAM_DEPTH(CAM_DEPTH), .SOURCE_W(SOURCE_W)) u_engine (
@@ -460,6 +465,7 @@
     .cmd_bucket      (cmd_bucket),
     .cmd_source      (cmd_source),
     .lrn_pending     (lrn_pending),
+    .mv_abandon      (mv_abandon),
     .lrn_rsp_valid   (lrn_rsp_valid),
     .lrn_rsp_status  (lrn_rsp_status),
     .mnt_valid       (mnt_valid),
@@ -521,7 +527,9 @@
     .rebal_en      (rebal_en),
     .rebal_idle    (rebal_idle),
     .lrn_valid     (lrn_valid),
+    .lrn_hashing   (lrn_hashing),
     .engine_idle   (engine_idle),
+    .bist_active   (bist_active),
     .cam_valid_vec (cam_valid_vec),
     .cam_rd_index  (cam_rd_index),
     .cam_rd_entry  (cam_rd_entry),
@@ -541,7 +549,8 @@
     .mv_action     (mv_action),
     .mv_source     (mv_source),
     .mv_done       (mv_done),
-    .mv_moved      (mv_moved)
+    .mv_moved      (mv_moved),
+    .mv_abandon    (mv_abandon)
   );
 
   // APB REGISTERS
--- a/rtl/insert_engine.sv
+++ b/rtl/insert_engine.sv
@@ -23,6 +23,7 @@
   input  logic [NUM_SUB-1:0][BUCKET_W-1:0]  cmd_bucket,
   input  logic [SOURCE_W-1:0]               cmd_source,
   input  logic                              lrn_pending,
+  input  logic                              mv_abandon,
 
   // RESPONSES
   output logic                              lrn_rsp_valid,
@@ -561,7 +562,7 @@
         CMD_MOVE: begin
           next_wr_sub  = target_sub;
           next_wr_slot = used[target_sub][0];
-          if (target_found && !lrn_pending) begin
+          if (target_found && !lrn_pending && !mv_abandon) begin
             next_count_en[target_sub]   = 1'b1;
             next_count_mask[target_sub] = used[target_sub][0] ? 2'b10 : 2'b01;
             next_count_data[target_sub] = used[target_sub][0] ? 2'b10 : 2'b01;
--- a/rtl/learn_front.sv
+++ b/rtl/learn_front.sv
@@ -30,7 +30,8 @@
   output logic [ACTION_W-1:0]              cmd_action,
   output logic [NUM_SUB-1:0][BUCKET_W-1:0] cmd_bucket,
   output logic [SOURCE_W-1:0]              cmd_source,
-  output logic                             lrn_pending
+  output logic                             lrn_pending,
+  output logic                             lrn_hashing
 );
 
   // Command codes towards the engine
@@ -136,6 +137,8 @@
   assign cmd_source = queue[0].source;
 
   // PENDING LEARNING COMMANDS
+  assign lrn_hashing = in_valid & (in_op != CMD_MOVE);
+
   assign lrn_pending = lrn_valid
                      | (in_valid & (in_op != CMD_MOVE))
                      | ((queue_count != 2'd0) & (queue[0].op != CMD_MOVE))
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -127,7 +127,6 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       state_q   <= STATE_IDLE;
-      armed_q   <= 1'b1;
       element_q <= 3'd0;
       address_q <= 8'd0;
       op_q      <= 3'd0;
@@ -137,15 +136,11 @@
       done_q    <= 1'b0;
     end else begin
       end_q <= 1'b0;
-      if (!bist_run) begin
-        armed_q <= 1'b1;
-      end
 
       case (state_q)
         STATE_IDLE: begin
           if (start) begin
             state_q   <= STATE_RUN;
-            armed_q   <= 1'b0;
             element_q <= 3'd0;
             address_q <= 8'd0;
             op_q      <= 3'd0;
@@ -199,6 +194,19 @@
     end
   end
 
+  // ARMING
+  // The arm state has no reset, so that a core reset after a run has ended starts no new run
+  // while BIST_RUN is still set. It is cleared by the end of a run with BIST_RUN still high,
+  // which is a normal end, and set again while BIST_RUN is low. A core reset during a run
+  // leaves it set, and the run starts again.
+  always_ff @(posedge clk) begin
+    if (!bist_run) begin
+      armed_q <= 1'b1;
+    end else if (end_q) begin
+      armed_q <= 1'b0;
+    end
+  end
+
   // COMMAND REGISTERS
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/rebalancer.sv
+++ b/rtl/rebalancer.sv
@@ -12,7 +12,9 @@
   input  logic                         rebal_en,
   input  logic [7:0]                   rebal_idle,
   input  logic                         lrn_valid,
+  input  logic                         lrn_hashing,
   input  logic                         engine_idle,
+  input  logic                         bist_active,
 
   // CAM READ-OUT
   input  logic [CAM_DEPTH-1:0]         cam_valid_vec,
@@ -40,7 +42,8 @@
   output logic [ACTION_W-1:0]          mv_action,
   output logic [SOURCE_W-1:0]          mv_source,
   input  logic                         mv_done,
-  input  logic                         mv_moved
+  input  logic                         mv_moved,
+  output logic                         mv_abandon
 );
 
   localparam int INDEX_W = $clog2(CAM_DEPTH);
@@ -60,6 +63,14 @@
 
   state_t state;
 
+  // ENABLE
+  // The engine's idle signal does not see a learning command in the front end's hash stage,
+  // and BIST takes the macros from under a move. Both stop the rebalancer as a clear of
+  // REBAL_EN does.
+  logic enabled;
+
+  assign enabled = rebal_en & ~lrn_hashing & ~bist_active;
+
   // IDLE COUNT
   // The count restarts on a learning command and on engine work seen between moves, but
   // not on the engine work of a move, so that moves follow each other while the port stays
@@ -68,7 +79,7 @@
   logic       idle_reached;
 
   always_ff @(posedge clk) begin
-    if (rst || !rebal_en || lrn_valid || (state == R_WAIT && !engine_idle)) begin
+    if (rst || !enabled || lrn_valid || (state == R_WAIT && !engine_idle)) begin
       idle_count <= '0;
     end else if (!idle_reached) begin
       idle_count <= idle_count + 1'b1;
@@ -163,8 +174,8 @@
   logic               move_next;
   logic               evaluate;
 
-  assign drop        = lrn_valid | ~rebal_en;
-  assign start       = rebal_en & ~lrn_valid & engine_idle & idle_reached;
+  assign drop        = lrn_valid | ~enabled;
+  assign start       = enabled & ~lrn_valid & engine_idle & idle_reached;
   assign bucket_turn = ~(|cam_candidate) & (words_left != '0);
 
   // A held word is evaluated at once, and after a bucket move that found no target the
@@ -299,6 +310,18 @@
     end
   end
 
+  // A move handed over before a BIST run can still wait in the front end, or reach the
+  // engine's decision, after the run has started. It is marked here and abandoned there,
+  // so that it writes nothing into the table that the run clears. R_MOVE is the last state, so
+  // the compare reads state bit 3 alone, as the spare gates of the ECO do.
+  always_ff @(posedge clk) begin
+    if (rst || mv_done) begin
+      mv_abandon <= 1'b0;
+    end else if (bist_active && state >= R_MOVE) begin
+      mv_abandon <= 1'b1;
+    end
+  end
+
   // CAM entries that found no target since the last table change
   always_ff @(posedge clk) begin
     if (rst || table_changed) begin
