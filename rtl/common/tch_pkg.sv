package tch_pkg;

  // alignment FIFO depth, even, 14 to 20 (fill limits below)
  localparam int FIFO_DEPTH = 18;

  // pointers count 0 .. 2*FIFO_DEPTH-1 and cross clocks in a 6-bit Gray code
  localparam int PTR_W = 6;

  // The write data reaches the entries in groups of four, and a group's copy
  // is held low while another group is written, so that the entries' data
  // pins do not follow every sample.
  localparam int FIFO_GROUP = 4;
  localparam int FIFO_GROUPS = (FIFO_DEPTH + FIFO_GROUP - 1) / FIFO_GROUP;
  localparam int GRAY_BASE = 32 - FIFO_DEPTH;

  localparam int SAMPLES = 16;
  localparam int LANE_PINS = 9;
  localparam int CMD_PINS = 10;
  localparam int ENTRY_W = 8;

  // command opcodes, bits 1:0 of the command word
  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // fill limits. A window reads entries r and r+1. The lanes trail the
  // command group by one to three entries, and the write side runs up to
  // three entries ahead of its synchronized pointer. Every target in the
  // range serves a DUT no slower than clk_core. A slower DUT needs a target of
  // 6 or more, so that holds can act at two fill values, and the reset value
  // is 6, which needs FIFO_DEPTH 14 or more.
  localparam int FILL_MIN = 2;
  localparam int FILL_MAX = FIFO_DEPTH - 6;
  localparam int LANE_FILL_MAX = FIFO_DEPTH - 3;
  localparam int FILL_TARGET_MIN = 3;
  localparam int FILL_TARGET_MAX = FIFO_DEPTH - 8;
  localparam int FILL_TARGET_RESET = 6;

  // write latency bounds, in DUT cycles
  localparam int WL_MIN = 8;
  localparam int WL_MAX = 31;

  // 32-bit Galois feedback for the signatures and the PRBS source
  localparam logic [31:0] GALOIS_POLY = 32'h04C1_1DB7;

  function automatic logic [31:0] galois_step(input logic [31:0] state);
    galois_step = {state[30:0], 1'b0} ^ (state[31] ? GALOIS_POLY : 32'h0);
  endfunction

  function automatic logic [PTR_W-1:0] ptr_to_gray(input logic [PTR_W-1:0] ptr);
    logic [PTR_W-1:0] biased;
    biased = ptr + PTR_W'(GRAY_BASE);
    ptr_to_gray = biased ^ (biased >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] gray_to_ptr(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] biased;
    biased[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      biased[i] = biased[i+1] ^ gray[i];
    end
    gray_to_ptr = biased - PTR_W'(GRAY_BASE);
  endfunction

  function automatic logic [PTR_W-1:0] ptr_add(input logic [PTR_W-1:0] ptr, input logic [2:0] step);
    logic [PTR_W:0] sum;
    sum = {1'b0, ptr} + {{(PTR_W-2){1'b0}}, step};
    if (sum >= (PTR_W+1)'(2 * FIFO_DEPTH)) begin
      sum = sum - (PTR_W+1)'(2 * FIFO_DEPTH);
    end
    ptr_add = sum[PTR_W-1:0];
  endfunction

  function automatic logic [PTR_W-1:0] ptr_diff(input logic [PTR_W-1:0] a, input logic [PTR_W-1:0] b);
    logic [PTR_W:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    if (a < b) begin
      diff = diff + (PTR_W+1)'(2 * FIFO_DEPTH);
    end
    ptr_diff = diff[PTR_W-1:0];
  endfunction

  function automatic logic [4:0] ptr_index(input logic [PTR_W-1:0] ptr);
    ptr_index = (ptr >= PTR_W'(FIFO_DEPTH)) ? 5'(ptr - PTR_W'(FIFO_DEPTH)) : 5'(ptr);
  endfunction

endpackage
