// One d-left sub-table: four entry macros, reuse registers, lookup and maintenance compares.
module subtable
  import hte_pkg::*;
#(
  parameter int SUB = 0
) (
  input  logic                  clk,
  input  logic                  rst,

  // LOOKUP
  input  logic                  l1_valid,
  input  logic [BUCKET_W-1:0]   l1_bucket,
  input  logic [KEY_W-1:0]      l1_key,
  output logic                  l4_hit,
  output logic [ACTION_W-1:0]   l4_action,

  // MAINTENANCE
  input  logic                  mnt_valid,
  output logic                  mnt_ready,
  input  logic                  mnt_write,
  input  logic [BUCKET_W-1:0]   mnt_bucket,
  input  logic                  mnt_slot,
  input  entry_t                mnt_entry,
  input  logic [KEY_W-1:0]      mnt_key,
  output logic                  mnt_wr_done,
  output logic                  mnt_rd_done,
  output logic [NUM_SLOT-1:0]   mnt_rd_match,
  output logic [NUM_SLOT-1:0]   mnt_rd_used,
  output entry_t                mnt_rd_entry,
  output logic                  mnt_idle,

  // CLEAR
  input  logic                  init_start,
  output logic                  init_busy,

  // BIST AND SCAN
  input  logic                  bist_busy,
  input  logic                  bist_active,
  input  logic [ROW_W-1:0]      bist_addr,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [3:0]            bist_fail,     // bank * 2 + slot
  input  logic                  scan_mode,
  input  logic                  scan_en
);

  if (SUB < 0 || SUB >= NUM_SUB) begin : g_sub_range
    $error("subtable: SUB must be 0 to %0d", NUM_SUB - 1);
  end

  localparam int NUM_BANK = 2;
  localparam int NUM_SET  = 2;

  typedef struct packed {
    logic                write;
    logic [BUCKET_W-1:0] bucket;
    logic                slot;
    logic [ENTRY_W-1:0]  data;   // entry of a write, key of a read in the low bits
  } request_t;

  typedef entry_t [NUM_SLOT-1:0] bucket_t;

  // MACRO SIGNALS
  logic   [NUM_BANK-1:0][NUM_SLOT-1:0] ram_clock_enable;
  logic   [NUM_BANK-1:0][NUM_SLOT-1:0] ram_data_enable;
  logic   [NUM_BANK-1:0][NUM_SLOT-1:0] ram_ce;
  logic   [NUM_BANK-1:0][NUM_SLOT-1:0] ram_we;
  logic   [NUM_BANK-1:0][ROW_W-1:0]    ram_addr;
  logic   [ENTRY_W-1:0]                ram_wdata;
  entry_t [NUM_BANK-1:0][NUM_SLOT-1:0] ram_rdata;

  // CLEAR SEQUENCER
  logic             clear_active;
  logic [ROW_W-1:0] clear_row;
  logic             macros_held;
  logic             clear_enable;
  logic             gclk_clear;

  assign clear_enable = rst | init_start | clear_active;

  clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk_clear)
  );

  always_ff @(posedge gclk_clear) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_row    <= '0;
    end else if (init_start) begin
      clear_active <= 1'b1;
      clear_row    <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clear_active <= 1'b0;
      end
    end
  end

  // The start pulse counts as busy so that no lookup slips in before the first clear cycle.
  assign init_busy   = clear_active | init_start;
  assign macros_held = clear_active | bist_active;

  // REUSE DECISION
  logic [BUCKET_W-1:0] tag_bucket [NUM_SET];
  logic [NUM_SET-1:0]  tag_valid;
  logic                lru;           // set to replace next
  logic [NUM_SET-1:0]  tag_hit;
  logic                reuse;
  logic                lookup_read;
  logic                lookup_bank;

  always_comb begin
    for (int i = 0; i < NUM_SET; i++) begin
      tag_hit[i] = tag_valid[i] && (tag_bucket[i] == l1_bucket);
    end
  end

  assign reuse       = l1_valid & ~macros_held & (|tag_hit);
  assign lookup_read = l1_valid & ~macros_held & ~(|tag_hit);
  assign lookup_bank = l1_bucket[BUCKET_W-1];

  // MAINTENANCE QUEUE
  request_t [1:0] queue;
  logic     [1:0] queue_count;
  request_t       incoming;
  request_t       head;
  logic           push;
  logic           grant;
  logic           head_bank;
  logic           load_head;
  logic           load_tail;
  logic           gclk_head;
  logic           gclk_tail;

  assign mnt_ready = queue_count != 2'd2;
  assign push      = mnt_valid & mnt_ready;
  assign head      = queue[0];
  assign head_bank = head.bucket[BUCKET_W-1];

  always_comb begin
    incoming.write  = mnt_write;
    incoming.bucket = mnt_bucket;
    incoming.slot   = mnt_slot;
    if (mnt_write) begin
      incoming.data = mnt_entry;
    end else begin
      incoming.data = {{(ENTRY_W - KEY_W){1'b0}}, mnt_key};
    end
  end

  // A request takes its bank only in a cycle in which this cycle's lookup does not read it.
  assign grant = (queue_count != 2'd0) & ~clear_active & ~(lookup_read & (lookup_bank == head_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, grant};
    end
  end

  assign load_head = (push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & grant)))
                   | (grant & (queue_count == 2'd2));
  assign load_tail = push & (queue_count == 2'd1) & ~grant;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (gclk_head)
  );

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clk   (gclk_tail)
  );

  always_ff @(posedge gclk_head) begin
    if (queue_count == 2'd2) begin
      queue[0] <= queue[1];
    end else begin
      queue[0] <= incoming;
    end
  end

  always_ff @(posedge gclk_tail) begin
    queue[1] <= incoming;
  end

  // TAGS AND REPLACEMENT
  // A write clears the tag of any set holding its bucket at the edge at which the macro
  // takes the write. A lookup in that same cycle that reuses the set still sees the old
  // entry, as it would from a macro read at that edge.
  always_ff @(posedge clk) begin
    if (rst || macros_held) begin
      tag_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_SET; i++) begin
        if (grant && head.write && (tag_bucket[i] == head.bucket)) begin
          tag_valid[i] <= 1'b0;
        end
      end
      if (lookup_read) begin
        tag_valid[lru] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      tag_bucket[lru] <= l1_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= 1'b0;
    end else if (lookup_read) begin
      lru <= ~lru;
    end else if (reuse) begin
      lru <= ~tag_hit[1];
    end
  end

  // MACRO CLOCK ENABLES
  // A superset of ram_ce from registers only: the lookup's bank without the reuse decision, and
  // a queued request without the grant, since both come through compares too late for the gate.
  // The write data enable is the same kind of superset of ram_we, leaving out the clear, which
  // writes zeros.
  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      for (int s = 0; s < NUM_SLOT; s++) begin
        ram_clock_enable[b][s] = clear_active
                               | (l1_valid & (lookup_bank == b[0]))
                               | ((queue_count != 2'd0) & (head_bank == b[0]) & (~head.write | (head.slot == s[0])));
        ram_data_enable[b][s]  = (queue_count != 2'd0) & head.write & (head_bank == b[0]) & (head.slot == s[0]);
      end
    end
  end

  // MACRO ACCESS
  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      for (int s = 0; s < NUM_SLOT; s++) begin
        ram_ce[b][s] = clear_active
                     | (lookup_read & (lookup_bank == b[0]))
                     | (grant & (head_bank == b[0]) & (~head.write | (head.slot == s[0])));
        ram_we[b][s] = clear_active
                     | (grant & head.write & (head_bank == b[0]) & (head.slot == s[0]));
      end
      if (clear_active) begin
        ram_addr[b] = clear_row;
      end else if (lookup_read && (lookup_bank == b[0])) begin
        ram_addr[b] = l1_bucket[ROW_W-1:0];
      end else begin
        ram_addr[b] = head.bucket[ROW_W-1:0];
      end
    end
  end

  assign ram_wdata = clear_active ? '0 : head.data;

  entry_ram_wrap u_ram_b0s0 (
    .clk          (clk),
    .clock_enable (ram_clock_enable[0][0]),
    .ce           (ram_ce[0][0]),
    .we           (ram_we[0][0]),
    .data_enable  (ram_data_enable[0][0]),
    .addr         (ram_addr[0]),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata[0][0]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  entry_ram_wrap u_ram_b0s1 (
    .clk          (clk),
    .clock_enable (ram_clock_enable[0][1]),
    .ce           (ram_ce[0][1]),
    .we           (ram_we[0][1]),
    .data_enable  (ram_data_enable[0][1]),
    .addr         (ram_addr[0]),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata[0][1]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  entry_ram_wrap u_ram_b1s0 (
    .clk          (clk),
    .clock_enable (ram_clock_enable[1][0]),
    .ce           (ram_ce[1][0]),
    .we           (ram_we[1][0]),
    .data_enable  (ram_data_enable[1][0]),
    .addr         (ram_addr[1]),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata[1][0]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  entry_ram_wrap u_ram_b1s1 (
    .clk          (clk),
    .clock_enable (ram_clock_enable[1][1]),
    .ce           (ram_ce[1][1]),
    .we           (ram_we[1][1]),
    .data_enable  (ram_data_enable[1][1]),
    .addr         (ram_addr[1]),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata[1][1]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  // EDGE 2
  logic             l2_valid;
  logic             l2_ok;      // the lookup read its bank or reuses a set
  logic             l2_load;
  logic             l2_set;
  logic             l2_bank;
  logic [KEY_W-1:0] l2_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
      l2_ok    <= 1'b0;
      l2_load  <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      l2_ok    <= l1_valid & ~macros_held;
      l2_load  <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    l2_set  <= lookup_read ? lru : tag_hit[1];
    l2_bank <= lookup_bank;
    l2_key  <= l1_key;
  end

  // EDGE 3
  bucket_t          set_data [NUM_SET];
  logic [NUM_SET-1:0] set_load;
  logic [NUM_SET-1:0] gclk_set;
  logic             l3_valid;
  logic             l3_ok;
  logic             l3_set;
  logic [KEY_W-1:0] l3_key;

  for (genvar i = 0; i < NUM_SET; i++) begin : g_set
    assign set_load[i] = l2_load & (l2_set == i[0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gclk_set[i])
    );

    bucket_t data_q;

    always_ff @(posedge gclk_set[i]) begin
      data_q <= ram_rdata[l2_bank];
    end

    assign set_data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
      l3_ok    <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
      l3_ok    <= l2_ok;
    end
  end

  always_ff @(posedge clk) begin
    l3_set <= l2_set;
    l3_key <= l2_key;
  end

  // EDGE 4
  bucket_t             lookup_bucket;
  logic [NUM_SLOT-1:0] slot_hit;

  assign lookup_bucket = set_data[l3_set];

  always_comb begin
    for (int s = 0; s < NUM_SLOT; s++) begin
      slot_hit[s] = l3_valid && l3_ok && lookup_bucket[s].valid && (lookup_bucket[s].key == l3_key);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_hit <= 1'b0;
    end else begin
      l4_hit <= |slot_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_hit[0]) begin
      l4_action <= lookup_bucket[0].action;
    end else if (slot_hit[1]) begin
      l4_action <= lookup_bucket[1].action;
    end else begin
      l4_action <= '0;
    end
  end

  // MAINTENANCE READ
  logic             read_pending;
  logic             read_issue;
  logic             gclk_read;
  logic [KEY_W-1:0] read_key;
  logic             read_slot;
  logic             read_bank;
  bucket_t          read_bucket;
  logic             gclk_response;

  assign read_issue = grant & ~head.write;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      mnt_rd_done  <= 1'b0;
      mnt_wr_done  <= 1'b0;
    end else begin
      read_pending <= read_issue;
      mnt_rd_done  <= read_pending;
      mnt_wr_done  <= grant & head.write;
    end
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    read_key  <= head.data[KEY_W-1:0];
    read_slot <= head.slot;
    read_bank <= head_bank;
  end

  assign read_bucket = ram_rdata[read_bank];

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (gclk_response)
  );

  // The key is compared in both banks, and the bank is chosen after the compare, so that the
  // bank select does not sit between the macro outputs and the compare.
  logic [NUM_BANK-1:0][NUM_SLOT-1:0] bank_match;

  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      for (int s = 0; s < NUM_SLOT; s++) begin
        bank_match[b][s] = ram_rdata[b][s].valid && (ram_rdata[b][s].key == read_key);
      end
    end
  end

  always_ff @(posedge gclk_response) begin
    for (int s = 0; s < NUM_SLOT; s++) begin
      mnt_rd_used[s]  <= read_bucket[s].valid;
      mnt_rd_match[s] <= bank_match[read_bank][s];
    end
    mnt_rd_entry <= read_bucket[read_slot];
  end

  assign mnt_idle = (queue_count == 2'd0) & ~read_pending;

endmodule
