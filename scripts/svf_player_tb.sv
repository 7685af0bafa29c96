// Plays an SVF tester sequence on the TAP of the block, with the core and APB clocks running.
module svf_player_tb;

  localparam int MAX_BITS    = 1024;
  localparam int MAX_REPORTS = 20;
  localparam int RESET_CYCLES = 40;
  localparam int INIT_TIMEOUT_CYCLES = 4000;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int START_FIRST_EDGE = 3;
  localparam int START_LAST_EDGE = 4;

  // TAP CODES AND BIST_STATUS LAYOUT
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_RUN    = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam int STATUS_BITS       = 173;
  localparam int STATUS_COUNT_BASE = 145;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h034;

  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  typedef logic [MAX_BITS-1:0] bits_t;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        res_valid;
  logic [7:0]  res_tag;
  logic        res_hit;
  logic [22:0] res_action;
  logic        lrn_ready;
  logic        lrn_rsp_valid;
  logic [2:0]  lrn_rsp_status;
  logic [15:0] scan_out;

  colne_hte dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .lkp_valid      (1'b0),
    .lkp_key        (104'd0),
    .lkp_tag        (8'd0),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_hit        (res_hit),
    .res_action     (res_action),
    .lrn_valid      (1'b0),
    .lrn_ready      (lrn_ready),
    .lrn_op         (2'd0),
    .lrn_key        (104'd0),
    .lrn_action     (23'd0),
    .lrn_rsp_valid  (lrn_rsp_valid),
    .lrn_rsp_status (lrn_rsp_status),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  string   sequence_name;
  realtime clk_period = 0.75ns;
  realtime pclk_period = 5ns;
  realtime tck_period = 20ns;
  int      errors = 0;
  int      scans = 0;
  int      compared = 0;
  longint  tck_cycles = 0;
  bit      update_at_fall = 0;

  // CLOCKS
  initial begin
    real period_ns;
    if ($value$plusargs("clk_ns=%f", period_ns)) clk_period = period_ns * 1ns;
    if ($value$plusargs("pclk_ns=%f", period_ns)) pclk_period = period_ns * 1ns;
    fork
      forever #(clk_period / 2) clk = ~clk;
      forever #(pclk_period / 2) pclk = ~pclk;
    join
  end

  // CORE CYCLE COUNT
  // A level seen between edges belongs to the edge before it, so lrn_ready is read at the falling edge.
  longint clk_edges = 0;
  bit     run_started = 0;
  bit     run_measurable = 0;
  bit     done_read = 0;
  longint update_edge = -1;
  longint start_edge = -1;
  longint ready_edge = -1;
  longint done_edge = -1;

  always @(posedge clk) clk_edges++;

  always @(negedge clk) begin
    if (update_edge >= 0 && start_edge < 0 && lrn_ready === 1'b0) start_edge = clk_edges;
    if (start_edge >= 0 && ready_edge < 0 && lrn_ready === 1'b1) ready_edge = clk_edges;
  end

`ifdef SVF_PLAYER_RTL
  always @(negedge clk) begin
    if (update_edge >= 0 && done_edge < 0 && dut.bist_done === 1'b1) done_edge = clk_edges;
  end
`endif

  // FAULT HOOK
  initial begin
    int value;
    if ($value$plusargs("fault_ram=%d", value)) ram_fault_pkg::fault_ram = value;
    if ($value$plusargs("fault_addr=%d", value)) ram_fault_pkg::fault_addr = value;
    if ($value$plusargs("fault_bit=%d", value)) ram_fault_pkg::fault_bit = value;
    if ($value$plusargs("fault_value=%d", value)) ram_fault_pkg::fault_value = value[0];
  end

  // FAILURE
  task automatic fail(string message);
    $display("SEQUENCE FAILED %s: %s", sequence_name, message);
    $fatal(1, "sequence not played");
  endtask

  task automatic report(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("  %s", message);
  endtask

  // SVF TEXT
  string tokens [$][$];
  int    token_lines [$];

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  task automatic read_svf(string path);
    int    file;
    int    line_number;
    string line;
    string token;
    string statement [$];
    bit    in_parenthesis;
    int    statement_line;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    in_parenthesis = 0;
    statement_line = 0;
    token = "";
    while ($fgets(line, file) > 0) begin
      line_number++;
      for (int i = 0; i < line.len(); i++) begin
        byte character;
        character = line.getc(i);
        if (!in_parenthesis && (character == "!" || (character == "/" && i + 1 < line.len() && line.getc(i + 1) == "/"))) break;
        if (in_parenthesis) begin
          if (character == ")") begin
            in_parenthesis = 0;
            statement.push_back({"(", token});
            token = "";
          end else if (!is_space(character)) begin
            token = {token, string'(character)};
          end
          continue;
        end
        if (is_space(character) || character == "(" || character == ";") begin
          if (token.len() > 0) begin
            if (statement.size() == 0) statement_line = line_number;
            statement.push_back(token.toupper());
            token = "";
          end
          if (character == "(") begin
            if (statement.size() == 0) fail($sformatf("line %0d: data without a command", line_number));
            in_parenthesis = 1;
          end
          if (character == ";") begin
            if (statement.size() == 0) fail($sformatf("line %0d: empty statement", line_number));
            tokens.push_back(statement);
            token_lines.push_back(statement_line);
            statement.delete();
          end
        end else begin
          token = {token, string'(character)};
        end
      end
    end
    $fclose(file);
    if (in_parenthesis || token.len() > 0 || statement.size() > 0) fail("the file ends inside a statement");
    if (tokens.size() == 0) fail($sformatf("%s holds no statement", path));
  endtask

  function automatic bit parse_hex(string text, int length, output bits_t value);
    value = '0;
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      int  digit;
      character = text.getc(i);
      if (character >= "0" && character <= "9") digit = character - "0";
      else if (character >= "A" && character <= "F") digit = character - "A" + 10;
      else if (character >= "a" && character <= "f") digit = character - "a" + 10;
      else return 0;
      if (value[MAX_BITS-1:MAX_BITS-4] != 0) return 0;
      value = (value << 4) | bits_t'(digit);
    end
    return (value >> length) == 0;
  endfunction

  function automatic bit parse_count(string text, output int value);
    if (text.len() == 0 || text.len() > 9) return 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") return 0;
    end
    value = text.atoi();
    return 1;
  endfunction

  function automatic bit parse_real(string text, output real value);
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (!((character >= "0" && character <= "9") || character == "." || character == "E" ||
            character == "+" || character == "-")) return 0;
    end
    value = text.atoreal();
    return 1;
  endfunction

  function automatic bit parse_state(string text, output tap_state_t state);
    case (text)
      "RESET":   state = TEST_LOGIC_RESET;
      "IDLE":    state = RUN_TEST_IDLE;
      "DRPAUSE": state = PAUSE_DR;
      "IRPAUSE": state = PAUSE_IR;
      default:   return 0;
    endcase
    return 1;
  endfunction

  // TAP CONTROLLER
  tap_state_t state = TEST_LOGIC_RESET;
  logic [3:0] instruction = IR_IDCODE;
  logic [3:0] ir_shifted;
  logic       dr_first_bit;

  // UPDATE EDGE
  // Release 2.0 updates at the rising edge that leaves the state, 2.1 at the falling edge in it.
  task automatic update(tap_state_t current);
    case (current)
      TEST_LOGIC_RESET: instruction = IR_IDCODE;
      UPDATE_IR:        instruction = ir_shifted;

      // Only the last run that the file starts is measured
      UPDATE_DR: begin
        if (instruction == IR_BIST_RUN && dr_first_bit === 1'b1) begin
          update_edge = clk_edges;
          start_edge = -1;
          ready_edge = -1;
          done_edge = -1;
          done_read = 0;
          run_started = 1;
          run_measurable = lrn_ready === 1'b1;
        end
      end

      default: ;
    endcase
  endtask

  function automatic tap_state_t next_state(tap_state_t current, logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // One TCK cycle: TMS and TDI are set after the falling edge and TDO is read at the rising edge.
  task automatic clock_tap(logic tms, logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(tck_period / 2);
    tdo = tap_tdo;
    if (!update_at_fall) update(state);
    tck = 1'b1;
    tck_cycles++;
    state = next_state(state, tms);
    #(tck_period / 2);
    if (update_at_fall) update(state);
    tck = 1'b0;
  endtask

  // Shortest TMS path between two states, found breadth first
  task automatic move_to(tap_state_t target);
    tap_state_t previous [16];
    logic       step_tms [16];
    bit         seen [16];
    tap_state_t queue [$];
    logic       path [$];
    logic       unused;
    if (state == target) return;
    seen[state] = 1;
    queue.push_back(state);
    while (queue.size() > 0 && !seen[target]) begin
      tap_state_t here;
      here = queue.pop_front();
      for (int tms = 0; tms < 2; tms++) begin
        tap_state_t there;
        there = next_state(here, 1'(tms));
        if (!seen[there]) begin
          seen[there] = 1;
          previous[there] = here;
          step_tms[there] = 1'(tms);
          queue.push_back(there);
        end
      end
    end
    for (tap_state_t walk = target; walk != state; walk = previous[walk]) path.push_front(step_tms[walk]);
    foreach (path[i]) clock_tap(path[i], 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) clock_tap(1'b1, 1'b0, unused);
  endtask

  // A scan from a stable state always passes Capture and leaves through Exit1.
  task automatic scan(bit ir, int length, bits_t tdi, bits_t tdo_expected, bits_t mask, bit check,
                      tap_state_t end_state, int line);
    bits_t tdo_read;
    int    mismatches;
    move_to(ir ? CAPTURE_IR : CAPTURE_DR);
    move_to(ir ? SHIFT_IR : SHIFT_DR);
    tdo_read = '0;
    for (int i = 0; i < length; i++) begin
      logic bit_read;
      clock_tap(i == length - 1, tdi[i], bit_read);
      tdo_read[i] = bit_read;
    end
    if (ir) ir_shifted = tdi[3:0];
    else dr_first_bit = tdi[0];
    move_to(end_state);
    scans++;

    if (!ir && instruction == IR_BIST_STATUS && length == STATUS_BITS && run_started && tdo_read[0] === 1'b1) begin
      done_read = 1;
    end

    if (!check) return;
    mismatches = 0;
    for (int i = 0; i < length; i++) begin
      if (mask[i]) begin
        compared++;
        if (tdo_read[i] !== tdo_expected[i]) begin
          mismatches++;
          report($sformatf("line %0d: %s %0d bit %0d%s reads %b, expected %b", line, ir ? "SIR" : "SDR",
                           length, i, field_name(ir, length, i), tdo_read[i], tdo_expected[i]));
        end
      end
    end
  endtask

  function automatic string field_name(bit ir, int length, int position);
    int macro;
    int offset;
    if (ir || instruction != IR_BIST_STATUS || length != STATUS_BITS) return "";
    if (position == 0) return " (DONE)";
    if (position < STATUS_COUNT_BASE) begin
      macro  = (position - 1) / 9;
      offset = (position - 1) % 9;
      return offset == 0 ? $sformatf(" (entry macro %0d FAIL)", macro)
                         : $sformatf(" (entry macro %0d address bit %0d)", macro, offset - 1);
    end
    macro  = (position - STATUS_COUNT_BASE) / 7;
    offset = (position - STATUS_COUNT_BASE) % 7;
    return offset == 0 ? $sformatf(" (count macro %0d FAIL)", macro)
                       : $sformatf(" (count macro %0d address bit %0d)", macro, offset - 1);
  endfunction

  // SVF COMMANDS
  tap_state_t end_ir = RUN_TEST_IDLE;
  tap_state_t end_dr = RUN_TEST_IDLE;
  tap_state_t run_state = RUN_TEST_IDLE;
  tap_state_t run_end = RUN_TEST_IDLE;
  int         last_length [2] = '{-1, -1};
  bits_t      last_tdi [2];
  bits_t      last_mask [2];

  task automatic command_scan(string words [$], int line);
    bit    ir;
    int    length;
    bits_t tdi;
    bits_t tdo;
    bits_t mask;
    bit    have_tdi;
    bit    have_tdo;
    bit    have_mask;
    ir = words[0] == "SIR";
    if (words.size() < 2 || !parse_count(words[1], length) || length < 1 || length > MAX_BITS) begin
      fail($sformatf("line %0d: bad %s length", line, words[0]));
    end
    if (ir && length != 4) fail($sformatf("line %0d: the instruction register has 4 bits, not %0d", line, length));
    have_tdi = 0;
    have_tdo = 0;
    have_mask = 0;
    for (int i = 2; i < words.size(); i += 2) begin
      bits_t value;
      if (i + 1 >= words.size() || words[i + 1].getc(0) != "(" ||
          !parse_hex(words[i + 1].substr(1, words[i + 1].len() - 1), length, value)) begin
        fail($sformatf("line %0d: bad %s value of %s", line, words[i], words[0]));
      end
      case (words[i])
        "TDI":   begin tdi = value; have_tdi = 1; end
        "TDO":   begin tdo = value; have_tdo = 1; end
        "MASK":  begin mask = value; have_mask = 1; end
        "SMASK": ;
        default: fail($sformatf("line %0d: %s takes no %s", line, words[0], words[i]));
      endcase
    end
    if (!have_tdi) begin
      if (last_length[ir] != length) fail($sformatf("line %0d: %s without TDI after a change of length", line, words[0]));
      tdi = last_tdi[ir];
    end
    if (!have_mask) mask = (last_length[ir] == length) ? last_mask[ir] : ~bits_t'(0) >> (MAX_BITS - length);
    last_length[ir] = length;
    last_tdi[ir] = tdi;
    last_mask[ir] = mask;
    scan(ir, length, tdi, tdo, mask, have_tdo, ir ? end_ir : end_dr, line);
  endtask

  // RUNTEST [state] count TCK [time SEC] [ENDSTATE state], or RUNTEST [state] time SEC [ENDSTATE state]
  task automatic command_runtest(string words [$], int line);
    int         position;
    int         count;
    real        seconds;
    tap_state_t state_word;
    longint     clocks;
    logic       unused;
    position = 1;
    count = 0;
    seconds = 0.0;
    if (position < words.size() && parse_state(words[position], state_word)) begin
      run_state = state_word;
      position++;
    end
    if (position + 1 < words.size() && words[position + 1] == "TCK") begin
      if (!parse_count(words[position], count)) fail($sformatf("line %0d: bad RUNTEST count", line));
      position += 2;
    end
    if (position + 1 < words.size() && words[position + 1] == "SEC") begin
      if (!parse_real(words[position], seconds)) fail($sformatf("line %0d: bad RUNTEST time", line));
      position += 2;
    end
    if (position + 1 < words.size() && words[position] == "ENDSTATE") begin
      if (!parse_state(words[position + 1], state_word)) fail($sformatf("line %0d: bad RUNTEST end state", line));
      run_end = state_word;
      position += 2;
    end
    if (position != words.size() || (count == 0 && seconds <= 0.0)) begin
      fail($sformatf("line %0d: RUNTEST form not played", line));
    end
    clocks = count;
    if (seconds * 1.0e9 > clocks * (tck_period / 1ns)) clocks = longint'($ceil(seconds * 1.0e9 / (tck_period / 1ns)));
    if (run_state == TEST_LOGIC_RESET && state != TEST_LOGIC_RESET) tap_reset();
    else move_to(run_state);
    repeat (clocks) clock_tap(run_state == TEST_LOGIC_RESET, 1'b0, unused);
    if (run_end == TEST_LOGIC_RESET && state != TEST_LOGIC_RESET) tap_reset();
    else move_to(run_end);
  endtask

  task automatic command(string words [$], int line);
    tap_state_t target;
    int         length;
    real        frequency;
    case (words[0])
      "SIR", "SDR": command_scan(words, line);
      "RUNTEST":    command_runtest(words, line);

      // STATE RESET gives five TMS ones from any state, as a tester does
      "STATE": begin
        if (words.size() != 2 || !parse_state(words[1], target)) fail($sformatf("line %0d: STATE form not played", line));
        if (target == TEST_LOGIC_RESET) tap_reset();
        else move_to(target);
      end

      "ENDIR", "ENDDR": begin
        if (words.size() != 2 || !parse_state(words[1], target) || target == TEST_LOGIC_RESET) begin
          fail($sformatf("line %0d: %s form not played", line, words[0]));
        end
        if (words[0] == "ENDIR") end_ir = target;
        else end_dr = target;
      end

      // trst_n is held for two TCK periods with TCK stopped and TMS high, above its minimum
      "TRST": begin
        if (words.size() != 2) fail($sformatf("line %0d: TRST form not played", line));
        case (words[1])
          "ON": begin
            tap_tms = 1'b1;
            trst_n = 1'b0;
            state = TEST_LOGIC_RESET;
            instruction = IR_IDCODE;
            #(2 * tck_period);
          end
          "OFF", "Z", "ABSENT": begin
            tap_tms = 1'b1;
            #(tck_period / 2) trst_n = 1'b1;
            #(tck_period / 2);
          end
          default: fail($sformatf("line %0d: TRST %s not played", line, words[1]));
        endcase
      end

      "FREQUENCY": begin
        if (words.size() == 1) begin
          tck_period = 20ns;
        end else if (words.size() == 3 && words[2] == "HZ" && parse_real(words[1], frequency) &&
                     frequency > 0.0 && frequency <= 50.0e6) begin
          tck_period = (1.0e9 / frequency) * 1ns;
        end else begin
          fail($sformatf("line %0d: FREQUENCY form not played, or above the TAP's 50 MHz", line));
        end
      end

      "HIR", "HDR", "TIR", "TDR": begin
        if (words.size() != 2 || !parse_count(words[1], length) || length != 0) begin
          fail($sformatf("line %0d: %s other than 0 not played", line, words[0]));
        end
      end

      default: fail($sformatf("line %0d: %s not played", line, words[0]));
    endcase
  endtask

  // APB
  // Driven and read at the falling edge of pclk, half a cycle from the edges at which the block samples.
  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT_CYCLES) fail($sformatf("APB read of %h gets no pready", address));
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB read of %h ends with pslverr %b", address, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // PLAY
  initial begin
    string       path;
    real         timeout_us;
    int          bist_limit;
    int          waited;
    logic [31:0] bist_cycles;
    longint      update_to_start;
    longint      update_to_done;
    string       edge_name;
    string       summary;
    if (!$value$plusargs("svf=%s", path)) begin
      sequence_name = "?";
      fail("no +svf=FILE");
    end
    if (!$value$plusargs("name=%s", sequence_name)) sequence_name = path;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 100.0;
    if (!$value$plusargs("bist_limit=%d", bist_limit)) bist_limit = 15000;
    if (!$value$plusargs("update_edge=%s", edge_name)) edge_name = "rising";
    case (edge_name)
      "rising":  update_at_fall = 0;
      "falling": update_at_fall = 1;
      default:   fail($sformatf("+update_edge=%s is neither rising nor falling", edge_name));
    endcase
    $display("Updates at the %s tck edge of Update-IR, Update-DR and Test-Logic-Reset", edge_name);
    read_svf(path);

    fork
      begin
        #(timeout_us * 1us);
        fail($sformatf("time-out after %0.1f us", timeout_us));
      end
    join_none

    // Power-on: trst_n is held low through the core and APB resets, as at power-up, so that no
    // unknown TAP state reaches the core.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    waited = 0;
    while (lrn_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > INIT_TIMEOUT_CYCLES) fail("the table clear after reset does not end");
    end
    #(tck_period / 2) trst_n = 1'b1;
    #(tck_period / 2);

    foreach (tokens[i]) command(tokens[i], token_lines[i]);
    move_to(RUN_TEST_IDLE);

    summary = $sformatf("%0d scans, %0d TDO bits compared, %0d TCK cycles", scans, compared, tck_cycles);
    if (compared == 0) report("the file compares no TDO bit");

    // BIST RUN LENGTH
    // DONE is set at the edge BIST_CYCLES - 1 after the one that starts the run. lrn_ready comes
    // from a flop that sees the run one edge late, so the run starts at the edge before the one
    // after which lrn_ready is low.
    if (run_started) begin
      repeat (8) @(posedge clk);
      apb_read(REG_BIST_CYCLES, bist_cycles);
      if (!run_measurable) begin
        report("lrn_ready was already low at the last BIST_RUN update, so the run length is not measured");
      end else if (start_edge < 0) begin
        report("lrn_ready never fell after the last BIST_RUN update");
      end else begin
        update_to_start = start_edge - 1 - update_edge;
        update_to_done = update_to_start + bist_cycles - 1;
        summary = $sformatf("%s, BIST_CYCLES %0d, BIST_RUN update to DONE %0d core cycles", summary, bist_cycles,
                            update_to_done);
        if (ready_edge >= 0) summary = $sformatf("%s, to lrn_ready high %0d", summary, ready_edge - update_edge);
        if (!done_read) report("no BIST_STATUS scan read DONE after the last BIST_RUN update");
        if (update_to_done > bist_limit) report($sformatf("BIST_RUN update to DONE %0d core cycles, above %0d",
                                                          update_to_done, bist_limit));

        // The synchronizer bound of the interface specification (section BIST) holds only from
        // the edge that really updates BIST_RUN, so this also tells the two update edges apart.
        if (update_to_start < START_FIRST_EDGE || update_to_start > START_LAST_EDGE) begin
          report($sformatf("the BIST run starts %0d core cycles after the BIST_RUN update, not %0d or %0d",
                           update_to_start, START_FIRST_EDGE, START_LAST_EDGE));
        end
`ifdef SVF_PLAYER_RTL
        if (done_edge < 0) begin
          report("the RTL's bist_done never rose after the last BIST_RUN update");
        end else if (done_edge - update_edge != update_to_done) begin
          report($sformatf("the RTL's bist_done rises %0d core cycles after the update, not %0d",
                           done_edge - update_edge, update_to_done));
        end
`endif
      end
    end

    if (errors == 0) begin
      $display("SEQUENCE PASSED %s: %s", sequence_name, summary);
      $finish;
    end
    $display("SEQUENCE FAILED %s: %s, %0d mismatches", sequence_name, summary, errors);
    $fatal(1, "sequence mismatches");
  end

endmodule
