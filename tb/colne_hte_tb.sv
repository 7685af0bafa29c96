module colne_hte_tb #(
  // The design's CAM_DEPTH is seen neither at its ports nor in a netlist, so the bench takes
  // the specification's value, and run full checks it through STATUS and the insert statuses.
  parameter int CAM_DEPTH = 40
);
  import hte_ref_model_pkg::*;
  import ram_fault_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_REBAL_IDLE      = 12'h008;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_LOOKUP_COUNT    = 12'h010;
  localparam logic [11:0] REG_HIT_COUNT       = 12'h014;
  localparam logic [11:0] REG_INSERT_COUNT    = 12'h018;
  localparam logic [11:0] REG_SPILL_COUNT     = 12'h01C;
  localparam logic [11:0] REG_FULL_COUNT      = 12'h020;
  localparam logic [11:0] REG_DELETE_COUNT    = 12'h024;
  localparam logic [11:0] REG_NOT_FOUND_COUNT = 12'h028;
  localparam logic [11:0] REG_MOVE_COUNT      = 12'h02C;
  localparam logic [11:0] REG_COUNTER_CLEAR   = 12'h030;
  localparam logic [11:0] REG_BIST_CYCLES     = 12'h034;

  localparam logic [31:0] ID_VALUE     = 32'h4854_4501;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C0E_5001;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE   = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN    = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam int BIST_STATUS_BITS = 173;

  // Result latency and reset timing of the interface specification
  localparam int LOOKUP_LATENCY   = 6;
  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RESET_TCK_CYCLES = 2;
  localparam int CLEAR_MIN_CYCLES = 250;
  localparam int CLEAR_MAX_CYCLES = 600;

  // BIST run length of the interface specification, and the bench_bist_cycles limit
  localparam int BIST_RUN_CYCLES   = 2949;
  localparam int BIST_HOLD_CYCLES  = 4;
  localparam int BIST_LIMIT_CYCLES = 15000;

  // PORTS
  logic                    clk = 0;
  logic                    rst_n = 0;
  logic                    pclk = 0;
  wire                     presetn;
  logic                    tck = 0;
  logic                    trst_n = 0;
  logic                    lkp_valid = 0;
  logic [KEY_BITS-1:0]     lkp_key = '0;
  logic [7:0]              lkp_tag = '0;
  logic                    res_valid;
  logic [7:0]              res_tag;
  logic                    res_hit;
  logic [ACTION_BITS-1:0]  res_action;
  logic                    lrn_valid = 0;
  logic                    lrn_ready;
  logic [1:0]              lrn_op = '0;
  logic [KEY_BITS-1:0]     lrn_key = '0;
  logic [ACTION_BITS-1:0]  lrn_action = '0;
  logic                    lrn_rsp_valid;
  logic [2:0]              lrn_rsp_status;
  logic                    apb_psel = 0;
  logic                    apb_penable = 0;
  logic                    apb_pwrite = 0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    tap_tms = 0;
  logic                    tap_tdi = 0;
  logic                    tap_tdo;
  logic                    scan_en = 0;
  logic [15:0]             scan_in = '0;
  logic [15:0]             scan_out;

  logic                    presetn_drive = 0;

  assign presetn = presetn_drive;

  colne_hte dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .lkp_valid      (lkp_valid),
    .lkp_key        (lkp_key),
    .lkp_tag        (lkp_tag),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_hit        (res_hit),
    .res_action     (res_action),
    .lrn_valid      (lrn_valid),
    .lrn_ready      (lrn_ready),
    .lrn_op         (lrn_op),
    .lrn_key        (lrn_key),
    .lrn_action     (lrn_action),
    .lrn_rsp_valid  (lrn_rsp_valid),
    .lrn_rsp_status (lrn_rsp_status),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string  test_name = "workload";
  real    clk_period_ns = 0.8333;
  real    pclk_period_ns = 5.0;
  real    tck_period_ns = 20.0;
  int     seed = 1;
  int     failures = 0;
  string  first_failure = "";
  string  x_probe = "";

  hte_ref_model model;

  task automatic fail(input string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
    if (failures <= 10) begin
      $display("BENCH FAIL: %s (at %0t, test %s)", reason, $realtime, test_name);
      $error("%s", reason);
    end
    if (failures > 50) begin
      finish_run();
    end
  endtask

  function automatic void note(input string text);
    $display("NOTE: %s", text);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d failures, first: %s", failures, first_failure);
    end
    $finish;
  endtask

  // CLOCKS
  // The three clocks start with unrelated phases, since they are asynchronous to each other
  initial begin
    #(0.05ns);
    forever begin
      #(clk_period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    #(1.3ns);
    forever begin
      #(pclk_period_ns * 0.5 * 1ns);
      pclk = ~pclk;
    end
  end

  // tck_hold stops tck low after its next falling edge, as a tester may, so that the effect of
  // that edge alone can be seen with clk running
  bit tck_hold = 0;
  initial begin
    #(3.7ns);
    forever begin
      #(tck_period_ns * 0.5 * 1ns);
      tck = ~tck;
      if (!tck && tck_hold) begin
        wait (!tck_hold);
      end
    end
  end

  longint edge_count = 0;
  always @(posedge clk) begin
    edge_count++;
  end

  // CORE-SIDE STATE OF THE BENCH
  typedef struct {
    int      id;
    longint  sampled;
    logic [7:0] tag;
  } request_t;

  typedef struct {
    int      op;
    int      id;
    action_t action;
    key_t    key;
  } learn_command_t;

  typedef struct {
    key_t key;
    int   id;
  } lookup_entry_t;

  localparam int LOOKUP_OFF    = 0;
  localparam int LOOKUP_RANDOM = 1;
  localparam int LOOKUP_LIST   = 2;

  request_t        requests [$];
  learn_command_t  learn_queue [$];
  lookup_entry_t   lookup_list [$];
  int              lookup_list_index = 0;
  int              lookup_mode = LOOKUP_OFF;
  int              lookup_duty_pct = 100;
  logic [7:0]      next_tag = 0;

  bit              held = 0;
  learn_command_t  held_command;

  bit              learn_auto = 0;
  bit              filler_ops = 0;
  bit              gate_armed = 0;
  int              gate_gap = 0;
  int              gate_left = -1;
  learn_command_t  gate_command;
  int              auto_insert_pct = 80;
  int              auto_delete_pct = 15;
  int              auto_offer_pct = 100;
  int              auto_reserved_pct = 0;

  bit              armed = 0;
  bit              in_core_reset = 1;
  int              reset_low_cycles = 0;
  longint          release_edge = -1000;
  bit              clear_done = 0;
  bit              hold_expected = 0;
  longint          hold_from_edge = 0;
  int              max_latency = 0;
  longint          results_seen = 0;
  longint          hits_seen = 0;

  bit              rebalancer_enabled = 1;
  int              rebalancer_idle = 32;
  bit              auto_relax = 1;
  int              idle_cycles = 0;
  bit              idle_window_checked = 0;

  longint          insert_takes = 0;
  longint          first_insert_edge = 0;
  longint          last_insert_edge = 0;
  int              status_seen [8];

  // Commands and responses of run bist_queue, recorded by cycle and judged after the run
  typedef struct {
    learn_command_t command;
    longint         cycle;
  } probe_take_t;

  typedef struct {
    int     status;
    longint cycle;
  } probe_response_t;

  bit              probe_on = 0;
  probe_take_t     probe_takes [$];
  probe_response_t probe_responses [$];

  // Take and response edges while pace_on is set
  bit              pace_on = 0;
  longint          pace_takes [$];
  longint          pace_responses [$];

  function automatic key_t random_key();
    logic [127:0] wide;
    wide = {$urandom(), $urandom(), $urandom(), $urandom()};
    return wide[KEY_BITS-1:0];
  endfunction

  function automatic action_t random_action();
    return action_t'($urandom());
  endfunction

  function automatic int random_live_id();
    for (int attempt = 0; attempt < 12; attempt++) begin
      int id;
      if (model.pool.size() == 0) begin
        return NO_KEY;
      end
      id = $urandom_range(model.pool.size() - 1);
      if (!model.pool[id].busy && model.copies(id) > 0) begin
        return id;
      end
    end
    return NO_KEY;
  endfunction

  function automatic learn_command_t make_insert(input int id, input action_t action);
    learn_command_t command;
    command.op     = OP_INSERT;
    command.id     = id;
    command.action = action;
    command.key    = model.pool[id].key;
    return command;
  endfunction

  function automatic learn_command_t make_delete(input int id);
    learn_command_t command;
    command.op     = OP_DELETE;
    command.id     = id;
    command.action = random_action();
    command.key    = model.pool[id].key;
    return command;
  endfunction

  function automatic learn_command_t auto_command();
    learn_command_t command;
    int             roll;
    int             id;
    roll = $urandom_range(99);
    if (roll < auto_reserved_pct) begin
      command.op     = 2 + $urandom_range(1);
      command.id     = NO_KEY;
      command.key    = random_key();
      command.action = random_action();
      return command;
    end
    if (roll < auto_reserved_pct + auto_delete_pct) begin
      id = random_live_id();
      if (id != NO_KEY) begin
        return make_delete(id);
      end
    end
    else if (roll >= auto_reserved_pct + auto_delete_pct + auto_insert_pct) begin
      id = model.add_key(random_key());
      return make_delete(id);
    end
    id = model.add_key(random_key());
    return make_insert(id, random_action());
  endfunction

  // CORE MONITOR
  task automatic monitor_step();
    string reason;
    if (!rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        reset_low_cycles = 0;
        requests.delete();
        model.core_reset(1);
        held = 0;
        results_seen = 0;
        hits_seen = 0;
        rebalancer_enabled = 1;
        rebalancer_idle = 32;
      end
      reset_low_cycles++;
      if (reset_low_cycles >= 2) begin
        armed = 1;
      end
      if (armed && reset_low_cycles >= 2) begin
        if (res_valid !== 1'b0) begin
          fail("res_valid high while rst_n is low");
        end
        if (lrn_rsp_valid !== 1'b0) begin
          fail("lrn_rsp_valid high while rst_n is low");
        end
        if (lrn_ready !== 1'b0) begin
          fail("lrn_ready high while rst_n is low");
        end
      end
      return;
    end
    if (in_core_reset) begin
      in_core_reset = 0;
      release_edge = edge_count;
      clear_done = 0;
    end
    if (!armed) begin
      return;
    end

    // results
    if (res_valid === 1'b1) begin
      if (requests.size() == 0) begin
        fail($sformatf("result with tag %h but no lookup outstanding", res_tag));
      end
      else begin
        request_t request;
        int       latency;
        request = requests.pop_front();
        latency = int'(edge_count - request.sampled);
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency != LOOKUP_LATENCY) begin
          fail($sformatf("result of the lookup sampled at edge %0d came %0d cycles later", request.sampled, latency));
        end
        if (res_tag !== request.tag) begin
          fail($sformatf("result tag %h, expected %h", res_tag, request.tag));
        end
        if (hold_expected && request.sampled >= hold_from_edge && res_hit === 1'b1) begin
          fail("hit while the table is held for BIST or its clear");
        end
        reason = model.check_lookup(request.id, request.sampled, res_hit, res_action);
        if (reason != "") begin
          fail(reason);
        end
        results_seen++;
        if (res_hit === 1'b1) begin
          hits_seen++;
        end
        if (request.id != NO_KEY) begin
          model.prune(request.id, edge_count);
        end
      end
    end
    else if (res_valid !== 1'b0) begin
      fail("res_valid unknown");
    end
    else if (requests.size() > 0 && edge_count - requests[0].sampled >= LOOKUP_LATENCY) begin
      fail($sformatf("no result %0d cycles after the lookup sampled at edge %0d", LOOKUP_LATENCY, requests[0].sampled));
      void'(requests.pop_front());
    end

    // responses
    if (lrn_rsp_valid === 1'b1) begin
      status_seen[lrn_rsp_status]++;
      if (pace_on) begin
        pace_responses.push_back(edge_count);
      end
      if (probe_on) begin
        probe_response_t record;
        record.status = int'(lrn_rsp_status);
        record.cycle  = edge_count;
        probe_responses.push_back(record);
      end
      else begin
        reason = model.respond(int'(lrn_rsp_status), edge_count);
        if (reason != "") begin
          fail(reason);
        end
      end
    end

    // ready around the clear
    if (!clear_done) begin
      if (lrn_ready === 1'b1) begin
        if (edge_count < release_edge + CLEAR_MIN_CYCLES) begin
          fail($sformatf("lrn_ready high %0d cycles after rst_n rose, before the clear can have ended", edge_count - release_edge));
        end
        clear_done = 1;
      end
      else if (edge_count > release_edge + CLEAR_MAX_CYCLES && !hold_expected) begin
        fail("lrn_ready still low long after the clear");
        clear_done = 1;
      end
    end
  endtask

  // CORE DRIVERS
  task automatic drive_lookup();
    bit            send;
    lookup_entry_t entry;
    send = 0;
    // The third edge after rst_n rises is left without a request: the specification counts
    // cycles from the rise, and that edge is the one where a count from either side differs.
    if (lookup_mode != LOOKUP_OFF && $urandom_range(99) < lookup_duty_pct &&
        !(rst_n && edge_count + 1 == release_edge + 2)) begin
      send = 1;
      if (lookup_mode == LOOKUP_LIST && lookup_list.size() > 0) begin
        if (lookup_list_index >= lookup_list.size()) begin
          lookup_list_index = 0;
        end
        entry = lookup_list[lookup_list_index];
        lookup_list_index++;
      end
      else begin
        int roll;
        roll = $urandom_range(99);
        if (roll < 50 && model.pool.size() > 0) begin
          int low;
          low = (roll < 15 && model.pool.size() > 16) ? model.pool.size() - 16 : 0;
          entry.id  = $urandom_range(model.pool.size() - 1, low);
          entry.key = model.pool[entry.id].key;
        end
        else begin
          entry.id  = NO_KEY;
          entry.key = random_key();
        end
      end
    end
    lkp_valid = send;
    if (x_probe == "lkp_valid" && armed && rst_n) begin
      lkp_valid = 1'bx;
    end
    lkp_key   = send ? entry.key : random_key();
    lkp_tag   = next_tag;
    if (send && rst_n && edge_count + 1 >= release_edge + 3) begin
      request_t request;
      request.id      = entry.id;
      request.sampled = edge_count + 1;
      request.tag     = next_tag;
      requests.push_back(request);
    end
    if (send) begin
      next_tag++;
    end
  endtask

  task automatic drive_learning();
    // A gated command is offered gate_gap cycles after the response that leaves no command
    // outstanding. With gate_gap 0 it is driven in the response cycle itself, so that the
    // first edge after the response samples it.
    if (gate_armed && !held && learn_queue.size() == 0) begin
      if (gate_left < 0 && lrn_rsp_valid === 1'b1 && model.outstanding() == 0) begin
        gate_left = gate_gap;
      end
      if (gate_left == 0) begin
        held_command = gate_command;
        held = 1;
        gate_armed = 0;
        gate_left = -1;
      end
      else if (gate_left > 0) begin
        gate_left--;
      end
    end
    if (!held) begin
      if (learn_queue.size() > 0) begin
        held_command = learn_queue.pop_front();
        held = 1;
      end
      // reserved operations keep the port busy
      else if (filler_ops && rst_n) begin
        held_command.op     = 2;
        held_command.id     = NO_KEY;
        held_command.key    = random_key();
        held_command.action = random_action();
        held = 1;
      end
      else if (learn_auto && rst_n && $urandom_range(99) < auto_offer_pct) begin
        held_command = auto_command();
        held = 1;
      end
    end
    lrn_valid = held;
    if (held) begin
      lrn_op     = held_command.op[1:0];
      lrn_key    = held_command.key;
      lrn_action = held_command.action;
      if (lrn_ready === 1'b1 && rst_n) begin
        if (probe_on) begin
          probe_take_t record;
          record.command = held_command;
          record.cycle   = edge_count;
          probe_takes.push_back(record);
        end
        else begin
          model.take(held_command.op, held_command.id, held_command.action, edge_count + 1);
        end
        if (pace_on) begin
          pace_takes.push_back(edge_count + 1);
        end
        if (held_command.op == OP_INSERT) begin
          if (insert_takes == 0) begin
            first_insert_edge = edge_count + 1;
          end
          insert_takes++;
          last_insert_edge = edge_count + 1;
        end
        held = 0;
      end
    end
    else begin
      lrn_op     = 2'($urandom());
      lrn_key    = random_key();
      lrn_action = random_action();
    end

    // Moves may start once the port has been idle long enough
    if (held || model.outstanding() > 0 || !rst_n) begin
      idle_cycles = 0;
      idle_window_checked = 0;
    end
    else begin
      idle_cycles++;
      if (rebalancer_enabled && auto_relax && idle_cycles >= rebalancer_idle && !model.relaxed &&
          !idle_window_checked) begin
        move_t moves [$];
        idle_window_checked = 1;
        model.eligible_moves(moves);
        if (moves.size() > 0) begin
          model.relaxed = 1;
          note($sformatf("learning port idle at edge %0d with %0d moves possible: insert statuses now checked loosely", edge_count, moves.size()));
        end
      end
    end
  endtask

  bit core_drivers_on = 1;
  process drivers_process = null;
  always @(negedge clk) begin
    // This block draws from a random stream of its own, which +seed sets too. Its seed must
    // differ from the main block's, or its random lookup keys would repeat the inserted keys.
    if (drivers_process == null) begin
      drivers_process = process::self();
      drivers_process.srandom(seed ^ 32'h5EED_D21E);
    end
    if (core_drivers_on) begin
      monitor_step();
      drive_lookup();
      drive_learning();
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  bit x_check_on = 0;
  always @(negedge clk) begin
    if (x_check_on && rst_n === 1'b1) begin
      if ($isunknown({res_valid, lrn_ready, lrn_rsp_valid})) begin
        fail($sformatf("unknown core control output: res_valid %b lrn_ready %b lrn_rsp_valid %b", res_valid, lrn_ready, lrn_rsp_valid));
      end
    end
  end

  always @(negedge pclk) begin
    if (x_check_on) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("unknown APB control output: pready %b pslverr %b", apb_pready, apb_pslverr));
      end
    end
  end

  always @(posedge tck) begin
    if (x_check_on && $isunknown(tap_tdo)) begin
      fail("unknown tap_tdo");
    end
  end

  // LEARNING PORT HOLD
  bit     ready_seen = 0;
  longint ready_fell_edge = 0;
  longint ready_rose_edge = 0;
  always @(negedge clk) begin
    if (lrn_ready === 1'b0 && ready_seen) begin
      ready_fell_edge = edge_count;
    end
    if (lrn_ready === 1'b1 && !ready_seen) begin
      ready_rose_edge = edge_count;
    end
    ready_seen = (lrn_ready === 1'b1);
  end

  longint tap_update_edge = -1;    // clk edges up to the falling tck edge in Update-DR
  int     tap_update_count = 0;

  // BIST START AT THE PORTS
  // With the learning port idle, lrn_ready falls only for a run, in the cycle after its start
  // edge, and a run starts at the third or fourth clk edge after the TAP update. Armed before
  // the update, the watch fails a fall before the fourth edge after it, which is a start before
  // the update or too soon after it. Unless only early starts are watched, it also fails
  // lrn_ready still high after the fifth.
  bit     start_watch = 0;
  bit     start_watch_late = 0;
  int     start_watch_base = 0;
  longint start_fall_edge = -1;

  task automatic start_watch_arm(input bit late_too);
    if (lrn_ready !== 1'b1 || held || model.outstanding() > 0 || rst_n !== 1'b1) begin
      fail("BIST start watch armed with lrn_ready low or a learning command outstanding");
    end
    start_watch_base = tap_update_count;
    start_watch_late = late_too;
    start_fall_edge = -1;
    start_watch = 1;
  endtask

  always @(negedge clk) begin
    if (start_watch && (rst_n !== 1'b1 || trst_n !== 1'b1)) begin
      start_watch = 0;
    end
    if (start_watch) begin
      bit updated;
      updated = (tap_update_count != start_watch_base);
      if (held || model.outstanding() > 0) begin
        fail("learning command offered while a BIST start is watched");
        start_watch = 0;
      end
      else if (lrn_ready !== 1'b1) begin
        start_fall_edge = edge_count;
        if (!updated) begin
          fail($sformatf("early BIST start: lrn_ready fell at edge %0d, before the TAP update of BIST_RUN", edge_count));
        end
        else if (edge_count <= tap_update_edge + 1) begin
          fail($sformatf("early BIST start: lrn_ready fell at edge %0d, so the run started at edge %0d, before the TAP update of BIST_RUN (after edge %0d)",
                         edge_count, edge_count - 1, tap_update_edge));
        end
        else if (edge_count < tap_update_edge + BIST_HOLD_CYCLES) begin
          fail($sformatf("early BIST start: lrn_ready fell at edge %0d, so the run started at edge %0d, %0d edges after the TAP update of BIST_RUN (after edge %0d), before the third",
                         edge_count, edge_count - 1, edge_count - 1 - tap_update_edge, tap_update_edge));
        end
        start_watch = 0;
      end
      else if (updated && start_watch_late && edge_count > tap_update_edge + BIST_HOLD_CYCLES) begin
        fail($sformatf("late BIST start: lrn_ready still high after edge %0d, %0d edges after the TAP update of BIST_RUN (after edge %0d)",
                       edge_count, edge_count - tap_update_edge, tap_update_edge));
        start_watch = 0;
      end
    end
  end

  // WAITING
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (lrn_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("lrn_ready never rose");
        return;
      end
    end
  endtask

  task automatic learn_drain(input int limit);
    int waited;
    waited = 0;
    while (learn_queue.size() > 0 || held || model.outstanding() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("learning commands not answered within %0d cycles (%0d outstanding)", limit, model.outstanding()));
        learn_queue.delete();
        held = 0;
        return;
      end
    end
    #(0.02ns);
  endtask

  task automatic lookups_drain();
    int waited;
    waited = 0;
    while (requests.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 40) begin
        fail("lookup results missing");
        return;
      end
    end
    #(0.02ns);
  endtask

  // RESET DRIVERS
  task automatic core_reset(input int cycles);
    @(negedge clk);
    #(0.01ns);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    #(0.01ns);
    rst_n = 1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    #(0.01ns);
    presetn_drive = 0;
    repeat (cycles) @(negedge pclk);
    #(0.01ns);
    presetn_drive = 1;
  endtask

  task automatic tap_reset_pin(input int cycles);
    @(negedge tck);
    #(0.01ns);
    trst_n = 0;
    tap_tms = 0;
    repeat (cycles) @(negedge tck);
    #(0.01ns);
    trst_n = 1;
  endtask

  // APB MASTER
  bit apb_dropped = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done,
                            input bit immediate = 0);
    int waited;
    done  = 0;
    error = 0;
    rdata = '0;
    if (!immediate) begin
      @(negedge pclk);
    end
    if (presetn_drive !== 1'b1) begin
      return;
    end
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'($urandom());
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    forever begin
      #(0.1ns);
      if (presetn_drive !== 1'b1) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
          fail($sformatf("unknown APB response at address %h", address));
        end
        @(posedge pclk);
        done = 1;
        break;
      end
      else if (apb_pready !== 1'b0) begin
        fail("apb_pready unknown in the access phase");
      end
      @(negedge pclk);
      waited++;
      if (waited > 60) begin
        fail($sformatf("APB access to %h not completed within 60 pclk cycles", address));
        break;
      end
    end
    #(0.1ns);
    apb_psel    = 0;
    apb_penable = 0;
    apb_dropped = !done;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit done;
    apb_access(0, address, '0, rdata, error, done);
    if (!done) begin
      fail($sformatf("APB read of %h dropped", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    bit          done;
    apb_access(1, address, wdata, unused, error, done);
    if (!done) begin
      fail($sformatf("APB write of %h dropped", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          error;
    apb_read(address, value, error);
    if (error) begin
      fail($sformatf("read of %s (%h) gave pslverr", what, address));
    end
    else if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
    end
  endtask

  task automatic apb_set(input logic [11:0] address, input logic [31:0] value);
    bit error;
    apb_write(address, value, error);
    if (error) begin
      fail($sformatf("write of %h to %h gave pslverr", value, address));
    end
    if (address == REG_CTRL) begin
      rebalancer_enabled = value[0];
      idle_window_checked = 0;
    end
    if (address == REG_REBAL_IDLE) begin
      rebalancer_idle = value[7:0];
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    bit          error;
    bit          done;
    apb_access(write, address, 32'hFFFF_FFFF, value, error, done);
    if (done && !error) begin
      fail($sformatf("%s of %h completed without pslverr", write ? "write" : "read", address));
    end
  endtask

  // Counters are compared exactly while the core is quiet
  task automatic check_counters(input string when);
    int saved_mode;
    saved_mode = lookup_mode;
    lookup_mode = LOOKUP_OFF;
    learn_drain(4000);
    lookups_drain();
    apb_expect(REG_LOOKUP_COUNT, 32'(results_seen), {"LOOKUP_COUNT ", when});
    apb_expect(REG_HIT_COUNT, 32'(hits_seen), {"HIT_COUNT ", when});
    apb_expect(REG_INSERT_COUNT, 32'(model.insert_count), {"INSERT_COUNT ", when});
    apb_expect(REG_SPILL_COUNT, 32'(model.spill_count), {"SPILL_COUNT ", when});
    apb_expect(REG_FULL_COUNT, 32'(model.full_count), {"FULL_COUNT ", when});
    apb_expect(REG_DELETE_COUNT, 32'(model.delete_count), {"DELETE_COUNT ", when});
    apb_expect(REG_NOT_FOUND_COUNT, 32'(model.not_found_count), {"NOT_FOUND_COUNT ", when});
    lookup_mode = saved_mode;
  endtask

  task automatic check_status_quiet(input string when);
    logic [31:0] expected;
    expected = 32'((model.cam_used() << 8) | ((model.cam_used() == CAM_DEPTH) ? 4 : 0));
    apb_expect(REG_STATUS, expected, {"STATUS ", when});
  endtask

  task automatic wait_status_idle(input int limit_reads);
    logic [31:0] value;
    bit          error;
    for (int i = 0; i < limit_reads; i++) begin
      apb_read(REG_STATUS, value, error);
      if (!error && value[1:0] == 2'b00) begin
        return;
      end
    end
    fail("STATUS still shows INIT_BUSY or BIST_ACTIVE");
  endtask

  // TAP MASTER
  // The bench follows the controller state that it drives, so that it knows the falling tck
  // edge in Update-DR, where IEEE 1149.1 updates the data registers.
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  event       tap_updated;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end
    else begin
      tap_state <= tap_next(tap_state, tap_tms === 1'b1);
    end
  end

  always @(negedge tck) begin
    if (trst_n === 1'b1 && tap_state == TAP_UPDATE_DR) begin
      tap_update_edge = edge_count;
      tap_update_count++;
      -> tap_updated;
    end
  end

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    bit unused;
    repeat (cycles) tap_step(0, 0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // stop_in_update 1 returns at the falling edge in Update-DR, which is the update, and 2 at the
  // rising edge into Update-DR, half a tck period before it, so that a reset can be placed
  // around the update
  task automatic tap_dr(input int bits, input logic [255:0] data_in, output logic [255:0] data_out,
                        input int stop_in_update = 0);
    bit unused;
    data_out = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < bits; i++) begin
      bit out_bit;
      tap_step(i == bits - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_step(1, 0, unused);
    if (stop_in_update == 1) begin
      @(negedge tck);
      tap_tms = 0;
    end
    else if (stop_in_update == 2) begin
      fork
        begin
          @(negedge tck);
          tap_tms = 0;
        end
      join_none
    end
    else begin
      tap_step(0, 0, unused);
    end
  endtask

  // Shifts the first bits, passes Exit1-DR, Pause-DR and Exit2-DR back to Shift-DR, shifts the
  // rest, and pauses again before Update-DR, which is reached from Exit2-DR
  task automatic tap_dr_paused(input int bits, input int first_bits, input logic [255:0] data_in,
                               output logic [255:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < bits; i++) begin
      bit out_bit;
      tap_step(i == first_bits - 1 || i == bits - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == first_bits - 1 || i == bits - 1) begin
        repeat (3) tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(i == bits - 1, 0, unused);
      end
    end
    tap_step(0, 0, unused);
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101", captured));
    end
  endtask

  task automatic tap_write_bit(input logic [3:0] code, input bit value, output bit previous);
    logic [255:0] out;
    tap_select(code);
    tap_dr(1, 256'(value), out);
    previous = out[0];
  endtask

  task automatic tap_check_idcode(input string when);
    logic [255:0] out;
    tap_dr(32, '0, out);
    if (out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h %s, expected %h", out[31:0], when, IDCODE_VALUE));
    end
  endtask

  // BIST
  typedef struct {
    bit       done;
    bit       entry_fail [16];
    int       entry_address [16];
    bit       count_fail [4];
    int       count_address [4];
  } bist_result_t;

  task automatic bist_read(output bist_result_t result);
    logic [255:0] out;
    tap_select(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, '0, out);
    result.done = out[0];
    for (int m = 0; m < 16; m++) begin
      result.entry_fail[m]    = out[1 + 9 * m];
      result.entry_address[m] = int'(out[2 + 9 * m +: 8]);
    end
    for (int c = 0; c < 4; c++) begin
      result.count_fail[c]    = out[145 + 7 * c];
      result.count_address[c] = int'(out[146 + 7 * c +: 6]);
    end
  endtask

  // Macros 0 to 15 are entry macros and 16 to 19 count macros; -1 expects every macro to pass
  task automatic bist_check(input int failing, input int address, input string when);
    bist_result_t result;
    bist_read(result);
    if (!result.done) begin
      fail({"BIST_STATUS DONE clear ", when});
    end
    for (int m = 0; m < 16; m++) begin
      bit expect_fail;
      expect_fail = (failing == m);
      if (result.entry_fail[m] != expect_fail) begin
        fail($sformatf("entry macro %0d FAIL %0b %s", m, result.entry_fail[m], when));
      end
      if (result.entry_address[m] != (expect_fail ? address : 0)) begin
        fail($sformatf("entry macro %0d first failing address %0d %s, expected %0d", m, result.entry_address[m], when, expect_fail ? address : 0));
      end
    end
    for (int c = 0; c < 4; c++) begin
      bit expect_fail;
      expect_fail = (failing == 16 + c);
      if (result.count_fail[c] != expect_fail) begin
        fail($sformatf("count macro %0d FAIL %0b %s", c, result.count_fail[c], when));
      end
      if (result.count_address[c] != (expect_fail ? address : 0)) begin
        fail($sformatf("count macro %0d first failing address %0d %s, expected %0d", c, result.count_address[c], when, expect_fail ? address : 0));
      end
    end
  endtask

  // The table is cleared by a BIST run. Lookups must miss from BIST_HOLD_CYCLES clk edges after
  // the tck edge at which the TAP updates BIST_RUN, however long the TAP write takes in clk cycles.
  // Through the write and the start, every lookup is of a key in the table, so that a run that
  // starts early or late gives a wrong hit or miss. Keys in the CAM come first, because the CAM
  // is held one cycle after the sub-tables, and every run starts with some there.
  task automatic bist_start();
    bit            previous;
    int            present [$];
    int            saved_mode;
    lookup_entry_t saved_list [$];
    int            saved_index;
    learn_drain(4000);
    if (lookup_mode != LOOKUP_OFF && model.cam_used() == 0) begin
      insert_shared(12);
      if (model.cam_used() == 0) begin
        fail("no key in the CAM before a BIST run");
      end
    end
    saved_mode  = lookup_mode;
    saved_list  = lookup_list;
    saved_index = lookup_list_index;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (model.cam_id[i] != NO_KEY) begin
        present.push_back(model.cam_id[i]);
      end
    end
    if (present.size() == 0) begin
      foreach (model.pool[id]) begin
        if (model.copies(id) > 0) begin
          present.push_back(id);
        end
      end
    end
    if (lookup_mode != LOOKUP_OFF && present.size() > 0) begin
      lookup_keys(present);
    end
    hold_from_edge = longint'(64'h7fff_ffff_ffff_ffff);
    hold_expected = 1;
    start_watch_arm(1);
    fork
      tap_write_bit(IR_BIST_RUN, 1, previous);
      bist_update_clear();
    join
    wait_cycles(60);
    lookup_mode       = saved_mode;
    lookup_list       = saved_list;
    lookup_list_index = saved_index;
    if (lrn_ready !== 1'b0) begin
      fail("lrn_ready high during BIST");
    end
  endtask

  // The model takes the clear from the first clk edge after the update on, so that a lookup
  // sampled before it must still see the table
  task automatic bist_update_clear();
    @(tap_updated);
    hold_from_edge = tap_update_edge + BIST_HOLD_CYCLES;
    model.clear_with_window(tap_update_edge + 1, hold_from_edge);
  endtask

  task automatic bist_stop();
    bit previous;
    tap_write_bit(IR_BIST_RUN, 0, previous);
    if (previous !== 1'b1) begin
      fail("BIST_RUN did not read back as set");
    end
  endtask

  task automatic bist_wait_end();
    wait_status_idle(200);
    hold_expected = 0;
    wait_ready(CLEAR_MAX_CYCLES);
  endtask

  // KEY CRAFTING
  function automatic int find_key_for(input int sub, input int bucket, input int tries);
    for (int attempt = 0; attempt < tries; attempt++) begin
      key_t candidate;
      candidate = random_key();
      if (subtable_bucket(sub, candidate) == bucket[8:0]) begin
        return model.add_key(candidate);
      end
    end
    return NO_KEY;
  endfunction

  // A key whose insert the model would place in the given bucket
  function automatic int find_key_placed(input int sub, input int bucket, input int tries);
    for (int attempt = 0; attempt < tries; attempt++) begin
      int id;
      int chosen_sub;
      int chosen_slot;
      id = find_key_for(sub, bucket, 2000);
      if (id == NO_KEY) begin
        return NO_KEY;
      end
      if (model.insert_choice(id, chosen_sub, chosen_slot) == STATUS_INSERTED && chosen_sub == sub) begin
        return id;
      end
      void'(model.pool.pop_back());
    end
    return NO_KEY;
  endfunction

  // A key whose bucket in every sub-table is another bucket of the reference key's bank
  function automatic int find_key_same_banks(input int reference, input int tries);
    for (int attempt = 0; attempt < tries; attempt++) begin
      key_t candidate;
      bit   good;
      candidate = random_key();
      good = 1;
      for (int s = 0; s < SUBTABLES; s++) begin
        bucket_t bucket;
        bucket = subtable_bucket(s, candidate);
        if (bucket[8] != model.pool[reference].bucket[s][8] || bucket == model.pool[reference].bucket[s]) begin
          good = 0;
        end
      end
      if (good) begin
        return model.add_key(candidate);
      end
    end
    return NO_KEY;
  endfunction

  function automatic int find_key_with_status(input int status, input int tries);
    for (int attempt = 0; attempt < tries; attempt++) begin
      int id;
      int chosen_sub;
      int chosen_slot;
      key_t candidate;
      candidate = random_key();
      id = model.add_key(candidate);
      if (model.insert_choice(id, chosen_sub, chosen_slot) == status) begin
        return id;
      end
      void'(model.pool.pop_back());
    end
    return NO_KEY;
  endfunction

  task automatic lookup_keys(input int ids [$]);
    lookup_entry_t entry;
    lookup_list.delete();
    foreach (ids[i]) begin
      entry.id  = ids[i];
      entry.key = model.pool[ids[i]].key;
      lookup_list.push_back(entry);
    end
    lookup_list_index = 0;
    lookup_mode = LOOKUP_LIST;
  endtask

  task automatic expect_present(input int id, input string what);
    if (model.copies(id) == 0) begin
      fail({"model lost ", what});
    end
  endtask

  // START OF A RUN
  task automatic start_clean();
    rst_n = 0;
    presetn_drive = 0;
    trst_n = 0;
    #(50ns);
    rst_n = 1;
    presetn_drive = 1;
    trst_n = 1;
    wait_ready(CLEAR_MAX_CYCLES);
    tap_logic_reset();
  endtask

  task automatic set_rebalancer(input bit enable);
    apb_set(REG_CTRL, 32'(enable));
  endtask

  // Moves of the model are applied when the design reports them through MOVE_COUNT
  task automatic wait_moves(input int expected, input int limit_reads, output bit moved);
    logic [31:0] value;
    bit          error;
    moved = 0;
    for (int i = 0; i < limit_reads; i++) begin
      apb_read(REG_MOVE_COUNT, value, error);
      if (!error && value >= expected) begin
        if (value != expected) begin
          fail($sformatf("MOVE_COUNT %0d, expected %0d", value, expected));
        end
        moved = 1;
        return;
      end
    end
    fail($sformatf("MOVE_COUNT did not reach %0d within %0d reads (%0d idle cycles)", expected, limit_reads, idle_cycles));
  endtask

  // TEST: WORKLOAD
  task automatic measure_inserts(input int count, output real interval);
    insert_takes = 0;
    while (insert_takes < count) begin
      @(negedge clk);
    end
    interval = real'(last_insert_edge - first_insert_edge) / real'(insert_takes - 1);
  endtask

  task automatic test_workload();
    real         interval;
    real         hot_interval;
    real         alternating_interval;
    int          hot_ids [$];
    logic [31:0] moves;
    bit          error;
    int          waited;
    start_clean();
    x_check_on = 1;

    // mixed traffic up to a partly filled table
    lookup_mode = LOOKUP_RANDOM;
    auto_insert_pct = 80;
    auto_delete_pct = 15;
    auto_reserved_pct = 1;
    learn_auto = 1;
    waited = 0;
    while (model.entries_used() < 1200 && waited < 40000) begin
      wait_cycles(100);
      waited += 100;
    end

    // inserts only at one lookup a cycle
    auto_insert_pct = 100;
    auto_delete_pct = 0;
    auto_reserved_pct = 0;
    measure_inserts(400, interval);

    // one repeated flow
    hot_ids.delete();
    hot_ids.push_back(random_live_id());
    lookup_keys(hot_ids);
    measure_inserts(200, hot_interval);

    // two alternating flows
    hot_ids.push_back(random_live_id());
    lookup_keys(hot_ids);
    measure_inserts(200, alternating_interval);

    // idle learning port, so that the rebalancer moves entries under lookups
    learn_auto = 0;
    lookup_mode = LOOKUP_RANDOM;
    learn_drain(4000);
    wait_cycles(1500);
    apb_read(REG_MOVE_COUNT, moves, error);
    note($sformatf("moves during the idle phase: %0d", moves));

    // mixed traffic after the moves
    auto_insert_pct = 70;
    auto_delete_pct = 25;
    auto_reserved_pct = 1;
    learn_auto = 1;
    wait_cycles(12000);

    // counters at rest
    learn_auto = 0;
    learn_drain(4000);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    set_rebalancer(0);
    check_counters("after the workload");
    note($sformatf("entries %0d, relaxed insert mismatches %0d, statuses INSERTED %0d INSERTED_CAM %0d FULL %0d DELETED %0d NOT_FOUND %0d BAD_OP %0d",
                   model.entries_used(), model.relaxed_mismatches, status_seen[0], status_seen[1],
                   status_seen[2], status_seen[3], status_seen[4], status_seen[5]));
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    $display("FIGURE insert_interval_cycles %0.2f", interval);
    $display("FIGURE insert_interval_hot_cycles %0.2f", hot_interval);
    $display("FIGURE insert_interval_alternating_cycles %0.2f", alternating_interval);
    if (interval > 4.0 || hot_interval > 4.0 || alternating_interval > 4.0) begin
      fail($sformatf("insert interval above 4 cycles: random %0.2f, hot %0.2f, alternating %0.2f", interval, hot_interval, alternating_interval));
    end
  endtask

  // TEST: BIST
  task automatic insert_and_check(input int count);
    int ids [$];
    for (int i = 0; i < count; i++) begin
      int id;
      id = model.add_key(random_key());
      ids.push_back(id);
      learn_queue.push_back(make_insert(id, random_action()));
    end
    learn_drain(4000);
    lookup_keys(ids);
    wait_cycles(2 * count + 10);
    foreach (ids[i]) begin
      expect_present(ids[i], "an insert after BIST");
    end
  endtask

  task automatic insert_check_delete(input int count);
    int first;
    first = model.pool.size();
    insert_and_check(count);
    for (int id = first; id < model.pool.size(); id++) begin
      learn_queue.push_back(make_delete(id));
    end
    learn_drain(2000);
  endtask

  task automatic test_bist();
    logic [31:0] cycles;
    int          macro;
    int          address;
    int          limit;
    longint      requested;
    longint      window;
    bit          error;
    bist_result_t result;
    limit = BIST_LIMIT_CYCLES;
    void'($value$plusargs("bist_limit=%d", limit));
    start_clean();
    lookup_mode = LOOKUP_RANDOM;
    insert_and_check(20);
    lookup_mode = LOOKUP_RANDOM;

    // keys in the CAM at the start of the clean run
    insert_shared(12);
    if (model.cam_used() == 0) begin
      fail("no key in the CAM before the BIST run");
    end

    // clean run
    requested = edge_count;
    bist_start();
    bist_wait_end();
    wait_cycles(2);
    bist_check(-1, 0, "after a clean run");
    apb_expect(REG_STATUS, 32'h0, "STATUS after BIST");
    apb_read(REG_BIST_CYCLES, cycles, error);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles != BIST_RUN_CYCLES) begin
      fail($sformatf("BIST_CYCLES %0d, expected %0d", cycles, BIST_RUN_CYCLES));
    end

    // run length at the ports
    // lrn_ready is low from the start of the run until the clear after it has ended, so that
    // window holds the run and bounds it from above without the design's own count.
    window = ready_rose_edge - ready_fell_edge;
    note($sformatf("lrn_ready low for %0d cycles around the run, BIST_CYCLES %0d", window, cycles));
    if (ready_fell_edge <= requested || ready_rose_edge <= ready_fell_edge) begin
      fail("lrn_ready did not fall and rise again around the BIST run");
    end
    else if (window <= longint'(cycles) || window > longint'(cycles) + CLEAR_MAX_CYCLES) begin
      fail($sformatf("lrn_ready low for %0d cycles around a run of BIST_CYCLES %0d", window, cycles));
    end
    if (window >= limit) begin
      fail($sformatf("BIST run and clear took %0d cycles, not below the limit of %0d", window, limit));
    end
    bist_stop();
    bist_check(-1, 0, "after BIST_RUN was cleared");
    insert_and_check(10);
    lookup_mode = LOOKUP_RANDOM;

    // stuck bit in each entry macro
    // The address is never zero, so that a first failing address that is not recorded shows.
    for (macro = 0; macro < 16; macro++) begin
      address     = $urandom_range(255, 1);
      fault_ram   = macro + 1;
      fault_addr  = address;
      fault_bit   = $urandom_range(127);
      fault_value = 1'($urandom());
      note($sformatf("stuck-at-%0d on entry macro %0d address %0d bit %0d", fault_value, macro, address, fault_bit));
      bist_start();
      bist_wait_end();
      fault_ram = 0;
      bist_check(macro, address, "with a stuck bit in an entry macro");
      bist_stop();
    end

    // stuck bit in each count macro
    for (macro = 0; macro < 4; macro++) begin
      address     = $urandom_range(63, 1);
      fault_ram   = 17 + macro;
      fault_addr  = address;
      fault_bit   = $urandom_range(63);
      fault_value = 1'($urandom());
      note($sformatf("stuck-at-%0d on count macro %0d address %0d bit %0d", fault_value, macro, address, fault_bit));
      bist_start();
      bist_wait_end();
      fault_ram = 0;
      bist_check(16 + macro, address, "with a stuck bit in a count macro");
      bist_stop();
    end

    // write mask bit that always writes, in each count macro
    // Macros 0 and 2 take the bit in the upper half of the mask and 1 and 3 in the lower, so
    // that both halves of the masked element are used.
    for (macro = 0; macro < 4; macro++) begin
      address     = $urandom_range(63, 1);
      fault_ram   = 17 + macro;
      fault_kind  = FAULT_MASK_WRITES;
      fault_addr  = address;
      fault_bit   = (macro % 2 == 0) ? $urandom_range(63, 32) : $urandom_range(31, 0);
      note($sformatf("write mask bit %0d always open on count macro %0d address %0d", fault_bit, macro, address));
      bist_start();
      bist_wait_end();
      fault_ram  = 0;
      fault_kind = FAULT_STUCK;
      bist_check(16 + macro, address, "with a write mask bit that always writes");
      bist_stop();
    end

    // core reset clears DONE
    core_reset(RESET_CLK_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES);
    bist_read(result);
    if (result.done) begin
      fail("BIST_STATUS DONE still set after a core reset");
    end
    apb_expect(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES after a core reset");
    insert_and_check(10);
  endtask

  // TEST: FULL TABLE, FULL RESPONSE ORDER AND MOVES
  function automatic int pick_hammer_keys(input int sub, input bit bank, input int count);
    lookup_entry_t entry;
    int            used [int];
    lookup_list.delete();
    while (lookup_list.size() < count) begin
      key_t    candidate;
      bucket_t bucket;
      candidate = random_key();
      bucket    = subtable_bucket(sub, candidate);
      if (bucket[8] == bank && !used.exists(int'(bucket))) begin
        used[int'(bucket)] = 1;
        entry.key = candidate;
        entry.id  = NO_KEY;
        lookup_list.push_back(entry);
      end
    end
    lookup_list_index = 0;
    return lookup_list.size();
  endfunction

  // Eligible moves if one slot were emptied, without changing the model
  function automatic int eligible_after(input int sub, input int bucket, input int slot);
    move_t moves [$];
    int    saved;
    saved = model.slot_id[sub][bucket][slot];
    model.slot_id[sub][bucket][slot] = NO_KEY;
    model.eligible_moves(moves);
    model.slot_id[sub][bucket][slot] = saved;
    return moves.size();
  endfunction

  // Each CAM key is replaced by its complement, in the same entry, so that every bit of every
  // entry's compare has matched both values. Fillers first fill the complement's buckets, or it
  // would not spill.
  task automatic complement_cam();
    int ids [$];
    for (int i = 0; i < CAM_DEPTH; i++) begin
      int old_id;
      int new_id;
      old_id = model.cam_id[i];
      if (old_id == NO_KEY) begin
        fail($sformatf("CAM entry %0d empty in a full CAM", i));
        continue;
      end
      new_id = model.add_key(~model.pool[old_id].key);
      for (int s = 0; s < SUBTABLES; s++) begin
        while (model.occupancy(s, model.pool[new_id].bucket[s]) < SLOTS) begin
          int filler;
          filler = NO_KEY;
          for (int attempt = 0; attempt < 8 && filler == NO_KEY; attempt++) begin
            filler = find_key_placed(s, model.pool[new_id].bucket[s], 400);
          end
          if (filler == NO_KEY) begin
            fail($sformatf("no filler key found for sub-table %0d bucket %0d", s, model.pool[new_id].bucket[s]));
            return;
          end
          learn_queue.push_back(make_insert(filler, random_action()));
          learn_drain(1000);
        end
      end
      learn_queue.push_back(make_delete(old_id));
      learn_queue.push_back(make_insert(new_id, random_action()));
      ids.push_back(old_id);
      ids.push_back(new_id);
    end
    learn_drain(4000);
    for (int i = 0; i < ids.size() / 2; i++) begin
      if (model.cam_id[i] != ids[2 * i + 1]) begin
        fail($sformatf("complement of the key of CAM entry %0d not placed there", i));
      end
    end
    lookup_keys(ids);
    wait_cycles(ids.size() + 10);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
  endtask

  task automatic test_full();
    int          full_id;
    int          late_id;
    int          sub;
    int          slot;
    int          ids [$];
    move_t       moves [$];
    logic [31:0] value;
    bit          error;
    int          cam_key;
    int          victim;
    int          second_victim;
    int          planned_moves;
    bit          found;
    bit          moved;
    bit          cam_deleted [CAM_DEPTH];
    start_clean();
    set_rebalancer(0);
    auto_relax = 0;
    apb_expect(REG_CTRL, 32'h0, "CTRL after clearing REBAL_EN");

    // fill with random keys until the first FULL, every status predicted
    lookup_mode = LOOKUP_RANDOM;
    auto_insert_pct = 100;
    auto_delete_pct = 0;
    learn_auto = 1;
    while (model.full_count == 0 && model.entries_used() < SUBTABLES * BUCKETS * SLOTS + CAM_DEPTH) begin
      wait_cycles(50);
    end
    learn_auto = 0;
    learn_drain(4000);
    note($sformatf("table full after %0d inserts: %0d in buckets, %0d in the CAM", model.insert_count + model.full_count, model.entries_used() - model.cam_used(), model.cam_used()));
    if (model.spill_count == 0 || model.full_count == 0) begin
      fail("fill did not reach INSERTED_CAM and FULL");
    end

    // the design's CAM depth, from the ports: every spill up to the first FULL, and CAM_USED
    if (status_seen[STATUS_INSERTED_CAM] != CAM_DEPTH || model.cam_used() != CAM_DEPTH) begin
      fail($sformatf("%0d INSERTED_CAM responses before the first FULL, expected CAM_DEPTH %0d", status_seen[STATUS_INSERTED_CAM], CAM_DEPTH));
    end
    apb_read(REG_STATUS, value, error);
    if (error || value[15:8] != 8'(CAM_DEPTH) || !value[2]) begin
      fail($sformatf("STATUS %h with the CAM full: CAM_USED %0d CAM_FULL %0b, expected CAM_DEPTH %0d", value, value[15:8], value[2], CAM_DEPTH));
    end
    lookup_all_present();
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_status_quiet("with the CAM full");
    check_counters("with the table full");
    apb_expect(REG_MOVE_COUNT, 32'h0, "MOVE_COUNT with the rebalancer off");
    complement_cam();

    // FULL behind an insert that waits for its bank
    late_id = find_key_with_status(STATUS_INSERTED, 200000);
    full_id = find_key_with_status(STATUS_FULL, 200000);
    if (late_id == NO_KEY || full_id == NO_KEY) begin
      fail("no keys found for the FULL order case");
    end
    else begin
      void'(model.insert_choice(late_id, sub, slot));
      void'(pick_hammer_keys(sub, model.pool[late_id].bucket[sub][8], 8));
      lookup_mode = LOOKUP_LIST;
      wait_cycles(4);
      learn_queue.push_back(make_insert(late_id, random_action()));
      learn_queue.push_back(make_insert(full_id, random_action()));
      wait_cycles(80);
      ids.delete();
      ids.push_back(late_id);
      lookup_keys(ids);
      learn_drain(2000);
      wait_cycles(10);
    end

    // fill the empty buckets that a slot-1 entry could move to, so that no move is possible
    for (int round = 0; round < 400; round++) begin
      int filler;
      model.eligible_moves(moves);
      if (moves.size() == 0) begin
        break;
      end
      filler = find_key_placed(moves[0].target_sub, moves[0].target_bucket, 400);
      if (filler == NO_KEY) begin
        fail("no filler key found for an empty bucket");
        return;
      end
      learn_queue.push_back(make_insert(filler, random_action()));
      learn_drain(1000);
    end

    // a CAM move: free one slot that only one CAM key can use
    // The highest CAM entry that can be made to move is chosen, so that the passes over the
    // CAM that follow start above the others and reach each lower entry as the lowest one
    // not yet tried.
    found = 0;
    for (int i = CAM_DEPTH - 1; i >= 0 && !found; i--) begin
      cam_key = model.cam_id[i];
      if (cam_key != NO_KEY) begin
        for (int s = 0; s < SUBTABLES && !found; s++) begin
          model.eligible_moves(moves);
          if (moves.size() == 0 && eligible_after(s, model.pool[cam_key].bucket[s], 1) == 1) begin
            victim = model.slot_id[s][model.pool[cam_key].bucket[s]][1];
            found = 1;
          end
        end
      end
    end
    if (!found) begin
      fail("no CAM entry with a single possible move was found");
      return;
    end
    learn_queue.push_back(make_delete(victim));
    learn_drain(2000);
    model.eligible_moves(moves);
    if (moves.size() != 1) begin
      fail("CAM move set-up left other moves possible");
      return;
    end
    ids.delete();
    ids.push_back(cam_key);
    lookup_keys(ids);
    wait_cycles(8);
    set_rebalancer(1);
    wait_moves(1, 100, moved);
    if (!moved) begin
      return;
    end
    model.apply_move(moves[0]);
    model.eligible_moves(moves);
    if (moves.size() != 0) begin
      fail("CAM move set-up leaves a further move possible");
    end
    wait_cycles(20);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_status_quiet("after a CAM move");

    // a bucket move: empty the one bucket that a single slot-1 entry can move to
    // The slot that the bucket move frees must be the only place that one CAM key can move
    // to, so that the CAM move can only follow from the bucket move, with no command between.
    found = 0;
    planned_moves = 0;
    for (int s = 0; s < SUBTABLES && !found; s++) begin
      for (int b = 0; b < BUCKETS && !found; b++) begin
        if (model.occupancy(s, b) == SLOTS) begin
          int id;
          id = model.slot_id[s][b][1];
          for (int t = 0; t < SUBTABLES && !found; t++) begin
            int target;
            target = model.pool[id].bucket[t];
            if (t != s && model.occupancy(t, target) == SLOTS &&
                model.slot_id[t][target][0] != id && model.slot_id[t][target][1] != id) begin
              int      first;
              int      second;
              action_t first_action;
              first_action = model.slot_action[t][target][0];
              first  = model.slot_id[t][target][0];
              second = model.slot_id[t][target][1];
              model.slot_id[t][target][0] = NO_KEY;
              model.slot_id[t][target][1] = NO_KEY;
              model.eligible_moves(moves);
              if (moves.size() == 1 && moves[0].kind == 1 && moves[0].id == id) begin
                move_t after [$];
                model.apply_move(moves[0]);
                model.eligible_moves(after);
                model.slot_id[moves[0].target_sub][moves[0].target_bucket][0] = NO_KEY;
                model.slot_id[s][b][1] = id;
                model.move_count--;
                if (after.size() == 1 && after[0].kind == 0 && after[0].target_sub == s &&
                    after[0].target_bucket == b) begin
                  found = 1;
                  victim = first;
                  second_victim = second;
                end
              end
              model.slot_id[t][target][0] = first;
              model.slot_id[t][target][1] = second;
              model.slot_action[t][target][0] = first_action;
              if (found) begin
                ids.delete();
                ids.push_back(id);
              end
            end
          end
        end
      end
    end
    if (!found) begin
      fail("no full bucket with a single possible move that makes one CAM move possible was found");
      return;
    end
    lookup_keys(ids);
    learn_queue.push_back(make_delete(victim));
    learn_queue.push_back(make_delete(second_victim));
    learn_drain(2000);
    model.eligible_moves(moves);
    if (moves.size() != 1) begin
      fail("bucket move set-up left other moves possible");
      return;
    end
    note($sformatf("bucket move expected: key %h from sub-table %0d bucket %0d slot 1 to sub-table %0d bucket %0d",
                   model.pool[moves[0].id].key, moves[0].source_sub, moves[0].source_bucket,
                   moves[0].target_sub, moves[0].target_bucket));
    // One scan pass over about 1,400 full buckets at about 12 cycles each can take 17,000
    // cycles. An APB read takes 30 ns, 40 cycles at 750 ps, so 700 reads leave room for a whole
    // pass at periods up to about 1.24 ns.
    wait_moves(3, 700, moved);
    if (moved) begin
      model.apply_move(moves[0]);
      model.eligible_moves(moves);
      if (moves.size() != 1 || moves[0].kind != 0) begin
        fail("bucket move did not leave exactly one CAM move");
        return;
      end
      model.apply_move(moves[0]);
    end
    // The rebalancer is stopped so that no further legal move changes the statuses below.
    set_rebalancer(0);
    wait_cycles(20);

    // deletes and inserts in a full table, predicted exactly
    lookup_mode = LOOKUP_RANDOM;
    for (int i = 0; i < 60; i++) begin
      int id;
      id = random_live_id();
      if (id != NO_KEY) begin
        learn_queue.push_back(make_delete(id));
      end
      if (i % 3 == 0) begin
        learn_queue.push_back(make_delete(model.add_key(random_key())));
      end
    end
    // Every CAM entry is deleted, so that the delete search passes each group of entries.
    // Entries that the moves left empty are deleted once inserts have filled the CAM again.
    for (int i = 0; i < CAM_DEPTH; i++) begin
      cam_deleted[i] = 0;
      if (model.cam_id[i] != NO_KEY && !model.pool[model.cam_id[i]].busy) begin
        learn_queue.push_back(make_delete(model.cam_id[i]));
        cam_deleted[i] = 1;
      end
    end
    learn_drain(8000);
    for (int i = 0; i < 80; i++) begin
      learn_queue.push_back(make_insert(model.add_key(random_key()), random_action()));
    end
    learn_drain(8000);
    for (int round = 0; round < 40 && model.cam_used() < CAM_DEPTH; round++) begin
      for (int i = 0; i < 16; i++) begin
        learn_queue.push_back(make_insert(model.add_key(random_key()), random_action()));
      end
      learn_drain(8000);
    end
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (!cam_deleted[i] && model.cam_id[i] != NO_KEY && !model.pool[model.cam_id[i]].busy) begin
        learn_queue.push_back(make_delete(model.cam_id[i]));
        cam_deleted[i] = 1;
      end
    end
    learn_drain(8000);
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (!cam_deleted[i]) begin
        fail($sformatf("CAM entry %0d held no key to delete", i));
      end
    end
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_status_quiet("after deletes and inserts in a full table");

    // the model follows the moves exactly: statuses stay predicted
    lookup_mode = LOOKUP_RANDOM;
    set_rebalancer(0);
    for (int i = 0; i < 60; i++) begin
      learn_queue.push_back(make_insert(model.add_key(random_key()), random_action()));
    end
    learn_queue.push_back(make_delete(ids[0]));
    learn_drain(8000);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_status_quiet("after the moves");
    check_counters("at the end");
    apb_expect(REG_MOVE_COUNT, 32'(model.move_count), "MOVE_COUNT at the end");
    begin
      bit err;
      apb_write(REG_COUNTER_CLEAR, 32'h1, err);
      if (err) fail("COUNTER_CLEAR write gave pslverr");
    end
    results_seen = 0;
    hits_seen = 0;
    model.clear_counters();
    check_counters("after COUNTER_CLEAR");
    apb_expect(REG_MOVE_COUNT, 32'd0, "MOVE_COUNT after COUNTER_CLEAR");
  endtask

  // TEST: LEARNING CASES
  task automatic lookup_all_present();
    int ids [$];
    foreach (model.pool[id]) begin
      if (model.copies(id) > 0) begin
        ids.push_back(id);
      end
    end
    if (ids.size() == 0) begin
      return;
    end
    lookup_keys(ids);
    wait_cycles(ids.size() + 10);
  endtask

  task automatic test_learn();
    int      learn_cases;
    int      word_rounds;
    int      word_keys;
    int      key_a;
    int      key_b;
    int      word_ids [$];
    int      triple [3];
    int      base;
    int      ids [$];
    action_t first_action;
    learn_command_t command;
    learn_cases = 32'h1FF;
    void'($value$plusargs("learn_cases=%h", learn_cases));
    word_rounds = 3;
    word_keys = 8;
    void'($value$plusargs("word_rounds=%d", word_rounds));
    void'($value$plusargs("word_keys=%d", word_keys));
    start_clean();
    set_rebalancer(0);
    lookup_mode = LOOKUP_RANDOM;

    // delete of an absent key, reserved operations
    if (learn_cases[0]) begin
      note("case: delete of an absent key");
      learn_queue.push_back(make_delete(model.add_key(random_key())));
      command.op = 2;
      command.id = NO_KEY;
      command.key = random_key();
      command.action = random_action();
      learn_queue.push_back(command);
      command.op = 3;
      learn_queue.push_back(command);
      learn_drain(1000);
    end

    // duplicate insert, then one delete removes both copies
    if (learn_cases[1]) begin
      note("case: duplicate insert");
      key_a = model.add_key(random_key());
      first_action = random_action();
      learn_queue.push_back(make_insert(key_a, first_action));
      learn_queue.push_back(make_insert(key_a, ~first_action));
      ids.delete();
      ids.push_back(key_a);
      lookup_keys(ids);
      learn_drain(1000);
      wait_cycles(12);
      if (model.copies(key_a) != 2) begin
        fail("model does not hold two copies after a duplicate insert");
      end
      learn_queue.push_back(make_delete(key_a));
      learn_drain(1000);
      wait_cycles(12);
      learn_queue.push_back(make_delete(key_a));
      learn_drain(1000);
    end

    // insert with its delete right behind it
    if (learn_cases[2]) begin
      note("case: insert with its delete right behind it");
      key_b = model.add_key(random_key());
      ids.push_back(key_b);
      lookup_keys(ids);
      learn_queue.push_back(make_insert(key_b, random_action()));
      learn_queue.push_back(make_delete(key_b));
      learn_drain(1000);
      wait_cycles(12);
    end

    // delete then insert of a present key, back to back
    if (learn_cases[3]) begin
      note("case: delete then insert of a present key");
      if (!learn_cases[2]) begin
        key_b = model.add_key(random_key());
      end
      learn_queue.push_back(make_insert(key_b, random_action()));
      learn_drain(1000);
      learn_queue.push_back(make_delete(key_b));
      learn_queue.push_back(make_insert(key_b, random_action()));
      learn_drain(1000);
      wait_cycles(12);
      expect_present(key_b, "the key inserted right behind its delete");
    end

    // inserts to one count word in consecutive cycles: all eight buckets of a word, twice
    if (learn_cases[4]) begin
      note("case: inserts to one count word in consecutive cycles");
      base = 8 * $urandom_range(63);
      word_ids.delete();
      for (int round = 0; round < word_rounds; round++) begin
        for (int i = 0; i < word_keys; i++) begin
          int id;
          id = find_key_for(0, base + i, 200000);
          word_ids.push_back(id);
          learn_queue.push_back(make_insert(id, random_action()));
        end
      end
      // Lookups of these keys would read one bank with a new bucket every cycle, which holds
      // the writes back by design, so the keys are looked up only after the inserts.
      lookup_mode = LOOKUP_RANDOM;
      learn_drain(2000);
      lookup_keys(word_ids);
      wait_cycles(40);
      foreach (word_ids[i]) begin
        expect_present(word_ids[i], "an insert to one count word");
      end
      lookup_mode = LOOKUP_RANDOM;
    end

    // three inserts to one empty bucket whose other candidates hold one entry each
    if (learn_cases[5]) begin
      note("case: three inserts to one empty bucket whose other candidates hold one entry each");
      for (int i = 0; i < 1500; i++) begin
        learn_queue.push_back(make_insert(model.add_key(random_key()), random_action()));
      end
      learn_drain(8000);
      base = -1;
      for (int attempt = 0; attempt < 2000 && base < 0; attempt++) begin
        int candidate;
        candidate = $urandom_range(BUCKETS - 1);
        if (model.occupancy(0, candidate) == 0) begin
          base = candidate;
        end
      end
      if (base < 0) begin
        fail("no empty sub-table 0 bucket left for the three-insert case");
        return;
      end
      for (int k = 0; k < 3; k++) begin
        bit good;
        good = 0;
        for (int attempt = 0; attempt < 400 && !good; attempt++) begin
          triple[k] = find_key_for(0, base, 200000);
          good = 1;
          for (int s = 1; s < SUBTABLES; s++) begin
            if (model.occupancy(s, model.pool[triple[k]].bucket[s]) > 1) begin
              good = 0;
            end
          end
          // sub-table 3 takes a filler only rarely, so its bucket must already hold one entry
          if (model.occupancy(3, model.pool[triple[k]].bucket[3]) != 1) begin
            good = 0;
          end
        end
        if (!good) begin
          fail("no key found for the three-insert case");
          return;
        end
      end
      // fill every other candidate to exactly one entry
      for (int k = 0; k < 3; k++) begin
        for (int s = 1; s < SUBTABLES; s++) begin
          if (model.occupancy(s, model.pool[triple[k]].bucket[s]) == 0) begin
            int filler;
            filler = find_key_placed(s, model.pool[triple[k]].bucket[s], 4000);
            if (filler == NO_KEY) begin
              fail($sformatf("no filler key found for sub-table %0d", s));
              return;
            end
            learn_queue.push_back(make_insert(filler, random_action()));
            learn_drain(1000);
          end
        end
      end
      if (model.occupancy(0, base) != 0) begin
        fail("three-insert bucket no longer empty");
      end
      ids.delete();
      for (int k = 0; k < 3; k++) begin
        ids.push_back(triple[k]);
        learn_queue.push_back(make_insert(triple[k], random_action()));
      end
      learn_drain(1000);
      lookup_keys(ids);
      wait_cycles(20);
      if (model.slot_id[0][base][0] != triple[0] || model.slot_id[0][base][1] != triple[1]) begin
        fail("model placed the first two inserts elsewhere");
      end
      for (int k = 0; k < 3; k++) begin
        expect_present(triple[k], "one of three inserts to one bucket");
      end
    end

    // delete of an absent key followed at once by its insert
    if (learn_cases[6]) begin
      note("case: delete of an absent key followed at once by its insert");
      key_a = model.add_key(random_key());
      ids.delete();
      ids.push_back(key_a);
      lookup_keys(ids);
      learn_queue.push_back(make_delete(key_a));
      learn_queue.push_back(make_insert(key_a, random_action()));
      learn_drain(1000);
      wait_cycles(12);
      expect_present(key_a, "the key inserted behind its NOT_FOUND delete");
    end

    // maintenance reads in the bank that repeated lookups leave idle
    if (learn_cases[7]) begin
      int      hot;
      int      others [$];
      int      pair [2];
      int      shared_sub;
      int      found;
      longint  results_before;
      longint  hits_before;
      note("case: deletes and inserts in the banks of one repeated flow");
      hot = model.add_key(random_key());
      learn_queue.push_back(make_insert(hot, random_action()));
      for (int i = 0; i < 4; i++) begin
        others.push_back(find_key_same_banks(hot, 200000));
        learn_queue.push_back(make_insert(others[i], random_action()));
      end
      learn_drain(1000);
      ids.delete();
      ids.push_back(hot);
      lookup_keys(ids);
      wait_cycles(12);
      results_before = results_seen;
      hits_before = hits_seen;

      // present deletes, absent deletes and inserts, each reading the hot key's banks
      for (int i = 0; i < 4; i++) begin
        learn_queue.push_back(make_delete(others[i]));
        learn_queue.push_back(make_delete(find_key_same_banks(hot, 200000)));
        learn_queue.push_back(make_insert(find_key_same_banks(hot, 200000), random_action()));
      end
      learn_drain(1000);
      wait_cycles(12);
      if (results_seen - results_before < 20 || hits_seen - hits_before != results_seen - results_before) begin
        fail($sformatf("repeated lookup under deletes: %0d hits in %0d results", hits_seen - hits_before, results_seen - results_before));
      end
      expect_present(hot, "the repeated key");

      // Two alternating flows share one bank of one sub-table, and inserts go to other buckets of it
      pair[0] = model.add_key(random_key());
      // A nearly empty table takes new keys in sub-table 0, so the other sub-tables are used only
      // when the earlier cases have loaded it
      shared_sub = model.entries_used() >= 1000 ? $urandom_range(SUBTABLES - 1) : 0;
      pair[1] = NO_KEY;
      for (int attempt = 0; attempt < 1000 && pair[1] == NO_KEY; attempt++) begin
        key_t    candidate;
        bucket_t bucket;
        candidate = random_key();
        bucket = subtable_bucket(shared_sub, candidate);
        if (bucket[8] == model.pool[pair[0]].bucket[shared_sub][8] && bucket != model.pool[pair[0]].bucket[shared_sub]) begin
          pair[1] = model.add_key(candidate);
        end
      end
      lookup_mode = LOOKUP_RANDOM;
      learn_queue.push_back(make_insert(pair[0], random_action()));
      learn_queue.push_back(make_insert(pair[1], random_action()));
      learn_drain(1000);
      ids.delete();
      ids.push_back(pair[0]);
      ids.push_back(pair[1]);
      lookup_keys(ids);
      wait_cycles(12);
      results_before = results_seen;
      hits_before = hits_seen;
      // Sub-table 3 takes a key only where its bucket is emptier than the other three, so only
      // empty buckets are tried there. Sub-table 0 has few empty buckets left after the earlier
      // cases, so its buckets with one entry are tried too.
      found = 0;
      for (int attempt = 0; attempt < 200 && found < 8; attempt++) begin
        bucket_t bucket;
        int      id;
        bucket = 9'($urandom_range(255));
        bucket[8] = model.pool[pair[0]].bucket[shared_sub][8];
        if (bucket == model.pool[pair[0]].bucket[shared_sub] || bucket == model.pool[pair[1]].bucket[shared_sub] ||
            model.occupancy(shared_sub, bucket) == SLOTS ||
            (shared_sub == SUBTABLES - 1 && model.occupancy(shared_sub, bucket) != 0)) begin
          continue;
        end
        id = find_key_placed(shared_sub, bucket, 40);
        if (id != NO_KEY) begin
          learn_queue.push_back(make_insert(id, random_action()));
          found++;
        end
      end
      if (found < 8) begin
        fail($sformatf("only %0d keys found for inserts to sub-table %0d", found, shared_sub));
      end
      learn_drain(1000);
      wait_cycles(12);
      if (results_seen - results_before < 20 || hits_seen - hits_before != results_seen - results_before) begin
        fail($sformatf("alternating lookups under inserts: %0d hits in %0d results", hits_seen - hits_before, results_seen - results_before));
      end
      lookup_mode = LOOKUP_RANDOM;
    end

    // reserved commands one to four cycles apart
    // A reserved command writes nothing and waits for nothing, and the port stage, the input
    // stage, the queue and the count stage each take one command a cycle. With nothing else in
    // flight, every one is answered as long after it is taken as the first.
    if (learn_cases[8]) begin
      longint latency;
      longint spread [longint];
      note("case: reserved commands one to four cycles apart");
      lookup_mode = LOOKUP_OFF;
      lookups_drain();
      learn_drain(1000);
      latency = -1;
      for (int round = 0; round < 3; round++) begin
        for (int gap = 0; gap < 4; gap++) begin
          wait_cycles(20);
          pace_takes.delete();
          pace_responses.delete();
          pace_on = 1;
          for (int k = 0; k < 6; k++) begin
            command.op = 2 + (k % 2);
            command.id = NO_KEY;
            command.key = random_key();
            command.action = random_action();
            learn_queue.push_back(command);
            while (learn_queue.size() > 0 || held) begin
              @(negedge clk);
            end
            wait_cycles(gap);
          end
          learn_drain(1000);
          pace_on = 0;
          if (pace_responses.size() != pace_takes.size()) begin
            fail($sformatf("%0d responses to %0d reserved commands", pace_responses.size(), pace_takes.size()));
            continue;
          end
          foreach (pace_takes[i]) begin
            if (i > 0) begin
              spread[pace_takes[i] - pace_takes[i - 1]] = 1;
            end
            if (latency < 0) begin
              latency = pace_responses[i] - pace_takes[i];
            end
            else if (pace_responses[i] - pace_takes[i] != latency) begin
              fail($sformatf("reserved command taken at edge %0d answered %0d cycles later, where the first took %0d (the one before it taken at edge %0d)",
                             pace_takes[i], pace_responses[i] - pace_takes[i], latency, (i > 0) ? pace_takes[i - 1] : 0));
            end
          end
        end
      end
      note($sformatf("reserved commands answered %0d cycles after they were taken, at %0d spacings of the takes", latency, spread.size()));
      if (!spread.exists(2)) begin
        fail("no two reserved commands taken two cycles apart");
      end
      lookup_mode = LOOKUP_RANDOM;
    end

    // everything inserted is still found
    lookup_all_present();
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_status_quiet("after the learning cases");
    check_counters("after the learning cases");
  endtask

  // TEST: DELETE OF AN ABSENT KEY FOLLOWED AT ONCE BY ITS INSERT, ALONE
  task automatic test_absent_insert();
    int ids [$];
    int key;
    start_clean();
    key = model.add_key(random_key());
    ids.push_back(key);
    lookup_keys(ids);
    learn_queue.push_back(make_delete(key));
    learn_queue.push_back(make_insert(key, random_action()));
    learn_drain(1000);
    wait_cycles(12);
    expect_present(key, "the key inserted behind its NOT_FOUND delete");
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_counters("after the delete and insert");
  endtask

  // TEST: REGISTERS AND TAP
  task automatic test_regs();
    logic [31:0]  value;
    bit           error;
    logic [255:0] out;
    logic [3:0]   captured;
    logic [7:0]   pattern;
    bit           previous;
    int           ids [$];
    start_clean();

    // reset values, with INIT_BUSY seen during the clear after a core reset
    core_reset(RESET_CLK_CYCLES);
    wait_cycles(60);
    apb_read(REG_STATUS, value, error);
    if (error || value !== 32'h0000_0001) begin
      fail($sformatf("STATUS during the clear reads %h (pslverr %0b), expected 00000001", value, error));
    end
    wait_ready(CLEAR_MAX_CYCLES);
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'h1, "CTRL reset value");
    apb_expect(REG_REBAL_IDLE, 32'h20, "REBAL_IDLE reset value");
    apb_expect(REG_STATUS, 32'h0, "STATUS after the clear");
    apb_expect(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR read");
    apb_expect(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES reset value");
    apb_expect(REG_MOVE_COUNT, 32'h0, "MOVE_COUNT reset value");
    check_counters("after reset");

    // read-write fields and unlisted bits
    apb_set(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0, "CTRL after writing FFFFFFFE");
    apb_set(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, "CTRL after writing FFFFFFFF");
    apb_set(REG_REBAL_IDLE, 32'h1234_56A5);
    apb_expect(REG_REBAL_IDLE, 32'hA5, "REBAL_IDLE after writing 123456A5");
    apb_set(REG_REBAL_IDLE, 32'h0000_0040);
    apb_expect(REG_REBAL_IDLE, 32'h40, "REBAL_IDLE after writing 40");

    // errors: read-only registers, unmapped and unaligned addresses
    apb_expect_error(1, REG_ID, "ID");
    apb_expect_error(1, REG_STATUS, "STATUS");
    apb_expect_error(1, REG_LOOKUP_COUNT, "LOOKUP_COUNT");
    apb_expect_error(1, REG_MOVE_COUNT, "MOVE_COUNT");
    apb_expect_error(1, REG_BIST_CYCLES, "BIST_CYCLES");
    apb_expect_error(0, 12'h038, "unmapped 038");
    apb_expect_error(1, 12'h038, "unmapped 038");
    apb_expect_error(0, 12'hFFC, "unmapped FFC");
    apb_expect_error(0, 12'h101, "unaligned");
    apb_expect_error(0, 12'h006, "unaligned CTRL");
    apb_expect_error(1, 12'h006, "unaligned CTRL");
    apb_expect(REG_ID, ID_VALUE, "ID after a write attempt");
    apb_expect(REG_CTRL, 32'h1, "CTRL after an unaligned write");

    // counters follow the traffic and clear together
    set_rebalancer(0);
    lookup_mode = LOOKUP_RANDOM;
    auto_insert_pct = 60;
    auto_delete_pct = 30;
    auto_reserved_pct = 5;
    learn_auto = 1;
    wait_cycles(1500);
    learn_auto = 0;
    learn_drain(4000);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_counters("after traffic");
    check_status_quiet("after traffic");
    apb_set(REG_COUNTER_CLEAR, 32'h0);
    check_counters("after writing COUNTER_CLEAR with bit 0 clear");
    apb_set(REG_COUNTER_CLEAR, 32'h1);
    results_seen = 0;
    hits_seen = 0;
    model.clear_counters();
    check_counters("after COUNTER_CLEAR");
    lookup_mode = LOOKUP_RANDOM;
    learn_auto = 1;
    wait_cycles(600);
    learn_auto = 0;
    learn_drain(4000);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_counters("after traffic following COUNTER_CLEAR");

    // TAP: IDCODE after Test-Logic-Reset by the pin and by TMS
    tap_reset_pin(RESET_TCK_CYCLES);
    tap_idle(1);
    tap_check_idcode("after trst_n");
    tap_select(IR_BYPASS);
    tap_logic_reset();
    tap_check_idcode("after five TMS ones");
    tap_select(IR_IDCODE);
    tap_check_idcode("with IDCODE selected");
    tap_dr_paused(32, 13, 256'(IDCODE_VALUE), out);
    if (out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h with a pause in Shift-DR, expected %h", out[31:0], IDCODE_VALUE));
    end

    // BYPASS, for its code and for every unused one
    for (int variant = 0; variant < 16; variant++) begin
      logic [3:0] code;
      code = 4'(variant);
      if (code inside {IR_IDCODE, IR_SCAN_MODE, IR_BIST_RUN, IR_BIST_STATUS}) begin
        continue;
      end
      pattern = 8'($urandom());
      tap_select(code);
      tap_dr(9, 256'(pattern), out);
      if (out[0] !== 1'b0 || out[8:1] !== pattern) begin
        fail($sformatf("instruction %b: shifted %h out for %h in, expected one bypass bit", code, out[8:0], pattern));
      end
    end

    // SCAN_MODE and BIST_RUN read back
    tap_write_bit(IR_SCAN_MODE, 1, previous);
    if (previous !== 1'b0) begin
      fail("SCAN_MODE read back set after reset");
    end
    scan_mode_reset_lookup();
    tap_write_bit(IR_SCAN_MODE, 0, previous);
    if (previous !== 1'b1) begin
      fail("SCAN_MODE did not read back as set");
    end
    tap_write_bit(IR_SCAN_MODE, 0, previous);
    if (previous !== 1'b0) begin
      fail("SCAN_MODE did not read back as cleared");
    end
    tap_select(IR_BIST_RUN);
    tap_dr(1, '0, out);
    if (out[0] !== 1'b0) begin
      fail("BIST_RUN read back set after reset");
    end

    // scan mode was on while the core was idle, so the core is reset previous the table is used
    core_reset(RESET_CLK_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES);
    lookup_mode = LOOKUP_RANDOM;
    insert_and_check(8);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
  endtask

  // Scan mode holds the reset synchronizers' outputs to their inputs, so the core leaves reset
  // as rst_n rises, and a lookup sampled at the first edge after the rise is taken. Out of scan
  // mode it is not. The core drivers are off, because the monitor's reset timing is that of
  // functional mode.
  task automatic scan_mode_reset_lookup(input bit scan_on = 1, input string when = "");
    logic [7:0] tag;
    longint     sampled;
    int         results;
    string      where;
    where = (when == "") ? "" : {" ", when};
    core_drivers_on = 0;
    lkp_valid = 0;
    lrn_valid = 0;
    @(negedge clk);
    #(0.01ns);
    rst_n = 0;
    repeat (RESET_CLK_CYCLES) @(negedge clk);
    #(0.01ns);
    rst_n = 1;
    tag = 8'($urandom());
    lkp_valid = 1;
    lkp_key = random_key();
    lkp_tag = tag;
    sampled = edge_count + 1;
    results = 0;
    repeat (LOOKUP_LATENCY + 4) begin
      @(negedge clk);
      lkp_valid = 0;
      if (res_valid === 1'b1) begin
        results++;
        if (scan_on && (edge_count - sampled != LOOKUP_LATENCY || res_tag !== tag || res_hit !== 1'b0)) begin
          fail($sformatf("scan mode: result %0d cycles after the first edge after rst_n%s, tag %h hit %b, expected %0d cycles, tag %h, a miss",
                         edge_count - sampled, where, res_tag, res_hit, LOOKUP_LATENCY, tag));
        end
      end
    end
    if (scan_on && results != 1) begin
      fail($sformatf("scan mode: %0d results for a lookup at the first edge after rst_n rose%s, expected one", results, where));
    end
    if (!scan_on && results != 0) begin
      fail($sformatf("scan mode off: %0d results for a lookup at the first edge after rst_n rose%s, expected none", results, where));
    end
    core_drivers_on = 1;
  endtask

  // TEST: TAP UPDATES AT THE FALLING TCK EDGE
  // IEEE 1149.1 updates the instruction and the mode registers at the falling tck edge in
  // Update-IR and Update-DR, and selects IDCODE and clears the mode registers at the falling
  // edge in Test-Logic-Reset. Each case holds tck low after that edge, so that no later tck
  // edge can have acted, and looks at the ports while clk runs. An instruction acts first at
  // the rising edge that leaves Capture-DR, the third after the falling edge in Update-IR, so
  // it is checked through the register that it selects.
  task automatic tap_dr_to_update(input bit value);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, value, unused);
    tap_step(1, 0, unused);
  endtask

  // Five TMS ones from Capture-DR, so that the fifth rising edge enters Test-Logic-Reset. The
  // Update-DR on the way writes back the captured value.
  task automatic tap_five_ones_to_reset();
    bit unused;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    repeat (5) tap_step(1, 0, unused);
  endtask

  // Called at a rising tck edge. tck stops low after the next falling edge, with tms set for
  // the rising edge that follows the release.
  task automatic tap_hold_fall(input bit tms, output longint fall_edge);
    tck_hold = 1;
    @(negedge tck);
    tap_tms = tms;
    fall_edge = edge_count;
  endtask

  task automatic tap_release();
    tck_hold = 0;
    @(posedge tck);
  endtask

  // +tap_cases=HEX selects cases (bit 0 to 5, in that order)
  task automatic test_tap_edges();
    logic [31:0]  value;
    bit           error;
    bit           previous;
    bit           running;
    longint       fall;
    int           tap_cases;
    int           present [$];
    logic [255:0] out;
    tap_cases = 32'h3F;
    void'($value$plusargs("tap_cases=%h", tap_cases));
    start_clean();
    lookup_mode = LOOKUP_RANDOM;
    insert_and_check(20);
    lookup_mode = LOOKUP_RANDOM;
    running = 0;

    // BIST_RUN set in Update-DR
    if (tap_cases[0]) begin
      note("case: BIST_RUN update at the falling edge in Update-DR, tck held low");
      insert_shared(12);
      for (int i = 0; i < CAM_DEPTH; i++) begin
        if (model.cam_id[i] != NO_KEY) begin
          present.push_back(model.cam_id[i]);
        end
      end
      if (present.size() == 0) begin
        fail("no key in the CAM before the BIST run");
      end
      else begin
        lookup_keys(present);
      end
      tap_select(IR_BIST_RUN);
      hold_from_edge = longint'(64'h7fff_ffff_ffff_ffff);
      hold_expected = 1;
      start_watch_arm(1);
      fork
        bist_update_clear();
        begin
          tap_dr_to_update(1);
          tap_hold_fall(0, fall);
        end
      join
      while (lrn_ready === 1'b1 && edge_count < fall + 40) begin
        @(negedge clk);
      end
      if (lrn_ready !== 1'b0) begin
        fail($sformatf("no BIST run with tck held low after the falling edge in Update-DR that set BIST_RUN: lrn_ready high %0d cycles after it",
                       edge_count - fall));
      end
      apb_read(REG_STATUS, value, error);
      if (error || value[1] !== 1'b1) begin
        fail($sformatf("STATUS %h with tck held low after the falling edge in Update-DR that set BIST_RUN, expected BIST_ACTIVE", value));
      end
      tap_release();
      lookup_mode = LOOKUP_RANDOM;
      running = 1;
    end

    // five TMS ones during a run
    // The first falling edge in Test-Logic-Reset clears BIST_RUN and aborts the run, so
    // lrn_ready rises after the clear with tck still held low.
    if (tap_cases[1]) begin
      note("case: Test-Logic-Reset by five TMS ones during a run, tck held low after its first falling edge");
      // Alone, the case starts its run untimed, so that it stands on either update edge.
      if (!running) begin
        learn_drain(4000);
        hold_from_edge = edge_count + 2000;
        hold_expected = 1;
        model.clear_with_window(edge_count + 1, edge_count + 2000);
        tap_write_bit(IR_BIST_RUN, 1, previous);
        for (int i = 0; i < 40 && lrn_ready !== 1'b0; i++) begin
          @(negedge clk);
        end
        if (lrn_ready !== 1'b0) begin
          fail("no BIST run after BIST_RUN was set");
        end
      end
      wait_cycles(300);
      tap_five_ones_to_reset();
      tap_hold_fall(0, fall);
      while (lrn_ready !== 1'b1 && edge_count < fall + CLEAR_MAX_CYCLES + BIST_HOLD_CYCLES) begin
        @(negedge clk);
      end
      if (lrn_ready !== 1'b1) begin
        fail($sformatf("BIST run not aborted with tck held low after the falling edge in Test-Logic-Reset: lrn_ready low %0d cycles after it",
                       edge_count - fall));
      end
      else if (edge_count - fall < CLEAR_MIN_CYCLES) begin
        fail($sformatf("lrn_ready high %0d cycles after the falling edge in Test-Logic-Reset, before the clear after an abort can have ended",
                       edge_count - fall));
      end
      apb_expect(REG_STATUS, 32'h0, "STATUS with tck held low after the falling edge in Test-Logic-Reset");
      hold_expected = 0;
      tap_release();
      tap_check_idcode("after five TMS ones during a BIST run");
      tap_select(IR_BIST_RUN);
      tap_dr(1, '0, out);
      if (out[0] !== 1'b0) begin
        fail("BIST_RUN set after five TMS ones");
      end
      running = 0;
    end
    if (running) begin
      bist_stop();
      bist_wait_end();
    end
    insert_and_check(10);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();

    // SCAN_MODE set and cleared in Update-DR
    // Scan mode is seen through the reset synchronizers that it bypasses.
    if (tap_cases[2]) begin
      note("case: SCAN_MODE set at the falling edge in Update-DR, tck held low");
      tap_select(IR_SCAN_MODE);
      tap_dr_to_update(1);
      tap_hold_fall(0, fall);
      scan_mode_reset_lookup(1, "with tck held low after the falling edge in Update-DR that set SCAN_MODE");
      tap_release();
    end
    if (tap_cases[3]) begin
      note("case: SCAN_MODE cleared at the falling edge in Update-DR, tck held low");
      tap_write_bit(IR_SCAN_MODE, 1, previous);
      tap_dr_to_update(0);
      tap_hold_fall(0, fall);
      scan_mode_reset_lookup(0, "with tck held low after the falling edge in Update-DR that cleared SCAN_MODE");
      tap_release();
    end

    // five TMS ones in scan mode
    if (tap_cases[4]) begin
      note("case: Test-Logic-Reset by five TMS ones in scan mode, tck held low after its first falling edge");
      tap_write_bit(IR_SCAN_MODE, 1, previous);
      tap_five_ones_to_reset();
      tap_hold_fall(0, fall);
      scan_mode_reset_lookup(0, "with tck held low after the falling edge in Test-Logic-Reset entered by five TMS ones");
      tap_release();
      tap_check_idcode("after five TMS ones in scan mode");
    end

    // trst_n in scan mode
    // trst_n acts without a tck edge on either update edge, so this case passes on both.
    if (tap_cases[5]) begin
      note("case: trst_n in scan mode with tck held low");
      tap_write_bit(IR_SCAN_MODE, 1, previous);
      tap_hold_fall(0, fall);
      wait_cycles(4);
      #(0.01ns);
      trst_n = 0;
      #(RESET_TCK_CYCLES * tck_period_ns * 1ns);
      trst_n = 1;
      scan_mode_reset_lookup(0, "after trst_n with tck held low");
      tap_release();
      tap_check_idcode("after trst_n with tck held low");
    end

    // scan mode was on while the core was idle, so the core is reset before the table is used
    tap_logic_reset();
    core_reset(RESET_CLK_CYCLES);
    wait_ready(CLEAR_MAX_CYCLES);
    lookup_mode = LOOKUP_RANDOM;
    insert_and_check(8);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
  endtask

  // TEST: EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_mid();
    logic [31:0]  value;
    bit           error;
    bit           done;
    logic [255:0] out;
    start_clean();
    lookup_mode = LOOKUP_RANDOM;
    auto_insert_pct = 75;
    auto_delete_pct = 20;
    auto_reserved_pct = 1;
    learn_auto = 1;
    wait_cycles(1200);
    apb_set(REG_REBAL_IDLE, 32'h30);
    apb_set(REG_CTRL, 32'h0);

    // rst_n alone, long enough for an APB access inside it
    fork
      core_reset(240);
      begin
        wait_cycles(30);
        apb_access(1, REG_REBAL_IDLE, 32'h77, value, error, done);
        if (!done || !error) begin
          fail("APB write while rst_n is low did not complete with pslverr");
        end
      end
    join
    // an access right after rst_n rises may complete either way
    apb_access(0, REG_ID, '0, value, error, done);
    if (!done || (!error && value !== ID_VALUE)) begin
      fail($sformatf("APB read right after rst_n: done %0b pslverr %0b data %h", done, error, value));
    end
    wait_ready(CLEAR_MAX_CYCLES);
    apb_expect(REG_REBAL_IDLE, 32'h20, "REBAL_IDLE after rst_n");
    apb_expect(REG_CTRL, 32'h1, "CTRL after rst_n");
    apb_set(REG_CTRL, 32'h0);
    wait_cycles(1000);

    // presetn alone during a write; the first access after it completes normally
    fork
      begin
        apb_access(1, REG_REBAL_IDLE, 32'h44, value, error, done);
      end
      begin
        repeat (4) @(negedge pclk);
        apb_reset(RESET_PCLK_CYCLES);
        apb_access(0, REG_REBAL_IDLE, '0, value, error, done, 1);
        if (!done || error || (value !== 32'h20 && value !== 32'h44)) begin
          fail($sformatf("first APB access after presetn: done %0b pslverr %0b REBAL_IDLE %h", done, error, value));
        end
      end
    join
    apb_expect(REG_CTRL, 32'h0, "CTRL after presetn");
    wait_cycles(500);

    // trst_n alone in the middle of a DR scan; the core keeps its table
    tap_select(IR_IDCODE);
    begin
      bit unused;
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      repeat (9) tap_step(0, 0, unused);
    end
    // tap_tdo is judged after one falling edge, because it is driven from that edge
    @(negedge tck);
    #(0.01ns);
    trst_n = 0;
    @(negedge tck);
    @(posedge tck);
    if (tap_tdo !== 1'b0) begin
      fail("tap_tdo not low while trst_n is low");
    end
    @(negedge tck);
    #(0.01ns);
    trst_n = 1;
    tap_tms = 0;
    tap_check_idcode("in the first cycles after trst_n");
    wait_cycles(500);

    // counters kept their values through presetn and trst_n
    learn_auto = 0;
    learn_drain(4000);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_counters("after presetn and trst_n");
    lookup_mode = LOOKUP_RANDOM;
    lookup_all_present();
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
  endtask

  // TEST: MINIMUM-LENGTH RESETS FROM A RANDOM START
  task automatic input_noise(input int clk_cycles, input bit apb_too);
    repeat (clk_cycles) begin
      @(negedge clk);
      lkp_valid  = 1'($urandom());
      lkp_key    = random_key();
      lkp_tag    = 8'($urandom());
      lrn_valid  = 1'($urandom());
      lrn_op     = 2'($urandom());
      lrn_key    = random_key();
      lrn_action = random_action();
      scan_in    = 16'($urandom());
      if (apb_too) begin
        apb_psel    = 1'($urandom());
        apb_penable = 1'($urandom());
        apb_pwrite  = 1'($urandom());
        apb_paddr   = 12'($urandom());
        apb_pwdata  = $urandom();
        tap_tms     = 1'($urandom());
        tap_tdi     = 1'($urandom());
      end
    end
    lrn_valid = 0;
    scan_in   = '0;
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    bit          error;
    bit          done;
    // every input random, resets high, previous any reset has acted
    core_drivers_on = 0;
    rst_n = 1;
    presetn_drive = 1;
    trst_n = 1;
    input_noise(60, 1);

    // all three together, each at its minimum
    apb_psel = 0;
    apb_penable = 0;
    tap_tms = 0;
    #(0.2ns);
    rst_n = 0;
    presetn_drive = 0;
    trst_n = 0;
    core_drivers_on = 1;
    lookup_mode = LOOKUP_RANDOM;
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(negedge clk);
        #(0.01ns);
        rst_n = 1;
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(negedge pclk);
        #(0.01ns);
        presetn_drive = 1;
      end
      begin
        repeat (RESET_TCK_CYCLES) @(negedge tck);
        #(0.01ns);
        trst_n = 1;
      end
    join
    tap_check_idcode("after the resets together");
    apb_expect(REG_ID, ID_VALUE, "ID after the resets together");
    wait_ready(CLEAR_MAX_CYCLES);
    apb_expect(REG_CTRL, 32'h1, "CTRL after the resets together");
    apb_expect(REG_STATUS, 32'h0, "STATUS after the resets together");
    check_counters("after the resets together");
    insert_and_check(12);

    // rst_n alone, from random learning and lookup inputs
    core_drivers_on = 0;
    input_noise(40, 0);
    fork
      core_reset(RESET_CLK_CYCLES);
      begin
        repeat (2) @(negedge clk);
        core_drivers_on = 1;
        lookup_mode = LOOKUP_RANDOM;
      end
    join
    wait_ready(CLEAR_MAX_CYCLES);
    check_counters("after rst_n alone");
    apb_expect(REG_REBAL_IDLE, 32'h20, "REBAL_IDLE after rst_n alone");
    insert_and_check(12);
    lookup_mode = LOOKUP_RANDOM;

    // presetn alone, with random APB inputs outside a transfer and a write in progress
    apb_set(REG_REBAL_IDLE, 32'h21);
    repeat (6) begin
      @(negedge pclk);
      apb_penable = 1'($urandom());
      apb_pwrite  = 1'($urandom());
      apb_paddr   = 12'($urandom());
      apb_pwdata  = $urandom();
    end
    apb_penable = 0;
    fork
      apb_access(1, REG_REBAL_IDLE, 32'h66, value, error, done);
      begin
        repeat (3) @(negedge pclk);
        apb_reset(RESET_PCLK_CYCLES);
        apb_access(0, REG_REBAL_IDLE, '0, value, error, done, 1);
        if (!done || error || (value !== 32'h21 && value !== 32'h66)) begin
          fail($sformatf("first APB access after presetn alone: done %0b pslverr %0b REBAL_IDLE %h", done, error, value));
        end
      end
    join
    apb_expect(REG_ID, ID_VALUE, "ID after presetn alone");

    // trst_n alone, from four random TMS steps
    begin
      bit unused;
      repeat (4) tap_step(1'($urandom()), 1'($urandom()), unused);
    end
    tap_reset_pin(RESET_TCK_CYCLES);
    tap_check_idcode("after trst_n alone");

    learn_drain(4000);
    lookup_all_present();
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_counters("after the resets alone");
  endtask

  // TEST: RESETS IN EACH CYCLE OF A TRANSFER BETWEEN CLOCKS
  task automatic test_reset_transfer();
    logic [31:0]  value;
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    bit           error;
    bit           write_error;
    bit           done;
    bit           previous;
    logic [255:0] out;
    int           apb_pclk_offsets;
    int           apb_clk_offsets;
    int           tap_clk_offsets;
    int           half_tck_cycles;
    int           trst_before;
    int           trst_after;
    apb_pclk_offsets = 16;
    apb_clk_offsets = 96;
    tap_clk_offsets = 36;
    half_tck_cycles = int'($ceil(tck_period_ns * 0.5 / clk_period_ns));
    start_clean();
    lookup_mode = LOOKUP_RANDOM;
    old_value = 32'h20;

    // presetn at each pclk cycle of a write
    for (int k = 0; k < apb_pclk_offsets; k++) begin
      new_value = 32'h40 + k;
      fork
        apb_access(1, REG_REBAL_IDLE, new_value, value, error, done);
        begin
          repeat (k) @(negedge pclk);
          apb_reset(RESET_PCLK_CYCLES);
          apb_access(0, REG_REBAL_IDLE, '0, value, error, done, 1);
          if (!done || error || (value !== old_value && value !== new_value)) begin
            fail($sformatf("presetn %0d pclk cycles into a write: done %0b pslverr %0b REBAL_IDLE %h", k, done, error, value));
          end
          old_value = value;
        end
      join
    end

    // rst_n at each clk cycle of a write
    for (int k = 0; k < apb_clk_offsets; k++) begin
      new_value = 32'h90 + k;
      fork
        begin
          apb_access(1, REG_REBAL_IDLE, new_value, value, write_error, done);
          if (!done) begin
            fail($sformatf("write with rst_n %0d clk cycles into it never completed", k));
          end
        end
        begin
          @(negedge pclk);
          repeat (k) @(negedge clk);
          core_reset(RESET_CLK_CYCLES);
        end
      join
      wait_ready(CLEAR_MAX_CYCLES);
      apb_read(REG_REBAL_IDLE, value, error);
      if (error || (value !== 32'h20 && value !== new_value) || (write_error && value !== 32'h20)) begin
        fail($sformatf("rst_n %0d clk cycles into a write: pslverr %0b, REBAL_IDLE %h", k, write_error, value));
      end
    end

    // trst_n at each clk cycle from the rising tck edge into Update-DR, half a tck period before
    // the BIST_RUN update, to tap_clk_offsets cycles after the update. Before the update there
    // is no run, and the table must keep its keys.
    tap_select(IR_BIST_RUN);
    trst_before = 0;
    trst_after = 0;
    for (int k = 0; k < tap_clk_offsets + half_tck_cycles; k++) begin
      int update_base;
      update_base = tap_update_count;
      start_watch_arm(0);
      fork
        begin
          @(tap_updated or negedge trst_n);
          if (tap_update_count != update_base) begin
            model.clear_with_window(tap_update_edge + 1, tap_update_edge + 2000);
          end
        end
        begin
          tap_dr(1, 256'(1), out, 2);
          repeat (k) @(negedge clk);
          #(0.01ns);
          trst_n = 0;
        end
      join
      if (tap_update_count != update_base) begin
        trst_after++;
      end
      else begin
        trst_before++;
      end
      repeat (RESET_TCK_CYCLES) @(negedge tck);
      #(0.01ns);
      trst_n = 1;
      tap_tms = 0;
      wait_status_idle(200);
      wait_ready(CLEAR_MAX_CYCLES);
      tap_select(IR_BIST_RUN);
      tap_dr(1, '0, out);
      if (out[0] !== 1'b0) begin
        fail($sformatf("BIST_RUN still set after trst_n %0d cycles after its update", k));
      end
      insert_check_delete(2);
      lookup_mode = LOOKUP_RANDOM;
    end
    note($sformatf("trst_n at %0d points before the BIST_RUN update and %0d after it", trst_before, trst_after));
    if (trst_before == 0 || trst_after < tap_clk_offsets) begin
      fail($sformatf("trst_n at %0d points before the BIST_RUN update and %0d after it, expected some before and %0d after",
                     trst_before, trst_after, tap_clk_offsets));
    end

    // rst_n at each clk cycle after the BIST_RUN update: a new run starts after the reset
    for (int k = 0; k < tap_clk_offsets; k++) begin
      bit seen_active;
      int update_base;
      update_base = tap_update_count;
      start_watch_arm(0);
      tap_dr(1, 256'(1), out, 1);
      wait (tap_update_count != update_base);
      model.clear_with_window(tap_update_edge + 1, tap_update_edge + BIST_HOLD_CYCLES);
      repeat (k) @(negedge clk);
      hold_expected = 1;
      hold_from_edge = edge_count + 2000;
      core_reset(RESET_CLK_CYCLES);
      tap_step_to_idle();
      seen_active = 0;
      for (int i = 0; i < 20 && !seen_active; i++) begin
        apb_read(REG_STATUS, value, error);
        seen_active = !error && value[1];
      end
      if (!seen_active) begin
        fail($sformatf("no BIST run after rst_n %0d cycles after the BIST_RUN update", k));
      end
      tap_dr(1, '0, out);
      if (out[0] !== 1'b1) begin
        fail("BIST_RUN lost by a core reset");
      end
      wait_status_idle(200);
      hold_expected = 0;
      wait_ready(CLEAR_MAX_CYCLES);
      insert_and_check(2);
      lookup_mode = LOOKUP_RANDOM;
    end
  endtask

  task automatic tap_step_to_idle();
    bit unused;
    tap_step(0, 0, unused);
  endtask

  // TEST: RESETS DURING BIST
  task automatic test_bist_reset();
    bist_result_t result;
    logic [255:0] out;
    start_clean();
    lookup_mode = LOOKUP_RANDOM;
    insert_and_check(20);
    lookup_mode = LOOKUP_RANDOM;

    // trst_n during a run: aborted, table cleared, then a second run
    bist_start();
    wait_cycles(1000);
    tap_reset_pin(RESET_TCK_CYCLES);
    tap_tms = 0;
    bist_wait_end();
    tap_select(IR_BIST_RUN);
    tap_dr(1, '0, out);
    if (out[0] !== 1'b0) begin
      fail("BIST_RUN set after trst_n");
    end
    lookup_all_present();
    insert_and_check(20);
    lookup_mode = LOOKUP_RANDOM;
    bist_start();
    bist_wait_end();
    bist_check(-1, 0, "in the run after a trst_n abort");
    bist_stop();
    insert_and_check(10);
    lookup_mode = LOOKUP_RANDOM;

    // rst_n during a run: BIST_RUN still set, so a new run starts and ends with a clean status
    bist_start();
    wait_cycles(1000);
    core_reset(RESET_CLK_CYCLES);
    hold_expected = 1;
    hold_from_edge = edge_count + 100;
    bist_wait_end();
    bist_check(-1, 0, "in the run restarted by rst_n");
    bist_stop();
    insert_and_check(10);
    lookup_mode = LOOKUP_RANDOM;

    // BIST_RUN cleared during a run: aborted, table empty and working, then a second run
    bist_start();
    wait_cycles(800);
    bist_stop();
    bist_wait_end();
    lookup_all_present();
    insert_and_check(20);
    lookup_mode = LOOKUP_RANDOM;
    bist_start();
    bist_wait_end();
    bist_check(-1, 0, "in the run after an abort by BIST_RUN");
    bist_stop();
    insert_and_check(10);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
  endtask

  // KEYS SHARING THEIR BUCKETS
  // The bucket hashes are linear in the key, so a key plus any combination of the keys whose
  // images are zero in all four sub-tables lands in the same four buckets.
  key_t shared_fix [$];

  function automatic logic [SUBTABLES*9-1:0] bucket_image(input key_t key);
    logic [SUBTABLES*9-1:0] image;
    for (int s = 0; s < SUBTABLES; s++) begin
      image[9 * s +: 9] = subtable_bucket(s, key) ^ subtable_bucket(s, '0);
    end
    return image;
  endfunction

  task automatic shared_prepare();
    key_t                   rows [KEY_BITS];
    logic [SUBTABLES*9-1:0] images [KEY_BITS];
    int                     rank;
    for (int i = 0; i < KEY_BITS; i++) begin
      rows[i]   = key_t'(1) << i;
      images[i] = bucket_image(rows[i]);
    end
    // elimination over the images of the single-bit keys
    rank = 0;
    for (int b = 0; b < SUBTABLES * 9; b++) begin
      int                     pivot;
      key_t                   row;
      logic [SUBTABLES*9-1:0] image;
      pivot = -1;
      for (int r = rank; r < KEY_BITS && pivot < 0; r++) begin
        if (images[r][b]) begin
          pivot = r;
        end
      end
      if (pivot >= 0) begin
        row = rows[pivot];
        image = images[pivot];
        rows[pivot] = rows[rank];
        images[pivot] = images[rank];
        rows[rank] = row;
        images[rank] = image;
        for (int r = 0; r < KEY_BITS; r++) begin
          if (r != rank && images[r][b]) begin
            rows[r]   = rows[r] ^ rows[rank];
            images[r] = images[r] ^ images[rank];
          end
        end
        rank++;
      end
    end
    shared_fix.delete();
    for (int r = rank; r < KEY_BITS; r++) begin
      shared_fix.push_back(rows[r]);
    end
  endtask

  function automatic key_t shared_key(input key_t base);
    key_t key;
    key = base;
    foreach (shared_fix[i]) begin
      if ($urandom_range(1)) begin
        key = key ^ shared_fix[i];
      end
    end
    return key;
  endfunction

  // Keys past the eight slots of their four buckets go to the CAM
  task automatic insert_shared(input int count);
    key_t base;
    if (shared_fix.size() == 0) begin
      shared_prepare();
    end
    base = random_key();
    for (int i = 0; i < count; i++) begin
      learn_queue.push_back(make_insert(model.add_key(shared_key(base)), random_action()));
    end
    learn_drain(4000);
  endtask

  // QUIET TABLES
  task automatic fill_random(input int count);
    for (int i = 0; i < count; i++) begin
      learn_queue.push_back(make_insert(model.add_key(random_key()), random_action()));
    end
    learn_drain(8 * count + 2000);
  endtask

  // Fills every bucket that an entry could move to, until the model finds no move possible
  task automatic remove_moves();
    move_t moves [$];
    for (int round = 0; round < 40; round++) begin
      bit targets [int];
      model.eligible_moves(moves);
      if (moves.size() == 0) begin
        return;
      end
      foreach (moves[i]) begin
        int target;
        int filler;
        target = moves[i].target_sub * BUCKETS + moves[i].target_bucket;
        if (targets.exists(target)) begin
          continue;
        end
        targets[target] = 1;
        filler = find_key_placed(moves[i].target_sub, moves[i].target_bucket, 400);
        if (filler == NO_KEY) begin
          fail($sformatf("no filler key found for sub-table %0d bucket %0d", moves[i].target_sub, moves[i].target_bucket));
          return;
        end
        learn_queue.push_back(make_insert(filler, random_action()));
      end
      learn_drain(8 * targets.size() + 2000);
    end
    fail("moves still possible after 40 rounds of fillers");
  endtask

  // Moves the model finds possible with some keys removed, without changing the model
  function automatic void moves_without(input int ids [$], output move_t moves [$]);
    int saved_slots [SUBTABLES][BUCKETS][SLOTS];
    int saved_cam [];
    saved_slots = model.slot_id;
    saved_cam   = model.cam_id;
    foreach (ids[i]) begin
      void'(model.remove_all(ids[i]));
    end
    model.eligible_moves(moves);
    model.slot_id = saved_slots;
    model.cam_id  = saved_cam;
  endfunction

  // The victim's delete must leave exactly the key's move possible, and both deletes none
  function automatic bit single_move(input int key, input int victim, input int kind);
    move_t moves [$];
    int    ids [$];
    ids.push_back(victim);
    moves_without(ids, moves);
    if (moves.size() != 1 || moves[0].kind != kind || moves[0].id != key) begin
      return 0;
    end
    ids.push_back(key);
    moves_without(ids, moves);
    return moves.size() == 0;
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error) begin
      fail($sformatf("read of %h gave pslverr", address));
    end
  endtask

  // Moves left after the victims' deletes and the given move, without changing the model
  function automatic int moves_left(input int ids [$], input move_t move);
    int      saved_slots [SUBTABLES][BUCKETS][SLOTS];
    action_t saved_actions [SUBTABLES][BUCKETS][SLOTS];
    int      saved_cam [];
    longint  saved_count;
    move_t   moves [$];
    saved_slots   = model.slot_id;
    saved_actions = model.slot_action;
    saved_cam     = model.cam_id;
    saved_count   = model.move_count;
    foreach (ids[i]) begin
      void'(model.remove_all(ids[i]));
    end
    model.apply_move(move);
    model.eligible_moves(moves);
    model.slot_id     = saved_slots;
    model.slot_action = saved_actions;
    model.cam_id      = saved_cam;
    model.move_count  = saved_count;
    return moves.size();
  endfunction

  // A full bucket of the given sub-table and bank whose slot-1 key gets the only move once the
  // victims, every entry of another of its buckets, are deleted, with no move after it. With
  // to_sub0 the move must go to the other bank of sub-table 0.
  function automatic bit find_bucket_move(input int sub, input bit bank, input bit to_sub0,
                                          output int victims [$], output move_t move);
    int start;
    start = $urandom_range(BUCKETS / 2 - 1);
    for (int step = 0; step < BUCKETS / 2; step++) begin
      int bucket;
      int id;
      bucket = int'(bank) * (BUCKETS / 2) + (start + step) % (BUCKETS / 2);
      if (model.occupancy(sub, bucket) != SLOTS) begin
        continue;
      end
      id = model.slot_id[sub][bucket][1];
      if (model.copies(id) != 1) begin
        continue;
      end
      for (int t = 0; t < SUBTABLES; t++) begin
        bucket_t target;
        move_t   moves [$];
        bit      usable;
        target = model.pool[id].bucket[t];
        if (t == sub || (to_sub0 && (t != 0 || target[8] == bank))) begin
          continue;
        end
        usable = 1;
        victims.delete();
        for (int k = 0; k < SLOTS; k++) begin
          int other;
          other = model.slot_id[t][target][k];
          if (other != NO_KEY) begin
            usable &= model.copies(other) == 1;
            victims.push_back(other);
          end
        end
        if (!usable || victims.size() == 0) begin
          continue;
        end
        moves_without(victims, moves);
        if (moves.size() == 1 && moves[0].kind == 1 && moves[0].id == id && moves[0].target_sub == t &&
            moves_left(victims, moves[0]) == 0) begin
          move = moves[0];
          return 1;
        end
      end
    end
    victims.delete();
    return 0;
  endfunction

  // Makes the one bucket move out of the given sub-table and bank and waits for MOVE_COUNT.
  // With hold set the move goes to sub-table 0, and lookups read a new bucket of the source's
  // bank there in every cycle, a bank that no access of the move uses.
  task automatic bucket_move_case(input int sub, input bit bank, input bit hold, inout int total_moves);
    int          victims [$];
    int          ids [$];
    int          other_row;
    move_t       move;
    move_t       moves [$];
    bit          moved;
    logic [31:0] count;
    set_rebalancer(0);
    lookup_mode = LOOKUP_RANDOM;
    if (!find_bucket_move(sub, bank, hold, victims, move)) begin
      fail($sformatf("no single bucket move out of sub-table %0d bank %0d was found", sub, bank));
      return;
    end
    foreach (victims[i]) begin
      learn_queue.push_back(make_delete(victims[i]));
    end
    learn_drain(2000);
    model.eligible_moves(moves);
    if (moves.size() != 1) begin
      fail($sformatf("%0d moves possible for the bucket move out of sub-table %0d bank %0d", moves.size(), sub, bank));
      return;
    end
    note($sformatf("bucket move of key %h from sub-table %0d bucket %0d to sub-table %0d bucket %0d%s",
                   model.pool[move.id].key, sub, move.source_bucket, move.target_sub, move.target_bucket,
                   hold ? $sformatf(", lookups holding bank %0d of sub-table 0", bank) : ""));
    read_register(REG_MOVE_COUNT, count);
    if (hold) begin
      // Each other sub-table must see both of its banks read, or the lookups would hold one of
      // its banks too.
      for (int round = 0; round < 100; round++) begin
        bit spread;
        void'(pick_hammer_keys(0, bank, 8));
        spread = 1;
        for (int s = 1; s < SUBTABLES; s++) begin
          int high;
          high = 0;
          foreach (lookup_list[i]) begin
            high += subtable_bucket(s, lookup_list[i].key) >= BUCKETS / 2;
          end
          spread &= high > 0 && high < lookup_list.size();
        end
        if (spread) begin
          break;
        end
      end
      lookup_mode = LOOKUP_LIST;
      wait_cycles(4);
    end
    set_rebalancer(1);
    wait_moves(int'(count) + 1, 400, moved);
    set_rebalancer(0);
    if (!moved) begin
      return;
    end
    model.apply_move(move);
    total_moves++;

    // the moved key, its old bucket and that bucket's row in the other bank
    other_row = move.source_bucket ^ (BUCKETS / 2);
    ids.push_back(move.id);
    for (int k = 0; k < SLOTS; k++) begin
      if (model.slot_id[sub][move.source_bucket][k] != NO_KEY) begin
        ids.push_back(model.slot_id[sub][move.source_bucket][k]);
      end
      if (model.slot_id[sub][other_row][k] != NO_KEY) begin
        ids.push_back(model.slot_id[sub][other_row][k]);
      end
    end
    lookup_keys(ids);
    wait_cycles(4 * ids.size() + 10);
  endtask

  // TEST: DELETE OF A KEY THAT THE REBALANCER CAN MOVE
  // Arrangements: 0 and 1 a CAM key whose bucket in one sub-table loses its slot-0 or slot-1
  // entry, 2 the same with another CAM key that cannot move in a lower CAM entry, 3 a slot-1
  // key whose other bucket loses its only entry.
  task automatic delete_rebal_arrange(input int arrangement, input int first_sub, output int key, output int victim,
                                      output bit found);
    int id;
    found  = 0;
    key    = NO_KEY;
    victim = NO_KEY;
    if (arrangement <= 2) begin
      if (arrangement == 2) begin
        id = find_key_with_status(STATUS_INSERTED_CAM, 200000);
        if (id == NO_KEY) begin
          fail("no key found for a CAM entry");
          return;
        end
        learn_queue.push_back(make_insert(id, random_action()));
      end
      key = find_key_with_status(STATUS_INSERTED_CAM, 200000);
      if (key == NO_KEY) begin
        fail("no key found for a CAM entry");
        return;
      end
      learn_queue.push_back(make_insert(key, random_action()));
      learn_drain(2000);
      remove_moves();
      for (int step = 0; step < SUBTABLES && !found; step++) begin
        int sub;
        int bucket;
        int slot;
        sub    = (first_sub + step) % SUBTABLES;
        bucket = model.pool[key].bucket[sub];
        slot   = (arrangement == 1) ? 1 : 0;
        if (model.occupancy(sub, bucket) == SLOTS && single_move(key, model.slot_id[sub][bucket][slot], 0)) begin
          victim = model.slot_id[sub][bucket][slot];
          found  = 1;
        end
      end
      return;
    end

    // a slot-1 key and the only entry of another of its buckets
    remove_moves();
    for (int step = 0; step < SUBTABLES * BUCKETS && !found; step++) begin
      int sub;
      int bucket;
      sub    = ((first_sub * BUCKETS + step * 7) / BUCKETS) % SUBTABLES;
      bucket = (step * 7 + first_sub * 131) % BUCKETS;
      if (model.occupancy(sub, bucket) != SLOTS) begin
        continue;
      end
      id = model.slot_id[sub][bucket][1];
      for (int t = 0; t < SUBTABLES && !found; t++) begin
        int other;
        other = model.pool[id].bucket[t];
        if (t != sub && model.occupancy(t, other) == 1) begin
          int single;
          single = (model.slot_id[t][other][0] != NO_KEY) ? model.slot_id[t][other][0] : model.slot_id[t][other][1];
          if (model.copies(single) == 1 && single_move(id, single, 1)) begin
            key    = id;
            victim = single;
            found  = 1;
          end
        end
      end
    end
  endtask

  task automatic test_delete_rebal();
    int          gaps [] = '{0, 1, 2, 3, 5, 8, 40};
    int          deleted [$];
    int          key;
    int          victim;
    int          ids [$];
    int          case_index;
    int          total_moves;
    bit          found;
    move_t       moves [$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    start_clean();
    set_rebalancer(0);
    auto_relax = 0;
    apb_set(REG_REBAL_IDLE, 32'h0);
    lookup_mode = LOOKUP_RANDOM;
    // Sub-table 3 takes few keys, so the table is loaded until a fair number of its buckets are
    // full too, which a CAM key needs.
    fill_random(3000);
    remove_moves();
    note($sformatf("quiet table of %0d entries, %0d in the CAM", model.entries_used(), model.cam_used()));
    total_moves = 0;
    case_index = 0;

    for (int arrangement = 0; arrangement < 4; arrangement++) begin
      foreach (gaps[g]) begin
        set_rebalancer(0);
        lookup_mode = LOOKUP_RANDOM;
        delete_rebal_arrange(arrangement, case_index, key, victim, found);
        if (!found) begin
          fail($sformatf("arrangement %0d: no key with a single possible move was found", arrangement));
          continue;
        end

        // the only possible move comes with the first delete
        model.eligible_moves(moves);
        if (moves.size() != 0) begin
          fail($sformatf("arrangement %0d: %0d moves possible before the first delete", arrangement, moves.size()));
        end
        note($sformatf("arrangement %0d gap %0d: key %h, victim %h", arrangement, gaps[g], model.pool[key].key, model.pool[victim].key));
        ids.delete();
        ids.push_back(key);
        ids.push_back(victim);
        lookup_keys(ids);
        set_rebalancer(1);
        wait_cycles(20 + 5 * case_index);
        read_register(REG_MOVE_COUNT, count_before);
        gate_command = make_delete(key);
        gate_gap     = gaps[g];
        gate_armed   = 1;
        // A delete of an absent key goes just ahead, so that the port is busy until the
        // victim's delete is taken and the rebalancer cannot start between the two.
        learn_queue.push_back(make_delete(model.add_key(random_key())));
        learn_queue.push_back(make_delete(victim));
        while (gate_armed) begin
          @(negedge clk);
        end
        learn_drain(2000);
        wait_cycles(1000);
        read_register(REG_MOVE_COUNT, count_after);
        set_rebalancer(0);
        note($sformatf("arrangement %0d gap %0d: MOVE_COUNT %0d to %0d", arrangement, gaps[g], count_before, count_after));
        if (count_after - count_before > 1) begin
          fail($sformatf("arrangement %0d gap %0d: MOVE_COUNT rose by %0d with one move possible", arrangement, gaps[g], count_after - count_before));
        end
        total_moves += count_after - count_before;
        deleted.push_back(key);
        model.eligible_moves(moves);
        if (moves.size() != 0) begin
          fail($sformatf("arrangement %0d gap %0d: %0d moves possible after both deletes", arrangement, gaps[g], moves.size()));
        end
        case_index++;
      end
    end

    // a bucket move out of each sub-table and bank
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bucket_move_case(sub, bank[0], 0, total_moves);
      end
    end

    // no deleted key comes back while the rebalancer runs on
    set_rebalancer(1);
    lookup_keys(deleted);
    wait_cycles(20000);
    set_rebalancer(0);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    apb_expect(REG_MOVE_COUNT, 32'(total_moves), "MOVE_COUNT after the deletes");
    check_status_quiet("after the deletes");
    check_counters("after the deletes");
  endtask

  // TEST: BUCKET MOVES WHILE LOOKUPS HOLD A BANK THAT THE MOVES DO NOT USE
  // Every key of the table has its sub-table 0 bucket in bank 0, so that nothing is ever read
  // from or written to bank 1 of sub-table 0, and lookups can hold that bank for as long as the
  // rebalancer needs without delaying any of its reads.
  task automatic test_held_move();
    int          total_moves;
    int          keys;
    start_clean();
    set_rebalancer(0);
    auto_relax = 0;
    apb_set(REG_REBAL_IDLE, 32'h0);
    lookup_mode = LOOKUP_RANDOM;
    keys = 0;
    while (keys < 2600) begin
      key_t key;
      key = random_key();
      if (subtable_bucket(0, key) < BUCKETS / 2) begin
        learn_queue.push_back(make_insert(model.add_key(key), random_action()));
        keys++;
      end
    end
    learn_drain(8 * keys + 2000);
    remove_moves();
    for (int b = BUCKETS / 2; b < BUCKETS; b++) begin
      if (model.occupancy(0, b) != 0) begin
        fail($sformatf("sub-table 0 bucket %0d holds an entry", b));
      end
    end
    note($sformatf("table of %0d entries, %0d in the CAM, bank 1 of sub-table 0 empty", model.entries_used(), model.cam_used()));
    total_moves = 0;
    for (int sub = 1; sub < SUBTABLES; sub++) begin
      bucket_move_case(sub, 1'b1, 1, total_moves);
    end
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    apb_expect(REG_MOVE_COUNT, 32'(total_moves), "MOVE_COUNT after the held moves");
    check_status_quiet("after the held moves");
    check_counters("after the held moves");
  endtask

  // TEST: BIST RUNS STARTED UNDER THE REBALANCER
  // Shifts a one-bit data register and stops in Pause-DR, so that the update can be placed
  // later
  task automatic tap_dr_bit_pause(input bit value);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, value, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_pause_update(input int pause_cycles);
    bit unused;
    repeat (pause_cycles) tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Keys whose bucket in every sub-table has bits 7:6 clear, so that a table of under a thousand
  // entries fills 128 buckets of each sub-table in both banks. The bucket hash is linear in the
  // key, so a random key is corrected by keys whose images in those bits are unit vectors.
  key_t dense_fix [8];

  function automatic logic [7:0] dense_bits(input key_t key);
    logic [7:0] bits;
    for (int s = 0; s < SUBTABLES; s++) begin
      bucket_t bucket;
      bucket = subtable_bucket(s, key);
      bits[2 * s +: 2] = bucket[7:6];
    end
    return bits;
  endfunction

  task automatic dense_prepare();
    key_t       rows [KEY_BITS];
    logic [7:0] images [KEY_BITS];
    for (int i = 0; i < KEY_BITS; i++) begin
      rows[i]   = key_t'(1) << i;
      images[i] = dense_bits(rows[i]);
    end
    // elimination over the images of the single-bit keys
    for (int b = 0; b < 8; b++) begin
      int         pivot;
      key_t       row;
      logic [7:0] image;
      pivot = -1;
      for (int r = b; r < KEY_BITS && pivot < 0; r++) begin
        if (images[r][b]) begin
          pivot = r;
        end
      end
      if (pivot < 0) begin
        fail($sformatf("no key corrects bucket bit %0d", b));
        return;
      end
      row = rows[pivot];
      image = images[pivot];
      rows[pivot] = rows[b];
      images[pivot] = images[b];
      rows[b] = row;
      images[b] = image;
      for (int r = 0; r < KEY_BITS; r++) begin
        if (r != b && images[r][b]) begin
          rows[r]   = rows[r] ^ rows[b];
          images[r] = images[r] ^ images[b];
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      dense_fix[b] = rows[b];
    end
  endtask

  function automatic key_t dense_key();
    key_t       key;
    logic [7:0] bits;
    key = random_key();
    bits = dense_bits(key);
    for (int b = 0; b < 8; b++) begin
      if (bits[b]) begin
        key = key ^ dense_fix[b];
      end
    end
    return key;
  endfunction

  // Deletes an entry of a bucket of each CAM key, then the only entry of buckets that the
  // slot-1 entry of a full bucket could move to
  task automatic open_moves(input int count);
    bit chosen [int];
    int found;
    found = 0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      int id;
      id = model.cam_id[i];
      if (id != NO_KEY) begin
        int sub;
        int other;
        sub = $urandom_range(SUBTABLES - 1);
        other = model.slot_id[sub][model.pool[id].bucket[sub]][0];
        if (other != NO_KEY && !chosen.exists(other) && model.copies(other) == 1) begin
          chosen[other] = 1;
          learn_queue.push_back(make_delete(other));
        end
      end
    end
    for (int s = 0; s < SUBTABLES && found < count; s++) begin
      for (int b = 0; b < BUCKETS && found < count; b++) begin
        if (model.occupancy(s, b) == SLOTS) begin
          int id;
          id = model.slot_id[s][b][1];
          for (int t = 0; t < SUBTABLES && found < count; t++) begin
            int other;
            other = model.pool[id].bucket[t];
            if (t != s && model.occupancy(t, other) == 1) begin
              int single;
              single = (model.slot_id[t][other][0] != NO_KEY) ? model.slot_id[t][other][0] : model.slot_id[t][other][1];
              if (!chosen.exists(single) && model.copies(single) == 1) begin
                chosen[single] = 1;
                learn_queue.push_back(make_delete(single));
                found++;
              end
              break;
            end
          end
        end
      end
    end
  endtask

  task automatic test_bist_move();
    int           starts;
    int           load;
    int           pause_cycles;
    int           old_ids [$];
    int           stale_starts;
    int           update_base;
    bit           tap_selected;
    move_t        moves [$];
    logic [31:0]  moves_run;
    logic [31:0]  moves_after;
    logic [31:0]  moves_late;
    logic [31:0]  cycles;
    logic [255:0] out;
    starts = 36;
    load = 860;
    pause_cycles = 3;
    void'($value$plusargs("bist_move_starts=%d", starts));
    dense_prepare();
    start_clean();
    auto_relax = 0;
    apb_set(REG_REBAL_IDLE, 32'd8);
    set_rebalancer(1);
    tap_selected = 0;
    stale_starts = 0;

    for (int start = 0; start < starts; start++) begin
      int     variant;
      int     offset;
      int     first_id;
      int     cam_keys;
      longint stop_edge;
      longint fall_edge;
      longint rise_edge;
      // Even starts come about 130 cycles after the port's last command, odd ones about 35,
      // where the rebalancer is still in its first pass over the CAM.
      variant = start % 3;
      offset  = (start % 2 == 0) ? start / 2 : 96 + start / 2;

      // a loaded table with moves open, the port kept busy until the timed part
      // The keys of the last table are looked up meanwhile, and every one of them must miss.
      first_id = model.pool.size();
      lookup_keys(old_ids);
      if (old_ids.size() == 0) begin
        lookup_mode = LOOKUP_RANDOM;
      end
      filler_ops = 1;
      for (int i = 0; i < load; i++) begin
        int id;
        id = model.add_key(dense_key());
        for (int s = 0; s < SUBTABLES; s++) begin
          if (model.pool[id].bucket[s][7:6] != 2'b00) begin
            fail($sformatf("dense key %h has bucket %0d in sub-table %0d", model.pool[id].key, model.pool[id].bucket[s], s));
          end
        end
        learn_queue.push_back(make_insert(id, random_action()));
      end
      fork
        begin
          if (!tap_selected) begin
            tap_select(IR_BIST_RUN);
            tap_selected = 1;
          end
          tap_dr_bit_pause(1);
        end
        begin
          while (learn_queue.size() > 0) begin
            @(negedge clk);
          end
          open_moves(12);
          while (learn_queue.size() > 0) begin
            @(negedge clk);
          end
          wait_cycles(40);
        end
      join
      model.eligible_moves(moves);
      cam_keys = model.cam_used();
      if (moves.size() < 4) begin
        fail($sformatf("start %0d: only %0d moves open in the loaded table", start, moves.size()));
      end

      // The last filler command is offered a swept number of cycles after a rising tck edge,
      // five and a half tck periods before the update, so that the run starts at a different
      // point of the rebalancer's attempts each time. The port is idle from the fillers'
      // responses to the start.
      lookup_mode = LOOKUP_RANDOM;
      update_base = tap_update_count;
      @(posedge tck);
      fork
        tap_pause_update(pause_cycles);
        begin
          repeat (offset) @(negedge clk);
          filler_ops = 0;
          stop_edge = edge_count;
          while (held || model.outstanding() > 0) begin
            @(negedge clk);
          end
          if (tap_update_count != update_base) begin
            fail($sformatf("start %0d: fillers answered after the TAP update", start));
          end
          else begin
            start_watch_arm(1);
            wait (tap_update_count != update_base);
            model.clear_with_window(tap_update_edge + 1, tap_update_edge + BIST_HOLD_CYCLES);
          end
        end
      join
      while (lrn_ready !== 1'b0 || held) begin
        @(negedge clk);
      end
      fall_edge = (start_fall_edge > stop_edge) ? start_fall_edge : edge_count;
      lookup_mode = LOOKUP_OFF;
      wait_cycles(150);
      read_register(REG_MOVE_COUNT, moves_run);

      // run to its end, aborted by BIST_RUN, or aborted by trst_n
      if (variant == 1) begin
        tap_dr(1, '0, out);
      end
      else if (variant == 2) begin
        tap_reset_pin(RESET_TCK_CYCLES);
        tap_tms = 0;
        tap_selected = 0;
      end
      wait_ready(4000);
      rise_edge = edge_count;
      model.clear_table();
      read_register(REG_MOVE_COUNT, moves_after);
      wait_cycles(100);
      read_register(REG_MOVE_COUNT, moves_late);
      note($sformatf("start %0d variant %0d: filler stop %0d cycles before the start, %0d moves open, %0d CAM entries, lrn_ready low %0d cycles, MOVE_COUNT %0d, %0d after the clear, %0d later",
                     start, variant, fall_edge - stop_edge, moves.size(), cam_keys, rise_edge - fall_edge, moves_run, moves_after, moves_late));
      if (moves_after != moves_run || moves_late != moves_run) begin
        stale_starts++;
        fail($sformatf("start %0d: MOVE_COUNT %0d during the run, %0d after the clear and %0d later", start, moves_run, moves_after, moves_late));
      end
      if (variant == 0) begin
        read_register(REG_BIST_CYCLES, cycles);
        if (cycles != BIST_RUN_CYCLES) begin
          fail($sformatf("start %0d: BIST_CYCLES %0d, expected %0d", start, cycles, BIST_RUN_CYCLES));
        end
        tap_dr(1, '0, out);
      end
      old_ids.delete();
      for (int id = first_id; id < model.pool.size(); id++) begin
        old_ids.push_back(id);
      end
    end

    note($sformatf("%0d of %0d starts counted a move after the clear", stale_starts, starts));

    // the last table's keys, then a table that works
    lookup_keys(old_ids);
    wait_cycles(old_ids.size() + 20);
    lookup_mode = LOOKUP_RANDOM;
    insert_and_check(20);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_status_quiet("after the runs");
    check_counters("after the runs");
  endtask

  // TEST: CORE RESET AFTER A FINISHED BIST RUN
  // Variant 0 resets the core after the clear that follows the run, variant 1 during that clear.
  task automatic test_bist_reset_after();
    bist_result_t result;
    logic [255:0] out;
    logic [31:0]  value;
    bit           error;
    longint       released;
    longint       low_cycles;
    string        where;
    start_clean();
    lookup_mode = LOOKUP_RANDOM;
    insert_and_check(20);
    lookup_mode = LOOKUP_RANDOM;

    for (int variant = 0; variant < 2; variant++) begin
      // a run to its end, BIST_RUN left set
      bist_start();
      if (variant == 0) begin
        bist_wait_end();
        bist_check(-1, 0, "before the core reset");
      end
      else begin
        // The run takes BIST_RUN_CYCLES from the fall of lrn_ready, and the clear about 260
        // more, so this point lies in the clear.
        while (edge_count < ready_fell_edge + BIST_RUN_CYCLES + 100) begin
          @(negedge clk);
        end
        if (lrn_ready !== 1'b0) begin
          fail("lrn_ready high 100 cycles after the end of the run");
        end
        hold_expected = 0;
      end

      // core reset: the clear only, and no new run
      where = (variant == 0) ? "after" : "during";
      note($sformatf("variant %0d: rst_n %s the clear that follows the run, BIST_RUN set", variant, where));
      core_reset(RESET_CLK_CYCLES);
      released = edge_count;
      wait_ready(4000);
      low_cycles = edge_count - released;
      note($sformatf("variant %0d: lrn_ready low for %0d cycles after rst_n rose", variant, low_cycles));
      if (low_cycles < CLEAR_MIN_CYCLES || low_cycles > CLEAR_MAX_CYCLES) begin
        fail($sformatf("variant %0d: lrn_ready low for %0d cycles after rst_n rose, expected the clear alone (%0d to %0d)",
                       variant, low_cycles, CLEAR_MIN_CYCLES, CLEAR_MAX_CYCLES));
      end
      fork
        begin
          for (int i = 0; i < 4000; i++) begin
            @(negedge clk);
            if (lrn_ready !== 1'b1) begin
              fail($sformatf("variant %0d: lrn_ready low %0d cycles after the clear, with no command offered", variant, i));
              break;
            end
          end
        end
        begin
          apb_expect(REG_STATUS, 32'h0, "STATUS after the core reset");
          apb_expect(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES after the core reset");
          bist_read(result);
        end
      join
      if (result.done) begin
        fail($sformatf("variant %0d: BIST_STATUS DONE set after the core reset", variant));
      end
      for (int m = 0; m < 16; m++) begin
        if (result.entry_fail[m] || result.entry_address[m] != 0) begin
          fail($sformatf("variant %0d: entry macro %0d result not cleared by the core reset", variant, m));
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (result.count_fail[c] || result.count_address[c] != 0) begin
          fail($sformatf("variant %0d: count macro %0d result not cleared by the core reset", variant, c));
        end
      end
      tap_select(IR_BIST_RUN);
      tap_dr(1, 256'(1), out);
      if (out[0] !== 1'b1) begin
        fail("BIST_RUN not set after the core reset");
      end
      lookup_mode = LOOKUP_RANDOM;
      insert_and_check(20);
      lookup_mode = LOOKUP_RANDOM;

      // BIST_RUN cleared starts nothing, set again it starts a run that passes
      bist_stop();
      wait_cycles(100);
      if (lrn_ready !== 1'b1) begin
        fail("lrn_ready low after BIST_RUN was cleared");
      end
      apb_expect(REG_STATUS, 32'h0, "STATUS after BIST_RUN was cleared");
      bist_start();
      bist_wait_end();
      bist_check(-1, 0, "in the run after BIST_RUN was set again");
      apb_read(REG_BIST_CYCLES, value, error);
      if (error || value != BIST_RUN_CYCLES) begin
        fail($sformatf("BIST_CYCLES %0d after the run after the core reset, expected %0d", value, BIST_RUN_CYCLES));
      end
      bist_stop();
      insert_and_check(10);
      lookup_mode = LOOKUP_RANDOM;
    end
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
    check_counters("after the runs and resets");
  endtask

  // TEST: COMMANDS TAKEN JUST BEFORE A BIST RUN
  longint probe_low_start = -1;
  longint probe_fall = -1;
  longint probe_rise = -1;

  // The long low stretch of lrn_ready is the run and its clear; short ones are a full queue
  always @(negedge clk) begin
    if (probe_on) begin
      if (lrn_ready !== 1'b1) begin
        if (probe_low_start < 0) begin
          probe_low_start = edge_count;
        end
      end
      else begin
        if (probe_low_start >= 0 && edge_count - probe_low_start > 100 && probe_rise < 0) begin
          probe_fall = probe_low_start;
          probe_rise = edge_count;
        end
        probe_low_start = -1;
      end
    end
  end

  // Replays the recorded commands on the model: those answered before lrn_ready fell are
  // checked as usual, those answered while it was low only counted, and those answered after
  // it rose are checked on the cleared table.
  task automatic bist_queue_judge(input int phase);
    int    queued;
    int    erased;
    bit    cleared;
    string reason;
    queued  = 0;
    erased  = 0;
    cleared = 0;
    if (probe_responses.size() != probe_takes.size()) begin
      fail($sformatf("phase %0d: %0d responses to %0d commands", phase, probe_responses.size(), probe_takes.size()));
      return;
    end
    foreach (probe_takes[i]) begin
      learn_command_t command;
      longint         answered;
      command  = probe_takes[i].command;
      answered = probe_responses[i].cycle;
      if (probe_takes[i].cycle >= probe_fall && probe_takes[i].cycle < probe_rise) begin
        fail($sformatf("phase %0d: command taken in cycle %0d, while lrn_ready was low", phase, probe_takes[i].cycle));
      end
      if (answered >= probe_rise && !cleared) begin
        model.clear_table();
        cleared = 1;
      end
      if (answered >= probe_rise && probe_takes[i].cycle < probe_fall) begin
        queued++;
      end
      if (answered >= probe_fall && answered < probe_rise) begin
        erased++;
      end
      model.take(command.op, command.id, command.action, probe_takes[i].cycle + 1);
      reason = model.respond(probe_responses[i].status, answered);
      if (reason != "" && (answered < probe_fall || answered >= probe_rise)) begin
        fail($sformatf("phase %0d: command %0d taken in cycle %0d and answered in cycle %0d (lrn_ready low from %0d to %0d): %s",
                       phase, i, probe_takes[i].cycle, answered, probe_fall, probe_rise, reason));
      end
    end
    if (!cleared) begin
      model.clear_table();
    end
    note($sformatf("phase %0d: %0d commands, lrn_ready low from cycle %0d to %0d, %0d answered while it was low, %0d taken before and answered after",
                   phase, probe_takes.size(), probe_fall, probe_rise, erased, queued));
    if (queued > 2) begin
      fail($sformatf("phase %0d: %0d commands taken before the run were answered after it, at most two can be queued", phase, queued));
    end
  endtask

  task automatic test_bist_queue();
    int           phases;
    int           pause_cycles;
    logic [255:0] out;
    phases = 24;
    pause_cycles = 3;
    void'($value$plusargs("bist_queue_phases=%d", phases));
    start_clean();
    set_rebalancer(0);
    auto_relax = 0;
    tap_select(IR_BIST_RUN);

    for (int phase = 0; phase < phases; phase++) begin
      int             present [$];
      int             ids [$];
      int             last_insert;
      bit             aborted;
      learn_command_t stream [$];
      present.delete();
      ids.delete();
      stream.delete();
      aborted = (phase / 2) % 2;

      // keys in the table before the run
      lookup_mode = LOOKUP_RANDOM;
      for (int i = 0; i < 24; i++) begin
        present.push_back(model.add_key(random_key()));
        learn_queue.push_back(make_insert(present[i], random_action()));
      end
      learn_drain(2000);
      lookup_mode = LOOKUP_OFF;
      lookups_drain();
      tap_dr_bit_pause(1);

      // Even phases offer inserts alone. Odd phases offer a delete of a present key, an insert
      // and the delete of that insert's key in turn, so that an insert and its delete, or a
      // delete and the clear, fall on both sides of the start.
      last_insert = NO_KEY;
      for (int i = 0; i < 60; i++) begin
        if (phase % 2 == 0 || i % 3 == 1) begin
          last_insert = model.add_key(random_key());
          stream.push_back(make_insert(last_insert, random_action()));
        end
        else if (i % 3 == 0) begin
          stream.push_back(make_delete(present[(i / 3) % present.size()]));
        end
        else begin
          stream.push_back(make_delete(last_insert));
        end
      end

      // the stream offered back to back into the start, from a swept phase
      probe_takes.delete();
      probe_responses.delete();
      probe_low_start = -1;
      probe_fall = -1;
      probe_rise = -1;
      probe_on = 1;
      @(posedge tck);
      fork
        tap_pause_update(pause_cycles);
        begin
          repeat (90 - phase) @(negedge clk);
          foreach (stream[i]) begin
            learn_queue.push_back(stream[i]);
          end
        end
      join
      while (!(probe_low_start >= 0 && edge_count - probe_low_start >= 40)) begin
        @(negedge clk);
      end
      // Commands not yet offered are dropped. The one offered is held, as the port requires.
      learn_queue.delete();
      if (aborted) begin
        wait_cycles(200);
        tap_dr(1, '0, out);
      end
      while (probe_rise < 0 && edge_count - probe_low_start < 5000) begin
        @(negedge clk);
      end
      if (probe_rise < 0) begin
        fail($sformatf("phase %0d: lrn_ready did not rise after the run", phase));
      end
      while (held) begin
        @(negedge clk);
      end
      for (int waited = 0; waited < 400 && probe_responses.size() < probe_takes.size(); waited++) begin
        @(negedge clk);
      end
      wait_cycles(100);
      probe_on = 0;
      bist_queue_judge(phase);

      // the changes of the commands answered after the run stand, and nothing else
      foreach (present[i]) begin
        ids.push_back(present[i]);
      end
      foreach (probe_takes[i]) begin
        if (probe_takes[i].command.id != NO_KEY) begin
          ids.push_back(probe_takes[i].command.id);
        end
      end
      lookup_keys(ids);
      wait_cycles(ids.size() + 20);
      lookup_mode = LOOKUP_OFF;
      lookups_drain();
      if (!aborted) begin
        tap_dr(1, '0, out);
      end
    end
    check_status_quiet("after the runs");
    check_counters("after the runs");
  endtask

  // TEST: NO UNKNOWN CONTROL OUTPUT AFTER RESET
  task automatic test_xcheck();
    logic [31:0] value;
    bit          error;
    if (x_probe == "lkp_valid") begin
      note("lkp_valid driven unknown on purpose: this run must fail");
    end
    start_clean();
    x_check_on = 1;
    lookup_mode = LOOKUP_RANDOM;
    auto_insert_pct = 70;
    auto_delete_pct = 25;
    auto_reserved_pct = 2;
    learn_auto = 1;
    fork
      wait_cycles(1500);
      begin
        apb_read(REG_ID, value, error);
        apb_read(REG_STATUS, value, error);
        apb_set(REG_REBAL_IDLE, 32'h10);
        apb_read(REG_LOOKUP_COUNT, value, error);
        apb_expect_error(0, 12'h040, "unmapped");
      end
      begin
        tap_check_idcode("in the unknown-value run");
        tap_select(IR_BYPASS);
      end
    join
    learn_auto = 0;
    learn_drain(4000);
    lookup_mode = LOOKUP_OFF;
    lookups_drain();
  endtask


  // MAIN
  initial begin
    int watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("xprobe=%s", x_probe));
    void'($urandom(seed));
    if (CAM_DEPTH < 1 || CAM_DEPTH > 255) begin
      fail($sformatf("CAM_DEPTH %0d does not fit STATUS.CAM_USED", CAM_DEPTH));
    end
    model = new(CAM_DEPTH);
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    presetn_drive = 0;
    rst_n = 0;
    trst_n = 0;
    case (test_name)
      "workload":       test_workload();
      "bist":           test_bist();
      "full":           test_full();
      "learn":          test_learn();
      "absent_insert":  test_absent_insert();
      "regs": begin
        test_regs();
        model = new(CAM_DEPTH);
        test_tap_edges();
      end
      "reset_mid":      test_reset_mid();
      "reset_min":      test_reset_min();
      "reset_transfer": test_reset_transfer();
      "bist_reset":     test_bist_reset();
      "rebal_moves": begin
        test_delete_rebal();
        model = new(CAM_DEPTH);
        test_bist_move();
        model = new(CAM_DEPTH);
        test_held_move();
      end
      "bist_commands": begin
        test_bist_reset_after();
        model = new(CAM_DEPTH);
        test_bist_queue();
      end
      "delete_rebal":   test_delete_rebal();
      "bist_move":      test_bist_move();
      "held_move":      test_held_move();
      "bist_reset_after": test_bist_reset_after();
      "bist_queue":     test_bist_queue();
      "tap_edges":      test_tap_edges();
      "xcheck":         test_xcheck();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
