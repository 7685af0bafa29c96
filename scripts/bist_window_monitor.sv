// Prints each change of the BIST engine's active level with its time.
module bist_window_monitor (
  input logic active
);

  always @(active) begin
    $display("BIST ACTIVE %0d at %0.3f ns", active, $realtime);
  end

endmodule

bind mbist bist_window_monitor u_window_monitor (.active(active_q));
