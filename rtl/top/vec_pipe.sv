module vec_pipe (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic [191:0] vec_in,
  output logic [191:0] vec_out,

  // lanes 0 and 1 after stage 1, lanes 2 and 3 after stage 3
  output logic [95:0]  vec_near,
  output logic [95:0]  vec_far,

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
  assign vec_near = stage1[95:0];
  assign vec_far = stage3[191:96];

endmodule
