// Entry macro with its BIST collar and scan shadow logic.
module entry_ram_wrap (
  input  logic         clk,

  // FUNCTIONAL PORT
  input  logic         clock_enable,  // registered superset of ce
  input  logic         ce,
  input  logic         we,
  input  logic         data_enable,   // registered superset of we
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // BIST
  input  logic         bist_busy,  // registered: the controller's commands may still change
  input  logic         bist_active,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en
);

  localparam int INPUT_BITS   = 1 + 1 + 1 + 8 + 128;
  localparam int OBSERVE_BITS = 16;

  logic [7:0]   command_addr_q;
  logic         command_we_q;
  logic         command_re_q;
  logic         command_data_q;
  logic         command_check_q;
  logic         command_expect_q;
  logic         sample_check_q;
  logic         sample_expect_q;
  logic         fail_q;
  logic         bist_clk;

  logic         macro_clock_enable;
  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we_select;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  logic [INPUT_BITS-1:0]   macro_inputs;
  logic [OBSERVE_BITS-1:0] observe_d;
  logic                    observe_clk;
  // The observation flops are read only by the scan chains, which are stitched after
  // placement, so synthesis must keep them although nothing reads them yet.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [OBSERVE_BITS-1:0] observe_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // BIST REGISTER CLOCK GATE
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_busy),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // BIST COMMAND REGISTERS
  // The commands from the controller are registered here so that the wire across the die
  // gets a whole cycle. The select (bist_active) is not registered: the controller holds it
  // around every command it issues, and the functional side takes the macro back in the
  // cycle after bist_active falls.
  always_ff @(posedge bist_clk) begin
    command_addr_q   <= bist_addr;
    command_we_q     <= bist_we;
    command_re_q     <= bist_re;
    command_data_q   <= bist_data;
    command_check_q  <= bist_check & bist_active;
    command_expect_q <= bist_expect;
  end

  // INPUT MUXES
  // The write data stays at zero unless this macro may be written, so that its pins do not follow
  // the requests to the other macros.
  assign macro_ce    = bist_active ? (command_we_q | command_re_q) : ce;
  assign macro_we_select = bist_active ? command_we_q : we;
  assign macro_addr  = bist_active ? command_addr_q : addr;
  assign macro_wdata = bist_active ? {128{command_data_q}} : (wdata & {128{data_enable}});

  // The write enable reaches the macro through a kit buffer whose output net the observation
  // flops read, so that a fault between the mux and the pin is seen by scan. Without it,
  // synthesis may drive the pin from an inverter that only the macro reads.
  pin_buffer u_we_buffer (
    .pin_in  (macro_we_select),
    .pin_out (macro_we)
  );

  // MACRO CLOCK GATE
  // The macro takes energy at every clock edge, enabled or not, so its clock stops in the cycles
  // in which it can't be accessed. The enable comes from registers alone, because the macro's own
  // ce_in arrives too late for the gate's setup.
  assign macro_clock_enable = clock_enable | command_we_q | command_re_q;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // COMPARATOR
  // The expected word is sampled with the read address, so it lines up with the macro's
  // output in the next cycle. Scan mode blocks the compare because the macro's output is
  // unknown to the tester.
  always_ff @(posedge bist_clk) begin
    sample_check_q  <= command_check_q & command_re_q;
    sample_expect_q <= command_expect_q;
    fail_q          <= sample_check_q & ~scan_mode & (macro_rdata != {128{sample_expect_q}});
  end

  assign bist_fail = fail_q;

  // READ BYPASS
  assign rdata = scan_mode ? wdata : macro_rdata;

  // INPUT OBSERVATION
  assign macro_inputs = {macro_clock_enable, macro_ce, macro_we, macro_addr, macro_wdata};

  always_comb begin
    observe_d = '0;
    for (int i = 0; i < INPUT_BITS; i++) begin
      observe_d[i % OBSERVE_BITS] = observe_d[i % OBSERVE_BITS] ^ macro_inputs[i];
    end
  end

  clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (scan_mode),
    .test_enable (scan_en),
    .gated_clk   (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observe_q <= observe_d;
  end

endmodule
