// Background rebalancer: finds CAM entries and full buckets and sends their moves.
module rebalancer
  import hte_pkg::*;
#(
  parameter int CAM_DEPTH = 40,
  parameter int SOURCE_W  = 12
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // CONTROL
  input  logic                         rebal_en,
  input  logic [7:0]                   rebal_idle,
  input  logic                         lrn_offered,
  input  logic                         lrn_in_front,
  input  logic                         engine_idle,
  input  logic                         bist_active,

  // CAM READ-OUT
  input  logic [CAM_DEPTH-1:0]         cam_valid_vec,
  output logic [$clog2(CAM_DEPTH)-1:0] cam_rd_index,
  output logic                         cam_rd_changed,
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
  input  logic                         mv_moved,
  output logic                         mv_abandon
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

  // ENABLE
  // The engine's idle signal does not see a learning command in the front end's port and hash
  // stages, and BIST takes the macros from under a move. Both stop the rebalancer as a clear of
  // REBAL_EN does.
  logic enabled;

  assign enabled = rebal_en & ~lrn_in_front & ~bist_active;

  // IDLE COUNT
  // The count restarts on a learning command and on engine work seen between moves, but
  // not on the engine work of a move, so that moves follow each other while the port stays
  // idle instead of waiting rebal_idle cycles before each one.
  logic [7:0] idle_count;
  logic       idle_reached;

  always_ff @(posedge clk) begin
    if (rst || !enabled || lrn_offered || (state == R_WAIT && !engine_idle)) begin
      idle_count <= '0;
    end else if (!idle_reached) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign idle_reached = idle_count >= rebal_idle;

  // TABLE CHANGES
  // Only a learning command or a finished move can make a new move possible, so sources
  // that found no target are not tried again until one of these.
  logic table_changed;

  assign table_changed = lrn_offered | (state == R_MOVE & mv_done & mv_moved);

  // CAM SOURCE
  // Round robin over the valid entries not yet tried: the first at or above the pointer,
  // else the lowest. The choice is registered and used one cycle later. An entry that was
  // deleted in that cycle is caught when it is read, and one that was written is found on the
  // next turn.
  logic [INDEX_W-1:0]   cam_pointer;
  logic [INDEX_W-1:0]   cam_index;
  logic                 cam_found;
  logic [INDEX_W-1:0]   cam_index_q;
  logic                 cam_found_q;
  logic [CAM_DEPTH-1:0] cam_tried;
  logic [CAM_DEPTH-1:0] cam_candidate;

  assign cam_candidate = cam_valid_vec & ~cam_tried;

  always_comb begin
    cam_found = 1'b0;
    cam_index = '0;
    for (int i = CAM_DEPTH - 1; i >= 0; i--) begin
      if (cam_candidate[i]) begin
        cam_found = 1'b1;
        cam_index = INDEX_W'(i);
      end
    end
    for (int i = CAM_DEPTH - 1; i >= 0; i--) begin
      if (cam_candidate[i] && INDEX_W'(i) >= cam_pointer) begin
        cam_index = INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    cam_index_q <= cam_index;
    cam_found_q <= cam_found;
  end

  // BUCKET SOURCE
  // The scan resumes after the last bucket it chose, so that a full bucket without an
  // empty alternate does not hide the others in its word. The full fields of a word are
  // held while more of them remain, so the next bucket of that word needs no count read.
  // After a table change the scan visits every word once more, the word it stands in
  // twice, and then rests.
  logic [1:0]              word_sub;
  logic [COUNT_ADDR_W-1:0] word_addr;
  logic [2:0]              field_pointer;
  logic [8:0]              words_left;
  logic                    word_held;
  logic [7:0]              held_full;
  logic [7:0]              word_full;
  logic [7:0]              field_full;
  logic                    field_found;
  logic [2:0]              field_index;
  logic                    word_done;

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      word_full[f]  = word_held ? held_full[f] : (scan_word[8 * f +: 2] == 2'b11);
      field_full[f] = word_full[f] && (3'(f) >= field_pointer);
    end
    field_found = |field_full;
    field_index = '0;
    for (int f = 7; f >= 0; f--) begin
      if (field_full[f]) begin
        field_index = 3'(f);
      end
    end
    word_done = 1'b1;
    for (int f = 0; f < 8; f++) begin
      if (field_full[f] && (3'(f) > field_index)) begin
        word_done = 1'b0;
      end
    end
  end

  assign scan_req  = state == R_SCAN;
  assign scan_sub  = word_sub;
  assign scan_addr = word_addr;

  // SEQUENCE
  logic [INDEX_W-1:0] read_index;
  logic               drop;
  logic               interrupted;
  logic               start;
  logic               bucket_turn;
  logic               held_start;
  logic               move_next;
  logic               evaluate;

  assign drop        = lrn_offered | ~enabled;
  assign start       = enabled & ~lrn_offered & engine_idle & idle_reached;
  assign bucket_turn = ~(|cam_candidate) & (words_left != '0);

  // A held word is evaluated at once, and after a bucket move that found no target the
  // next bucket of the held word is read without passing through the wait state.
  assign held_start = (state == R_WAIT) & start & bucket_turn & word_held;
  assign move_next  = (state == R_MOVE) & mv_done & ~mv_moved & ~interrupted & ~mv_source[SOURCE_W-1]
                    & start & bucket_turn & word_held;
  assign evaluate   = ((state == R_SCAN_WAIT) & scan_valid & ~drop) | held_start | move_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= R_WAIT;
      cam_pointer   <= '0;
      word_sub      <= '0;
      word_addr     <= '0;
      field_pointer <= '0;
    end else begin
      if (evaluate) begin
        if (word_done) begin
          field_pointer         <= '0;
          {word_sub, word_addr} <= {word_sub, word_addr} + 1'b1;
        end else begin
          field_pointer <= field_index + 1'b1;
        end
      end

      case (state)
        R_WAIT: begin
          if (start) begin
            if (|cam_candidate) begin
              state <= R_CAM;
            end else if (held_start) begin
              state <= R_READ;
            end else if (words_left != '0) begin
              state <= R_SCAN;
            end
          end
        end

        R_CAM: begin
          if (drop || !cam_found_q) begin
            state <= R_WAIT;
          end else begin
            state       <= R_CAM_READ;
            cam_pointer <= (32'(cam_index_q) == CAM_DEPTH - 1) ? '0 : cam_index_q + 1'b1;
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
          end else if (field_found) begin
            state <= R_READ;
          end else if (words_left == 9'd1) begin
            state <= R_WAIT;
          end else begin
            state <= R_SCAN;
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
          if (move_next) begin
            state <= R_READ;
          end else if (mv_done) begin
            state <= R_WAIT;
          end
        end
      endcase
    end
  end

  // CLOCK GATES
  // The move registers load only in the states that read a source and in an evaluation, which
  // comes from R_SCAN_WAIT or with a held word. The tried set changes only from R_MOVE, or when a
  // reset or a table change clears it while it is not empty.
  logic move_enable;
  logic move_clk;
  logic tried_enable;
  logic tried_clk;

  assign move_enable  = (state == R_CAM) | (state == R_CAM_TAKE) | (state == R_READ) | (state == R_SCAN_WAIT)
                      | word_held;
  assign tried_enable = rst | (state == R_MOVE) | (|cam_tried);

  clock_gate u_gate_move (
    .clk         (clk),
    .enable      (move_enable),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  clock_gate u_gate_tried (
    .clk         (clk),
    .enable      (tried_enable),
    .test_enable (scan_en),
    .gated_clk   (tried_clk)
  );

  // Word visits left in the sweep that follows the last table change
  always_ff @(posedge clk) begin
    if (rst || table_changed) begin
      words_left <= 9'(WORDS + 1);
    end else if (evaluate && word_done) begin
      words_left <= words_left - 1'b1;
    end
  end

  // Held word, dropped on any table change
  always_ff @(posedge clk) begin
    if (rst || table_changed) begin
      word_held <= 1'b0;
    end else if (evaluate) begin
      word_held <= ~word_done;
    end
  end

  always_ff @(posedge move_clk) begin
    if (evaluate) begin
      held_full <= word_full;
    end
  end

  // A move abandoned for a learning command says nothing about its source.
  always_ff @(posedge clk) begin
    if (rst || state == R_SEND) begin
      interrupted <= 1'b0;
    end else if (state == R_MOVE && lrn_offered) begin
      interrupted <= 1'b1;
    end
  end

  // A move handed over before a BIST run can still wait in the front end, or reach the
  // engine's decision, after the run has started. It is marked here and abandoned there,
  // so that it writes nothing into the table that the run clears. R_MOVE is the last state, so
  // the compare reads state bit 3 alone, as the spare gates of the ECO do.
  always_ff @(posedge clk) begin
    if (rst || mv_done) begin
      mv_abandon <= 1'b0;
    end else if (bist_active && state >= R_MOVE) begin
      mv_abandon <= 1'b1;
    end
  end

  // CAM entries that found no target since the last table change
  always_ff @(posedge tried_clk) begin
    if (rst || table_changed) begin
      cam_tried <= '0;
    end else if (state == R_MOVE && mv_done && !mv_moved && !interrupted && mv_source[SOURCE_W-1]) begin
      cam_tried[read_index] <= 1'b1;
    end
  end

  // MOVE REGISTERS
  always_ff @(posedge move_clk) begin
    if (state == R_CAM) begin
      read_index <= cam_index_q;
    end
  end

  // The CAM reloads its read-out only after the index or an entry has changed.
  always_ff @(posedge clk) begin
    cam_rd_changed <= state == R_CAM;
  end

  assign cam_rd_index = read_index;

  // The entry is loaded from the CAM or the maintenance read alone; evaluate is never set in
  // R_READ, so the entry registers need not wait for it.
  always_ff @(posedge move_clk) begin
    if (state == R_CAM_TAKE) begin
      mv_key    <= cam_rd_entry.key;
      mv_action <= cam_rd_entry.action;
    end else if (state == R_READ && mr_done) begin
      mv_key    <= mr_entry.key;
      mv_action <= mr_entry.action;
    end
  end

  always_ff @(posedge move_clk) begin
    if (state == R_CAM_TAKE) begin
      mv_source <= {1'b1, (SOURCE_W - 1)'(read_index)};
    end else if (evaluate) begin
      mv_source <= {1'b0, word_sub, word_addr, field_index};
    end
  end

  assign mr_req    = (state == R_READ) & ~mr_done;
  assign mr_sub    = mv_source[BUCKET_W+1:BUCKET_W];
  assign mr_bucket = mv_source[BUCKET_W-1:0];
  assign mv_valid  = state == R_SEND;

endmodule
