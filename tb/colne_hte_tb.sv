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

  initial begin
    #(3.7ns);
    forever begin
      #(tck_period_ns * 0.5 * 1ns);
      tck = ~tck;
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
      reason = model.respond(int'(lrn_rsp_status), edge_count);
      if (reason != "") begin
        fail(reason);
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
    if (!held) begin
      if (learn_queue.size() > 0) begin
        held_command = learn_queue.pop_front();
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
        model.take(held_command.op, held_command.id, held_command.action, edge_count + 1);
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

  // Returns at the falling edge in Update-DR when stop_in_update is set, so that a reset can
  // be placed after the update
  task automatic tap_dr(input int bits, input logic [255:0] data_in, output logic [255:0] data_out,
                        input bit stop_in_update = 0);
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
    if (stop_in_update) begin
      @(negedge tck);
      tap_tms = 0;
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

  // The table is cleared by a BIST run; lookups from 400 cycles after the request must miss
  task automatic bist_start();
    bit previous;
    learn_drain(4000);
    hold_from_edge = edge_count + 400;
    model.clear_with_window(edge_count, edge_count + 400);
    hold_expected = 1;
    tap_write_bit(IR_BIST_RUN, 1, previous);
    wait_cycles(60);
    if (lrn_ready !== 1'b0) begin
      fail("lrn_ready high during BIST");
    end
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
    // cycles, and an APB read takes about 42, so 600 reads leave room for a whole pass.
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
    learn_cases = 32'hFF;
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
  // as rst_n rises, and a lookup sampled at the first edge after the rise is taken. The core
  // drivers are off, because the monitor's reset timing is that of functional mode.
  task automatic scan_mode_reset_lookup();
    logic [7:0] tag;
    longint     sampled;
    int         results;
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
        if (edge_count - sampled != LOOKUP_LATENCY || res_tag !== tag || res_hit !== 1'b0) begin
          fail($sformatf("scan mode: result %0d cycles after the first edge after rst_n, tag %h hit %b, expected %0d cycles, tag %h, a miss",
                         edge_count - sampled, res_tag, res_hit, LOOKUP_LATENCY, tag));
        end
      end
    end
    if (results != 1) begin
      fail($sformatf("scan mode: %0d results for a lookup at the first edge after rst_n rose, expected one", results));
    end
    core_drivers_on = 1;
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
    apb_pclk_offsets = 16;
    apb_clk_offsets = 96;
    tap_clk_offsets = 36;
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

    // trst_n at each clk cycle after the BIST_RUN update
    tap_select(IR_BIST_RUN);
    for (int k = 0; k < tap_clk_offsets; k++) begin
      model.clear_with_window(edge_count, edge_count + 2000);
      tap_dr(1, 256'(1), out, 1);
      repeat (k) @(negedge clk);
      #(0.01ns);
      trst_n = 0;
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

    // rst_n at each clk cycle after the BIST_RUN update: a new run starts after the reset
    for (int k = 0; k < tap_clk_offsets; k++) begin
      bit seen_active;
      model.clear_with_window(edge_count, edge_count + 2000);
      tap_dr(1, 256'(1), out, 1);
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
      "regs":           test_regs();
      "reset_mid":      test_reset_mid();
      "reset_min":      test_reset_min();
      "reset_transfer": test_reset_transfer();
      "bist_reset":     test_bist_reset();
      "xcheck":         test_xcheck();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
