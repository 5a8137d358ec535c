# -----------------------------------------------------------------------------
# vmc_eco.toml : sign-off configuration of release 1.1, the ECO chip
# -----------------------------------------------------------------------------

include = ["signoff/vmc_chip.limits.toml", "signoff/vmc_common.toml"]
name    = "vmc_chip-$release"
design  = "build/eco/src/design.json"

# The ECO's build folder and the database judged
[vars]
release  = "1_1"
eco      = "build/eco/flow"
base     = "build/flow"
database = "6_final.odb"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/$database"
gds   = "$eco/6_final.gds"

# =============================================================================
# Corners: pad Liberty beside the kit's cells and SRAMs
# =============================================================================
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# =============================================================================
# Frozen release 1.0
# =============================================================================
# The ECO copies new gates into release 1.0's final database and routes only
# their nets. Every 1.0 cell keeps its place, and the clock tree, pins,
# outline and the grid on the top metals stay as they were.
# The cells in except are the gates that the patch leaves without a load and
# sweeps: the old drivers of the voter's pop outputs and of the IDCODE
# capture of dr_shift[28] and [29], with the gates that fed only them
# (build/eco/flow/5_6_eco_cells.txt lists them).
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopMetal2"]
except = ["u_core.u_port.u_voter._4535_", "u_core.u_port.u_voter._4536_", "u_core.u_port.u_voter._4537_",
          "u_core.u_port.u_voter._4538_", "u_core.u_port.u_voter._4539_", "u_core.u_port.u_voter._4540_",
          "u_core.u_tap._435_", "u_core.u_tap._436_"]
reason = "release 1.1 is a functional ECO on release 1.0's routed database; the excepted gates are those that the replaced cones of pop[0] to pop[2] and dr_shift[28] and [29] leave dead"

# =============================================================================
# ECO size
# =============================================================================
# From the patch before the run: 22 gates, at most 13 inverters for nets that
# the patch takes inverted, and a few antenna diodes; the dead cones hold
# 8 gates; 74 nets change pins, and the router may move some neighbours.
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300

# =============================================================================
# Hand-off views: committed copies against a fresh make eco-views
# =============================================================================
[[rebuilt]]
committed = "eco/views/*.lib"
built     = "build/eco/views/*.lib"

[[rebuilt]]
committed = "eco/views/vmc_chip.lef"
built     = "build/eco/views/vmc_chip.lef"

# =============================================================================
# Faults for the own checks
# =============================================================================
# As for release 1.0, on the ECO's final database and patched sources.
[[fault]]
name    = "unchained_flop"
build   = "env FAULT_DB=build/eco/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit tests/faults/unchain_flop.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit scripts/check_scan.tcl"
says    = "FAIL  every flop is on a chain"
needs   = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name    = "inverted_chain"
build   = "env FAULT_DB=build/eco/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit tests/faults/invert_chain.tcl"
command = "scripts/scan_shift_sim build/eco/flow/6_final.odb"
says    = "scan_shift_sim: FAIL (7 passed, 1 failed)"
needs   = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name    = "swapped_pads"
build   = "env FAULT_DB=build/eco/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit tests/faults/swap_pads.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit scripts/check_floorplan.tcl"
says    = "FAIL  86 pads, 2 on a wrong side"
needs   = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name    = "bond_pad_edge"
build   = "env FAULT_DB=build/eco/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit tests/faults/bond_pad_edge.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit scripts/check_floorplan.tcl"
says    = "FAIL  86 bond pads"
needs   = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name    = "top_metal_wire"
build   = "env FAULT_DB=build/eco/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit tests/faults/route_top_metal.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit scripts/check_routing_layers.tcl"
says    = "routed nets have wires above Metal5"
needs   = ["build/eco/flow/6_final.odb"]
release = true

[[fault]]
name    = "idle_toggle"
build   = "env FAULT_DB=build/eco/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/eco/flow/6_final.odb -exit tests/faults/idle_toggle.tcl"
command = "scripts/idle_power --database build/eco/flow/6_final.odb --spef build/eco/flow/6_final.spef --design build/eco/src/design.json --work build/idle_fault"
says    = "idle_power: FAIL"
needs   = ["build/eco/flow/6_final.odb", "build/eco/flow/6_final.spef"]
release = true

# The link's state register without reset: the RTL half of xprop_sim finds
# the ready pins unknown after reset.
[[fault]]
name    = "unreset_link_state"
patch   = "tests/faults/port_link_no_reset.patch"
build   = "make eco-src"
command = "scripts/xprop_sim --files build/eco/src/rtl/files.f --netlist none --work build/xprop_fault"
says    = "xprop_sim: rtl FAIL"
