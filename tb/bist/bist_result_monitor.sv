module bist_result_monitor (
  input logic        clk,
  input logic        done,
  input logic        fail,
  input logic        ack,
  input logic        we,
  input logic [15:0] addr,
  input logic [31:0] rdata
);

  bit seen_done;

  // the pins when mbist_done first rises
  always @(negedge clk) begin
    if (!seen_done && done === 1'b1) begin
      seen_done = 1'b1;
      $display("BIST PINS: done %b, fail %b at %0t", done, fail, $time);
    end
  end

  // MBIST and every lane's BIST register, read while the result stands
  always @(negedge clk) begin
    if (ack === 1'b1 && we === 1'b0 && done === 1'b1
        && (addr === 16'h0009 || (addr[15:14] === 2'b01 && addr[11:0] === 12'h00A))) begin
      $display("BIST RESULT: %h reads %h", addr, rdata);
    end
  end

endmodule

bind tch_tb bist_result_monitor u_bist_result (
  .clk   (bus.clk_core),
  .done  (bus.mbist_done),
  .fail  (bus.mbist_fail),
  .ack   (bus.reg_ack),
  .we    (bus.reg_we),
  .addr  (bus.reg_addr),
  .rdata (bus.reg_rdata)
);
