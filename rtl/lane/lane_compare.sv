module lane_compare (
  input  logic                      clk_core,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  // write windows
  input  logic                      cmp_valid,
  input  logic [tch_pkg::ENTRY_W-1:0] cmp_entry,
  input  logic [4:0]                cmp_tag,

  // expected data field, reserved bits dropped
  input  logic [43:0]               vec_field,
  output logic                      vec_credit,

  // captured entries
  input  logic [31:0]               captured,
  input  logic                      capture_valid,
  input  logic [tch_pkg::ENTRY_W-1:0] capture_index,
  input  logic                      capture_restart,
  input  logic                      capture_fifo_error,
  input  logic                      capture_strobe_error,

  input  logic                      compare_enable,
  output logic                      signature_update,

  // fail-log entry
  output logic                      log_valid,
  output logic                      log_marker,
  output logic [4:0]                log_tag,
  output logic                      log_half,
  output logic [7:0]                log_pins,
  output logic [3:0]                log_beats,

  output logic                      strobe_error_event,
  output logic                      missing_event,
  output logic                      overrun_event,
  output logic                      window_overflow_event
);

  import tch_pkg::*;

  localparam int WINDOWS = 4;

  logic                        window_valid;
  logic [ENTRY_W-1:0]          window_entry;
  logic [4:0]                  window_tag;
  logic [43:0]                 vec_q;

  logic [WINDOWS-1:0][ENTRY_W-1:0] queue_entry;
  logic [WINDOWS-1:0][4:0]     queue_tag;
  logic [1:0]                  head;
  logic [1:0]                  tail;
  logic [2:0]                  count;

  logic [3:0][1:0][31:0]       expected_data;
  logic [3:0][1:0][7:0]        expected_mask;
  logic [3:0][1:0]             expected_full;

  logic                        vec_valid;
  logic                        vec_half;
  logic [1:0]                  vec_slot;

  logic [ENTRY_W-1:0]          head_entry;
  logic [4:0]                  head_tag;
  logic [ENTRY_W-1:0]          distance;
  logic                        have_window;
  logic                        hit_first;
  logic                        hit_second;
  logic                        stale;
  logic                        window_hit;
  logic                        push;
  logic                        pop;
  logic                        flush;
  logic                        queue_full;

  logic                        fifo_masked;
  logic                        masked;
  logic                        release_half;
  logic                        active;
  logic                        half;
  logic [1:0]                  slot;
  logic [31:0]                 expected;
  logic [7:0]                  pin_mask;
  logic                        present;
  logic                        consume;
  logic [31:0]                 difference;
  logic [7:0]                  pins;
  logic [3:0]                  beats;

  logic [WINDOWS-1:0]          queue_clk;
  logic [3:0][1:0]             expected_clk;
  logic                        full_clk;

  // port registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_valid <= 1'b0;
      window_entry <= '0;
      window_tag <= '0;
      vec_q <= '0;
    end else begin
      window_valid <= cmp_valid;
      window_entry <= cmp_entry;
      window_tag <= cmp_tag;
      vec_q <= vec_field;
    end
  end

  assign vec_valid = vec_q[40];
  assign vec_half = vec_q[41];
  assign vec_slot = vec_q[43:42];

  // Entry numbers start again at every start, so the first entry of a start
  // drops every window queued before it. The top sends a window at least two
  // cycles after that entry reaches this stage.
  assign flush = capture_valid && capture_restart;

  // window queue
  assign head_entry = queue_entry[head];
  assign head_tag = queue_tag[head];
  assign have_window = (count != 3'd0) && !flush;
  assign distance = capture_index - head_entry;
  assign hit_first = capture_valid && have_window && (distance == '0);
  assign hit_second = capture_valid && have_window && (distance == ENTRY_W'(1));
  assign window_hit = hit_first || hit_second;

  // a window whose entries were passed over in a FIFO restart is dropped
  assign stale = capture_valid && have_window && (distance >= ENTRY_W'(2)) && !distance[ENTRY_W-1];

  assign queue_full = (count == 3'(WINDOWS));
  assign push = window_valid && !queue_full;
  assign pop = hit_second || stale;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_queue
    tch_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (!core_rst_n || (push && (tail == 2'(w)))),
      .test_enable (scan_en),
      .gclk        (queue_clk[w])
    );

    // each entry is a register of its own block, since a cycle-based
    // simulator writes a shared array back whole from every clock's process
    logic [ENTRY_W-1:0] entry;
    logic [4:0]         tag;

    always_ff @(posedge queue_clk[w] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= '0;
        tag <= '0;
      end else begin
        entry <= window_entry;
        tag <= window_tag;
      end
    end

    assign queue_entry[w] = entry;
    assign queue_tag[w] = tag;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (flush) begin
        head <= tail;
      end else if (pop) begin
        head <= head + 2'd1;
      end
      if (flush) begin
        count <= 3'(push);
      end else begin
        count <= count + 3'(push) - 3'(pop);
      end
    end
  end

  // compare in window entries, masked from a FIFO error until the restart
  assign fifo_masked = masked && !capture_restart;
  assign active = window_hit && compare_enable && !fifo_masked && !capture_fifo_error;
  assign half = hit_second;
  assign slot = head_tag[1:0];
  assign expected = expected_data[slot][half];
  assign pin_mask = expected_mask[slot][half];
  assign present = expected_full[slot][half];
  assign consume = active && present;

  // every window half frees its expected half and returns a credit, compared
  // or not, so the sequencer's credit count never drifts
  assign release_half = window_hit && present;

  for (genvar b = 0; b < 4; b++) begin : g_beat
    assign difference[8*b +: 8] = (captured[8*b +: 8] ^ expected[8*b +: 8]) & ~pin_mask;
    assign beats[b] = |difference[8*b +: 8];
  end

  for (genvar p = 0; p < 8; p++) begin : g_pin
    assign pins[p] = difference[p] || difference[8+p] || difference[16+p] || difference[24+p];
  end

  assign signature_update = active;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      masked <= 1'b0;
    end else begin
      masked <= fifo_masked || capture_fifo_error;
    end
  end

  // expected slots, each loaded only by its own vector half
  for (genvar t = 0; t < 4; t++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      tch_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (!core_rst_n || (vec_valid && (vec_slot == 2'(t)) && (vec_half == 1'(h)))),
        .test_enable (scan_en),
        .gclk        (expected_clk[t][h])
      );

      logic [31:0] data;
      logic [7:0]  mask;

      always_ff @(posedge expected_clk[t][h] or negedge core_rst_n) begin
        if (!core_rst_n) begin
          data <= '0;
          mask <= '0;
        end else begin
          data <= vec_q[31:0];
          mask <= vec_q[39:32];
        end
      end

      assign expected_data[t][h] = data;
      assign expected_mask[t][h] = mask;
    end
  end

  // full flags, where a new half wins over a compare that empties it
  tch_clock_gate u_full_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || vec_valid || release_half),
    .test_enable (scan_en),
    .gclk        (full_clk)
  );

  always_ff @(posedge full_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected_full <= '0;
    end else begin
      if (release_half) begin
        expected_full[slot][half] <= 1'b0;
      end
      if (vec_valid) begin
        expected_full[vec_slot][vec_half] <= 1'b1;
      end
    end
  end

  // results
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vec_credit <= 1'b0;
      log_valid <= 1'b0;
      log_marker <= 1'b0;
      log_tag <= '0;
      log_half <= 1'b0;
      log_pins <= '0;
      log_beats <= '0;
      strobe_error_event <= 1'b0;
      missing_event <= 1'b0;
      overrun_event <= 1'b0;
      window_overflow_event <= 1'b0;
    end else begin
      vec_credit <= window_hit;
      log_valid <= (consume && (|difference)) || capture_fifo_error;
      log_marker <= capture_fifo_error;
      log_tag <= capture_fifo_error ? 5'd0 : head_tag;
      log_half <= half && !capture_fifo_error;
      log_pins <= capture_fifo_error ? 8'd0 : pins;
      log_beats <= capture_fifo_error ? 4'd0 : beats;
      strobe_error_event <= window_hit && capture_strobe_error;
      missing_event <= active && !present;
      overrun_event <= vec_valid && expected_full[vec_slot][vec_half] && !(release_half && (vec_slot == slot) && (vec_half == half));
      window_overflow_event <= window_valid && queue_full;
    end
  end

  property no_window_at_start;
    @(posedge clk_core) disable iff (!core_rst_n) (flush || $past(flush)) |-> !window_valid;
  endproperty
  assert property (no_window_at_start);

endmodule
