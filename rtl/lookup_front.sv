// Lookup request registers, bucket hashes and key copies.
module lookup_front
  import hte_pkg::*;
#(
  parameter int CAM_GROUPS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 lkp_valid,
  input  logic [KEY_W-1:0]                     lkp_key,
  input  logic [TAG_W-1:0]                     lkp_tag,

  output logic                                 l1_valid,
  output logic [TAG_W-1:0]                     l1_tag,
  output logic [NUM_SUB-1:0][BUCKET_W-1:0]     l1_bucket,
  output logic [NUM_SUB-1:0][KEY_W-1:0]        l1_key_sub,
  output logic [CAM_GROUPS-1:0][KEY_W-1:0]     l1_key_cam
);

  // The port key is sampled into one register copy per sub-table. Copy s feeds hash s,
  // the key copy of sub-table s and the CAM key copies assigned to it, which keeps the
  // fanout of every flop small.
  localparam int CAM_PER_COPY = (CAM_GROUPS + NUM_SUB - 1) / NUM_SUB;

  // EDGE 0
  logic                              l0_valid;
  logic [TAG_W-1:0]                  l0_tag;
  logic [NUM_SUB-1:0][KEY_W-1:0]     l0_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= lkp_valid;
    end
  end

  always_ff @(posedge clk) begin
    l0_tag <= lkp_tag;
    for (int s = 0; s < NUM_SUB; s++) begin
      l0_key[s] <= lkp_key;
    end
  end

  // EDGE 1
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= l0_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_tag <= l0_tag;
    for (int s = 0; s < NUM_SUB; s++) begin
      l1_bucket[s]  <= bucket_hash(s, l0_key[s]);
      l1_key_sub[s] <= l0_key[s];
    end
    for (int g = 0; g < CAM_GROUPS; g++) begin
      l1_key_cam[g] <= l0_key[g / CAM_PER_COPY];
    end
  end

endmodule
