// Fails a macro clock pin or register clock gate that pulses with nothing to serve, or stops when it is needed.
package macro_gate_pkg;

  localparam int ENTRY_PORTS    = 16;
  localparam int COUNT_PORTS    = 8;
  localparam int REGISTER_GATES = 2;
  localparam int PRINT_LIMIT    = 10;   // violations printed per port

  int     ports_reported = 0;
  int     ports_failed   = 0;
  int     ports_unjudged = 0;
  longint total_cycles   = 0;
  longint total_pulses   = 0;
  longint total_accesses = 0;
  longint total_idle     = 0;
  longint total_lost     = 0;
  int     clear_starts   = 0;
  int     model_errors   = 0;

  int     gates_reported = 0;
  int     gates_failed   = 0;
  int     gates_unjudged = 0;
  longint gate_cycles    = 0;
  longint gate_pulses    = 0;
  longint gate_loads     = 0;
  longint gate_idle      = 0;
  longint gate_lost      = 0;

  function automatic string parent_scope(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  // The summary is printed by the last port or gate to report, so that one that is missing or a
  // run that aborts leaves no pass line.
  function automatic void summarize();
    if (ports_reported != ENTRY_PORTS + COUNT_PORTS || gates_reported != REGISTER_GATES) begin
      return;
    end
    if (ports_failed == 0 && model_errors == 0 && gates_failed == 0) begin
      $display("GATING PASS ports=%0d+%0d gates=%0d cycles=%0d pulses=%0d accesses=%0d clears=%0d gate_cycles=%0d gate_pulses=%0d gate_loads=%0d",
               ENTRY_PORTS, COUNT_PORTS, REGISTER_GATES, total_cycles, total_pulses, total_accesses, clear_starts,
               gate_cycles, gate_pulses, gate_loads);
    end
    else begin
      $display("GATING FAIL: %0d of %0d ports, %0d idle pulses, %0d lost accesses, %0d ports never judged, %0d queue model errors, %0d of %0d gates, %0d idle gate pulses, %0d lost loads, %0d gates never judged",
               ports_failed, ENTRY_PORTS + COUNT_PORTS, total_idle, total_lost, ports_unjudged, model_errors,
               gates_failed, REGISTER_GATES, gate_idle, gate_lost, gates_unjudged);
    end
  endfunction

  function automatic void port_done(input longint cycles, input longint pulses, input longint accesses,
                                    input longint idle, input longint lost);
    ports_reported++;
    total_cycles   += cycles;
    total_pulses   += pulses;
    total_accesses += accesses;
    total_idle     += idle;
    total_lost     += lost;
    if (idle != 0 || lost != 0 || cycles == 0) begin
      ports_failed++;
    end
    if (cycles == 0) begin
      ports_unjudged++;
    end
    summarize();
  endfunction

  function automatic void gate_done(input longint cycles, input longint pulses, input longint loads,
                                    input longint idle, input longint lost);
    gates_reported++;
    gate_cycles += cycles;
    gate_pulses += pulses;
    gate_loads  += loads;
    gate_idle   += idle;
    gate_lost   += lost;
    if (idle != 0 || lost != 0 || cycles == 0) begin
      gates_failed++;
    end
    if (cycles == 0) begin
      gates_unjudged++;
    end
    summarize();
  endfunction

endpackage

// One clock pin. The reasons of an edge arrive one cycle late, registered by the owner, and
// the pulse is taken from the high phase that follows the edge, clear of the edge's own races.
module macro_gate_port #(
  parameter bit    COUNT   = 0,      // entry macro or count macro
  parameter int    INDEX   = 0,      // bank * 2 + slot, or sub-table
  parameter string PORT    = "clk",
  parameter string REASONS = ""
) (
  input logic       clk,
  input logic       rst,
  input logic       pin,
  input logic       access,
  input logic [4:0] reasons   // of the edge before this one
);
  import macro_gate_pkg::*;

  longint cycle        = 0;
  int     reset_edges  = 0;
  logic   pulse_seen   = 0;
  logic   held_pulse   = 0;
  logic   held_access  = 0;
  logic   held_judged  = 0;

  longint cycles      = 0;
  longint pulses      = 0;
  longint accesses    = 0;
  longint idle        = 0;
  longint lost        = 0;
  longint unused      = 0;   // pulses without an access, allowed by a reason
  longint by_reason [5];
  string  macro;

  // The owner's scope is three levels up: this port, the generate block and the owner.
  initial begin
    macro = parent_scope(parent_scope(parent_scope($sformatf("%m"))));
    if (COUNT) begin
      macro = $sformatf("%s.u_count%0d.u_macro", macro, INDEX);
    end
    else begin
      macro = $sformatf("%s.u_ram_b%0ds%0d.u_macro", macro, INDEX / 2, INDEX % 2);
    end
    foreach (by_reason[i]) begin
      by_reason[i] = 0;
    end
  end

  always @(posedge pin) begin
    pulse_seen = 1'b1;
  end

  always @(negedge clk) begin
    held_pulse = pulse_seen;
    pulse_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (held_judged) begin
      cycles++;
      pulses   += held_pulse;
      accesses += held_access;
      if (held_pulse && !held_access) begin
        unused++;
      end
      for (int i = 0; i < 5; i++) begin
        if (held_pulse && reasons[i] === 1'b1) begin
          by_reason[i]++;
        end
      end
      if (held_pulse && !(|reasons)) begin
        idle++;
        if (idle <= PRINT_LIMIT) begin
          $display("GATING FAIL: %s %s clocked at cycle %0d with nothing addressing it", macro, PORT, cycle);
          $error("%s %s clocked at cycle %0d with nothing addressing it", macro, PORT, cycle);
        end
      end
      if (held_access && !held_pulse) begin
        lost++;
        if (lost <= PRINT_LIMIT) begin
          $display("GATING FAIL: %s %s access at cycle %0d with its clock stopped", macro, PORT, cycle);
          $error("%s %s access at cycle %0d with its clock stopped", macro, PORT, cycle);
        end
      end
    end

    // Judging starts once two reset edges have passed: the first resets the BIST controller,
    // the second the collars' command registers, which have no reset of their own.
    cycle++;
    held_judged = (reset_edges >= 2);
    held_access = (access !== 1'b0);
    if (rst === 1'b1 && reset_edges < 2) begin
      reset_edges++;
    end
  end

  final begin
    $display("GATING PORT %s %s: cycles %0d, pulses %0d, accesses %0d, pulses without access %0d, idle pulses %0d, lost accesses %0d, pulses by reason (%s) %0d %0d %0d %0d %0d",
             macro, PORT, cycles, pulses, accesses, unused, idle, lost, REASONS,
             by_reason[0], by_reason[1], by_reason[2], by_reason[3], by_reason[4]);
    port_done(cycles, pulses, accesses, idle, lost);
  end

endmodule

// The four entry macros of one sub-table (index bank * 2 + slot).
module macro_gate_subtable (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,

  // lookup at the edge that reads the macros
  input logic       l1_valid,
  input logic [8:0] l1_bucket,

  // maintenance port and the edge at which the queue's head is performed
  input logic       mnt_valid,
  input logic       mnt_ready,
  input logic       mnt_write,
  input logic [8:0] mnt_bucket,
  input logic       mnt_slot,
  input logic       head_performed,

  // clear and BIST controller
  input logic       init_start,
  input logic       bist_we,
  input logic       bist_re,

  input logic [3:0] macro_clk,
  input logic [3:0] macro_ce
);
  import macro_gate_pkg::*;

  localparam int CLEAR_ROWS = 256;

  typedef struct packed {
    logic write;
    logic bank;
    logic slot;
  } request_t;

  request_t   queue [2];
  int         queued      = 0;
  int         clear_left  = 0;
  logic       bist_command = 0;   // the collar's registered command
  logic [4:0] reasons_q [4];
  string      scope;

  initial begin
    scope = parent_scope($sformatf("%m"));
  end

  // REASONS OF THIS EDGE
  // Bit order: lookup of the bank, queued request, clear, BIST command, scan shift.
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 2; s++) begin
        reasons_q[b * 2 + s] <= {
          scan_en === 1'b1,
          bist_command === 1'b1,
          clear_left > 0,
          queued > 0 && queue[0].bank == b[0] && (!queue[0].write || queue[0].slot == s[0]),
          l1_valid === 1'b1 && l1_bucket[8] === b[0]
        };
      end
    end

    bist_command = (bist_we === 1'b1) || (bist_re === 1'b1);

    if (rst === 1'b1) begin
      clear_left = 0;
    end
    else if (init_start === 1'b1) begin
      clear_left = CLEAR_ROWS;
    end
    else if (clear_left > 0) begin
      clear_left--;
    end

    // The queue is rebuilt from the maintenance port's handshake, so that the head's bank and
    // slot come from the requests as given rather than from the gated queue registers.
    if (rst === 1'b1) begin
      queued = 0;
    end
    else begin
      if (head_performed === 1'b1) begin
        if (queued == 0) begin
          model_errors++;
          $display("GATING FAIL: %s maintenance request performed with none queued at %0t", scope, $realtime);
          $error("%s maintenance request performed with none queued", scope);
        end
        else begin
          queue[0] = queue[1];
          queued--;
        end
      end
      if (mnt_valid === 1'b1 && mnt_ready === 1'b1) begin
        if (queued == 2) begin
          model_errors++;
          $display("GATING FAIL: %s maintenance request taken with two queued at %0t", scope, $realtime);
          $error("%s maintenance request taken with two queued", scope);
        end
        else begin
          queue[queued] = '{write: mnt_write, bank: mnt_bucket[8], slot: mnt_slot};
          queued++;
        end
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    macro_gate_port #(
      .COUNT   (0),
      .INDEX   (m),
      .PORT    ("clk"),
      .REASONS ("lookup queue clear bist scan_en")
    ) u_clk (
      .clk     (clk),
      .rst     (rst),
      .pin     (macro_clk[m]),
      .access  (macro_ce[m]),
      .reasons (reasons_q[m])
    );
  end

endmodule

// The four count macros' read and write ports.
module macro_gate_engine (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       init_start,

  // count-read stage and the rebalancer's scan port
  input logic       rd_valid,
  input logic [1:0] rd_op,
  input logic       scan_req,
  input logic [1:0] scan_sub,
  input logic       scan_valid,

  // decision register
  input logic       dec_valid,
  input logic [3:0] dec_count_en,

  // BIST controller
  input logic       bist_we,
  input logic       bist_re,
  input logic [7:0] bist_addr,

  input logic [3:0] macro_rclk,
  input logic [3:0] macro_ren,
  input logic [3:0] macro_wclk,
  input logic [3:0] macro_wen
);
  import macro_gate_pkg::*;

  localparam logic [1:0] OP_DELETE  = 2'd1;
  localparam int         CLEAR_ROWS = 64;

  int         clear_left   = 0;
  logic       bist_write   = 0;   // the collar's registered command, inside the 64 words
  logic       bist_read    = 0;
  logic [3:0] scan_asked_q = '0;
  logic       reset_q      = 0;
  logic [4:0] read_q [4];
  logic [4:0] write_q [4];
  logic [4:0] read_reasons [4];
  string      scope;
  int         reset_edges  = 0;

  initial begin
    scope = parent_scope($sformatf("%m"));
  end

  // REASONS OF THIS EDGE
  // Read bits: command in the count-read stage, scan read (completed below), BIST read, scan
  // shift. Write bits: count write, clear, BIST write, scan shift.
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_q[k] <= {
        1'b0,
        scan_en === 1'b1,
        bist_read === 1'b1,
        1'b0,
        rd_valid === 1'b1 && rd_op !== OP_DELETE && !$isunknown(rd_op)
      };
      scan_asked_q[k] <= scan_req === 1'b1 && scan_sub === 2'(k);
      write_q[k] <= {
        1'b0,
        scan_en === 1'b1,
        bist_write === 1'b1,
        clear_left > 0,
        dec_valid === 1'b1 && dec_count_en[k] === 1'b1
      };
    end

    reset_q <= (rst === 1'b1);

    bist_write = (bist_we === 1'b1) && (bist_addr[7:6] === 2'b00);
    bist_read  = (bist_re === 1'b1) && (bist_addr[7:6] === 2'b00);

    if (rst === 1'b1) begin
      clear_left = 0;
    end
    else if (init_start === 1'b1) begin
      clear_left = CLEAR_ROWS;
      if (reset_edges >= 2) begin
        clear_starts++;
      end
    end
    else if (clear_left > 0) begin
      clear_left--;
    end
    if (rst === 1'b1 && reset_edges < 2) begin
      reset_edges++;
    end
  end

  // A scan read was served at an edge when the scan word is valid in the cycle after it. A core
  // reset at that edge clears the valid flag but not the read, so such an edge counts as served.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_reasons[k] = read_q[k] | {3'b000, scan_asked_q[k] & (scan_valid === 1'b1 || reset_q), 1'b0};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_macro
    macro_gate_port #(
      .COUNT   (1),
      .INDEX   (k),
      .PORT    ("rclk"),
      .REASONS ("command scan bist scan_en -")
    ) u_rclk (
      .clk     (clk),
      .rst     (rst),
      .pin     (macro_rclk[k]),
      .access  (macro_ren[k]),
      .reasons (read_reasons[k])
    );

    macro_gate_port #(
      .COUNT   (1),
      .INDEX   (k),
      .PORT    ("wclk"),
      .REASONS ("write clear bist scan_en -")
    ) u_wclk (
      .clk     (clk),
      .rst     (rst),
      .pin     (macro_wclk[k]),
      .access  (macro_wen[k]),
      .reasons (write_q[k])
    );
  end

endmodule

// One register clock gate, bound into the unit that holds it. The reasons and the load of an
// edge are taken at the edge and judged at the next one, with the pulse seen in between.
module register_gate_port #(
  parameter string GATE    = "",   // the clock_gate instance in the unit
  parameter string REASONS = ""
) (
  input logic       clk,
  input logic       rst,
  input logic       pin,
  input logic       load,
  input logic [2:0] reasons
);
  import macro_gate_pkg::*;

  longint     cycle        = 0;
  int         reset_edges  = 0;
  logic       pulse_seen   = 0;
  logic       held_pulse   = 0;
  logic       held_load    = 0;
  logic       held_judged  = 0;
  logic [2:0] held_reasons = '0;

  longint cycles = 0;
  longint pulses = 0;
  longint loads  = 0;
  longint idle   = 0;
  longint lost   = 0;
  longint unused = 0;   // pulses without a load, allowed by a reason
  longint by_reason [3];
  string  gate;

  initial begin
    gate = $sformatf("%s.%s", parent_scope($sformatf("%m")), GATE);
    foreach (by_reason[i]) begin
      by_reason[i] = 0;
    end
  end

  always @(posedge pin) begin
    pulse_seen = 1'b1;
  end

  always @(negedge clk) begin
    held_pulse = pulse_seen;
    pulse_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (held_judged) begin
      cycles++;
      pulses += held_pulse;
      loads  += held_load;
      if (held_pulse && !held_load) begin
        unused++;
      end
      for (int i = 0; i < 3; i++) begin
        if (held_pulse && held_reasons[i]) begin
          by_reason[i]++;
        end
      end
      if (held_pulse && !(|held_reasons)) begin
        idle++;
        if (idle <= PRINT_LIMIT) begin
          $display("GATING FAIL: %s gated_clk clocked at cycle %0d with no reason to load", gate, cycle);
          $error("%s gated_clk clocked at cycle %0d with no reason to load", gate, cycle);
        end
      end
      if (held_load && !held_pulse) begin
        lost++;
        if (lost <= PRINT_LIMIT) begin
          $display("GATING FAIL: %s gated_clk load at cycle %0d with its clock stopped", gate, cycle);
          $error("%s gated_clk load at cycle %0d with its clock stopped", gate, cycle);
        end
      end
    end

    cycle++;
    held_judged = (reset_edges >= 2);
    held_load   = (load !== 1'b0);
    for (int i = 0; i < 3; i++) begin
      held_reasons[i] = (reasons[i] === 1'b1);
    end
    if (rst === 1'b1 && reset_edges < 2) begin
      reset_edges++;
    end
  end

  final begin
    $display("GATING GATE %s gated_clk: cycles %0d, pulses %0d, loads %0d, pulses without a load %0d, idle pulses %0d, lost loads %0d, pulses by reason (%s) %0d %0d %0d",
             gate, cycles, pulses, loads, unused, idle, lost, REASONS, by_reason[0], by_reason[1], by_reason[2]);
    gate_done(cycles, pulses, loads, idle, lost);
  end

endmodule

bind subtable macro_gate_subtable u_gate_monitor (
  .clk            (clk),
  .rst            (rst),
  .scan_en        (scan_en),
  .l1_valid       (l1_valid),
  .l1_bucket      (l1_bucket),
  .mnt_valid      (mnt_valid),
  .mnt_ready      (mnt_ready),
  .mnt_write      (mnt_write),
  .mnt_bucket     (mnt_bucket),
  .mnt_slot       (mnt_slot),
  .head_performed (grant),
  .init_start     (init_start),
  .bist_we        (bist_we),
  .bist_re        (bist_re),
  .macro_clk      ({u_ram_b1s1.u_macro.clk, u_ram_b1s0.u_macro.clk, u_ram_b0s1.u_macro.clk, u_ram_b0s0.u_macro.clk}),
  .macro_ce       ({u_ram_b1s1.u_macro.ce_in, u_ram_b1s0.u_macro.ce_in, u_ram_b0s1.u_macro.ce_in,
                    u_ram_b0s0.u_macro.ce_in})
);

bind insert_engine macro_gate_engine u_gate_monitor (
  .clk          (clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .init_start   (init_start),
  .rd_valid     (rd_valid),
  .rd_op        (rd_op),
  .scan_req     (scan_req),
  .scan_sub     (scan_sub),
  .scan_valid   (scan_valid),
  .dec_valid    (dec_valid),
  .dec_count_en (dec_count_en),
  .bist_we      (bist_we),
  .bist_re      (bist_re),
  .bist_addr    (bist_addr),
  .macro_rclk   ({u_count3.u_macro.rclk, u_count2.u_macro.rclk, u_count1.u_macro.rclk, u_count0.u_macro.rclk}),
  .macro_ren    ({u_count3.u_macro.ren_in, u_count2.u_macro.ren_in, u_count1.u_macro.ren_in,
                  u_count0.u_macro.ren_in}),
  .macro_wclk   ({u_count3.u_macro.wclk, u_count2.u_macro.wclk, u_count1.u_macro.wclk, u_count0.u_macro.wclk}),
  .macro_wen    ({u_count3.u_macro.wen_in, u_count2.u_macro.wen_in, u_count1.u_macro.wen_in,
                  u_count0.u_macro.wen_in})
);

// Input stage of the learning front end: it loads from a full port stage (drain) or from a
// move request (take_move).
bind learn_front register_gate_port #(
  .GATE    ("u_gate_input"),
  .REASONS ("port_stage move scan_en")
) u_input_gate_monitor (
  .clk     (clk),
  .rst     (rst),
  .pin     (u_gate_input.gated_clk),
  .load    (drain | take_move),
  .reasons ({scan_en, mv_valid, p_valid})
);

// Last count write: it takes the decision's count write one edge after the decision.
bind insert_engine register_gate_port #(
  .GATE    ("u_gate_last"),
  .REASONS ("reset decision scan_en")
) u_last_gate_monitor (
  .clk     (clk),
  .rst     (rst),
  .pin     (u_gate_last.gated_clk),
  .load    (dec_valid),
  .reasons ({scan_en, dec_valid, rst})
);
