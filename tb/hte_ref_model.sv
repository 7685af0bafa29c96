package hte_ref_model_pkg;

  // SIZES AND CODES
  localparam int KEY_BITS    = 104;
  localparam int ACTION_BITS = 23;
  localparam int SUBTABLES   = 4;
  localparam int BUCKETS     = 512;
  localparam int SLOTS       = 2;

  localparam int OP_INSERT = 0;
  localparam int OP_DELETE = 1;

  localparam int STATUS_INSERTED     = 0;
  localparam int STATUS_INSERTED_CAM = 1;
  localparam int STATUS_FULL         = 2;
  localparam int STATUS_DELETED      = 3;
  localparam int STATUS_NOT_FOUND    = 4;
  localparam int STATUS_BAD_OP       = 5;

  localparam int NO_KEY = -1;

  typedef logic [KEY_BITS-1:0]    key_t;
  typedef logic [ACTION_BITS-1:0] action_t;
  typedef logic [8:0]             bucket_t;

  // BUCKET HASH
  // The key is divided by the generator as one polynomial of 120 terms (key followed by 16
  // zeros), which equals a CRC with zero start and no final XOR.
  function automatic logic [15:0] crc16(input logic [15:0] poly, input key_t key);
    logic [KEY_BITS+15:0] dividend;
    logic [16:0]          generator;
    dividend  = {key, 16'h0000};
    generator = {1'b1, poly};
    for (int bit_index = KEY_BITS + 15; bit_index >= 16; bit_index--) begin
      if (dividend[bit_index]) begin
        dividend[bit_index -: 17] = dividend[bit_index -: 17] ^ generator;
      end
    end
    return dividend[15:0];
  endfunction

  function automatic bucket_t subtable_bucket(input int sub, input key_t key);
    logic [15:0] poly;
    case (sub)
      0: poly = 16'h1021;
      1: poly = 16'h8005;
      2: poly = 16'h3D65;
      default: poly = 16'h8BB7;
    endcase
    return crc16(poly, key)[8:0];
  endfunction

  function automatic string status_name(input int status);
    case (status)
      STATUS_INSERTED:     return "INSERTED";
      STATUS_INSERTED_CAM: return "INSERTED_CAM";
      STATUS_FULL:         return "FULL";
      STATUS_DELETED:      return "DELETED";
      STATUS_NOT_FOUND:    return "NOT_FOUND";
      STATUS_BAD_OP:       return "BAD_OP";
      default:             return $sformatf("code %0d", status);
    endcase
  endfunction

  // KEY STATE SEEN BY LOOKUPS
  // One version per command on the key, in command order. A lookup sampled at edge n must see
  // the last version answered before edge n-1 and may see any later one already taken.
  typedef struct {
    longint  taken;
    longint  answered;
    bit      present;
    action_t action;
  } version_t;

  class key_record;
    key_t     key;
    bucket_t  bucket [SUBTABLES];
    bit       base_present;
    action_t  base_action;
    version_t versions [$];
    int       loose_copies;      // copies placed by the design where the model has no slot
    action_t  loose_action;
    bit       busy;              // a command on the key is waiting for its response

    function new(input key_t value);
      key = value;
      for (int s = 0; s < SUBTABLES; s++) begin
        bucket[s] = subtable_bucket(s, value);
      end
      base_present = 0;
      base_action  = '0;
      loose_copies = 0;
      loose_action = '0;
      busy         = 0;
    endfunction
  endclass

  typedef struct {
    int      id;
    int      op;
    int      predicted;
    action_t action;
    int      version_index;
    longint  taken;
  } command_t;

  typedef struct {
    int kind;                    // 0 CAM entry, 1 bucket entry
    int source_sub;
    int source_bucket;
    int source_cam;
    int target_sub;
    int target_bucket;
    int id;
  } move_t;

  // REFERENCE MODEL
  class hte_ref_model;
    key_record pool [$];

    int      slot_id     [SUBTABLES][BUCKETS][SLOTS];
    action_t slot_action [SUBTABLES][BUCKETS][SLOTS];
    int      cam_entries;
    int      cam_id      [];
    action_t cam_action  [];

    command_t pending [$];

    // Moves may have changed the placement, so insert statuses are checked loosely
    bit relaxed;
    int relaxed_mismatches;

    longint lookup_count;
    longint hit_count;
    longint insert_count;
    longint spill_count;
    longint full_count;
    longint delete_count;
    longint not_found_count;
    longint move_count;

    function new(input int depth);
      cam_entries = depth;
      cam_id      = new[depth];
      cam_action  = new[depth];
      clear_table();
      clear_counters();
      relaxed = 0;
      relaxed_mismatches = 0;
    endfunction

    function void clear_counters();
      lookup_count    = 0;
      hit_count       = 0;
      insert_count    = 0;
      spill_count     = 0;
      full_count      = 0;
      delete_count    = 0;
      not_found_count = 0;
      move_count      = 0;
    endfunction

    function void clear_table();
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          for (int k = 0; k < SLOTS; k++) begin
            slot_id[s][b][k]     = NO_KEY;
            slot_action[s][b][k] = '0;
          end
        end
      end
      for (int i = 0; i < cam_entries; i++) begin
        cam_id[i]     = NO_KEY;
        cam_action[i] = '0;
      end
      foreach (pool[id]) begin
        pool[id].base_present = 0;
        pool[id].base_action  = '0;
        pool[id].versions.delete();
        pool[id].loose_copies = 0;
        pool[id].busy         = 0;
      end
      pending.delete();
    endfunction

    // Core reset or BIST: the table is empty and commands in flight get no response
    function void core_reset(input bit counters_too);
      clear_table();
      relaxed = 0;
      if (counters_too) begin
        clear_counters();
      end
    endfunction

    // A BIST run empties the table at a point the bench knows only within a window: lookups
    // sampled from taken may miss, and from visible on must miss.
    function void clear_with_window(input longint taken, input longint visible);
      foreach (pool[id]) begin
        if (copies(id) > 0) begin
          version_t version;
          version.taken    = taken;
          version.answered = visible - 2;
          version.present  = 0;
          version.action   = '0;
          pool[id].versions.push_back(version);
        end
        pool[id].loose_copies = 0;
        pool[id].busy         = 0;
      end
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          for (int k = 0; k < SLOTS; k++) begin
            slot_id[s][b][k] = NO_KEY;
          end
        end
      end
      for (int i = 0; i < cam_entries; i++) begin
        cam_id[i] = NO_KEY;
      end
      pending.delete();
      relaxed = 0;
    endfunction

    // KEYS
    function int add_key(input key_t value);
      key_record record;
      record = new(value);
      pool.push_back(record);
      return pool.size() - 1;
    endfunction

    function bucket_t bucket_of(input int id, input int sub);
      return pool[id].bucket[sub];
    endfunction

    // OCCUPANCY
    function int occupancy(input int sub, input int bucket);
      int count;
      count = 0;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_id[sub][bucket][k] != NO_KEY) begin
          count++;
        end
      end
      return count;
    endfunction

    function int cam_used();
      int count;
      count = 0;
      for (int i = 0; i < cam_entries; i++) begin
        if (cam_id[i] != NO_KEY) begin
          count++;
        end
      end
      return count;
    endfunction

    function int entries_used();
      int count;
      count = cam_used();
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          count += occupancy(s, b);
        end
      end
      return count;
    endfunction

    function int free_cam_index();
      for (int i = 0; i < cam_entries; i++) begin
        if (cam_id[i] == NO_KEY) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Insert choice: least-loaded bucket, lowest sub-table on a tie, lowest free slot
    function int insert_choice(input int id, output int sub, output int slot);
      int best;
      best = 3;
      sub  = -1;
      slot = -1;
      for (int s = 0; s < SUBTABLES; s++) begin
        int occ;
        occ = occupancy(s, pool[id].bucket[s]);
        if (occ < best) begin
          best = occ;
          sub  = s;
        end
      end
      if (best < SLOTS) begin
        slot = (slot_id[sub][pool[id].bucket[sub]][0] == NO_KEY) ? 0 : 1;
        return STATUS_INSERTED;
      end
      sub  = -1;
      slot = free_cam_index();
      if (slot >= 0) begin
        return STATUS_INSERTED_CAM;
      end
      return STATUS_FULL;
    endfunction

    function int copies(input int id);
      int count;
      count = pool[id].loose_copies;
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (slot_id[s][pool[id].bucket[s]][k] == id) begin
            count++;
          end
        end
      end
      for (int i = 0; i < cam_entries; i++) begin
        if (cam_id[i] == id) begin
          count++;
        end
      end
      return count;
    endfunction

    // Priority order: sub-table 0 to 3, slot 0 before slot 1, then the lowest CAM index
    function bit winner(input int id, output action_t action);
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (slot_id[s][pool[id].bucket[s]][k] == id) begin
            action = slot_action[s][pool[id].bucket[s]][k];
            return 1;
          end
        end
      end
      for (int i = 0; i < cam_entries; i++) begin
        if (cam_id[i] == id) begin
          action = cam_action[i];
          return 1;
        end
      end
      if (pool[id].loose_copies > 0) begin
        action = pool[id].loose_action;
        return 1;
      end
      action = '0;
      return 0;
    endfunction

    function void place(input int status, input int id, input action_t action, input int sub,
                        input int slot);
      if (status == STATUS_INSERTED) begin
        if (sub >= 0) begin
          slot_id[sub][pool[id].bucket[sub]][slot]     = id;
          slot_action[sub][pool[id].bucket[sub]][slot] = action;
        end
        else begin
          pool[id].loose_copies++;
          pool[id].loose_action = action;
        end
      end
      else if (status == STATUS_INSERTED_CAM) begin
        if (slot >= 0) begin
          cam_id[slot]     = id;
          cam_action[slot] = action;
        end
        else begin
          pool[id].loose_copies++;
          pool[id].loose_action = action;
        end
      end
    endfunction

    function int remove_all(input int id);
      int removed;
      removed = pool[id].loose_copies;
      pool[id].loose_copies = 0;
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (slot_id[s][pool[id].bucket[s]][k] == id) begin
            slot_id[s][pool[id].bucket[s]][k] = NO_KEY;
            removed++;
          end
        end
      end
      for (int i = 0; i < cam_entries; i++) begin
        if (cam_id[i] == id) begin
          cam_id[i] = NO_KEY;
          removed++;
        end
      end
      return removed;
    endfunction

    function void add_version(input int id, input longint taken);
      version_t version;
      version.taken    = taken;
      version.answered = -1;
      version.present  = winner(id, version.action);
      pool[id].versions.push_back(version);
    endfunction

    // COMMANDS
    // A command is applied to the model at the edge it is taken, in command order.
    function void take(input int op, input int id, input action_t action, input longint at_edge);
      command_t command;
      command.id            = id;
      command.op            = op;
      command.action        = action;
      command.version_index = -1;
      command.taken         = at_edge;
      if (op == OP_INSERT) begin
        int sub;
        int slot;
        command.predicted = insert_choice(id, sub, slot);
        if (!relaxed) begin
          place(command.predicted, id, action, sub, slot);
        end
      end
      else if (op == OP_DELETE) begin
        command.predicted = (copies(id) > 0) ? STATUS_DELETED : STATUS_NOT_FOUND;
        if (!relaxed) begin
          void'(remove_all(id));
        end
      end
      else begin
        command.predicted = STATUS_BAD_OP;
      end
      if (id != NO_KEY && command.predicted != STATUS_BAD_OP) begin
        add_version(id, at_edge);
        if (relaxed) begin
          // provisional until the response tells where the entry went
          pool[id].versions[$].present = (op == OP_INSERT) ? 1'b1 : 1'b0;
          pool[id].versions[$].action  = (op == OP_INSERT) ? action : '0;
        end
        command.version_index = pool[id].versions.size() - 1;
        pool[id].busy = 1;
      end
      pending.push_back(command);
    endfunction

    // Returns an empty string when the status is allowed, else the reason
    function string respond(input int status, input longint at_edge);
      command_t command;
      string    reason;
      reason = "";
      if (pending.size() == 0) begin
        return $sformatf("response %s with no command outstanding", status_name(status));
      end
      command = pending.pop_front();
      if (relaxed && command.op == OP_INSERT) begin
        reason = relaxed_insert(command, status, at_edge);
      end
      else if (relaxed && command.op == OP_DELETE) begin
        if (status != command.predicted) begin
          reason = $sformatf("delete answered %s, expected %s", status_name(status),
                             status_name(command.predicted));
        end
        void'(remove_all(command.id));
      end
      else if (status != command.predicted) begin
        string what;
        what = "reserved command";
        if (command.op == OP_INSERT) begin
          what = "insert";
        end
        else if (command.op == OP_DELETE) begin
          what = "delete";
        end
        reason = $sformatf("%s answered %s, expected %s", what, status_name(status),
                           status_name(command.predicted));
      end
      if (command.version_index >= 0) begin
        pool[command.id].versions[command.version_index].answered = at_edge;
      end
      if (command.id != NO_KEY) begin
        pool[command.id].busy = 0;
        foreach (pending[i]) begin
          if (pending[i].id == command.id) begin
            pool[command.id].busy = 1;
          end
        end
      end
      count_response(status);
      return reason;
    endfunction

    // After moves the model may disagree on where room is left. The CAM of the design never
    // holds more than the model's, so FULL is wrong wherever the model's CAM has room.
    function string relaxed_insert(inout command_t command, input int status, input longint at_edge);
      int    sub;
      int    slot;
      int    predicted;
      string reason;
      reason    = "";
      predicted = insert_choice(command.id, sub, slot);
      if (status == STATUS_FULL && predicted != STATUS_FULL) begin
        reason = $sformatf("insert answered FULL with %0d CAM entries free in the model",
                           cam_entries - cam_used());
      end
      else if (status != STATUS_INSERTED && status != STATUS_INSERTED_CAM &&
               status != STATUS_FULL) begin
        reason = $sformatf("insert answered %s", status_name(status));
      end
      else if (status != predicted) begin
        relaxed_mismatches++;
        sub  = -1;
        slot = (status == STATUS_INSERTED_CAM) ? free_cam_index() : -1;
      end
      place(status, command.id, command.action, sub, slot);
      if (command.version_index >= 0) begin
        pool[command.id].versions[command.version_index].present =
          winner(command.id, pool[command.id].versions[command.version_index].action);
      end
      return reason;
    endfunction

    function void count_response(input int status);
      case (status)
        STATUS_INSERTED: insert_count++;
        STATUS_INSERTED_CAM: begin
          insert_count++;
          spill_count++;
        end
        STATUS_FULL:      full_count++;
        STATUS_DELETED:   delete_count++;
        STATUS_NOT_FOUND: not_found_count++;
        default: ;
      endcase
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    // LOOKUPS
    // Returns an empty string when the result is one that the ordering rules allow
    function string check_lookup(input int id, input longint sampled, input bit hit,
                                 input action_t action);
      bit      must_present;
      action_t must_action;
      bit      allowed;
      int      last_seen;
      if (id == NO_KEY) begin
        if (hit) begin
          return $sformatf("hit with action %h for a key never inserted", action);
        end
        return "";
      end
      must_present = pool[id].base_present;
      must_action  = pool[id].base_action;
      last_seen    = -1;
      foreach (pool[id].versions[i]) begin
        if (pool[id].versions[i].answered >= 0 && pool[id].versions[i].answered + 2 <= sampled) begin
          last_seen = i;
        end
      end
      if (last_seen >= 0) begin
        must_present = pool[id].versions[last_seen].present;
        must_action  = pool[id].versions[last_seen].action;
      end
      allowed = result_matches(must_present, must_action, hit, action);
      foreach (pool[id].versions[i]) begin
        if (i > last_seen && pool[id].versions[i].taken <= sampled) begin
          allowed |= result_matches(pool[id].versions[i].present, pool[id].versions[i].action,
                                    hit, action);
        end
      end
      if (!allowed) begin
        return $sformatf("key %h sampled at edge %0d: got hit %0b action %h, expected hit %0b action %h",
                         pool[id].key, sampled, hit, action, must_present, must_action);
      end
      return "";
    endfunction

    function bit result_matches(input bit present, input action_t expected, input bit hit,
                                input action_t action);
      if (!present) begin
        return !hit && action == '0;
      end
      return hit && action == expected;
    endfunction

    // Fold versions that no lookup in flight can still need into the base state
    function void prune(input int id, input longint now);
      while (!pool[id].busy && pool[id].versions.size() > 1 && pool[id].versions[0].answered >= 0 &&
             pool[id].versions[1].answered >= 0 && pool[id].versions[1].answered + 2 < now - 16) begin
        pool[id].base_present = pool[id].versions[0].present;
        pool[id].base_action  = pool[id].versions[0].action;
        void'(pool[id].versions.pop_front());
      end
    endfunction

    // MOVES
    function void eligible_moves(output move_t moves [$]);
      move_t move;
      moves.delete();
      for (int i = 0; i < cam_entries; i++) begin
        if (cam_id[i] != NO_KEY) begin
          int best;
          best = SLOTS;
          move.target_sub = -1;
          for (int s = 0; s < SUBTABLES; s++) begin
            int occ;
            occ = occupancy(s, pool[cam_id[i]].bucket[s]);
            if (occ < best) begin
              best = occ;
              move.target_sub = s;
            end
          end
          if (move.target_sub >= 0) begin
            move.kind          = 0;
            move.source_cam    = i;
            move.source_sub    = -1;
            move.source_bucket = -1;
            move.target_bucket = pool[cam_id[i]].bucket[move.target_sub];
            move.id            = cam_id[i];
            moves.push_back(move);
          end
        end
      end
      for (int s = 0; s < SUBTABLES; s++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          if (occupancy(s, b) == SLOTS) begin
            int id;
            id = slot_id[s][b][1];
            for (int t = 0; t < SUBTABLES; t++) begin
              if (t != s && occupancy(t, pool[id].bucket[t]) == 0) begin
                move.kind          = 1;
                move.source_cam    = -1;
                move.source_sub    = s;
                move.source_bucket = b;
                move.target_sub    = t;
                move.target_bucket = pool[id].bucket[t];
                move.id            = id;
                moves.push_back(move);
                break;
              end
            end
          end
        end
      end
    endfunction

    function void apply_move(input move_t move);
      action_t action;
      int      slot;
      if (move.kind == 0) begin
        action = cam_action[move.source_cam];
        cam_id[move.source_cam] = NO_KEY;
      end
      else begin
        action = slot_action[move.source_sub][move.source_bucket][1];
        slot_id[move.source_sub][move.source_bucket][1] = NO_KEY;
      end
      slot = (slot_id[move.target_sub][move.target_bucket][0] == NO_KEY) ? 0 : 1;
      slot_id[move.target_sub][move.target_bucket][slot]     = move.id;
      slot_action[move.target_sub][move.target_bucket][slot] = action;
      move_count++;
    endfunction

  endclass

endpackage
