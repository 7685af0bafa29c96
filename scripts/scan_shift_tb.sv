// Scan shift test of the final netlist: every chain of the hand-off file, in scan mode set over the TAP.
module scan_shift_tb;

  localparam int CHAINS    = 16;
  localparam int MAX_FLOPS = 4096;
  localparam int EXTRA     = 64;
  localparam realtime HALF = 5ns;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              tck = 1'b0;
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic              trst_n = 1'b0;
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

  int  flops [CHAINS];
  bit  inverted [CHAINS];
  bit  found [CHAINS];
  int  errors = 0;

  // CHAIN FILE
  task automatic read_chains(string path);
    int    file;
    string line;
    int    index;
    int    length;
    string scan_in_name;
    string scan_out_name;
    string polarity;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SIM FAILED: cannot open the chain file %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 5) != "chain ") continue;
      if ($sscanf(line, "chain %d %s %s %d %s", index, scan_in_name, scan_out_name, length, polarity) != 5
          || index < 0 || index >= CHAINS || length < 1 || length > MAX_FLOPS
          || !(polarity == "+" || polarity == "-") || found[index]) begin
        $fatal(1, "SCAN SIM FAILED: unreadable chain line: %s", line);
      end
      found[index] = 1'b1;
      flops[index] = length;
      inverted[index] = (polarity == "-");
    end
    $fclose(file);
    foreach (found[c]) begin
      if (!found[c]) begin
        $fatal(1, "SCAN SIM FAILED: chain %0d is missing from %s", c, path);
      end
    end
  endtask

  // TAP
  task automatic tap_step(logic tms, logic tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #HALF tck = 1'b1;
    #HALF tck = 1'b0;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // One-bit data register scan; returns the bit captured before the shift, which leaves on
  // tap_tdo at the falling edge after Capture-DR and is read half way to the next rising edge.
  task automatic tap_flag(logic value, output logic captured);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    #(HALF / 2) captured = tap_tdo;
    tap_step(1'b1, value);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // SHIFT
  // All three clocks pulse together, as the tester drives them in the scan modes.
  task automatic shift_cycle();
    #HALF;
    clk = 1'b1;
    pclk = 1'b1;
    tck = 1'b1;
    #HALF;
    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
  endtask

  logic [31:0] lfsr [CHAINS];
  logic        history [CHAINS][$];

  initial begin
    string path;
    logic  captured;
    int    longest;
    int    shortest;
    int    checked;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SIM FAILED: no +chains=FILE");
    end
    read_chains(path);
    longest = 0;
    shortest = MAX_FLOPS;
    foreach (flops[c]) begin
      longest = flops[c] > longest ? flops[c] : longest;
      shortest = flops[c] < shortest ? flops[c] : shortest;
    end

    // SCAN MODE THROUGH THE TAP
    #(4 * HALF) trst_n = 1'b1;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_instruction(4'b0010);
    tap_flag(1'b1, captured);
    tap_flag(1'b1, captured);
    if (captured !== 1'b1) begin
      $display("SCAN SIM FAILED: the TAP reads scan mode back as %b", captured);
      errors++;
    end

    // PATTERN
    // Each chain takes its own pseudo-random stream; a bit shifted in at one edge leaves
    // scan_out after as many edges as the chain has flops, inverted where the file says so.
    scan_en = 1'b1;
    foreach (lfsr[c]) lfsr[c] = 32'hACE1_0000 + c * 32'h9E37;
    checked = 0;
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      foreach (scan_in[c]) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
        history[c].push_back(lfsr[c][0]);
      end
      shift_cycle();
      foreach (scan_out[c]) begin
        if (cycle >= flops[c] - 1 && cycle < flops[c] + EXTRA - 1) begin
          logic expected;
          expected = history[c][cycle - flops[c] + 1] ^ inverted[c];
          checked++;
          if (scan_out[c] !== expected) begin
            if (errors < 20) begin
              $display("SCAN SIM FAILED: chain %0d, shift %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
            errors++;
          end
        end
      end
    end

    $display("Chains %0d, flops %0d to %0d, bits compared %0d, mismatches %0d", CHAINS,
             shortest, longest, checked, errors);
    if (errors == 0 && checked == CHAINS * EXTRA) begin
      $display("SCAN SIM PASSED");
    end else begin
      $display("SCAN SIM FAILED");
      $fatal(1, "scan shift mismatches");
    end
    $finish;
  end

endmodule
