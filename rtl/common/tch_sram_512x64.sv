module tch_sram_512x64 (
  input  logic         clk,
  input  logic         rst_n,

  // functional port
  input  logic         men,
  input  logic         wen,
  input  logic         ren,
  input  logic [8:0]   addr,
  input  logic [63:0]  din,
  output logic [63:0]  dout,

  // BIST port
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // no access in the cycle before or after A_BIST_EN changes (macro datasheet).
  // The check runs wherever the core reset was released at two ticks in a
  // row in the last five, so that it follows a reset that cuts a March, but
  // not the unknown state ahead of the first reset.
  property quiet_around_bist_switch;
    @(posedge clk)
      $changed(bist_en) && ((rst_n && $past(rst_n)) || ($past(rst_n) && $past(rst_n, 2))
        || ($past(rst_n, 2) && $past(rst_n, 3)) || ($past(rst_n, 3) && $past(rst_n, 4)))
      |-> !(men || bist_men) && !$past(men || bist_men);
  endproperty
  property quiet_after_bist_switch;
    @(posedge clk)
      $past($changed(bist_en)) && (($past(rst_n) && $past(rst_n, 2)) || ($past(rst_n, 2) && $past(rst_n, 3))
        || ($past(rst_n, 3) && $past(rst_n, 4)) || ($past(rst_n, 4) && $past(rst_n, 5)))
      |-> !(men || bist_men);
  endproperty

  assert property (quiet_around_bist_switch);
  assert property (quiet_after_bist_switch);

endmodule
