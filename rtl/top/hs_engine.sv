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

  // Windows wait here until the command stage is WINDOW_LEAD entries or
  // fewer before their first entry, then pass two stages to the lanes. They
  // so reach the lanes as at the minimum write latency, where a lane's queue
  // of four covers writes two entries apart, whatever the write latency. A
  // window waits at most WL_MAX-WINDOW_LEAD-2 entries here, so writes two
  // entries apart fill at most 13 places; a full queue sends its oldest
  // window on at once. Windows of writes read before a FIFO restart are
  // dropped.
  localparam int WINDOW_SLOTS = 16;
  localparam int WINDOW_LEAD = 5;
  localparam int WINDOW_W = 4 + ENTRY_W + 5;

  logic [WINDOW_SLOTS-1:0][WINDOW_W-1:0] wait_word;
  logic [3:0]                            wait_head;
  logic [3:0]                            wait_tail;
  logic [4:0]                            wait_count;
  logic                                  wait_push;
  logic                                  wait_pop;
  logic                                  wait_full;
  logic [WINDOW_W-1:0]                   head_word;
  logic [ENTRY_W-1:0]                    head_lead;
  logic [WINDOW_SLOTS-1:0]               wait_clk;

  assign wait_push = write_data && fifo_run && (|map_enable);
  assign wait_full = (wait_count == 5'(WINDOW_SLOTS));
  assign head_word = wait_word[wait_head];

  // entries from the command stage to the window's first entry, signed
  assign head_lead = head_word[ENTRY_W+4:5] - cmd_entry;
  assign wait_pop = (wait_count != 5'd0) && fifo_run
                    && (($signed(head_lead) <= $signed(ENTRY_W'(WINDOW_LEAD))) || (wait_full && wait_push));

  for (genvar w = 0; w < WINDOW_SLOTS; w++) begin : g_wait
    tch_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || (wait_push && (wait_tail == 4'(w)))),
      .test_enable (scan_en),
      .gclk        (wait_clk[w])
    );

    // each place is a register of its own block, since a cycle-based
    // simulator writes a shared array back whole from every clock's process
    logic [WINDOW_W-1:0] word;

    always_ff @(posedge wait_clk[w] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word <= '0;
      end else begin
        word <= {map_enable, window_data, tag_data};
      end
    end

    assign wait_word[w] = word;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
    end else if (!fifo_run) begin
      wait_head <= wait_tail;
      wait_count <= '0;
    end else begin
      if (wait_push) begin
        wait_tail <= wait_tail + 4'd1;
      end
      if (wait_pop) begin
        wait_head <= wait_head + 4'd1;
      end
      wait_count <= wait_count + 5'(wait_push) - 5'(wait_pop);
    end
  end

  localparam int WINDOW_DELAY = 2;

  logic [WINDOW_DELAY-1:0][3:0]         delay_valid;
  logic [WINDOW_DELAY-1:0][ENTRY_W-1:0] delay_entry;
  logic [WINDOW_DELAY-1:0][4:0]         delay_tag;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      delay_valid <= '0;
      delay_entry <= '0;
      delay_tag <= '0;
    end else begin
      delay_valid[0] <= wait_pop ? head_word[WINDOW_W-1 -: 4] : 4'b0;
      delay_entry[0] <= head_word[ENTRY_W+4:5];
      delay_tag[0] <= head_word[4:0];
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
