module vec_pipe (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic [191:0] vec_in,
  output logic [191:0] vec_out,

  // every lane takes its field after stage 1, so that the loop from a
  // credit to the refilled half is equally short in all four
  output logic [191:0] vec_lanes,

  input  logic [3:0]   lane_credit,
  output logic [3:0]   vec_credit
);

  logic [191:0] stage1;
  logic [191:0] stage2;
  logic [191:0] stage3;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      vec_credit <= '0;
    end else begin
      stage1 <= vec_in;
      stage2 <= stage1;
      stage3 <= stage2;
      vec_credit <= lane_credit;
    end
  end

  assign vec_out = stage3;
  assign vec_lanes = stage1;

endmodule
