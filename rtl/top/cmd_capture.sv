module cmd_capture (
  // write side
  input  logic                          rx_clk,
  input  logic                          rx_rst_n,
  input  logic                          scan_en,
  input  logic [143:0]                  pe_cmd_data,
  input  logic [15:0]                   pe_cmd_ck,

  // read side
  input  logic                          clk_core,
  input  logic                          core_rst_n,
  output logic [tch_pkg::PTR_W-1:0]     wr_gray_sync,
  input  logic [4:0][4:0]               rd_index,
  input  logic                          rd_run,
  input  logic                          rd_valid,
  input  logic [tch_pkg::ENTRY_W-1:0]   rd_entry,
  input  logic                          ahead2_visible,
  input  logic                          ahead3_visible,
  input  logic [31:0]                   deskew_low,
  input  logic [7:0]                    deskew_high,
  output logic                          ahead_offset_zero,

  // command of entry r, two cycles after the read
  output logic                          cmd_run,
  output logic                          cmd_valid,
  output logic [tch_pkg::ENTRY_W-1:0]   cmd_entry,
  output logic [1:0]                    cmd_op,
  output logic [8:0]                    cmd_addr,
  output logic [4:0]                    cmd_tag,
  output logic                          cmd_clock_error,

  // lookahead on entries r+2 and r+3, two cycles after the read
  output logic                          ahead2_nop,
  output logic                          ahead3_nop
);

  import tch_pkg::*;

  localparam int CLOCK_PIN = CMD_PINS - 1;

  function automatic logic [SAMPLES-1:0] deskew(input logic [2*SAMPLES-1:0] window, input logic [3:0] offset);
    deskew = window[{1'b0, offset} +: SAMPLES];
  endfunction

  function automatic logic pick(input logic [SAMPLES-1:0] select, input logic [SAMPLES-1:0] samples);
    pick = |(select & samples);
  endfunction

  // port registers
  logic [CMD_PINS-1:0][SAMPLES-1:0] sample;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      sample <= '0;
    end else begin
      sample <= {pe_cmd_ck, pe_cmd_data};
    end
  end

  // write pointer and its crossing
  logic [FIFO_DEPTH-1:0]  entry_clk;
  logic [FIFO_GROUPS-1:0] write_group;
  logic [PTR_W-1:0]       wr_gray;

  tch_fifo_wptr u_wptr (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .scan_en   (scan_en),
    .entry_clk   (entry_clk),
    .write_group (write_group),
    .wr_gray     (wr_gray)
  );

  tch_sync #(
    .WIDTH       (PTR_W),
    .RESET_VALUE (ptr_to_gray('0))
  ) u_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // alignment FIFOs, with r+2 to r+4 also read on the op pins and the clock
  logic [CMD_PINS-1:0][1:0][SAMPLES-1:0] near_data;
  logic [2:0][2:0][SAMPLES-1:0]          far_data;

  for (genvar p = 0; p < CMD_PINS; p++) begin : g_pin
    if (p < 2 || p == CLOCK_PIN) begin : g_ahead
      localparam int SLOT = (p == CLOCK_PIN) ? 2 : p;
      logic [4:0][SAMPLES-1:0] rd_data;

      lane_align_fifo #(
        .READS (5)
      ) u_fifo (
        .entry_clk   (entry_clk),
        .write_group (write_group),
        .wdata       (sample[p]),
        .rd_index  (rd_index),
        .rd_data   (rd_data)
      );

      assign near_data[p] = rd_data[1:0];
      assign far_data[SLOT] = rd_data[4:2];
    end else begin : g_main
      lane_align_fifo #(
        .READS (2)
      ) u_fifo (
        .entry_clk   (entry_clk),
        .write_group (write_group),
        .wdata       (sample[p]),
        .rd_index  (rd_index[1:0]),
        .rd_data   (near_data[p])
      );
    end
  end

  // deskew offsets
  logic [CMD_PINS-1:0][3:0] offset;

  for (genvar p = 0; p < 8; p++) begin : g_offset
    assign offset[p] = deskew_low[4*p +: 4];
  end
  assign offset[8] = deskew_high[3:0];
  assign offset[CLOCK_PIN] = deskew_high[7:4];

  // with no offset on the op pins and the clock a lookahead window needs
  // only its first entry
  assign ahead_offset_zero = (offset[0] == 4'd0) && (offset[1] == 4'd0) && (offset[CLOCK_PIN] == 4'd0);

  // read stage: window (r, r+1) on every pin
  logic [CMD_PINS-1:0][SAMPLES-1:0] main_deskew;

  for (genvar p = 0; p < CMD_PINS; p++) begin : g_main_deskew
    assign main_deskew[p] = deskew({near_data[p][1], near_data[p][0]}, offset[p]);
  end

  // read stage: windows (r+2, r+3) and (r+3, r+4) on pins 0, 1 and the
  // clock, and the last clock sample of window (r+1, r+2) for the first edge
  logic [2:0][SAMPLES-1:0] ahead2_deskew;
  logic [2:0][SAMPLES-1:0] ahead3_deskew;
  logic [SAMPLES-1:0]      ahead1_clock;

  for (genvar slot = 0; slot < 3; slot++) begin : g_ahead_deskew
    localparam int PIN = (slot == 2) ? CLOCK_PIN : slot;
    assign ahead2_deskew[slot] = deskew({far_data[slot][1], far_data[slot][0]}, offset[PIN]);
    assign ahead3_deskew[slot] = deskew({far_data[slot][2], far_data[slot][1]}, offset[PIN]);
  end

  assign ahead1_clock = deskew({far_data[2][0], near_data[CLOCK_PIN][1]}, offset[CLOCK_PIN]);

  logic                             stage_run;
  logic                             stage_valid;
  logic [ENTRY_W-1:0]               stage_entry;
  logic [CMD_PINS-1:0][SAMPLES-1:0] main_sample;
  logic [2:0][SAMPLES-1:0]          ahead2_sample;
  logic [2:0][SAMPLES-1:0]          ahead3_sample;
  logic                             ahead2_previous;
  logic                             ahead2_ready;
  logic                             ahead3_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_run <= 1'b0;
      stage_valid <= 1'b0;
      stage_entry <= '0;
      main_sample <= '0;
      ahead2_sample <= '0;
      ahead3_sample <= '0;
      ahead2_previous <= 1'b0;
      ahead2_ready <= 1'b0;
      ahead3_ready <= 1'b0;
    end else begin
      stage_run <= rd_run;
      stage_valid <= rd_valid;
      stage_entry <= rd_entry;
      main_sample <= main_deskew;
      ahead2_sample <= ahead2_deskew;
      ahead3_sample <= ahead3_deskew;
      ahead2_previous <= ahead1_clock[SAMPLES-1];
      ahead2_ready <= ahead2_visible;
      ahead3_ready <= ahead3_visible;
    end
  end

  // decode stage: command clock edges of the main window
  logic [1:0][SAMPLES-1:0] main_select;
  logic                    main_four;
  logic                    clock_previous;

  cmd_strobe #(
    .BEATS (2)
  ) u_main_strobe (
    .clock      (main_sample[CLOCK_PIN]),
    .previous   (clock_previous),
    .select     (main_select),
    .four_edges (main_four)
  );

  // last clock sample of the previous processed entry, 0 after a start
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_previous <= 1'b0;
    end else if (!stage_run) begin
      clock_previous <= 1'b0;
    end else if (stage_valid) begin
      clock_previous <= main_sample[CLOCK_PIN][SAMPLES-1];
    end
  end

  // decode stage: lookahead edges
  logic [SAMPLES-1:0] ahead2_select;
  logic [SAMPLES-1:0] ahead3_select;
  logic               ahead2_four;
  logic               ahead3_four;

  cmd_strobe #(
    .BEATS (1)
  ) u_ahead2_strobe (
    .clock      (ahead2_sample[2]),
    .previous   (ahead2_previous),
    .select     (ahead2_select),
    .four_edges (ahead2_four)
  );

  cmd_strobe #(
    .BEATS (1)
  ) u_ahead3_strobe (
    .clock      (ahead3_sample[2]),
    .previous   (ahead2_sample[2][SAMPLES-1]),
    .select     (ahead3_select),
    .four_edges (ahead3_four)
  );

  // beats 0 and 1 carry op, addr and tag
  logic [8:0] beat0;
  logic [6:0] beat1;
  logic [1:0] main_op;
  logic [1:0] ahead2_op;
  logic [1:0] ahead3_op;

  for (genvar p = 0; p < 9; p++) begin : g_beat0
    assign beat0[p] = pick(main_select[0], main_sample[p]);
  end

  for (genvar p = 0; p < 7; p++) begin : g_beat1
    assign beat1[p] = pick(main_select[1], main_sample[p]);
  end

  assign main_op = main_four ? beat0[1:0] : OP_NOP;
  assign ahead2_op = {pick(ahead2_select, ahead2_sample[1]), pick(ahead2_select, ahead2_sample[0])};
  assign ahead3_op = {pick(ahead3_select, ahead3_sample[1]), pick(ahead3_select, ahead3_sample[0])};

  // valid, op and addr reach the map macros, so they reset synchronously
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= OP_NOP;
      cmd_addr <= '0;
    end else begin
      cmd_valid <= stage_valid;
      cmd_op <= main_op;
      cmd_addr <= {beat1[1:0], beat0[8:2]};
    end
  end

  // an entry that was not visible at its read is never taken as a no-operation
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_entry <= '0;
      cmd_tag <= '0;
      cmd_clock_error <= 1'b0;
      ahead2_nop <= 1'b0;
      ahead3_nop <= 1'b0;
    end else begin
      cmd_entry <= stage_entry;
      cmd_tag <= beat1[6:2];
      cmd_clock_error <= stage_valid && !main_four;
      ahead2_nop <= ahead2_ready && (!ahead2_four || (ahead2_op[0] == ahead2_op[1]));
      ahead3_nop <= ahead3_ready && (!ahead3_four || (ahead3_op[0] == ahead3_op[1]));
    end
  end

  // run flag one cycle late, in step with the commands, so that the handshake
  // engine still drops every write read in the last three cycles of a run
  assign cmd_run = stage_run;

endmodule
