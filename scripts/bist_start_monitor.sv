// Reports each BIST start in clk cycles from the TAP update that starts the run.
module bist_start_monitor (
  input logic       clk,
  input logic       tck,
  input logic       bist_run,      // clk side, as the BIST engine sees it
  input logic [3:0] tap_state,
  input logic [3:0] instruction,
  input logic       flag,
  input logic       bist_run_q
);

  localparam logic [3:0] UPDATE_DR     = 4'd8;
  localparam logic [3:0] IR_BIST_RUN   = 4'd3;
  localparam int         SYNC_STAGES   = 2;
  localparam longint     PAIR_WINDOW   = 100;  // clk edges between an update and its start

  longint edges       = 0;
  longint update_edge = -1;
  longint level_edge  = -1;
  logic   level_seen  = 0;
  realtime edge_time  = 0;

  function automatic void report(input longint update, input longint level);
    $display("BIST START: update after clk edge %0d, run level after edge %0d, start %0d cycles",
             update, level, level - update - SYNC_STAGES);
  endfunction

  // The period as simulated, with the half period rounded to the time precision
  always @(posedge clk) begin
    edges++;
    if (edges == 11) begin
      $display("BIST START: clk period %0.3f ns", ($realtime - edge_time) / 1ns);
    end
    edge_time = $realtime;
  end

  // An update that starts a run, sampled before the falling edge updates bist_run_q
  always @(negedge tck) begin
    if (tap_state == UPDATE_DR && instruction == IR_BIST_RUN && flag && !bist_run_q) begin
      if (level_edge >= 0 && edges - level_edge < PAIR_WINDOW) begin
        report(edges, level_edge);
        level_edge = -1;
      end
      else begin
        update_edge = edges;
      end
    end
  end

  // The run level is sampled at the falling clk edge, clear of the rising edge that moves it
  always @(negedge clk) begin
    if (bist_run === 1'b1 && !level_seen) begin
      if (update_edge >= 0 && edges - update_edge < PAIR_WINDOW) begin
        report(update_edge, edges);
        update_edge = -1;
      end
      else begin
        level_edge = edges;
      end
    end
    level_seen = (bist_run === 1'b1);
  end

endmodule

bind colne_hte bist_start_monitor u_bist_start_monitor (
  .clk         (clk),
  .tck         (tck),
  .bist_run    (bist_run),
  .tap_state   (u_tap.state_q),
  .instruction (u_tap.instruction_q),
  .flag        (u_tap.flag_shift_q),
  .bist_run_q  (u_tap.bist_run_q)
);
