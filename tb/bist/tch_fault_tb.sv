module tch_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_core = 1'b0;
  logic         rx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         reg_req = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  real          period = 7.843;
  int           errors;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    #1.0;
    forever begin
      #(period / 2.0) clk_core = 1'b1;
      #(period / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #3.8165 rx_clk = !rx_clk;
  end

  tch_top dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .pe_rx0_data (128'h0),
    .pe_rx0_strb (16'h0),
    .pe_rx1_data (128'h0),
    .pe_rx1_strb (16'h0),
    .pe_rx2_data (128'h0),
    .pe_rx2_strb (16'h0),
    .pe_rx3_data (128'h0),
    .pe_rx3_strb (16'h0),
    .pe_tx0_data (),
    .pe_tx0_strb (),
    .pe_tx0_oe   (),
    .pe_tx1_data (),
    .pe_tx1_strb (),
    .pe_tx1_oe   (),
    .pe_tx2_data (),
    .pe_tx2_strb (),
    .pe_tx2_oe   (),
    .pe_tx3_data (),
    .pe_tx3_strb (),
    .pe_tx3_oe   (),
    .pe_cmd_data (144'h0),
    .pe_cmd_ck   (16'h0),
    .reg_req     (reg_req),
    .reg_we      (1'b0),
    .reg_addr    (reg_addr),
    .reg_wdata   (32'h0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tbl_valid   (1'b0),
    .tbl_ready   (),
    .tbl_first   (1'b0),
    .tbl_last    (1'b0),
    .tbl_data    (64'h0),
    .vec_in      (192'h0),
    .vec_out     (),
    .vec_credit  ()
  );

  // one read on the register port; reg_req falls in the cycle after reg_ack
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int wait_cycles = 0;
    @(negedge clk_core);
    reg_req = 1'b1;
    reg_addr = address;
    do begin
      @(negedge clk_core);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 100);
    data = reg_ack === 1'b1 ? reg_rdata : 32'hDEAD_DEAD;
    @(negedge clk_core);
    reg_req = 1'b0;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    $display("NOTE  register %h reads %h", address, data);
    if ((data & mask) !== (value & mask)) begin
      $display("ERROR register %h reads %h, expected %h under mask %h", address, data, value, mask);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] mbist = 32'h1;
    logic [31:0] lane [4] = '{default: 32'h1};
    int cycles = 0;
    void'($value$plusargs("expect_mbist=%h", mbist));
    void'($value$plusargs("expect_lane0=%h", lane[0]));

    repeat (10) @(negedge clk_core);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (20) @(negedge clk_core);

    mbist_en = 1'b1;
    while (mbist_done !== 1'b1 && cycles < 9000) begin
      @(negedge clk_core);
      cycles++;
    end
    $display("NOTE  mbist_done %b, mbist_fail %b after %0d cycles", mbist_done, mbist_fail, cycles);
    if (mbist_done !== 1'b1 || mbist_fail !== mbist[1]) begin
      $display("ERROR mbist_fail %b, expected %b", mbist_fail, mbist[1]);
      errors++;
    end
    expect_register(16'h0009, 32'h1FF, mbist);
    for (int k = 0; k < 4; k++) begin
      expect_register(16'h400A + 16'(k) * 16'h1000, 32'h1F, lane[k]);
    end

    mbist_en = 1'b0;
    repeat (8) @(negedge clk_core);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $display("ERROR mbist_done %b, mbist_fail %b after mbist_en fell", mbist_done, mbist_fail);
      errors++;
    end

    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("fault bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $error("fault bench watchdog");
    $finish;
  end

endmodule
