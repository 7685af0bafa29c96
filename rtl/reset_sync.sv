// Reset synchronizer that asserts at once and releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,      // raw reset port, active low
  input  logic scan_mode,
  output logic rst         // synchronous reset of the domain, active high
);

  logic stage1_q;
  logic stage2_q;
  logic async_assert;
  logic released;

  // RELEASE
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q & rst_n;
  end

  // The assertion path from rst_n to rst is combinational, so that the domain is held in
  // reset from the moment the port falls, with or without a running clock. It is timed as
  // an input path of the port, and only the release goes through the two flops.
  assign async_assert = ~rst_n;
  assign released     = stage2_q;

  // SCAN BYPASS
  assign rst = scan_mode ? async_assert : (async_assert | ~released);

endmodule
