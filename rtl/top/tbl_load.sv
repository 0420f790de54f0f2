module tbl_load (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bist_hold,

  // table-load stream
  input  logic        tbl_valid,
  input  logic        tbl_first,
  input  logic        tbl_last,
  input  logic [63:0] tbl_data,
  output logic        tbl_ready,

  // response bank writes, shared by the lanes
  output logic [3:0]  tbl_wr_valid,
  output logic        tbl_wr_bank,
  output logic [8:0]  tbl_wr_row,
  output logic [63:0] tbl_wr_data,
  input  logic [3:0]  tbl_wr_ready,

  // address map writes
  output logic [1:0]  map_write,
  output logic [8:0]  map_addr,
  output logic [31:0] map_data,
  input  logic [1:0]  map_grant,

  output logic        table_error_event
);

  localparam int BUFFER_DEPTH = 3;

  localparam logic [3:0] DEST_BANKS = 4'd0;
  localparam logic [3:0] DEST_MAP0 = 4'd1;
  localparam logic [3:0] DEST_MAP1 = 4'd2;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [63:0] data;
  } beat_t;

  // port registers, with the ready of the sampled cycle
  logic  valid_q;
  logic  ready_q;
  beat_t beat_q;
  logic  accepted;
  logic  beat_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= tbl_valid;
      ready_q <= tbl_ready;
    end
  end

  // beat_q is read only while valid_q is high, so it loads only with
  // tbl_valid. Every gate here is open in reset too, so that its flops also
  // clear on a clock edge. A two-state simulation whose reset starts low has
  // no falling edge.
  tch_clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || tbl_valid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_q <= '0;
    end else begin
      beat_q <= '{first: tbl_first, last: tbl_last, data: tbl_data};
    end
  end

  assign accepted = valid_q && ready_q;

  // beat buffer, sized for the beats in flight behind a registered ready,
  // with a gated clock for every entry
  /* verilator lint_off MULTIDRIVEN */
  beat_t [BUFFER_DEPTH-1:0] buffer;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]               head;
  logic [1:0]               tail;
  logic [1:0]               count;
  beat_t                    head_beat;
  logic                     have;

  // head stays below BUFFER_DEPTH
  assign head_beat = (head == 2'd2) ? buffer[2] : ((head == 2'd1) ? buffer[1] : buffer[0]);
  assign have = (count != 2'd0);

  // packet state
  logic       resync;
  logic       in_packet;
  logic       packet_ok;
  logic [1:0] destination;
  logic [3:0] lane_mask;
  logic       bank;
  logic [8:0] row;
  logic       map_pending;
  logic [1:0] map_select;

  logic [3:0] header_destination;
  logic       header_ok;
  logic       is_header;
  logic       is_data;
  logic       drop;
  logic       to_banks;
  logic       to_map;
  logic       lanes_ready;
  logic       map_free;
  logic       bank_go;
  logic       map_go;
  logic       pop;

  assign header_destination = head_beat.data[63:60];
  assign header_ok = (header_destination == DEST_BANKS) || (header_destination == DEST_MAP0)
                     || (header_destination == DEST_MAP1);

  assign is_header = have && head_beat.first;
  assign is_data = have && !head_beat.first;
  assign drop = is_data && (resync || !in_packet || !packet_ok);
  assign to_banks = is_data && !drop && (destination == DEST_BANKS[1:0]);
  assign to_map = is_data && !drop && (destination != DEST_BANKS[1:0]);

  // a lane that was ready in the previous cycle takes one more write
  assign lanes_ready = (tbl_wr_ready | ~lane_mask) == 4'hF;
  assign map_free = !map_pending || (map_grant != 2'b0);
  assign bank_go = to_banks && lanes_ready && !bist_hold;
  assign map_go = to_map && map_free && !bist_hold;
  assign pop = is_header || drop || bank_go || map_go;

  assign table_error_event = (is_header && (in_packet || !header_ok))
                             || (is_data && !resync && !in_packet);

  // buffer and ready
  logic [1:0] count_next;

  assign count_next = count + 2'(accepted) - 2'(pop);

  logic [BUFFER_DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    tch_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || (accepted && (tail == 2'(i)))),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        buffer[i] <= '0;
      end else begin
        buffer[i] <= beat_q;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      tbl_ready <= 1'b0;
    end else begin
      if (accepted) begin
        tail <= (tail == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      count <= count_next;
      tbl_ready <= !bist_hold && ({1'b0, count_next} + 3'(tbl_ready) <= 3'(BUFFER_DEPTH - 1));
    end
  end

  // after a core reset, beats are dropped without an error until a header
  logic packet_clk;

  tch_clock_gate u_packet_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || pop),
    .test_enable (scan_en),
    .gclk        (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resync <= 1'b1;
      in_packet <= 1'b0;
      packet_ok <= 1'b0;
      destination <= '0;
      lane_mask <= '0;
      bank <= 1'b0;
      row <= '0;
    end else if (is_header) begin
      resync <= 1'b0;
      in_packet <= !head_beat.last;
      packet_ok <= header_ok;
      destination <= header_destination[1:0];
      lane_mask <= head_beat.data[59:56];
      bank <= head_beat.data[48];
      row <= head_beat.data[40:32];
    end else begin
      if (bank_go || map_go) begin
        row <= row + 9'd1;
      end
      if (head_beat.last) begin
        in_packet <= 1'b0;
      end
    end
  end

  // bank writes
  logic bank_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_wr_valid <= '0;
    end else begin
      tbl_wr_valid <= bank_go ? lane_mask : 4'b0;
    end
  end

  tch_clock_gate u_bank_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || bank_go),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_wr_bank <= 1'b0;
      tbl_wr_row <= '0;
      tbl_wr_data <= '0;
    end else begin
      tbl_wr_bank <= bank;
      tbl_wr_row <= row;
      tbl_wr_data <= head_beat.data;
    end
  end

  // map write stage, held until the map is free, reset synchronously for the macro
  logic map_clk;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      map_pending <= 1'b0;
    end else if (map_go) begin
      map_pending <= 1'b1;
    end else if (map_grant != 2'b0) begin
      map_pending <= 1'b0;
    end
  end

  // the synchronous reset needs the clock too
  tch_clock_gate u_map_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || map_go),
    .test_enable (scan_en),
    .gclk        (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!core_rst_n) begin
      map_select <= '0;
      map_addr <= '0;
      map_data <= '0;
    end else begin
      map_select <= (destination == DEST_MAP0[1:0]) ? 2'b01 : 2'b10;
      map_addr <= row;
      map_data <= head_beat.data[31:0];
    end
  end

  assign map_write = map_pending && !bist_hold ? map_select : 2'b0;

endmodule
