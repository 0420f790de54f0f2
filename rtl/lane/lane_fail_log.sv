module lane_fail_log (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bist_hold,

  // entry from the compare
  input  logic        log_valid,
  input  logic        log_marker,
  input  logic [4:0]  log_tag,
  input  logic        log_half,
  input  logic [7:0]  log_pins,
  input  logic [3:0]  log_beats,

  input  logic        fail_wrap,
  input  logic        fail_clear,

  // register window
  input  logic        read_request,
  input  logic [7:0]  read_entry,
  output logic        read_grant,
  output logic        read_done,
  output logic [31:0] read_data,

  output logic [31:0] fail_count,
  output logic [31:0] fail_ptr,
  output logic        full_event,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] dout
);

  logic [7:0]  next_entry;
  logic        wrapped;
  logic [15:0] lost;

  logic        accept;
  logic        stopped;
  logic        write;
  logic [31:0] count_after;
  logic [31:0] entry_word;

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;
  logic        read_issued;
  logic        read_sampled;

  logic        count_clk;
  logic        din_clk;
  logic        read_clk;

  assign accept = log_valid && !bist_hold && !fail_clear;
  assign stopped = wrapped && !fail_wrap;
  assign write = accept && !stopped;
  assign read_grant = read_request && !write && !bist_hold;

  // a marker carries the count unchanged
  assign count_after = log_marker ? fail_count : fail_count + 32'd1;
  assign entry_word = {log_tag, log_half, log_marker, log_pins, log_beats, count_after[12:0]};

  // pointer and counts
  tch_clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || fail_clear || accept),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fail_count <= '0;
      next_entry <= '0;
      wrapped <= 1'b0;
      lost <= '0;
    end else if (fail_clear) begin
      fail_count <= '0;
      next_entry <= '0;
      wrapped <= 1'b0;
      lost <= '0;
    end else begin
      fail_count <= count_after;
      if (write) begin
        next_entry <= next_entry + 8'd1;
      end
      if (write && (next_entry == 8'hFF)) begin
        wrapped <= 1'b1;
      end
      if (stopped) begin
        lost <= lost + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full_event <= 1'b0;
    end else begin
      full_event <= accept && stopped;
    end
  end

  assign fail_ptr = {lost, 7'd0, wrapped, next_entry};

  // macro inputs, reset synchronously, entry writes ahead of register reads
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_men <= write || read_grant;
      sram_wen <= write;
      sram_ren <= read_grant;
      if (write) begin
        sram_addr <= next_entry;
      end else if (read_grant) begin
        sram_addr <= read_entry;
      end
    end
  end

  tch_clock_gate u_din_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || write),
    .test_enable (scan_en),
    .gclk        (din_clk)
  );

  always_ff @(posedge din_clk) begin
    if (!core_rst_n) begin
      sram_din <= '0;
    end else begin
      sram_din <= entry_word;
    end
  end

  tch_sram_256x32 u_sram (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // read data flop at the macro, no logic in front
  // Read data is used only with read_done, so the flop loads only in the
  // cycle that raises it.
  tch_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || read_sampled),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= read_grant;
      read_sampled <= read_issued;
      read_done <= read_sampled;
    end
  end

endmodule
