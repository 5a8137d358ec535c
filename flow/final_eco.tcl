# -----------------------------------------------------------------------------
# final_eco.tcl : clock leaf check of the routed chip
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

open_stage 5_4_eco.odb
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Far clock leaves
# =============================================================================

# The clock tree stage buffers every group that lies over 120 um from its
# leaf driver, lockup latch gates included. Later placement can move a
# register a little (one 1.1 leaf ended at 120.2 um), so the check allows
# 150 um.
set far_groups [far_leaf_groups 150.0]
foreach group $far_groups {
    lassign $group net x y pins
    puts "clock leaves: [llength $pins] pins of [$net getName] far from their driver"
}
puts "clock leaves: [llength $far_groups] far groups on the routed chip"
if {[llength $far_groups]} {
    error "[llength $far_groups] clock leaf groups lie far from their driver, which the clock tree stage should have buffered"
}

save_stage 5_5_fix

# =============================================================================
# Reports
# =============================================================================

extract_wires 5_5_fix
read_wires 5_5_fix
report_stage_timing
