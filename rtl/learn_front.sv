// Learning port, move requests, key hashing and the command queue of the insert engine.
module learn_front
  import hte_pkg::*;
#(
  parameter int SOURCE_W = 12
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             rst_n,  // the reset port, for lrn_ready alone
  input  logic                             scan_en,
  input  logic                             hold_traffic,

  // LEARNING PORT
  input  logic                             lrn_valid,
  output logic                             lrn_ready,
  input  logic [1:0]                       lrn_op,
  input  logic [KEY_W-1:0]                 lrn_key,
  input  logic [ACTION_W-1:0]              lrn_action,

  // MOVE REQUESTS
  input  logic                             mv_valid,
  output logic                             mv_ready,
  input  logic [KEY_W-1:0]                 mv_key,
  input  logic [ACTION_W-1:0]              mv_action,
  input  logic [SOURCE_W-1:0]              mv_source,

  // COMMANDS TO THE ENGINE
  output logic                             cmd_valid,
  input  logic                             cmd_ready,
  output logic [1:0]                       cmd_op,
  output logic [KEY_W-1:0]                 cmd_key,
  output logic [ACTION_W-1:0]              cmd_action,
  output logic [NUM_SUB-1:0][BUCKET_W-1:0] cmd_bucket,
  output logic [SOURCE_W-1:0]              cmd_source,
  output logic                             lrn_pending,
  output logic                             lrn_offered,
  output logic                             lrn_in_front
);

  // Command codes towards the engine
  localparam logic [1:0] CMD_INSERT = 2'd0;
  localparam logic [1:0] CMD_DELETE = 2'd1;
  localparam logic [1:0] CMD_BAD    = 2'd2;
  localparam logic [1:0] CMD_MOVE   = 2'd3;

  typedef struct packed {
    logic [1:0]                       op;
    logic [KEY_W-1:0]                 key;
    logic [ACTION_W-1:0]              action;
    logic [NUM_SUB-1:0][BUCKET_W-1:0] bucket;
    logic [SOURCE_W-1:0]              source;
  } command_t;

  // PORT STAGE
  // Every learning input goes straight into a flop, and lrn_ready comes from a flop, so that
  // the learning unit's share of the cycle holds at 750 ps. A command waits here for one cycle
  // and then enters the input stage. lrn_ready for the next cycle counts the commands in all
  // three places, so that at most two are in flight, as before.
  logic                p_valid;
  logic [1:0]          p_op;
  logic [KEY_W-1:0]    p_key;
  logic [ACTION_W-1:0] p_action;
  logic                ready_q;
  logic                hold_q;
  logic                take_learn;
  logic                drain;
  logic                p_next;
  logic                in_next;
  logic [1:0]          queue_next;
  logic [2:0]          flight_next;

  // INPUT STAGE
  logic                in_valid;
  logic [1:0]          in_op;
  logic [KEY_W-1:0]    in_key;
  logic [ACTION_W-1:0] in_action;
  logic [SOURCE_W-1:0] in_source;
  logic                take_move;
  logic [1:0]          queue_count;
  logic                queue_empty;
  logic                pop;

  // ready_q is cleared by the synchronous reset, so only the port's own assertion needs a gate.
  // It comes from the port and not from the core's reset net, whose buffer tree is too slow.
  assign lrn_ready  = rst_n & ready_q;
  assign take_learn = lrn_valid & lrn_ready;

  // The port stage drains on the hold seen one cycle late, the same cycle by which lrn_ready
  // falls. A command taken in the last cycle before a hold therefore moves on into the input
  // stage and waits in the queue, and the port stage never holds one while lrn_ready is high.
  assign drain = p_valid & ~rst & ~hold_q;

  assign queue_empty = ~in_valid & (queue_count == 2'd0);
  assign mv_ready    = ~rst & ~hold_traffic & ~lrn_offered & ~p_valid & queue_empty;
  assign take_move   = mv_valid & mv_ready;

  assign p_next      = take_learn | (p_valid & ~drain);
  assign in_next     = drain | take_move;
  assign queue_next  = queue_count + {1'b0, in_valid} - {1'b0, pop};
  assign flight_next = {2'b00, p_next} + {2'b00, in_next} + {1'b0, queue_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid     <= 1'b0;
      ready_q     <= 1'b0;
      hold_q      <= 1'b1;
      lrn_offered <= 1'b0;
    end else begin
      p_valid     <= p_next;
      ready_q     <= ~hold_traffic & (flight_next < 3'd2);
      hold_q      <= hold_traffic;
      lrn_offered <= lrn_valid;
    end
  end

  // The port stage loads while ready_q is high, a superset of lrn_ready.
  logic port_clk;

  clock_gate u_gate_port (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (lrn_ready) begin
      p_op     <= lrn_op;
      p_key    <= lrn_key;
      p_action <= lrn_action;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_next;
    end
  end

  // The input stage loads from a full port stage or from a move request.
  logic input_enable;
  logic input_clk;

  assign input_enable = p_valid | mv_valid;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (drain) begin
      in_key    <= p_key;
      in_action <= p_action;
      in_source <= '0;
      case (p_op)
        OP_INSERT: in_op <= CMD_INSERT;
        OP_DELETE: in_op <= CMD_DELETE;
        default:   in_op <= CMD_BAD;
      endcase
    end else if (take_move) begin
      in_key    <= mv_key;
      in_action <= mv_action;
      in_source <= mv_source;
      in_op     <= CMD_MOVE;
    end
  end

  // HASH
  command_t incoming;

  always_comb begin
    incoming.op     = in_op;
    incoming.key    = in_key;
    incoming.action = in_action;
    incoming.source = in_source;
    for (int s = 0; s < NUM_SUB; s++) begin
      incoming.bucket[s] = bucket_hash(s, in_key);
    end
  end

  // COMMAND QUEUE
  // The two entries are registers of their own, since they load on different clocks.
  command_t queue_head;
  command_t queue_tail;

  assign cmd_valid = queue_count != 2'd0;
  assign pop       = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : incoming;
    end else if (in_valid && queue_count == 2'd0) begin
      queue_head <= incoming;
    end
  end

  // The second entry loads only behind a first one. The enable leaves out the pop, which comes
  // from the engine's cmd_ready.
  logic tail_enable;
  logic tail_clk;

  assign tail_enable = in_valid & (queue_count == 2'd1);

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (in_valid && queue_count == 2'd1 && !pop) begin
      queue_tail <= incoming;
    end
  end

  assign cmd_op     = queue_head.op;
  assign cmd_key    = queue_head.key;
  assign cmd_action = queue_head.action;
  assign cmd_bucket = queue_head.bucket;
  assign cmd_source = queue_head.source;

  // PENDING LEARNING COMMANDS
  // A learning command offered at the port is seen one cycle late, from lrn_offered.
  assign lrn_in_front = p_valid | (in_valid & (in_op != CMD_MOVE));

  assign lrn_pending = lrn_offered
                     | p_valid
                     | (in_valid & (in_op != CMD_MOVE))
                     | ((queue_count != 2'd0) & (queue_head.op != CMD_MOVE))
                     | (queue_count == 2'd2);

endmodule
