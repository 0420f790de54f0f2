module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // stuck bit, only in the instance whose path ends with +sram_fault
  string target;
  string path;
  int    word;
  int    position;
  int    value;
  bit    armed;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", target) && target.len() <= path.len()
        && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      armed = $value$plusargs("sram_fault_word=%d", word) && $value$plusargs("sram_fault_bit=%d", position)
              && $value$plusargs("sram_fault_value=%d", value);
      if (!armed) $fatal(1, "+sram_fault needs +sram_fault_word, +sram_fault_bit and +sram_fault_value");
      $display("SRAM FAULT: %s bit %0d of word %0d stuck at %0d", path, position, word, value);
    end
  end

  // The cell is set again at every falling edge, between the write of one
  // cycle and the read of the next. It is a nonblocking write, as in the kit's
  // model, because the two processes share the array.
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(negedge clock) begin
    if (armed) i_SRAM_1P_behavioral_bm_bist.memory[word][position] <= value[0];
  end

endmodule
