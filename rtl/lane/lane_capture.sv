module lane_capture (
  input  logic                             clk_core,
  input  logic                             core_rst_n,

  // deskewed data pins and entry control
  input  logic [7:0][tch_pkg::SAMPLES-1:0] data,
  input  logic                             entry_valid,
  input  logic [tch_pkg::ENTRY_W-1:0]      entry_index,
  input  logic                             entry_restart,
  input  logic                             entry_fifo_error,

  // beat positions, one cycle later
  input  logic [3:0][3:0]                  beat_sample,
  input  logic                             strobe_error,

  output logic [31:0]                      captured,
  output logic                             capture_valid,
  output logic [tch_pkg::ENTRY_W-1:0]      capture_index,
  output logic                             capture_restart,
  output logic                             capture_fifo_error,
  output logic                             capture_strobe_error
);

  import tch_pkg::*;

  logic [7:0][SAMPLES-1:0] data_held;
  logic                    held_valid;
  logic [ENTRY_W-1:0]      held_index;
  logic                    held_restart;
  logic                    held_fifo_error;

  // wait for the strobe positions
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_held <= '0;
      held_valid <= 1'b0;
      held_index <= '0;
      held_restart <= 1'b0;
      held_fifo_error <= 1'b0;
    end else begin
      data_held <= data;
      held_valid <= entry_valid;
      held_index <= entry_index;
      held_restart <= entry_restart;
      held_fifo_error <= entry_fifo_error;
    end
  end

  // beat b of pin p is its sample at the b-th strobe edge, bit 8*b+p
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      captured <= '0;
      capture_valid <= 1'b0;
      capture_index <= '0;
      capture_restart <= 1'b0;
      capture_fifo_error <= 1'b0;
      capture_strobe_error <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 8; p++) begin
          captured[8*b+p] <= data_held[p][beat_sample[b]];
        end
      end
      capture_valid <= held_valid;
      capture_index <= held_index;
      capture_restart <= held_restart;
      capture_fifo_error <= held_fifo_error;
      capture_strobe_error <= strobe_error;
    end
  end

endmodule
