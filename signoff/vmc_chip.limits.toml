# vmc_chip: the specification's limits for the flat chip (pads, core, eight SRAMs)

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000                       # ceiling, twice the requested 30,000 instances

# corners of the requirements: setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# static IR drop: 2% per rail at 1.25 times the MBIST power, so 1.6% at the MBIST power itself
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=mbist"

# signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# clocks: scan shift runs every clock pad at 20 MHz, other modes at the functional periods
[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 50.0

[[timing.clock]]
name           = "core_clk"
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "port_clk"
period_ns      = 25.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = "tck"
period_ns      = 50.0
uncertainty_ns = [0.05, 1.0]

# processor ports: system-synchronous to port_clk, at the pin, 10 pF board load
[[timing.port]]
name      = ["pa_*", "pb_*", "pc_*"]
modes     = ["func", "mbist", "jtag"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 13.0]
load_ff   = 10000.0
against   = "pin"

# throughput: no port held off with all ports streaming and the scrubber at its fastest
[[goal]]
figure = "bench_holdoff_cycles"
max    = 0

# read latency without contention, last request byte to first response byte
[[goal]]
figure = "bench_read_latency_port_cycles"
max    = 12

# March C- on all eight macros
[[goal]]
figure = "bench_mbist_core_cycles"
max    = 6000

# die, fixed at RTL freeze: the smallest square ring of 22 pad slots a side at
# the 80 um pad pitch with 180 um corners, bond pads outside the pads, and the
# kit's seal ring with its recommended pad-to-seal spacing (Pad.dR, 25 um),
# which comes to 2,378.53 um a side; bound at 2,380 x 2,380 um
[[goal]]
figure = "die_area_um2"
max    = 5664400
