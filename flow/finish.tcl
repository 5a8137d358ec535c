# -----------------------------------------------------------------------------
# finish.tcl : filler cells, final database, DEF and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 5_5_fix.odb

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

# The SRAM halos stay blocked round their antenna diodes, so filler_placement
# leaves the gaps between the diodes empty, and a diode's NWell reaches
# 0.24 um past its cell: diodes two sites apart broke NW.b (0.62 um) in run
# Z. Gaps of up to 10 um between cells of a row where a diode stands in a
# blockage get fill cells too, fixed; wider ones go to the tiled fill.
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}
proc in_blockage {boxes x y} {
    foreach box $boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [expr {[[$inst getMaster] getName] eq $block_diode_master}]]
    }
}
set fill_masters [list [[ord::get_db] findMaster sg13g2_fill_2] [[ord::get_db] findMaster sg13g2_fill_1]]
set site_width [[lindex $fill_masters 1] getWidth]
set halo_fill 0
set halo_fills {}
dict for {y row} $orients {
    if {![dict exists $row_cells $y]} {
        continue
    }
    set orient [lindex $row 0]
    set cells [lsort -integer -index 0 [dict get $row_cells $y]]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
        lassign [lindex $cells $index] left_low left_high left_diode
        lassign [lindex $cells $index+1] right_low right_high right_diode
        set gap [expr {$right_low - $left_high}]
        if {$gap <= 0 || $gap > $longest_run || !($left_diode || $right_diode)
            || ![in_blockage $blocked [expr {($left_high + $right_low) / 2}] [expr {$y + 1}]]} {
            continue
        }
        set x $left_high
        foreach master $fill_masters {
            while {$right_low - $x >= [$master getWidth]} {
                set inst [odb::dbInst_create $block $master halo_fill_$halo_fill]
                $inst setOrient $orient
                $inst setLocation 0 0
                set box [$inst getBBox]
                $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
                $inst setPlacementStatus FIRM
                lappend halo_fills $inst
                set x [expr {$x + [$master getWidth]}]
                incr halo_fill
            }
        }
        if {$x != $right_low} {
            error "a gap of [expr {$right_low - $left_high}] DBU at y $y is not a whole number of [um $site_width] um sites"
        }
    }
}
# The halo blockages are cut round them as round the diodes, since the
# legaliser's check takes a cell in a blockage for one outside the rows.
set cut [cut_blockages_at $halo_fills]
puts "fill cells: $halo_fill between antenna diodes in the SRAM halos, $cut blockages cut round them"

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

# 6_final.spef holds the nominal wires, which the typical corner of the
# idle power report reads, and 6_final_slow.spef and 6_final_fast.spef
# those of the two timing corners.
set ::clock_tree_built 1
read_constraints
extract_wires 6_final 1
read_wires 6_final

source [file join [file dirname [info script]] clock_report.tcl]
report_stage_timing
report_design_area
