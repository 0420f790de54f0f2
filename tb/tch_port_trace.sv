module tch_port_trace (
  input logic         clk_core,
  input logic         rx_clk,
  input logic         scan_clk,
  input logic [19:0]  scan_out,
  input logic         mbist_done,
  input logic         mbist_fail,
  input logic [31:0]  pe_tx0_data,
  input logic [3:0]   pe_tx0_strb,
  input logic         pe_tx0_oe,
  input logic [31:0]  pe_tx1_data,
  input logic [3:0]   pe_tx1_strb,
  input logic         pe_tx1_oe,
  input logic [31:0]  pe_tx2_data,
  input logic [3:0]   pe_tx2_strb,
  input logic         pe_tx2_oe,
  input logic [31:0]  pe_tx3_data,
  input logic [3:0]   pe_tx3_strb,
  input logic         pe_tx3_oe,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         tbl_ready,
  input logic [191:0] vec_out,
  input logic [3:0]   vec_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // the header names each port with its width, from the left of the word
  logic [399:0] ports;

  assign ports = {scan_out, mbist_done, mbist_fail, pe_tx0_data, pe_tx0_strb, pe_tx0_oe, pe_tx1_data, pe_tx1_strb,
                  pe_tx1_oe, pe_tx2_data, pe_tx2_strb, pe_tx2_oe, pe_tx3_data, pe_tx3_strb, pe_tx3_oe, reg_ack,
                  reg_rdata, tbl_ready, vec_out, vec_credit};

  int file = 0;

  // without +port_trace=FILE nothing is written
  initial begin
    string name;
    if ($value$plusargs("port_trace=%s", name)) begin
      file = $fopen(name, "w");
      $fdisplay(file, "ports scan_out:20 mbist_done:1 mbist_fail:1 pe_tx0_data:32 pe_tx0_strb:4 pe_tx0_oe:1",
                " pe_tx1_data:32 pe_tx1_strb:4 pe_tx1_oe:1 pe_tx2_data:32 pe_tx2_strb:4 pe_tx2_oe:1",
                " pe_tx3_data:32 pe_tx3_strb:4 pe_tx3_oe:1 reg_ack:1 reg_rdata:32 tbl_ready:1 vec_out:192",
                " vec_credit:4");
    end
  end

  // one line a rising edge of each clock, written once the time step has settled
  always @(posedge clk_core) if (file != 0) $fstrobe(file, "%0.3f clk_core %h", $realtime, ports);
  always @(posedge rx_clk) if (file != 0) $fstrobe(file, "%0.3f rx_clk %h", $realtime, ports);
  always @(posedge scan_clk) if (file != 0) $fstrobe(file, "%0.3f scan_clk %h", $realtime, ports);

endmodule

bind tch_top tch_port_trace u_port_trace (.*);
