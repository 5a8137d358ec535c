# -----------------------------------------------------------------------------
# global_route.tcl : global routing, repair on its parasitics, antennas
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

open_stage 4_1_cts.odb
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Routing resources
# =============================================================================

# Metal2 carries most pin access and Metal3 the rest, so both keep more room
# for the detailed router. Detailed routing took half the time this way.
set layer_adjustments {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# First route
# =============================================================================

pin_access
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# =============================================================================
# Repair on routed parasitics and antennas
# =============================================================================

proc reroute_moved {} {
    global_route -start_incremental
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    global_route -end_incremental -congestion_report_file $::build_dir/5_1_congestion_repair.rpt
    estimate_parasitics -global_routing
}

# The SRAM inputs allow 0.60 ns of slew at the slow corner but 0.48 ns at
# the typical one, which this session does not load, hence the margins.
repair_design -slew_margin 20 -cap_margin 20
reroute_moved

repair_timing -setup -setup_margin 0.30 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
reroute_moved

# Hold delay cells are weak drivers on what can be long SRAM input wires.
repair_design -slew_margin 20 -cap_margin 20
reroute_moved

# Diodes beside the hard blocks' pins and the gates that the blocks drive,
# after the last buffer has gone in (see add_block_diodes in common.tcl)
global_route -start_incremental
add_block_diodes grt
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_diodes.rpt
estimate_parasitics -global_routing

# Antennas come last. Any timing repair after the diodes stops with
# EST-0104 in this OpenROAD, so what they cost is left to the ECO stage,
# which times the extracted wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build_dir/5_1_antennas.rpt
check_block_diodes

global_connect
check_supplies
check_macros

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
report_stage_timing
report_design_area

save_stage 5_1_grt
