// Colne-HTE flow table slice: d-left sub-tables, overflow CAM, maintenance engine and test logic.
module colne_hte
  import hte_pkg::*;
#(
  parameter int CAM_DEPTH = 40
) (
  // CLOCKS AND RESETS
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                tck,
  input  logic                trst_n,

  // LOOKUP REQUEST
  input  logic                lkp_valid,
  input  logic [KEY_W-1:0]    lkp_key,
  input  logic [TAG_W-1:0]    lkp_tag,

  // LOOKUP RESULT
  output logic                res_valid,
  output logic [TAG_W-1:0]    res_tag,
  output logic                res_hit,
  output logic [ACTION_W-1:0] res_action,

  // LEARNING PORT
  input  logic                lrn_valid,
  output logic                lrn_ready,
  input  logic [1:0]          lrn_op,
  input  logic [KEY_W-1:0]    lrn_key,
  input  logic [ACTION_W-1:0] lrn_action,
  output logic                lrn_rsp_valid,
  output logic [2:0]          lrn_rsp_status,

  // APB
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // TAP
  input  logic                tap_tms,
  input  logic                tap_tdi,
  output logic                tap_tdo,

  // SCAN
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  localparam int CAM_GROUPS = 4;
  localparam int CAM_INDEX_W = $clog2(CAM_DEPTH);

  logic       rebal_en;
  logic [7:0] rebal_idle;
  logic       counter_clear;

  logic rst;
  logic apb_rst;
  logic scan_mode;

  // RESETS
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // BIST CONTROL
  logic         bist_run_tck;
  logic         bist_run;
  logic         bist_busy;
  logic         bist_active;
  logic [7:0]   bist_addr;
  logic         bist_we;
  logic         bist_re;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic [1:0]   bist_wmask;
  logic [15:0]  entry_fail;
  logic [3:0]   count_fail;
  logic         bist_done;
  logic         bist_end;
  logic [31:0]  bist_cycles;
  logic [172:0] bist_status;

  // The BIST run level is synchronized through a core reset too, so that a level left set after
  // a run does not look like a new rising edge when the reset ends.
  sync_2ff #(.WIDTH(1)) u_bist_run_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (bist_run_tck),
    .q   (bist_run)
  );

  mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bist_run    (bist_run),
    .bist_active (bist_active),
    .bist_addr   (bist_addr),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_wmask  (bist_wmask),
    .bist_busy   (bist_busy),
    .entry_fail  (entry_fail),
    .count_fail  (count_fail),
    .bist_done   (bist_done),
    .bist_end    (bist_end),
    .bist_cycles (bist_cycles),
    .bist_status (bist_status)
  );

  // TABLE CLEAR
  // The clear starts one cycle after the core reset ends and again after every BIST run.
  logic rst_q;
  logic init_start;
  logic sub_init_busy [NUM_SUB];
  logic count_init_busy;
  logic init_busy;
  logic hold_traffic;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign init_start = (rst_q & ~rst) | bist_end;

  assign init_busy = sub_init_busy[0] | sub_init_busy[1] | sub_init_busy[2] | sub_init_busy[3]
                   | count_init_busy;

  assign hold_traffic = init_busy | bist_active;

  // LOOKUP FRONT END
  logic                                 l1_valid;
  logic [TAG_W-1:0]                     l1_tag;
  logic [NUM_SUB-1:0][BUCKET_W-1:0]     l1_bucket;
  logic [NUM_SUB-1:0][KEY_W-1:0]        l1_key_sub;
  logic [CAM_GROUPS-1:0][KEY_W-1:0]     l1_key_cam;

  lookup_front #(.CAM_GROUPS(CAM_GROUPS)) u_lookup (
    .clk        (clk),
    .rst        (rst),
    .lkp_valid  (lkp_valid),
    .lkp_key    (lkp_key),
    .lkp_tag    (lkp_tag),
    .l1_valid   (l1_valid),
    .l1_tag     (l1_tag),
    .l1_bucket  (l1_bucket),
    .l1_key_sub (l1_key_sub),
    .l1_key_cam (l1_key_cam)
  );

  // SUB-TABLES
  logic [NUM_SUB-1:0]                sub_l4_hit;
  logic [NUM_SUB-1:0][ACTION_W-1:0]  sub_l4_action;
  logic [NUM_SUB-1:0]                mnt_valid;
  logic [NUM_SUB-1:0]                mnt_ready;
  logic [NUM_SUB-1:0]                mnt_write;
  logic [NUM_SUB-1:0][BUCKET_W-1:0]  mnt_bucket;
  logic [NUM_SUB-1:0]                mnt_slot;
  entry_t [NUM_SUB-1:0]              mnt_entry;
  logic [NUM_SUB-1:0][KEY_W-1:0]     mnt_key;
  logic [NUM_SUB-1:0]                mnt_wr_done;
  logic [NUM_SUB-1:0]                mnt_rd_done;
  logic [NUM_SUB-1:0][NUM_SLOT-1:0]  mnt_rd_match;
  logic [NUM_SUB-1:0][NUM_SLOT-1:0]  mnt_rd_used;
  entry_t [NUM_SUB-1:0]              mnt_rd_entry;
  logic [NUM_SUB-1:0]                mnt_idle;

  subtable #(.SUB(0)) u_sub0 (
    .clk          (clk),
    .rst          (rst),
    .l1_valid     (l1_valid),
    .l1_bucket    (l1_bucket[0]),
    .l1_key       (l1_key_sub[0]),
    .l4_hit       (sub_l4_hit[0]),
    .l4_action    (sub_l4_action[0]),
    .mnt_valid    (mnt_valid[0]),
    .mnt_ready    (mnt_ready[0]),
    .mnt_write    (mnt_write[0]),
    .mnt_bucket   (mnt_bucket[0]),
    .mnt_slot     (mnt_slot[0]),
    .mnt_entry    (mnt_entry[0]),
    .mnt_key      (mnt_key[0]),
    .mnt_wr_done  (mnt_wr_done[0]),
    .mnt_rd_done  (mnt_rd_done[0]),
    .mnt_rd_match (mnt_rd_match[0]),
    .mnt_rd_used  (mnt_rd_used[0]),
    .mnt_rd_entry (mnt_rd_entry[0]),
    .mnt_idle     (mnt_idle[0]),
    .init_start   (init_start),
    .init_busy    (sub_init_busy[0]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (entry_fail[3:0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  subtable #(.SUB(1)) u_sub1 (
    .clk          (clk),
    .rst          (rst),
    .l1_valid     (l1_valid),
    .l1_bucket    (l1_bucket[1]),
    .l1_key       (l1_key_sub[1]),
    .l4_hit       (sub_l4_hit[1]),
    .l4_action    (sub_l4_action[1]),
    .mnt_valid    (mnt_valid[1]),
    .mnt_ready    (mnt_ready[1]),
    .mnt_write    (mnt_write[1]),
    .mnt_bucket   (mnt_bucket[1]),
    .mnt_slot     (mnt_slot[1]),
    .mnt_entry    (mnt_entry[1]),
    .mnt_key      (mnt_key[1]),
    .mnt_wr_done  (mnt_wr_done[1]),
    .mnt_rd_done  (mnt_rd_done[1]),
    .mnt_rd_match (mnt_rd_match[1]),
    .mnt_rd_used  (mnt_rd_used[1]),
    .mnt_rd_entry (mnt_rd_entry[1]),
    .mnt_idle     (mnt_idle[1]),
    .init_start   (init_start),
    .init_busy    (sub_init_busy[1]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (entry_fail[7:4]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  subtable #(.SUB(2)) u_sub2 (
    .clk          (clk),
    .rst          (rst),
    .l1_valid     (l1_valid),
    .l1_bucket    (l1_bucket[2]),
    .l1_key       (l1_key_sub[2]),
    .l4_hit       (sub_l4_hit[2]),
    .l4_action    (sub_l4_action[2]),
    .mnt_valid    (mnt_valid[2]),
    .mnt_ready    (mnt_ready[2]),
    .mnt_write    (mnt_write[2]),
    .mnt_bucket   (mnt_bucket[2]),
    .mnt_slot     (mnt_slot[2]),
    .mnt_entry    (mnt_entry[2]),
    .mnt_key      (mnt_key[2]),
    .mnt_wr_done  (mnt_wr_done[2]),
    .mnt_rd_done  (mnt_rd_done[2]),
    .mnt_rd_match (mnt_rd_match[2]),
    .mnt_rd_used  (mnt_rd_used[2]),
    .mnt_rd_entry (mnt_rd_entry[2]),
    .mnt_idle     (mnt_idle[2]),
    .init_start   (init_start),
    .init_busy    (sub_init_busy[2]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (entry_fail[11:8]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  subtable #(.SUB(3)) u_sub3 (
    .clk          (clk),
    .rst          (rst),
    .l1_valid     (l1_valid),
    .l1_bucket    (l1_bucket[3]),
    .l1_key       (l1_key_sub[3]),
    .l4_hit       (sub_l4_hit[3]),
    .l4_action    (sub_l4_action[3]),
    .mnt_valid    (mnt_valid[3]),
    .mnt_ready    (mnt_ready[3]),
    .mnt_write    (mnt_write[3]),
    .mnt_bucket   (mnt_bucket[3]),
    .mnt_slot     (mnt_slot[3]),
    .mnt_entry    (mnt_entry[3]),
    .mnt_key      (mnt_key[3]),
    .mnt_wr_done  (mnt_wr_done[3]),
    .mnt_rd_done  (mnt_rd_done[3]),
    .mnt_rd_match (mnt_rd_match[3]),
    .mnt_rd_used  (mnt_rd_used[3]),
    .mnt_rd_entry (mnt_rd_entry[3]),
    .mnt_idle     (mnt_idle[3]),
    .init_start   (init_start),
    .init_busy    (sub_init_busy[3]),
    .bist_busy    (bist_busy),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (entry_fail[15:12]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en)
  );

  // OVERFLOW CAM
  logic                    cam_l4_hit;
  logic [ACTION_W-1:0]     cam_l4_action;
  logic                    cw_valid;
  logic [CAM_INDEX_W-1:0]  cw_index;
  entry_t                  cw_entry;
  logic [CAM_DEPTH-1:0]    clr_mask;
  logic                    cs_start;
  logic [KEY_W-1:0]        cs_key;
  logic                    cs_done;
  logic [CAM_DEPTH-1:0]    cs_match;
  logic [CAM_INDEX_W-1:0]  cam_rd_index;
  logic                    cam_rd_changed;
  entry_t                  cam_rd_entry;
  logic                    cam_free_valid;
  logic [CAM_INDEX_W-1:0]  cam_free_index;
  logic [CAM_DEPTH-1:0]    cam_valid_vec;
  logic [7:0]              cam_used;

  cam #(.CAM_DEPTH(CAM_DEPTH), .CAM_GROUPS(CAM_GROUPS)) u_cam (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .l1_valid   (l1_valid),
    .l1_key_cam (l1_key_cam),
    .l4_hit     (cam_l4_hit),
    .l4_action  (cam_l4_action),
    .cw_valid   (cw_valid),
    .cw_index   (cw_index),
    .cw_entry   (cw_entry),
    .clr_mask   (clr_mask),
    .cs_start   (cs_start),
    .cs_key     (cs_key),
    .cs_done    (cs_done),
    .cs_match   (cs_match),
    .rd_index   (cam_rd_index),
    .rd_changed (cam_rd_changed),
    .rd_entry   (cam_rd_entry),
    .free_valid (cam_free_valid),
    .free_index (cam_free_index),
    .valid_vec  (cam_valid_vec),
    .used_count (cam_used)
  );

  // RESULT MERGE
  logic event_lookup;
  logic event_hit;

  result_merge u_merge (
    .clk           (clk),
    .rst           (rst),
    .l1_valid      (l1_valid),
    .l1_tag        (l1_tag),
    .hold_traffic  (hold_traffic),
    .sub_l4_hit    (sub_l4_hit),
    .sub_l4_action (sub_l4_action),
    .cam_l4_hit    (cam_l4_hit),
    .cam_l4_action (cam_l4_action),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_action    (res_action),
    .event_lookup  (event_lookup),
    .event_hit     (event_hit)
  );

  // MAINTENANCE ENGINE
  localparam int SOURCE_W = 12;

  logic                             mv_valid;
  logic                             mv_ready;
  logic [KEY_W-1:0]                 mv_key;
  logic [ACTION_W-1:0]              mv_action;
  logic [SOURCE_W-1:0]              mv_source;
  logic                             cmd_valid;
  logic                             cmd_ready;
  logic [1:0]                       cmd_op;
  logic [KEY_W-1:0]                 cmd_key;
  logic [ACTION_W-1:0]              cmd_action;
  logic [NUM_SUB-1:0][BUCKET_W-1:0] cmd_bucket;
  logic [SOURCE_W-1:0]              cmd_source;
  logic                             lrn_pending;
  logic                             lrn_offered;
  logic                             lrn_in_front;
  logic                             mv_abandon;
  logic                             cam_full;
  logic                             engine_idle;
  logic                             mv_done;
  logic                             mv_moved;
  logic                             scan_req;
  logic [1:0]                       scan_sub;
  logic [COUNT_ADDR_W-1:0]          scan_addr;
  logic                             scan_valid;
  logic [COUNT_DATA_W-1:0]          scan_word;
  logic                             mr_req;
  logic [1:0]                       mr_sub;
  logic [BUCKET_W-1:0]              mr_bucket;
  logic                             mr_done;
  entry_t                           mr_entry;
  logic                             event_insert;
  logic                             event_spill;
  logic                             event_full;
  logic                             event_delete;
  logic                             event_not_found;
  logic                             event_move;

  learn_front #(.SOURCE_W(SOURCE_W)) u_learn (
    .clk          (clk),
    .rst          (rst),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold_traffic (hold_traffic),
    .lrn_valid    (lrn_valid),
    .lrn_ready    (lrn_ready),
    .lrn_op       (lrn_op),
    .lrn_key      (lrn_key),
    .lrn_action   (lrn_action),
    .mv_valid     (mv_valid),
    .mv_ready     (mv_ready),
    .mv_key       (mv_key),
    .mv_action    (mv_action),
    .mv_source    (mv_source),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_key      (cmd_key),
    .cmd_action   (cmd_action),
    .cmd_bucket   (cmd_bucket),
    .cmd_source   (cmd_source),
    .lrn_pending  (lrn_pending),
    .lrn_offered  (lrn_offered),
    .lrn_in_front (lrn_in_front)
  );

  insert_engine #(.CAM_DEPTH(CAM_DEPTH), .SOURCE_W(SOURCE_W)) u_engine (
    .clk             (clk),
    .rst             (rst),
    .hold_traffic    (hold_traffic),
    .init_start      (init_start),
    .init_busy       (count_init_busy),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_action      (cmd_action),
    .cmd_bucket      (cmd_bucket),
    .cmd_source      (cmd_source),
    .lrn_pending     (lrn_pending),
    .mv_abandon      (mv_abandon),
    .lrn_rsp_valid   (lrn_rsp_valid),
    .lrn_rsp_status  (lrn_rsp_status),
    .mnt_valid       (mnt_valid),
    .mnt_ready       (mnt_ready),
    .mnt_write       (mnt_write),
    .mnt_bucket      (mnt_bucket),
    .mnt_slot        (mnt_slot),
    .mnt_entry       (mnt_entry),
    .mnt_key         (mnt_key),
    .mnt_wr_done     (mnt_wr_done),
    .mnt_rd_done     (mnt_rd_done),
    .mnt_rd_match    (mnt_rd_match),
    .mnt_rd_entry    (mnt_rd_entry),
    .mnt_idle        (mnt_idle),
    .cw_valid        (cw_valid),
    .cw_index        (cw_index),
    .cw_entry        (cw_entry),
    .clr_mask        (clr_mask),
    .cs_start        (cs_start),
    .cs_key          (cs_key),
    .cs_done         (cs_done),
    .cs_match        (cs_match),
    .cam_full        (cam_full),
    .engine_idle     (engine_idle),
    .mv_done         (mv_done),
    .mv_moved        (mv_moved),
    .scan_req        (scan_req),
    .scan_sub        (scan_sub),
    .scan_addr       (scan_addr),
    .scan_valid      (scan_valid),
    .scan_word       (scan_word),
    .mr_req          (mr_req),
    .mr_sub          (mr_sub),
    .mr_bucket       (mr_bucket),
    .mr_done         (mr_done),
    .mr_entry        (mr_entry),
    .event_insert    (event_insert),
    .event_spill     (event_spill),
    .event_full      (event_full),
    .event_delete    (event_delete),
    .event_not_found (event_not_found),
    .event_move      (event_move),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_addr       (bist_addr),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_wmask      (bist_wmask),
    .count_fail      (count_fail),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en)
  );

  rebalancer #(.CAM_DEPTH(CAM_DEPTH), .SOURCE_W(SOURCE_W)) u_rebal (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rebal_en       (rebal_en),
    .rebal_idle     (rebal_idle),
    .lrn_offered    (lrn_offered),
    .lrn_in_front   (lrn_in_front),
    .engine_idle    (engine_idle),
    .bist_active    (bist_active),
    .cam_valid_vec  (cam_valid_vec),
    .cam_rd_index   (cam_rd_index),
    .cam_rd_changed (cam_rd_changed),
    .cam_rd_entry   (cam_rd_entry),
    .scan_req       (scan_req),
    .scan_sub       (scan_sub),
    .scan_addr      (scan_addr),
    .scan_valid     (scan_valid),
    .scan_word      (scan_word),
    .mr_req         (mr_req),
    .mr_sub         (mr_sub),
    .mr_bucket      (mr_bucket),
    .mr_done        (mr_done),
    .mr_entry       (mr_entry),
    .mv_valid       (mv_valid),
    .mv_ready       (mv_ready),
    .mv_key         (mv_key),
    .mv_action      (mv_action),
    .mv_source      (mv_source),
    .mv_done        (mv_done),
    .mv_moved       (mv_moved),
    .mv_abandon     (mv_abandon)
  );

  // APB REGISTERS

  apb_regs u_apb (
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .event_lookup    (event_lookup),
    .event_hit       (event_hit),
    .event_insert    (event_insert),
    .event_spill     (event_spill),
    .event_full      (event_full),
    .event_delete    (event_delete),
    .event_not_found (event_not_found),
    .event_move      (event_move),
    .init_busy       (init_busy),
    .bist_active     (bist_active),
    .cam_full        (cam_full),
    .cam_used        (cam_used),
    .bist_cycles     (bist_cycles),
    .rebal_en        (rebal_en),
    .rebal_idle      (rebal_idle),
    .counter_clear   (counter_clear)
  );

  // TAP
  tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_mode   (scan_mode),
    .bist_run    (bist_run_tck),
    .bist_done   (bist_done),
    .bist_status (bist_status)
  );

  // SCAN PORTS
  // The chains are stitched after placement; these outputs are rewired to the chain ends then.
  assign scan_out = '0;

endmodule
