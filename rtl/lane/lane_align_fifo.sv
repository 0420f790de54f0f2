module lane_align_fifo #(
  parameter int READS = 2
) (
  input  logic [tch_pkg::FIFO_DEPTH-1:0]  entry_clk,
  input  logic [tch_pkg::FIFO_GROUPS-1:0] write_group,
  input  logic [15:0]                     wdata,
  input  logic [READS-1:0][4:0]           rd_index,
  output logic [READS-1:0][15:0]          rd_data
);

  import tch_pkg::*;

  logic [FIFO_DEPTH-1:0][15:0]  entries;
  logic [FIFO_GROUPS-1:0][15:0] group_data;

  // write data of each group
  for (genvar g = 0; g < FIFO_GROUPS; g++) begin : g_group
    assign group_data[g] = wdata & {16{write_group[g]}};
  end

  // storage, no reset
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic [15:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= group_data[i / FIFO_GROUP];
    end

    assign entries[i] = stored;
  end

  // the index never reaches FIFO_DEPTH, and the modulo only keeps the read defined
  for (genvar k = 0; k < READS; k++) begin : g_read
    assign rd_data[k] = entries[rd_index[k] % 5'(FIFO_DEPTH)];
  end

endmodule
