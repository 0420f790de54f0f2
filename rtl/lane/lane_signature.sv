module lane_signature (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        update,
  input  logic [31:0] captured,
  input  logic        clear,
  output logic [31:0] signature
);

  import tch_pkg::*;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      signature <= '0;
    end else if (clear) begin
      signature <= '0;
    end else if (update) begin
      signature <= galois_step(signature) ^ captured;
    end
  end

endmodule
