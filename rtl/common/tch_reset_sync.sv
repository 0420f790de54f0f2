module tch_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic rst_sync_n;

  tch_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  // the raw reset passes straight through in scan shift
  assign rst_out_n = scan_mode ? rst_in_n : rst_sync_n;

endmodule
