// Counts the clk cycles in which each macro clock pin is addressed and in which its planned gate enable is high.
package macro_activity_pkg;

  function automatic string parent_scope(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

endpackage

module entry_macro_activity
  import macro_activity_pkg::*;
(
  input logic       clk,
  input logic       clear_active,
  input logic       lookup_valid,
  input logic       lookup_bank,
  input logic       queue_busy,
  input logic       head_bank,
  input logic       head_write,
  input logic       head_slot,
  input logic [3:0] macro_ce,       // bank * 2 + slot
  input logic [3:0] command_we,
  input logic [3:0] command_re
);

  longint cycles       = 0;
  longint clear_cycles = 0;
  longint addressed [4];
  longint planned   [4];
  longint outside   [4];
  string  owner;

  initial begin
    owner = parent_scope($sformatf("%m"));
    for (int i = 0; i < 4; i++) begin
      addressed[i] = 0;
      planned[i]   = 0;
      outside[i]   = 0;
    end
  end

  // COUNTS
  // Sampled at the rising edge, so each count holds the value that the macro takes at that edge.
  always @(posedge clk) begin
    logic enable;
    cycles++;
    if (clear_active === 1'b1) begin
      clear_cycles++;
    end
    for (int i = 0; i < 4; i++) begin
      enable = clear_active
             | (lookup_valid & (lookup_bank == i[1]))
             | (queue_busy & (head_bank == i[1]) & (~head_write | (head_slot == i[0])))
             | command_we[i] | command_re[i];
      if (macro_ce[i] === 1'b1) begin
        addressed[i]++;
      end
      if (enable === 1'b1) begin
        planned[i]++;
      end
      if (macro_ce[i] === 1'b1 && enable !== 1'b1) begin
        outside[i]++;
      end
    end
  end

  // REPORT
  final begin
    for (int i = 0; i < 4; i++) begin
      $display("MACRO ACTIVITY %s.u_ram_b%0ds%0d.u_macro clk cycles %0d addressed %0d planned %0d outside %0d clear %0d addressed_fraction %.4f planned_fraction %.4f",
               owner, i / 2, i % 2, cycles, addressed[i], planned[i], outside[i], clear_cycles,
               (cycles > 0) ? real'(addressed[i]) / real'(cycles) : 0.0,
               (cycles > 0) ? real'(planned[i]) / real'(cycles) : 0.0);
    end
  end

endmodule

module count_macro_activity
  import macro_activity_pkg::*;
(
  input logic       clk,
  input logic       read_request,   // a command in the read stage that is not a delete
  input logic       scan_req,
  input logic [1:0] scan_sub,
  input logic       clear_busy,
  input logic       dec_valid,
  input logic [3:0] dec_count_en,
  input logic [3:0] macro_ren,
  input logic [3:0] macro_wen,
  input logic [3:0] command_we,
  input logic [3:0] command_re,
  input logic [3:0] command_in_range
);

  longint cycles       = 0;
  longint clear_cycles = 0;
  longint read_addressed  [4];
  longint read_planned    [4];
  longint read_outside    [4];
  longint write_addressed [4];
  longint write_planned   [4];
  longint write_outside   [4];
  string  owner;

  initial begin
    owner = parent_scope($sformatf("%m"));
    for (int k = 0; k < 4; k++) begin
      read_addressed[k]  = 0;
      read_planned[k]    = 0;
      read_outside[k]    = 0;
      write_addressed[k] = 0;
      write_planned[k]   = 0;
      write_outside[k]   = 0;
    end
  end

  // COUNTS
  always @(posedge clk) begin
    logic read_enable;
    logic write_enable;
    cycles++;
    if (clear_busy === 1'b1) begin
      clear_cycles++;
    end
    for (int k = 0; k < 4; k++) begin
      read_enable  = read_request | (scan_req & (scan_sub == 2'(k))) | (command_re[k] & command_in_range[k]);
      write_enable = clear_busy | (dec_valid & dec_count_en[k]) | (command_we[k] & command_in_range[k]);
      if (macro_ren[k] === 1'b1) begin
        read_addressed[k]++;
      end
      if (read_enable === 1'b1) begin
        read_planned[k]++;
      end
      if (macro_ren[k] === 1'b1 && read_enable !== 1'b1) begin
        read_outside[k]++;
      end
      if (macro_wen[k] === 1'b1) begin
        write_addressed[k]++;
      end
      if (write_enable === 1'b1) begin
        write_planned[k]++;
      end
      if (macro_wen[k] === 1'b1 && write_enable !== 1'b1) begin
        write_outside[k]++;
      end
    end
  end

  // REPORT
  final begin
    for (int k = 0; k < 4; k++) begin
      $display("MACRO ACTIVITY %s.u_count%0d.u_macro rclk cycles %0d addressed %0d planned %0d outside %0d clear %0d addressed_fraction %.4f planned_fraction %.4f",
               owner, k, cycles, read_addressed[k], read_planned[k], read_outside[k], clear_cycles,
               (cycles > 0) ? real'(read_addressed[k]) / real'(cycles) : 0.0,
               (cycles > 0) ? real'(read_planned[k]) / real'(cycles) : 0.0);
      $display("MACRO ACTIVITY %s.u_count%0d.u_macro wclk cycles %0d addressed %0d planned %0d outside %0d clear %0d addressed_fraction %.4f planned_fraction %.4f",
               owner, k, cycles, write_addressed[k], write_planned[k], write_outside[k], clear_cycles,
               (cycles > 0) ? real'(write_addressed[k]) / real'(cycles) : 0.0,
               (cycles > 0) ? real'(write_planned[k]) / real'(cycles) : 0.0);
    end
  end

endmodule

bind subtable entry_macro_activity u_entry_activity (
  .clk          (clk),
  .clear_active (clear_active),
  .lookup_valid (l1_valid),
  .lookup_bank  (l1_bucket[hte_pkg::BUCKET_W-1]),
  .queue_busy   (queue_count != 2'd0),
  .head_bank    (head_bank),
  .head_write   (head.write),
  .head_slot    (head.slot),
  .macro_ce     ({u_ram_b1s1.u_macro.ce_in, u_ram_b1s0.u_macro.ce_in,
                  u_ram_b0s1.u_macro.ce_in, u_ram_b0s0.u_macro.ce_in}),
  .command_we   ({u_ram_b1s1.command_we_q, u_ram_b1s0.command_we_q,
                  u_ram_b0s1.command_we_q, u_ram_b0s0.command_we_q}),
  .command_re   ({u_ram_b1s1.command_re_q, u_ram_b1s0.command_re_q,
                  u_ram_b0s1.command_re_q, u_ram_b0s0.command_re_q})
);

// The rebalancer's scan_req is not a flop but the decode state == R_SCAN of its state register,
// and scan_sub is its word_sub register, so the read enable depends on registers alone.
bind insert_engine count_macro_activity u_count_activity (
  .clk              (clk),
  .read_request     (rd_valid & (rd_op != CMD_DELETE)),
  .scan_req         (scan_req),
  .scan_sub         (scan_sub),
  .clear_busy       (clear_busy),
  .dec_valid        (dec_valid),
  .dec_count_en     (dec_count_en),
  .macro_ren        ({u_count3.u_macro.ren_in, u_count2.u_macro.ren_in,
                      u_count1.u_macro.ren_in, u_count0.u_macro.ren_in}),
  .macro_wen        ({u_count3.u_macro.wen_in, u_count2.u_macro.wen_in,
                      u_count1.u_macro.wen_in, u_count0.u_macro.wen_in}),
  .command_we       ({u_count3.command_we_q, u_count2.command_we_q,
                      u_count1.command_we_q, u_count0.command_we_q}),
  .command_re       ({u_count3.command_re_q, u_count2.command_re_q,
                      u_count1.command_re_q, u_count0.command_re_q}),
  .command_in_range ({u_count3.command_in_range_q, u_count2.command_in_range_q,
                      u_count1.command_in_range_q, u_count0.command_in_range_q})
);
