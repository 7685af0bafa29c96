// Count stage, insert, delete and move decisions, write issue and in-order responses.
module insert_engine
  import hte_pkg::*;
#(
  parameter int CAM_DEPTH = 40,
  parameter int SOURCE_W  = 12,
  parameter int RSP_DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              hold_traffic,

  // TABLE CLEAR
  input  logic                              init_start,
  output logic                              init_busy,

  // COMMANDS
  input  logic                              cmd_valid,
  output logic                              cmd_ready,
  input  logic [1:0]                        cmd_op,
  input  logic [KEY_W-1:0]                  cmd_key,
  input  logic [ACTION_W-1:0]               cmd_action,
  input  logic [NUM_SUB-1:0][BUCKET_W-1:0]  cmd_bucket,
  input  logic [SOURCE_W-1:0]               cmd_source,
  input  logic                              lrn_pending,
  input  logic                              mv_abandon,

  // RESPONSES
  output logic                              lrn_rsp_valid,
  output logic [2:0]                        lrn_rsp_status,

  // SUB-TABLE MAINTENANCE PORTS
  output logic [NUM_SUB-1:0]                mnt_valid,
  input  logic [NUM_SUB-1:0]                mnt_ready,
  output logic [NUM_SUB-1:0]                mnt_write,
  output logic [NUM_SUB-1:0][BUCKET_W-1:0]  mnt_bucket,
  output logic [NUM_SUB-1:0]                mnt_slot,
  output entry_t [NUM_SUB-1:0]              mnt_entry,
  output logic [NUM_SUB-1:0][KEY_W-1:0]     mnt_key,
  input  logic [NUM_SUB-1:0]                mnt_wr_done,
  input  logic [NUM_SUB-1:0]                mnt_rd_done,
  input  logic [NUM_SUB-1:0][NUM_SLOT-1:0]  mnt_rd_match,
  input  entry_t [NUM_SUB-1:0]              mnt_rd_entry,
  input  logic [NUM_SUB-1:0]                mnt_idle,

  // CAM
  output logic                              cw_valid,
  output logic [$clog2(CAM_DEPTH)-1:0]      cw_index,
  output entry_t                            cw_entry,
  output logic [CAM_DEPTH-1:0]              clr_mask,
  output logic                              cs_start,
  output logic [KEY_W-1:0]                  cs_key,
  input  logic                              cs_done,
  input  logic [CAM_DEPTH-1:0]              cs_match,
  output logic                              cam_full,

  // REBALANCER
  output logic                              engine_idle,
  output logic                              mv_done,
  output logic                              mv_moved,
  input  logic                              scan_req,
  input  logic [1:0]                        scan_sub,
  input  logic [COUNT_ADDR_W-1:0]           scan_addr,
  output logic                              scan_valid,
  output logic [COUNT_DATA_W-1:0]           scan_word,
  input  logic                              mr_req,
  input  logic [1:0]                        mr_sub,
  input  logic [BUCKET_W-1:0]               mr_bucket,
  output logic                              mr_done,
  output entry_t                            mr_entry,

  // COUNTER EVENTS
  output logic                              event_insert,
  output logic                              event_spill,
  output logic                              event_full,
  output logic                              event_delete,
  output logic                              event_not_found,
  output logic                              event_move,

  // BIST AND SCAN
  input  logic                              bist_busy,
  input  logic                              bist_active,
  input  logic [7:0]                        bist_addr,
  input  logic                              bist_we,
  input  logic                              bist_re,
  input  logic                              bist_data,
  input  logic                              bist_check,
  input  logic                              bist_expect,
  input  logic [1:0]                        bist_wmask,
  output logic [NUM_COUNT_RAM-1:0]          count_fail,
  input  logic                              scan_mode,
  input  logic                              scan_en
);

  localparam int INDEX_W = $clog2(CAM_DEPTH);
  localparam int RCOUNT_W = $clog2(RSP_DEPTH + 1);

  localparam logic [1:0] CMD_INSERT = 2'd0;
  localparam logic [1:0] CMD_DELETE = 2'd1;
  localparam logic [1:0] CMD_MOVE   = 2'd3;

  typedef enum logic [2:0] {
    D_IDLE,
    D_DRAIN,
    D_SEARCH,
    D_INVAL0,
    D_INVAL1,
    D_LAND
  } delete_phase_t;

  typedef enum logic [1:0] {
    M_IDLE,
    M_COPY,
    M_INVAL
  } move_phase_t;

  // COUNT MACROS
  logic [NUM_SUB-1:0]                   count_read_clock_enable;
  logic [NUM_SUB-1:0]                   count_ren;
  logic [NUM_SUB-1:0][COUNT_ADDR_W-1:0] count_raddr;
  logic [NUM_SUB-1:0][COUNT_DATA_W-1:0] count_rdata;
  logic [NUM_SUB-1:0]                   count_wen;
  logic [NUM_SUB-1:0][COUNT_ADDR_W-1:0] count_waddr;
  logic [NUM_SUB-1:0][COUNT_DATA_W-1:0] count_wdata;
  logic [NUM_SUB-1:0][COUNT_DATA_W-1:0] count_wmask;

  count_ram_wrap u_count0 (
    .clk                (clk),
    .read_clock_enable  (count_read_clock_enable[0]),
    .write_clock_enable (count_wen[0]),
    .ren                (count_ren[0]),
    .raddr              (count_raddr[0]),
    .rdata              (count_rdata[0]),
    .wen                (count_wen[0]),
    .waddr              (count_waddr[0]),
    .wdata              (count_wdata[0]),
    .wmask              (count_wmask[0]),
    .bist_busy          (bist_busy),
    .bist_active        (bist_active),
    .bist_addr          (bist_addr),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_wmask         (bist_wmask),
    .bist_fail          (count_fail[0]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en)
  );

  count_ram_wrap u_count1 (
    .clk                (clk),
    .read_clock_enable  (count_read_clock_enable[1]),
    .write_clock_enable (count_wen[1]),
    .ren                (count_ren[1]),
    .raddr              (count_raddr[1]),
    .rdata              (count_rdata[1]),
    .wen                (count_wen[1]),
    .waddr              (count_waddr[1]),
    .wdata              (count_wdata[1]),
    .wmask              (count_wmask[1]),
    .bist_busy          (bist_busy),
    .bist_active        (bist_active),
    .bist_addr          (bist_addr),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_wmask         (bist_wmask),
    .bist_fail          (count_fail[1]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en)
  );

  count_ram_wrap u_count2 (
    .clk                (clk),
    .read_clock_enable  (count_read_clock_enable[2]),
    .write_clock_enable (count_wen[2]),
    .ren                (count_ren[2]),
    .raddr              (count_raddr[2]),
    .rdata              (count_rdata[2]),
    .wen                (count_wen[2]),
    .waddr              (count_waddr[2]),
    .wdata              (count_wdata[2]),
    .wmask              (count_wmask[2]),
    .bist_busy          (bist_busy),
    .bist_active        (bist_active),
    .bist_addr          (bist_addr),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_wmask         (bist_wmask),
    .bist_fail          (count_fail[2]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en)
  );

  count_ram_wrap u_count3 (
    .clk                (clk),
    .read_clock_enable  (count_read_clock_enable[3]),
    .write_clock_enable (count_wen[3]),
    .ren                (count_ren[3]),
    .raddr              (count_raddr[3]),
    .rdata              (count_rdata[3]),
    .wen                (count_wen[3]),
    .waddr              (count_waddr[3]),
    .wdata              (count_wdata[3]),
    .wmask              (count_wmask[3]),
    .bist_busy          (bist_busy),
    .bist_active        (bist_active),
    .bist_addr          (bist_addr),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_wmask         (bist_wmask),
    .bist_fail          (count_fail[3]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en)
  );

  // COUNT CLEAR
  logic                    clear_busy;
  logic [COUNT_ADDR_W-1:0] clear_addr;
  logic                    clear_enable;
  logic                    clear_clk;

  assign clear_enable = rst | init_start | clear_busy;

  clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_addr <= '0;
    end else if (init_start) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == '1) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign init_busy = clear_busy | init_start;

  // STATE DECLARATIONS
  logic                             rd_valid;
  logic [1:0]                       rd_op;
  logic [KEY_W-1:0]                 rd_key;
  logic [ACTION_W-1:0]              rd_action;
  logic [NUM_SUB-1:0][BUCKET_W-1:0] rd_bucket;
  logic [SOURCE_W-1:0]              rd_source;

  logic                             cmp_valid;
  logic [1:0]                       cmp_op;
  logic [KEY_W-1:0]                 cmp_key;
  logic [ACTION_W-1:0]              cmp_action;
  logic [NUM_SUB-1:0][BUCKET_W-1:0] cmp_bucket;
  logic [SOURCE_W-1:0]              cmp_source;

  // decision register: count writes, one entry write, one CAM write, response, move done
  logic                             dec_valid;
  logic [NUM_SUB-1:0]               dec_count_en;
  logic [NUM_SUB-1:0][BUCKET_W-1:0] dec_count_bucket;
  logic [NUM_SUB-1:0][1:0]          dec_count_mask;
  logic [NUM_SUB-1:0][1:0]          dec_count_data;
  logic                             dec_wr_valid;
  logic [1:0]                       dec_wr_sub;
  logic [BUCKET_W-1:0]              dec_wr_bucket;
  logic                             dec_wr_slot;
  entry_t                           dec_entry;
  logic                             dec_cam_valid;
  logic [INDEX_W-1:0]               dec_cam_index;
  logic                             dec_rsp_valid;
  logic [2:0]                       dec_rsp_status;
  logic                             dec_mv_done;
  logic                             dec_mv_moved;

  // count write that landed at the last edge
  logic [NUM_SUB-1:0]               last_count_en;
  logic [NUM_SUB-1:0][BUCKET_W-1:0] last_count_bucket;
  logic [NUM_SUB-1:0][1:0]          last_count_mask;
  logic [NUM_SUB-1:0][1:0]          last_count_data;

  logic [NUM_SUB-1:0][1:0]          outstanding;
  logic [CAM_DEPTH-1:0]             cam_alloc;
  delete_phase_t                    delete_phase;
  move_phase_t                      move_phase;
  logic                             mr_busy;
  logic [RCOUNT_W-1:0]              rsp_count;

  // WRITE CREDIT
  // A command enters the count stage only if every maintenance queue keeps room for the
  // writes of the commands ahead of it, so an issued write is always accepted.
  logic cmp_may_write;
  logic credit_ok;

  assign cmp_may_write = cmp_valid & ((cmp_op == CMD_INSERT) | (cmp_op == CMD_MOVE));

  always_comb begin
    credit_ok = 1'b1;
    for (int s = 0; s < NUM_SUB; s++) begin
      if ((3'(outstanding[s]) + 3'(cmp_may_write) + 3'(dec_wr_valid & (dec_wr_sub == 2'(s)))) > 3'd1) begin
        credit_ok = 1'b0;
      end
    end
  end

  // READ STAGE
  logic rd_advance;
  logic delete_finish;
  logic rsp_room;
  logic move_busy;
  logic take;

  assign move_busy = (rd_valid & (rd_op == CMD_MOVE)) | (cmp_valid & (cmp_op == CMD_MOVE))
                   | (move_phase != M_IDLE);

  assign rd_advance = rd_valid & (rd_op != CMD_DELETE) & credit_ok & (move_phase == M_IDLE)
                    & ~(cmp_valid & (cmp_op == CMD_MOVE));

  assign rsp_room = (32'(rsp_count) + 32'(rd_valid) + 32'(cmp_valid) + 32'(dec_valid)) < RSP_DEPTH;

  // No command is taken while a move is in the engine, so that a learning command stays
  // pending in the front end where the move's decision sees it.
  assign cmd_ready = ~rst & ~clear_busy & ~hold_traffic & (~rd_valid | rd_advance | delete_finish)
                   & rsp_room & ~move_busy;
  assign take      = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else if (take) begin
      rd_valid <= 1'b1;
    end else if (rd_advance || delete_finish) begin
      rd_valid <= 1'b0;
    end
  end

  // The read and compare stages are clocked on supersets of take and rd_advance from registers:
  // the credit, response room and hold terms are left out.
  logic read_enable;
  logic read_clk;
  logic compare_enable;
  logic compare_clk;

  assign read_enable    = cmd_valid & ~move_busy
                        & (~rd_valid | (rd_op != CMD_DELETE) | (delete_phase == D_LAND));
  assign compare_enable = rd_valid & (rd_op != CMD_DELETE);

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge read_clk) begin
    if (take) begin
      rd_op     <= cmd_op;
      rd_key    <= cmd_key;
      rd_action <= cmd_action;
      rd_bucket <= cmd_bucket;
      rd_source <= cmd_source;
    end
  end

  // COUNT READ
  // The macro registers the read address at the edge at which the command enters the
  // compare stage. The rebalancer's scan reads only while the count stage is idle.
  logic       scan_grant;
  logic [1:0] scan_sub_q;

  assign scan_grant = scan_req & ~rd_valid & ~cmp_valid & ~dec_valid & ~clear_busy
                    & (delete_phase == D_IDLE) & (move_phase == M_IDLE);

  // The read port's clock enable leaves the credit and move terms of rd_advance out, since they
  // come too late for the gate. The write enable comes from registers already.
  always_comb begin
    for (int s = 0; s < NUM_SUB; s++) begin
      count_read_clock_enable[s] = (rd_valid & (rd_op != CMD_DELETE)) | (scan_grant & (scan_sub == 2'(s)));
      count_ren[s]   = rd_advance | (scan_grant & (scan_sub == 2'(s)));
      count_raddr[s] = rd_advance ? rd_bucket[s][BUCKET_W-1:3] : scan_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= scan_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_grant) begin
      scan_sub_q <= scan_sub;
    end
  end

  assign scan_word = count_rdata[scan_sub_q];

  // COMPARE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= rd_advance;
    end
  end

  always_ff @(posedge compare_clk) begin
    if (rd_advance) begin
      cmp_op     <= rd_op;
      cmp_key    <= rd_key;
      cmp_action <= rd_action;
      cmp_bucket <= rd_bucket;
      cmp_source <= rd_source;
    end
  end

  // FORWARDING
  // The word read misses the write that landed at the read edge (kept in last) and the
  // write landing at the decision edge (in the decision register); both are merged in
  // bit by bit under their masks.
  logic [NUM_SUB-1:0][1:0] read_field;
  logic [NUM_SUB-1:0][1:0] merged_last;
  logic [NUM_SUB-1:0][1:0] used;

  always_comb begin
    for (int s = 0; s < NUM_SUB; s++) begin
      read_field[s] = count_rdata[s][8 * cmp_bucket[s][2:0] +: 2];
      if (last_count_en[s] && (last_count_bucket[s] == cmp_bucket[s])) begin
        merged_last[s] = (read_field[s] & ~last_count_mask[s]) | (last_count_data[s] & last_count_mask[s]);
      end else begin
        merged_last[s] = read_field[s];
      end
      if (dec_valid && dec_count_en[s] && (dec_count_bucket[s] == cmp_bucket[s])) begin
        used[s] = (merged_last[s] & ~dec_count_mask[s]) | (dec_count_data[s] & dec_count_mask[s]);
      end else begin
        used[s] = merged_last[s];
      end
    end
  end

  // CHOICE
  logic [NUM_SUB-1:0] bucket_empty;
  logic [NUM_SUB-1:0] bucket_half;
  logic               insert_found;
  logic [1:0]         insert_sub;
  logic               empty_found;
  logic [1:0]         empty_sub;
  logic               source_cam;
  logic [1:0]         source_sub;
  logic               cam_free_found;
  logic [INDEX_W-1:0] cam_free_index;
  logic [CAM_DEPTH-1:0] cam_pending;
  logic [CAM_DEPTH-1:0] cam_taken;

  // The spill decided at the last edge is merged here rather than into the allocation
  // bits at that edge, to keep the count compare off the path into the allocation bits.
  always_comb begin
    cam_pending = '0;
    if (dec_valid && dec_cam_valid) begin
      cam_pending[dec_cam_index] = 1'b1;
    end
  end

  assign cam_taken = cam_alloc | cam_pending;

  assign source_cam = cmp_source[SOURCE_W-1];
  assign source_sub = cmp_source[BUCKET_W+1:BUCKET_W];

  always_comb begin
    for (int s = 0; s < NUM_SUB; s++) begin
      bucket_empty[s] = used[s] == 2'b00;
      bucket_half[s]  = (used[s] == 2'b01) | (used[s] == 2'b10);
    end

    // least loaded, lowest sub-table on a tie
    insert_found = 1'b0;
    insert_sub   = '0;
    for (int s = NUM_SUB - 1; s >= 0; s--) begin
      if (bucket_half[s]) begin
        insert_found = 1'b1;
        insert_sub   = 2'(s);
      end
    end
    for (int s = NUM_SUB - 1; s >= 0; s--) begin
      if (bucket_empty[s]) begin
        insert_found = 1'b1;
        insert_sub   = 2'(s);
      end
    end

    // empty bucket outside the source sub-table
    empty_found = 1'b0;
    empty_sub   = '0;
    for (int s = NUM_SUB - 1; s >= 0; s--) begin
      if (bucket_empty[s] && (2'(s) != source_sub)) begin
        empty_found = 1'b1;
        empty_sub   = 2'(s);
      end
    end

    cam_free_found = 1'b0;
    cam_free_index = '0;
    for (int i = CAM_DEPTH - 1; i >= 0; i--) begin
      if (!cam_taken[i]) begin
        cam_free_found = 1'b1;
        cam_free_index = INDEX_W'(i);
      end
    end
  end

  // DELETE SEQUENCE SIGNALS
  logic [NUM_SUB-1:0][NUM_SLOT-1:0] delete_match;
  logic [CAM_DEPTH-1:0]             delete_cam;
  logic [NUM_SUB-1:0]               read_wait;
  logic                             search_wait;
  logic                             drained;
  logic                             delete_start;

  assign drained = ~cmp_valid & ~dec_valid & ~mr_busy & (&mnt_idle)
                 & (outstanding == '0);
  assign delete_start  = rd_valid & (rd_op == CMD_DELETE) & (delete_phase == D_DRAIN) & drained;
  assign delete_finish = (delete_phase == D_LAND) & (outstanding == '0);

  // MOVE SEQUENCE SIGNALS
  logic               move_cam;
  logic [1:0]         move_source_sub;
  logic [BUCKET_W-1:0] move_source_bucket;
  logic [INDEX_W-1:0] move_source_index;
  logic [1:0]         move_target_sub;
  logic               copy_landed;
  logic               source_landed;

  assign copy_landed   = (move_phase == M_COPY) & mnt_wr_done[move_target_sub];
  assign source_landed = (move_phase == M_INVAL) & mnt_wr_done[move_source_sub];

  // DECISION
  logic                             next_valid;
  logic [NUM_SUB-1:0]               next_count_en;
  logic [NUM_SUB-1:0][BUCKET_W-1:0] next_count_bucket;
  logic [NUM_SUB-1:0][1:0]          next_count_mask;
  logic [NUM_SUB-1:0][1:0]          next_count_data;
  logic                             next_wr_valid;
  logic [1:0]                       next_wr_sub;
  logic                             next_wr_slot;
  logic                             next_cam_valid;
  logic                             next_rsp_valid;
  logic [2:0]                       next_rsp_status;
  logic                             next_mv_done;
  logic                             next_mv_moved;
  logic                             move_begin;
  logic [1:0]                       target_sub;
  logic                             target_found;

  always_comb begin
    next_valid        = 1'b0;
    next_count_en     = '0;
    next_count_bucket = cmp_bucket;
    next_count_mask   = '0;
    next_count_data   = '0;
    next_wr_valid     = 1'b0;
    next_wr_sub       = insert_sub;
    next_wr_slot      = used[insert_sub][0];
    next_cam_valid    = 1'b0;
    next_rsp_valid    = 1'b0;
    next_rsp_status   = ST_BAD_OP;
    next_mv_done      = 1'b0;
    next_mv_moved     = 1'b0;
    move_begin        = 1'b0;
    target_sub        = source_cam ? insert_sub : empty_sub;
    target_found      = source_cam ? insert_found : empty_found;

    if (cmp_valid) begin
      next_valid = 1'b1;
      case (cmp_op)
        CMD_INSERT: begin
          next_rsp_valid = 1'b1;
          if (insert_found) begin
            next_count_en[insert_sub]   = 1'b1;
            next_count_mask[insert_sub] = used[insert_sub][0] ? 2'b10 : 2'b01;
            next_count_data[insert_sub] = used[insert_sub][0] ? 2'b10 : 2'b01;
            next_wr_valid               = 1'b1;
            next_rsp_status             = ST_INSERTED;
          end else if (cam_free_found) begin
            next_cam_valid  = 1'b1;
            next_rsp_status = ST_INSERTED_CAM;
          end else begin
            next_rsp_status = ST_FULL;
          end
        end
        CMD_MOVE: begin
          next_wr_sub  = target_sub;
          next_wr_slot = used[target_sub][0];
          if (target_found && !lrn_pending && !mv_abandon) begin
            next_count_en[target_sub]   = 1'b1;
            next_count_mask[target_sub] = used[target_sub][0] ? 2'b10 : 2'b01;
            next_count_data[target_sub] = used[target_sub][0] ? 2'b10 : 2'b01;
            next_wr_valid               = 1'b1;
            move_begin                  = 1'b1;
          end else begin
            next_mv_done = 1'b1;
          end
        end
        default: begin
          next_rsp_valid  = 1'b1;
          next_rsp_status = ST_BAD_OP;
        end
      endcase
    end else if (delete_finish) begin
      next_valid        = 1'b1;
      next_count_bucket = rd_bucket;
      for (int s = 0; s < NUM_SUB; s++) begin
        next_count_en[s]   = |delete_match[s];
        next_count_mask[s] = delete_match[s];
      end
      next_rsp_valid  = 1'b1;
      next_rsp_status = ((|delete_match) || (|delete_cam)) ? ST_DELETED : ST_NOT_FOUND;
    end else if (source_landed) begin
      next_valid                         = 1'b1;
      next_count_en[move_source_sub]     = 1'b1;
      next_count_bucket[move_source_sub] = move_source_bucket;
      next_count_mask[move_source_sub]   = 2'b10;
      next_mv_done                       = 1'b1;
      next_mv_moved                      = 1'b1;
    end else if (copy_landed && move_cam) begin
      next_valid    = 1'b1;
      next_mv_done  = 1'b1;
      next_mv_moved = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid     <= 1'b0;
      dec_count_en  <= '0;
      dec_wr_valid  <= 1'b0;
      dec_cam_valid <= 1'b0;
      dec_rsp_valid <= 1'b0;
      dec_mv_done   <= 1'b0;
    end else begin
      dec_valid     <= next_valid;
      dec_count_en  <= next_count_en;
      dec_wr_valid  <= next_wr_valid;
      dec_cam_valid <= next_cam_valid;
      dec_rsp_valid <= next_rsp_valid;
      dec_mv_done   <= next_mv_done;
    end
  end

  // The decision fields load only with a decision, and the last count write follows them one
  // edge later.
  logic decision_clk;
  logic last_enable;
  logic last_clk;

  assign last_enable = rst | dec_valid;

  clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (last_enable),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (next_valid) begin
      dec_count_bucket <= next_count_bucket;
      dec_count_mask   <= next_count_mask;
      dec_count_data   <= next_count_data;
      dec_wr_sub       <= next_wr_sub;
      dec_wr_bucket    <= cmp_bucket[next_wr_sub];
      dec_wr_slot      <= next_wr_slot;
      dec_entry        <= '{valid: 1'b1, action: cmp_action, key: cmp_key};
      dec_cam_index    <= cam_free_index;
      dec_rsp_status   <= next_rsp_status;
      dec_mv_moved     <= next_mv_moved;
    end
  end

  // LAST COUNT WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      last_count_en <= '0;
    end else begin
      last_count_en <= dec_valid ? dec_count_en : '0;
    end
  end

  always_ff @(posedge last_clk) begin
    last_count_bucket <= dec_count_bucket;
    last_count_mask   <= dec_count_mask;
    last_count_data   <= dec_count_data;
  end

  // COUNT WRITE
  always_comb begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (clear_busy) begin
        count_wen[s]   = 1'b1;
        count_waddr[s] = clear_addr;
        count_wmask[s] = '1;
        count_wdata[s] = '0;
      end else begin
        count_wen[s]   = dec_valid & dec_count_en[s];
        count_waddr[s] = dec_count_bucket[s][BUCKET_W-1:3];
        count_wmask[s] = COUNT_DATA_W'(dec_count_mask[s]) << (8 * dec_count_bucket[s][2:0]);
        count_wdata[s] = COUNT_DATA_W'(dec_count_data[s]) << (8 * dec_count_bucket[s][2:0]);
      end
    end
  end

  // DELETE SEQUENCE
  // A delete waits in the read stage until every earlier write has landed, then reads its
  // four buckets and searches the CAM, invalidates every copy, and clears the count bits
  // only after the invalidations have landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      delete_phase <= D_IDLE;
    end else begin
      case (delete_phase)
        D_IDLE: begin
          if (take && cmd_op == CMD_DELETE) begin
            delete_phase <= D_DRAIN;
          end
        end
        D_DRAIN: begin
          if (delete_start) begin
            delete_phase <= D_SEARCH;
          end
        end
        D_SEARCH: begin
          if (read_wait == '0 && !search_wait) begin
            delete_phase <= D_INVAL0;
          end
        end
        D_INVAL0: delete_phase <= D_INVAL1;
        D_INVAL1: delete_phase <= D_LAND;
        default: begin
          if (delete_finish) begin
            delete_phase <= (take && cmd_op == CMD_DELETE) ? D_DRAIN : D_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait   <= '0;
      search_wait <= 1'b0;
    end else if (delete_start) begin
      read_wait   <= '1;
      search_wait <= 1'b1;
    end else begin
      read_wait <= read_wait & ~mnt_rd_done;
      if (cs_done) begin
        search_wait <= 1'b0;
      end
    end
  end

  // The search results load only in D_SEARCH.
  logic search_phase;
  logic search_clk;

  assign search_phase = delete_phase == D_SEARCH;

  clock_gate u_gate_search (
    .clk         (clk),
    .enable      (search_phase),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (delete_phase == D_SEARCH && read_wait[s] && mnt_rd_done[s]) begin
        delete_match[s] <= mnt_rd_match[s];
      end
    end
    if (delete_phase == D_SEARCH && search_wait && cs_done) begin
      delete_cam <= cs_match;
    end
  end

  assign cs_start = delete_start;
  assign cs_key   = rd_key;

  // MOVE SEQUENCE
  // The original is invalidated only after the copy has landed, and its count bit is
  // cleared only after the invalidate has landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      move_phase <= M_IDLE;
    end else begin
      case (move_phase)
        M_IDLE: begin
          if (move_begin) begin
            move_phase <= M_COPY;
          end
        end
        M_COPY: begin
          if (copy_landed) begin
            move_phase <= move_cam ? M_IDLE : M_INVAL;
          end
        end
        default: begin
          if (source_landed) begin
            move_phase <= M_IDLE;
          end
        end
      endcase
    end
  end

  // A move begins only from a move in the compare stage, whose decision comes too late for
  // the gate.
  logic move_compare;
  logic move_clk;

  assign move_compare = cmp_valid & (cmp_op == CMD_MOVE);

  clock_gate u_gate_move (
    .clk         (clk),
    .enable      (move_compare),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk) begin
    if (move_begin) begin
      move_cam           <= source_cam;
      move_source_sub    <= source_sub;
      move_source_bucket <= cmp_source[BUCKET_W-1:0];
      move_source_index  <= cmp_source[INDEX_W-1:0];
      move_target_sub    <= target_sub;
    end
  end

  // REBALANCER ENTRY READ
  logic       mr_grant;
  logic [1:0] mr_sub_q;

  assign mr_grant = mr_req & ~mr_busy & ~rd_valid & ~cmp_valid & ~dec_valid & ~clear_busy
                  & (delete_phase == D_IDLE) & (move_phase == M_IDLE) & mnt_ready[mr_sub];

  always_ff @(posedge clk) begin
    if (rst) begin
      mr_busy <= 1'b0;
    end else if (mr_grant) begin
      mr_busy <= 1'b1;
    end else if (mnt_rd_done[mr_sub_q]) begin
      mr_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mr_grant) begin
      mr_sub_q <= mr_sub;
    end
  end

  assign mr_done  = mr_busy & mnt_rd_done[mr_sub_q];
  assign mr_entry = mnt_rd_entry[mr_sub_q];

  // MAINTENANCE REQUESTS
  always_comb begin
    for (int s = 0; s < NUM_SUB; s++) begin
      mnt_valid[s]  = 1'b0;
      mnt_write[s]  = 1'b1;
      mnt_bucket[s] = dec_wr_bucket;
      mnt_slot[s]   = dec_wr_slot;
      mnt_entry[s]  = dec_entry;
      mnt_key[s]    = rd_key;
      if (dec_valid && dec_wr_valid && dec_wr_sub == 2'(s)) begin
        mnt_valid[s] = 1'b1;
      end
      if (delete_start) begin
        mnt_valid[s]  = 1'b1;
        mnt_write[s]  = 1'b0;
        mnt_bucket[s] = rd_bucket[s];
      end
      if (delete_phase == D_INVAL0 || delete_phase == D_INVAL1) begin
        mnt_valid[s]  = delete_match[s][delete_phase == D_INVAL1];
        mnt_bucket[s] = rd_bucket[s];
        mnt_slot[s]   = delete_phase == D_INVAL1;
        mnt_entry[s]  = '0;
      end
      if (copy_landed && !move_cam && move_source_sub == 2'(s)) begin
        mnt_valid[s]  = 1'b1;
        mnt_bucket[s] = move_source_bucket;
        mnt_slot[s]   = 1'b1;
        mnt_entry[s]  = '0;
      end
      if (mr_grant && mr_sub == 2'(s)) begin
        mnt_valid[s]  = 1'b1;
        mnt_write[s]  = 1'b0;
        mnt_bucket[s] = mr_bucket;
        mnt_slot[s]   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      for (int s = 0; s < NUM_SUB; s++) begin
        outstanding[s] <= outstanding[s] + 2'(mnt_valid[s] & mnt_ready[s])
                        - 2'(mnt_wr_done[s]) - 2'(mnt_rd_done[s]);
      end
    end
  end

  // CAM WRITES AND ALLOCATION
  assign cw_valid = dec_valid & dec_cam_valid;
  assign cw_index = dec_cam_index;
  assign cw_entry = dec_entry;

  // The engine keeps its own allocation bits, so that back-to-back spills see each other
  // before the CAM's registered free index does.
  always_comb begin
    clr_mask = '0;
    // The CAM has no clear of its own, so its entries are cleared with the table.
    if (init_start) begin
      clr_mask = '1;
    end
    if (delete_phase == D_INVAL0) begin
      clr_mask = clr_mask | delete_cam;
    end
    if (copy_landed && move_cam) begin
      clr_mask[move_source_index] = 1'b1;
    end
  end

  // The allocation bits change only in a reset, on a CAM write and on a clear.
  logic alloc_enable;
  logic alloc_clk;

  assign alloc_enable = rst | cw_valid | (|clr_mask);

  clock_gate u_gate_alloc (
    .clk         (clk),
    .enable      (alloc_enable),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    if (rst) begin
      cam_alloc <= '0;
    end else begin
      cam_alloc <= cam_taken & ~clr_mask;
    end
  end

  assign cam_full = &cam_alloc;

  // RESPONSES
  // A response leaves in command order once its entry write has landed. Write-done pulses
  // of delete and move sequences are not counted, since those start with every queue empty.
  logic [RSP_DEPTH-1:0][2:0]            rsp_status;
  logic [RSP_DEPTH-1:0]                 rsp_wr;
  logic [RSP_DEPTH-1:0][1:0]            rsp_sub;
  logic [NUM_SUB-1:0][RCOUNT_W-1:0]     landed;
  logic                                 sequence_writes;
  logic                                 rsp_push;
  logic                                 rsp_pop;
  logic [NUM_SUB-1:0]                   landed_up;
  logic [NUM_SUB-1:0]                   landed_down;

  assign sequence_writes = (delete_phase == D_INVAL0) | (delete_phase == D_INVAL1)
                         | (delete_phase == D_LAND) | (move_phase != M_IDLE);
  assign rsp_push = dec_valid & dec_rsp_valid;
  assign rsp_pop  = (rsp_count != '0) & (~rsp_wr[0] | (landed[rsp_sub[0]] != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_count <= '0;
    end else begin
      rsp_count <= rsp_count + RCOUNT_W'(rsp_push) - RCOUNT_W'(rsp_pop);
    end
  end

  // The response queue moves only on a push or a pop, and a pop needs a queued response.
  logic response_enable;
  logic response_clk;

  assign response_enable = rsp_push | (rsp_count != '0);

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    for (int i = 0; i < RSP_DEPTH; i++) begin
      if (rsp_push && (32'(rsp_count) - 32'(rsp_pop)) == i) begin
        rsp_status[i] <= dec_rsp_status;
        rsp_wr[i]     <= dec_wr_valid;
        rsp_sub[i]    <= dec_wr_sub;
      end else if (rsp_pop && i < RSP_DEPTH - 1) begin
        rsp_status[i] <= rsp_status[i + 1];
        rsp_wr[i]     <= rsp_wr[i + 1];
        rsp_sub[i]    <= rsp_sub[i + 1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SUB; s++) begin
      landed_up[s]   = mnt_wr_done[s] & ~sequence_writes;
      landed_down[s] = rsp_pop & rsp_wr[0] & (rsp_sub[0] == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
    end else begin
      for (int s = 0; s < NUM_SUB; s++) begin
        landed[s] <= landed[s] + RCOUNT_W'(landed_up[s]) - RCOUNT_W'(landed_down[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lrn_rsp_valid   <= 1'b0;
      event_insert    <= 1'b0;
      event_spill     <= 1'b0;
      event_full      <= 1'b0;
      event_delete    <= 1'b0;
      event_not_found <= 1'b0;
      event_move      <= 1'b0;
      mv_done         <= 1'b0;
      mv_moved        <= 1'b0;
    end else begin
      lrn_rsp_valid   <= rsp_pop;
      event_insert    <= rsp_pop & ((rsp_status[0] == ST_INSERTED) | (rsp_status[0] == ST_INSERTED_CAM));
      event_spill     <= rsp_pop & (rsp_status[0] == ST_INSERTED_CAM);
      event_full      <= rsp_pop & (rsp_status[0] == ST_FULL);
      event_delete    <= rsp_pop & (rsp_status[0] == ST_DELETED);
      event_not_found <= rsp_pop & (rsp_status[0] == ST_NOT_FOUND);
      event_move      <= dec_valid & dec_mv_done & dec_mv_moved;
      mv_done         <= dec_valid & dec_mv_done;
      mv_moved        <= dec_valid & dec_mv_done & dec_mv_moved;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_pop) begin
      lrn_rsp_status <= rsp_status[0];
    end
  end

  // ENGINE IDLE
  assign engine_idle = ~cmd_valid & ~rd_valid & ~cmp_valid & ~dec_valid & ~clear_busy & ~hold_traffic
                     & (delete_phase == D_IDLE) & (move_phase == M_IDLE) & (rsp_count == '0)
                     & ~lrn_rsp_valid & (outstanding == '0) & (&mnt_idle);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < NUM_SUB; s++) begin
        assert (!mnt_valid[s] || mnt_ready[s])
          else $error("insert_engine: maintenance request %0d refused", s);
      end
      assert (!(rsp_push && rsp_count == RCOUNT_W'(RSP_DEPTH) && !rsp_pop))
        else $error("insert_engine: response queue overflow");
    end
  end

endmodule
