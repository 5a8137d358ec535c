# -----------------------------------------------------------------------------
# finish.tcl : filler cells, final database, DEF and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 5_4_eco.odb

# =============================================================================
# Filler cells
# =============================================================================

# Sorted, merged spans {low high} of a row, less the cells in it
proc free_spans {segments cells} {
    set free {}
    foreach segment [lsort -integer -index 0 $segments] {
        lassign $segment low high
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell left right
            if {$right <= $low || $left >= $high} {
                continue
            }
            if {$left > $low} {
                lappend free [list $low $left]
            }
            set low [expr {max($low, $right)}]
        }
        if {$high > $low} {
            lappend free [list $low $high]
        }
    }
    return $free
}

proc common_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set low  [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} {
                lappend common [list $low $high]
            }
        }
    }
    return $common
}

# Fill cells go in the gaps between logic cells, where they keep the wells
# whole. A stretch over 10 um that is empty in both rows of an NWell band
# (an R0 row and the MX row on top of it) is left to the tiled fill of the
# GDS stage instead, which holds far more Activ and GatPoly than fill cells.
# Both rows of a band then end at one x, or the NWell steps there (NW.b).
set longest_run [dbu 10.0]
set block [ord::get_db_block]
set segments {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [list [$row getOrient] [$box yMax]]
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc row_cells {cells y} {
    return [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}]
}

set kept_free {}
dict for {y row} $orients {
    lassign $row orient top
    if {$orient ne "R0" || ![dict exists $orients $top] || [lindex [dict get $orients $top] 0] ne "MX"} {
        continue
    }
    set lower [free_spans [dict get $segments $y] [row_cells $cells $y]]
    set upper [free_spans [dict get $segments $top] [row_cells $cells $top]]
    foreach span [common_spans $lower $upper] {
        lassign $span low high
        if {$high - $low > $longest_run} {
            lappend kept_free [odb::dbBlockage_create $block $low $y $high [lindex [dict get $orients $top] 1]]
        }
    }
}

# Plain fill cells only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
foreach blockage $kept_free {
    odb::dbBlockage_destroy $blockage
}
puts "fill cells: [llength $kept_free] stretches of two rows left to the tiled fill"

global_connect
check_supplies
check_placement -verbose
check_macros

# =============================================================================
# Ports on the bond pads
# =============================================================================

# A signal port is drawn on its bond pad's Metal5 plate instead of its
# TopMetal2 one. The pad stacks every metal from Metal2 up, so the port is
# the same, and signal nets stay within Metal5 as the routing limit counts
# ports too. Supply ports stay on TopMetal2 with the grid.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set high {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend high $box
            }
        }
        foreach box $high {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $metal5 {*}$corners
            incr moved
        }
    }
}
puts "ports: $moved signal port shapes moved to Metal5"

# =============================================================================
# Final database, DEF and netlist
# =============================================================================

# The DEF and the database are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $build_dir/6_final.v

# =============================================================================
# Timing on extracted wires
# =============================================================================

set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

source [file join [file dirname [info script]] clock_report.tcl]
report_all_clock_arrivals
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
