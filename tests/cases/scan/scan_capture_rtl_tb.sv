// Scan capture reference: the RTL with the chain state deposited, one capture pulse, the state read back.
module scan_capture_rtl_tb;

  localparam realtime PERIOD = 10ns;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        trst_n = 1'b1;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        res_valid;
  logic [7:0]  res_tag;
  logic        res_hit;
  logic [22:0] res_action;
  logic        lrn_ready;
  logic        lrn_rsp_valid;
  logic [2:0]  lrn_rsp_status;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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
  `include "scan_capture_map.svh"
  `include "scan_capture_rtl_faults.svh"

  // STATE FILES
  task automatic read_load(string path);
    int    file;
    string text;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN CAPTURE REFERENCE FAILED: cannot open %s", path);
    if ($fscanf(file, "%s", text) != 1 || text.len() != FLOPS) begin
      $fatal(1, "SCAN CAPTURE REFERENCE FAILED: %s does not hold %0d bits", path, FLOPS);
    end
    $fclose(file);
    for (int i = 0; i < FLOPS; i++) begin
      if (text[i] == "0") load_bits[i] = 1'b0;
      else if (text[i] == "1") load_bits[i] = 1'b1;
      else $fatal(1, "SCAN CAPTURE REFERENCE FAILED: character %0d of %s is not a bit", i, path);
    end
  endtask

  task automatic write_result(string path, bit active [FAULT_KINDS], bit masked [FAULT_KINDS]);
    int file;
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "SCAN CAPTURE REFERENCE FAILED: cannot write %s", path);
    $fwrite(file, "bits ");
    for (int i = 0; i < FLOPS; i++) begin
      $fwrite(file, "%b", read_bits[i]);
    end
    $fwrite(file, "\n");
    for (int k = 0; k < FAULT_KINDS; k++) begin
      $fwrite(file, "active %s %0d\n", FAULT_NAMES[k], active[k]);
      $fwrite(file, "masked %s %0d\n", FAULT_NAMES[k], masked[k]);
    end
    $fclose(file);
  endtask

  // CAPTURE
  task automatic pulse(string domain);
    #(PERIOD * 0.3);
    case (domain)
      "clk":   clk = 1'b1;
      "pclk":  pclk = 1'b1;
      "tck":   tck = 1'b1;
      default: $fatal(1, "SCAN CAPTURE REFERENCE FAILED: unknown capture clock %s", domain);
    endcase
    #(PERIOD * 0.5);
    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
    #(PERIOD * 0.2);
  endtask

  initial begin
    string directory;
    string jobs_path;
    int    jobs;
    int    count;
    logic  mode;
    string name;
    string domain;
    string fault;
    bit    active [FAULT_KINDS];
    bit    masked [FAULT_KINDS];

    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "SCAN CAPTURE REFERENCE FAILED: no +dir=DIR");
    jobs_path = {directory, "/rtl_jobs.txt"};
    jobs = $fopen(jobs_path, "r");
    if (jobs == 0) $fatal(1, "SCAN CAPTURE REFERENCE FAILED: cannot open %s", jobs_path);

    enter_scan_mode(mode);
    if (mode !== 1'b1) $fatal(1, "SCAN CAPTURE REFERENCE FAILED: the TAP reads scan mode back as %b", mode);
    tap_tms = 1'b0;

    count = 0;
    while ($fscanf(jobs, "%s %s %s", name, domain, fault) == 3) begin
      read_load({directory, "/loads/", name, ".state"});
      if (fault != "none") apply_fault(fault);

      // The state stands as after the last shift edge, with scan_en still high.
      scan_en = 1'b1;
      #(PERIOD * 0.5);
      deposit_state();
      #(PERIOD * 0.5);
      scan_en = 1'b0;
      #(PERIOD * 2);
      for (int k = 0; k < FAULT_KINDS; k++) begin
        active[k] = fault_active(FAULT_NAMES[k]);
        masked[k] = fault_masked(FAULT_NAMES[k]);
      end
      if (fault != "none" && !fault_holds_pin(fault)) begin
        $fatal(1, "SCAN CAPTURE REFERENCE FAILED: the %s fault does not hold its macro pin in load %s", fault, name);
      end
      pulse(domain);
      scan_en = 1'b1;
      #PERIOD;
      read_state();
      write_result({directory, "/rtl/", name, "_", fault, ".result"}, active, masked);
      if (fault != "none") release_faults();
      count++;
    end
    $fclose(jobs);
    if (count == 0) $fatal(1, "SCAN CAPTURE REFERENCE FAILED: no jobs in %s", jobs_path);
    $display("SCAN CAPTURE REFERENCE DONE %0d", count);
    $finish;
  end

endmodule
