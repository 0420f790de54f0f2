module lane_fifo_ctrl (
  input  logic                           clk_core,
  input  logic                           core_rst_n,
  input  logic                           rx_clk,
  input  logic                           rx_rst_n,
  input  logic                           scan_en,

  // write side out of reset, synchronized to clk_core
  input  logic                           rx_running,

  input  logic                           fifo_valid,
  input  logic [tch_pkg::PTR_W-1:0]      fifo_ptr,
  input  logic [tch_pkg::ENTRY_W-1:0]    fifo_entry,
  input  logic                           fifo_restart,

  output logic [tch_pkg::FIFO_DEPTH-1:0] entry_clk,
  output logic [tch_pkg::FIFO_GROUPS-1:0] write_group,
  output logic [1:0][4:0]                read_index,

  // entry control, aligned with the deskewed samples
  output logic                           entry_valid,
  output logic [tch_pkg::ENTRY_W-1:0]    entry_index,
  output logic                           entry_restart,
  output logic                           entry_fifo_error,

  output logic                           overflow_event,
  output logic                           underflow_event,
  output logic                           error_event
);

  import tch_pkg::*;

  logic [PTR_W-1:0]   write_gray;
  logic [PTR_W-1:0]   write_gray_sync;

  logic               port_valid;
  logic [PTR_W-1:0]   read_ptr;
  logic [ENTRY_W-1:0] port_entry;
  logic               port_restart;

  logic               check_valid;
  logic [PTR_W-1:0]   check_read_ptr;
  logic [PTR_W-1:0]   check_write_ptr;
  logic [ENTRY_W-1:0] check_entry;
  logic               check_restart;
  logic               check_top_error;
  logic [PTR_W-1:0]   fill;
  logic               underflow;
  logic               overflow;
  logic               error_seen;
  logic               error_before;
  logic               first_error;

  // write side
  tch_fifo_wptr u_wptr (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .scan_en   (scan_en),
    .entry_clk   (entry_clk),
    .write_group (write_group),
    .wr_gray     (write_gray)
  );

  tch_sync #(
    .WIDTH       (PTR_W),
    .RESET_VALUE (ptr_to_gray('0))
  ) u_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // port registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
      read_ptr <= '0;
      port_entry <= '0;
      port_restart <= 1'b0;
    end else begin
      port_valid <= fifo_valid;
      read_ptr <= fifo_ptr;
      port_entry <= fifo_entry;
      port_restart <= fifo_restart;
    end
  end

  assign read_index[0] = ptr_index(read_ptr);
  assign read_index[1] = ptr_index(ptr_add(read_ptr, 3'd1));

  // fill check, one cycle later on both pointers of the read cycle; restart
  // with valid marks the first read of a start, restart alone an error that
  // the top counted
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
      check_read_ptr <= '0;
      check_write_ptr <= '0;
      check_entry <= '0;
      check_restart <= 1'b0;
      check_top_error <= 1'b0;
    end else begin
      check_valid <= port_valid;
      check_read_ptr <= read_ptr;
      check_write_ptr <= gray_to_ptr(write_gray_sync);
      check_entry <= port_entry;
      check_restart <= port_restart && port_valid;
      check_top_error <= port_restart && !port_valid;
    end
  end

  // reads still in flight when the write side enters reset see its pointer
  // at zero, so the check waits until the write side runs again
  assign fill = ptr_diff(check_write_ptr, check_read_ptr);
  assign underflow = check_valid && rx_running && (fill < PTR_W'(FILL_MIN));
  assign overflow = check_valid && rx_running && (fill > PTR_W'(LANE_FILL_MAX));

  // one counted error and one marker per start, from this lane's check or
  // from the top's
  assign error_before = error_seen && !check_restart;
  assign first_error = (underflow || overflow || check_top_error) && !error_before;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_seen <= 1'b0;
      entry_valid <= 1'b0;
      entry_index <= '0;
      entry_restart <= 1'b0;
      entry_fifo_error <= 1'b0;
      overflow_event <= 1'b0;
      underflow_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      error_seen <= error_before || underflow || overflow || check_top_error;
      entry_valid <= check_valid;
      entry_index <= check_entry;
      entry_restart <= check_restart;
      entry_fifo_error <= first_error;
      overflow_event <= overflow;
      underflow_event <= underflow;
      error_event <= first_error;
    end
  end

  property read_ptr_follows_top;
    @(posedge clk_core) disable iff (!core_rst_n) $past(core_rst_n) |-> (read_ptr == $past(fifo_ptr));
  endproperty
  assert property (read_ptr_follows_top);

endmodule
