module fifo_master (
  input  logic                          clk_core,
  input  logic                          core_rst_n,

  input  logic                          rx_running,
  input  logic [tch_pkg::PTR_W-1:0]     wr_gray_sync,
  input  logic [4:0]                    fill_target,
  input  logic                          restart_request,
  input  logic [4:0]                    write_latency,
  input  logic                          ahead_offset_zero,

  // decode of the command group, two cycles after the read
  input  logic                          ahead2_nop,
  input  logic                          ahead3_nop,
  input  logic                          cmd_valid,
  input  logic [1:0]                    cmd_op,

  // command group read
  output logic [4:0][4:0]               rd_index,
  output logic                          rd_run,
  output logic                          rd_valid,
  output logic [tch_pkg::ENTRY_W-1:0]   rd_entry,
  output logic                          ahead2_visible,
  output logic                          ahead3_visible,

  // read commands to the lanes
  output logic                          fifo_valid,
  output logic [tch_pkg::PTR_W-1:0]     fifo_ptr,
  output logic [tch_pkg::ENTRY_W-1:0]   fifo_entry,
  output logic                          fifo_restart,

  output logic                          skip_event,
  output logic                          hold_event,
  output logic                          overflow_event,
  output logic                          underflow_event
);

  import tch_pkg::*;

  // write windows reach WL_MAX entries ahead of the current one
  localparam int SPAN = WL_MAX + 1;

  localparam logic [1:0] STEP_HOLD = 2'd0;
  localparam logic [1:0] STEP_NORMAL = 2'd1;
  localparam logic [1:0] STEP_SKIP = 2'd2;
  localparam logic [1:0] STEP_START = 2'd3;

  function automatic logic [4:0] index_add(input logic [4:0] index, input logic [2:0] count);
    logic [5:0] sum;
    sum = {1'b0, index} + {3'b0, count};
    if (sum >= 6'(FIFO_DEPTH)) begin
      sum = sum - 6'(FIFO_DEPTH);
    end
    index_add = sum[4:0];
  endfunction

  logic                   running;
  logic [PTR_W-1:0]       read_ptr;
  logic [4:0][4:0]        read_index;
  logic [ENTRY_W-1:0]     entry;
  logic [1:0]             last_step;
  logic [1:0]             older_step;
  logic                   first_pending;
  logic                   filled;
  logic [SPAN-1:0]        window_map;
  logic                   pending_overflow;
  logic                   pending_underflow;

  // fill against the synchronized write pointer
  logic [PTR_W-1:0] wr_ptr_sync;
  logic [PTR_W-1:0] fill;
  logic [PTR_W-1:0] target;
  logic             fill_low;
  logic             fill_high;
  logic             fill_error;

  assign wr_ptr_sync = gray_to_ptr(wr_gray_sync);
  assign fill = ptr_diff(wr_ptr_sync, read_ptr);
  assign target = {1'b0, fill_target};
  assign fill_low = fill < PTR_W'(FILL_MIN);
  assign fill_high = fill > PTR_W'(FILL_MAX);
  assign fill_error = running && (fill_low || fill_high);

  // a lookahead window is visible once every entry that it samples is written,
  // including the entry before it for the first edge
  assign ahead2_visible = ahead_offset_zero ? (fill >= PTR_W'(3)) : (fill >= PTR_W'(4));
  assign ahead3_visible = ahead_offset_zero ? (fill >= PTR_W'(4)) : (fill >= PTR_W'(5));

  // the lookahead was read two cycles ago, so it describes entries r and r+1
  // only after two normal steps
  logic       decide;
  logic       idle_now;
  logic       idle_next;
  logic       cmd_write;
  logic       hold;
  logic       skip;
  logic [1:0] step;
  logic       valid;
  logic       stop;

  assign decide = running && (last_step == STEP_NORMAL) && (older_step == STEP_NORMAL);
  assign idle_now = ahead2_nop && !window_map[0];
  assign idle_next = ahead3_nop && !window_map[1];
  assign cmd_write = cmd_valid && (cmd_op == OP_WRITE);
  assign hold = decide && (fill < target) && idle_now;
  assign skip = decide && (fill > target) && idle_next;
  assign step = hold ? STEP_HOLD : (skip ? STEP_SKIP : STEP_NORMAL);

  assign valid = running && (last_step != STEP_HOLD) && !fill_error;
  assign stop = fill_error || !rx_running || restart_request;

  assign skip_event = running && !stop && skip;
  assign hold_event = running && !stop && hold;

  // a write decoded now was read at entry w two cycles ago, and the current
  // entry is w plus the last two steps; a write read before the start of
  // this run marks nothing
  logic            mark_valid;
  logic [4:0]      mark_offset;
  logic [SPAN-1:0] marks;

  assign mark_valid = cmd_write && (last_step != STEP_START) && (older_step != STEP_START);
  assign mark_offset = write_latency - ({3'b0, last_step} + {3'b0, older_step});
  assign marks = mark_valid ? (SPAN'(2'b11) << mark_offset) : '0;

  // start one entry short of the fill target below the synchronized pointer,
  // because that pointer moves on by about one entry before the first read and
  // no decision can act in the first two cycles of a run
  logic             start_ready;
  logic [PTR_W-1:0] start_distance;
  logic [PTR_W-1:0] start_ptr;

  assign start_distance = target - PTR_W'(1);
  assign start_ready = rx_running && (filled || (wr_ptr_sync >= start_distance)) && !restart_request;
  assign start_ptr = ptr_diff(wr_ptr_sync, start_distance);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      read_ptr <= '0;
      read_index <= '0;
      entry <= '0;
      last_step <= STEP_START;
      older_step <= STEP_START;
      first_pending <= 1'b0;
      window_map <= '0;
    end else if (!running) begin
      if (start_ready) begin
        running <= 1'b1;
        read_ptr <= start_ptr;
        for (int i = 0; i < 5; i++) begin
          read_index[i] <= ptr_index(ptr_add(start_ptr, 3'(i)));
        end
        entry <= '0;
        first_pending <= 1'b1;
      end
      last_step <= STEP_START;
      older_step <= STEP_START;
      window_map <= '0;
    end else if (stop) begin
      running <= 1'b0;
      last_step <= STEP_START;
      older_step <= STEP_START;
      window_map <= '0;
    end else begin
      read_ptr <= ptr_add(read_ptr, {1'b0, step});
      for (int i = 0; i < 5; i++) begin
        read_index[i] <= index_add(read_index[0], 3'(i) + {1'b0, step});
      end
      entry <= entry + ENTRY_W'(step);
      last_step <= step;
      older_step <= last_step;
      if (valid) begin
        first_pending <= 1'b0;
      end
      window_map <= (window_map | marks) >> step;
    end
  end

  // the write side has written up to the start distance since its reset
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filled <= 1'b0;
    end else begin
      filled <= rx_running && (filled || (wr_ptr_sync >= start_distance));
    end
  end

  // a reset of the write side can show in the pointer a cycle before its own
  // synchronizer does, so an error counts only if the write side still runs
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_overflow <= 1'b0;
      pending_underflow <= 1'b0;
    end else begin
      pending_overflow <= fill_error && fill_high;
      pending_underflow <= fill_error && fill_low;
    end
  end

  assign overflow_event = pending_overflow && rx_running;
  assign underflow_event = pending_underflow && rx_running;

  property corrections_apart;
    @(posedge clk_core) disable iff (!core_rst_n)
      (skip_event || hold_event) |-> !$past(skip_event || hold_event, 1) && !$past(skip_event || hold_event, 2);
  endproperty
  assert property (corrections_apart);

  assign rd_index = read_index;
  assign rd_run = running;
  assign rd_valid = valid;
  assign rd_entry = entry;

  // read commands, one flop for all four lanes; restart with valid marks the
  // first read of a start, and restart alone a counted FIFO error
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_valid <= 1'b0;
      fifo_ptr <= '0;
      fifo_entry <= '0;
      fifo_restart <= 1'b0;
    end else begin
      fifo_valid <= valid;
      fifo_ptr <= read_ptr;
      fifo_entry <= entry;
      fifo_restart <= (valid && first_pending) || overflow_event || underflow_event;
    end
  end

endmodule
