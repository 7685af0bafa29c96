// Background rebalancer: finds CAM entries and full buckets and sends their moves.
module rebalancer
  import hte_pkg::*;
#(
  parameter int CAM_DEPTH = 40,
  parameter int SOURCE_W  = 12
) (
  input  logic                         clk,
  input  logic                         rst,

  // CONTROL
  input  logic                         rebal_en,
  input  logic [7:0]                   rebal_idle,
  input  logic                         lrn_valid,
  input  logic                         engine_idle,

  // CAM READ-OUT
  input  logic [CAM_DEPTH-1:0]         cam_valid_vec,
  output logic [$clog2(CAM_DEPTH)-1:0] cam_rd_index,
  input  entry_t                       cam_rd_entry,

  // COUNT SCAN
  output logic                         scan_req,
  output logic [1:0]                   scan_sub,
  output logic [COUNT_ADDR_W-1:0]      scan_addr,
  input  logic                         scan_valid,
  input  logic [COUNT_DATA_W-1:0]      scan_word,

  // ENTRY READ
  output logic                         mr_req,
  output logic [1:0]                   mr_sub,
  output logic [BUCKET_W-1:0]          mr_bucket,
  input  logic                         mr_done,
  input  entry_t                       mr_entry,

  // MOVES
  output logic                         mv_valid,
  input  logic                         mv_ready,
  output logic [KEY_W-1:0]             mv_key,
  output logic [ACTION_W-1:0]          mv_action,
  output logic [SOURCE_W-1:0]          mv_source,
  input  logic                         mv_done,
  input  logic                         mv_moved
);

  localparam int INDEX_W = $clog2(CAM_DEPTH);
  localparam int WORDS   = NUM_SUB * (1 << COUNT_ADDR_W);

  typedef enum logic [3:0] {
    R_WAIT,
    R_CAM,
    R_CAM_READ,
    R_CAM_TAKE,
    R_SCAN,
    R_SCAN_WAIT,
    R_READ,
    R_SEND,
    R_MOVE
  } state_t;

  state_t state;

  // IDLE COUNT
  logic [7:0] idle_count;
  logic       idle_reached;

  always_ff @(posedge clk) begin
    if (rst || !rebal_en || lrn_valid || !engine_idle || state != R_WAIT) begin
      idle_count <= '0;
    end else if (!idle_reached) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign idle_reached = idle_count >= rebal_idle;

  // CAM SOURCE
  // Round robin: the first valid entry at or above the pointer, else the lowest valid one.
  logic [INDEX_W-1:0] cam_pointer;
  logic [INDEX_W-1:0] cam_index;
  logic               cam_found;
  logic               cam_any;
  logic               prefer_bucket;

  always_comb begin
    cam_found = 1'b0;
    cam_index = '0;
    for (int i = CAM_DEPTH - 1; i >= 0; i--) begin
      if (cam_valid_vec[i]) begin
        cam_found = 1'b1;
        cam_index = INDEX_W'(i);
      end
    end
    for (int i = CAM_DEPTH - 1; i >= 0; i--) begin
      if (cam_valid_vec[i] && INDEX_W'(i) >= cam_pointer) begin
        cam_index = INDEX_W'(i);
      end
    end
  end

  assign cam_any = |cam_valid_vec;

  // BUCKET SOURCE
  // The scan resumes after the last bucket it chose, so that a full bucket without an
  // empty alternate does not hide the others in its word.
  logic [1:0]              word_sub;
  logic [COUNT_ADDR_W-1:0] word_addr;
  logic [2:0]              field_pointer;
  logic [8:0]              words_left;
  logic [7:0]              field_full;
  logic                    field_found;
  logic [2:0]              field_index;

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      field_full[f] = (scan_word[8 * f +: 2] == 2'b11) && (3'(f) >= field_pointer);
    end
    field_found = |field_full;
    field_index = '0;
    for (int f = 7; f >= 0; f--) begin
      if (field_full[f]) begin
        field_index = 3'(f);
      end
    end
  end

  assign scan_req  = state == R_SCAN;
  assign scan_sub  = word_sub;
  assign scan_addr = word_addr;

  // SEQUENCE
  logic drop;

  assign drop = lrn_valid | ~rebal_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= R_WAIT;
      cam_pointer   <= '0;
      prefer_bucket <= 1'b0;
      word_sub      <= '0;
      word_addr     <= '0;
      field_pointer <= '0;
      words_left    <= 9'(WORDS);
    end else begin
      case (state)
        R_WAIT: begin
          if (rebal_en && !lrn_valid && engine_idle && idle_reached) begin
            if (cam_any && !prefer_bucket) begin
              state <= R_CAM;
            end else begin
              state         <= R_SCAN;
              prefer_bucket <= 1'b0;
              words_left    <= 9'(WORDS);
            end
          end
        end

        R_CAM: begin
          if (drop || !cam_found) begin
            state <= R_WAIT;
          end else begin
            state       <= R_CAM_READ;
            cam_pointer <= (32'(cam_index) == CAM_DEPTH - 1) ? '0 : cam_index + 1'b1;
          end
        end

        R_CAM_READ: state <= drop ? R_WAIT : R_CAM_TAKE;

        R_CAM_TAKE: begin
          if (drop || !cam_rd_entry.valid) begin
            state <= R_WAIT;
          end else begin
            state <= R_SEND;
          end
        end

        R_SCAN: state <= drop ? R_WAIT : R_SCAN_WAIT;

        R_SCAN_WAIT: begin
          if (drop) begin
            state <= R_WAIT;
          end else if (!scan_valid) begin
            state <= R_SCAN;
          end else begin
            if (field_found && field_index != 3'd7) begin
              field_pointer <= field_index + 1'b1;
            end else begin
              field_pointer <= '0;
              {word_sub, word_addr} <= {word_sub, word_addr} + 1'b1;
            end
            if (field_found) begin
              state <= R_READ;
            end else if (words_left == 9'd1) begin
              state <= R_WAIT;
            end else begin
              state      <= R_SCAN;
              words_left <= words_left - 1'b1;
            end
          end
        end

        R_READ: begin
          if (mr_done) begin
            state <= (drop || !mr_entry.valid) ? R_WAIT : R_SEND;
          end else if (drop) begin
            state <= R_WAIT;
          end
        end

        R_SEND: begin
          if (mv_ready) begin
            state <= R_MOVE;
          end else if (drop) begin
            state <= R_WAIT;
          end
        end

        default: begin
          if (mv_done) begin
            state <= R_WAIT;
            if (!mv_moved && !interrupted && mv_source[SOURCE_W-1]) begin
              prefer_bucket <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // A CAM entry without a target hands the next search to the bucket scan. A move
  // abandoned for a learning command does not, so it is retried from the CAM.
  logic interrupted;

  always_ff @(posedge clk) begin
    if (rst || state == R_SEND) begin
      interrupted <= 1'b0;
    end else if (state == R_MOVE && lrn_valid) begin
      interrupted <= 1'b1;
    end
  end

  // MOVE REGISTERS
  logic [INDEX_W-1:0] read_index;

  always_ff @(posedge clk) begin
    if (state == R_CAM) begin
      read_index <= cam_index;
    end
  end

  assign cam_rd_index = read_index;

  always_ff @(posedge clk) begin
    if (state == R_CAM_TAKE) begin
      mv_key    <= cam_rd_entry.key;
      mv_action <= cam_rd_entry.action;
      mv_source <= {1'b1, (SOURCE_W - 1)'(read_index)};
    end else if (state == R_SCAN_WAIT && scan_valid) begin
      mv_source <= {1'b0, word_sub, word_addr, field_index};
    end else if (state == R_READ && mr_done) begin
      mv_key    <= mr_entry.key;
      mv_action <= mr_entry.action;
    end
  end

  assign mr_req    = (state == R_READ) & ~mr_done;
  assign mr_sub    = mv_source[BUCKET_W+1:BUCKET_W];
  assign mr_bucket = mv_source[BUCKET_W-1:0];
  assign mv_valid  = state == R_SEND;

endmodule
