// ----------------------------------------------------------------------------
// sync_jitter.sv : synchronizer models with metastability jitter
// ----------------------------------------------------------------------------
//
// Simulation-only stand-ins for rtl/sync_bit.sv and rtl/reset_sync.sv, used by
// scripts/cdc_jitter_sim in place of those two files. They keep the modules'
// names, ports and reset values.
//
// A first-stage flop whose input changed shortly before its clock edge may go
// metastable and resolve to either value. A zero-delay simulation always gives
// it the new one. Here, when the input's last change came less than a window
// before the edge, the flop takes the value from before that change one time in
// two, so the change arrives one destination cycle late, as it can on silicon.
// The next edge then takes it. Every synchronizer draws on its own, so bits of
// a multi-bit crossing that change at one source edge may land in different
// cycles.
//
// The window stands for the flop's metastability aperture, widened so that
// late resolutions happen often: the bench's clocks hold a nearly fixed phase
// to each other (25 ns against 3 x 8.333 ns), so a narrow window would catch the
// changes of a crossing either at every edge or at none. It is kept under the
// shortest source period (core_clk, 8.333 ns), so that only the changes of the
// latest source edge can be late; a wider window would mix values from several
// source edges, which silicon cannot.
//
// The reset synchronizer's first stage may likewise miss the first edge after
// the release of its asynchronous reset, when the release came within the
// window.
//
// Plusargs:
//   +cdc_jitter=0              turns the jitter off (the models then equal the RTL)
//   +cdc_jitter_window_ns=W    the window, 8 ns by default
//   +cdc_jitter_only=TEXT      jitters only the instances whose path contains TEXT
//   +cdc_jitter_always=1       every change inside the window resolves late, not one time in two
//
// At the end each instance prints one line for the script to add up:
//   CDC_JITTER <instance> <changes inside the window> <late resolutions>

package cdc_jitter_pkg;
  bit    settings_read = 0;
  bit    enabled       = 1;
  real   window_ns     = 8.0;
  string only          = "";
  bit    every_time    = 0;

  function automatic void read_settings();
    int value;
    if (settings_read) return;
    settings_read = 1;
    if ($value$plusargs("cdc_jitter=%d", value)) enabled = (value != 0);
    void'($value$plusargs("cdc_jitter_window_ns=%f", window_ns));
    void'($value$plusargs("cdc_jitter_only=%s", only));
    if ($value$plusargs("cdc_jitter_always=%d", value)) every_time = (value != 0);
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // Whether a change at change_time may still be unresolved at the edge
  function automatic bit in_window(realtime change_time);
    read_settings();
    return $realtime - change_time < window_ns;
  endfunction

  // Whether the instance at path resolves late this time
  function automatic bit resolves_late(string path);
    read_settings();
    if (!enabled || !contains(path, only)) return 0;
    if (every_time) return 1;
    return $urandom_range(1) == 1;
  endfunction
endpackage

module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic            stage_1;
  logic            stage_2;
  logic            current      = RESET_VALUE;
  logic            previous     = RESET_VALUE;
  realtime         changed_at   = -1.0e9;
  longint unsigned changes      = 0;
  longint unsigned late         = 0;
  string           path;

  initial path = $sformatf("%m");

  // The input's last change, and its value before it
  always @(data_in) begin
    if (data_in !== current) begin
      previous   = current;
      current    = data_in;
      changed_at = $realtime;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_2 <= stage_1;
      stage_1 <= data_in;
      if (cdc_jitter_pkg::in_window(changed_at) && previous !== data_in) begin
        changes <= changes + 1;
        if (cdc_jitter_pkg::resolves_late(path)) begin
          stage_1 <= previous;
          late    <= late + 1;
        end
      end
    end
  end

  assign data_out = stage_2;

  final $display("CDC_JITTER %m %0d %0d", changes, late);

endmodule

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic            stage_1;
  logic            stage_2;
  realtime         released_at = -1.0e9;
  longint unsigned changes     = 0;
  longint unsigned late        = 0;
  string           path;

  initial path = $sformatf("%m");

  always @(posedge async_rst_n) begin
    released_at = $realtime;
  end

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_2 <= stage_1;
      stage_1 <= 1'b1;
      if (!stage_1 && cdc_jitter_pkg::in_window(released_at)) begin
        changes <= changes + 1;
        if (cdc_jitter_pkg::resolves_late(path)) begin
          stage_1 <= 1'b0;
          late    <= late + 1;
        end
      end
    end
  end

  assign sync_rst_n = test_mode ? async_rst_n : stage_2;

  final $display("CDC_JITTER %m %0d %0d", changes, late);

endmodule
