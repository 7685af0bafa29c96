--- a/tb/colne_hte_tb.sv
+++ b/tb/colne_hte_tb.sv
@@ -181,11 +181,17 @@
     end
   end
 
+  // tck_hold stops tck low after its next falling edge, as a tester may, so that the effect of
+  // that edge alone can be seen with clk running
+  bit tck_hold = 0;
   initial begin
     #(3.7ns);
     forever begin
       #(tck_period_ns * 0.5 * 1ns);
       tck = ~tck;
+      if (!tck && tck_hold) begin
+        wait (!tck_hold);
+      end
     end
   end
 
@@ -276,6 +282,11 @@
   probe_take_t     probe_takes [$];
   probe_response_t probe_responses [$];
 
+  // Take and response edges while pace_on is set
+  bit              pace_on = 0;
+  longint          pace_takes [$];
+  longint          pace_responses [$];
+
   function automatic key_t random_key();
     logic [127:0] wide;
     wide = {$urandom(), $urandom(), $urandom(), $urandom()};
@@ -431,6 +442,9 @@
     // responses
     if (lrn_rsp_valid === 1'b1) begin
       status_seen[lrn_rsp_status]++;
+      if (pace_on) begin
+        pace_responses.push_back(edge_count);
+      end
       if (probe_on) begin
         probe_response_t record;
         record.status = int'(lrn_rsp_status);
@@ -561,6 +575,9 @@
         else begin
           model.take(held_command.op, held_command.id, held_command.action, edge_count + 1);
         end
+        if (pace_on) begin
+          pace_takes.push_back(edge_count + 1);
+        end
         if (held_command.op == OP_INSERT) begin
           if (insert_takes == 0) begin
             first_insert_edge = edge_count + 1;
@@ -651,6 +668,64 @@
     ready_seen = (lrn_ready === 1'b1);
   end
 
+  longint tap_update_edge = -1;    // clk edges up to the falling tck edge in Update-DR
+  int     tap_update_count = 0;
+
+  // BIST START AT THE PORTS
+  // With the learning port idle, lrn_ready falls only for a run, in the cycle after its start
+  // edge, and a run starts at the third or fourth clk edge after the TAP update. Armed before
+  // the update, the watch fails a fall before the fourth edge after it, which is a start before
+  // the update or too soon after it. Unless only early starts are watched, it also fails
+  // lrn_ready still high after the fifth.
+  bit     start_watch = 0;
+  bit     start_watch_late = 0;
+  int     start_watch_base = 0;
+  longint start_fall_edge = -1;
+
+  task automatic start_watch_arm(input bit late_too);
+    if (lrn_ready !== 1'b1 || held || model.outstanding() > 0 || rst_n !== 1'b1) begin
+      fail("BIST start watch armed with lrn_ready low or a learning command outstanding");
+    end
+    start_watch_base = tap_update_count;
+    start_watch_late = late_too;
+    start_fall_edge = -1;
+    start_watch = 1;
+  endtask
+
+  always @(negedge clk) begin
+    if (start_watch && (rst_n !== 1'b1 || trst_n !== 1'b1)) begin
+      start_watch = 0;
+    end
+    if (start_watch) begin
+      bit updated;
+      updated = (tap_update_count != start_watch_base);
+      if (held || model.outstanding() > 0) begin
+        fail("learning command offered while a BIST start is watched");
+        start_watch = 0;
+      end
+      else if (lrn_ready !== 1'b1) begin
+        start_fall_edge = edge_count;
+        if (!updated) begin
+          fail($sformatf("early BIST start: lrn_ready fell at edge %0d, before the TAP update of BIST_RUN", edge_count));
+        end
+        else if (edge_count <= tap_update_edge + 1) begin
+          fail($sformatf("early BIST start: lrn_ready fell at edge %0d, so the run started at edge %0d, before the TAP update of BIST_RUN (after edge %0d)",
+                         edge_count, edge_count - 1, tap_update_edge));
+        end
+        else if (edge_count < tap_update_edge + BIST_HOLD_CYCLES) begin
+          fail($sformatf("early BIST start: lrn_ready fell at edge %0d, so the run started at edge %0d, %0d edges after the TAP update of BIST_RUN (after edge %0d), before the third",
+                         edge_count, edge_count - 1, edge_count - 1 - tap_update_edge, tap_update_edge));
+        end
+        start_watch = 0;
+      end
+      else if (updated && start_watch_late && edge_count > tap_update_edge + BIST_HOLD_CYCLES) begin
+        fail($sformatf("late BIST start: lrn_ready still high after edge %0d, %0d edges after the TAP update of BIST_RUN (after edge %0d)",
+                       edge_count, edge_count - tap_update_edge, tap_update_edge));
+        start_watch = 0;
+      end
+    end
+  end
+
   // WAITING
   task automatic wait_cycles(input int cycles);
     repeat (cycles) @(negedge clk);
@@ -873,7 +948,53 @@
   endtask
 
   // TAP MASTER
-  longint tap_update_edge = -1;    // clk edges up to the tck rise that leaves Update-DR
+  // The bench follows the controller state that it drives, so that it knows the falling tck
+  // edge in Update-DR, where IEEE 1149.1 updates the data registers.
+  typedef enum int {
+    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
+    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
+    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
+  } tap_state_t;
+
+  tap_state_t tap_state = TAP_RESET;
+  event       tap_updated;
+
+  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
+    case (state)
+      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
+      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
+      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
+      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
+      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
+      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
+      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
+      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
+      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
+      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
+      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
+      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
+      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
+      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
+    endcase
+  endfunction
+
+  always @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tap_state <= TAP_RESET;
+    end
+    else begin
+      tap_state <= tap_next(tap_state, tap_tms === 1'b1);
+    end
+  end
+
+  always @(negedge tck) begin
+    if (trst_n === 1'b1 && tap_state == TAP_UPDATE_DR) begin
+      tap_update_edge = edge_count;
+      tap_update_count++;
+      -> tap_updated;
+    end
+  end
 
   task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
     @(negedge tck);
@@ -907,10 +1028,11 @@
     tap_step(0, 0, unused);
   endtask
 
-  // Returns at the falling edge in Update-DR when stop_in_update is set, so that a reset can
-  // be placed after the update
+  // stop_in_update 1 returns at the falling edge in Update-DR, which is the update, and 2 at the
+  // rising edge into Update-DR, half a tck period before it, so that a reset can be placed
+  // around the update
   task automatic tap_dr(input int bits, input logic [255:0] data_in, output logic [255:0] data_out,
-                        input bit stop_in_update = 0);
+                        input int stop_in_update = 0);
     bit unused;
     data_out = '0;
     tap_step(1, 0, unused);
@@ -922,13 +1044,20 @@
       data_out[i] = out_bit;
     end
     tap_step(1, 0, unused);
-    if (stop_in_update) begin
+    if (stop_in_update == 1) begin
       @(negedge tck);
       tap_tms = 0;
     end
+    else if (stop_in_update == 2) begin
+      fork
+        begin
+          @(negedge tck);
+          tap_tms = 0;
+        end
+      join_none
+    end
     else begin
       tap_step(0, 0, unused);
-      tap_update_edge = edge_count;
     end
   endtask
 
@@ -1034,15 +1163,20 @@
   // the tck edge at which the TAP updates BIST_RUN, however long the TAP write takes in clk cycles.
   // Through the write and the start, every lookup is of a key in the table, so that a run that
   // starts early or late gives a wrong hit or miss. Keys in the CAM come first, because the CAM
-  // is held one cycle after the sub-tables.
+  // is held one cycle after the sub-tables, and every run starts with some there.
   task automatic bist_start();
     bit            previous;
-    longint        write_edge;
     int            present [$];
     int            saved_mode;
     lookup_entry_t saved_list [$];
     int            saved_index;
     learn_drain(4000);
+    if (lookup_mode != LOOKUP_OFF && model.cam_used() == 0) begin
+      insert_shared(12);
+      if (model.cam_used() == 0) begin
+        fail("no key in the CAM before a BIST run");
+      end
+    end
     saved_mode  = lookup_mode;
     saved_list  = lookup_list;
     saved_index = lookup_list_index;
@@ -1061,12 +1195,13 @@
     if (lookup_mode != LOOKUP_OFF && present.size() > 0) begin
       lookup_keys(present);
     end
-    write_edge = edge_count;
     hold_from_edge = longint'(64'h7fff_ffff_ffff_ffff);
     hold_expected = 1;
-    tap_write_bit(IR_BIST_RUN, 1, previous);
-    hold_from_edge = tap_update_edge + BIST_HOLD_CYCLES;
-    model.clear_with_window(write_edge, hold_from_edge);
+    start_watch_arm(1);
+    fork
+      tap_write_bit(IR_BIST_RUN, 1, previous);
+      bist_update_clear();
+    join
     wait_cycles(60);
     lookup_mode       = saved_mode;
     lookup_list       = saved_list;
@@ -1076,6 +1211,14 @@
     end
   endtask
 
+  // The model takes the clear from the first clk edge after the update on, so that a lookup
+  // sampled before it must still see the table
+  task automatic bist_update_clear();
+    @(tap_updated);
+    hold_from_edge = tap_update_edge + BIST_HOLD_CYCLES;
+    model.clear_with_window(tap_update_edge + 1, hold_from_edge);
+  endtask
+
   task automatic bist_stop();
     bit previous;
     tap_write_bit(IR_BIST_RUN, 0, previous);
@@ -1831,7 +1974,7 @@
     int      ids [$];
     action_t first_action;
     learn_command_t command;
-    learn_cases = 32'hFF;
+    learn_cases = 32'h1FF;
     void'($value$plusargs("learn_cases=%h", learn_cases));
     word_rounds = 3;
     word_keys = 8;
@@ -2111,6 +2254,62 @@
       lookup_mode = LOOKUP_RANDOM;
     end
 
+    // reserved commands one to four cycles apart
+    // A reserved command writes nothing and waits for nothing, and the port stage, the input
+    // stage, the queue and the count stage each take one command a cycle. With nothing else in
+    // flight, every one is answered as long after it is taken as the first.
+    if (learn_cases[8]) begin
+      longint latency;
+      longint spread [longint];
+      note("case: reserved commands one to four cycles apart");
+      lookup_mode = LOOKUP_OFF;
+      lookups_drain();
+      learn_drain(1000);
+      latency = -1;
+      for (int round = 0; round < 3; round++) begin
+        for (int gap = 0; gap < 4; gap++) begin
+          wait_cycles(20);
+          pace_takes.delete();
+          pace_responses.delete();
+          pace_on = 1;
+          for (int k = 0; k < 6; k++) begin
+            command.op = 2 + (k % 2);
+            command.id = NO_KEY;
+            command.key = random_key();
+            command.action = random_action();
+            learn_queue.push_back(command);
+            while (learn_queue.size() > 0 || held) begin
+              @(negedge clk);
+            end
+            wait_cycles(gap);
+          end
+          learn_drain(1000);
+          pace_on = 0;
+          if (pace_responses.size() != pace_takes.size()) begin
+            fail($sformatf("%0d responses to %0d reserved commands", pace_responses.size(), pace_takes.size()));
+            continue;
+          end
+          foreach (pace_takes[i]) begin
+            if (i > 0) begin
+              spread[pace_takes[i] - pace_takes[i - 1]] = 1;
+            end
+            if (latency < 0) begin
+              latency = pace_responses[i] - pace_takes[i];
+            end
+            else if (pace_responses[i] - pace_takes[i] != latency) begin
+              fail($sformatf("reserved command taken at edge %0d answered %0d cycles later, where the first took %0d (the one before it taken at edge %0d)",
+                             pace_takes[i], pace_responses[i] - pace_takes[i], latency, (i > 0) ? pace_takes[i - 1] : 0));
+            end
+          end
+        end
+      end
+      note($sformatf("reserved commands answered %0d cycles after they were taken, at %0d spacings of the takes", latency, spread.size()));
+      if (!spread.exists(2)) begin
+        fail("no two reserved commands taken two cycles apart");
+      end
+      lookup_mode = LOOKUP_RANDOM;
+    end
+
     // everything inserted is still found
     lookup_all_present();
     lookup_mode = LOOKUP_OFF;
@@ -2279,12 +2478,15 @@
   endtask
 
   // Scan mode holds the reset synchronizers' outputs to their inputs, so the core leaves reset
-  // as rst_n rises, and a lookup sampled at the first edge after the rise is taken. The core
-  // drivers are off, because the monitor's reset timing is that of functional mode.
-  task automatic scan_mode_reset_lookup();
+  // as rst_n rises, and a lookup sampled at the first edge after the rise is taken. Out of scan
+  // mode it is not. The core drivers are off, because the monitor's reset timing is that of
+  // functional mode.
+  task automatic scan_mode_reset_lookup(input bit scan_on = 1, input string when = "");
     logic [7:0] tag;
     longint     sampled;
     int         results;
+    string      where;
+    where = (when == "") ? "" : {" ", when};
     core_drivers_on = 0;
     lkp_valid = 0;
     lrn_valid = 0;
@@ -2305,18 +2507,228 @@
       lkp_valid = 0;
       if (res_valid === 1'b1) begin
         results++;
-        if (edge_count - sampled != LOOKUP_LATENCY || res_tag !== tag || res_hit !== 1'b0) begin
-          fail($sformatf("scan mode: result %0d cycles after the first edge after rst_n, tag %h hit %b, expected %0d cycles, tag %h, a miss",
-                         edge_count - sampled, res_tag, res_hit, LOOKUP_LATENCY, tag));
+        if (scan_on && (edge_count - sampled != LOOKUP_LATENCY || res_tag !== tag || res_hit !== 1'b0)) begin
+          fail($sformatf("scan mode: result %0d cycles after the first edge after rst_n%s, tag %h hit %b, expected %0d cycles, tag %h, a miss",
+                         edge_count - sampled, where, res_tag, res_hit, LOOKUP_LATENCY, tag));
         end
       end
     end
-    if (results != 1) begin
-      fail($sformatf("scan mode: %0d results for a lookup at the first edge after rst_n rose, expected one", results));
+    if (scan_on && results != 1) begin
+      fail($sformatf("scan mode: %0d results for a lookup at the first edge after rst_n rose%s, expected one", results, where));
+    end
+    if (!scan_on && results != 0) begin
+      fail($sformatf("scan mode off: %0d results for a lookup at the first edge after rst_n rose%s, expected none", results, where));
     end
     core_drivers_on = 1;
   endtask
 
+  // TEST: TAP UPDATES AT THE FALLING TCK EDGE
+  // IEEE 1149.1 updates the instruction and the mode registers at the falling tck edge in
+  // Update-IR and Update-DR, and selects IDCODE and clears the mode registers at the falling
+  // edge in Test-Logic-Reset. Each case holds tck low after that edge, so that no later tck
+  // edge can have acted, and looks at the ports while clk runs. An instruction acts first at
+  // the rising edge that leaves Capture-DR, the third after the falling edge in Update-IR, so
+  // it is checked through the register that it selects.
+  task automatic tap_dr_to_update(input bit value);
+    bit unused;
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+    tap_step(0, 0, unused);
+    tap_step(1, value, unused);
+    tap_step(1, 0, unused);
+  endtask
+
+  // Five TMS ones from Capture-DR, so that the fifth rising edge enters Test-Logic-Reset. The
+  // Update-DR on the way writes back the captured value.
+  task automatic tap_five_ones_to_reset();
+    bit unused;
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+    repeat (5) tap_step(1, 0, unused);
+  endtask
+
+  // Called at a rising tck edge. tck stops low after the next falling edge, with tms set for
+  // the rising edge that follows the release.
+  task automatic tap_hold_fall(input bit tms, output longint fall_edge);
+    tck_hold = 1;
+    @(negedge tck);
+    tap_tms = tms;
+    fall_edge = edge_count;
+  endtask
+
+  task automatic tap_release();
+    tck_hold = 0;
+    @(posedge tck);
+  endtask
+
+  // +tap_cases=HEX selects cases (bit 0 to 5, in that order)
+  task automatic test_tap_edges();
+    logic [31:0]  value;
+    bit           error;
+    bit           previous;
+    bit           running;
+    longint       fall;
+    int           tap_cases;
+    int           present [$];
+    logic [255:0] out;
+    tap_cases = 32'h3F;
+    void'($value$plusargs("tap_cases=%h", tap_cases));
+    start_clean();
+    lookup_mode = LOOKUP_RANDOM;
+    insert_and_check(20);
+    lookup_mode = LOOKUP_RANDOM;
+    running = 0;
+
+    // BIST_RUN set in Update-DR
+    if (tap_cases[0]) begin
+      note("case: BIST_RUN update at the falling edge in Update-DR, tck held low");
+      insert_shared(12);
+      for (int i = 0; i < CAM_DEPTH; i++) begin
+        if (model.cam_id[i] != NO_KEY) begin
+          present.push_back(model.cam_id[i]);
+        end
+      end
+      if (present.size() == 0) begin
+        fail("no key in the CAM before the BIST run");
+      end
+      else begin
+        lookup_keys(present);
+      end
+      tap_select(IR_BIST_RUN);
+      hold_from_edge = longint'(64'h7fff_ffff_ffff_ffff);
+      hold_expected = 1;
+      start_watch_arm(1);
+      fork
+        bist_update_clear();
+        begin
+          tap_dr_to_update(1);
+          tap_hold_fall(0, fall);
+        end
+      join
+      while (lrn_ready === 1'b1 && edge_count < fall + 40) begin
+        @(negedge clk);
+      end
+      if (lrn_ready !== 1'b0) begin
+        fail($sformatf("no BIST run with tck held low after the falling edge in Update-DR that set BIST_RUN: lrn_ready high %0d cycles after it",
+                       edge_count - fall));
+      end
+      apb_read(REG_STATUS, value, error);
+      if (error || value[1] !== 1'b1) begin
+        fail($sformatf("STATUS %h with tck held low after the falling edge in Update-DR that set BIST_RUN, expected BIST_ACTIVE", value));
+      end
+      tap_release();
+      lookup_mode = LOOKUP_RANDOM;
+      running = 1;
+    end
+
+    // five TMS ones during a run
+    // The first falling edge in Test-Logic-Reset clears BIST_RUN and aborts the run, so
+    // lrn_ready rises after the clear with tck still held low.
+    if (tap_cases[1]) begin
+      note("case: Test-Logic-Reset by five TMS ones during a run, tck held low after its first falling edge");
+      // Alone, the case starts its run untimed, so that it stands on either update edge.
+      if (!running) begin
+        learn_drain(4000);
+        hold_from_edge = edge_count + 2000;
+        hold_expected = 1;
+        model.clear_with_window(edge_count + 1, edge_count + 2000);
+        tap_write_bit(IR_BIST_RUN, 1, previous);
+        for (int i = 0; i < 40 && lrn_ready !== 1'b0; i++) begin
+          @(negedge clk);
+        end
+        if (lrn_ready !== 1'b0) begin
+          fail("no BIST run after BIST_RUN was set");
+        end
+      end
+      wait_cycles(300);
+      tap_five_ones_to_reset();
+      tap_hold_fall(0, fall);
+      while (lrn_ready !== 1'b1 && edge_count < fall + CLEAR_MAX_CYCLES + BIST_HOLD_CYCLES) begin
+        @(negedge clk);
+      end
+      if (lrn_ready !== 1'b1) begin
+        fail($sformatf("BIST run not aborted with tck held low after the falling edge in Test-Logic-Reset: lrn_ready low %0d cycles after it",
+                       edge_count - fall));
+      end
+      else if (edge_count - fall < CLEAR_MIN_CYCLES) begin
+        fail($sformatf("lrn_ready high %0d cycles after the falling edge in Test-Logic-Reset, before the clear after an abort can have ended",
+                       edge_count - fall));
+      end
+      apb_expect(REG_STATUS, 32'h0, "STATUS with tck held low after the falling edge in Test-Logic-Reset");
+      hold_expected = 0;
+      tap_release();
+      tap_check_idcode("after five TMS ones during a BIST run");
+      tap_select(IR_BIST_RUN);
+      tap_dr(1, '0, out);
+      if (out[0] !== 1'b0) begin
+        fail("BIST_RUN set after five TMS ones");
+      end
+      running = 0;
+    end
+    if (running) begin
+      bist_stop();
+      bist_wait_end();
+    end
+    insert_and_check(10);
+    lookup_mode = LOOKUP_OFF;
+    lookups_drain();
+
+    // SCAN_MODE set and cleared in Update-DR
+    // Scan mode is seen through the reset synchronizers that it bypasses.
+    if (tap_cases[2]) begin
+      note("case: SCAN_MODE set at the falling edge in Update-DR, tck held low");
+      tap_select(IR_SCAN_MODE);
+      tap_dr_to_update(1);
+      tap_hold_fall(0, fall);
+      scan_mode_reset_lookup(1, "with tck held low after the falling edge in Update-DR that set SCAN_MODE");
+      tap_release();
+    end
+    if (tap_cases[3]) begin
+      note("case: SCAN_MODE cleared at the falling edge in Update-DR, tck held low");
+      tap_write_bit(IR_SCAN_MODE, 1, previous);
+      tap_dr_to_update(0);
+      tap_hold_fall(0, fall);
+      scan_mode_reset_lookup(0, "with tck held low after the falling edge in Update-DR that cleared SCAN_MODE");
+      tap_release();
+    end
+
+    // five TMS ones in scan mode
+    if (tap_cases[4]) begin
+      note("case: Test-Logic-Reset by five TMS ones in scan mode, tck held low after its first falling edge");
+      tap_write_bit(IR_SCAN_MODE, 1, previous);
+      tap_five_ones_to_reset();
+      tap_hold_fall(0, fall);
+      scan_mode_reset_lookup(0, "with tck held low after the falling edge in Test-Logic-Reset entered by five TMS ones");
+      tap_release();
+      tap_check_idcode("after five TMS ones in scan mode");
+    end
+
+    // trst_n in scan mode
+    // trst_n acts without a tck edge on either update edge, so this case passes on both.
+    if (tap_cases[5]) begin
+      note("case: trst_n in scan mode with tck held low");
+      tap_write_bit(IR_SCAN_MODE, 1, previous);
+      tap_hold_fall(0, fall);
+      wait_cycles(4);
+      #(0.01ns);
+      trst_n = 0;
+      #(RESET_TCK_CYCLES * tck_period_ns * 1ns);
+      trst_n = 1;
+      scan_mode_reset_lookup(0, "after trst_n with tck held low");
+      tap_release();
+      tap_check_idcode("after trst_n with tck held low");
+    end
+
+    // scan mode was on while the core was idle, so the core is reset before the table is used
+    tap_logic_reset();
+    core_reset(RESET_CLK_CYCLES);
+    wait_ready(CLEAR_MAX_CYCLES);
+    lookup_mode = LOOKUP_RANDOM;
+    insert_and_check(8);
+    lookup_mode = LOOKUP_OFF;
+    lookups_drain();
+  endtask
+
   // TEST: EACH RESET ALONE IN MID-TRAFFIC
   task automatic test_reset_mid();
     logic [31:0]  value;
@@ -2549,9 +2961,13 @@
     int           apb_pclk_offsets;
     int           apb_clk_offsets;
     int           tap_clk_offsets;
+    int           half_tck_cycles;
+    int           trst_before;
+    int           trst_after;
     apb_pclk_offsets = 16;
     apb_clk_offsets = 96;
     tap_clk_offsets = 36;
+    half_tck_cycles = int'($ceil(tck_period_ns * 0.5 / clk_period_ns));
     start_clean();
     lookup_mode = LOOKUP_RANDOM;
     old_value = 32'h20;
@@ -2596,14 +3012,36 @@
       end
     end
 
-    // trst_n at each clk cycle after the BIST_RUN update
+    // trst_n at each clk cycle from the rising tck edge into Update-DR, half a tck period before
+    // the BIST_RUN update, to tap_clk_offsets cycles after the update. Before the update there
+    // is no run, and the table must keep its keys.
     tap_select(IR_BIST_RUN);
-    for (int k = 0; k < tap_clk_offsets; k++) begin
-      model.clear_with_window(edge_count, edge_count + 2000);
-      tap_dr(1, 256'(1), out, 1);
-      repeat (k) @(negedge clk);
-      #(0.01ns);
-      trst_n = 0;
+    trst_before = 0;
+    trst_after = 0;
+    for (int k = 0; k < tap_clk_offsets + half_tck_cycles; k++) begin
+      int update_base;
+      update_base = tap_update_count;
+      start_watch_arm(0);
+      fork
+        begin
+          @(tap_updated or negedge trst_n);
+          if (tap_update_count != update_base) begin
+            model.clear_with_window(tap_update_edge + 1, tap_update_edge + 2000);
+          end
+        end
+        begin
+          tap_dr(1, 256'(1), out, 2);
+          repeat (k) @(negedge clk);
+          #(0.01ns);
+          trst_n = 0;
+        end
+      join
+      if (tap_update_count != update_base) begin
+        trst_after++;
+      end
+      else begin
+        trst_before++;
+      end
       repeat (RESET_TCK_CYCLES) @(negedge tck);
       #(0.01ns);
       trst_n = 1;
@@ -2618,12 +3056,21 @@
       insert_check_delete(2);
       lookup_mode = LOOKUP_RANDOM;
     end
+    note($sformatf("trst_n at %0d points before the BIST_RUN update and %0d after it", trst_before, trst_after));
+    if (trst_before == 0 || trst_after < tap_clk_offsets) begin
+      fail($sformatf("trst_n at %0d points before the BIST_RUN update and %0d after it, expected some before and %0d after",
+                     trst_before, trst_after, tap_clk_offsets));
+    end
 
     // rst_n at each clk cycle after the BIST_RUN update: a new run starts after the reset
     for (int k = 0; k < tap_clk_offsets; k++) begin
       bit seen_active;
-      model.clear_with_window(edge_count, edge_count + 2000);
+      int update_base;
+      update_base = tap_update_count;
+      start_watch_arm(0);
       tap_dr(1, 256'(1), out, 1);
+      wait (tap_update_count != update_base);
+      model.clear_with_window(tap_update_edge + 1, tap_update_edge + BIST_HOLD_CYCLES);
       repeat (k) @(negedge clk);
       hold_expected = 1;
       hold_from_edge = edge_count + 2000;
@@ -3357,6 +3804,7 @@
     int           pause_cycles;
     int           old_ids [$];
     int           stale_starts;
+    int           update_base;
     bit           tap_selected;
     move_t        moves [$];
     logic [31:0]  moves_run;
@@ -3432,28 +3880,36 @@
         fail($sformatf("start %0d: only %0d moves open in the loaded table", start, moves.size()));
       end
 
-      // The last filler command is offered a swept number of cycles after the tck edge from
-      // which the update is counted, so that the run starts at a different point of the
-      // rebalancer's attempts each time. Once the fillers are answered, lookups of the new
-      // keys may miss.
+      // The last filler command is offered a swept number of cycles after a rising tck edge,
+      // five and a half tck periods before the update, so that the run starts at a different
+      // point of the rebalancer's attempts each time. The port is idle from the fillers'
+      // responses to the start.
       lookup_mode = LOOKUP_RANDOM;
+      update_base = tap_update_count;
+      @(posedge tck);
       fork
         tap_pause_update(pause_cycles);
         begin
-          @(negedge tck);
           repeat (offset) @(negedge clk);
           filler_ops = 0;
           stop_edge = edge_count;
           while (held || model.outstanding() > 0) begin
             @(negedge clk);
           end
-          model.clear_with_window(edge_count, edge_count + 1000000);
+          if (tap_update_count != update_base) begin
+            fail($sformatf("start %0d: fillers answered after the TAP update", start));
+          end
+          else begin
+            start_watch_arm(1);
+            wait (tap_update_count != update_base);
+            model.clear_with_window(tap_update_edge + 1, tap_update_edge + BIST_HOLD_CYCLES);
+          end
         end
       join
       while (lrn_ready !== 1'b0 || held) begin
         @(negedge clk);
       end
-      fall_edge = edge_count;
+      fall_edge = (start_fall_edge > stop_edge) ? start_fall_edge : edge_count;
       lookup_mode = LOOKUP_OFF;
       wait_cycles(150);
       read_register(REG_MOVE_COUNT, moves_run);
@@ -3743,10 +4199,10 @@
       probe_fall = -1;
       probe_rise = -1;
       probe_on = 1;
+      @(posedge tck);
       fork
         tap_pause_update(pause_cycles);
         begin
-          @(negedge tck);
           repeat (90 - phase) @(negedge clk);
           foreach (stream[i]) begin
             learn_queue.push_back(stream[i]);
@@ -3864,7 +4320,11 @@
       "full":           test_full();
       "learn":          test_learn();
       "absent_insert":  test_absent_insert();
-      "regs":           test_regs();
+      "regs": begin
+        test_regs();
+        model = new(CAM_DEPTH);
+        test_tap_edges();
+      end
       "reset_mid":      test_reset_mid();
       "reset_min":      test_reset_min();
       "reset_transfer": test_reset_transfer();
@@ -3886,6 +4346,7 @@
       "held_move":      test_held_move();
       "bist_reset_after": test_bist_reset_after();
       "bist_queue":     test_bist_queue();
+      "tap_edges":      test_tap_edges();
       "xcheck":         test_xcheck();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
