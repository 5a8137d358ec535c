// ----------------------------------------------------------------------------
// jtag_tap.sv : IEEE 1149.1 TAP with MBIST and reset registers
// ----------------------------------------------------------------------------

module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       mbist_start,
  output logic       mbist_inject,
  output logic [2:0] mbist_inject_macro,
  output logic [8:0] mbist_inject_row,
  output logic [1:0] domain_reset,

  input  logic       mbist_done,
  input  logic       mbist_running,
  input  logic       mbist_fail,
  input  logic [7:0] mbist_fail_mask,
  input  logic [2:0] mbist_first_macro,
  input  logic [8:0] mbist_first_row
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_DOMAIN_RESET = 4'b1010;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  // version 6 (release 1.5), part 0x0564, manufacturer 0
  localparam logic [31:0] IDCODE_VALUE    = 32'h6056_4001;

  tap_state_t  state;
  tap_state_t  state_next;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] status_word;

  logic        done_sync;
  logic        running_sync;
  logic        done_seen;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR        : state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR        : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status from the core domain
  // --------------------------------------------------------------------------

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (mbist_done),
    .data_out (done_sync)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (mbist_running),
    .data_out (running_sync)
  );

  // The result fields are read only behind the synchronized done flag, and
  // done is masked while running because the two flags cross separately.
  assign done_seen = done_sync & ~running_sync;

  always_comb begin
    status_word     = '0;
    status_word[0]  = done_seen;
    status_word[22] = running_sync;
    if (done_seen) begin
      status_word[1]     = mbist_fail;
      status_word[9:2]   = mbist_fail_mask;
      status_word[12:10] = mbist_first_macro;
      status_word[21:13] = mbist_first_row;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // Shift toward bit 0 and enter tdi at the top of the selected length
  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (instruction)
      IR_IDCODE       : dr_shifted[31] = tdi;
      IR_MBIST_STATUS : dr_shifted[31] = tdi;
      IR_MBIST_CTRL   : dr_shifted[15] = tdi;
      IR_DOMAIN_RESET : dr_shifted[1]  = tdi;
      default         : dr_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE       : dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS : dr_shift <= status_word;
        IR_MBIST_CTRL   : dr_shift <= {18'b0, mbist_inject_row, mbist_inject_macro, mbist_inject, 1'b0};
        IR_DOMAIN_RESET : dr_shift <= {30'b0, domain_reset};
        default         : dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // Update registers
  // --------------------------------------------------------------------------

  // Parallel outputs change on the falling edge in Update-DR, as IEEE 1149.1
  // asks, half a tck period ahead of the edge that leaves the state. Test-Logic-
  // Reset releases the test functions as trst_n does.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_inject       <= 1'b0;
      mbist_inject_macro <= '0;
      mbist_inject_row   <= '0;
      domain_reset       <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_inject       <= 1'b0;
      mbist_inject_macro <= '0;
      mbist_inject_row   <= '0;
      domain_reset       <= '0;
    end else if (state == UPDATE_DR) begin
      if (instruction == IR_MBIST_CTRL) begin
        mbist_inject       <= dr_shift[1];
        mbist_inject_macro <= dr_shift[4:2];
        mbist_inject_row   <= dr_shift[13:5];
      end
      if (instruction == IR_DOMAIN_RESET) begin
        domain_reset <= dr_shift[1:0];
      end
    end
  end

  // Start pulse, one tck cycle in Update-DR, taken by a falling-edge toggle
  assign mbist_start = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0];

  // --------------------------------------------------------------------------
  // TDO on the falling edge
  // --------------------------------------------------------------------------

  // Outside the shift states tdo rests high, as a released line with a
  // pull-up would, because the pad has no output enable.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b1;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b1;
    end
  end

endmodule
