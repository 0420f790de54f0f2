module reg_port (
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // top register fields
  output logic                log_freeze,
  output logic [4:0]          fill_target,
  output logic                fill_restart,
  output logic [3:0]          read_extra,
  output logic [4:0]          write_latency,
  output logic [31:0]         cmd_deskew_low,
  output logic [7:0]          cmd_deskew_high,

  // status and counter sources
  input  logic                fifo_overflow_event,
  input  logic                fifo_underflow_event,
  input  logic                clock_error_event,
  input  logic                queue_overflow_event,
  input  logic                table_error_event,
  input  logic                drive_late_event,
  input  logic                skip_event,
  input  logic                hold_event,
  input  logic [3:0]          lane_irq,
  input  logic [31:0]         cmd_count,
  input  logic [8:0]          log_pointer,
  input  logic [8:0]          mbist_status,

  // SRAM windows
  input  logic                bist_hold,
  output logic [1:0]          map_window_read,
  output logic                log_window_read,
  output logic [8:0]          window_addr,
  input  logic [1:0]          map_window_grant,
  input  logic                log_window_grant,
  input  logic [1:0][31:0]    map_data,
  input  logic [31:0]         log_data,

  // lane register buses
  output logic [3:0]          lreg_req,
  output logic                lreg_we,
  output logic [11:0]         lreg_addr,
  output logic [31:0]         lreg_wdata,
  input  logic [3:0]          lreg_ack,
  input  logic [3:0][31:0]    lreg_rdata
);

  import tch_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5443_4801;
  localparam logic [4:0] WL_RESET = 5'd8;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FILL_TARGET = 8'h02;
  localparam logic [7:0] ADDR_LATENCY = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FIFO_COUNT = 8'h05;
  localparam logic [7:0] ADDR_ERR_COUNT = 8'h06;
  localparam logic [7:0] ADDR_CMD_COUNT = 8'h07;
  localparam logic [7:0] ADDR_REQLOG_PTR = 8'h08;
  localparam logic [7:0] ADDR_MBIST = 8'h09;
  localparam logic [7:0] ADDR_CMD_DESKEW0 = 8'h0A;
  localparam logic [7:0] ADDR_CMD_DESKEW1 = 8'h0B;

  typedef enum logic [2:0] {
    IDLE,
    WINDOW_REQUEST,
    WINDOW_ACCESS,
    WINDOW_DATA,
    LANE_WAIT
  } state_t;

  // port registers
  state_t      state;
  logic        request_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        port_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // The held request is read only while request_q is high or a transfer is
  // open, so it loads only when one of them can follow. Every gate here is
  // open in reset too, so that its flops also clear on a clock edge. A
  // two-state simulation whose reset starts low has no falling edge.
  tch_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || reg_req || request_q || (state != IDLE)),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // address decode, valid while the requester holds the address
  logic       in_top;
  logic       in_log;
  logic       in_map0;
  logic       in_map1;
  logic       in_lane;
  logic [1:0] lane;

  assign in_top = addr_q[15:8] == 8'h00;
  assign in_log = addr_q[15:8] == 8'h01;
  assign in_map0 = addr_q[15:9] == 7'h01;
  assign in_map1 = addr_q[15:9] == 7'h02;
  assign in_lane = addr_q[15:14] == 2'b01;
  assign lane = addr_q[13:12];

  // a transfer starts once the request seen after the last answer is a new one
  logic   ack_before;
  logic   start;
  logic   start_window;
  logic   start_lane;
  logic   start_local;
  logic   write_top;

  assign start = request_q && (state == IDLE) && !reg_ack && !ack_before;
  assign start_window = start && !write_q && (in_log || in_map0 || in_map1);
  assign start_lane = start && in_lane;
  assign start_local = start && !start_window && !start_lane;
  assign write_top = start_local && write_q && in_top;

  // status flags
  logic [5:0] status;
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set = {drive_late_event, table_error_event, queue_overflow_event,
                       clock_error_event, fifo_underflow_event, fifo_overflow_event};
  assign status_clear = (write_top && (addr_q[7:0] == ADDR_STATUS)) ? wdata_q[5:0] : 6'b0;

  // counters
  logic [15:0] skip_count;
  logic [15:0] hold_count;
  logic [15:0] fifo_error_count;
  logic [15:0] clock_error_count;
  logic        skip_clk;
  logic        hold_clk;

  tch_clock_gate u_skip_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || skip_event),
    .test_enable (scan_en),
    .gclk        (skip_clk)
  );

  tch_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || hold_event),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge skip_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skip_count <= '0;
    end else begin
      skip_count <= skip_count + 16'd1;
    end
  end

  always_ff @(posedge hold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 16'd1;
    end
  end

  // the error counts stay on the free clock, as the spare flops take theirs
  // from fifo_error_count and the metal-only change reworks both counters
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
      fifo_error_count <= '0;
      clock_error_count <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      // each count holds at its maximum until the core reset clears it
      if ((fifo_overflow_event || fifo_underflow_event) && (fifo_error_count != 16'hFFFF)) begin
        fifo_error_count <= fifo_error_count + 16'd1;
      end
      if (clock_error_event && (clock_error_count != 16'hFFFF)) begin
        clock_error_count <= clock_error_count + 16'd1;
      end
    end
  end

  // writable fields, clamped to their ranges
  logic [4:0] target_written;
  logic [4:0] latency_written;

  always_comb begin
    target_written = wdata_q[4:0];
    if (target_written < 5'(FILL_TARGET_MIN)) begin
      target_written = 5'(FILL_TARGET_MIN);
    end else if (target_written > 5'(FILL_TARGET_MAX)) begin
      target_written = 5'(FILL_TARGET_MAX);
    end
    latency_written = wdata_q[12:8];
    if (latency_written < 5'(WL_MIN)) begin
      latency_written = 5'(WL_MIN);
    end
  end

  logic field_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_restart <= 1'b0;
    end else begin
      fill_restart <= write_top && (addr_q[7:0] == ADDR_FILL_TARGET);
    end
  end

  tch_clock_gate u_field_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || write_top),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      log_freeze <= 1'b0;
      fill_target <= 5'(FILL_TARGET_RESET);
      read_extra <= '0;
      write_latency <= WL_RESET;
      cmd_deskew_low <= '0;
      cmd_deskew_high <= '0;
    end else begin
      case (addr_q[7:0])
        ADDR_CTRL: log_freeze <= wdata_q[0];
        ADDR_FILL_TARGET: fill_target <= target_written;
        ADDR_LATENCY: begin
          read_extra <= wdata_q[3:0];
          write_latency <= latency_written;
        end
        ADDR_CMD_DESKEW0: cmd_deskew_low <= wdata_q;
        ADDR_CMD_DESKEW1: cmd_deskew_high <= wdata_q[7:0];
        default: ;
      endcase
    end
  end

  // read-back of the top registers
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    if (in_top) begin
      case (addr_q[7:0])
        ADDR_ID: top_rdata = ID_VALUE;
        ADDR_CTRL: top_rdata = {31'b0, log_freeze};
        ADDR_FILL_TARGET: top_rdata = {27'b0, fill_target};
        ADDR_LATENCY: top_rdata = {19'b0, write_latency, 4'b0, read_extra};
        ADDR_STATUS: top_rdata = {20'b0, lane_irq, 2'b0, status};
        ADDR_FIFO_COUNT: top_rdata = {hold_count, skip_count};
        ADDR_ERR_COUNT: top_rdata = {clock_error_count, fifo_error_count};
        ADDR_CMD_COUNT: top_rdata = cmd_count;
        ADDR_REQLOG_PTR: top_rdata = {23'b0, log_pointer};
        ADDR_MBIST: top_rdata = {23'b0, mbist_status};
        ADDR_CMD_DESKEW0: top_rdata = cmd_deskew_low;
        ADDR_CMD_DESKEW1: top_rdata = {24'b0, cmd_deskew_high};
        default: top_rdata = '0;
      endcase
    end
  end

  // window requests reach the macros, so they reset synchronously
  logic [2:0] window_request;
  logic       window_granted;
  logic       window_clk;

  assign map_window_read = window_request[1:0] & {2{!bist_hold}};
  assign log_window_read = window_request[2] && !bist_hold;
  assign window_granted = |({log_window_grant, map_window_grant} & window_request);

  // The synchronous reset needs the clock too. The gate opens only for a
  // reset, a start or a grant, so the last branch is the grant.
  tch_clock_gate u_window_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || start_window || window_granted),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!core_rst_n) begin
      window_request <= '0;
      window_addr <= '0;
    end else if (start_window) begin
      window_request <= {in_log, in_map1, in_map0};
      window_addr <= addr_q[8:0];
    end else begin
      window_request <= '0;
    end
  end

  // window data, selected by the held address
  logic [31:0] window_rdata;

  assign window_rdata = in_log ? log_data : (in_map1 ? map_data[1] : map_data[0]);

  // transfer sequence and answer
  logic        answer;
  logic [31:0] answer_data;
  logic        answer_clk;
  logic        lane_clk;

  assign answer = start_local || (state == WINDOW_DATA) || ((state == LANE_WAIT) && lreg_ack[lane]);

  always_comb begin
    case (state)
      WINDOW_DATA: answer_data = window_rdata;
      LANE_WAIT: answer_data = write_q ? 32'b0 : lreg_rdata[lane];
      default: answer_data = write_q ? 32'b0 : top_rdata;
    endcase
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      ack_before <= 1'b0;
      reg_ack <= 1'b0;
      lreg_req <= '0;
    end else begin
      ack_before <= reg_ack;
      reg_ack <= answer;
      lreg_req <= '0;
      case (state)
        IDLE: begin
          if (start_window) begin
            state <= WINDOW_REQUEST;
          end else if (start_lane) begin
            lreg_req[lane] <= 1'b1;
            state <= LANE_WAIT;
          end
        end
        WINDOW_REQUEST: begin
          if (window_granted) begin
            state <= WINDOW_ACCESS;
          end
        end
        WINDOW_ACCESS: begin
          state <= WINDOW_DATA;
        end
        WINDOW_DATA: begin
          state <= IDLE;
        end
        LANE_WAIT: begin
          if (lreg_ack[lane]) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  tch_clock_gate u_answer_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || answer),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= answer_data;
    end
  end

  tch_clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || start_lane),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lreg_we <= 1'b0;
      lreg_addr <= '0;
      lreg_wdata <= '0;
    end else begin
      lreg_we <= write_q;
      lreg_addr <= addr_q[11:0];
      lreg_wdata <= wdata_q;
    end
  end

endmodule
