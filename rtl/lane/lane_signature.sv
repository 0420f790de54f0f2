module lane_signature (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        update,
  input  logic [31:0] captured,
  input  logic        clear,
  output logic [31:0] signature
);

  import tch_pkg::*;

  logic signature_clk;

  tch_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || clear || update),
    .test_enable (scan_en),
    .gclk        (signature_clk)
  );

  always_ff @(posedge signature_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      signature <= '0;
    end else if (clear) begin
      signature <= '0;
    end else begin
      signature <= galois_step(signature) ^ captured;
    end
  end

endmodule
