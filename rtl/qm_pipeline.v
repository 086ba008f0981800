// One issue pipeline of the slice, S0 to the response lane register S6.

module qm_pipeline #(
  parameter SIDE = 0
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          advance,         // low while a token-bank conflict holds the pipeline

  // ISSUE
  input  wire          issue_valid,
  input  wire          issue_config,
  input  wire [1:0]    issue_op,
  input  wire [1:0]    issue_core,
  input  wire [3:0]    issue_slot,
  input  wire [8:0]    issue_chan,
  input  wire [63:0]   issue_token,

  // STATE READ
  output wire          read_valid,
  output wire [8:0]    read_chan,
  output wire [1:0]    s1_bank,
  input  wire [63:0]   state_rdata,

  // FORWARDING SOURCES, OWN
  output reg           s2_valid,
  output reg  [8:0]    s2_chan,
  output reg           s3_valid,
  output reg  [8:0]    s3_chan,
  output reg  [60:0]   s3_update,
  output reg           s4_valid,
  output reg  [8:0]    s4_chan,
  output reg  [60:0]   s4_update,
  output reg  [60:0]   s5_update,

  // FORWARDING SOURCES, OTHER PIPE
  input  wire          other_s2_valid,
  input  wire [8:0]    other_s2_chan,
  input  wire          other_s3_valid,
  input  wire [8:0]    other_s3_chan,
  input  wire [60:0]   other_s3_update,
  input  wire          other_s4_valid,
  input  wire [8:0]    other_s4_chan,
  input  wire [60:0]   other_s4_update,
  input  wire [60:0]   other_s5_update,

  // S3 RESULT
  output wire          next_token_access,
  output wire [2:0]    next_token_bank,
  output wire          state_write,
  output wire [63:0]   state_wdata,
  output wire          response,
  output wire          token_access,
  output wire          token_write,
  output reg  [10:0]   token_address,
  output reg  [63:0]   token_wdata,
  output wire          wake,
  output wire [12:0]   wake_entry,      // {core, chan, side}
  output wire          config_result,
  output wire [31:0]   config_rdata,

  // RESPONSE PATH
  input  wire          inject,          // S3 result enters the token path this cycle
  output reg  [2:0]    token_bank,
  input  wire [63:0]   token_rdata,
  output reg           lane_valid,
  output reg  [1:0]    lane_core,
  output reg  [3:0]    lane_slot,
  output reg  [1:0]    lane_status,
  output reg  [63:0]   lane_token,

  output wire          busy
);

  // S0 REGISTERS
  reg          s0_valid;
  reg          s0_config;
  reg  [1:0]   s0_op;
  reg  [1:0]   s0_core;
  reg  [3:0]   s0_slot;
  reg  [8:0]   s0_chan;
  reg  [63:0]  s0_token;
  wire         s0_clk;

  qm_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (advance & issue_valid),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      s0_valid <= 1'b0;
    else if (advance)
      s0_valid <= issue_valid;
  end

  always @(posedge s0_clk) begin
    s0_config <= issue_config;
    s0_op <= issue_op;
    s0_core <= issue_core;
    s0_slot <= issue_slot;
    s0_chan <= issue_chan;
    s0_token <= issue_token;
  end

  // S1 REGISTERS
  reg          s1_valid;
  reg          s1_config;
  reg  [1:0]   s1_op;
  reg  [1:0]   s1_core;
  reg  [3:0]   s1_slot;
  reg  [8:0]   s1_chan;
  reg  [63:0]  s1_token;
  wire         s1_clk;

  qm_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (advance & s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (advance)
      s1_valid <= s0_valid;
  end

  always @(posedge s1_clk) begin
    s1_config <= s0_config;
    s1_op <= s0_op;
    s1_core <= s0_core;
    s1_slot <= s0_slot;
    s1_chan <= s0_chan;
    s1_token <= s0_token;
  end

  // While held, the SRAM reads the S1 row again so that its data is still there when S2 loads.
  assign read_valid = advance ? s0_valid : s1_valid;
  assign read_chan = advance ? s0_chan : s1_chan;
  assign s1_bank = s1_chan[1:0];

  // FORWARDING SELECT
  wire [7:0]   s1_select;

  qm_forward u_forward (
    .s1_config_write (s1_config & s1_op[0]),
    .s1_chan         (s1_chan),
    .own_s2_valid    (s2_valid),
    .own_s2_chan     (s2_chan),
    .other_s2_valid  (other_s2_valid),
    .other_s2_chan   (other_s2_chan),
    .own_s3_valid    (s3_valid),
    .own_s3_chan     (s3_chan),
    .other_s3_valid  (other_s3_valid),
    .other_s3_chan   (other_s3_chan),
    .own_s4_valid    (s4_valid),
    .own_s4_chan     (s4_chan),
    .other_s4_valid  (other_s4_valid),
    .other_s4_chan   (other_s4_chan),
    .select          (s1_select)
  );

  // S2 REGISTERS
  // The occupancy of the SRAM word is subtracted on the way into S2, which keeps the
  // subtraction out of the one-cycle loop through S3.
  reg          s2_config;
  reg  [1:0]   s2_op;
  reg  [1:0]   s2_core;
  reg  [3:0]   s2_slot;
  reg  [63:0]  s2_token;
  reg  [7:0]   s2_select;
  reg  [63:0]  s2_word;
  reg  [11:0]  s2_occupancy;
  wire         s2_clk;

  qm_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (advance & s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= s1_valid;
  end

  always @(posedge s2_clk) begin
    s2_config <= s1_config;
    s2_op <= s1_op;
    s2_core <= s1_core;
    s2_slot <= s1_slot;
    s2_chan <= s1_chan;
    s2_token <= s1_token;
    s2_select <= s1_select;
    s2_word <= state_rdata;
    s2_occupancy <= state_rdata[45:34] - state_rdata[33:22];
  end

  // S3 UPDATE
  wire [60:0]  next_update;
  wire         next_write;
  wire [1:0]   next_status;
  wire         next_access;
  wire         next_token_write;
  wire [10:0]  next_token_address;
  wire         next_wake;
  wire         next_wake_side;
  wire [2:0]   next_wake_core;

  qm_update #(
    .SIDE (SIDE)
  ) u_update (
    .config_op      (s2_config),
    .op             (s2_op),
    .core           (s2_core),
    .bank           (s2_chan[1:0]),
    .config_data    (s2_token[31:0]),
    .select         (s2_select),
    .sram_word      (s2_word),
    .sram_occupancy (s2_occupancy),
    .own_s3         (s3_update),
    .other_s3       (other_s3_update),
    .own_s4         (s4_update),
    .other_s4       (other_s4_update),
    .own_s5         (s5_update),
    .other_s5       (other_s5_update),
    .update         (next_update),
    .write          (next_write),
    .status         (next_status),
    .access         (next_access),
    .token_write    (next_token_write),
    .token_address  (next_token_address),
    .wake           (next_wake),
    .wake_side      (next_wake_side),
    .wake_core      (next_wake_core)
  );

  assign next_token_access = s2_valid & next_access;
  assign next_token_bank = next_token_address[2:0];

  // S3 REGISTERS
  reg          s3_config;
  reg          s3_state_read;
  reg  [1:0]   s3_core;
  reg  [3:0]   s3_slot;
  reg          s3_write;
  reg  [1:0]   s3_status;
  reg          s3_access;
  reg          s3_token_write;
  reg          s3_wake;
  reg          s3_wake_side;
  reg  [2:0]   s3_wake_core;
  wire         s3_clk;

  qm_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance & s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else if (advance)
      s3_valid <= s2_valid;
  end

  always @(posedge s3_clk) begin
    s3_config <= s2_config;
    s3_state_read <= s2_op[1];
    s3_core <= s2_core;
    s3_slot <= s2_slot;
    s3_chan <= s2_chan;
    s3_update <= next_update;
    s3_write <= next_write;
    s3_status <= next_status;
    s3_access <= next_access;
    s3_token_write <= next_token_write;
    token_address <= next_token_address;
    token_wdata <= s2_token;
    s3_wake <= next_wake;
    s3_wake_side <= next_wake_side;
    s3_wake_core <= next_wake_core;
  end

  // WRITE-BACK
  // The forwarded copies carry no parity. Parity is formed here, on the way to the write port,
  // and inverted for a configuration write that injects an error.
  wire         write_parity = (^s3_update[47:0]) ^ s3_update[60];

  assign state_write = s3_valid & s3_write;
  assign state_wdata = {write_parity, 15'b0, s3_update[47:0]};

  assign response = s3_valid & !s3_config;
  assign token_access = s3_valid & s3_access;
  assign token_write = s3_token_write;
  assign wake = s3_valid & s3_wake;
  assign wake_entry = {s3_wake_core, s3_chan, s3_wake_side};

  // CONFIGURATION RESULT
  assign config_result = s3_valid & s3_config;
  assign config_rdata = s3_state_read ? {5'b0, s3_update[60], s3_update[47:22]} : {10'b0, s3_update[21:0]};

  // FORWARDING COPIES
  wire         copy_clk;

  qm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else if (advance)
      s4_valid <= s3_valid;
  end

  always @(posedge copy_clk) begin
    s4_chan <= s3_chan;
    s4_update <= s3_update;
    s5_update <= s4_update;
  end

  // TOKEN ACCESS TAG
  reg          tag_valid;
  reg  [1:0]   tag_core;
  reg  [3:0]   tag_slot;
  reg  [1:0]   tag_status;
  reg          tag_pop;

  always @(posedge clk) begin
    if (!rst_n)
      tag_valid <= 1'b0;
    else
      tag_valid <= inject;
  end

  always @(posedge clk) begin
    if (inject) begin
      tag_core <= s3_core;
      tag_slot <= s3_slot;
      tag_status <= s3_status;
      tag_pop <= s3_access & !s3_token_write;
      token_bank <= token_address[2:0];
    end
  end

  // S5 TOKEN REGISTER
  reg          token_valid;
  reg  [1:0]   token_core;
  reg  [3:0]   token_slot;
  reg  [1:0]   token_status;
  reg          token_pop;
  reg  [63:0]  token_data;
  wire         token_clk;

  qm_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (tag_valid & tag_pop),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      token_valid <= 1'b0;
    else
      token_valid <= tag_valid;
  end

  always @(posedge clk) begin
    if (tag_valid) begin
      token_core <= tag_core;
      token_slot <= tag_slot;
      token_status <= tag_status;
      token_pop <= tag_pop;
    end
  end

  always @(posedge token_clk) begin
    token_data <= token_rdata;
  end

  // S6 LANE REGISTER
  wire         lane_clk;

  qm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (token_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= token_valid;
  end

  always @(posedge lane_clk) begin
    lane_core <= token_core;
    lane_slot <= token_slot;
    lane_status <= token_status;
    lane_token <= token_pop ? token_data : 64'b0;
  end

  assign busy = s0_valid | s1_valid | s2_valid | s3_valid | tag_valid | token_valid | lane_valid;

endmodule
