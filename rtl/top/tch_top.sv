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

endmodule
