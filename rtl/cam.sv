// Flop-based overflow CAM with a two-stage lookup match, search and read-out.
module cam
  import hte_pkg::*;
#(
  parameter int CAM_DEPTH  = 40,
  parameter int CAM_GROUPS = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // LOOKUP
  input  logic                               l1_valid,
  input  logic [CAM_GROUPS-1:0][KEY_W-1:0]   l1_key_cam,
  output logic                               l4_hit,
  output logic [ACTION_W-1:0]                l4_action,

  // WRITE AND CLEAR
  input  logic                               cw_valid,
  input  logic [$clog2(CAM_DEPTH)-1:0]       cw_index,
  input  entry_t                             cw_entry,
  input  logic [CAM_DEPTH-1:0]               clr_mask,

  // SEARCH
  input  logic                               cs_start,
  input  logic [KEY_W-1:0]                   cs_key,
  output logic                               cs_done,
  output logic [CAM_DEPTH-1:0]               cs_match,

  // READ-OUT AND STATUS
  input  logic [$clog2(CAM_DEPTH)-1:0]       rd_index,
  input  logic                               rd_changed,  // rd_index changed at the last edge
  output entry_t                             rd_entry,
  output logic                               free_valid,
  output logic [$clog2(CAM_DEPTH)-1:0]       free_index,
  output logic [CAM_DEPTH-1:0]               valid_vec,
  output logic [7:0]                         used_count
);

  if (CAM_DEPTH < 24 || CAM_DEPTH > 72) begin : g_depth_range
    $error("cam: CAM_DEPTH must be 24 to 72");
  end

  localparam int INDEX_W      = $clog2(CAM_DEPTH);
  localparam int GROUP_SIZE   = (CAM_DEPTH + CAM_GROUPS - 1) / CAM_GROUPS;
  localparam int CHUNKS       = 4;
  localparam int CHUNK_W      = KEY_W / CHUNKS;
  localparam int SEARCH_WIDTH = 8;
  localparam int SEARCH_STEPS = (CAM_DEPTH + SEARCH_WIDTH - 1) / SEARCH_WIDTH;
  localparam int PADDED       = SEARCH_STEPS * SEARCH_WIDTH;
  localparam int STEP_W       = $clog2(SEARCH_STEPS);
  localparam int COUNT_GROUPS = SEARCH_STEPS;

  function automatic logic [CAM_DEPTH-1:0] lowest_one(input logic [CAM_DEPTH-1:0] bits);
    logic [CAM_DEPTH-1:0] below;
    below = bits << 1;
    for (int s = 1; s < CAM_DEPTH; s = s * 2) begin
      below = below | (below << s);
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] count_ones(input logic [SEARCH_WIDTH-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int j = 0; j < SEARCH_WIDTH; j++) begin
      total = total + 4'(bits[j]);
    end
    return total;
  endfunction

  // ENTRIES
  // Key and action load through the entry's clock gate on a write only. The valid bit is an
  // ordinary flop because reset and clear must not touch key and action: a lookup that
  // matched the entry before a clear still takes its action two cycles later.
  logic [CAM_DEPTH-1:0] entry_valid;
  logic [KEY_W-1:0]     entry_key    [CAM_DEPTH];
  logic [ACTION_W-1:0]  entry_action [CAM_DEPTH];
  logic [CAM_DEPTH-1:0] entry_write;
  logic [CAM_DEPTH-1:0] entry_clock;
  logic                 valid_enable;
  logic                 valid_clock;

  // The valid bits change only in a reset, on a write and on a clear.
  assign valid_enable = rst | cw_valid | (|clr_mask);

  clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  for (genvar i = 0; i < CAM_DEPTH; i++) begin : g_entry
    assign entry_write[i] = cw_valid & (cw_index == INDEX_W'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [KEY_W-1:0]    key_q;
    logic [ACTION_W-1:0] action_q;

    always_ff @(posedge entry_clock[i]) begin
      key_q    <= cw_entry.key;
      action_q <= cw_entry.action;
    end

    assign entry_key[i]    = key_q;
    assign entry_action[i] = action_q;

    always_ff @(posedge valid_clock) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_write[i]) begin
        entry_valid[i] <= cw_entry.valid;
      end else if (clr_mask[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // STATUS CLOCK GATE
  // The registered valid bits follow the valid bits one edge later, and the count two.
  logic [1:0] valid_changed;
  logic       status_enable;
  logic       status_clock;

  always_ff @(posedge clk) begin
    valid_changed <= {valid_changed[0], valid_enable};
  end

  assign status_enable = rst | (|valid_changed);

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  // The valid bits registered here serve both as stage-1 valid and as the status output.
  always_ff @(posedge status_clock) begin
    if (rst) begin
      valid_vec <= '0;
    end else begin
      valid_vec <= entry_valid;
    end
  end

  // MATCH CLOCK GATE
  // With no valid entry, the hit vector and the lookup result stay at zero, so the match stages
  // stop. The chunk compares then keep old values, which no valid bit selects: they are loaded
  // again from the edge at which the first entry is valid, one edge before its valid_vec bit.
  logic                 match_enable;
  logic                 match_clock;
  logic [CAM_DEPTH-1:0] hit_vec;

  assign match_enable = rst | (|entry_valid) | (|valid_vec) | (|hit_vec) | l4_hit;

  clock_gate u_gate_match (
    .clk         (clk),
    .enable      (match_enable),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  // LOOKUP STAGE 1
  logic                l2_valid;
  logic [CHUNKS-1:0]   chunk_match [CAM_DEPTH];

  always_ff @(posedge match_clock) begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        chunk_match[i][c] <= entry_key[i][c*CHUNK_W +: CHUNK_W] == l1_key_cam[i / GROUP_SIZE][c*CHUNK_W +: CHUNK_W];
      end
    end
  end

  // LOOKUP STAGE 2
  logic l3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge match_clock) begin
    if (rst) begin
      hit_vec <= '0;
    end else begin
      for (int i = 0; i < CAM_DEPTH; i++) begin
        hit_vec[i] <= valid_vec[i] & (&chunk_match[i]);
      end
    end
  end

  // LOOKUP HIT SELECT
  logic [CAM_DEPTH-1:0] hit_first;
  logic [ACTION_W-1:0]  hit_action;

  assign hit_first = lowest_one(hit_vec);

  always_comb begin
    hit_action = '0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      hit_action = hit_action | ({ACTION_W{hit_first[i]}} & entry_action[i]);
    end
  end

  always_ff @(posedge match_clock) begin
    if (rst) begin
      l4_hit    <= 1'b0;
      l4_action <= '0;
    end else begin
      l4_hit    <= l3_valid & (|hit_vec);
      l4_action <= l3_valid ? hit_action : '0;
    end
  end

  // SEARCH
  logic                     search_busy;
  logic [STEP_W-1:0]        search_step;
  logic [KEY_W-1:0]         search_key;
  logic                     search_clock;
  logic                     step_enable;
  logic                     step_clock;
  logic [PADDED-1:0]        padded_valid;
  logic [KEY_W-1:0]         padded_key [PADDED];
  logic [SEARCH_WIDTH-1:0]  step_match;

  always_comb begin
    padded_valid = '0;
    padded_valid[CAM_DEPTH-1:0] = entry_valid;
    for (int i = 0; i < PADDED; i++) begin
      padded_key[i] = (i < CAM_DEPTH) ? entry_key[i] : '0;
    end
  end

  always_comb begin
    for (int j = 0; j < SEARCH_WIDTH; j++) begin
      step_match[j] = padded_valid[search_step * SEARCH_WIDTH + j]
                   && (padded_key[search_step * SEARCH_WIDTH + j] == search_key);
    end
  end

  clock_gate u_gate_search (
    .clk         (clk),
    .enable      (cs_start),
    .test_enable (scan_en),
    .gated_clk   (search_clock)
  );

  always_ff @(posedge search_clock) begin
    search_key <= cs_key;
  end

  assign step_enable = rst | cs_start | search_busy | cs_done;

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (rst) begin
      search_busy <= 1'b0;
      search_step <= '0;
      cs_done     <= 1'b0;
      cs_match    <= '0;
    end else if (cs_start) begin
      search_busy <= 1'b1;
      search_step <= '0;
      cs_done     <= 1'b0;
      cs_match    <= '0;
    end else begin
      cs_done <= search_busy && (search_step == STEP_W'(SEARCH_STEPS - 1));
      if (search_busy) begin
        search_step <= search_step + 1'b1;
        if (search_step == STEP_W'(SEARCH_STEPS - 1)) begin
          search_busy <= 1'b0;
        end
        for (int i = 0; i < CAM_DEPTH; i++) begin
          if (search_step == STEP_W'(i / SEARCH_WIDTH)) begin
            cs_match[i] <= step_match[i % SEARCH_WIDTH];
          end
        end
      end
    end
  end

  // READ-OUT
  // The read-out changes only after its index or an entry has changed.
  logic read_enable;
  logic read_clock;

  assign read_enable = rst | rd_changed | valid_changed[0];

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (32'(rd_index) < CAM_DEPTH) begin
      rd_entry <= {entry_valid[rd_index], entry_action[rd_index], entry_key[rd_index]};
    end else begin
      rd_entry <= '0;
    end
  end

  // FREE ENTRY AND COUNT
  logic [CAM_DEPTH-1:0] free_first;
  logic [INDEX_W-1:0]   free_encoded;
  logic [3:0]           group_count [COUNT_GROUPS];
  logic [7:0]           count_total;

  assign free_first = lowest_one(~entry_valid);

  always_comb begin
    free_encoded = '0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      free_encoded = free_encoded | ({INDEX_W{free_first[i]}} & INDEX_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free_valid <= ~(&entry_valid);
      free_index <= free_encoded;
    end
  end

  always_comb begin
    count_total = '0;
    for (int g = 0; g < COUNT_GROUPS; g++) begin
      count_total = count_total + 8'(group_count[g]);
    end
  end

  // The count is summed from per-group counts, so it trails the valid bits by two cycles.
  always_ff @(posedge status_clock) begin
    if (rst) begin
      for (int g = 0; g < COUNT_GROUPS; g++) begin
        group_count[g] <= '0;
      end
      used_count <= '0;
    end else begin
      for (int g = 0; g < COUNT_GROUPS; g++) begin
        group_count[g] <= count_ones(padded_valid[g*SEARCH_WIDTH +: SEARCH_WIDTH]);
      end
      used_count <= count_total;
    end
  end

`ifndef SYNTHESIS
  // WRITE RULE
  // A lookup that matched an entry up to the cycle before a write takes the entry's action
  // after the write has landed, so a write must find the entry invalid in this cycle and
  // in the one before.
  always_ff @(posedge clk) begin
    if (!rst && cw_valid && (32'(cw_index) < CAM_DEPTH)) begin
      assert (!entry_valid[cw_index] && !valid_vec[cw_index])
        else $error("cam: write to entry %0d, valid in this or the previous cycle", cw_index);
    end
  end
`endif

endmodule
