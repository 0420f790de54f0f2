module cmd_strobe #(
  parameter int BEATS = 2
) (
  input  logic [tch_pkg::SAMPLES-1:0]             clock,
  input  logic                                    previous,
  output logic [BEATS-1:0][tch_pkg::SAMPLES-1:0]  select,
  output logic                                    four_edges
);

  import tch_pkg::*;

  // prefix levels for 16 samples
  localparam int LEVELS = 4;

  // bit k set: at least k edges, saturating at five
  function automatic logic [5:0] count_merge(input logic [5:0] a, input logic [5:0] b);
    count_merge = '0;
    for (int i = 0; i <= 5; i++) begin
      for (int j = 0; j <= 5 - i; j++) begin
        count_merge[i+j] = count_merge[i+j] | (a[i] & b[j]);
      end
    end
  endfunction

  function automatic logic at_least(input logic [5:0] a, input logic [5:0] b, input int count);
    at_least = 1'b0;
    for (int i = 0; i <= count; i++) begin
      at_least = at_least | (a[i] & b[count-i]);
    end
  endfunction

  function automatic logic [SAMPLES-1:0] first_set(input logic [SAMPLES-1:0] bits);
    logic [LEVELS:0][SAMPLES-1:0] seen;
    seen[0] = bits;
    for (int level = 0; level < LEVELS; level++) begin
      seen[level+1] = seen[level] | (seen[level] << (1 << level));
    end
    first_set = bits & ~{seen[LEVELS][SAMPLES-2:0], 1'b0};
  endfunction

  logic [SAMPLES-1:0] edges;

  // an edge at s: sample s differs from the one before it
  assign edges = clock ^ {clock[SAMPLES-2:0], previous};

  // beat 0 lies at the first edge, and beat 1 at the first edge after an odd
  // number of edges, which is the second edge when there are four
  assign select[0] = first_set(edges);

  if (BEATS > 1) begin : g_second
    logic [SAMPLES-1:0] odd_before;

    assign odd_before = {clock[SAMPLES-2:0] ^ {(SAMPLES-1){previous}}, 1'b0};
    assign select[1] = first_set(edges & odd_before);
  end

  // edge count as a balanced tree
  logic [SAMPLES-1:0][5:0] count_leaf;
  logic [7:0][5:0]         count_pair;
  logic [3:0][5:0]         count_quad;
  logic [1:0][5:0]         count_half;

  for (genvar s = 0; s < SAMPLES; s++) begin : g_leaf
    assign count_leaf[s] = {4'b0, edges[s], 1'b1};
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign count_pair[i] = count_merge(count_leaf[2*i], count_leaf[2*i+1]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign count_quad[i] = count_merge(count_pair[2*i], count_pair[2*i+1]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign count_half[i] = count_merge(count_quad[2*i], count_quad[2*i+1]);
  end

  assign four_edges = at_least(count_half[0], count_half[1], 4) & ~at_least(count_half[0], count_half[1], 5);

endmodule
