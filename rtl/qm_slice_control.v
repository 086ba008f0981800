// Slice sweep, memory BIST sequencing and the configuration port.

module qm_slice_control (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // CONFIGURATION PORT
  input  wire          cfg_valid,
  input  wire          cfg_write,
  input  wire          cfg_word,
  input  wire [8:0]    cfg_chan,
  input  wire [31:0]   cfg_wdata,
  output reg           cfg_done,
  output reg  [31:0]   cfg_rdata,

  // CONFIGURATION OPERATION
  output wire          config_pending,
  output reg           config_write,
  output reg           config_word,
  output reg  [8:0]    config_chan,
  output reg  [31:0]   config_data,
  input  wire          config_taken,
  input  wire          config_result,
  input  wire [31:0]   config_result_data,

  // STATE SWEEP AND PORT STATUS
  output reg           open,            // drives the ready port
  output reg           sweep,
  output reg  [6:0]    sweep_row,
  input  wire          activity,
  output reg           idle,

  // MEMORY BIST
  input  wire          bist_run,
  output reg           engine_start,
  output wire          engine_abort,
  input  wire          engine_busy,
  input  wire          engine_done,
  input  wire          engine_fail,
  output reg           bist_busy,
  output reg           bist_done,
  output reg           bist_fail
);

  // CONFIGURATION INPUT REGISTERS
  reg          config_valid;
  reg          config_accepted;         // taken, and cfg_valid not yet seen low
  wire         config_clk;

  qm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_accepted <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
      if (config_taken)
        config_accepted <= 1'b1;
      else if (!config_valid)
        config_accepted <= 1'b0;
    end
  end

  always @(posedge config_clk) begin
    config_write <= cfg_write;
    config_word <= cfg_word;
    config_chan <= cfg_chan;
    config_data <= cfg_wdata;
  end

  assign config_pending = config_valid & !config_accepted & open;

  // CONFIGURATION RESULT
  wire         result_clk;

  qm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (config_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      cfg_done <= 1'b0;
    else
      cfg_done <= config_result;
  end

  always @(posedge result_clk) begin
    cfg_rdata <= config_result_data;
  end

  // SEQUENCE
  reg          run;
  reg          run_before;
  reg          starting;
  reg          running;

  wire         run_rise = run & !run_before;
  wire         sweep_end = sweep & (sweep_row == 7'd127);

  always @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_before <= 1'b0;
      sweep <= 1'b1;
      sweep_row <= 7'd0;
      open <= 1'b0;
      starting <= 1'b0;
      running <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      run <= bist_run;
      run_before <= run;
      engine_start <= 1'b0;
      if (sweep) begin
        sweep_row <= sweep_row + 7'd1;
        if (sweep_end) begin
          sweep <= 1'b0;
          open <= 1'b1;
        end
      end
      if (open & run_rise) begin
        open <= 1'b0;
        starting <= 1'b1;
        engine_start <= 1'b1;
      end
      if (starting) begin
        starting <= 1'b0;
        running <= 1'b1;
      end
      if (running & !engine_busy) begin
        running <= 1'b0;
        sweep <= 1'b1;
        sweep_row <= 7'd0;
      end
    end
  end

  assign engine_abort = running & !run;

  // STATUS OUTPUTS
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      idle <= !activity & !config_valid;
      bist_busy <= engine_busy;
      bist_done <= engine_done;
      bist_fail <= engine_fail;
    end
  end

endmodule
