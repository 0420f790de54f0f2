module lane_regs (
  input  logic                                 clk_core,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,

  // lane register bus
  input  logic                                 lreg_req,
  input  logic                                 lreg_we,
  input  logic [11:0]                          lreg_addr,
  input  logic [31:0]                          lreg_wdata,
  output logic                                 lreg_ack,
  output logic [31:0]                          lreg_rdata,

  // control
  output logic                                 compare_enable,
  output logic                                 fail_wrap,
  output logic                                 scrub_enable,
  output logic                                 prbs_enable,
  output logic                                 signature_clear,
  output logic                                 fail_clear,
  output logic                                 bank_sig_clear,
  output logic [tch_pkg::LANE_PINS-1:0][3:0]   offset,
  output logic                                 prbs_load,
  output logic [31:0]                          prbs_wdata,

  // status events
  input  logic                                 overflow_event,
  input  logic                                 underflow_event,
  input  logic                                 strobe_error_event,
  input  logic                                 missing_event,
  input  logic                                 overrun_event,
  input  logic                                 window_overflow_event,
  input  logic                                 full_event,
  input  logic                                 collision_event,
  input  logic                                 fifo_error_event,

  // read-only registers of the other units
  input  logic [31:0]                          signature,
  input  logic [31:0]                          bank_sig0,
  input  logic [31:0]                          bank_sig1,
  input  logic [31:0]                          fail_count,
  input  logic [31:0]                          fail_ptr,
  input  logic [31:0]                          prbs_state,
  input  logic [31:0]                          drive_count,
  input  logic [31:0]                          scrub_count,
  input  logic [4:0]                           bist_status,

  // SRAM windows
  output logic                                 log_read_request,
  output logic [7:0]                           log_read_entry,
  input  logic                                 log_read_grant,
  input  logic                                 log_read_done,
  input  logic [31:0]                          log_read_data,
  output logic                                 bank_read_request,
  output logic                                 bank_read_bank,
  output logic [8:0]                           bank_read_row,
  input  logic                                 bank_read_grant,
  input  logic                                 bank_read_done,
  input  logic [63:0]                          bank_read_data,

  output logic                                 lane_irq
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_DESKEW0 = 12'h001;
  localparam logic [11:0] ADDR_DESKEW1 = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_SIGNATURE = 12'h004;
  localparam logic [11:0] ADDR_BANK_SIG0 = 12'h005;
  localparam logic [11:0] ADDR_FAIL_COUNT = 12'h006;
  localparam logic [11:0] ADDR_FAIL_PTR = 12'h007;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h008;
  localparam logic [11:0] ADDR_PRBS = 12'h009;
  localparam logic [11:0] ADDR_BIST = 12'h00A;
  localparam logic [11:0] ADDR_DRIVE_COUNT = 12'h00B;
  localparam logic [11:0] ADDR_BANK_SIG1 = 12'h00C;
  localparam logic [11:0] ADDR_SCRUB_COUNT = 12'h00D;

  logic        request;
  logic        write_enable;
  logic [11:0] address;
  logic [31:0] write_data;

  logic [31:0] deskew0;
  logic [3:0]  deskew1;
  logic [7:0]  status;
  logic [7:0]  status_set;
  logic [15:0] fifo_errors;
  logic [15:0] strobe_errors;

  logic        log_window;
  logic        bank_window;
  logic        window_read;
  logic        direct;
  logic        write;
  logic [10:0] window_address;
  logic [31:0] register_value;

  logic        request_clk;
  logic        control_clk;
  logic        status_clk;
  logic        window_clk;
  logic        read_clk;

  // port registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      request <= lreg_req;
      write_enable <= lreg_we;
    end
  end

  // Address and write data are read only while request is set, so they load
  // only with a request.
  tch_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || lreg_req),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address <= '0;
      write_data <= '0;
    end else begin
      address <= lreg_addr;
      write_data <= lreg_wdata;
    end
  end

  // decode
  assign log_window = (address[11:8] == 4'h1);
  assign bank_window = (address[11:10] == 2'b01) || (address[11:10] == 2'b10);
  assign window_read = request && !write_enable && (log_window || bank_window);
  assign direct = request && !window_read;
  assign write = request && write_enable;

  // control registers
  tch_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || write),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      compare_enable <= 1'b1;
      fail_wrap <= 1'b0;
      scrub_enable <= 1'b0;
      prbs_enable <= 1'b0;
      deskew0 <= '0;
      deskew1 <= '0;
    end else begin
      if (address == ADDR_CTRL) begin
        compare_enable <= write_data[0];
        fail_wrap <= write_data[1];
        scrub_enable <= write_data[2];
        prbs_enable <= write_data[3];
      end
      if (address == ADDR_DESKEW0) begin
        deskew0 <= write_data;
      end
      if (address == ADDR_DESKEW1) begin
        deskew1 <= write_data[3:0];
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      signature_clear <= 1'b0;
      fail_clear <= 1'b0;
      bank_sig_clear <= 1'b0;
    end else begin
      signature_clear <= write && (address == ADDR_CTRL) && write_data[4];
      fail_clear <= write && (address == ADDR_CTRL) && write_data[5];
      bank_sig_clear <= write && (address == ADDR_CTRL) && write_data[6];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_offset
    assign offset[p] = deskew0[4*p +: 4];
  end
  assign offset[8] = deskew1;

  assign prbs_load = write && (address == ADDR_PRBS);
  assign prbs_wdata = write_data;

  // status, write 1 to clear; a new event wins
  assign status_set = {collision_event, full_event, window_overflow_event, overrun_event,
                       missing_event, strobe_error_event, underflow_event, overflow_event};

  tch_clock_gate u_status_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || write || (|status_set)),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
    end else if (write && (address == ADDR_STATUS)) begin
      status <= (status & ~write_data[7:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // The error counts stay on the ungated clock, because the spare flops take
  // their clock net from these registers.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_errors <= '0;
      strobe_errors <= '0;
      lane_irq <= 1'b0;
    end else begin
      // each count holds at its maximum until the core reset clears it
      if (fifo_error_event && (fifo_errors != 16'hFFFF)) begin
        fifo_errors <= fifo_errors + 16'd1;
      end
      if (strobe_error_event && (strobe_errors != 16'hFFFF)) begin
        strobe_errors <= strobe_errors + 16'd1;
      end
      lane_irq <= |status;
    end
  end

  // SRAM window reads wait for a free cycle of their macro
  tch_clock_gate u_window_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || window_read),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_address <= '0;
    end else begin
      window_address <= {address[11], address[9:0]};
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      log_read_request <= 1'b0;
      bank_read_request <= 1'b0;
    end else begin
      if (window_read) begin
        log_read_request <= log_window;
        bank_read_request <= bank_window;
      end else begin
        if (log_read_grant) begin
          log_read_request <= 1'b0;
        end
        if (bank_read_grant) begin
          bank_read_request <= 1'b0;
        end
      end
    end
  end

  assign log_read_entry = window_address[7:0];
  assign bank_read_bank = window_address[10];
  assign bank_read_row = window_address[9:1];

  // read-back
  always_comb begin
    case (address)
      ADDR_CTRL:        register_value = {28'd0, prbs_enable, scrub_enable, fail_wrap, compare_enable};
      ADDR_DESKEW0:     register_value = deskew0;
      ADDR_DESKEW1:     register_value = {28'd0, deskew1};
      ADDR_STATUS:      register_value = {24'd0, status};
      ADDR_SIGNATURE:   register_value = signature;
      ADDR_BANK_SIG0:   register_value = bank_sig0;
      ADDR_FAIL_COUNT:  register_value = fail_count;
      ADDR_FAIL_PTR:    register_value = fail_ptr;
      ADDR_ERR_COUNT:   register_value = {strobe_errors, fifo_errors};
      ADDR_PRBS:        register_value = prbs_state;
      ADDR_BIST:        register_value = {27'd0, bist_status};
      ADDR_DRIVE_COUNT: register_value = drive_count;
      ADDR_BANK_SIG1:   register_value = bank_sig1;
      ADDR_SCRUB_COUNT: register_value = scrub_count;
      default:          register_value = '0;
    endcase
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lreg_ack <= 1'b0;
    end else begin
      lreg_ack <= direct || log_read_done || bank_read_done;
    end
  end

  // read data is nonzero only in the cycle after an ack, which clears it
  tch_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || direct || log_read_done || bank_read_done || lreg_ack),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lreg_rdata <= '0;
    end else begin
      if (direct) begin
        lreg_rdata <= write_enable ? 32'd0 : register_value;
      end else if (log_read_done) begin
        lreg_rdata <= log_read_data;
      end else if (bank_read_done) begin
        lreg_rdata <= window_address[0] ? bank_read_data[63:32] : bank_read_data[31:0];
      end else begin
        lreg_rdata <= '0;
      end
    end
  end

endmodule
