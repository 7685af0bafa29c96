// Count macro with its BIST collar and scan shadow logic.
module count_ram_wrap (
  input  logic        clk,

  // FUNCTIONAL PORTS
  input  logic        read_clock_enable,   // registered superset of ren
  input  logic        write_clock_enable,  // registered superset of wen
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // BIST
  input  logic        bist_busy,  // registered: the controller's commands may still change
  input  logic        bist_active,
  input  logic [7:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic [1:0]  bist_wmask,    // halves 63:32 and 31:0 open
  output logic        bist_fail,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en
);

  localparam int INPUT_BITS   = 1 + 1 + 1 + 6 + 1 + 6 + 64 + 64;
  localparam int OBSERVE_BITS = 8;

  logic [5:0]  command_addr_q;
  logic        command_in_range_q;
  logic        command_we_q;
  logic        command_re_q;
  logic        command_data_q;
  logic        command_check_q;
  logic        command_expect_q;
  logic [1:0]  command_wmask_q;
  logic        sample_check_q;
  logic [1:0]  sample_expect_q;   // halves 63:32 and 31:0
  logic        fail_q;
  logic        bist_clk;

  logic        macro_read_enable;
  logic        macro_write_enable;
  logic        macro_rclk;
  logic        macro_wclk;
  logic        macro_ren_select;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen_select;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;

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
  // The controller walks 256 addresses in the March elements; this macro takes part only in
  // the first 64 of each, so it sees exactly the 64-word March sequence. The mask element
  // walks only those 64. The select is not registered, as in the entry wrapper.
  always_ff @(posedge bist_clk) begin
    command_addr_q     <= bist_addr[5:0];
    command_in_range_q <= (bist_addr[7:6] == 2'b00);
    command_we_q       <= bist_we;
    command_re_q       <= bist_re;
    command_data_q     <= bist_data;
    command_check_q    <= bist_check & bist_active;
    command_expect_q   <= bist_expect;
    command_wmask_q    <= bist_wmask;
  end

  // INPUT MUXES
  assign macro_ren_select = bist_active ? (command_re_q & command_in_range_q) : ren;
  assign macro_raddr = bist_active ? command_addr_q : raddr;
  assign macro_wen_select = bist_active ? (command_we_q & command_in_range_q) : wen;
  assign macro_waddr = bist_active ? command_addr_q : waddr;
  assign macro_wdata = bist_active ? {64{command_data_q}} : wdata;
  assign macro_wmask = bist_active ? {{32{command_wmask_q[1]}}, {32{command_wmask_q[0]}}} : wmask;

  // Both enables reach the macro through kit buffers whose output nets the observation flops
  // read, as in the entry wrapper, so that a fault between the mux and the pin is seen by scan.
  pin_buffer u_ren_buffer (
    .pin_in  (macro_ren_select),
    .pin_out (macro_ren)
  );

  pin_buffer u_wen_buffer (
    .pin_in  (macro_wen_select),
    .pin_out (macro_wen)
  );

  // MACRO CLOCK GATES
  // Each port's clock stops in the cycles in which that port can't be accessed, as in the entry
  // wrapper, with enables from registers alone.
  assign macro_read_enable  = read_clock_enable | (command_re_q & command_in_range_q);
  assign macro_write_enable = write_clock_enable | (command_we_q & command_in_range_q);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_rclk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_wclk)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .rclk      (macro_rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (macro_wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // COMPARATOR
  // A read carries the mask of the write before it. A closed half still holds the background
  // that the full-mask write left, the complement of the expected bit.
  always_ff @(posedge bist_clk) begin
    sample_check_q  <= command_check_q & command_re_q & command_in_range_q;
    sample_expect_q <= {command_expect_q ~^ command_wmask_q[1],
                        command_expect_q ~^ command_wmask_q[0]};
    fail_q          <= sample_check_q & ~scan_mode
                     & (macro_rdata != {{32{sample_expect_q[1]}}, {32{sample_expect_q[0]}}});
  end

  assign bist_fail = fail_q;

  // READ BYPASS
  assign rdata = scan_mode ? wdata : macro_rdata;

  // INPUT OBSERVATION
  assign macro_inputs = {macro_read_enable, macro_write_enable, macro_ren, macro_raddr, macro_wen, macro_waddr,
                         macro_wdata, macro_wmask};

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
