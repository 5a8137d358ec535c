# -----------------------------------------------------------------------------
# eco_timing.tcl : one mode and corner on sign-off's parasitics
# -----------------------------------------------------------------------------

source $::env(VMC_ROOT)/scripts/views/common.tcl

set mode   $::env(VMC_MODE)
set corner $::env(VMC_CORNER)
set check  [expr {[string match slow* $corner] ? "max" : "min"}]

read_db $::env(VMC_DB)
read_corner $corner
read_spef $::env(VMC_SPEF)
set ::clock_tree_built 1
read_sdc $root_dir/constraints/$mode.sdc

# =============================================================================
# Whole chip and the patched logic
# =============================================================================

# The patch's cells are named eco_*; paths through them are the ones that
# the change can have broken.
set patch_pins [get_pins -hierarchical */eco_*/*]
if {![llength $patch_pins]} {
    error "eco timing: no pin of a patch cell found"
}

set worst [sta::worst_slack_cmd $check]
set patch_paths [find_timing_paths -through $patch_pins -path_delay $check -group_path_count 1]
if {![llength $patch_paths]} {
    error "eco timing: no $check path through the patch in $mode at $corner"
}
set patch_worst [get_property [lindex $patch_paths 0] slack]

puts "eco timing: $mode $corner $check worst [format %.3f $worst] ns, through the patch [format %.3f $patch_worst] ns"
report_checks -through $patch_pins -path_delay $check -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 3

set result [open $::env(VMC_RESULT) w]
puts $result [list $mode $corner $check $worst $patch_worst]
close $result
