// -----------------------------------------------------------------------------
// wiq_tap.sv  IEEE 1149.1 test access port with BIST status and start registers
// -----------------------------------------------------------------------------

module wiq_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,

  output logic        bist_start_level,
  input  logic        clk_done,
  input  logic [27:0] clk_fail
);

  // ---------------------------------------------------------------------------
  // Instructions and identification
  // ---------------------------------------------------------------------------

  // Every code other than IDCODE, MBIST and MBIST_START selects BYPASS. MBIST
  // reads the BIST status only; MBIST_START alone writes the start level.
  localparam logic [3:0]  INSTRUCTION_IDCODE      = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST       = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_MBIST_START = 4'b1001;
  localparam logic [3:0]  INSTRUCTION_CAPTURE     = 4'b0001;
  // Version field (bits 31:28) 4: release 3.0 (1: 1.0, 2: 1.1, 3: 2.0)
  localparam logic [31:0] IDCODE_VALUE            = 32'h4575_1001;

  typedef enum logic [3:0] {
    STATE_EXIT2_DR         = 4'h0,
    STATE_EXIT1_DR         = 4'h1,
    STATE_SHIFT_DR         = 4'h2,
    STATE_PAUSE_DR         = 4'h3,
    STATE_SELECT_IR_SCAN   = 4'h4,
    STATE_UPDATE_DR        = 4'h5,
    STATE_CAPTURE_DR       = 4'h6,
    STATE_SELECT_DR_SCAN   = 4'h7,
    STATE_EXIT2_IR         = 4'h8,
    STATE_EXIT1_IR         = 4'h9,
    STATE_SHIFT_IR         = 4'hA,
    STATE_PAUSE_IR         = 4'hB,
    STATE_RUN_TEST_IDLE    = 4'hC,
    STATE_UPDATE_IR        = 4'hD,
    STATE_CAPTURE_IR       = 4'hE,
    STATE_TEST_LOGIC_RESET = 4'hF
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic        select_idcode;
  logic        select_mbist;
  logic        select_mbist_start;
  logic        done_sync;
  logic [27:0] fail_qualified;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
      STATE_TEST_LOGIC_RESET: next_state = tms ? STATE_TEST_LOGIC_RESET : STATE_RUN_TEST_IDLE;
      STATE_RUN_TEST_IDLE:    next_state = tms ? STATE_SELECT_DR_SCAN   : STATE_RUN_TEST_IDLE;
      STATE_SELECT_DR_SCAN:   next_state = tms ? STATE_SELECT_IR_SCAN   : STATE_CAPTURE_DR;
      STATE_CAPTURE_DR:       next_state = tms ? STATE_EXIT1_DR         : STATE_SHIFT_DR;
      STATE_SHIFT_DR:         next_state = tms ? STATE_EXIT1_DR         : STATE_SHIFT_DR;
      STATE_EXIT1_DR:         next_state = tms ? STATE_UPDATE_DR        : STATE_PAUSE_DR;
      STATE_PAUSE_DR:         next_state = tms ? STATE_EXIT2_DR         : STATE_PAUSE_DR;
      STATE_EXIT2_DR:         next_state = tms ? STATE_UPDATE_DR        : STATE_SHIFT_DR;
      STATE_UPDATE_DR:        next_state = tms ? STATE_SELECT_DR_SCAN   : STATE_RUN_TEST_IDLE;
      STATE_SELECT_IR_SCAN:   next_state = tms ? STATE_TEST_LOGIC_RESET : STATE_CAPTURE_IR;
      STATE_CAPTURE_IR:       next_state = tms ? STATE_EXIT1_IR         : STATE_SHIFT_IR;
      STATE_SHIFT_IR:         next_state = tms ? STATE_EXIT1_IR         : STATE_SHIFT_IR;
      STATE_EXIT1_IR:         next_state = tms ? STATE_UPDATE_IR        : STATE_PAUSE_IR;
      STATE_PAUSE_IR:         next_state = tms ? STATE_EXIT2_IR         : STATE_PAUSE_IR;
      STATE_EXIT2_IR:         next_state = tms ? STATE_UPDATE_IR        : STATE_SHIFT_IR;
      STATE_UPDATE_IR:        next_state = tms ? STATE_SELECT_DR_SCAN   : STATE_RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= STATE_TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
    end else if (state == STATE_TEST_LOGIC_RESET || state == STATE_CAPTURE_IR) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
    end else if (state == STATE_SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update stage on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == STATE_TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == STATE_UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = (instruction == INSTRUCTION_IDCODE);
  assign select_mbist       = (instruction == INSTRUCTION_MBIST);
  assign select_mbist_start = (instruction == INSTRUCTION_MBIST_START);

  // ---------------------------------------------------------------------------
  // BIST status crossing
  // ---------------------------------------------------------------------------

  wiq_sync u_done_sync (
    .clk      (tck),
    .async_in (clk_done),
    .sync_out (done_sync)
  );

  // The fail bits are static once done is set, so the synchronized done qualifies them.
  assign fail_qualified = done_sync ? clk_fail : '0;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // IDCODE, MBIST, MBIST_START and BYPASS share one shift register that ends
  // at bit 0. MBIST_START is one bit long, like BYPASS, and captures the
  // current start level, so that an access that shifts nothing rewrites it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == STATE_TEST_LOGIC_RESET) begin
      data_shift <= '0;
    end else if (state == STATE_CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE_VALUE;
      end else if (select_mbist) begin
        data_shift <= {3'b000, fail_qualified, done_sync};
      end else if (select_mbist_start) begin
        data_shift <= {31'd0, bist_start_level};
      end else begin
        data_shift <= '0;
      end
    end else if (state == STATE_SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_mbist) begin
        data_shift <= {3'b000, tdi, data_shift[28:1]};
      end else begin
        data_shift <= {31'd0, tdi};
      end
    end
  end

  // BIST start, update stage on the falling edge, written only under
  // MBIST_START: a status read of any length leaves it as it was.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_level <= 1'b0;
    end else if (state == STATE_TEST_LOGIC_RESET) begin
      bist_start_level <= 1'b0;
    end else if (state == STATE_UPDATE_DR && select_mbist_start) begin
      bist_start_level <= data_shift[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Test data output
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo        <= 1'b0;
      tdo_enable <= 1'b0;
    end else if (state == STATE_SHIFT_IR) begin
      tdo        <= instruction_shift[0];
      tdo_enable <= 1'b1;
    end else if (state == STATE_SHIFT_DR) begin
      tdo        <= data_shift[0];
      tdo_enable <= 1'b1;
    end else begin
      tdo        <= 1'b0;
      tdo_enable <= 1'b0;
    end
  end

endmodule
