// Four-state testbench that holds every input idle and reports unknown outputs after reset.

`timescale 1ns/1ps

module x_check_tb;

  // CLOCKS
  // Functional periods, started at unrelated phases.
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg tck = 1'b0;

  initial begin
    #0.2;
    forever #0.46875 clk = ~clk;
  end

  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #3.7;
    forever #20 tck = ~tck;
  end

  // RESETS
  // Each reset is asserted from the start and released at its specified
  // minimum length, counted in rising edges of its own clock.
  reg rst_n = 1'b0;
  reg preset_n = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg clk_checked = 1'b0;
  reg pclk_checked = 1'b0;
  reg tck_checked = 1'b0;

  initial begin
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(posedge clk) clk_checked = 1'b1;
  end

  initial begin
    repeat (3) @(posedge pclk);
    #1 preset_n = 1'b1;
    @(posedge pclk) pclk_checked = 1'b1;
  end

  // tms stays at 1 while trst_n rises.
  initial begin
    repeat (2) @(posedge tck);
    #1 trst_n = 1'b1;
    @(posedge tck) tck_checked = 1'b1;
  end

  // DESIGN AND CHECKS
  integer edges = 0;
  integer unknown = 0;
  integer cycles = 0;
  integer opened = -1;

  always @(posedge clk)
    if (clk_checked)
      cycles = cycles + 1;

`include "x_check_ports.vh"

  // RUN
  // The clk domain runs past the sweep of the channel state after reset.
  initial begin
    wait (clk_checked && pclk_checked && tck_checked);
    repeat (`CYCLES) @(posedge clk);
    $display("RESULT edges %0d unknown %0d opened %0d", edges, unknown, opened);
    $finish;
  end

endmodule
