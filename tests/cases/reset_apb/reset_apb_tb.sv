// APB write left pending across a minimum-length core reset, swept against the transfer and pclk.
module reset_apb_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_REBAL_IDLE = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;

  localparam logic [31:0] ID_VALUE         = 32'h4854_4501;
  localparam logic [31:0] CTRL_RESET       = 32'h0000_0001;
  localparam logic [31:0] REBAL_IDLE_RESET = 32'h0000_0020;

  // CLOCKS AND RESET TIMING
  localparam realtime CLK_PERIOD  = 0.75;
  localparam realtime PCLK_PERIOD = 5.0;
  localparam realtime TCK_PERIOD  = 20.0;
  localparam int      RESET_CLK_CYCLES = 24;   // the specified minimum low time of rst_n
  localparam int      RESET_WINDOW_PCLK = 6;  // either outcome allowed this long after rst_n rises
  localparam realtime DRIVE_DELAY = 0.1;      // APB inputs change this long after a pclk edge

  // The write's setup phase starts this many pclk edges after the trial's anchor edge, so that a
  // reset can be placed well before it.
  localparam int LEAD_PCLK = 12;

  // Bounds
  localparam int ACCESS_LIMIT_PCLK = 40;
  localparam int INIT_LIMIT_READS  = 60;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        res_valid;
  logic [7:0]  res_tag;
  logic        res_hit;
  logic [22:0] res_action;
  logic        lrn_ready;
  logic        lrn_rsp_valid;
  logic [2:0]  lrn_rsp_status;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tap_tdo;
  logic [15:0] scan_out;

  colne_hte dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .lkp_valid      (1'b0),
    .lkp_key        ('0),
    .lkp_tag        ('0),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_hit        (res_hit),
    .res_action     (res_action),
    .lrn_valid      (1'b0),
    .lrn_ready      (lrn_ready),
    .lrn_op         ('0),
    .lrn_key        ('0),
    .lrn_action     ('0),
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
    .tap_tms        (1'b0),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real pclk_phase_ns = 0.0;

  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    void'($value$plusargs("pclk_phase_ps=%f", pclk_phase_ns));
    pclk_phase_ns = pclk_phase_ns / 1000.0;
    #(pclk_phase_ns);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial forever #(TCK_PERIOD / 2) tck = ~tck;

  // EDGE TIMES
  // Rising edges of clk are at CLK_PERIOD / 2 + k * CLK_PERIOD, those of pclk at
  // pclk_phase_ns + PCLK_PERIOD / 2 + k * PCLK_PERIOD.
  realtime pready_rise = 0;

  always @(posedge apb_pready) pready_rise = $realtime;

  function automatic realtime since_edge(input realtime at, input realtime first_edge, input realtime period);
    realtime cycles;
    cycles = (at - first_edge) / period;
    return at - first_edge - $floor(cycles + 1.0e-6) * period;
  endfunction

  function automatic longint pclk_index(input realtime at);
    return longint'($floor((at - pclk_phase_ns - PCLK_PERIOD / 2) / PCLK_PERIOD + 0.5));
  endfunction

  // FAILURES
  // Only the first FAIL_LINES failures are printed. Each failing trial prints its own line too.
  localparam int FAIL_LINES = 50;

  int    failures = 0;
  int    trial_failures = 0;
  string trial_first_failure = "";

  task automatic fail(input string reason);
    failures++;
    if (trial_first_failure == "") begin
      trial_first_failure = reason;
    end
    if (failures <= FAIL_LINES) begin
      $display("FAIL at %0.3f ns: %s", $realtime, reason);
    end
  endtask

  function automatic void add_problem(inout string problem, input string text);
    if (problem == "") begin
      problem = text;
    end else begin
      problem = {problem, "; ", text};
    end
  endfunction

  // APB MASTER
  // Called at a rising edge of pclk, which starts the setup phase. Returns at the edge that
  // completes the transfer, or after ACCESS_LIMIT_PCLK cycles of the access phase, with the
  // transfer's inputs still driven, so that another transfer can follow back to back.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done,
                              output realtime completed);
    int waited;
    rdata     = '0;
    error     = 1'b0;
    done      = 1'b0;
    completed = 0;
    #(DRIVE_DELAY);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'hDEAD_BEEF;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waited = 0;
    while (waited < ACCESS_LIMIT_PCLK) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        completed = $realtime;
        done = 1'b1;
        break;
      end
      @(posedge pclk);
      waited++;
    end
  endtask

  task automatic apb_idle();
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // A transfer that never completes leaves the slave waiting, so it is ended by an APB reset at
  // its minimum length before the run goes on.
  task automatic apb_recover();
    apb_idle();
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  task automatic apb_normal(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok, input string what);
    bit      error;
    bit      done;
    realtime completed;
    @(posedge pclk);
    apb_transfer(write, address, wdata, rdata, error, done, completed);
    apb_idle();
    ok = done && !error;
    if (!done) begin
      fail($sformatf("%s: no apb_pready within %0d pclk cycles", what, ACCESS_LIMIT_PCLK));
      apb_recover();
    end else if (error) begin
      fail($sformatf("%s: completed with apb_pslverr", what));
    end
  endtask

  task automatic wait_init(input string what);
    logic [31:0] value;
    bit          ok;
    for (int i = 0; i < INIT_LIMIT_READS; i++) begin
      apb_normal(0, REG_STATUS, '0, value, ok, {"STATUS read ", what});
      if (ok && value[0] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.INIT_BUSY still set after %0d reads", what, INIT_LIMIT_READS));
  endtask

  // START
  task automatic start();
    logic [31:0] value;
    bit          ok;
    #(50.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    wait_init("after the first reset");
    apb_normal(0, REG_ID, '0, value, ok, "ID read at start");
    if (ok && value !== ID_VALUE) begin
      fail($sformatf("ID reads %h at start", value));
    end
    apb_normal(0, REG_CTRL, '0, value, ok, "CTRL read at start");
    if (ok && value !== CTRL_RESET) begin
      fail($sformatf("CTRL reads %h at start, expected %h", value, CTRL_RESET));
    end
    apb_normal(0, REG_REBAL_IDLE, '0, value, ok, "REBAL_IDLE read at start");
    if (ok && value !== REBAL_IDLE_RESET) begin
      fail($sformatf("REBAL_IDLE reads %h at start, expected %h", value, REBAL_IDLE_RESET));
    end
  endtask

  // OUTCOMES
  typedef enum int {
    OUT_ERROR,            // PSLVERR, no effect
    OUT_WRITTEN,          // normal, the register holds the written value
    OUT_DONE_BEFORE,      // normal before rst_n fell, the reset cleared the register
    OUT_ACKED_ACROSS,     // normal after rst_n fell, the reset cleared the register
    OUT_WRONG,            // normal, the register holds neither value
    OUT_HANG,
    OUT_COUNT
  } outcome_t;

  int      outcome_count [OUT_COUNT];
  int      outcome_first [OUT_COUNT];
  int      outcome_last [OUT_COUNT];
  int      reset_cycles = RESET_CLK_CYCLES;
  bit      back_to_back = 1'b0;
  realtime least_margin = 1.0e9;
  int      least_margin_offset = 0;
  realtime least_margin_pclk_phase = 0;
  realtime least_margin_clk_phase = 0;

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      OUT_ERROR:        return "error, no effect";
      OUT_WRITTEN:      return "normal, written";
      OUT_DONE_BEFORE:  return "normal before rst_n fell, cleared by the reset";
      OUT_ACKED_ACROSS: return "normal after rst_n fell, cleared by the reset";
      OUT_WRONG:        return "normal, neither value";
      default:          return "no apb_pready";
    endcase
  endfunction

  // TRIAL
  // The reset falls offset_ps after the pclk edge that starts the write's setup phase, and stays
  // low for exactly reset_cycles clk periods. With back_to_back the write follows a read of ID
  // at once, and the offset is measured from the edge at which the read completed.
  task automatic trial(input int index, input int schedule_ps, input logic [11:0] address,
                       input logic [31:0] reset_value, input logic [31:0] wdata,
                       input logic [31:0] expect_written, input logic [31:0] after_data,
                       input logic [31:0] expect_after);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] again;
    bit          error;
    bit          done;
    bit          ok;
    realtime     setup_edge;
    realtime     completed;
    realtime     reset_fall;
    realtime     reset_rise;
    realtime     pclk_phase;
    realtime     clk_phase;
    realtime     ready_rise;
    int          offset_ps;
    outcome_t    outcome;
    string       where;
    string       problem;
    int          failures_before;

    failures_before = failures;
    trial_first_failure = "";
    problem = "";

    // The anchor edge rotates through the three phases that clk and pclk take against each other
    do @(posedge pclk); while ((pclk_index($realtime) % 3) != (index % 3));

    fork
      begin
        #(LEAD_PCLK * PCLK_PERIOD + schedule_ps / 1000.0);
        rst_n = 1'b0;
        reset_fall = $realtime;
        pclk_phase = since_edge(reset_fall, pclk_phase_ns + PCLK_PERIOD / 2, PCLK_PERIOD);
        clk_phase  = since_edge(reset_fall, CLK_PERIOD / 2, CLK_PERIOD);
        #(reset_cycles * CLK_PERIOD);
        rst_n = 1'b1;
        reset_rise = $realtime;
      end
      begin
        if (back_to_back) begin
          repeat (LEAD_PCLK - 8) @(posedge pclk);
          apb_transfer(0, REG_ID, '0, rdata, error, done, completed);
          if (!done) begin
            add_problem(problem, "the read of ID before the write never completed");
          end else if (!error && rdata !== ID_VALUE) begin
            add_problem(problem, $sformatf("the read of ID before the write returned %h", rdata));
          end
        end else begin
          repeat (LEAD_PCLK) @(posedge pclk);
        end
        setup_edge = $realtime;
        apb_transfer(1, address, wdata, rdata, error, done, completed);
        apb_idle();
        ready_rise = pready_rise;
      end
    join

    offset_ps = $rtoi($floor((reset_fall - setup_edge) * 1000.0 + 0.5));
    where = $sformatf("trial %0d offset %0d ps (pclk phase %0d ps, clk phase %0d ps)", index, offset_ps,
                      $rtoi(pclk_phase * 1000.0 + 0.5), $rtoi(clk_phase * 1000.0 + 0.5));

    if (!done) begin
      outcome = OUT_HANG;
      add_problem(problem, $sformatf("no apb_pready within %0d pclk cycles of the access phase",
                                     ACCESS_LIMIT_PCLK));
      apb_recover();
    end

    // Accesses from here on start after the window in which either outcome is allowed
    while ($realtime < reset_rise + RESET_WINDOW_PCLK * PCLK_PERIOD) @(posedge pclk);
    apb_normal(0, address, '0, value, ok, $sformatf("%s: read after the reset", where));
    wait_init(where);
    apb_normal(0, address, '0, again, ok, $sformatf("%s: read after the clear", where));
    if (again !== value) begin
      add_problem(problem, $sformatf("register %h read %h, then %h after the clear", address, value, again));
    end

    if (done) begin
      if (error) begin
        outcome = OUT_ERROR;
        if (value !== reset_value) begin
          add_problem(problem, $sformatf("write ended with apb_pslverr but register %h reads %h, reset value %h",
                                         address, value, reset_value));
        end
        // From this offset on the slave raised the request before it saw the reset, and dropped it
        // at the edge that raised apb_pready
        if (offset_ps > -PCLK_PERIOD * 1000.0 && reset_rise - ready_rise < least_margin) begin
          least_margin = reset_rise - ready_rise;
          least_margin_offset = offset_ps;
          least_margin_pclk_phase = pclk_phase;
          least_margin_clk_phase = clk_phase;
        end
      end else if (value === expect_written) begin
        outcome = OUT_WRITTEN;
        if (completed <= reset_fall) begin
          add_problem(problem, $sformatf("write completed before rst_n fell but register %h reads %h after the reset",
                                         address, value));
        end
      end else if (value === reset_value) begin
        outcome = (completed <= reset_fall) ? OUT_DONE_BEFORE : OUT_ACKED_ACROSS;
        if (setup_edge >= reset_rise) begin
          add_problem(problem, $sformatf("write started after rst_n rose and completed normally, but register %h reads %h",
                                         address, value));
        end
      end else begin
        outcome = OUT_WRONG;
        add_problem(problem, $sformatf("register %h reads %h, neither the written %h nor the reset value %h",
                                       address, value, expect_written, reset_value));
      end

      if (!error && setup_edge >= reset_fall && setup_edge < reset_rise) begin
        add_problem(problem, "write started while rst_n was low and completed without apb_pslverr");
      end
      if (error && setup_edge >= reset_rise + RESET_WINDOW_PCLK * PCLK_PERIOD) begin
        add_problem(problem, $sformatf("write started %0d pclk cycles after rst_n rose and completed with apb_pslverr",
                                       RESET_WINDOW_PCLK));
      end
    end

    // The register must still take a write and read it back
    apb_normal(1, address, after_data, rdata, ok, $sformatf("%s: write after the reset", where));
    apb_normal(0, address, '0, value, ok, $sformatf("%s: read back after the reset", where));
    if (ok && value !== expect_after) begin
      add_problem(problem, $sformatf("register %h reads %h after writing %h, expected %h",
                                     address, value, after_data, expect_after));
    end

    outcome_count[outcome]++;
    if (outcome_count[outcome] == 1 || offset_ps < outcome_first[outcome]) begin
      outcome_first[outcome] = offset_ps;
    end
    if (outcome_count[outcome] == 1 || offset_ps > outcome_last[outcome]) begin
      outcome_last[outcome] = offset_ps;
    end

    if (problem != "" || failures != failures_before) begin
      trial_failures++;
      if (problem != "") begin
        failures++;
      end
      if (trial_first_failure != "") begin
        add_problem(problem, trial_first_failure);
      end
      $display("TRIAL FAIL %s: %s, pslverr %0b; %s", where, outcome_name(outcome), error, problem);
    end
  endtask

  // WATCHDOG
  real watchdog_us = 0;

  initial begin
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    $display("FAIL watchdog: the run did not end within %0.1f us of simulated time", watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    int          first_ps;
    int          last_ps;
    int          step_ps;
    int          trials;
    string       register;
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] wdata;
    logic [31:0] expect_written;
    logic [31:0] after_data;
    logic [31:0] expect_after;

    first_ps = -55000;
    last_ps  = 40000;
    step_ps  = 50;
    register = "rebal_idle";
    void'($value$plusargs("first_ps=%d", first_ps));
    void'($value$plusargs("last_ps=%d", last_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("register=%s", register));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    back_to_back = $test$plusargs("back_to_back");
    if (step_ps <= 0 || last_ps < first_ps || first_ps <= -LEAD_PCLK * 5000 || reset_cycles <= 0) begin
      $display("FAIL bad sweep: first %0d ps, last %0d ps, step %0d ps", first_ps, last_ps, step_ps);
      $display("BENCH FAIL");
      $finish;
    end
    if (register == "rebal_idle") begin
      address = REG_REBAL_IDLE;
      reset_value = REBAL_IDLE_RESET;
    end else if (register == "ctrl") begin
      address = REG_CTRL;
      reset_value = CTRL_RESET;
    end else begin
      $display("FAIL unknown +register=%s (rebal_idle or ctrl)", register);
      $display("BENCH FAIL");
      $finish;
    end
    trials = (last_ps - first_ps) / step_ps + 1;
    watchdog_us = 10.0 + trials * 2.0;
    $display("sweep: register %h, rst_n low %0d clk cycles (%0.3f ns), offsets %0d to %0d ps in steps of %0d ps, %0d trials",
             address, reset_cycles, reset_cycles * CLK_PERIOD, first_ps, last_ps, step_ps, trials);
    if (back_to_back) begin
      $display("note: each write follows a read of ID back to back");
    end
    if (reset_cycles < RESET_CLK_CYCLES) begin
      $display("note: rst_n is held low for less than the specified minimum of %0d clk cycles", RESET_CLK_CYCLES);
    end
    if (pclk_phase_ns != 0.0) begin
      $display("note: pclk starts %0.3f ns late", pclk_phase_ns);
    end

    start();

    for (int index = 0; index < trials; index++) begin
      int schedule_ps;
      schedule_ps = first_ps + index * step_ps;
      // The written value never equals the reset value or the value written after the reset
      if (address == REG_REBAL_IDLE) begin
        wdata          = 32'h5A5A_5A80 | 32'(index % 128);
        expect_written = wdata & 32'hFF;
        after_data     = 32'h21 + 32'(index % 95);
        expect_after   = after_data;
      end else begin
        wdata          = 32'hFFFF_FFFE;
        expect_written = 32'h0;
        after_data     = 32'h0;
        expect_after   = 32'h0;
      end
      trial(index, schedule_ps, address, reset_value, wdata, expect_written, after_data, expect_after);
    end

    $display("trials %0d", trials);
    for (int o = 0; o < OUT_COUNT; o++) begin
      if (outcome_count[o] > 0) begin
        $display("outcome %s: %0d (offsets %0d to %0d ps)", outcome_name(outcome_t'(o)), outcome_count[o],
                 outcome_first[o], outcome_last[o]);
      end else begin
        $display("outcome %s: 0", outcome_name(outcome_t'(o)));
      end
    end
    if (least_margin < 1.0e9) begin
      $display("latest error response to a write that reached the slave before the reset: %s",
               $sformatf("apb_pready rose %0.3f ns before rst_n rose, at offset %0d ps (pclk phase %0d ps, clk phase %0d ps)",
                         least_margin, least_margin_offset, $rtoi(least_margin_pclk_phase * 1000.0 + 0.5),
                         $rtoi(least_margin_clk_phase * 1000.0 + 0.5)));
    end
    $display("failing trials %0d, failures %0d", trial_failures, failures);
    if (failures == 0 && outcome_count[OUT_ERROR] > 0) begin
      $display("BENCH PASS");
    end else begin
      if (outcome_count[OUT_ERROR] == 0) begin
        $display("FAIL no trial ended with apb_pslverr, so the sweep missed the reset");
      end
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
