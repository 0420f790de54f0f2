module req_log (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        freeze,

  input  logic        log_write,
  input  logic [31:0] log_entry,

  // register window read, when no entry is written
  input  logic        window_read,
  input  logic [7:0]  window_addr,
  output logic        window_grant,
  output logic [31:0] log_data,

  // next entry and wrapped flag
  output logic [8:0]  log_pointer,

  // memory BIST
  input  logic        bist_mode,
  input  logic        bist_start,
  input  logic        bist_stop,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        write_valid;
  logic [31:0] write_data;
  logic [7:0]  pointer;
  logic        wrapped;

  // macro inputs reset synchronously
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      write_data <= '0;
      pointer <= '0;
    end else begin
      write_valid <= log_write && !freeze;
      write_data <= log_entry;
      if (write_valid) begin
        pointer <= pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wrapped <= 1'b0;
    end else if (write_valid && (pointer == 8'hFF)) begin
      wrapped <= 1'b1;
    end
  end

  assign log_pointer = {wrapped, pointer};

  logic        men;
  logic        ren;
  logic [7:0]  addr;
  logic [31:0] dout;
  logic        march_men;
  logic        march_wen;
  logic        march_ren;
  logic [7:0]  march_addr;
  logic [31:0] march_din;

  assign men = write_valid || window_read;
  assign ren = !write_valid && window_read;
  assign addr = write_valid ? pointer : window_addr;
  assign window_grant = window_read && !write_valid;

  tch_sram_256x32 u_sram (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (men),
    .wen       (write_valid),
    .ren       (ren),
    .addr      (addr),
    .din       (write_data),
    .dout      (dout),
    .bist_en   (bist_mode),
    .bist_men  (march_men),
    .bist_wen  (march_wen),
    .bist_ren  (march_ren),
    .bist_addr (march_addr),
    .bist_din  (march_din)
  );

  tch_march #(
    .ADDR_W (8),
    .DATA_W (32)
  ) u_march (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (bist_start),
    .stop      (bist_stop),
    .bist_men  (march_men),
    .bist_wen  (march_wen),
    .bist_ren  (march_ren),
    .bist_addr (march_addr),
    .bist_din  (march_din),
    .dout      (dout),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // The macro output moves only after a read, so the data flops load in the
  // cycle after one. read_q resets high so that the first edge after a reset
  // still takes dout, which the SRAM keeps through the reset.
  logic read_q;
  logic data_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_q <= 1'b1;
    end else begin
      read_q <= ren || march_ren;
    end
  end

  tch_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      log_data <= '0;
    end else begin
      log_data <= dout;
    end
  end

endmodule
