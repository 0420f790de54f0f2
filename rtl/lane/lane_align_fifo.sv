module lane_align_fifo #(
  parameter int READS = 2
) (
  input  logic [tch_pkg::FIFO_DEPTH-1:0] entry_clk,
  input  logic [15:0]                    wdata,
  input  logic [READS-1:0][4:0]          rd_index,
  output logic [READS-1:0][15:0]         rd_data
);

  import tch_pkg::*;

  logic [FIFO_DEPTH-1:0][15:0] entries;

  // storage, no reset
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic [15:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= wdata;
    end

    assign entries[i] = stored;
  end

  // the index never reaches FIFO_DEPTH, and the modulo only keeps the read defined
  for (genvar k = 0; k < READS; k++) begin : g_read
    assign rd_data[k] = entries[rd_index[k] % 5'(FIFO_DEPTH)];
  end

endmodule
