module addr_map (
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // command read of both maps, first in every cycle
  input  logic            cmd_read,
  input  logic [8:0]      cmd_addr,

  // table write to one map
  input  logic [1:0]      table_write,
  input  logic [8:0]      table_addr,
  input  logic [31:0]     table_data,
  output logic [1:0]      table_grant,

  // register window read, last
  input  logic [1:0]      window_read,
  input  logic [8:0]      window_addr,
  output logic [1:0]      window_grant,

  output logic [1:0][31:0] map_data,

  // memory BIST
  input  logic            bist_mode,
  input  logic            bist_start,
  input  logic            bist_stop,
  output logic [1:0]      bist_done,
  output logic [1:0]      bist_fail
);

  logic [1:0][31:0] dout;
  logic [1:0]       sram_read;

  for (genvar m = 0; m < 2; m++) begin : g_map
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic        march_men;
    logic        march_wen;
    logic        march_ren;
    logic [8:0]  march_addr;
    logic [31:0] march_din;

    assign men = cmd_read || table_write[m] || window_read[m];
    assign wen = !cmd_read && table_write[m];
    assign ren = cmd_read || (!table_write[m] && window_read[m]);
    assign addr = cmd_read ? cmd_addr : (table_write[m] ? table_addr : window_addr);

    assign table_grant[m] = table_write[m] && !cmd_read;
    assign window_grant[m] = window_read[m] && !cmd_read && !table_write[m];

    tch_sram_512x32 u_sram (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (table_data),
      .dout      (dout[m]),
      .bist_en   (bist_mode),
      .bist_men  (march_men),
      .bist_wen  (march_wen),
      .bist_ren  (march_ren),
      .bist_addr (march_addr),
      .bist_din  (march_din)
    );

    tch_march #(
      .ADDR_W (9),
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
      .dout      (dout[m]),
      .done      (bist_done[m]),
      .fail      (bist_fail[m])
    );

    assign sram_read[m] = ren || march_ren;
  end

  // The macro outputs move only after a read, so the data flops load in the
  // cycle after one. read_q resets high so that the first edge after a reset
  // still takes dout, which the SRAMs keep through the reset.
  logic read_q;
  logic data_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_q <= 1'b1;
    end else begin
      read_q <= |sram_read;
    end
  end

  tch_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // read data straight into flops beside the macros
  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_data <= '0;
    end else begin
      map_data <= dout;
    end
  end

endmodule
