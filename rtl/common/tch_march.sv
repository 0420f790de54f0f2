module tch_march #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              stop,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_din,
  input  logic [DATA_W-1:0] dout,
  output logic              done,
  output logic              fail
);

  // elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_W-1:0] TOP_ADDR = '1;

  logic [2:0]        element;
  logic              write_phase;
  logic              din_bit;
  logic              expect_bit;
  logic              busy;

  logic              two_ops;
  logic              down;
  logic              last_addr;
  logic              running_next;
  logic [2:0]        element_next;
  logic              write_phase_next;
  logic [ADDR_W-1:0] addr_next;

  logic              check_1;
  logic              check_2;
  logic              expect_1;
  logic              expect_2;
  logic [DATA_W-1:0] captured;
  logic              mismatch;

  logic              state_clk;
  logic              capture_clk;

  // next operation, one per cycle
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_addr = down ? (bist_addr == '0) : (bist_addr == TOP_ADDR);

  always_comb begin
    running_next = bist_men;
    element_next = element;
    write_phase_next = write_phase;
    addr_next = bist_addr;
    if (start) begin
      running_next = 1'b1;
      element_next = 3'd0;
      write_phase_next = 1'b1;
      addr_next = '0;
    end else if (stop) begin
      running_next = 1'b0;
    end else if (bist_men) begin
      if (two_ops && !write_phase) begin
        write_phase_next = 1'b1;
      end else if (!last_addr) begin
        write_phase_next = (element == 3'd0);
        addr_next = down ? bist_addr - 1'b1 : bist_addr + 1'b1;
      end else if (element == LAST_ELEMENT) begin
        running_next = 1'b0;
      end else begin
        element_next = element + 3'd1;
        write_phase_next = 1'b0;
        addr_next = (element == 3'd2) || (element == 3'd3) ? TOP_ADDR : '0;
      end
    end
  end

  // The state only moves from a start to the last check, and the synchronous
  // reset needs the clock too. The captured word is read only in the cycle
  // after a check_1, so it loads only then.
  tch_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (!rst_n || start || bist_men || check_1 || check_2
                  || (expect_1 != expect_bit) || (expect_2 != expect_1)),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  tch_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (check_1),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // macro inputs, reset synchronously
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      din_bit <= 1'b0;
    end else begin
      bist_men <= running_next;
      bist_wen <= running_next && write_phase_next;
      bist_ren <= running_next && !write_phase_next;
      bist_addr <= addr_next;
      din_bit <= (element_next == 3'd1) || (element_next == 3'd3);
    end
  end

  assign bist_din = {DATA_W{din_bit}};

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      write_phase <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      element <= element_next;
      write_phase <= write_phase_next;
      expect_bit <= (element_next == 3'd2) || (element_next == 3'd4);
    end
  end

  // read data: macro edge, capture edge, then compare
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= dout;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1 <= bist_ren && !start;
      check_2 <= check_1 && !start;
      expect_1 <= expect_bit;
      expect_2 <= expect_1;
    end
  end

  assign mismatch = expect_2 ? !(&captured) : (|captured);

  // result, held until the next start; a stop leaves the run not done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (stop) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (check_2 && mismatch) begin
        fail <= 1'b1;
      end
      if (busy && !bist_men && !check_1 && !check_2) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
