module march_read_check #(
  parameter int DATA_W = 64
) (
  input logic              clk,
  input logic              rst_n,
  input logic              check_2,
  input logic [DATA_W-1:0] captured
);

  int compares;

  // the compare only flags a definite 1, so an unknown read bit would pass
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) check_2 |-> !$isunknown(captured))
    else $error("MARCH UNKNOWN READ: %m compares %h", $sampled(captured));

  always @(posedge clk) begin
    if (rst_n === 1'b1 && check_2 === 1'b1) compares++;
  end

  final $display("MARCH COMPARES: %m %0d", compares);

endmodule

bind tch_march march_read_check #(.DATA_W(DATA_W)) u_read_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .check_2  (check_2),
  .captured (captured)
);
