module lane_deskew (
  input  logic                                      clk_core,
  input  logic                                      core_rst_n,
  input  logic [tch_pkg::LANE_PINS-1:0][1:0][15:0]  read_data,
  input  logic [tch_pkg::LANE_PINS-1:0][3:0]        offset,
  output logic [tch_pkg::LANE_PINS-1:0][15:0]       deskewed
);

  import tch_pkg::*;

  // entries r and r+1 of every pin, sample s of entry r+1 at bit 16+s
  logic [LANE_PINS-1:0][31:0] window;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window <= '0;
    end else begin
      for (int p = 0; p < LANE_PINS; p++) begin
        window[p] <= {read_data[p][1], read_data[p][0]};
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      deskewed <= '0;
    end else begin
      for (int p = 0; p < LANE_PINS; p++) begin
        deskewed[p] <= window[p][{1'b0, offset[p]} +: SAMPLES];
      end
    end
  end

endmodule
