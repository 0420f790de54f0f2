module bist_ctrl #(
  parameter int QUIET_CYCLES = 8
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,

  // to the top's SRAM units and the lanes
  output logic        bist_hold,
  output logic        bist_mode,
  output logic        bist_start,
  output logic        bist_stop,

  // map 0, map 1 and request log, then the lanes
  input  logic [2:0]  top_done,
  input  logic [2:0]  top_fail,
  input  logic [3:0]  lane_done,
  input  logic [3:0]  lane_fail,

  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [8:0]  mbist_status
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER_HOLD,
    ENTER_MODE,
    RUNNING,
    RESULT,
    LEAVE_MODE,
    LEAVE_HOLD
  } state_t;

  localparam logic [3:0] QUIET_LAST = 4'(QUIET_CYCLES - 1);

  logic mbist_request;

  tch_sync u_mbist_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (mbist_en),
    .q     (mbist_request)
  );

  state_t      state;
  logic [3:0]  wait_count;
  logic        wait_over;
  logic        all_done;
  logic [6:0]  sram_fail;
  logic        result_set;
  logic        result_clear;
  logic        result_clk;

  assign wait_over = (wait_count == QUIET_LAST);
  assign all_done = (&top_done) && (&lane_done);

  // register order: lanes 0 to 3, then map 0, map 1, request log
  assign sram_fail = {top_fail, lane_fail};

  assign result_set = (state == RUNNING) && wait_over && all_done && mbist_request;
  assign result_clear = (state == RESULT) && !mbist_request;

  // Every phase lasts QUIET_CYCLES, so the SRAMs are idle around each
  // change of A_BIST_EN and old done flags have cleared before they are read.
  // A request that falls ends the phase that is under way and leaves by the
  // same phases; a fall in RUNNING stops every engine at once.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      bist_start <= 1'b0;
      bist_stop <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      bist_stop <= 1'b0;
      wait_count <= wait_over ? wait_count : wait_count + 4'd1;
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (mbist_request) begin
            state <= ENTER_HOLD;
          end
        end
        ENTER_HOLD: begin
          if (wait_over) begin
            state <= mbist_request ? ENTER_MODE : LEAVE_HOLD;
            wait_count <= '0;
          end
        end
        ENTER_MODE: begin
          if (wait_over) begin
            wait_count <= '0;
            if (mbist_request) begin
              state <= RUNNING;
              bist_start <= 1'b1;
            end else begin
              state <= LEAVE_MODE;
            end
          end
        end
        RUNNING: begin
          if (!mbist_request) begin
            state <= LEAVE_MODE;
            wait_count <= '0;
            bist_stop <= 1'b1;
          end else if (wait_over && all_done) begin
            state <= RESULT;
            wait_count <= '0;
          end
        end
        RESULT: begin
          wait_count <= '0;
          if (!mbist_request) begin
            state <= LEAVE_MODE;
          end
        end
        LEAVE_MODE: begin
          if (wait_over) begin
            state <= LEAVE_HOLD;
            wait_count <= '0;
          end
        end
        LEAVE_HOLD: begin
          if (wait_over) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Result, held from the end of the run until the request falls. The gate is
  // open in reset too, so that the result also clears on a clock edge. A
  // two-state simulation whose reset starts low has no falling edge.
  tch_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (!core_rst_n || result_set || result_clear),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_status <= '0;
    end else begin
      mbist_done <= result_set;
      mbist_fail <= result_set && (|sram_fail);
      mbist_status <= result_set ? {sram_fail, |sram_fail, 1'b1} : 9'b0;
    end
  end

  // The hold and A_BIST_EN reach the macros, so they reset synchronously.
  // The engines' enables clear at the first edge of a core reset, and the
  // macros take a last access there, so A_BIST_EN clears one edge later,
  // from the reset delayed by one flop.
  logic mode_rst_n;

  always_ff @(posedge clk_core) begin
    mode_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= (state != IDLE) || mbist_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!mode_rst_n) begin
      bist_mode <= 1'b0;
    end else if (core_rst_n) begin
      bist_mode <= (state == ENTER_HOLD && wait_over && mbist_request) || (state == ENTER_MODE)
                   || (state == RUNNING) || (state == RESULT) || (state == LEAVE_MODE && !wait_over);
    end
  end

endmodule
