// ----------------------------------------------------------------------------
// vmc_tap_driver.sv : IEEE 1149.1 TAP driver for the test port
// ----------------------------------------------------------------------------
module vmc_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);
  import vmc_scoreboard::*;

  // TMS and TDI change a little after the falling edge; TDO is read on the rising edge.
  localparam real SETTLE_NS = 2.0;

  bit in_reset_state = 1;
  bit aborted        = 0;
  bit tdo_checked    = 0;

  // port cycle of the last falling edge in an Update state
  longint update_fall_cycle = -1;

  initial begin
    tms    = 1'b1;
    tdi    = 1'b0;
    trst_n = 1'b0;
  end

  // ==========================================================================
  // One TAP clock
  // ==========================================================================
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value, input bit from_update = 0);
    @(negedge tck);
    if (from_update) update_fall_cycle = port_cycle;
    #(SETTLE_NS);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (trst_n !== 1'b1) aborted = 1;
  endtask

  task automatic leave_reset();
    logic ignored;
    if (in_reset_state) begin
      step(1'b0, 1'b0, ignored);
      in_reset_state = 0;
    end
  endtask

  task automatic reset_by_tms();
    logic ignored;
    repeat (5) step(1'b1, 1'b0, ignored);
    in_reset_state = 1;
  endtask

  // The TAP reset synchronizer holds the controller two more clocks after trst_n rises, so
  // TMS stays low from the first clock for three clocks, which lands in Run-Test/Idle either way.
  task automatic assert_trst(int cycles);
    logic ignored;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    #(SETTLE_NS);
    tms = 1'b0;
    trst_n = 1'b1;
    @(posedge tck);
    repeat (2) step(1'b0, 1'b0, ignored);
    in_reset_state = 0;
  endtask

  // ==========================================================================
  // Scans, from and back to Run-Test/Idle
  // ==========================================================================
  // With pause_at inside the register, the scan leaves Shift after that bit through Exit1, two
  // clocks of Pause and Exit2, and goes on shifting.
  task automatic scan(input bit instruction, input logic [31:0] value, input int length, input int pause_at,
                      output logic [31:0] captured);
    logic bit_out;
    logic ignored;
    aborted  = 0;
    captured = '0;
    leave_reset();
    step(1'b1, 1'b0, bit_out);
    if (instruction) step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at, value[i], bit_out);
      captured[i] = bit_out;
      if (aborted) break;
      if (i == pause_at && i != length - 1) begin
        step(1'b0, 1'b0, ignored);
        step(1'b0, 1'b0, ignored);
        step(1'b1, 1'b0, ignored);
        step(1'b0, 1'b0, ignored);
      end
    end
    if (!aborted) step(1'b1, 1'b0, bit_out);
    if (!aborted) step(1'b0, 1'b0, bit_out, 1);
    if (aborted) in_reset_state = 1;
  endtask

  // ==========================================================================
  // TDO moves only on the falling edge
  // ==========================================================================
  always @(tdo) begin
    if (tdo_checked && trst_n === 1'b1 && tck !== 1'b0) fail("tdo changed while tck was high");
  end

endmodule
