// Scan shift testbench that records every chain's input and output once per cycle.

`timescale 1ns/10ps

module scan_shift_tb;

  localparam CHAINS = `CHAINS;
  localparam CYCLES = `CYCLES;

  // Every clock runs in phase at the shift period of 10 ns.
  reg                clk = 1'b0;
  reg                rst_n = 1'b0;
  reg                scan_en = 1'b1;
  reg                test_mode = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  always #5 clk = ~clk;

  // DESIGN
  // Functional inputs are left open, since in shift every scan flop takes SI.
`ifdef QM_TOP
  reg preset_n = 1'b0;
  reg trst_n = 1'b0;

  qm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (clk),
    .preset_n  (preset_n),
    .tck       (clk),
    .tms       (1'b1),
    .tdi       (1'b0),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  qm_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERN
  // A walking one and a walking zero, then a pseudo-random sequence that is
  // different on every chain, so that swapped or shorted chains show up.
  reg [31:0] state [0:CHAINS-1];
  integer    chain;
  integer    cycle;
  integer    dump;

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  function pattern_bit(input integer chain, input integer cycle);
    begin
      if (cycle < 24)
        pattern_bit = (cycle == 8);
      else if (cycle < 48)
        pattern_bit = (cycle != 32);
      else
        pattern_bit = state[chain][0];
    end
  endfunction

  // SHIFT
  // Each falling edge drives the next input bit and records it with the
  // output, so a chain of n flops shows input bit k in the line of cycle k + n.
  initial begin
    dump = $fopen(`DUMP, "w");
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      state[chain] = 32'h9e3779b9 * (chain + 1);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      $fdisplay(dump, "%0d %b %b", cycle, scan_in, scan_out);

      // Resets are released after four cycles. They reach no scan flop in
      // shift, so they only settle the TAP and the reset synchronizers.
      if (cycle == 3) begin
        rst_n = 1'b1;
`ifdef QM_TOP
        preset_n = 1'b1;
        trst_n = 1'b1;
`endif
      end
    end

    $fdisplay(dump, "done");
    $fclose(dump);
    $finish;
  end

endmodule
