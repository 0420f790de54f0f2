module lane_drive (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             bist_hold,

  // drive requests
  input  logic             drq_valid,
  input  logic             drq_bank,
  input  logic [8:0]       drq_row,

  // table writes
  input  logic             tbl_wr_valid,
  input  logic             tbl_wr_bank,
  input  logic [8:0]       tbl_wr_row,
  input  logic [63:0]      tbl_wr_data,
  output logic             tbl_wr_ready,

  // control
  input  logic             scrub_enable,
  input  logic             prbs_enable,
  input  logic             bank_sig_clear,
  input  logic             prbs_load,
  input  logic [31:0]      prbs_wdata,

  // register window
  input  logic             read_request,
  input  logic             read_bank,
  input  logic [8:0]       read_row,
  output logic             read_grant,
  output logic             read_done,
  output logic [63:0]      read_data,

  output logic [31:0]      prbs_state,
  output logic [31:0]      drive_count,
  output logic [31:0]      bank_sig0,
  output logic [31:0]      bank_sig1,
  output logic [31:0]      scrub_count,
  output logic             collision_event,

  // pins
  output logic [31:0]      pe_tx_data,
  output logic [3:0]       pe_tx_strb,
  output logic             pe_tx_oe,

  // BIST ports of both banks
  input  logic             bist_en,
  input  logic [1:0]       bist_men,
  input  logic [1:0]       bist_wen,
  input  logic [1:0]       bist_ren,
  input  logic [1:0][8:0]  bist_addr,
  input  logic [1:0][63:0] bist_din,
  output logic [1:0][63:0] dout
);

  import tch_pkg::*;

  localparam logic [3:0] DRIVE_STROBE = 4'b0101;
  localparam logic [8:0] LAST_ROW = 9'h1FF;

  logic             request_valid;
  logic             request_bank;
  logic [8:0]       request_row;
  logic             write_valid;
  logic             write_bank;
  logic [8:0]       write_row;
  logic [63:0]      write_data;

  logic             issued;
  logic             slot_valid;
  logic             slot_bank;
  logic [8:0]       slot_row;
  logic             request_live;
  logic             issue_slot;
  logic             issue_port;
  logic             issue;
  logic             issue_bank;
  logic [8:0]       issue_row;

  logic [1:0]       buffer_valid;
  logic [1:0]       buffer_bank;
  logic [1:0][8:0]  buffer_row;
  logic [1:0][63:0] buffer_data;
  logic             buffer_pop;
  logic [1:0]       shifted_valid;
  logic [1:0]       buffer_valid_next;

  logic [1:0]       drive_read;
  logic [1:0]       table_write;
  logic [1:0]       register_read;
  logic [1:0]       scrub_read;

  logic [1:0]       sram_men;
  logic [1:0]       sram_wen;
  logic [1:0]       sram_ren;
  logic [1:0][8:0]  sram_addr;
  logic [1:0][63:0] sram_din;
  logic [1:0][63:0] bank_data;

  logic [1:0][8:0]  scrub_row;
  logic [1:0]       scrub_1;
  logic [1:0]       scrub_2;
  logic [1:0]       scrub_3;
  logic [1:0]       scrub_last_1;
  logic [1:0]       scrub_last_2;
  logic [1:0]       scrub_last_3;
  logic [1:0][31:0] pass_sig;
  logic [1:0][31:0] pass_next;
  logic [1:0]       register_1;
  logic [1:0]       register_2;
  logic [1:0]       register_3;

  logic             drive_1;
  logic             drive_2;
  logic             drive_3;
  logic             bank_1;
  logic             bank_2;
  logic             bank_3;
  logic             prbs_1;
  logic             prbs_2;
  logic             prbs_3;
  logic [63:0]      row_data;
  logic             second_pending;
  logic             second_prbs;
  logic [31:0]      second_half;
  logic             prbs_step;

  logic [1:0]       din_clk;
  logic             scrub_clk;
  logic [1:0]       pass_clk;
  logic [1:0]       bank_sig_clk;
  logic [1:0]       buffer_load;
  logic [1:0]       buffer_clk;
  logic             burst_clk;
  logic             prbs_clk;

  // port registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_bank <= 1'b0;
      request_row <= '0;
      write_valid <= 1'b0;
      write_bank <= 1'b0;
      write_row <= '0;
      write_data <= '0;
    end else begin
      request_valid <= drq_valid;
      request_bank <= drq_bank;
      request_row <= drq_row;
      write_valid <= tbl_wr_valid;
      write_bank <= tbl_wr_bank;
      write_row <= tbl_wr_row;
      write_data <= tbl_wr_data;
    end
  end

  // a request that would overlap the previous burst waits one cycle in the slot
  assign request_live = request_valid && !bist_hold;
  assign issue_slot = slot_valid && !issued;
  assign issue_port = request_live && !slot_valid && !issued;
  assign issue = issue_slot || issue_port;
  assign issue_bank = slot_valid ? slot_bank : request_bank;
  assign issue_row = slot_valid ? slot_row : request_row;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issued <= 1'b0;
      slot_valid <= 1'b0;
      slot_bank <= 1'b0;
      slot_row <= '0;
      collision_event <= 1'b0;
    end else begin
      issued <= issue;
      if (issue_slot || !slot_valid) begin
        slot_valid <= request_live && !issue_port;
        slot_bank <= request_bank;
        slot_row <= request_row;
      end
      collision_event <= request_live && !issue_port;
    end
  end

  // bank arbitration: drive read, table write, register read, scrub
  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    assign drive_read[b] = issue && !prbs_enable && (issue_bank == 1'(b));
    assign table_write[b] = buffer_valid[0] && (buffer_bank[0] == 1'(b)) && !drive_read[b] && !bist_hold;
    assign register_read[b] = read_request && (read_bank == 1'(b)) && !drive_read[b] && !table_write[b] && !bist_hold;
    assign scrub_read[b] = scrub_enable && !drive_read[b] && !table_write[b] && !register_read[b] && !bist_hold;
  end

  assign read_grant = |register_read;

  // macro inputs, reset synchronously
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_ren <= '0;
      sram_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        sram_men[b] <= drive_read[b] || table_write[b] || register_read[b] || scrub_read[b];
        sram_wen[b] <= table_write[b];
        sram_ren[b] <= drive_read[b] || register_read[b] || scrub_read[b];
        if (drive_read[b]) begin
          sram_addr[b] <= issue_row;
        end else if (table_write[b]) begin
          sram_addr[b] <= buffer_row[0];
        end else if (register_read[b]) begin
          sram_addr[b] <= read_row;
        end else if (scrub_read[b]) begin
          sram_addr[b] <= scrub_row[b];
        end
      end
    end
  end

  // write data, loaded only by a table write
  for (genvar b = 0; b < 2; b++) begin : g_din
    tch_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || table_write[b]),
      .test_enable (scan_en),
      .gclk        (din_clk[b])
    );

    always_ff @(posedge din_clk[b]) begin
      if (!core_rst_n) begin
        sram_din[b] <= '0;
      end else begin
        sram_din[b] <= buffer_data[0];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tch_sram_512x64 u_sram (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .men       (sram_men[b]),
      .wen       (sram_wen[b]),
      .ren       (sram_ren[b]),
      .addr      (sram_addr[b]),
      .din       (sram_din[b]),
      .dout      (dout[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[b]),
      .bist_wen  (bist_wen[b]),
      .bist_ren  (bist_ren[b]),
      .bist_addr (bist_addr[b]),
      .bist_din  (bist_din[b])
    );
  end

  // read data flops at the macros, no logic in front
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= dout;
    end
  end

  // read kinds, macro edge then data flop edge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_1 <= '0;
      register_2 <= '0;
      register_3 <= '0;
      scrub_1 <= '0;
      scrub_2 <= '0;
      scrub_3 <= '0;
      scrub_last_1 <= '0;
      scrub_last_2 <= '0;
      scrub_last_3 <= '0;
    end else begin
      register_1 <= register_read;
      register_2 <= register_1;
      register_3 <= register_2;
      scrub_1 <= scrub_read;
      scrub_2 <= scrub_1;
      scrub_3 <= scrub_2;
      for (int b = 0; b < 2; b++) begin
        scrub_last_1[b] <= scrub_read[b] && (scrub_row[b] == LAST_ROW);
      end
      scrub_last_2 <= scrub_last_1;
      scrub_last_3 <= scrub_last_2;
    end
  end

  assign read_done = |register_3;
  assign read_data = register_3[1] ? bank_data[1] : bank_data[0];

  // scrub passes
  for (genvar b = 0; b < 2; b++) begin : g_pass
    assign pass_next[b] = galois_step(pass_sig[b]) ^ bank_data[b][63:32] ^ bank_data[b][31:0];
  end

  tch_clock_gate u_scrub_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || |scrub_read),
    .test_enable (scan_en),
    .gclk        (scrub_clk)
  );

  always_ff @(posedge scrub_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scrub_row <= '0;
      scrub_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        scrub_row[b] <= scrub_row[b] + 9'(scrub_read[b]);
      end
      scrub_count <= scrub_count + 32'(scrub_read[0]) + 32'(scrub_read[1]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_sig
    tch_clock_gate u_pass_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || scrub_3[b]),
      .test_enable (scan_en),
      .gclk        (pass_clk[b])
    );

    always_ff @(posedge pass_clk[b] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pass_sig[b] <= '0;
      end else begin
        pass_sig[b] <= scrub_last_3[b] ? 32'd0 : pass_next[b];
      end
    end

    tch_clock_gate u_bank_sig_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || bank_sig_clear || scrub_last_3[b]),
      .test_enable (scan_en),
      .gclk        (bank_sig_clk[b])
    );
  end

  always_ff @(posedge bank_sig_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_sig0 <= '0;
    end else begin
      bank_sig0 <= bank_sig_clear ? 32'd0 : pass_next[0];
    end
  end

  always_ff @(posedge bank_sig_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_sig1 <= '0;
    end else begin
      bank_sig1 <= bank_sig_clear ? 32'd0 : pass_next[1];
    end
  end

  // two-entry table write buffer, ready only when it will be empty
  assign buffer_pop = |table_write;
  assign shifted_valid = buffer_pop ? {1'b0, buffer_valid[1]} : buffer_valid;

  always_comb begin
    buffer_valid_next = shifted_valid;
    if (write_valid && !shifted_valid[0]) begin
      buffer_valid_next[0] = 1'b1;
    end else if (write_valid) begin
      buffer_valid_next[1] = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_valid <= '0;
      tbl_wr_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      tbl_wr_ready <= (buffer_valid_next == 2'b00) && !bist_hold;
    end
  end

  // entry 0 takes a new write or the shifted entry 1, entry 1 only a new write
  assign buffer_load[0] = buffer_pop || (write_valid && !shifted_valid[0]);
  assign buffer_load[1] = write_valid && shifted_valid[0];

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    tch_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || buffer_load[e]),
      .test_enable (scan_en),
      .gclk        (buffer_clk[e])
    );
  end

  always_ff @(posedge buffer_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_bank[0] <= 1'b0;
      buffer_row[0] <= '0;
      buffer_data[0] <= '0;
    end else if (write_valid && !shifted_valid[0]) begin
      buffer_bank[0] <= write_bank;
      buffer_row[0] <= write_row;
      buffer_data[0] <= write_data;
    end else begin
      buffer_bank[0] <= buffer_bank[1];
      buffer_row[0] <= buffer_row[1];
      buffer_data[0] <= buffer_data[1];
    end
  end

  always_ff @(posedge buffer_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_bank[1] <= 1'b0;
      buffer_row[1] <= '0;
      buffer_data[1] <= '0;
    end else begin
      buffer_bank[1] <= write_bank;
      buffer_row[1] <= write_row;
      buffer_data[1] <= write_data;
    end
  end

  // drive pipeline, in step with the bank read
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drive_1 <= 1'b0;
      drive_2 <= 1'b0;
      drive_3 <= 1'b0;
      bank_1 <= 1'b0;
      bank_2 <= 1'b0;
      bank_3 <= 1'b0;
      prbs_1 <= 1'b0;
      prbs_2 <= 1'b0;
      prbs_3 <= 1'b0;
    end else begin
      drive_1 <= issue;
      drive_2 <= drive_1;
      drive_3 <= drive_2;
      bank_1 <= issue_bank;
      bank_2 <= bank_1;
      bank_3 <= bank_2;
      prbs_1 <= prbs_enable;
      prbs_2 <= prbs_1;
      prbs_3 <= prbs_2;
    end
  end

  // serializer: beats 0 to 3, then beats 4 to 7
  assign row_data = bank_3 ? bank_data[1] : bank_data[0];
  assign prbs_step = (drive_3 && prbs_3) || (second_pending && second_prbs);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pe_tx_data <= '0;
      pe_tx_strb <= '0;
      pe_tx_oe <= 1'b0;
      second_pending <= 1'b0;
      second_prbs <= 1'b0;
    end else begin
      second_pending <= drive_3;
      second_prbs <= prbs_3;
      if (drive_3) begin
        pe_tx_data <= prbs_3 ? prbs_state : row_data[31:0];
      end else if (second_pending) begin
        pe_tx_data <= second_prbs ? prbs_state : second_half;
      end else begin
        pe_tx_data <= '0;
      end
      pe_tx_strb <= (drive_3 || second_pending) ? DRIVE_STROBE : 4'd0;
      pe_tx_oe <= drive_3 || second_pending;
    end
  end

  tch_clock_gate u_burst_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || drive_3),
    .test_enable (scan_en),
    .gclk        (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_half <= '0;
      drive_count <= '0;
    end else begin
      second_half <= row_data[63:32];
      drive_count <= drive_count + 32'd1;
    end
  end

  // PRBS source, stepped after each driven cycle
  tch_clock_gate u_prbs_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || prbs_load || prbs_step),
    .test_enable (scan_en),
    .gclk        (prbs_clk)
  );

  always_ff @(posedge prbs_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prbs_state <= 32'd1;
    end else if (prbs_load) begin
      prbs_state <= (prbs_wdata == 32'd0) ? 32'd1 : prbs_wdata;
    end else begin
      prbs_state <= galois_step(prbs_state);
    end
  end

  property buffer_never_overflows;
    @(posedge clk_core) disable iff (!core_rst_n) !(write_valid && (&shifted_valid));
  endproperty
  assert property (buffer_never_overflows);

  property bursts_never_overlap;
    @(posedge clk_core) disable iff (!core_rst_n) !(drive_3 && second_pending);
  endproperty
  assert property (bursts_never_overlap);

endmodule
