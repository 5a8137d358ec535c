# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and antenna repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 5_1_grt.odb
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# =============================================================================
# Routing
# =============================================================================

# Metal1 stays closed to the detailed router. The SRAM abstracts leave part
# of their Metal1 unobstructed at the pin edge, and wires there touched it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
route_and_check $build_dir/5_2_route_drc.rpt \
    -output_maze            $build_dir/5_2_maze.log \
    -droute_end_iter        64 \
    -drc_report_iter_step   8 \
    -verbose                1
check_antennas -report_file $build_dir/5_2_antennas.rpt

global_connect
check_supplies
check_placement -verbose
report_design_area

save_stage 5_2_route

# =============================================================================
# Extracted wires for the ECO
# =============================================================================

# Extraction comes after the save, because it leaves wires that the router
# can no longer read.
extract_wires 5_2_route
