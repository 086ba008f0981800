// Reset synchronizer: two plain stages, so the reset is synchronous everywhere it is used.

module qm_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // Assertion is synchronous too, because every flop of the block resets synchronously and the
  // reset is then distributed over a full cycle. The minimum reset length covers the two stages.
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // In test mode the reset pin drives the logic directly, so the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
