module hs_read_queue (
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            flush,
  input  logic [3:0]      read_extra,

  // read at the map data stage
  input  logic            in_valid,
  input  logic [3:0]      in_enable,
  input  logic [3:0]      in_bank,
  input  logic [3:0][8:0] in_row,

  // drive requests
  output logic [3:0]      drq_valid,
  output logic [3:0]      drq_bank,
  output logic [3:0][8:0] drq_row,

  output logic            overflow_event,
  output logic            late_event
);

  localparam int DEPTH = 8;
  localparam int STAMP_W = 6;

  typedef struct packed {
    logic [3:0]         enable;
    logic [3:0]         bank;
    logic [3:0][8:0]    row;
    logic [STAMP_W-1:0] stamp;
  } request_t;

  // every slot has its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  request_t [DEPTH-1:0] slot;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [3:0]           count;
  logic [STAMP_W-1:0]   now;
  logic [3:0]           busy;

  // a burst holds its lane for two cycles
  request_t           head_request;
  logic [STAMP_W-1:0] head_age;
  logic               empty;
  logic               full;
  logic               head_due;
  logic               head_late;
  logic               head_free;
  logic               in_free;
  logic               issue;
  logic               bypass;
  logic               push;

  assign head_request = slot[head];
  assign head_age = now - head_request.stamp;
  assign empty = (count == 4'd0);
  assign full = (count == 4'(DEPTH));
  assign head_due = head_age >= {2'b0, read_extra};
  assign head_late = head_age > {2'b0, read_extra};
  assign head_free = (head_request.enable & busy) == 4'b0;
  assign in_free = (in_enable & busy) == 4'b0;

  assign issue = !empty && head_due && head_free && !flush;
  assign bypass = in_valid && empty && (read_extra == 4'd0) && in_free && !flush;
  assign push = in_valid && !bypass && !full && !flush;

  assign overflow_event = in_valid && !bypass && full && !flush;
  assign late_event = issue && head_late && (head_request.enable != 4'b0);

  // the map data flops drive the lanes directly while the queue is empty
  assign drq_valid = issue ? head_request.enable : (bypass ? in_enable : 4'b0);
  assign drq_bank = empty ? in_bank : head_request.bank;
  assign drq_row = empty ? in_row : head_request.row;

  // The slot gates are open in reset too, so that the slots also clear on a
  // clock edge. A two-state simulation whose reset starts low has no falling edge.
  logic [DEPTH-1:0] slot_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    tch_clock_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || (push && (tail == 3'(i)))),
      .test_enable (scan_en),
      .gclk        (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot[i] <= '0;
      end else begin
        slot[i] <= '{enable: in_enable, bank: in_bank, row: in_row, stamp: now};
      end
    end
  end

  // pointers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (issue) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(push) - 4'(issue);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now <= '0;
      busy <= '0;
    end else begin
      now <= now + 1'b1;
      busy <= drq_valid;
    end
  end

endmodule
