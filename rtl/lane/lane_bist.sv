module lane_bist (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             bist_hold,
  input  logic             bist_mode,
  input  logic             bist_start,
  input  logic             bist_stop,
  output logic             bist_done,
  output logic             bist_fail,

  output logic             hold,
  output logic             sram_bist_en,
  output logic [4:0]       status,

  // BIST ports of the banks and the fail log
  output logic [1:0]       bank_men,
  output logic [1:0]       bank_wen,
  output logic [1:0]       bank_ren,
  output logic [1:0][8:0]  bank_addr,
  output logic [1:0][63:0] bank_din,
  input  logic [1:0][63:0] bank_dout,
  output logic             log_men,
  output logic             log_wen,
  output logic             log_ren,
  output logic [7:0]       log_addr,
  output logic [31:0]      log_din,
  input  logic [31:0]      log_dout
);

  logic       start;
  logic       stop;
  logic       mode_rst_n;
  logic [2:0] done;
  logic [2:0] fail;

  // port registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
      start <= 1'b0;
      stop <= 1'b0;
    end else begin
      hold <= bist_hold;
      start <= bist_start;
      stop <= bist_stop;
    end
  end

  // The mode flop drives A_BIST_EN, so it resets synchronously. The engines'
  // enables clear at the first edge of a core reset, and the macros take a
  // last access there, so A_BIST_EN clears one edge later, from the reset
  // delayed by one flop.
  always_ff @(posedge clk_core) begin
    mode_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!mode_rst_n) begin
      sram_bist_en <= 1'b0;
    end else if (core_rst_n) begin
      sram_bist_en <= bist_mode;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tch_march #(
      .ADDR_W (9),
      .DATA_W (64)
    ) u_march (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .start     (start),
      .stop      (stop),
      .bist_men  (bank_men[b]),
      .bist_wen  (bank_wen[b]),
      .bist_ren  (bank_ren[b]),
      .bist_addr (bank_addr[b]),
      .bist_din  (bank_din[b]),
      .dout      (bank_dout[b]),
      .done      (done[b]),
      .fail      (fail[b])
    );
  end

  tch_march #(
    .ADDR_W (8),
    .DATA_W (32)
  ) u_log_march (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .stop      (stop),
    .bist_men  (log_men),
    .bist_wen  (log_wen),
    .bist_ren  (log_ren),
    .bist_addr (log_addr),
    .bist_din  (log_din),
    .dout      (log_dout),
    .done      (done[2]),
    .fail      (fail[2])
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &done;
      bist_fail <= |fail;
    end
  end

  assign status = {fail, bist_fail, bist_done};

endmodule
