// Opens and closes the core ports and sequences the memory BIST of the whole block.

module qm_test_ctrl (
  input  wire         clk,
  input  wire         rst_n,

  // TAP
  input  wire         tap_run,         // tck domain

  // SLICES
  input  wire [3:0]   slice_ready,
  input  wire [3:0]   slice_idle,
  output wire         slice_bist_run,
  input  wire [3:0]   slice_bist_busy,
  input  wire [3:0]   slice_bist_done,
  input  wire [3:0]   slice_bist_fail,

  // TOP BIST ENGINE
  output wire         top_bist_start,
  output wire         top_bist_abort,
  input  wire         top_bist_busy,
  input  wire         top_bist_done,
  input  wire         top_bist_fail,

  // DRAIN STATUS
  input  wire [7:0]   port_empty,
  input  wire         wake_empty,
  input  wire         config_active,

  // STATUS
  output wire         open,
  output wire         busy,
  output wire         done,
  output wire         fail
);

  localparam [2:0] RESET_SWEEP = 3'd0;
  localparam [2:0] OPEN        = 3'd1;
  localparam [2:0] DRAIN       = 3'd2;
  localparam [2:0] START       = 3'd3;
  localparam [2:0] MARCH       = 3'd4;
  localparam [2:0] STOP        = 3'd5;
  localparam [2:0] BIST_SWEEP  = 3'd6;

  wire        run_sync;

  qm_sync u_run_sync (
    .clk (clk),
    .d   (tap_run),
    .q   (run_sync)
  );

  wire [4:0]  engine_busy = {top_bist_busy, slice_bist_busy};
  wire        drained = (&port_empty) & (&slice_idle) & wake_empty & !config_active;

  reg  [2:0]  state;
  reg         armed;
  reg         open_q;
  reg         run_q;
  reg         start_q;
  reg         abort_q;
  reg  [1:0]  settle;
  reg         done_q;
  reg         fail_q;

  // SEQUENCER
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_SWEEP;
      armed <= 1'b0;
      open_q <= 1'b0;
      run_q <= 1'b0;
      start_q <= 1'b0;
      abort_q <= 1'b0;
      settle <= 2'd0;
    end else begin
      start_q <= 1'b0;

      // A RUN left high across a reset of clk must be seen low before it can start a BIST.
      if (!run_sync)
        armed <= 1'b1;

      case (state)
        RESET_SWEEP,
        BIST_SWEEP: begin
          if (&slice_ready) begin
            open_q <= 1'b1;
            state <= OPEN;
          end
        end

        OPEN: begin
          if (armed & run_sync) begin
            armed <= 1'b0;
            open_q <= 1'b0;
            settle <= 2'd0;
            state <= DRAIN;
          end
        end

        // The empty flags come from registers up to two cycles behind the logic they watch, so
        // the drain must hold for four cycles in a row before the engines start.
        DRAIN: begin
          if (!drained)
            settle <= 2'd0;
          else if (settle != 2'd3)
            settle <= settle + 2'd1;
          else begin
            run_q <= 1'b1;
            start_q <= 1'b1;
            state <= START;
          end
        end

        START: begin
          if (&engine_busy)
            state <= MARCH;
        end

        MARCH: begin
          if (!run_sync) begin
            run_q <= 1'b0;
            abort_q <= 1'b1;
            state <= STOP;
          end else if (engine_busy == 5'd0) begin
            run_q <= 1'b0;
            state <= STOP;
          end
        end

        default: begin
          if (engine_busy == 5'd0) begin
            abort_q <= 1'b0;
            state <= BIST_SWEEP;
          end
        end
      endcase
    end
  end

  // RESULT
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      done_q <= top_bist_done & (&slice_bist_done);
      fail_q <= top_bist_fail | (|slice_bist_fail);
    end
  end

  reg         busy_q;

  always @(posedge clk) begin
    if (!rst_n)
      busy_q <= 1'b0;
    else
      busy_q <= (state != RESET_SWEEP) & (state != OPEN);
  end

  assign open = open_q;
  assign slice_bist_run = run_q;
  assign top_bist_start = start_q;
  assign top_bist_abort = abort_q;
  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
