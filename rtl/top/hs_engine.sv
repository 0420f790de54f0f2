module hs_engine (
  input  logic                          clk_core,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // command stream
  input  logic                          cmd_valid,
  input  logic [tch_pkg::ENTRY_W-1:0]   cmd_entry,
  input  logic [1:0]                    cmd_op,
  input  logic [8:0]                    cmd_addr,
  input  logic [4:0]                    cmd_tag,
  input  logic                          fifo_run,
  input  logic                          bist_hold,
  input  logic [4:0]                    write_latency,
  input  logic [3:0]                    read_extra,

  // address maps
  output logic                          map_read,
  output logic [8:0]                    map_read_addr,
  input  logic [3:0]                    map_enable,
  input  logic [3:0]                    map_bank,
  input  logic [3:0][8:0]               map_row,

  // request log
  output logic                          log_write,
  output logic [31:0]                   log_entry,
  output logic [31:0]                   cmd_count,

  // lanes
  output logic [3:0]                    drq_valid,
  output logic [3:0]                    drq_bank,
  output logic [3:0][8:0]               drq_row,
  output logic [3:0]                    cmp_valid,
  output logic [tch_pkg::ENTRY_W-1:0]   cmp_entry,
  output logic [4:0]                    cmp_tag,

  output logic                          queue_overflow_event,
  output logic                          drive_late_event
);

  import tch_pkg::*;

  // accepted commands read both maps at once
  logic accept;

  assign accept = cmd_valid && !bist_hold && ((cmd_op == OP_READ) || (cmd_op == OP_WRITE));
  assign map_read = accept;
  assign map_read_addr = cmd_addr;

  assign log_write = accept;
  assign log_entry = {cmd_op, cmd_tag, cmd_addr, cmd_count[15:0]};

  // The gate is open in reset too, so that the count also clears on a clock
  // edge. A two-state simulation whose reset starts low has no falling edge.
  logic count_clk;

  tch_clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || accept),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_count <= '0;
    end else begin
      cmd_count <= cmd_count + 32'd1;
    end
  end

  // map access and data stages
  logic               read_access;
  logic               write_access;
  logic [4:0]         tag_access;
  logic [ENTRY_W-1:0] window_access;
  logic               read_data;
  logic               write_data;
  logic [4:0]         tag_data;
  logic [ENTRY_W-1:0] window_data;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_access <= 1'b0;
      write_access <= 1'b0;
      tag_access <= '0;
      window_access <= '0;
      read_data <= 1'b0;
      write_data <= 1'b0;
      tag_data <= '0;
      window_data <= '0;
    end else begin
      read_access <= accept && (cmd_op == OP_READ);
      write_access <= accept && (cmd_op == OP_WRITE) && fifo_run;
      tag_access <= cmd_tag;
      window_access <= cmd_entry + ENTRY_W'(write_latency);
      read_data <= read_access && !bist_hold;
      write_data <= write_access && fifo_run;
      tag_data <= tag_access;
      window_data <= window_access;
    end
  end

  // Windows reach the lanes WINDOW_DELAY cycles after the map data, so that
  // a lane's queue of four covers writes two entries apart at the minimum
  // write latency. Windows of writes read before a FIFO restart are dropped.
  localparam int WINDOW_DELAY = 3;

  logic [WINDOW_DELAY-1:0][3:0]         delay_valid;
  logic [WINDOW_DELAY-1:0][ENTRY_W-1:0] delay_entry;
  logic [WINDOW_DELAY-1:0][4:0]         delay_tag;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      delay_valid <= '0;
      delay_entry <= '0;
      delay_tag <= '0;
    end else begin
      delay_valid[0] <= {4{write_data && fifo_run}} & map_enable;
      delay_entry[0] <= window_data;
      delay_tag[0] <= tag_data;
      for (int i = 1; i < WINDOW_DELAY; i++) begin
        delay_valid[i] <= fifo_run ? delay_valid[i-1] : 4'b0;
        delay_entry[i] <= delay_entry[i-1];
        delay_tag[i] <= delay_tag[i-1];
      end
    end
  end

  assign cmp_valid = fifo_run ? delay_valid[WINDOW_DELAY-1] : 4'b0;
  assign cmp_entry = delay_entry[WINDOW_DELAY-1];
  assign cmp_tag = delay_tag[WINDOW_DELAY-1];

  hs_read_queue u_read_queue (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .flush          (bist_hold),
    .read_extra     (read_extra),
    .in_valid       (read_data),
    .in_enable      (map_enable),
    .in_bank        (map_bank),
    .in_row         (map_row),
    .drq_valid      (drq_valid),
    .drq_bank       (drq_bank),
    .drq_row        (drq_row),
    .overflow_event (queue_overflow_event),
    .late_event     (drive_late_event)
  );

endmodule
