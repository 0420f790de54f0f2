module tch_top (
  // core clock, resets and test, north
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail,

  // forwarded clock and its reset, south between lanes 1 and 2
  input  logic         rx_clk,
  input  logic         rx_rst_n,

  // lane samples and drive, south
  input  logic [127:0] pe_rx0_data,
  input  logic [15:0]  pe_rx0_strb,
  input  logic [127:0] pe_rx1_data,
  input  logic [15:0]  pe_rx1_strb,
  input  logic [127:0] pe_rx2_data,
  input  logic [15:0]  pe_rx2_strb,
  input  logic [127:0] pe_rx3_data,
  input  logic [15:0]  pe_rx3_strb,
  output logic [31:0]  pe_tx0_data,
  output logic [3:0]   pe_tx0_strb,
  output logic         pe_tx0_oe,
  output logic [31:0]  pe_tx1_data,
  output logic [3:0]   pe_tx1_strb,
  output logic         pe_tx1_oe,
  output logic [31:0]  pe_tx2_data,
  output logic [3:0]   pe_tx2_strb,
  output logic         pe_tx2_oe,
  output logic [31:0]  pe_tx3_data,
  output logic [3:0]   pe_tx3_strb,
  output logic         pe_tx3_oe,

  // command group samples, south between lanes 1 and 2
  input  logic [143:0] pe_cmd_data,
  input  logic [15:0]  pe_cmd_ck,

  // register port, north
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // table load stream, north
  input  logic         tbl_valid,
  output logic         tbl_ready,
  input  logic         tbl_first,
  input  logic         tbl_last,
  input  logic [63:0]  tbl_data,

  // vector bus, west to east
  input  logic [191:0] vec_in,
  output logic [191:0] vec_out,
  output logic [3:0]   vec_credit
);

  import tch_pkg::*;

  // cycles from a drive request at the top flop to pe_tx_oe high, set by the lane
  localparam int DRIVE_LAG = 5;

  // clocks and resets
  logic core_clock;
  logic rx_clock;
  logic rx_running;

  // both resets also reach flop data pins, the core reset in the SRAM input
  // registers and the write-side reset in its state synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic rx_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  tch_clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clock)
  );

  tch_clock_mux u_rx_clock_mux (
    .clk_func    (rx_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (rx_clock)
  );

  tch_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  tch_reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .rst_in_n  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_reset_n)
  );

  // write side reset state, seen from the core side
  tch_sync u_rx_state_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (rx_reset_n),
    .q     (rx_running)
  );

  // register fields
  logic        log_freeze;
  logic [4:0]  fill_target;
  logic        fill_restart;
  logic [3:0]  read_extra;
  logic [4:0]  write_latency;
  logic [31:0] cmd_deskew_low;
  logic [7:0]  cmd_deskew_high;

  // command group
  logic [PTR_W-1:0]   wr_gray_sync;
  logic [4:0][4:0]    rd_index;
  logic               rd_run;
  logic               rd_valid;
  logic [ENTRY_W-1:0] rd_entry;
  logic               ahead2_visible;
  logic               ahead3_visible;
  logic               ahead_offset_zero;
  logic               cmd_run;
  logic               cmd_valid;
  logic [ENTRY_W-1:0] cmd_entry;
  logic [1:0]         cmd_op;
  logic [8:0]         cmd_addr;
  logic [4:0]         cmd_tag;
  logic               cmd_clock_error;
  logic               ahead2_nop;
  logic               ahead3_nop;

  cmd_capture u_cmd_capture (
    .rx_clk            (rx_clock),
    .rx_rst_n          (rx_reset_n),
    .scan_en           (scan_en),
    .pe_cmd_data       (pe_cmd_data),
    .pe_cmd_ck         (pe_cmd_ck),
    .clk_core          (core_clock),
    .core_rst_n        (core_reset_n),
    .wr_gray_sync      (wr_gray_sync),
    .rd_index          (rd_index),
    .rd_run            (rd_run),
    .rd_valid          (rd_valid),
    .rd_entry          (rd_entry),
    .ahead2_visible    (ahead2_visible),
    .ahead3_visible    (ahead3_visible),
    .deskew_low        (cmd_deskew_low),
    .deskew_high       (cmd_deskew_high),
    .ahead_offset_zero (ahead_offset_zero),
    .cmd_run           (cmd_run),
    .cmd_valid         (cmd_valid),
    .cmd_entry         (cmd_entry),
    .cmd_op            (cmd_op),
    .cmd_addr          (cmd_addr),
    .cmd_tag           (cmd_tag),
    .cmd_clock_error   (cmd_clock_error),
    .ahead2_nop        (ahead2_nop),
    .ahead3_nop        (ahead3_nop)
  );

  // FIFO control for all 46 FIFOs
  logic               fifo_valid;
  logic [PTR_W-1:0]   fifo_ptr;
  logic [ENTRY_W-1:0] fifo_entry;
  logic               fifo_restart;
  logic               skip_event;
  logic               hold_event;
  logic               fifo_overflow_event;
  logic               fifo_underflow_event;

  fifo_master u_fifo_master (
    .clk_core          (core_clock),
    .core_rst_n        (core_reset_n),
    .rx_running        (rx_running),
    .wr_gray_sync      (wr_gray_sync),
    .fill_target       (fill_target),
    .restart_request   (fill_restart),
    .write_latency     (write_latency),
    .ahead_offset_zero (ahead_offset_zero),
    .ahead2_nop        (ahead2_nop),
    .ahead3_nop        (ahead3_nop),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .rd_index          (rd_index),
    .rd_run            (rd_run),
    .rd_valid          (rd_valid),
    .rd_entry          (rd_entry),
    .ahead2_visible    (ahead2_visible),
    .ahead3_visible    (ahead3_visible),
    .fifo_valid        (fifo_valid),
    .fifo_ptr          (fifo_ptr),
    .fifo_entry        (fifo_entry),
    .fifo_restart      (fifo_restart),
    .skip_event        (skip_event),
    .hold_event        (hold_event),
    .overflow_event    (fifo_overflow_event),
    .underflow_event   (fifo_underflow_event)
  );

  // memory BIST control
  logic        bist_hold;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_stop;
  logic [1:0]  map_bist_done;
  logic [1:0]  map_bist_fail;
  logic        log_bist_done;
  logic        log_bist_fail;
  logic [3:0]  lane_bist_done;
  logic [3:0]  lane_bist_fail;
  logic [8:0]  mbist_status;

  // each phase outlasts a burst requested just before the hold, plus two idle cycles
  bist_ctrl #(
    .QUIET_CYCLES (DRIVE_LAG + 4)
  ) u_bist_ctrl (
    .clk_core     (core_clock),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .bist_hold    (bist_hold),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .top_done     ({log_bist_done, map_bist_done}),
    .top_fail     ({log_bist_fail, map_bist_fail}),
    .lane_done    (lane_bist_done),
    .lane_fail    (lane_bist_fail),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_status (mbist_status)
  );

  // handshake engine
  logic               map_read;
  logic [8:0]         map_read_addr;
  logic [1:0][31:0]   map_data;
  logic [3:0]         map_enable;
  logic [3:0]         map_bank;
  logic [3:0][8:0]    map_row;
  logic               log_write;
  logic [31:0]        log_entry;
  logic [31:0]        cmd_count;
  logic [3:0]         drq_valid;
  logic [3:0]         drq_bank;
  logic [3:0][8:0]    drq_row;
  logic [3:0]         cmp_valid;
  logic [ENTRY_W-1:0] cmp_entry;
  logic [4:0]         cmp_tag;
  logic               queue_overflow_event;
  logic               drive_late_event;

  // map 0 serves lanes 0 and 1, map 1 lanes 2 and 3
  for (genvar k = 0; k < 4; k++) begin : g_map_field
    assign map_enable[k] = map_data[k/2][16*(k%2) + 15];
    assign map_bank[k] = map_data[k/2][16*(k%2) + 9];
    assign map_row[k] = map_data[k/2][16*(k%2) +: 9];
  end

  hs_engine u_hs_engine (
    .clk_core             (core_clock),
    .core_rst_n           (core_reset_n),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_entry            (cmd_entry),
    .cmd_op               (cmd_op),
    .cmd_addr             (cmd_addr),
    .cmd_tag              (cmd_tag),
    .fifo_run             (cmd_run),
    .bist_hold            (bist_hold),
    .write_latency        (write_latency),
    .read_extra           (read_extra),
    .map_read             (map_read),
    .map_read_addr        (map_read_addr),
    .map_enable           (map_enable),
    .map_bank             (map_bank),
    .map_row              (map_row),
    .log_write            (log_write),
    .log_entry            (log_entry),
    .cmd_count            (cmd_count),
    .drq_valid            (drq_valid),
    .drq_bank             (drq_bank),
    .drq_row              (drq_row),
    .cmp_valid            (cmp_valid),
    .cmp_entry            (cmp_entry),
    .cmp_tag              (cmp_tag),
    .queue_overflow_event (queue_overflow_event),
    .drive_late_event     (drive_late_event)
  );

  // table load
  logic [3:0]  tbl_wr_valid;
  logic        tbl_wr_bank;
  logic [8:0]  tbl_wr_row;
  logic [63:0] tbl_wr_data;
  logic [3:0]  tbl_wr_ready;
  logic [1:0]  table_map_write;
  logic [8:0]  table_map_addr;
  logic [31:0] table_map_data;
  logic [1:0]  table_map_grant;
  logic        table_error_event;

  tbl_load u_tbl_load (
    .clk_core          (core_clock),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .bist_hold         (bist_hold),
    .tbl_valid         (tbl_valid),
    .tbl_first         (tbl_first),
    .tbl_last          (tbl_last),
    .tbl_data          (tbl_data),
    .tbl_ready         (tbl_ready),
    .tbl_wr_valid      (tbl_wr_valid),
    .tbl_wr_bank       (tbl_wr_bank),
    .tbl_wr_row        (tbl_wr_row),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_wr_ready      (tbl_wr_ready),
    .map_write         (table_map_write),
    .map_addr          (table_map_addr),
    .map_data          (table_map_data),
    .map_grant         (table_map_grant),
    .table_error_event (table_error_event)
  );

  // address maps and request log
  logic [1:0]  map_window_read;
  logic        log_window_read;
  logic [8:0]  window_addr;
  logic [1:0]  map_window_grant;
  logic        log_window_grant;
  logic [31:0] log_data;
  logic [8:0]  log_pointer;

  addr_map u_addr_map (
    .clk_core     (core_clock),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .cmd_read     (map_read),
    .cmd_addr     (map_read_addr),
    .table_write  (table_map_write),
    .table_addr   (table_map_addr),
    .table_data   (table_map_data),
    .table_grant  (table_map_grant),
    .window_read  (map_window_read),
    .window_addr  (window_addr),
    .window_grant (map_window_grant),
    .map_data     (map_data),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .bist_done    (map_bist_done),
    .bist_fail    (map_bist_fail)
  );

  req_log u_req_log (
    .clk_core     (core_clock),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .freeze       (log_freeze),
    .log_write    (log_write),
    .log_entry    (log_entry),
    .window_read  (log_window_read),
    .window_addr  (window_addr[7:0]),
    .window_grant (log_window_grant),
    .log_data     (log_data),
    .log_pointer  (log_pointer),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .bist_done    (log_bist_done),
    .bist_fail    (log_bist_fail)
  );

  // register port
  logic [3:0]       lane_irq;
  logic [3:0]       lreg_req;
  logic             lreg_we;
  logic [11:0]      lreg_addr;
  logic [31:0]      lreg_wdata;
  logic [3:0]       lreg_ack;
  logic [3:0][31:0] lreg_rdata;

  reg_port u_reg_port (
    .clk_core             (core_clock),
    .core_rst_n           (core_reset_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .log_freeze           (log_freeze),
    .fill_target          (fill_target),
    .fill_restart         (fill_restart),
    .read_extra           (read_extra),
    .write_latency        (write_latency),
    .cmd_deskew_low       (cmd_deskew_low),
    .cmd_deskew_high      (cmd_deskew_high),
    .fifo_overflow_event  (fifo_overflow_event),
    .fifo_underflow_event (fifo_underflow_event),
    .clock_error_event    (cmd_clock_error),
    .queue_overflow_event (queue_overflow_event),
    .table_error_event    (table_error_event),
    .drive_late_event     (drive_late_event),
    .skip_event           (skip_event),
    .hold_event           (hold_event),
    .lane_irq             (lane_irq),
    .cmd_count            (cmd_count),
    .log_pointer          (log_pointer),
    .mbist_status         (mbist_status),
    .bist_hold            (bist_hold),
    .map_window_read      (map_window_read),
    .log_window_read      (log_window_read),
    .window_addr          (window_addr),
    .map_window_grant     (map_window_grant),
    .log_window_grant     (log_window_grant),
    .map_data             (map_data),
    .log_data             (log_data),
    .lreg_req             (lreg_req),
    .lreg_we              (lreg_we),
    .lreg_addr            (lreg_addr),
    .lreg_wdata           (lreg_wdata),
    .lreg_ack             (lreg_ack),
    .lreg_rdata           (lreg_rdata)
  );

  // vector pipeline
  logic [191:0] vec_lanes;
  logic [3:0]  lane_credit;

  vec_pipe u_vec_pipe (
    .clk_core    (core_clock),
    .core_rst_n  (core_reset_n),
    .vec_in      (vec_in),
    .vec_out     (vec_out),
    .vec_lanes   (vec_lanes),
    .lane_credit (lane_credit),
    .vec_credit  (vec_credit)
  );

  // one set of FIFO command flops feeds every lane
  logic [3:0]              lane_fifo_valid;
  logic [3:0][PTR_W-1:0]   lane_fifo_ptr;
  logic [3:0][ENTRY_W-1:0] lane_fifo_entry;
  logic [3:0]              lane_fifo_restart;

  assign lane_fifo_valid = {4{fifo_valid}};
  assign lane_fifo_ptr = {4{fifo_ptr}};
  assign lane_fifo_entry = {4{fifo_entry}};
  assign lane_fifo_restart = {4{fifo_restart}};

  property lanes_read_together;
    @(posedge core_clock)
      (lane_fifo_valid === {4{lane_fifo_valid[0]}})
      && (lane_fifo_ptr === {4{lane_fifo_ptr[0]}})
      && (lane_fifo_entry === {4{lane_fifo_entry[0]}})
      && (lane_fifo_restart === {4{lane_fifo_restart[0]}});
  endproperty
  assert property (lanes_read_together);

  // lanes
  tch_lane u_lane0 (
    .clk_core     (core_clock),
    .rx_clk       (rx_clock),
    .core_rst_n   (core_reset_n),
    .rx_rst_n     (rx_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .pe_rx_data   (pe_rx0_data),
    .pe_rx_strb   (pe_rx0_strb),
    .pe_tx_data   (pe_tx0_data),
    .pe_tx_strb   (pe_tx0_strb),
    .pe_tx_oe     (pe_tx0_oe),
    .fifo_valid   (lane_fifo_valid[0]),
    .fifo_ptr     (lane_fifo_ptr[0]),
    .fifo_entry   (lane_fifo_entry[0]),
    .fifo_restart (lane_fifo_restart[0]),
    .drq_valid    (drq_valid[0]),
    .drq_bank     (drq_bank[0]),
    .drq_row      (drq_row[0]),
    .cmp_valid    (cmp_valid[0]),
    .cmp_entry    (cmp_entry),
    .cmp_tag      (cmp_tag),
    .vec_lane     (vec_lanes[47:0]),
    .vec_credit   (lane_credit[0]),
    .tbl_wr_valid (tbl_wr_valid[0]),
    .tbl_wr_bank  (tbl_wr_bank),
    .tbl_wr_row   (tbl_wr_row),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_ready (tbl_wr_ready[0]),
    .lreg_req     (lreg_req[0]),
    .lreg_we      (lreg_we),
    .lreg_addr    (lreg_addr),
    .lreg_wdata   (lreg_wdata),
    .lreg_ack     (lreg_ack[0]),
    .lreg_rdata   (lreg_rdata[0]),
    .bist_hold    (bist_hold),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .bist_done    (lane_bist_done[0]),
    .bist_fail    (lane_bist_fail[0]),
    .lane_irq     (lane_irq[0])
  );

  tch_lane u_lane1 (
    .clk_core     (core_clock),
    .rx_clk       (rx_clock),
    .core_rst_n   (core_reset_n),
    .rx_rst_n     (rx_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .pe_rx_data   (pe_rx1_data),
    .pe_rx_strb   (pe_rx1_strb),
    .pe_tx_data   (pe_tx1_data),
    .pe_tx_strb   (pe_tx1_strb),
    .pe_tx_oe     (pe_tx1_oe),
    .fifo_valid   (lane_fifo_valid[1]),
    .fifo_ptr     (lane_fifo_ptr[1]),
    .fifo_entry   (lane_fifo_entry[1]),
    .fifo_restart (lane_fifo_restart[1]),
    .drq_valid    (drq_valid[1]),
    .drq_bank     (drq_bank[1]),
    .drq_row      (drq_row[1]),
    .cmp_valid    (cmp_valid[1]),
    .cmp_entry    (cmp_entry),
    .cmp_tag      (cmp_tag),
    .vec_lane     (vec_lanes[95:48]),
    .vec_credit   (lane_credit[1]),
    .tbl_wr_valid (tbl_wr_valid[1]),
    .tbl_wr_bank  (tbl_wr_bank),
    .tbl_wr_row   (tbl_wr_row),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_ready (tbl_wr_ready[1]),
    .lreg_req     (lreg_req[1]),
    .lreg_we      (lreg_we),
    .lreg_addr    (lreg_addr),
    .lreg_wdata   (lreg_wdata),
    .lreg_ack     (lreg_ack[1]),
    .lreg_rdata   (lreg_rdata[1]),
    .bist_hold    (bist_hold),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .bist_done    (lane_bist_done[1]),
    .bist_fail    (lane_bist_fail[1]),
    .lane_irq     (lane_irq[1])
  );

  tch_lane u_lane2 (
    .clk_core     (core_clock),
    .rx_clk       (rx_clock),
    .core_rst_n   (core_reset_n),
    .rx_rst_n     (rx_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .pe_rx_data   (pe_rx2_data),
    .pe_rx_strb   (pe_rx2_strb),
    .pe_tx_data   (pe_tx2_data),
    .pe_tx_strb   (pe_tx2_strb),
    .pe_tx_oe     (pe_tx2_oe),
    .fifo_valid   (lane_fifo_valid[2]),
    .fifo_ptr     (lane_fifo_ptr[2]),
    .fifo_entry   (lane_fifo_entry[2]),
    .fifo_restart (lane_fifo_restart[2]),
    .drq_valid    (drq_valid[2]),
    .drq_bank     (drq_bank[2]),
    .drq_row      (drq_row[2]),
    .cmp_valid    (cmp_valid[2]),
    .cmp_entry    (cmp_entry),
    .cmp_tag      (cmp_tag),
    .vec_lane     (vec_lanes[143:96]),
    .vec_credit   (lane_credit[2]),
    .tbl_wr_valid (tbl_wr_valid[2]),
    .tbl_wr_bank  (tbl_wr_bank),
    .tbl_wr_row   (tbl_wr_row),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_ready (tbl_wr_ready[2]),
    .lreg_req     (lreg_req[2]),
    .lreg_we      (lreg_we),
    .lreg_addr    (lreg_addr),
    .lreg_wdata   (lreg_wdata),
    .lreg_ack     (lreg_ack[2]),
    .lreg_rdata   (lreg_rdata[2]),
    .bist_hold    (bist_hold),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .bist_done    (lane_bist_done[2]),
    .bist_fail    (lane_bist_fail[2]),
    .lane_irq     (lane_irq[2])
  );

  tch_lane u_lane3 (
    .clk_core     (core_clock),
    .rx_clk       (rx_clock),
    .core_rst_n   (core_reset_n),
    .rx_rst_n     (rx_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .pe_rx_data   (pe_rx3_data),
    .pe_rx_strb   (pe_rx3_strb),
    .pe_tx_data   (pe_tx3_data),
    .pe_tx_strb   (pe_tx3_strb),
    .pe_tx_oe     (pe_tx3_oe),
    .fifo_valid   (lane_fifo_valid[3]),
    .fifo_ptr     (lane_fifo_ptr[3]),
    .fifo_entry   (lane_fifo_entry[3]),
    .fifo_restart (lane_fifo_restart[3]),
    .drq_valid    (drq_valid[3]),
    .drq_bank     (drq_bank[3]),
    .drq_row      (drq_row[3]),
    .cmp_valid    (cmp_valid[3]),
    .cmp_entry    (cmp_entry),
    .cmp_tag      (cmp_tag),
    .vec_lane     (vec_lanes[191:144]),
    .vec_credit   (lane_credit[3]),
    .tbl_wr_valid (tbl_wr_valid[3]),
    .tbl_wr_bank  (tbl_wr_bank),
    .tbl_wr_row   (tbl_wr_row),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_ready (tbl_wr_ready[3]),
    .lreg_req     (lreg_req[3]),
    .lreg_we      (lreg_we),
    .lreg_addr    (lreg_addr),
    .lreg_wdata   (lreg_wdata),
    .lreg_ack     (lreg_ack[3]),
    .lreg_rdata   (lreg_rdata[3]),
    .bist_hold    (bist_hold),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .bist_done    (lane_bist_done[3]),
    .bist_fail    (lane_bist_fail[3]),
    .lane_irq     (lane_irq[3])
  );

  // the top's chains are stitched after synthesis
  assign scan_out[19:16] = 4'b0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[19:16];

endmodule
