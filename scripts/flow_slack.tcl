# -----------------------------------------------------------------------------
# flow_slack.tcl : the flow's own slack per mode and corner
# -----------------------------------------------------------------------------
#
# VMC_BUILD=build/flow VMC_MODE=func VMC_SLACK_JSON=build/flow/slack_func.json \
#     openroad -exit scripts/flow_slack.tcl

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set mode        $::env(VMC_MODE)
set constraints [file normalize [file join $flow_dir .. constraints]]
set ::env(VMC_CONSTRAINTS) $constraints

read_db $build_dir/6_final.odb
read_libraries
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
read_wires 6_final

# Sign-off's figure names, so that slack_table.py reads both alike
set figures {}
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    foreach {check kind} {setup max hold min} {
        set slack [sta::worst_slack -corner $corner -$kind]
        if {![string is double -strict $slack] || abs($slack) > 100.0} {
            puts "flow_slack: FAIL, no $check slack of $mode at $corner"
            exit 1
        }
        lappend figures "\"${check}_slack_${mode}_${name}_ns\": [format %.6f $slack]"
        puts [format "flow_slack %-8s %-5s %-5s %+.3f ns" $mode $corner $check $slack]
    }
}

set handle [open $::env(VMC_SLACK_JSON) w]
puts $handle "{\"figures\": {[join $figures {, }]}}"
close $handle
