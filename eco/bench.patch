diff --git a/design.json b/design.json
index 26b32ec..239249f 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,9 @@
       "+test=reset_mid",
       "+test=reset_min",
       "+test=reset_transfer",
-      "+test=bist_reset"
+      "+test=bist_reset",
+      "+test=rebal_moves",
+      "+test=bist_commands"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/README.rst b/tb/README.rst
index d0fad3e..44bfd73 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -112,6 +112,41 @@ unrelated phases.
      - ``trst_n`` during a run, ``rst_n`` during a run (a new run starts and passes), and
        BIST_RUN cleared during a run, each followed by an empty table that works and a second
        run that passes.
+   * - ``+test=rebal_moves``
+     - The cases ``delete_rebal`` and then ``bist_move`` below, each from a core reset and an
+       empty reference model. They share one run because the sign-off command takes twelve runs
+       at most; each case also runs alone as ``+test=NAME``.
+   * - ``+test=bist_commands``
+     - The cases ``bist_reset_after`` and then ``bist_queue`` below, in the same way.
+   * - ``delete_rebal`` (in ``rebal_moves``)
+     - REBAL_IDLE 0 in a table where no move is possible until a victim's delete frees the one
+       move of a key: a CAM key whose bucket loses its slot-0 or its slot-1 entry, the same with
+       a second CAM key that cannot move, or a slot-1 key whose other bucket loses its only
+       entry. The key's delete is offered 0, 1, 2, 3, 5, 8 and 40 cycles after the victim's
+       response. It must answer DELETED and the key must miss from then on, also
+       through 20,000 idle cycles with the rebalancer on at the end. MOVE_COUNT may rise by the
+       one move at most.
+   * - ``bist_move`` (in ``rebal_moves``)
+     - 36 BIST starts through the TAP while the rebalancer works through a table of 860
+       entries in 128 buckets of each sub-table, with CAM entries and moves opened by deletes.
+       The port's last command is swept against the update by one cycle a start, about 130 cycles
+       before the start on even starts and about 35 on odd ones (the first pass over the CAM).
+       Runs go to their end or are aborted by BIST_RUN or by ``trst_n``. After each run no key of
+       the table may hit, and MOVE_COUNT 150 cycles into the run must equal MOVE_COUNT after the
+       clear and 100 cycles later.
+   * - ``bist_reset_after`` (in ``bist_commands``)
+     - ``rst_n`` after a finished run with BIST_RUN still set, once after the clear that follows
+       the run and once during it. ``lrn_ready`` must rise within 250 to 600 cycles of the reset
+       and stay high for 4,000 cycles. STATUS, BIST_CYCLES and BIST_STATUS must read as after a
+       core reset, and inserts and lookups must work. BIST_RUN cleared starts nothing, and set
+       again it starts a run that passes with BIST_CYCLES 2,949.
+   * - ``bist_queue`` (in ``bist_commands``)
+     - Inserts alone, or deletes and inserts in turn, offered back to back into a BIST start at
+       24 phases, with half of the runs aborted by BIST_RUN. Every command taken gets one
+       response, none is taken while ``lrn_ready`` is low, and at most two taken before the run
+       are answered after it. Responses before the run are checked against the model, those
+       given while ``lrn_ready`` is low only counted, and those after it rose are checked on the
+       cleared table, whose contents the lookups then check.
    * - ``+test=xcheck``
      - Not a sign-off run. Four-state simulation with mixed traffic, APB and TAP accesses: no
        control output (``res_valid``, ``lrn_ready``, ``lrn_rsp_valid``, ``apb_pready``,
@@ -226,6 +261,21 @@ Checks seen to fail on a bad input (seed 1):
 * The scan-mode reset case in ``regs`` failed on a scratch copy of the RTL with the scan-mode
   buffer's input tied to 0, with "0 results for a lookup at the first edge after rst_n rose".
 
+The runs added for the rebalancer and BIST defects were seen to fail (seed 1):
+
+* On the release 1.1 RTL, ``delete_rebal`` failed at its first case with "key ... got hit 1
+  ... expected hit 0" after the key's DELETED response. With the stop at the first failure
+  lifted, arrangements 0 and 1 failed at gaps 0 to 5 and arrangement 2 at gap 0, and
+  arrangement 3 did not fail.
+* On the release 1.1 RTL, ``bist_move`` failed at its first start with "MOVE_COUNT 7 during the
+  run, 8 after the clear", and keys of the cleared table hit afterwards.
+* On the release 1.1 RTL, ``bist_reset_after`` failed with "lrn_ready still low long after the
+  clear" (3,210 cycles), and a new run had set DONE and BIST_CYCLES.
+* ``bist_queue`` passed on the release 1.1 RTL. It failed on three scratch copies of the RTL:
+  with the learning queue emptied at the start ("20 responses to 22 commands"), with a queued
+  command turned into a reserved operation ("insert answered BAD_OP, expected INSERTED"), and
+  with a second clear 300 cycles after the run ("got hit 0 ..., expected hit 1").
+
 Two faults in the bench itself were found while running seeds 1 to 13 and are mended:
 
 * ``+seed`` reseeded only the main thread. The per-cycle drivers kept one stream whatever the
@@ -259,6 +309,20 @@ Known misses
 * The design's ``CAM_DEPTH`` itself is not read (see Reference model). A design of another depth
   fails only in run ``full``.
 * Scan chains are not exercised here; the scan shift simulation is a separate check.
+* Arrangement 3 of ``delete_rebal`` (a bucket move) reaches its hazard only when the bucket scan
+  happens to choose the key's bucket while its delete is in the front end, so it did not fail on
+  the release 1.1 RTL.
+* Where in the rebalancer's attempt a ``bist_move`` start falls cannot be seen at the ports. The
+  starts are swept, and the spread was counted once by a probe inside the design, outside the
+  bench, over the 144 starts of seeds 1 to 4. On both RTLs every state of the rebalancer and the
+  front end's hash stage and queue were hit, most by 5 starts or more, but each cycle of the read
+  of a bucket entry by only 1 to 4 starts.
+* ``bist_move`` reads MOVE_COUNT 150 cycles into the run, which assumes that a move decided
+  before the start has been counted by then. The specification does not say when.
+* Whether a command was still in the learning queue at a BIST start cannot be seen at the
+  ports, so ``bist_queue`` judges each command by the time of its response. A design that
+  carried out a queued command during the run and answered it while ``lrn_ready`` is low
+  would pass.
 
 Surviving mutants
 -----------------
diff --git a/tb/colne_hte_tb.sv b/tb/colne_hte_tb.sv
index 31b2060..11258b7 100644
--- a/tb/colne_hte_tb.sv
+++ b/tb/colne_hte_tb.sv
@@ -228,6 +228,11 @@ module colne_hte_tb #(
   learn_command_t  held_command;
 
   bit              learn_auto = 0;
+  bit              filler_ops = 0;
+  bit              gate_armed = 0;
+  int              gate_gap = 0;
+  int              gate_left = -1;
+  learn_command_t  gate_command;
   int              auto_insert_pct = 80;
   int              auto_delete_pct = 15;
   int              auto_offer_pct = 100;
@@ -255,6 +260,21 @@ module colne_hte_tb #(
   longint          last_insert_edge = 0;
   int              status_seen [8];
 
+  // Commands and responses of run bist_queue, recorded by cycle and judged after the run
+  typedef struct {
+    learn_command_t command;
+    longint         cycle;
+  } probe_take_t;
+
+  typedef struct {
+    int     status;
+    longint cycle;
+  } probe_response_t;
+
+  bit              probe_on = 0;
+  probe_take_t     probe_takes [$];
+  probe_response_t probe_responses [$];
+
   function automatic key_t random_key();
     logic [127:0] wide;
     wide = {$urandom(), $urandom(), $urandom(), $urandom()};
@@ -410,9 +430,17 @@ module colne_hte_tb #(
     // responses
     if (lrn_rsp_valid === 1'b1) begin
       status_seen[lrn_rsp_status]++;
-      reason = model.respond(int'(lrn_rsp_status), edge_count);
-      if (reason != "") begin
-        fail(reason);
+      if (probe_on) begin
+        probe_response_t record;
+        record.status = int'(lrn_rsp_status);
+        record.cycle  = edge_count;
+        probe_responses.push_back(record);
+      end
+      else begin
+        reason = model.respond(int'(lrn_rsp_status), edge_count);
+        if (reason != "") begin
+          fail(reason);
+        end
       end
     end
 
@@ -482,11 +510,36 @@ module colne_hte_tb #(
   endtask
 
   task automatic drive_learning();
+    // A gated command is offered gate_gap cycles after the response that leaves no command
+    // outstanding. With gate_gap 0 it is driven in the response cycle itself, so that the
+    // first edge after the response samples it.
+    if (gate_armed && !held && learn_queue.size() == 0) begin
+      if (gate_left < 0 && lrn_rsp_valid === 1'b1 && model.outstanding() == 0) begin
+        gate_left = gate_gap;
+      end
+      if (gate_left == 0) begin
+        held_command = gate_command;
+        held = 1;
+        gate_armed = 0;
+        gate_left = -1;
+      end
+      else if (gate_left > 0) begin
+        gate_left--;
+      end
+    end
     if (!held) begin
       if (learn_queue.size() > 0) begin
         held_command = learn_queue.pop_front();
         held = 1;
       end
+      // reserved operations keep the port busy
+      else if (filler_ops && rst_n) begin
+        held_command.op     = 2;
+        held_command.id     = NO_KEY;
+        held_command.key    = random_key();
+        held_command.action = random_action();
+        held = 1;
+      end
       else if (learn_auto && rst_n && $urandom_range(99) < auto_offer_pct) begin
         held_command = auto_command();
         held = 1;
@@ -498,7 +551,15 @@ module colne_hte_tb #(
       lrn_key    = held_command.key;
       lrn_action = held_command.action;
       if (lrn_ready === 1'b1 && rst_n) begin
-        model.take(held_command.op, held_command.id, held_command.action, edge_count + 1);
+        if (probe_on) begin
+          probe_take_t record;
+          record.command = held_command;
+          record.cycle   = edge_count;
+          probe_takes.push_back(record);
+        end
+        else begin
+          model.take(held_command.op, held_command.id, held_command.action, edge_count + 1);
+        end
         if (held_command.op == OP_INSERT) begin
           if (insert_takes == 0) begin
             first_insert_edge = edge_count + 1;
@@ -2562,6 +2623,816 @@ module colne_hte_tb #(
     lookups_drain();
   endtask
 
+  // QUIET TABLES
+  task automatic fill_random(input int count);
+    for (int i = 0; i < count; i++) begin
+      learn_queue.push_back(make_insert(model.add_key(random_key()), random_action()));
+    end
+    learn_drain(8 * count + 2000);
+  endtask
+
+  // Fills every bucket that an entry could move to, until the model finds no move possible
+  task automatic remove_moves();
+    move_t moves [$];
+    for (int round = 0; round < 40; round++) begin
+      bit targets [int];
+      model.eligible_moves(moves);
+      if (moves.size() == 0) begin
+        return;
+      end
+      foreach (moves[i]) begin
+        int target;
+        int filler;
+        target = moves[i].target_sub * BUCKETS + moves[i].target_bucket;
+        if (targets.exists(target)) begin
+          continue;
+        end
+        targets[target] = 1;
+        filler = find_key_placed(moves[i].target_sub, moves[i].target_bucket, 400);
+        if (filler == NO_KEY) begin
+          fail($sformatf("no filler key found for sub-table %0d bucket %0d", moves[i].target_sub, moves[i].target_bucket));
+          return;
+        end
+        learn_queue.push_back(make_insert(filler, random_action()));
+      end
+      learn_drain(8 * targets.size() + 2000);
+    end
+    fail("moves still possible after 40 rounds of fillers");
+  endtask
+
+  // Moves the model finds possible with some keys removed, without changing the model
+  function automatic void moves_without(input int ids [$], output move_t moves [$]);
+    int saved_slots [SUBTABLES][BUCKETS][SLOTS];
+    int saved_cam [];
+    saved_slots = model.slot_id;
+    saved_cam   = model.cam_id;
+    foreach (ids[i]) begin
+      void'(model.remove_all(ids[i]));
+    end
+    model.eligible_moves(moves);
+    model.slot_id = saved_slots;
+    model.cam_id  = saved_cam;
+  endfunction
+
+  // The victim's delete must leave exactly the key's move possible, and both deletes none
+  function automatic bit single_move(input int key, input int victim, input int kind);
+    move_t moves [$];
+    int    ids [$];
+    ids.push_back(victim);
+    moves_without(ids, moves);
+    if (moves.size() != 1 || moves[0].kind != kind || moves[0].id != key) begin
+      return 0;
+    end
+    ids.push_back(key);
+    moves_without(ids, moves);
+    return moves.size() == 0;
+  endfunction
+
+  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
+    bit error;
+    apb_read(address, value, error);
+    if (error) begin
+      fail($sformatf("read of %h gave pslverr", address));
+    end
+  endtask
+
+  // TEST: DELETE OF A KEY THAT THE REBALANCER CAN MOVE
+  // Arrangements: 0 and 1 a CAM key whose bucket in one sub-table loses its slot-0 or slot-1
+  // entry, 2 the same with another CAM key that cannot move in a lower CAM entry, 3 a slot-1
+  // key whose other bucket loses its only entry.
+  task automatic delete_rebal_arrange(input int arrangement, input int first_sub, output int key, output int victim,
+                                      output bit found);
+    int id;
+    found  = 0;
+    key    = NO_KEY;
+    victim = NO_KEY;
+    if (arrangement <= 2) begin
+      if (arrangement == 2) begin
+        id = find_key_with_status(STATUS_INSERTED_CAM, 200000);
+        if (id == NO_KEY) begin
+          fail("no key found for a CAM entry");
+          return;
+        end
+        learn_queue.push_back(make_insert(id, random_action()));
+      end
+      key = find_key_with_status(STATUS_INSERTED_CAM, 200000);
+      if (key == NO_KEY) begin
+        fail("no key found for a CAM entry");
+        return;
+      end
+      learn_queue.push_back(make_insert(key, random_action()));
+      learn_drain(2000);
+      remove_moves();
+      for (int step = 0; step < SUBTABLES && !found; step++) begin
+        int sub;
+        int bucket;
+        int slot;
+        sub    = (first_sub + step) % SUBTABLES;
+        bucket = model.pool[key].bucket[sub];
+        slot   = (arrangement == 1) ? 1 : 0;
+        if (model.occupancy(sub, bucket) == SLOTS && single_move(key, model.slot_id[sub][bucket][slot], 0)) begin
+          victim = model.slot_id[sub][bucket][slot];
+          found  = 1;
+        end
+      end
+      return;
+    end
+
+    // a slot-1 key and the only entry of another of its buckets
+    remove_moves();
+    for (int step = 0; step < SUBTABLES * BUCKETS && !found; step++) begin
+      int sub;
+      int bucket;
+      sub    = ((first_sub * BUCKETS + step * 7) / BUCKETS) % SUBTABLES;
+      bucket = (step * 7 + first_sub * 131) % BUCKETS;
+      if (model.occupancy(sub, bucket) != SLOTS) begin
+        continue;
+      end
+      id = model.slot_id[sub][bucket][1];
+      for (int t = 0; t < SUBTABLES && !found; t++) begin
+        int other;
+        other = model.pool[id].bucket[t];
+        if (t != sub && model.occupancy(t, other) == 1) begin
+          int single;
+          single = (model.slot_id[t][other][0] != NO_KEY) ? model.slot_id[t][other][0] : model.slot_id[t][other][1];
+          if (model.copies(single) == 1 && single_move(id, single, 1)) begin
+            key    = id;
+            victim = single;
+            found  = 1;
+          end
+        end
+      end
+    end
+  endtask
+
+  task automatic test_delete_rebal();
+    int          gaps [] = '{0, 1, 2, 3, 5, 8, 40};
+    int          deleted [$];
+    int          key;
+    int          victim;
+    int          ids [$];
+    int          case_index;
+    int          total_moves;
+    bit          found;
+    move_t       moves [$];
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    start_clean();
+    set_rebalancer(0);
+    auto_relax = 0;
+    apb_set(REG_REBAL_IDLE, 32'h0);
+    lookup_mode = LOOKUP_RANDOM;
+    // Sub-table 3 takes few keys, so the table is loaded until a fair number of its buckets are
+    // full too, which a CAM key needs.
+    fill_random(3000);
+    remove_moves();
+    note($sformatf("quiet table of %0d entries, %0d in the CAM", model.entries_used(), model.cam_used()));
+    total_moves = 0;
+    case_index = 0;
+
+    for (int arrangement = 0; arrangement < 4; arrangement++) begin
+      foreach (gaps[g]) begin
+        set_rebalancer(0);
+        lookup_mode = LOOKUP_RANDOM;
+        delete_rebal_arrange(arrangement, case_index, key, victim, found);
+        if (!found) begin
+          fail($sformatf("arrangement %0d: no key with a single possible move was found", arrangement));
+          continue;
+        end
+
+        // the only possible move comes with the first delete
+        model.eligible_moves(moves);
+        if (moves.size() != 0) begin
+          fail($sformatf("arrangement %0d: %0d moves possible before the first delete", arrangement, moves.size()));
+        end
+        note($sformatf("arrangement %0d gap %0d: key %h, victim %h", arrangement, gaps[g], model.pool[key].key, model.pool[victim].key));
+        ids.delete();
+        ids.push_back(key);
+        ids.push_back(victim);
+        lookup_keys(ids);
+        set_rebalancer(1);
+        wait_cycles(20 + 5 * case_index);
+        read_register(REG_MOVE_COUNT, count_before);
+        gate_command = make_delete(key);
+        gate_gap     = gaps[g];
+        gate_armed   = 1;
+        // A delete of an absent key goes just ahead, so that the port is busy until the
+        // victim's delete is taken and the rebalancer cannot start between the two.
+        learn_queue.push_back(make_delete(model.add_key(random_key())));
+        learn_queue.push_back(make_delete(victim));
+        while (gate_armed) begin
+          @(negedge clk);
+        end
+        learn_drain(2000);
+        wait_cycles(1000);
+        read_register(REG_MOVE_COUNT, count_after);
+        set_rebalancer(0);
+        note($sformatf("arrangement %0d gap %0d: MOVE_COUNT %0d to %0d", arrangement, gaps[g], count_before, count_after));
+        if (count_after - count_before > 1) begin
+          fail($sformatf("arrangement %0d gap %0d: MOVE_COUNT rose by %0d with one move possible", arrangement, gaps[g], count_after - count_before));
+        end
+        total_moves += count_after - count_before;
+        deleted.push_back(key);
+        model.eligible_moves(moves);
+        if (moves.size() != 0) begin
+          fail($sformatf("arrangement %0d gap %0d: %0d moves possible after both deletes", arrangement, gaps[g], moves.size()));
+        end
+        case_index++;
+      end
+    end
+
+    // no deleted key comes back while the rebalancer runs on
+    set_rebalancer(1);
+    lookup_keys(deleted);
+    wait_cycles(20000);
+    set_rebalancer(0);
+    lookup_mode = LOOKUP_OFF;
+    lookups_drain();
+    apb_expect(REG_MOVE_COUNT, 32'(total_moves), "MOVE_COUNT after the deletes");
+    check_status_quiet("after the deletes");
+    check_counters("after the deletes");
+  endtask
+
+  // TEST: BIST RUNS STARTED UNDER THE REBALANCER
+  // Shifts a one-bit data register and stops in Pause-DR, so that the update can be placed
+  // later
+  task automatic tap_dr_bit_pause(input bit value);
+    bit unused;
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+    tap_step(0, 0, unused);
+    tap_step(1, value, unused);
+    tap_step(0, 0, unused);
+  endtask
+
+  task automatic tap_pause_update(input int pause_cycles);
+    bit unused;
+    repeat (pause_cycles) tap_step(0, 0, unused);
+    tap_step(1, 0, unused);
+    tap_step(1, 0, unused);
+    tap_step(0, 0, unused);
+  endtask
+
+  // Keys whose bucket in every sub-table has bits 7:6 clear, so that a table of under a thousand
+  // entries fills 128 buckets of each sub-table in both banks. The bucket hash is linear in the
+  // key, so a random key is corrected by keys whose images in those bits are unit vectors.
+  key_t dense_fix [8];
+
+  function automatic logic [7:0] dense_bits(input key_t key);
+    logic [7:0] bits;
+    for (int s = 0; s < SUBTABLES; s++) begin
+      bucket_t bucket;
+      bucket = subtable_bucket(s, key);
+      bits[2 * s +: 2] = bucket[7:6];
+    end
+    return bits;
+  endfunction
+
+  task automatic dense_prepare();
+    key_t       rows [KEY_BITS];
+    logic [7:0] images [KEY_BITS];
+    for (int i = 0; i < KEY_BITS; i++) begin
+      rows[i]   = key_t'(1) << i;
+      images[i] = dense_bits(rows[i]);
+    end
+    // elimination over the images of the single-bit keys
+    for (int b = 0; b < 8; b++) begin
+      int         pivot;
+      key_t       row;
+      logic [7:0] image;
+      pivot = -1;
+      for (int r = b; r < KEY_BITS && pivot < 0; r++) begin
+        if (images[r][b]) begin
+          pivot = r;
+        end
+      end
+      if (pivot < 0) begin
+        fail($sformatf("no key corrects bucket bit %0d", b));
+        return;
+      end
+      row = rows[pivot];
+      image = images[pivot];
+      rows[pivot] = rows[b];
+      images[pivot] = images[b];
+      rows[b] = row;
+      images[b] = image;
+      for (int r = 0; r < KEY_BITS; r++) begin
+        if (r != b && images[r][b]) begin
+          rows[r]   = rows[r] ^ rows[b];
+          images[r] = images[r] ^ images[b];
+        end
+      end
+    end
+    for (int b = 0; b < 8; b++) begin
+      dense_fix[b] = rows[b];
+    end
+  endtask
+
+  function automatic key_t dense_key();
+    key_t       key;
+    logic [7:0] bits;
+    key = random_key();
+    bits = dense_bits(key);
+    for (int b = 0; b < 8; b++) begin
+      if (bits[b]) begin
+        key = key ^ dense_fix[b];
+      end
+    end
+    return key;
+  endfunction
+
+  // Deletes an entry of a bucket of each CAM key, then the only entry of buckets that the
+  // slot-1 entry of a full bucket could move to
+  task automatic open_moves(input int count);
+    bit chosen [int];
+    int found;
+    found = 0;
+    for (int i = 0; i < CAM_DEPTH; i++) begin
+      int id;
+      id = model.cam_id[i];
+      if (id != NO_KEY) begin
+        int sub;
+        int other;
+        sub = $urandom_range(SUBTABLES - 1);
+        other = model.slot_id[sub][model.pool[id].bucket[sub]][0];
+        if (other != NO_KEY && !chosen.exists(other) && model.copies(other) == 1) begin
+          chosen[other] = 1;
+          learn_queue.push_back(make_delete(other));
+        end
+      end
+    end
+    for (int s = 0; s < SUBTABLES && found < count; s++) begin
+      for (int b = 0; b < BUCKETS && found < count; b++) begin
+        if (model.occupancy(s, b) == SLOTS) begin
+          int id;
+          id = model.slot_id[s][b][1];
+          for (int t = 0; t < SUBTABLES && found < count; t++) begin
+            int other;
+            other = model.pool[id].bucket[t];
+            if (t != s && model.occupancy(t, other) == 1) begin
+              int single;
+              single = (model.slot_id[t][other][0] != NO_KEY) ? model.slot_id[t][other][0] : model.slot_id[t][other][1];
+              if (!chosen.exists(single) && model.copies(single) == 1) begin
+                chosen[single] = 1;
+                learn_queue.push_back(make_delete(single));
+                found++;
+              end
+              break;
+            end
+          end
+        end
+      end
+    end
+  endtask
+
+  task automatic test_bist_move();
+    int           starts;
+    int           load;
+    int           pause_cycles;
+    int           old_ids [$];
+    int           stale_starts;
+    bit           tap_selected;
+    move_t        moves [$];
+    logic [31:0]  moves_run;
+    logic [31:0]  moves_after;
+    logic [31:0]  moves_late;
+    logic [31:0]  cycles;
+    logic [255:0] out;
+    starts = 36;
+    load = 860;
+    pause_cycles = 3;
+    void'($value$plusargs("bist_move_starts=%d", starts));
+    dense_prepare();
+    start_clean();
+    auto_relax = 0;
+    apb_set(REG_REBAL_IDLE, 32'd8);
+    set_rebalancer(1);
+    tap_selected = 0;
+    stale_starts = 0;
+
+    for (int start = 0; start < starts; start++) begin
+      int     variant;
+      int     offset;
+      int     first_id;
+      int     cam_keys;
+      longint stop_edge;
+      longint fall_edge;
+      longint rise_edge;
+      // Even starts come about 130 cycles after the port's last command, odd ones about 35,
+      // where the rebalancer is still in its first pass over the CAM.
+      variant = start % 3;
+      offset  = (start % 2 == 0) ? start / 2 : 96 + start / 2;
+
+      // a loaded table with moves open, the port kept busy until the timed part
+      // The keys of the last table are looked up meanwhile, and every one of them must miss.
+      first_id = model.pool.size();
+      lookup_keys(old_ids);
+      if (old_ids.size() == 0) begin
+        lookup_mode = LOOKUP_RANDOM;
+      end
+      filler_ops = 1;
+      for (int i = 0; i < load; i++) begin
+        int id;
+        id = model.add_key(dense_key());
+        for (int s = 0; s < SUBTABLES; s++) begin
+          if (model.pool[id].bucket[s][7:6] != 2'b00) begin
+            fail($sformatf("dense key %h has bucket %0d in sub-table %0d", model.pool[id].key, model.pool[id].bucket[s], s));
+          end
+        end
+        learn_queue.push_back(make_insert(id, random_action()));
+      end
+      fork
+        begin
+          if (!tap_selected) begin
+            tap_select(IR_BIST_RUN);
+            tap_selected = 1;
+          end
+          tap_dr_bit_pause(1);
+        end
+        begin
+          while (learn_queue.size() > 0) begin
+            @(negedge clk);
+          end
+          open_moves(12);
+          while (learn_queue.size() > 0) begin
+            @(negedge clk);
+          end
+          wait_cycles(40);
+        end
+      join
+      model.eligible_moves(moves);
+      cam_keys = model.cam_used();
+      if (moves.size() < 4) begin
+        fail($sformatf("start %0d: only %0d moves open in the loaded table", start, moves.size()));
+      end
+
+      // The last filler command is offered a swept number of cycles after the tck edge from
+      // which the update is counted, so that the run starts at a different point of the
+      // rebalancer's attempts each time. Once the fillers are answered, lookups of the new
+      // keys may miss.
+      lookup_mode = LOOKUP_RANDOM;
+      fork
+        tap_pause_update(pause_cycles);
+        begin
+          @(negedge tck);
+          repeat (offset) @(negedge clk);
+          filler_ops = 0;
+          stop_edge = edge_count;
+          while (held || model.outstanding() > 0) begin
+            @(negedge clk);
+          end
+          model.clear_with_window(edge_count, edge_count + 1000000);
+        end
+      join
+      while (lrn_ready !== 1'b0 || held) begin
+        @(negedge clk);
+      end
+      fall_edge = edge_count;
+      lookup_mode = LOOKUP_OFF;
+      wait_cycles(150);
+      read_register(REG_MOVE_COUNT, moves_run);
+
+      // run to its end, aborted by BIST_RUN, or aborted by trst_n
+      if (variant == 1) begin
+        tap_dr(1, '0, out);
+      end
+      else if (variant == 2) begin
+        tap_reset_pin(RESET_TCK_CYCLES);
+        tap_tms = 0;
+        tap_selected = 0;
+      end
+      wait_ready(4000);
+      rise_edge = edge_count;
+      model.clear_table();
+      read_register(REG_MOVE_COUNT, moves_after);
+      wait_cycles(100);
+      read_register(REG_MOVE_COUNT, moves_late);
+      note($sformatf("start %0d variant %0d: filler stop %0d cycles before the start, %0d moves open, %0d CAM entries, lrn_ready low %0d cycles, MOVE_COUNT %0d, %0d after the clear, %0d later",
+                     start, variant, fall_edge - stop_edge, moves.size(), cam_keys, rise_edge - fall_edge, moves_run, moves_after, moves_late));
+      if (moves_after != moves_run || moves_late != moves_run) begin
+        stale_starts++;
+        fail($sformatf("start %0d: MOVE_COUNT %0d during the run, %0d after the clear and %0d later", start, moves_run, moves_after, moves_late));
+      end
+      if (variant == 0) begin
+        read_register(REG_BIST_CYCLES, cycles);
+        if (cycles != BIST_RUN_CYCLES) begin
+          fail($sformatf("start %0d: BIST_CYCLES %0d, expected %0d", start, cycles, BIST_RUN_CYCLES));
+        end
+        tap_dr(1, '0, out);
+      end
+      old_ids.delete();
+      for (int id = first_id; id < model.pool.size(); id++) begin
+        old_ids.push_back(id);
+      end
+    end
+
+    note($sformatf("%0d of %0d starts counted a move after the clear", stale_starts, starts));
+
+    // the last table's keys, then a table that works
+    lookup_keys(old_ids);
+    wait_cycles(old_ids.size() + 20);
+    lookup_mode = LOOKUP_RANDOM;
+    insert_and_check(20);
+    lookup_mode = LOOKUP_OFF;
+    lookups_drain();
+    check_status_quiet("after the runs");
+    check_counters("after the runs");
+  endtask
+
+  // TEST: CORE RESET AFTER A FINISHED BIST RUN
+  // Variant 0 resets the core after the clear that follows the run, variant 1 during that clear.
+  task automatic test_bist_reset_after();
+    bist_result_t result;
+    logic [255:0] out;
+    logic [31:0]  value;
+    bit           error;
+    longint       released;
+    longint       low_cycles;
+    string        where;
+    start_clean();
+    lookup_mode = LOOKUP_RANDOM;
+    insert_and_check(20);
+    lookup_mode = LOOKUP_RANDOM;
+
+    for (int variant = 0; variant < 2; variant++) begin
+      // a run to its end, BIST_RUN left set
+      bist_start();
+      if (variant == 0) begin
+        bist_wait_end();
+        bist_check(-1, 0, "before the core reset");
+      end
+      else begin
+        // The run takes BIST_RUN_CYCLES from the fall of lrn_ready, and the clear about 260
+        // more, so this point lies in the clear.
+        while (edge_count < ready_fell_edge + BIST_RUN_CYCLES + 100) begin
+          @(negedge clk);
+        end
+        if (lrn_ready !== 1'b0) begin
+          fail("lrn_ready high 100 cycles after the end of the run");
+        end
+        hold_expected = 0;
+      end
+
+      // core reset: the clear only, and no new run
+      where = (variant == 0) ? "after" : "during";
+      note($sformatf("variant %0d: rst_n %s the clear that follows the run, BIST_RUN set", variant, where));
+      core_reset(RESET_CLK_CYCLES);
+      released = edge_count;
+      wait_ready(4000);
+      low_cycles = edge_count - released;
+      note($sformatf("variant %0d: lrn_ready low for %0d cycles after rst_n rose", variant, low_cycles));
+      if (low_cycles < CLEAR_MIN_CYCLES || low_cycles > CLEAR_MAX_CYCLES) begin
+        fail($sformatf("variant %0d: lrn_ready low for %0d cycles after rst_n rose, expected the clear alone (%0d to %0d)",
+                       variant, low_cycles, CLEAR_MIN_CYCLES, CLEAR_MAX_CYCLES));
+      end
+      fork
+        begin
+          for (int i = 0; i < 4000; i++) begin
+            @(negedge clk);
+            if (lrn_ready !== 1'b1) begin
+              fail($sformatf("variant %0d: lrn_ready low %0d cycles after the clear, with no command offered", variant, i));
+              break;
+            end
+          end
+        end
+        begin
+          apb_expect(REG_STATUS, 32'h0, "STATUS after the core reset");
+          apb_expect(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES after the core reset");
+          bist_read(result);
+        end
+      join
+      if (result.done) begin
+        fail($sformatf("variant %0d: BIST_STATUS DONE set after the core reset", variant));
+      end
+      for (int m = 0; m < 16; m++) begin
+        if (result.entry_fail[m] || result.entry_address[m] != 0) begin
+          fail($sformatf("variant %0d: entry macro %0d result not cleared by the core reset", variant, m));
+        end
+      end
+      for (int c = 0; c < 4; c++) begin
+        if (result.count_fail[c] || result.count_address[c] != 0) begin
+          fail($sformatf("variant %0d: count macro %0d result not cleared by the core reset", variant, c));
+        end
+      end
+      tap_select(IR_BIST_RUN);
+      tap_dr(1, 256'(1), out);
+      if (out[0] !== 1'b1) begin
+        fail("BIST_RUN not set after the core reset");
+      end
+      lookup_mode = LOOKUP_RANDOM;
+      insert_and_check(20);
+      lookup_mode = LOOKUP_RANDOM;
+
+      // BIST_RUN cleared starts nothing, set again it starts a run that passes
+      bist_stop();
+      wait_cycles(100);
+      if (lrn_ready !== 1'b1) begin
+        fail("lrn_ready low after BIST_RUN was cleared");
+      end
+      apb_expect(REG_STATUS, 32'h0, "STATUS after BIST_RUN was cleared");
+      bist_start();
+      bist_wait_end();
+      bist_check(-1, 0, "in the run after BIST_RUN was set again");
+      apb_read(REG_BIST_CYCLES, value, error);
+      if (error || value != BIST_RUN_CYCLES) begin
+        fail($sformatf("BIST_CYCLES %0d after the run after the core reset, expected %0d", value, BIST_RUN_CYCLES));
+      end
+      bist_stop();
+      insert_and_check(10);
+      lookup_mode = LOOKUP_RANDOM;
+    end
+    lookup_mode = LOOKUP_OFF;
+    lookups_drain();
+    check_counters("after the runs and resets");
+  endtask
+
+  // TEST: COMMANDS TAKEN JUST BEFORE A BIST RUN
+  longint probe_low_start = -1;
+  longint probe_fall = -1;
+  longint probe_rise = -1;
+
+  // The long low stretch of lrn_ready is the run and its clear; short ones are a full queue
+  always @(negedge clk) begin
+    if (probe_on) begin
+      if (lrn_ready !== 1'b1) begin
+        if (probe_low_start < 0) begin
+          probe_low_start = edge_count;
+        end
+      end
+      else begin
+        if (probe_low_start >= 0 && edge_count - probe_low_start > 100 && probe_rise < 0) begin
+          probe_fall = probe_low_start;
+          probe_rise = edge_count;
+        end
+        probe_low_start = -1;
+      end
+    end
+  end
+
+  // Replays the recorded commands on the model: those answered before lrn_ready fell are
+  // checked as usual, those answered while it was low only counted, and those answered after
+  // it rose are checked on the cleared table.
+  task automatic bist_queue_judge(input int phase);
+    int    queued;
+    int    erased;
+    bit    cleared;
+    string reason;
+    queued  = 0;
+    erased  = 0;
+    cleared = 0;
+    if (probe_responses.size() != probe_takes.size()) begin
+      fail($sformatf("phase %0d: %0d responses to %0d commands", phase, probe_responses.size(), probe_takes.size()));
+      return;
+    end
+    foreach (probe_takes[i]) begin
+      learn_command_t command;
+      longint         answered;
+      command  = probe_takes[i].command;
+      answered = probe_responses[i].cycle;
+      if (probe_takes[i].cycle >= probe_fall && probe_takes[i].cycle < probe_rise) begin
+        fail($sformatf("phase %0d: command taken in cycle %0d, while lrn_ready was low", phase, probe_takes[i].cycle));
+      end
+      if (answered >= probe_rise && !cleared) begin
+        model.clear_table();
+        cleared = 1;
+      end
+      if (answered >= probe_rise && probe_takes[i].cycle < probe_fall) begin
+        queued++;
+      end
+      if (answered >= probe_fall && answered < probe_rise) begin
+        erased++;
+      end
+      model.take(command.op, command.id, command.action, probe_takes[i].cycle + 1);
+      reason = model.respond(probe_responses[i].status, answered);
+      if (reason != "" && (answered < probe_fall || answered >= probe_rise)) begin
+        fail($sformatf("phase %0d: command %0d taken in cycle %0d and answered in cycle %0d (lrn_ready low from %0d to %0d): %s",
+                       phase, i, probe_takes[i].cycle, answered, probe_fall, probe_rise, reason));
+      end
+    end
+    if (!cleared) begin
+      model.clear_table();
+    end
+    note($sformatf("phase %0d: %0d commands, lrn_ready low from cycle %0d to %0d, %0d answered while it was low, %0d taken before and answered after",
+                   phase, probe_takes.size(), probe_fall, probe_rise, erased, queued));
+    if (queued > 2) begin
+      fail($sformatf("phase %0d: %0d commands taken before the run were answered after it, at most two can be queued", phase, queued));
+    end
+  endtask
+
+  task automatic test_bist_queue();
+    int           phases;
+    int           pause_cycles;
+    logic [255:0] out;
+    phases = 24;
+    pause_cycles = 3;
+    void'($value$plusargs("bist_queue_phases=%d", phases));
+    start_clean();
+    set_rebalancer(0);
+    auto_relax = 0;
+    tap_select(IR_BIST_RUN);
+
+    for (int phase = 0; phase < phases; phase++) begin
+      int             present [$];
+      int             ids [$];
+      int             last_insert;
+      bit             aborted;
+      learn_command_t stream [$];
+      present.delete();
+      ids.delete();
+      stream.delete();
+      aborted = (phase / 2) % 2;
+
+      // keys in the table before the run
+      lookup_mode = LOOKUP_RANDOM;
+      for (int i = 0; i < 24; i++) begin
+        present.push_back(model.add_key(random_key()));
+        learn_queue.push_back(make_insert(present[i], random_action()));
+      end
+      learn_drain(2000);
+      lookup_mode = LOOKUP_OFF;
+      lookups_drain();
+      tap_dr_bit_pause(1);
+
+      // Even phases offer inserts alone. Odd phases offer a delete of a present key, an insert
+      // and the delete of that insert's key in turn, so that an insert and its delete, or a
+      // delete and the clear, fall on both sides of the start.
+      last_insert = NO_KEY;
+      for (int i = 0; i < 60; i++) begin
+        if (phase % 2 == 0 || i % 3 == 1) begin
+          last_insert = model.add_key(random_key());
+          stream.push_back(make_insert(last_insert, random_action()));
+        end
+        else if (i % 3 == 0) begin
+          stream.push_back(make_delete(present[(i / 3) % present.size()]));
+        end
+        else begin
+          stream.push_back(make_delete(last_insert));
+        end
+      end
+
+      // the stream offered back to back into the start, from a swept phase
+      probe_takes.delete();
+      probe_responses.delete();
+      probe_low_start = -1;
+      probe_fall = -1;
+      probe_rise = -1;
+      probe_on = 1;
+      fork
+        tap_pause_update(pause_cycles);
+        begin
+          @(negedge tck);
+          repeat (90 - phase) @(negedge clk);
+          foreach (stream[i]) begin
+            learn_queue.push_back(stream[i]);
+          end
+        end
+      join
+      while (!(probe_low_start >= 0 && edge_count - probe_low_start >= 40)) begin
+        @(negedge clk);
+      end
+      // Commands not yet offered are dropped. The one offered is held, as the port requires.
+      learn_queue.delete();
+      if (aborted) begin
+        wait_cycles(200);
+        tap_dr(1, '0, out);
+      end
+      while (probe_rise < 0 && edge_count - probe_low_start < 5000) begin
+        @(negedge clk);
+      end
+      if (probe_rise < 0) begin
+        fail($sformatf("phase %0d: lrn_ready did not rise after the run", phase));
+      end
+      while (held) begin
+        @(negedge clk);
+      end
+      for (int waited = 0; waited < 400 && probe_responses.size() < probe_takes.size(); waited++) begin
+        @(negedge clk);
+      end
+      wait_cycles(100);
+      probe_on = 0;
+      bist_queue_judge(phase);
+
+      // the changes of the commands answered after the run stand, and nothing else
+      foreach (present[i]) begin
+        ids.push_back(present[i]);
+      end
+      foreach (probe_takes[i]) begin
+        if (probe_takes[i].command.id != NO_KEY) begin
+          ids.push_back(probe_takes[i].command.id);
+        end
+      end
+      lookup_keys(ids);
+      wait_cycles(ids.size() + 20);
+      lookup_mode = LOOKUP_OFF;
+      lookups_drain();
+      if (!aborted) begin
+        tap_dr(1, '0, out);
+      end
+    end
+    check_status_quiet("after the runs");
+    check_counters("after the runs");
+  endtask
+
   // TEST: NO UNKNOWN CONTROL OUTPUT AFTER RESET
   task automatic test_xcheck();
     logic [31:0] value;
@@ -2632,6 +3503,20 @@ module colne_hte_tb #(
       "reset_min":      test_reset_min();
       "reset_transfer": test_reset_transfer();
       "bist_reset":     test_bist_reset();
+      "rebal_moves": begin
+        test_delete_rebal();
+        model = new(CAM_DEPTH);
+        test_bist_move();
+      end
+      "bist_commands": begin
+        test_bist_reset_after();
+        model = new(CAM_DEPTH);
+        test_bist_queue();
+      end
+      "delete_rebal":   test_delete_rebal();
+      "bist_move":      test_bist_move();
+      "bist_reset_after": test_bist_reset_after();
+      "bist_queue":     test_bist_queue();
       "xcheck":         test_xcheck();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
