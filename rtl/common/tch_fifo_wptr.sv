module tch_fifo_wptr (
  input  logic                            rx_clk,
  input  logic                            rx_rst_n,
  input  logic                            scan_en,
  output logic [tch_pkg::FIFO_DEPTH-1:0]  entry_clk,
  output logic [tch_pkg::FIFO_GROUPS-1:0] write_group,
  output logic [tch_pkg::PTR_W-1:0]       wr_gray
);

  import tch_pkg::*;

  // Depths below 14 leave no room for the fill limits, whose 8 entries of
  // synchronizer lag, lane trail and read window come on top of the reset
  // fill target of 6. The Gray code of the pointers needs an even depth.
  if (FIFO_DEPTH < 14 || FIFO_DEPTH % 2 != 0) begin : g_depth_refused
    $fatal(1, "tch_pkg::FIFO_DEPTH = %0d is refused: the alignment FIFOs need an even depth of 14 or more",
           FIFO_DEPTH);
  end

  logic [PTR_W-1:0] wptr;
  logic [PTR_W-1:0] wptr_next;
  logic [4:0]       write_index;
  logic             primed;

  assign wptr_next = ptr_add(wptr, 3'd1);
  assign write_index = ptr_index(wptr);

  // The port register holds its reset value on the first edge after reset,
  // so the pointer waits one edge and entry 0 then takes the first sampled
  // DUT cycle. wr_gray always equals the Gray code of wptr.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      primed <= 1'b0;
      wptr <= '0;
      wr_gray <= ptr_to_gray('0);
    end else begin
      primed <= 1'b1;
      if (primed) begin
        wptr <= wptr_next;
        wr_gray <= ptr_to_gray(wptr_next);
      end
    end
  end

  // one gate per entry, open in the cycle that writes it. No entry is
  // written in reset or on the first edge after it, since the read side
  // still reads entry 0 under the old pointer until the reset state has
  // crossed into clk_core.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    tch_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (primed && write_index == 5'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );
  end


  // group of the entry under write
  for (genvar g = 0; g < FIFO_GROUPS; g++) begin : g_group
    assign write_group[g] = (write_index / 5'(FIFO_GROUP)) == 5'(g);
  end

endmodule
