// TAP
// TMS and TDI change half a period before the rising edge of tck, which stays low between steps.
localparam realtime TAP_HALF = 5ns;
localparam logic [3:0] SCAN_MODE_CODE = 4'b0010;

task automatic tap_step(logic tms, logic tdi);
  tap_tms = tms;
  tap_tdi = tdi;
  #TAP_HALF tck = 1'b1;
  #TAP_HALF tck = 1'b0;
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

// One-bit data register scan; the bit captured before the shift leaves on tap_tdo at the
// falling edge after Capture-DR and is read half way to the next rising edge.
task automatic tap_flag(logic value, output logic captured);
  tap_step(1'b1, 1'b0);
  tap_step(1'b0, 1'b0);
  tap_step(1'b0, 1'b0);
  #(TAP_HALF / 2) captured = tap_tdo;
  tap_step(1'b1, value);
  tap_step(1'b1, 1'b0);
  tap_step(1'b0, 1'b0);
endtask

// Reset, SCAN_MODE set to 1, then read back; returns the bit read back.
task automatic enter_scan_mode(output logic mode);
  logic captured;
  trst_n = 1'b0;
  #(4 * TAP_HALF) trst_n = 1'b1;
  tap_step(1'b1, 1'b0);
  tap_step(1'b0, 1'b0);
  tap_instruction(SCAN_MODE_CODE);
  tap_flag(1'b1, captured);
  tap_flag(1'b1, mode);
endtask
