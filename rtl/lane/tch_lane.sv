module tch_lane (
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         rx_clk,
  input  logic         core_rst_n,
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
  output logic         bist_done,
  output logic         bist_fail,

  // status
  output logic         lane_irq
);

endmodule
