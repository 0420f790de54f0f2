module tch_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] LANE_STATUS = 12'h003;
  localparam logic [11:0] LANE_DRIVE_COUNT = 12'h00B;
  localparam logic [3:0] DRIVE_STROBE = 4'b0101;
  localparam int COLLISION = 7;
  localparam int ROWS_USED = 8;

  real core_period = 7.843;
  real rx_period = 7.633;

  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  logic drq_valid = 1'b0;
  logic drq_bank = 1'b0;
  logic [8:0] drq_row = '0;

  logic tbl_wr_valid = 1'b0;
  logic tbl_wr_bank = 1'b0;
  logic [8:0] tbl_wr_row = '0;
  logic [63:0] tbl_wr_data = '0;
  logic tbl_wr_ready;

  logic lreg_req = 1'b0;
  logic lreg_we = 1'b0;
  logic [11:0] lreg_addr = '0;
  logic [31:0] lreg_wdata = '0;
  logic lreg_ack;
  logic [31:0] lreg_rdata;

  logic [31:0] pe_tx_data;
  logic [3:0] pe_tx_strb;
  logic pe_tx_oe;
  logic [3:0] scan_out;
  logic vec_credit;
  logic bist_done;
  logic bist_fail;
  logic lane_irq;

  tch_lane dut (
    .clk_core     (clk_core),
    .rx_clk       (rx_clk),
    .core_rst_n   (core_rst_n),
    .rx_rst_n     (rx_rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .pe_rx_data   (128'd0),
    .pe_rx_strb   (16'd0),
    .pe_tx_data   (pe_tx_data),
    .pe_tx_strb   (pe_tx_strb),
    .pe_tx_oe     (pe_tx_oe),
    .fifo_valid   (1'b0),
    .fifo_ptr     (6'd0),
    .fifo_entry   (8'd0),
    .fifo_restart (1'b0),
    .drq_valid    (drq_valid),
    .drq_bank     (drq_bank),
    .drq_row      (drq_row),
    .cmp_valid    (1'b0),
    .cmp_entry    (8'd0),
    .cmp_tag      (5'd0),
    .vec_lane     (48'd0),
    .vec_credit   (vec_credit),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_bank  (tbl_wr_bank),
    .tbl_wr_row   (tbl_wr_row),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_ready (tbl_wr_ready),
    .lreg_req     (lreg_req),
    .lreg_we      (lreg_we),
    .lreg_addr    (lreg_addr),
    .lreg_wdata   (lreg_wdata),
    .lreg_ack     (lreg_ack),
    .lreg_rdata   (lreg_rdata),
    .bist_hold    (1'b0),
    .bist_mode    (1'b0),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .lane_irq     (lane_irq)
  );

  // clocks
  function automatic real high_phase(input real period);
    return real'($rtoi(period * 500.0)) / 1000.0;
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    #1.0;
    forever begin
      #(high_phase(core_period)) clk_core = 1'b1;
      #(core_period - high_phase(core_period)) clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(high_phase(rx_period)) rx_clk = 1'b1;
      #(rx_period - high_phase(rx_period)) rx_clk = 1'b0;
    end
  end

  // bench state
  int errors = 0;
  int cycle = 0;
  logic [63:0] table_rows[2][ROWS_USED];
  logic [63:0] lfsr = 64'h0123_4567_89AB_CDEF;

  typedef struct {
    int cycle;
    logic [31:0] data;
    logic [3:0] strb;
  } beat_t;

  beat_t seen[$];
  beat_t expected[$];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic logic [63:0] next_word();
    for (int i = 0; i < 64; i++) begin
      lfsr = {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
    end
    return lfsr;
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // drive monitor
  always @(negedge clk_core) begin
    if (core_rst_n && pe_tx_oe === 1'b1) begin
      seen.push_back('{cycle, pe_tx_data, pe_tx_strb});
    end else if (core_rst_n && (pe_tx_strb !== 4'd0 || pe_tx_data !== 32'd0)) begin
      fail($sformatf("drive pins %h strobe %b with the output enable low", pe_tx_data, pe_tx_strb));
    end
  end

  // lane register port
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int guard;
    @(negedge clk_core);
    lreg_req = 1'b1;
    lreg_we = write;
    lreg_addr = addr;
    lreg_wdata = wdata;
    @(negedge clk_core);
    lreg_req = 1'b0;
    lreg_we = 1'b0;
    guard = 0;
    while (lreg_ack !== 1'b1 && guard < 200) begin
      @(negedge clk_core);
      guard++;
    end
    if (guard >= 200) begin
      fail($sformatf("no lreg_ack for address %h", addr));
    end
    rdata = lreg_rdata;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  // table rows
  task automatic load_rows();
    for (int bank = 0; bank < 2; bank++) begin
      for (int row = 0; row < ROWS_USED; row++) begin
        table_rows[bank][row] = next_word();
        @(negedge clk_core);
        while (tbl_wr_ready !== 1'b1) begin
          @(negedge clk_core);
        end
        tbl_wr_valid = 1'b1;
        tbl_wr_bank = 1'(bank);
        tbl_wr_row = 9'(row);
        tbl_wr_data = table_rows[bank][row];
        @(negedge clk_core);
        tbl_wr_valid = 1'b0;
      end
    end
    repeat (6) @(negedge clk_core);
  endtask

  // requests in consecutive cycles
  task automatic request_run(input int banks[$], input int rows[$], output int first);
    @(negedge clk_core);
    first = cycle;
    foreach (banks[i]) begin
      drq_valid = 1'b1;
      drq_bank = 1'(banks[i]);
      drq_row = 9'(rows[i]);
      @(negedge clk_core);
    end
    drq_valid = 1'b0;
    drq_bank = 1'b0;
    drq_row = '0;
  endtask

  function automatic void expect_burst(input int start, input int bank, input int row);
    expected.push_back('{start, table_rows[bank][row][31:0], DRIVE_STROBE});
    expected.push_back('{start + 1, table_rows[bank][row][63:32], DRIVE_STROBE});
  endfunction

  task automatic compare_bursts(input string where);
    repeat (12) @(negedge clk_core);
    if (seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d driven cycles, expected %0d", where, seen.size(), expected.size()));
    end
    for (int i = 0; i < seen.size() && i < expected.size(); i++) begin
      if (seen[i].cycle != expected[i].cycle || seen[i].data !== expected[i].data
          || seen[i].strb !== expected[i].strb) begin
        fail($sformatf("%s: driven cycle %0d at %0d: data %h strobe %b, expected %h %b at %0d", where, i,
                       seen[i].cycle, seen[i].data, seen[i].strb, expected[i].data, expected[i].strb,
                       expected[i].cycle));
      end
    end
    seen.delete();
    expected.delete();
  endtask

  task automatic check_collision(input string where, input bit must);
    logic [31:0] status;
    reg_read(LANE_STATUS, status);
    if (status[COLLISION] !== must) begin
      fail($sformatf("%s: STATUS %h, drive collision must be %b", where, status, must));
    end
    if (must) begin
      reg_write(LANE_STATUS, 32'h1 << COLLISION);
      reg_read(LANE_STATUS, status);
      if (status[COLLISION] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h after the collision flag was cleared", where, status));
      end
    end
  endtask

  int latency;

  // lone request, which sets the latency
  task automatic lone_request(input int bank, input int row);
    int first;
    request_run('{bank}, '{row}, first);
    repeat (12) @(negedge clk_core);
    if (seen.size() == 0) begin
      fail($sformatf("no burst for a lone request to bank %0d row %0d", bank, row));
      return;
    end
    if (latency < 0) begin
      latency = seen[0].cycle - first;
      $display("NOTE  burst %0d cycles after the request", latency);
    end
    expect_burst(first + latency, bank, row);
    compare_bursts($sformatf("lone request to bank %0d row %0d", bank, row));
    check_collision($sformatf("lone request to bank %0d row %0d", bank, row), 1'b0);
  endtask

  // Requests in consecutive cycles: each one after the first meets the issue of the one before
  // it and waits in the slot, so the bursts follow each other without a gap. Only the first
  // three are driven, because a fourth finds the slot full.
  task automatic consecutive(input int banks[$], input int rows[$]);
    int first;
    string where;
    where = $sformatf("%0d requests in consecutive cycles, banks", banks.size());
    foreach (banks[i]) begin
      where = {where, $sformatf(" %0d", banks[i])};
    end
    request_run(banks, rows, first);
    for (int i = 0; i < banks.size() && i < 3; i++) begin
      expect_burst(first + latency + 2 * i, banks[i], rows[i]);
    end
    compare_bursts(where);
    check_collision(where, 1'b1);
  endtask

  task automatic drive_slot();
    logic [31:0] count0;
    logic [31:0] count1;
    load_rows();
    reg_read(LANE_DRIVE_COUNT, count0);
    latency = -1;
    lone_request(0, 3);
    lone_request(1, 5);

    // pairs, the slot's bank both ways
    consecutive('{0, 1}, '{1, 6});
    consecutive('{1, 0}, '{2, 7});
    consecutive('{1, 1}, '{4, 0});
    consecutive('{0, 0}, '{5, 2});

    // three in a row: the third loads the slot in the cycle in which the second leaves it
    consecutive('{0, 1, 0}, '{6, 3, 1});
    consecutive('{1, 0, 1}, '{7, 4, 2});

    // four in a row: the fourth meets the full slot and is lost
    consecutive('{0, 1, 1, 0}, '{3, 1, 5, 6});

    lone_request(0, 0);
    reg_read(LANE_DRIVE_COUNT, count1);
    if (count1 - count0 != 20) begin
      fail($sformatf("DRIVE_COUNT rose by %0d, expected 20 bursts", count1 - count0));
    end
  endtask

  string test_name;

  initial begin
    fork
      begin
        #(20000.0 * core_period);
        $display("ERROR watchdog: run stuck at %0t", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    test_name = "drive_slot";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    $display("NOTE  lane run %s, clk_core %0.3f ns", test_name, core_period);
    repeat (10) @(negedge clk_core);
    rx_rst_n = 1'b1;
    #0.37;
    core_rst_n = 1'b1;
    repeat (10) @(negedge clk_core);
    case (test_name)
      "drive_slot": drive_slot();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("NOTE  %0d core cycles", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
