// Priority select of the lookup results and the result port registers.
module result_merge
  import hte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              l1_valid,
  input  logic [TAG_W-1:0]                  l1_tag,
  input  logic                              hold_traffic,

  input  logic [NUM_SUB-1:0]                sub_l4_hit,
  input  logic [NUM_SUB-1:0][ACTION_W-1:0]  sub_l4_action,
  input  logic                              cam_l4_hit,
  input  logic [ACTION_W-1:0]               cam_l4_action,

  output logic                              res_valid,
  output logic [TAG_W-1:0]                  res_tag,
  output logic                              res_hit,
  output logic [ACTION_W-1:0]               res_action,

  output logic                              event_lookup,
  output logic                              event_hit
);

  // LOOKUP TRACKING
  // The hold flag is sampled at the edge that loads l1_valid and travels with the lookup,
  // so a lookup that starts inside the hold window misses even if the window closes first.
  logic             l1_hold;
  logic [4:2]       stage_valid;
  logic [4:2]       stage_hold;
  logic [TAG_W-1:0] stage_tag [4:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_hold     <= 1'b1;
      stage_valid <= '0;
      stage_hold  <= '1;
    end else begin
      l1_hold     <= hold_traffic;
      stage_valid <= {stage_valid[3:2], l1_valid};
      stage_hold  <= {stage_hold[3:2], l1_hold};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[2] <= l1_tag;
    stage_tag[3] <= stage_tag[2];
    stage_tag[4] <= stage_tag[3];
  end

  // EDGE 5
  logic                l5_valid;
  logic                l5_hit;
  logic [TAG_W-1:0]    l5_tag;
  logic [ACTION_W-1:0] l5_action;
  logic                select_hit;
  logic [ACTION_W-1:0] select_action;

  always_comb begin
    select_hit    = cam_l4_hit;
    select_action = cam_l4_action;
    for (int s = NUM_SUB - 1; s >= 0; s--) begin
      if (sub_l4_hit[s]) begin
        select_hit    = 1'b1;
        select_action = sub_l4_action[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l5_valid  <= 1'b0;
      l5_hit    <= 1'b0;
      l5_action <= '0;
    end else begin
      l5_valid  <= stage_valid[4];
      l5_hit    <= select_hit & ~stage_hold[4];
      l5_action <= (select_hit & ~stage_hold[4]) ? select_action : '0;
    end
  end

  always_ff @(posedge clk) begin
    l5_tag <= stage_tag[4];
  end

  // EDGE 6
  // The counter pulses have their own flops so that the port flops drive only the ports.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid    <= 1'b0;
      res_hit      <= 1'b0;
      res_action   <= '0;
      event_lookup <= 1'b0;
      event_hit    <= 1'b0;
    end else begin
      res_valid    <= l5_valid;
      res_hit      <= l5_valid & l5_hit;
      res_action   <= l5_valid ? l5_action : '0;
      event_lookup <= l5_valid;
      event_hit    <= l5_valid & l5_hit;
    end
  end

  always_ff @(posedge clk) begin
    res_tag <= l5_tag;
  end

endmodule
