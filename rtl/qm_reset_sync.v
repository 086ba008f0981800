// Reset synchronizer with asynchronous assertion and synchronous release.

module qm_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // These two flops use the kit's asynchronous-clear flip-flop and stay off the scan chains.
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the reset pin drives the logic directly, so the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
