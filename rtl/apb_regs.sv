// APB register slave with a four-phase handshake into the core clock domain.
module apb_regs (
  // APB SIDE
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        event_lookup,
  input  logic        event_hit,
  input  logic        event_insert,
  input  logic        event_spill,
  input  logic        event_full,
  input  logic        event_delete,
  input  logic        event_not_found,
  input  logic        event_move,
  input  logic        init_busy,
  input  logic        bist_active,
  input  logic        cam_full,
  input  logic [7:0]  cam_used,
  input  logic [31:0] bist_cycles,
  output logic        rebal_en,
  output logic [7:0]  rebal_idle,
  output logic        counter_clear
);

  localparam logic [31:0] ID_VALUE    = 32'h4854_4501;
  localparam int          COUNTERS    = 8;
  localparam int          COUNTER_LOW = 4;   // bits clocked on every event

  // Register word indexes (offset / 4)
  localparam logic [9:0] INDEX_ID            = 10'h000;
  localparam logic [9:0] INDEX_CTRL          = 10'h001;
  localparam logic [9:0] INDEX_REBAL_IDLE    = 10'h002;
  localparam logic [9:0] INDEX_STATUS        = 10'h003;
  localparam logic [9:0] INDEX_COUNTER_FIRST = 10'h004;
  localparam logic [9:0] INDEX_COUNTER_LAST  = 10'h00B;
  localparam logic [9:0] INDEX_COUNTER_CLEAR = 10'h00C;
  localparam logic [9:0] INDEX_BIST_CYCLES   = 10'h00D;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_COMPLETE
  } apb_state_t;

  // PCLK DOMAIN

  apb_state_t  apb_state_q;
  logic        request_q;
  logic [11:0] hold_addr_q;
  logic [7:0]  hold_wdata_q;  // no register uses more bits
  logic        hold_write_q;
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        ack_pclk;
  logic        core_reset_pclk;

  logic        acknowledge_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  // These two synchronizers have no reset so that they track the other domain through an
  // APB reset; a transfer after presetn then sees the true acknowledge and core state.
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (acknowledge_q),
    .q   (ack_pclk)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_reset_pclk)
  );

  // REQUEST SIDE
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_state_q <= APB_IDLE;
      request_q   <= 1'b0;
      prdata_q    <= 32'd0;
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
    end else begin
      case (apb_state_q)
        APB_IDLE: begin
          if (apb_psel && !ack_pclk) begin
            if (core_reset_pclk) begin
              if (apb_penable) begin
                apb_state_q <= APB_COMPLETE;
                prdata_q    <= 32'd0;
                pready_q    <= 1'b1;
                pslverr_q   <= 1'b1;
              end
            end else begin
              apb_state_q <= APB_WAIT;
              request_q   <= 1'b1;
            end
          end
        end

        APB_WAIT: begin
          if (apb_penable && ack_pclk) begin
            apb_state_q <= APB_COMPLETE;
            request_q   <= 1'b0;
            prdata_q    <= response_data_q;
            pready_q    <= 1'b1;
            pslverr_q   <= response_error_q;
          end else if (apb_penable && core_reset_pclk) begin
            apb_state_q <= APB_COMPLETE;
            request_q   <= 1'b0;
            prdata_q    <= 32'd0;
            pready_q    <= 1'b1;
            pslverr_q   <= 1'b1;
          end
        end

        default: begin
          apb_state_q <= APB_IDLE;
          pready_q    <= 1'b0;
          pslverr_q   <= 1'b0;
        end
      endcase
    end
  end

  // The held request has no reset: the core may be sampling it when presetn falls, so it
  // changes only when a new request is raised.
  always_ff @(posedge pclk) begin
    if ((apb_state_q == APB_IDLE) && apb_psel && !ack_pclk && !core_reset_pclk && !apb_rst) begin
      hold_addr_q  <= apb_paddr;
      hold_wdata_q <= apb_pwdata[7:0];
      hold_write_q <= apb_pwrite;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  // CLK DOMAIN

  logic        request_clk;
  logic        armed_q;
  logic        busy_q;
  logic [11:0] access_addr_q;
  logic [7:0]  access_wdata_q;
  logic        access_write_q;
  logic [9:0]  access_index;
  logic        access_aligned;
  logic [31:0] read_value;
  logic        read_only;
  logic        mapped;
  logic        access_error;
  logic        write_ctrl;
  logic        write_rebal_idle;
  logic        clear_now;

  logic        ctrl_rebal_en_q;
  logic [7:0]  rebal_idle_q;
  logic        counter_clear_q;
  logic [31:0] counter_q [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic        access_enable;
  logic        access_clk;

  // The request synchronizer leaves reset at the asserted level, so that a request still in it
  // from before the reset cannot arm the core. Only a request seen low after the release does.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_q),
    .q   (request_clk)
  );

  // HANDSHAKE
  // A request that is high when the core leaves reset is not served: armed_q is set only once
  // the request has been seen low, and the APB side ends such a transfer with an error because
  // it saw the core in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q       <= 1'b0;
      busy_q        <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_clk) begin
        armed_q       <= 1'b1;
        acknowledge_q <= 1'b0;
      end
      if (request_clk && armed_q && !acknowledge_q && !busy_q) begin
        busy_q <= 1'b1;
      end
      if (busy_q) begin
        busy_q        <= 1'b0;
        acknowledge_q <= request_clk;
      end
    end
  end

  // The held request is stable for at least two clk edges before request_clk rises.
  always_ff @(posedge clk) begin
    if (request_clk && armed_q && !acknowledge_q && !busy_q) begin
      access_addr_q  <= hold_addr_q;
      access_wdata_q <= hold_wdata_q;
      access_write_q <= hold_write_q;
    end
  end

  // DECODE
  assign access_index   = access_addr_q[11:2];
  assign access_aligned = (access_addr_q[1:0] == 2'b00);

  always_comb begin
    read_value = 32'd0;
    read_only  = 1'b1;
    mapped     = 1'b1;
    case (access_index)
      INDEX_ID:            read_value = ID_VALUE;
      INDEX_CTRL: begin
        read_value = {31'd0, ctrl_rebal_en_q};
        read_only  = 1'b0;
      end
      INDEX_REBAL_IDLE: begin
        read_value = {24'd0, rebal_idle_q};
        read_only  = 1'b0;
      end
      INDEX_STATUS:        read_value = {16'd0, cam_used, 5'd0, cam_full, bist_active, init_busy};
      INDEX_COUNTER_CLEAR: read_only  = 1'b0;
      INDEX_BIST_CYCLES:   read_value = bist_cycles;
      default: begin
        if ((access_index >= INDEX_COUNTER_FIRST) && (access_index <= INDEX_COUNTER_LAST)) begin
          read_value = counter_q[3'(access_index - INDEX_COUNTER_FIRST)];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign access_error     = !access_aligned || !mapped || (access_write_q && read_only);
  assign write_ctrl       = busy_q && access_write_q && !access_error && (access_index == INDEX_CTRL);
  assign write_rebal_idle = busy_q && access_write_q && !access_error && (access_index == INDEX_REBAL_IDLE);
  assign clear_now        = busy_q && access_write_q && !access_error && (access_index == INDEX_COUNTER_CLEAR)
                            && access_wdata_q[0];

  // ACCESS CLOCK GATE
  // The response and the control registers load only in the access cycle, and the clear pulse
  // falls in the cycle after.
  assign access_enable = rst | busy_q | counter_clear_q;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // RESPONSE
  // The response has no reset so that it stays stable while the APB side may sample it.
  always_ff @(posedge access_clk) begin
    if (busy_q) begin
      response_data_q  <= (access_write_q || access_error) ? 32'd0 : read_value;
      response_error_q <= access_error;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge access_clk) begin
    if (rst) begin
      ctrl_rebal_en_q <= 1'b1;
      rebal_idle_q    <= 8'h20;
      counter_clear_q <= 1'b0;
    end else begin
      counter_clear_q <= clear_now;
      if (write_ctrl) begin
        ctrl_rebal_en_q <= access_wdata_q[0];
      end
      if (write_rebal_idle) begin
        rebal_idle_q <= access_wdata_q[7:0];
      end
    end
  end

  assign rebal_en      = ctrl_rebal_en_q;
  assign rebal_idle    = rebal_idle_q;
  assign counter_clear = counter_clear_q;

  // COUNTERS
  // Counter order follows the register map from LOOKUP_COUNT to MOVE_COUNT. The low bits of a
  // counter are clocked on its events, and the high bits only when the low bits carry.
  assign counter_event = {event_move, event_not_found, event_delete, event_full,
                          event_spill, event_insert, event_hit, event_lookup};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [COUNTER_LOW-1:0]    low_q;
    logic [31:COUNTER_LOW]     high_q;
    logic                      carry;
    logic                      low_enable;
    logic                      high_enable;
    logic                      low_clk;
    logic                      high_clk;

    assign carry       = counter_event[i] & (&low_q);
    assign low_enable  = rst | clear_now | counter_event[i];
    assign high_enable = rst | clear_now | carry;

    clock_gate u_gate_low (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_gate_high (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst || clear_now) begin
        low_q <= '0;
      end else if (counter_event[i]) begin
        low_q <= low_q + 1'b1;
      end
    end

    always_ff @(posedge high_clk) begin
      if (rst || clear_now) begin
        high_q <= '0;
      end else if (carry) begin
        high_q <= high_q + 1'b1;
      end
    end

    assign counter_q[i] = {high_q, low_q};
  end

endmodule
