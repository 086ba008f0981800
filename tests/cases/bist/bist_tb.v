`timescale 1ns/1ps

module bist_tb;

  // CLOCK AND CONTROL
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg start = 1'b0;
  reg abort = 1'b0;

  always #0.5 clk = ~clk;

  // SLICE ENGINE
  wire         slice_busy;
  wire         slice_done;
  wire         slice_fail;
  wire         sp_ce;
  wire         sp_we;
  wire [7:0]   sp_addr;
  wire [63:0]  sp_wdata;
  wire [511:0] sp_rdata;
  wire         state_ren;
  wire [6:0]   state_raddr;
  wire         state_wen;
  wire [6:0]   state_waddr;
  wire [63:0]  state_wdata;
  wire [255:0] state_rdata;

  qm_slice_mbist u_slice_mbist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .abort    (abort),
    .busy     (slice_busy),
    .done     (slice_done),
    .fail     (slice_fail),
    .sp_ce    (sp_ce),
    .sp_we    (sp_we),
    .sp_addr  (sp_addr),
    .sp_wdata (sp_wdata),
    .sp_rdata (sp_rdata),
    .rf_ren   (state_ren),
    .rf_raddr (state_raddr),
    .rf_wen   (state_wen),
    .rf_waddr (state_waddr),
    .rf_wdata (state_wdata),
    .rf_rdata (state_rdata)
  );

  // The functional inputs are held active, so a wrapper that fails to select BIST corrupts the march.
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_token
      qm_sram_sp_256x64 u_sram (
        .clk        (clk),
        .ce         (1'b1),
        .we         (1'b1),
        .addr       (8'h5A),
        .wdata      ({64{1'b1}}),
        .rdata      (sp_rdata[64*k +: 64]),
        .bist_en    (slice_busy),
        .bist_ce    (sp_ce),
        .bist_we    (sp_we),
        .bist_addr  (sp_addr),
        .bist_wdata (sp_wdata)
      );
    end
    for (k = 0; k < 4; k = k + 1) begin : g_state
      qm_sram_2p_128x64 u_sram (
        .clk        (clk),
        .ren        (1'b1),
        .raddr      (7'h2B),
        .rdata      (state_rdata[64*k +: 64]),
        .wen        (1'b1),
        .waddr      (7'h2B),
        .wdata      ({64{1'b1}}),
        .bist_en    (slice_busy),
        .bist_ren   (state_ren),
        .bist_raddr (state_raddr),
        .bist_wen   (state_wen),
        .bist_waddr (state_waddr),
        .bist_wdata (state_wdata)
      );
    end
  endgenerate

  // TOP ENGINE
  wire         top_busy;
  wire         top_done;
  wire         top_fail;
  wire         wake_ren;
  wire [5:0]   wake_raddr;
  wire         wake_wen;
  wire [5:0]   wake_waddr;
  wire [63:0]  wake_wdata;
  wire [127:0] wake_rdata;

  qm_top_mbist u_top_mbist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .abort    (abort),
    .busy     (top_busy),
    .done     (top_done),
    .fail     (top_fail),
    .rf_ren   (wake_ren),
    .rf_raddr (wake_raddr),
    .rf_wen   (wake_wen),
    .rf_waddr (wake_waddr),
    .rf_wdata (wake_wdata),
    .rf_rdata (wake_rdata)
  );

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_wake
      qm_sram_2p_64x64 u_sram (
        .clk        (clk),
        .ren        (1'b1),
        .raddr      (6'h15),
        .rdata      (wake_rdata[64*k +: 64]),
        .wen        (1'b1),
        .waddr      (6'h15),
        .wdata      ({64{1'b1}}),
        .bist_en    (top_busy),
        .bist_ren   (wake_ren),
        .bist_raddr (wake_raddr),
        .bist_wen   (wake_wen),
        .bist_waddr (wake_waddr),
        .bist_wdata (wake_wdata)
      );
    end
  endgenerate

  // FAULTY MACRO SELECTION
  integer fault_type;
  integer fault_index;

`ifdef FAULTY_MACROS
  task select_faulty_macro;
    case ({fault_type[1:0], fault_index[2:0]})
      {2'd1, 3'd0}: g_token[0].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd1, 3'd1}: g_token[1].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd1, 3'd2}: g_token[2].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd1, 3'd3}: g_token[3].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd1, 3'd4}: g_token[4].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd1, 3'd5}: g_token[5].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd1, 3'd6}: g_token[6].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd1, 3'd7}: g_token[7].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd2, 3'd0}: g_state[0].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd2, 3'd1}: g_state[1].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd2, 3'd2}: g_state[2].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd2, 3'd3}: g_state[3].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd3, 3'd0}: g_wake[0].u_sram.u_macro.u_array.selected = 1'b1;
      {2'd3, 3'd1}: g_wake[1].u_sram.u_macro.u_array.selected = 1'b1;
      default:      if (fault_type != 0) $display("BIST ERROR no macro %0d of type %0d", fault_index, fault_type);
    endcase
  endtask
`endif

  // EXPECTED LENGTHS
  // Each background takes 10N operations and one gap cycle, and busy holds one more cycle for the last compare.
  localparam SLICE_CYCLES = 7 * (10 * 256 + 1) + 1;
  localparam TOP_CYCLES   = 7 * (10 * 64 + 1) + 1;

  integer abort_cycle;
  integer cycle;
  integer slice_cycles;
  integer top_cycles;
  integer errors;
  reg     target_fail;
  reg     other_fail;

  task pulse_start;
    begin
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end
  endtask

  // Runs both engines until they stop, or until the faulty engine raises fail.
  task run_march;
    input stop_on_fail;
    begin
      cycle = 0;
      slice_cycles = 0;
      top_cycles = 0;
      pulse_start;
      while ((slice_busy || top_busy) && !(stop_on_fail && target_fail) && cycle < 2 * SLICE_CYCLES) begin
        if (slice_busy)
          slice_cycles = slice_cycles + 1;
        if (top_busy)
          top_cycles = top_cycles + 1;
        @(negedge clk);
        cycle = cycle + 1;
      end
    end
  endtask

  always @* begin
    case (fault_type)
      1, 2:    target_fail = slice_fail;
      3:       target_fail = top_fail;
      default: target_fail = 1'b0;
    endcase
    case (fault_type)
      1, 2:    other_fail = top_fail;
      3:       other_fail = slice_fail;
      default: other_fail = slice_fail | top_fail;
    endcase
  end

  // SEQUENCE
  initial begin
    errors = 0;
    if (!$value$plusargs("fault_type=%d", fault_type))
      fault_type = 0;
    if (!$value$plusargs("fault_index=%d", fault_index))
      fault_index = 0;
    if (!$value$plusargs("abort_cycle=%d", abort_cycle))
      abort_cycle = 0;
`ifdef FAULTY_MACROS
    select_faulty_macro;
`endif

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if ({slice_busy, slice_done, slice_fail, top_busy, top_done, top_fail, sp_ce, state_ren, state_wen, wake_ren, wake_wen} !== 11'd0) begin
      $display("BIST ERROR status or command not clear after reset");
      errors = errors + 1;
    end

    // abort part way, then a full march
    if (abort_cycle > 0) begin
      pulse_start;
      repeat (abort_cycle) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      if (slice_busy || top_busy || slice_done || top_done) begin
        $display("BIST ERROR abort left busy %b %b done %b %b", slice_busy, top_busy, slice_done, top_done);
        errors = errors + 1;
      end
      repeat (3) @(negedge clk);
      abort = 1'b0;
      @(negedge clk);
    end

    run_march(fault_type != 0);

    if (fault_type != 0) begin
      if (other_fail) begin
        $display("BIST ERROR fail raised by the engine without a fault");
        errors = errors + 1;
      end
      if (errors == 0 && target_fail)
        $display("BIST DETECTED after %0d cycles", cycle);
      else
        $display("BIST MISSED after %0d cycles, errors %0d", cycle, errors);
    end else begin
      if (slice_fail || top_fail || !slice_done || !top_done) begin
        $display("BIST ERROR clean march: slice done %b fail %b, top done %b fail %b", slice_done, slice_fail, top_done, top_fail);
        errors = errors + 1;
      end
      if (slice_cycles != SLICE_CYCLES || top_cycles != TOP_CYCLES) begin
        $display("BIST ERROR busy cycles: slice %0d, expected %0d; top %0d, expected %0d", slice_cycles, SLICE_CYCLES, top_cycles, TOP_CYCLES);
        errors = errors + 1;
      end
      repeat (4) @(negedge clk);
      if (!slice_done || !top_done || slice_busy || top_busy) begin
        $display("BIST ERROR done did not hold");
        errors = errors + 1;
      end
      if (errors == 0)
        $display("BIST CLEAN PASS after %0d cycles", cycle);
      else
        $display("BIST CLEAN FAIL, errors %0d", errors);
    end
    $finish;
  end

endmodule
