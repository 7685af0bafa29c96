// March C- controller for the twenty macros, with a count-macro mask element and per-macro results.
module mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bist_run,      // already synchronized into clk

  // COLLAR CONTROL
  output logic         bist_active,
  output logic [7:0]   bist_addr,
  output logic         bist_we,
  output logic         bist_re,
  output logic         bist_data,
  output logic         bist_check,
  output logic         bist_expect,
  output logic [1:0]   bist_wmask,    // count macros: write mask halves 63:32 and 31:0 open
  output logic         bist_busy,     // registered: a run, or commands still on their way
  input  logic [15:0]  entry_fail,
  input  logic [3:0]   count_fail,

  // RESULTS
  output logic         bist_done,
  output logic         bist_end,
  output logic [31:0]  bist_cycles,
  output logic [172:0] bist_status
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  // A read issued at edge t is compared in the collar and returns as a fail flag at edge
  // t+3, so its address travels through three stages here.
  localparam int RESULT_DELAY = 3;

  state_t       state_q;
  logic         armed_q;
  logic [2:0]   element_q;
  logic [7:0]   address_q;
  logic [2:0]   op_q;
  logic [1:0]   drain_q;

  logic         active_q;
  logic         end_q;
  logic         done_q;
  logic [31:0]  cycles_q;

  logic [7:0]   command_addr_q;
  logic         command_we_q;
  logic         command_re_q;
  logic         command_data_q;
  logic         command_expect_q;
  logic [1:0]   command_wmask_q;

  logic [RESULT_DELAY-1:0] result_check_q;
  logic [7:0]              result_addr_q [RESULT_DELAY];

  logic [15:0]  entry_flag_q;
  logic [7:0]   entry_first_q [16];
  logic [3:0]   count_flag_q;
  logic [5:0]   count_first_q [4];

  logic         start;
  logic         abort;
  logic         mask_element;
  logic         descending;
  logic [2:0]   final_op;
  logic         last_address_op;
  logic         last_address;
  logic         last_op;
  logic         op_write;
  logic         op_data;
  logic         op_expect;
  logic [1:0]   op_wmask;
  logic [2:0]   next_element;
  logic         collect;

  logic         run_enable;
  logic         run_clock_enable;
  logic         result_enable;
  logic [RESULT_DELAY-2:0] run_history_q;
  logic         busy_q;
  logic         run_clk;
  logic         result_clk;

  // MARCH SEQUENCE
  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 down.
  // Odd elements write ones and read zeros, even elements the reverse.
  // Element 6 tests the count macros' write mask on addresses 0 to 63, six operations an
  // address: w0, w1 with 63:32 closed, read, w0, w1 with 31:0 closed, read. Each read expects
  // ones in the open half and zeros in the closed one, so a mask bit that always writes and
  // one that never writes both fail. The entry macros have no mask and read all ones there.
  assign mask_element = (element_q == 3'd6);
  assign descending   = (element_q >= 3'd3) && !mask_element;
  assign next_element = element_q + 3'd1;

  always_comb begin
    case (element_q)
      3'd0, 3'd5: final_op = 3'd0;
      3'd6:       final_op = 3'd5;
      default:    final_op = 3'd1;
    endcase
  end

  assign last_address_op = (op_q == final_op);
  assign last_address    = mask_element ? (address_q == 8'd63)
                         : descending   ? (address_q == 8'd0)
                         :                (address_q == 8'd255);
  assign last_op         = mask_element && last_address && last_address_op;

  always_comb begin
    if (mask_element) begin
      op_write  = (op_q != 3'd2) && (op_q != 3'd5);
      op_data   = (op_q == 3'd1) || (op_q == 3'd4);
      op_expect = 1'b1;
      case (op_q)
        3'd1, 3'd2: op_wmask = 2'b01;
        3'd4, 3'd5: op_wmask = 2'b10;
        default:    op_wmask = 2'b11;
      endcase
    end else begin
      op_write  = (element_q == 3'd0) || ((op_q == 3'd1) && (element_q != 3'd5));
      op_data   = element_q[0];
      op_expect = !element_q[0];
      op_wmask  = 2'b11;
    end
  end

  assign start   = (state_q == STATE_IDLE) && bist_run && armed_q;
  assign abort   = ((state_q == STATE_RUN) || (state_q == STATE_DRAIN)) && !bist_run;
  assign collect = (state_q == STATE_RUN) || (state_q == STATE_DRAIN);

  // CLOCK GATES
  // The sequencer, the commands and the run length change only in a run, at its start and in a
  // reset. A command passes RESULT_DELAY more stages, in the collars and in the result alignment
  // here, so those keep their clock for as many edges after the last edge at which a command
  // could change. The collars take that enable from a flop, as it crosses the die.
  assign run_enable       = rst | start | (state_q != STATE_IDLE);
  assign run_clock_enable = run_enable | busy_q;
  assign result_enable    = rst | start | (collect & result_check_q[RESULT_DELAY-1]);

  always_ff @(posedge clk) begin
    run_history_q <= {run_history_q[RESULT_DELAY-3:0], run_enable};
    busy_q        <= run_enable | (|run_history_q);
  end

  assign bist_busy = busy_q;

  clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // SEQUENCER
  always_ff @(posedge run_clk) begin
    if (rst) begin
      state_q   <= STATE_IDLE;
      element_q <= 3'd0;
      address_q <= 8'd0;
      op_q      <= 3'd0;
      drain_q   <= 2'd0;
      active_q  <= 1'b0;
      end_q     <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      end_q <= 1'b0;

      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q   <= STATE_RUN;
            element_q <= 3'd0;
            address_q <= 8'd0;
            op_q      <= 3'd0;
            active_q  <= 1'b1;
            done_q    <= 1'b0;
          end
        end

        STATE_RUN: begin
          if (abort) begin
            state_q <= STATE_FINISH;
            end_q   <= 1'b1;
          end else if (last_op) begin
            state_q <= STATE_DRAIN;
            drain_q <= 2'd0;
          end else if (!last_address_op) begin
            op_q <= op_q + 3'd1;
          end else begin
            op_q <= 3'd0;
            if (last_address) begin
              element_q <= next_element;
              address_q <= ((next_element >= 3'd3) && (next_element <= 3'd5)) ? 8'd255 : 8'd0;
            end else if (descending) begin
              address_q <= address_q - 8'd1;
            end else begin
              address_q <= address_q + 8'd1;
            end
          end
        end

        STATE_DRAIN: begin
          if (abort) begin
            state_q <= STATE_FINISH;
            end_q   <= 1'b1;
          end else if (drain_q == 2'(RESULT_DELAY)) begin
            state_q <= STATE_FINISH;
            end_q   <= 1'b1;
            done_q  <= 1'b1;
          end else begin
            drain_q <= drain_q + 2'd1;
          end
        end

        default: begin
          // bist_active stays high through the end pulse so that the hold on traffic
          // overlaps the clear that bist_end starts.
          state_q  <= STATE_IDLE;
          active_q <= 1'b0;
        end
      endcase
    end
  end

  // ARMING
  // The arm state has no reset, so that a core reset after a run has ended starts no new run
  // while BIST_RUN is still set. It is cleared by the end of a run with BIST_RUN still high,
  // which is a normal end, and set again while BIST_RUN is low. A core reset during a run
  // leaves it set, and the run starts again.
  always_ff @(posedge clk) begin
    if (!bist_run) begin
      armed_q <= 1'b1;
    end else if (end_q) begin
      armed_q <= 1'b0;
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge run_clk) begin
    if (rst) begin
      command_addr_q   <= 8'd0;
      command_we_q     <= 1'b0;
      command_re_q     <= 1'b0;
      command_data_q   <= 1'b0;
      command_expect_q <= 1'b0;
      command_wmask_q  <= 2'b11;
    end else if ((state_q == STATE_RUN) && !abort) begin
      command_addr_q   <= address_q;
      command_we_q     <= op_write;
      command_re_q     <= !op_write;
      command_data_q   <= op_data;
      command_expect_q <= op_expect;
      command_wmask_q  <= op_wmask;
    end else begin
      command_we_q <= 1'b0;
      command_re_q <= 1'b0;
    end
  end

  assign bist_active = active_q;
  assign bist_addr   = command_addr_q;
  assign bist_we     = command_we_q;
  assign bist_re     = command_re_q;
  assign bist_data   = command_data_q;
  assign bist_check  = command_re_q;
  assign bist_expect = command_expect_q;
  assign bist_wmask  = command_wmask_q;

  // RESULT ALIGNMENT
  always_ff @(posedge run_clk) begin
    if (rst || start) begin
      result_check_q <= '0;
    end else begin
      result_check_q <= {result_check_q[RESULT_DELAY-2:0], command_re_q};
    end
  end

  always_ff @(posedge run_clk) begin
    result_addr_q[0] <= command_addr_q;
    for (int i = 1; i < RESULT_DELAY; i++) begin
      result_addr_q[i] <= result_addr_q[i-1];
    end
  end

  // FAIL FLAGS AND FIRST FAILING ADDRESSES
  always_ff @(posedge result_clk) begin
    if (rst || start) begin
      entry_flag_q <= '0;
      count_flag_q <= '0;
      for (int m = 0; m < 16; m++) begin
        entry_first_q[m] <= 8'd0;
      end
      for (int c = 0; c < 4; c++) begin
        count_first_q[c] <= 6'd0;
      end
    end else if (collect && result_check_q[RESULT_DELAY-1]) begin
      for (int m = 0; m < 16; m++) begin
        if (entry_fail[m] && !entry_flag_q[m]) begin
          entry_flag_q[m]  <= 1'b1;
          entry_first_q[m] <= result_addr_q[RESULT_DELAY-1];
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (count_fail[c] && !count_flag_q[c]) begin
          count_flag_q[c]  <= 1'b1;
          count_first_q[c] <= result_addr_q[RESULT_DELAY-1][5:0];
        end
      end
    end
  end

  // RUN LENGTH
  always_ff @(posedge run_clk) begin
    if (rst || start) begin
      cycles_q <= 32'd0;
    end else if (active_q) begin
      cycles_q <= cycles_q + 32'd1;
    end
  end

  assign bist_done   = done_q;
  assign bist_end    = end_q;
  assign bist_cycles = cycles_q;

  // STATUS REGISTER ORDER
  always_comb begin
    bist_status[0] = done_q;
    for (int m = 0; m < 16; m++) begin
      bist_status[1 + 9 * m]      = entry_flag_q[m];
      bist_status[2 + 9 * m +: 8] = entry_first_q[m];
    end
    for (int c = 0; c < 4; c++) begin
      bist_status[145 + 7 * c]      = count_flag_q[c];
      bist_status[146 + 7 * c +: 6] = count_first_q[c];
    end
  end

endmodule
