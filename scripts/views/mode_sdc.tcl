# -----------------------------------------------------------------------------
# mode_sdc.tcl : one mode's constraints as the final netlist reads them
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set mode $::env(VMC_MODE)
set sdc  $root_dir/constraints/$mode.sdc

read_db $::env(VMC_DB)
read_corner slow_1p08V_125C

# The trees are built, so common.sdc propagates the clocks.
set ::clock_tree_built 1
tee -variable messages "read_sdc $sdc"
set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
if {[llength $unmatched]} {
    error "[expr {[llength $unmatched] / 2}] names in $sdc match nothing in the final netlist"
}

write_sdc -no_timestamp $::env(VMC_VIEW)
