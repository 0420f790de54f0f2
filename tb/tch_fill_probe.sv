module tch_fill_probe (
  input logic                      clk_core,
  input logic                      running,
  input logic                      valid,
  input logic [tch_pkg::PTR_W-1:0] fill,
  input logic [tch_pkg::PTR_W-1:0] read_ptr
);

  always @(posedge clk_core) begin
    tch_bench_pkg::probe_fill = running ? int'(fill) : -1;
    tch_bench_pkg::probe_read = valid ? int'(read_ptr) : -1;
  end

endmodule

bind fifo_master tch_fill_probe u_fill_probe (
  .clk_core (clk_core),
  .running  (running),
  .valid    (valid),
  .fill     (fill),
  .read_ptr (read_ptr)
);
