module tch_lane (
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         rx_clk,
  // the SRAM input registers take the core reset synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         rx_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // pin electronics, south
  input  logic [127:0] pe_rx_data,
  input  logic [15:0]  pe_rx_strb,
  output logic [31:0]  pe_tx_data,
  output logic [3:0]   pe_tx_strb,
  output logic         pe_tx_oe,

  // FIFO read commands from fifo_master
  input  logic         fifo_valid,
  input  logic [5:0]   fifo_ptr,
  input  logic [7:0]   fifo_entry,
  input  logic         fifo_restart,

  // drive requests
  input  logic         drq_valid,
  input  logic         drq_bank,
  input  logic [8:0]   drq_row,

  // compare windows
  input  logic         cmp_valid,
  input  logic [7:0]   cmp_entry,
  input  logic [4:0]   cmp_tag,

  // expected data from the vector pipeline
  input  logic [47:0]  vec_lane,
  output logic         vec_credit,

  // table writes into the response banks
  input  logic         tbl_wr_valid,
  input  logic         tbl_wr_bank,
  input  logic [8:0]   tbl_wr_row,
  input  logic [63:0]  tbl_wr_data,
  output logic         tbl_wr_ready,

  // lane register bus
  input  logic         lreg_req,
  input  logic         lreg_we,
  input  logic [11:0]  lreg_addr,
  input  logic [31:0]  lreg_wdata,
  output logic         lreg_ack,
  output logic [31:0]  lreg_rdata,

  // memory BIST
  input  logic         bist_hold,
  input  logic         bist_mode,
  input  logic         bist_start,
  input  logic         bist_stop,
  output logic         bist_done,
  output logic         bist_fail,

  // status
  output logic         lane_irq
);

  import tch_pkg::*;

  logic [LANE_PINS-1:0][15:0]      sample;
  logic                            rx_running;
  logic [FIFO_DEPTH-1:0]           entry_clk;
  logic [FIFO_GROUPS-1:0]          write_group;
  logic [1:0][4:0]                 read_index;
  logic [LANE_PINS-1:0][1:0][15:0] read_data;
  logic [LANE_PINS-1:0][15:0]      deskewed;

  logic                            entry_valid;
  logic [7:0]                      entry_index;
  logic                            entry_restart;
  logic                            entry_fifo_error;
  logic [3:0][3:0]                 beat_sample;
  logic                            strobe_error;

  logic [31:0]                     captured;
  logic                            capture_valid;
  logic [7:0]                      capture_index;
  logic                            capture_restart;
  logic                            capture_fifo_error;
  logic                            capture_strobe_error;

  logic                            signature_update;
  logic                            log_valid;
  logic                            log_marker;
  logic [4:0]                      log_tag;
  logic                            log_half;
  logic [7:0]                      log_pins;
  logic [3:0]                      log_beats;

  logic                            compare_enable;
  logic                            fail_wrap;
  logic                            scrub_enable;
  logic                            prbs_enable;
  logic                            signature_clear;
  logic                            fail_clear;
  logic                            bank_sig_clear;
  logic [LANE_PINS-1:0][3:0]       offset;
  logic                            prbs_load;
  logic [31:0]                     prbs_wdata;

  logic                            overflow_event;
  logic                            underflow_event;
  logic                            fifo_error_event;
  logic                            strobe_error_event;
  logic                            missing_event;
  logic                            overrun_event;
  logic                            window_overflow_event;
  logic                            full_event;
  logic                            collision_event;

  logic [31:0]                     signature;
  logic [31:0]                     bank_sig0;
  logic [31:0]                     bank_sig1;
  logic [31:0]                     fail_count;
  logic [31:0]                     fail_ptr;
  logic [31:0]                     prbs_state;
  logic [31:0]                     drive_count;
  logic [31:0]                     scrub_count;
  logic [4:0]                      bist_status;

  logic                            log_read_request;
  logic [7:0]                      log_read_entry;
  logic                            log_read_grant;
  logic                            log_read_done;
  logic [31:0]                     log_read_data;
  logic                            bank_read_request;
  logic                            bank_read_bank;
  logic [8:0]                      bank_read_row;
  logic                            bank_read_grant;
  logic                            bank_read_done;
  logic [63:0]                     bank_read_data;

  logic                            hold;
  logic                            sram_bist_en;
  logic [1:0]                      bank_bist_men;
  logic [1:0]                      bank_bist_wen;
  logic [1:0]                      bank_bist_ren;
  logic [1:0][8:0]                 bank_bist_addr;
  logic [1:0][63:0]                bank_bist_din;
  logic [1:0][63:0]                bank_dout;
  logic                            log_bist_men;
  logic                            log_bist_wen;
  logic                            log_bist_ren;
  logic [7:0]                      log_bist_addr;
  logic [31:0]                     log_bist_din;
  logic [31:0]                     log_dout;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // scan ports and reserved vector bits have no function here
  logic                            unused_inputs;
  assign unused_inputs = ^{scan_mode, scan_in, vec_lane[47:44]};

  // sample port registers, pins 0 to 7 data and pin 8 strobe
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      sample <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        sample[p] <= pe_rx_data[16*p +: 16];
      end
      sample[8] <= pe_rx_strb;
    end
  end

  // write side reset state, seen from the core side
  tch_sync u_rx_state_sync (
    .clk   (clk_core),
    .rst_n (rx_rst_n),
    .d     (1'b1),
    .q     (rx_running)
  );

  // alignment FIFOs
  lane_fifo_ctrl u_fifo_ctrl (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .scan_en          (scan_en),
    .rx_running       (rx_running),
    .fifo_valid       (fifo_valid),
    .fifo_ptr         (fifo_ptr),
    .fifo_entry       (fifo_entry),
    .fifo_restart     (fifo_restart),
    .entry_clk        (entry_clk),
    .write_group      (write_group),
    .read_index       (read_index),
    .entry_valid      (entry_valid),
    .entry_index      (entry_index),
    .entry_restart    (entry_restart),
    .entry_fifo_error (entry_fifo_error),
    .overflow_event   (overflow_event),
    .underflow_event  (underflow_event),
    .error_event      (fifo_error_event)
  );

  for (genvar p = 0; p < LANE_PINS; p++) begin : g_pin
    lane_align_fifo #(
      .READS (2)
    ) u_fifo (
      .entry_clk   (entry_clk),
      .write_group (write_group),
      .wdata       (sample[p]),
      .rd_index  (read_index),
      .rd_data   (read_data[p])
    );
  end

  // deskew, strobe edges and beats
  lane_deskew u_deskew (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .read_data  (read_data),
    .offset     (offset),
    .deskewed   (deskewed)
  );

  lane_strobe u_strobe (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_restart (entry_restart),
    .strobe        (deskewed[8]),
    .beat_sample   (beat_sample),
    .strobe_error  (strobe_error)
  );

  lane_capture u_capture (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .data                 (deskewed[7:0]),
    .entry_valid          (entry_valid),
    .entry_index          (entry_index),
    .entry_restart        (entry_restart),
    .entry_fifo_error     (entry_fifo_error),
    .beat_sample          (beat_sample),
    .strobe_error         (strobe_error),
    .captured             (captured),
    .capture_valid        (capture_valid),
    .capture_index        (capture_index),
    .capture_restart      (capture_restart),
    .capture_fifo_error   (capture_fifo_error),
    .capture_strobe_error (capture_strobe_error)
  );

  // compare, signature and fail log
  lane_compare u_compare (
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .cmp_valid             (cmp_valid),
    .cmp_entry             (cmp_entry),
    .cmp_tag               (cmp_tag),
    .vec_field             (vec_lane[43:0]),
    .vec_credit            (vec_credit),
    .captured              (captured),
    .capture_valid         (capture_valid),
    .capture_index         (capture_index),
    .capture_restart       (capture_restart),
    .capture_fifo_error    (capture_fifo_error),
    .capture_strobe_error  (capture_strobe_error),
    .compare_enable        (compare_enable),
    .signature_update      (signature_update),
    .log_valid             (log_valid),
    .log_marker            (log_marker),
    .log_tag               (log_tag),
    .log_half              (log_half),
    .log_pins              (log_pins),
    .log_beats             (log_beats),
    .strobe_error_event    (strobe_error_event),
    .missing_event         (missing_event),
    .overrun_event         (overrun_event),
    .window_overflow_event (window_overflow_event)
  );

  lane_signature u_signature (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .update     (signature_update),
    .captured   (captured),
    .clear      (signature_clear),
    .signature  (signature)
  );

  lane_fail_log u_fail_log (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .bist_hold    (hold),
    .log_valid    (log_valid),
    .log_marker   (log_marker),
    .log_tag      (log_tag),
    .log_half     (log_half),
    .log_pins     (log_pins),
    .log_beats    (log_beats),
    .fail_wrap    (fail_wrap),
    .fail_clear   (fail_clear),
    .read_request (log_read_request),
    .read_entry   (log_read_entry),
    .read_grant   (log_read_grant),
    .read_done    (log_read_done),
    .read_data    (log_read_data),
    .fail_count   (fail_count),
    .fail_ptr     (fail_ptr),
    .full_event   (full_event),
    .bist_en      (sram_bist_en),
    .bist_men     (log_bist_men),
    .bist_wen     (log_bist_wen),
    .bist_ren     (log_bist_ren),
    .bist_addr    (log_bist_addr),
    .bist_din     (log_bist_din),
    .dout         (log_dout)
  );

  // response banks and drive
  lane_drive u_drive (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .bist_hold       (hold),
    .drq_valid       (drq_valid),
    .drq_bank        (drq_bank),
    .drq_row         (drq_row),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_bank     (tbl_wr_bank),
    .tbl_wr_row      (tbl_wr_row),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_wr_ready    (tbl_wr_ready),
    .scrub_enable    (scrub_enable),
    .prbs_enable     (prbs_enable),
    .bank_sig_clear  (bank_sig_clear),
    .prbs_load       (prbs_load),
    .prbs_wdata      (prbs_wdata),
    .read_request    (bank_read_request),
    .read_bank       (bank_read_bank),
    .read_row        (bank_read_row),
    .read_grant      (bank_read_grant),
    .read_done       (bank_read_done),
    .read_data       (bank_read_data),
    .prbs_state      (prbs_state),
    .drive_count     (drive_count),
    .bank_sig0       (bank_sig0),
    .bank_sig1       (bank_sig1),
    .scrub_count     (scrub_count),
    .collision_event (collision_event),
    .pe_tx_data      (pe_tx_data),
    .pe_tx_strb      (pe_tx_strb),
    .pe_tx_oe        (pe_tx_oe),
    .bist_en         (sram_bist_en),
    .bist_men        (bank_bist_men),
    .bist_wen        (bank_bist_wen),
    .bist_ren        (bank_bist_ren),
    .bist_addr       (bank_bist_addr),
    .bist_din        (bank_bist_din),
    .dout            (bank_dout)
  );

  // registers
  lane_regs u_regs (
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .lreg_req              (lreg_req),
    .lreg_we               (lreg_we),
    .lreg_addr             (lreg_addr),
    .lreg_wdata            (lreg_wdata),
    .lreg_ack              (lreg_ack),
    .lreg_rdata            (lreg_rdata),
    .compare_enable        (compare_enable),
    .fail_wrap             (fail_wrap),
    .scrub_enable          (scrub_enable),
    .prbs_enable           (prbs_enable),
    .signature_clear       (signature_clear),
    .fail_clear            (fail_clear),
    .bank_sig_clear        (bank_sig_clear),
    .offset                (offset),
    .prbs_load             (prbs_load),
    .prbs_wdata            (prbs_wdata),
    .overflow_event        (overflow_event),
    .underflow_event       (underflow_event),
    .strobe_error_event    (strobe_error_event),
    .missing_event         (missing_event),
    .overrun_event         (overrun_event),
    .window_overflow_event (window_overflow_event),
    .full_event            (full_event),
    .collision_event       (collision_event),
    .fifo_error_event      (fifo_error_event),
    .signature             (signature),
    .bank_sig0             (bank_sig0),
    .bank_sig1             (bank_sig1),
    .fail_count            (fail_count),
    .fail_ptr              (fail_ptr),
    .prbs_state            (prbs_state),
    .drive_count           (drive_count),
    .scrub_count           (scrub_count),
    .bist_status           (bist_status),
    .log_read_request      (log_read_request),
    .log_read_entry        (log_read_entry),
    .log_read_grant        (log_read_grant),
    .log_read_done         (log_read_done),
    .log_read_data         (log_read_data),
    .bank_read_request     (bank_read_request),
    .bank_read_bank        (bank_read_bank),
    .bank_read_row         (bank_read_row),
    .bank_read_grant       (bank_read_grant),
    .bank_read_done        (bank_read_done),
    .bank_read_data        (bank_read_data),
    .lane_irq              (lane_irq)
  );

  // memory BIST
  lane_bist u_bist (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .bist_hold    (bist_hold),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_stop    (bist_stop),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .hold         (hold),
    .sram_bist_en (sram_bist_en),
    .status       (bist_status),
    .bank_men     (bank_bist_men),
    .bank_wen     (bank_bist_wen),
    .bank_ren     (bank_bist_ren),
    .bank_addr    (bank_bist_addr),
    .bank_din     (bank_bist_din),
    .bank_dout    (bank_dout),
    .log_men      (log_bist_men),
    .log_wen      (log_bist_wen),
    .log_ren      (log_bist_ren),
    .log_addr     (log_bist_addr),
    .log_din      (log_bist_din),
    .log_dout     (log_dout)
  );

endmodule
