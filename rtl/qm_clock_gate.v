// Latch-based clock gate with a test enable for scan shift.

module qm_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  reg enable_latch;

  // LATCH, TRANSPARENT WHILE CLK IS LOW
  always_latch begin
    if (!clk)
      enable_latch = enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;

endmodule
