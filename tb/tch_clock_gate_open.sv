// Stands in for rtl/common/tch_clock_gate.sv in the bench's gate-open build.
// The same cell is kept, with its enable held high, so that the gated clock
// keeps the delta delay of the shipped one. With +gate_open=TEXT only the
// gates whose path holds TEXT are open.
module tch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open = 1'b1;

  initial begin
    string text;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("gate_open=%s", text)) begin
      open = 1'b0;
      for (int i = 0; i + text.len() <= path.len(); i++) begin
        if (path.substr(i, i + text.len() - 1) == text) begin
          open = 1'b1;
        end
      end
    end
    if ($test$plusargs("gate_list")) begin
      $display("GATE %s %s", path, open ? "open" : "gated");
    end
  end

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (open || enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
