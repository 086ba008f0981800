// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST register.

module qm_tap (
  input  wire tck,
  input  wire trst_n,
  input  wire tms,
  input  wire tdi,
  output wire tdo,
  output wire bist_run,
  input  wire bist_busy,                         // clk domain
  input  wire bist_done,                         // clk domain
  input  wire bist_fail                          // clk domain
);

  // CONTROLLER STATES
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  // INSTRUCTIONS
  localparam [3:0]  IDCODE       = 4'b0001;
  localparam [3:0]  MBIST        = 4'b1000;
  localparam [3:0]  IR_CAPTURE   = 4'b0001;
  localparam [31:0] IDCODE_VALUE = 32'h0514_D001;

  (* fsm_encoding = "none" *) reg [3:0] state;  // four asynchronous-reset flops, not sixteen
  reg  [3:0]  state_next;
  reg  [3:0]  ir_shift;
  reg  [3:0]  ir;
  reg         run;
  reg  [31:0] dr_shift;
  reg         tdo_q;

  wire        select_idcode;
  wire        select_mbist;
  wire        select_bypass;
  wire [31:0] dr_capture;
  wire [31:0] dr_shifted;
  wire        busy_sync;
  wire        done_sync;
  wire        fail_sync;

  // CONTROLLER
  always @* begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // Controller, instruction and run bit clear asynchronously on trst_n, so they use the kit's
  // asynchronous-reset flip-flop and stay off the scan chains.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction and the run bit load at the rising edge that leaves the update state.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  assign select_idcode = (ir == IDCODE);
  assign select_mbist  = (ir == MBIST);
  assign select_bypass = ~select_idcode & ~select_mbist;

  // STATUS SYNCHRONIZERS
  qm_sync u_busy_sync (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_sync)
  );

  qm_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  qm_sync u_fail_sync (
    .clk (tck),
    .d   (bist_fail),
    .q   (fail_sync)
  );

  // DATA REGISTERS
  // One shift register serves all three, with IDCODE on 32 bits, MBIST on the low 4 and BYPASS on bit 0.
  assign dr_capture = select_idcode ? IDCODE_VALUE : (select_mbist ? {28'd0, fail_sync, done_sync, busy_sync, run} : 32'd0);

  assign dr_shifted[31]   = select_idcode & tdi;
  assign dr_shifted[30:4] = dr_shift[31:5];
  assign dr_shifted[3]    = select_mbist ? tdi : dr_shift[4];
  assign dr_shifted[2:1]  = dr_shift[3:2];
  assign dr_shifted[0]    = select_bypass ? tdi : dr_shift[1];

  always @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // RUN BIT
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      run <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      run <= 1'b0;
    else if (state == UPDATE_DR && select_mbist)
      run <= dr_shift[0];
  end

  assign bist_run = run;

  // TEST DATA OUT, FALLING EDGE
  // Cleared asynchronously on trst_n like the controller, so tdo is 0 from trst_n falling until
  // the first falling edge of tck in Shift-IR or Shift-DR, whether or not tck runs in between.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_q <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_q <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_q <= dr_shift[0];
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;

endmodule
