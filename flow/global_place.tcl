# -----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 2_5_pdn.odb
read_constraints
check_macros
check_supplies

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# =============================================================================
# Ungated core branch beside the core_clk pad
# =============================================================================

# The registers and gates on the free core_clk net are fixed in a block just
# above the pad, with the root gate in the middle of the first row, so that
# the clock tree that runs while idle stays a few buffers long. Left to the
# placer, they spread over 800 um of the core, and their tree took a third of
# the idle power.
set block      [ord::get_db_block]
set core_pad   [pad_of_port core_clk]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set centre     [dbu [lindex [above_pad $core_pad] 0]]
set half_width [dbu $free_block_width]
set half_width [expr {$half_width / 2}]

set root_gate  ""
set free_cells {}
foreach iterm [[core_side_net $core_pad] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
        continue
    }
    if {[string match *u_root_gate* [$inst getName]]} {
        set root_gate $inst
    } else {
        lappend free_cells $inst
    }
}
if {$root_gate eq ""} {
    error "no root gate on [[core_side_net $core_pad] getName]"
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $centre - $half_width && [$box xMax] >= $centre + $half_width} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

proc fix_in_row {inst row x} {
    set box [$row getBBox]
    set x [expr {$x - ($x - [$box xMin]) % $::site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation 0 0
    set cell [$inst getBBox]
    $inst setLocation [expr {$x - [$cell xMin]}] [expr {[$box yMin] - [$cell yMin]}]
    $inst setPlacementStatus FIRM
}

fix_in_row $root_gate [lindex $rows 0] $centre
set row_index 1
set x [expr {$centre - $half_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free_cells] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $centre + $half_width} {
        incr row_index
        set x [expr {$centre - $half_width}]
    }
    fix_in_row $inst [lindex $rows $row_index] $x
    set x [expr {$x + $width + 2 * $site_width}]
}
puts "free branch: root gate and [llength $free_cells] cells fixed in [expr {$row_index + 1}] rows above [$core_pad getName]"

# =============================================================================
# Copy clock gates beside the port_clk pad
# =============================================================================

# The three copy gates sit side by side on the first row above the port_clk
# pad, so that the part of the port tree that runs while the links are quiet
# ends there and at the few free port registers.
set port_pad    [pad_of_port port_clk]
set copy_gates  {}
foreach iterm [[core_side_net $port_pad] getITerms] {
    set inst [$iterm getInst]
    if {[string match *u_copy_gate_* [$inst getName]]} {
        lappend copy_gates $inst
    }
}
if {[llength $copy_gates] != 3} {
    error "[llength $copy_gates] copy gates hang on [[core_side_net $port_pad] getName], three expected"
}

set copy_rows {}
set port_centre [dbu [lindex [above_pad $port_pad] 0]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $port_centre - $half_width && [$box xMax] >= $port_centre + $half_width} {
        lappend copy_rows [list [$box yMin] $row]
    }
}
set copy_row [lindex [lsort -integer -index 0 $copy_rows] 0 1]
set gate_width [[[lindex $copy_gates 0] getMaster] getWidth]
set x [expr {$port_centre - 3 * ($gate_width + 2 * $site_width) / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copy_gates] {
    fix_in_row $inst $copy_row $x
    set x [expr {$x + $gate_width + 2 * $site_width}]
}
puts "copy gates: [join [lmap inst $copy_gates {$inst getName}] {, }] fixed above [$port_pad getName]"

# =============================================================================
# Global placement
# =============================================================================

# The die is pad-limited and the core several times larger than the logic.
# A high target density keeps the cells in compact clusters around the
# centre band and their pads instead of spreading them over the whole core,
# which keeps the clock tree's wire, and with it the idle power, short.
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
    -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

if {[info exists ::env(VMC_STITCH_TCL)] && $::env(VMC_STITCH_TCL) ne ""} {
    source $::env(VMC_STITCH_TCL)
}

# =============================================================================
# Buffers left without loads
# =============================================================================

# Stitching moves scan inputs off the nets that placement's repair had
# buffered, which can leave a buffer driving nothing. Such buffers go, and
# so does any buffer that only fed one of them.
set removed 0
while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            lappend unloaded [list $inst $output]
        }
    }
    if {![llength $unloaded]} {
        break
    }
    foreach entry $unloaded {
        lassign $entry inst output
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
puts "unloaded buffers removed: $removed"

save_stage 3_1_global
