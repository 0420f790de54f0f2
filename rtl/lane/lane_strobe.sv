module lane_strobe (
  input  logic                        clk_core,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        entry_valid,
  input  logic                        entry_restart,
  input  logic [tch_pkg::SAMPLES-1:0] strobe,
  output logic [3:0][3:0]             beat_sample,
  output logic                        strobe_error
);

  import tch_pkg::*;

  function automatic logic [SAMPLES-1:0] lowest_set(input logic [SAMPLES-1:0] bits);
    logic [SAMPLES-1:0] below;
    below[0] = 1'b0;
    for (int s = 1; s < SAMPLES; s++) begin
      below[s] = below[s-1] | bits[s-1];
    end
    lowest_set = bits & ~below;
  endfunction

  function automatic logic [SAMPLES-1:0] highest_set(input logic [SAMPLES-1:0] bits);
    logic [SAMPLES-1:0] above;
    above[SAMPLES-1] = 1'b0;
    for (int s = SAMPLES - 2; s >= 0; s--) begin
      above[s] = above[s+1] | bits[s+1];
    end
    highest_set = bits & ~above;
  endfunction

  function automatic logic [3:0] set_index(input logic [SAMPLES-1:0] onehot);
    set_index = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      if (onehot[s]) begin
        set_index = set_index | 4'(s);
      end
    end
  endfunction

  function automatic logic [4:0] ones(input logic [SAMPLES-1:0] bits);
    logic [3:0][2:0] nibble;
    for (int n = 0; n < 4; n++) begin
      nibble[n] = 3'(bits[4*n]) + 3'(bits[4*n+1]) + 3'(bits[4*n+2]) + 3'(bits[4*n+3]);
    end
    ones = (5'(nibble[0]) + 5'(nibble[1])) + (5'(nibble[2]) + 5'(nibble[3]));
  endfunction

  logic               previous;
  logic               previous_sample;
  logic [SAMPLES-1:0] edges;
  logic [SAMPLES-1:0] first_edge;
  logic [SAMPLES-1:0] second_edge;
  logic [SAMPLES-1:0] last_edge;
  logic [SAMPLES-1:0] third_edge;
  logic               four_edges;
  logic               beat_clk;

  // an edge at s: sample s differs from the one before it
  assign previous_sample = previous && !entry_restart;
  assign edges = strobe ^ {strobe[SAMPLES-2:0], previous_sample};

  // with exactly four edges the two lowest and two highest are the beats
  assign first_edge = lowest_set(edges);
  assign second_edge = lowest_set(edges & ~first_edge);
  assign last_edge = highest_set(edges);
  assign third_edge = highest_set(edges & ~last_edge);
  assign four_edges = (ones(edges) == 5'd4);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      previous <= 1'b0;
      strobe_error <= 1'b0;
    end else begin
      if (entry_valid) begin
        previous <= strobe[SAMPLES-1];
      end else if (entry_restart) begin
        previous <= 1'b0;
      end
      strobe_error <= !four_edges;
    end
  end

  // The capture uses the beats only for a valid entry, so they load only
  // with one.
  tch_clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || entry_valid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_sample <= '0;
    end else begin
      if (four_edges) begin
        beat_sample[0] <= set_index(first_edge);
        beat_sample[1] <= set_index(second_edge);
        beat_sample[2] <= set_index(third_edge);
        beat_sample[3] <= set_index(last_edge);
      end else begin
        beat_sample[0] <= 4'd2;
        beat_sample[1] <= 4'd6;
        beat_sample[2] <= 4'd10;
        beat_sample[3] <= 4'd14;
      end
    end
  end

endmodule
