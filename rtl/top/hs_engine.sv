module hs_engine (
  input  logic                          clk_core,
  input  logic                          core_rst_n,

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

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_count <= '0;
    end else if (accept) begin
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

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_access <= 1'b0;
      write_access <= 1'b0;
      tag_access <= '0;
      window_access <= '0;
      read_data <= 1'b0;
      write_data <= 1'b0;
      cmp_tag <= '0;
      cmp_entry <= '0;
    end else begin
      read_access <= accept && (cmd_op == OP_READ);
      write_access <= accept && (cmd_op == OP_WRITE) && fifo_run;
      tag_access <= cmd_tag;
      window_access <= cmd_entry + ENTRY_W'(write_latency);
      read_data <= read_access && !bist_hold;
      write_data <= write_access && fifo_run;
      cmp_tag <= tag_access;
      cmp_entry <= window_access;
    end
  end

  // windows of writes read before a FIFO restart are dropped
  assign cmp_valid = {4{write_data && fifo_run}} & map_enable;

  hs_read_queue u_read_queue (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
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
