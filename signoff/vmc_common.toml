# -----------------------------------------------------------------------------
# vmc_common.toml : macros, modes, pin budgets and crossings of vmc_chip
# -----------------------------------------------------------------------------

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/jtag.sdc"]

# =============================================================================
# Pin budgets beyond the locked processor ports
# =============================================================================
# A board buffer drives every input pad, clocks included.
[[timing.port]]
name   = "*"
driver = "sg13g2_buf_8"

# The tester drives the processor pins in scan modes with the board's budgets.
[[timing.port]]
name      = ["pa_*", "pb_*", "pc_*"]
modes     = ["shift", "capture"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 13.0]
load_ff   = 10000.0

# TAP pins against tck; tdo leaves on the falling edge.
[[timing.port]]
name     = ["tms", "tdi"]
input_ns = [2.0, 20.0]

[[timing.port]]
name      = ["tdo"]
output_ns = [0.0, 10.0]
load_ff   = 10000.0

# err_irq is an asynchronous level with a set_max_delay bound.
[[timing.port]]
name    = ["err_irq"]
load_ff = 10000.0

# The 10 pF board load lies beyond the output pads' own capacitance and slew
# limits but inside their delay tables.
[[timing.macro_pin]]
name   = ["pad_pa_rsp_*/pad", "pad_pb_rsp_*/pad", "pad_pc_rsp_*/pad", "pad_pa_rdy/pad", "pad_pb_rdy/pad",
          "pad_pc_rdy/pad", "pad_tdo/pad", "pad_err_irq/pad"]
reason = "the specification's 10 pF board load on every output pin, inside the 16 mA pad's delay tables (up to 15 pF)"

# =============================================================================
# Scan inserted after synthesis
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the flow; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.link_ack", "u_core.mbist_active", "u_core.u_mbist.done", "u_core.u_mbist.busy", "u_core.u_mbist_start_sync.toggle",
          "u_core.u_port.u_link.link_down",
          "u_core.u_req_fifo.read_gray", "u_core.u_req_fifo.write_gray", "u_core.u_rsp_fifo.read_gray",
          "u_core.u_rsp_fifo.write_gray", "u_core.u_tap.domain_reset"]
reason = "Gray pointers, the link handshake, MBIST start, running and done, and the reset bits, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_req_fifo.read_binary[2]", "u_core.u_req_fifo.write_binary[2]",
          "u_core.u_rsp_fifo.read_binary[2]", "u_core.u_rsp_fifo.write_binary[2]"]
reason = "top bit of each Gray pointer, which equals the binary pointer's top bit and shares its flop after synthesis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_core_reset.stage_2"]
modes  = ["func", "mbist", "jtag"]
reason = "the core's synchronized reset, read in the port domain as core_alive through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["pa_rsp_data[0]", "pa_rsp_data[2]"]
modes  = ["capture"]
reason = "in capture the scan-out pins show chain ends, and the tester strobes them only while shifting; of the eight (pa_rsp_data and pb_rsp_data, bits 3 to 0) only pa_rsp_data[0] and pa_rsp_data[2] end a chain on core_clk (chains 0 and 2 of the stitch), the other six end on port_clk, the pins' own clock; the entry stands ahead of the FIFO words, since chain 0 ends on a response FIFO word; the stitch places the chain ends, so a layout that moves one onto another pin fails this check instead of being waived"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_req_fifo.g_entry[*].word", "u_core.u_rsp_fifo.g_entry[*].word"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mbist.fail_mask", "u_core.u_mbist.first_macro", "u_core.u_mbist.first_row"]
reason = "MBIST results are held once done is set and captured by the TAP only after done is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tap.mbist_inject", "u_core.u_tap.mbist_inject_macro", "u_core.u_tap.mbist_inject_row"]
reason = "inject fields are held in the TAP update register and taken by the engine on the synchronized start toggle"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_mbist_start_sync.toggle",
          "u_core.u_port.u_link.core_reset_request", "u_core.u_port.u_link.port_reset_request",
          "u_core.u_port.u_link.u_tap_core_sync.*", "u_core.u_port.u_link.u_tap_port_sync.*"]
modes  = ["func", "mbist", "jtag"]
reason = "flops reset by the pin alone, so that a domain reset leaves them as they are; at the release their inputs come from logic still held in reset (reset requests) or they are synchronizers whose second stage takes a late release (TAP domain reset bits); the MBIST start toggle can only change on a start that the TAP issues in the same tck cycle as the release"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "trst_n", "u_core.u_port.u_link.core_reset_request"]
modes  = ["func", "mbist", "jtag"]
reason = "chip, TAP and core domain resets, asserted asynchronously and released through reset synchronizers; the port domain's own reset request stays inside port_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so rst_n reaches every flop; the tester releases it with the clocks stopped"
