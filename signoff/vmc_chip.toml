# -----------------------------------------------------------------------------
# vmc_chip.toml : sign-off configuration of the flat chip
# -----------------------------------------------------------------------------

include = ["signoff/vmc_chip.limits.toml", "signoff/vmc_common.toml"]
design  = "design.json"

# The flow's build folder and the database judged; CI names the detail-placed
# one (-D database=3_3_detail.odb) to measure the die with the bench's goals.
[vars]
flow     = "build/flow"
database = "6_final.odb"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/$database"
gds   = "$flow/6_final.gds"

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
# Release 1.2 goals
# =============================================================================
# Sign-off's power of the MBIST workload stays at or below release 1.1's
# 32.33 mW (run H, the release run of commit 54963cd).
[[goal]]
figure = "power_mw"
max    = 32.33

# =============================================================================
# Hand-off views: committed copies against a fresh make views
# =============================================================================
# The models may differ by 1% or 0.5 ps; the abstract must match word for word.
[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/vmc_chip.lef"
built     = "build/views/vmc_chip.lef"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

[[rebuilt]]
committed = "views/vmc_chip_pads.csv"
built     = "build/views/vmc_chip_pads.csv"

# =============================================================================
# Faults for the own checks
# =============================================================================
# The layout faults damage the copy's build/flow/6_final.odb in place, and
# the check then reads it as make signoff does.
[[fault]]
name    = "unchained_flop"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/unchain_flop.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit scripts/check_scan.tcl"
says    = "FAIL  every flop is on a chain"
needs   = ["build/flow/6_final.odb"]
release = true

[[fault]]
name    = "inverted_chain"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/invert_chain.tcl"
command = "scripts/scan_shift_sim build/flow/6_final.odb"
says    = "scan_shift_sim: FAIL (7 passed, 1 failed)"
needs   = ["build/flow/6_final.odb"]
release = true

[[fault]]
name    = "reordered_chain"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/reorder_chain.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit scripts/check_scan.tcl"
says    = "FAIL  chain 3: placement order, hop"
needs   = ["build/flow/6_final.odb"]
release = true

[[fault]]
name    = "swapped_pads"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/swap_pads.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit scripts/check_floorplan.tcl"
says    = "FAIL  86 pads, 2 on a wrong side"
needs   = ["build/flow/6_final.odb"]
release = true

[[fault]]
name    = "bond_pad_edge"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/bond_pad_edge.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit scripts/check_floorplan.tcl"
says    = "FAIL  86 bond pads"
needs   = ["build/flow/6_final.odb"]
release = true

# An SRAM pin's antenna diode taken out of its hole in the halo's blockage
[[fault]]
name    = "halo_hole"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/halo_hole.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit scripts/check_floorplan.tcl"
says    = "not fully blocked"
needs   = ["build/flow/6_final.odb"]
release = true

[[fault]]
name    = "top_metal_wire"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/route_top_metal.tcl"
command = "openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit scripts/check_routing_layers.tcl"
says    = "routed nets have wires above Metal5"
needs   = ["build/flow/6_final.odb"]
release = true

[[fault]]
name    = "idle_toggle"
build   = "env FAULT_DB=build/flow/6_final.odb openroad -no_init -no_splash -threads 1 -db build/flow/6_final.odb -exit tests/faults/idle_toggle.tcl"
command = "scripts/idle_power --database build/flow/6_final.odb --spef build/flow/6_final.spef --work build/idle_fault"
says    = "idle_power: FAIL"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

# The link's state register without reset: the RTL half of xprop_sim finds
# the ready pins unknown after reset.
[[fault]]
name    = "unreset_link_state"
patch   = "tests/faults/port_link_no_reset.patch"
command = "scripts/xprop_sim --netlist none --work build/xprop_fault"
says    = "xprop_sim: rtl FAIL"
