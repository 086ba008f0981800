// Opens and closes the core ports and sequences the memory BIST of the whole block.

module qm_test_ctrl (
  input  wire         clk,
  input  wire         rst_n,

  // TAP
  input  wire         tap_run,         // tck domain

  // SLICES, COMBINED
  input  wire         slices_ready,    // every slice swept and out of BIST
  input  wire         slices_busy_all,
  input  wire         slices_busy_any,
  input  wire         slices_done,
  input  wire         slices_fail,
  output wire         slice_bist_run,

  // TOP BIST ENGINE
  output wire         top_bist_start,
  output wire         top_bist_abort,
  input  wire         top_bist_busy,
  input  wire         top_bist_done,
  input  wire         top_bist_fail,

  // DRAIN STATUS
  input  wire         quiet,           // every slice idle and every core port empty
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

  // STATUS LANDING
  // The combined status arrives from up to three slice pitches away and is registered here first.
  reg         ready_q;
  reg         quiet_q;
  reg         busy_all_q;
  reg         busy_any_q;
  reg         slices_done_q;
  reg         slices_fail_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      quiet_q <= 1'b0;
      busy_all_q <= 1'b0;
      busy_any_q <= 1'b0;
      slices_done_q <= 1'b0;
      slices_fail_q <= 1'b0;
    end else begin
      ready_q <= slices_ready;
      quiet_q <= quiet;
      busy_all_q <= slices_busy_all;
      busy_any_q <= slices_busy_any;
      slices_done_q <= slices_done;
      slices_fail_q <= slices_fail;
    end
  end

  wire        engines_all_busy = top_bist_busy & busy_all_q;
  wire        engines_idle = !top_bist_busy & !busy_any_q;
  wire        drained = quiet_q & wake_empty & !config_active;

  reg  [2:0]  state;
  reg         armed;
  reg         open_q;
  reg         run_q;
  reg         start_q;
  reg         abort_q;
  reg  [2:0]  settle;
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
      settle <= 3'd0;
    end else begin
      start_q <= 1'b0;

      // A RUN left high across a reset of clk must be seen low before it can start a BIST.
      if (!run_sync)
        armed <= 1'b1;

      case (state)
        RESET_SWEEP,
        BIST_SWEEP: begin
          if (ready_q) begin
            open_q <= 1'b1;
            state <= OPEN;
          end
        end

        OPEN: begin
          if (armed & run_sync) begin
            armed <= 1'b0;
            open_q <= 1'b0;
            settle <= 3'd0;
            state <= DRAIN;
          end
        end

        // A port beside slice 0 or 1 closes two edges after open falls, and its empty flag reaches
        // here three edges after its logic, the last of them behind this landing. A wake that has
        // left the store shows in no flag for up to four cycles. The drain must therefore hold for
        // eight cycles in a row before the engines start.
        DRAIN: begin
          if (!drained)
            settle <= 3'd0;
          else if (settle != 3'd7)
            settle <= settle + 3'd1;
          else begin
            run_q <= 1'b1;
            start_q <= 1'b1;
            state <= START;
          end
        end

        START: begin
          if (engines_all_busy)
            state <= MARCH;
        end

        MARCH: begin
          if (!run_sync) begin
            run_q <= 1'b0;
            abort_q <= 1'b1;
            state <= STOP;
          end else if (engines_idle) begin
            run_q <= 1'b0;
            state <= STOP;
          end
        end

        default: begin
          if (engines_idle) begin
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
      done_q <= top_bist_done & slices_done_q;
      fail_q <= top_bist_fail | slices_fail_q;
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
