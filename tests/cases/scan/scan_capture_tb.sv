// Scan capture test of the final netlist, applying pattern files through the TAP and scan ports as a tester does.
module scan_capture_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_SHIFTS = 4096;
  localparam realtime PERIOD = 10ns;
  localparam realtime INPUT_TIME = 1ns;  // scan_en change; scan_in changes at the cycle start
  localparam realtime RISE_TIME = 3ns;
  localparam realtime FALL_TIME = 8ns;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              tck = 1'b0;
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic              trst_n = 1'b1;
  logic              tap_tms = 1'b1;
  logic              tap_tdi = 1'b0;
  logic              tap_tdo;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              res_valid;
  logic [7:0]        res_tag;
  logic              res_hit;
  logic [22:0]       res_action;
  logic              lrn_ready;
  logic              lrn_rsp_valid;
  logic [2:0]        lrn_rsp_status;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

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
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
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

  `include "scan_capture_tap.svh"
`ifdef SCAN_CAPTURE_FAULTS
  `include "scan_capture_netlist_faults.svh"
`else
  // The final netlist has no fault taps, so a fault job on it is an error.
  task automatic apply_fault(string kind);
    $fatal(1, "SCAN CAPTURE FAILED: fault %s asked of the netlist without fault taps", kind);
  endtask

  task automatic release_faults();
  endtask
`endif

  string   capture_clock;
  int      shifts;
  string   load [CHAINS];
  realtime offset_clk;
  realtime offset_pclk;
  realtime offset_tck;
  realtime offset_mode;

  // PATTERN FILE
  task automatic read_pattern(string path);
    int    file;
    string line;
    string keyword;
    string text;
    int    chain;
    int    chains;
    bit    seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN CAPTURE FAILED: cannot open %s", path);
    capture_clock = "";
    shifts = 0;
    chains = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "capture") begin
        void'($sscanf(line, "capture %s", capture_clock));
      end else if (keyword == "shifts") begin
        void'($sscanf(line, "shifts %d", shifts));
      end else if (keyword == "chains") begin
        void'($sscanf(line, "chains %d", chains));
      end else if (keyword == "load") begin
        if ($sscanf(line, "load %d %s", chain, text) != 2 || chain < 0 || chain >= CHAINS || text.len() != shifts) begin
          $fatal(1, "SCAN CAPTURE FAILED: unreadable load line in %s", path);
        end
        load[chain] = text;
        seen[chain] = 1'b1;
      end else if (!(keyword inside {"pattern", "unload"})) begin
        $fatal(1, "SCAN CAPTURE FAILED: unknown line in %s: %s", path, line);
      end
    end
    $fclose(file);
    if (chains != CHAINS || shifts < 1 || shifts > MAX_SHIFTS || !(capture_clock inside {"clk", "pclk", "tck"})) begin
      $fatal(1, "SCAN CAPTURE FAILED: %s has %0d chains, %0d shifts, capture clock '%s'", path, chains, shifts,
             capture_clock);
    end
    foreach (seen[c]) begin
      if (!seen[c]) $fatal(1, "SCAN CAPTURE FAILED: %s has no load for chain %0d", path, c);
    end
  endtask

  // CYCLES
  // One 10 ns tester cycle; each clock rises and falls at its own offset from the nominal edges.
  task automatic cycle(bit pulse_clk, bit pulse_pclk, bit pulse_tck);
    realtime start;
    start = $realtime;
    fork
      if (pulse_clk) begin
        #(RISE_TIME + offset_clk) clk = 1'b1;
        #(FALL_TIME - RISE_TIME) clk = 1'b0;
      end
      if (pulse_pclk) begin
        #(RISE_TIME + offset_pclk) pclk = 1'b1;
        #(FALL_TIME - RISE_TIME) pclk = 1'b0;
      end
      if (pulse_tck) begin
        #(RISE_TIME + offset_tck) tck = 1'b1;
        #(FALL_TIME - RISE_TIME) tck = 1'b0;
      end
    join
    #(start + PERIOD - $realtime);
  endtask

  task automatic set_scan_en(logic value);
    fork
      #(INPUT_TIME + offset_mode) scan_en = value;
    join_none
  endtask

  // CAPTURE
  task automatic apply(int file);
    // LOAD
    set_scan_en(1'b1);
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      foreach (load[c]) begin
        scan_in[c] = (load[c][edge_index] == "1");
      end
      cycle(1'b1, 1'b1, 1'b1);
    end

    // CAPTURE PULSE
    set_scan_en(1'b0);
    cycle(1'b0, 1'b0, 1'b0);
    cycle(1'b0, 1'b0, 1'b0);
    cycle(capture_clock == "clk", capture_clock == "pclk", capture_clock == "tck");
    set_scan_en(1'b1);
    cycle(1'b0, 1'b0, 1'b0);
    scan_in = '0;

    // UNLOAD
    // scan_out is read at the end of each cycle, before the next shift edge.
    begin
      string unload [CHAINS];
      for (int sample = 0; sample < shifts; sample++) begin
        foreach (unload[c]) begin
          unload[c] = {unload[c], scan_out[c] === 1'b1 ? "1" : scan_out[c] === 1'b0 ? "0" : "x"};
        end
        cycle(1'b1, 1'b1, 1'b1);
      end
      foreach (unload[c]) begin
        $fwrite(file, "unload %0d %s\n", c, unload[c]);
      end
    end
  endtask

  initial begin
    string directory;
    string jobs_name;
    string jobs_path;
    int    jobs;
    int    count;
    logic  mode;
    string pattern_path;
    int    skew_ps;
    string fault;
    string result;
    int    file;

    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "SCAN CAPTURE FAILED: no +dir=DIR");
    if (!$value$plusargs("jobs=%s", jobs_name)) $fatal(1, "SCAN CAPTURE FAILED: no +jobs=FILE");
    jobs_path = {directory, "/", jobs_name};
    jobs = $fopen(jobs_path, "r");
    if (jobs == 0) $fatal(1, "SCAN CAPTURE FAILED: cannot open %s", jobs_path);

    // SCAN MODE THROUGH THE TAP
    enter_scan_mode(mode);
    if (mode !== 1'b1) $fatal(1, "SCAN CAPTURE FAILED: the TAP reads scan mode back as %b", mode);
    tap_tms = 1'b0;

    count = 0;
    while ($fscanf(jobs, "%s %d %s %s", pattern_path, skew_ps, fault, result) == 4) begin
      read_pattern(pattern_path);

      // Tester skew: the clocks that the capture leaves still, and scan_en, move against the capture clock.
      offset_clk  = (capture_clock == "clk") ? 0ns : skew_ps * 1ps;
      offset_pclk = (capture_clock == "pclk") ? 0ns : skew_ps * 1ps;
      offset_tck  = (capture_clock == "tck") ? 0ns : skew_ps * 1ps;
      offset_mode = skew_ps * 1ps;

      if (fault != "none") apply_fault(fault);
      file = $fopen({directory, "/netlist/", result, ".unload"}, "w");
      if (file == 0) $fatal(1, "SCAN CAPTURE FAILED: cannot write the unload of %s", result);
      apply(file);
      $fclose(file);
      if (fault != "none") release_faults();
      $display("Applied %s skew %0d ps fault %s", pattern_path, skew_ps, fault);
      count++;
    end
    $fclose(jobs);
    $display("SCAN CAPTURE APPLIED %0d", count);
    $finish;
  end

endmodule
