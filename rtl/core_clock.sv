// ----------------------------------------------------------------------------
// core_clock.sv : core root clock gate and wake-up flags
// ----------------------------------------------------------------------------

module core_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk,

  input  logic request_waiting,
  input  logic link_change,
  input  logic busy,

  input  logic step_tick,
  input  logic step_taken,
  output logic step_pending,

  input  logic interval_tick,
  output logic interval_pending,

  input  logic mbist_start,
  output logic mbist_pending
);

  logic gate_enable;

  // --------------------------------------------------------------------------
  // Pending flags
  // --------------------------------------------------------------------------

  // Each flag opens the gate for at least one edge. The gated logic takes the
  // flag on that edge, so the flag clears whenever the gate was open, except
  // the scrub step, which waits for its read grant.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending     <= 1'b0;
      interval_pending <= 1'b0;
      mbist_pending    <= 1'b0;
    end else begin
      step_pending     <= step_tick | (step_pending & ~(step_taken & gate_enable));
      interval_pending <= interval_tick | (interval_pending & ~gate_enable);
      mbist_pending    <= mbist_start | (mbist_pending & ~gate_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Root gate
  // --------------------------------------------------------------------------

  // The request FIFO flag is its synchronized write pointer itself, compared
  // without a further flop to keep a core cycle off the read latency.
  assign gate_enable = request_waiting
                     | link_change
                     | busy
                     | step_pending
                     | interval_pending
                     | mbist_pending;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
