# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed database against the floorplan targets
# -----------------------------------------------------------------------------
#
# openroad -db build/flow/3_3_detail.odb -exit scripts/check_floorplan.tcl

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/pads.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  no database loaded (give it with -db)"
    exit 1
}

set misses 0

proc item {ok text} {
    global misses
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr misses
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

# An antenna diode that names the pin it stands beside (add_block_diodes in
# flow/common.tcl): an SRAM input, or a gate that an SRAM output drives.
proc pin_diode {inst} {
    if {[[$inst getMaster] getName] ne $::block_diode_master} {
        return 0
    }
    set property [odb::dbStringProperty_find $inst $::block_diode_property]
    if {$property eq "NULL" || ![regexp {^(.*)/([^/]+)$} [$property getValue] -> owner pin]} {
        return 0
    }
    set owner [[ord::get_db_block] findInst $owner]
    return [expr {$owner ne "NULL" && [$owner findITerm $pin] ne "NULL"}]
}

# Whether the union of the boxes covers the area: in each band between the
# boxes' lower and upper edges, the boxes spanning the band meet end to end.
proc covered {area boxes} {
    lassign $area x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach box $boxes {
        foreach y [list [lindex $box 1] [lindex $box 3]] {
            if {$y > $y0 && $y < $y1} {
                lappend edges $y
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set low  [lindex $edges $index]
        set high [lindex $edges $index+1]
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by0 <= $low && $by1 >= $high && $bx1 > $x0 && $bx0 < $x1} {
                lappend spans [list $bx0 $bx1]
            }
        }
        set reached $x0
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reached} {
                break
            }
            set reached [expr {max($reached, [lindex $span 1])}]
        }
        if {$reached < $x1} {
            return 0
        }
    }
    return 1
}

set core   [$block getCoreArea]
set die    [$block getDieArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

# =============================================================================
# Utilization
# =============================================================================

# Cells and macros over the core, fill cells left out. The pad-limited core
# leaves the logic sparse. Above the range the logic no longer fits the
# centre band beside the bank rows, below it something was left out.
set utilization_range {15.0 50.0}
set cell_area  0.0
set macro_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
item [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (%d cells %.0f um2, macros %.0f um2) within %.0f to %.0f%%" \
         $utilization [llength $cells] $cell_area $macro_area $low $high]
item [expr {$place_density >= 0.5 && $place_density <= 0.7}] \
    "placement density $place_density keeps the logic in compact clusters (0.5 to 0.7)"

# =============================================================================
# Macros and keep-outs
# =============================================================================

set srams {}
foreach inst $macros {
    if {[regexp {u_bank_(\d)} [$inst getName] -> bank]} {
        lappend srams [list $bank $inst]
    }
}
item [expr {[llength $srams] == 8 && [llength $macros] == 8}] \
    "[llength $srams] SRAMs of 8 found by name, [llength $macros] macros in all"

set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach entry [lsort -index 0 $srams] {
    lassign $entry bank inst
    set name  [$inst getName]
    set box   [$inst getBBox]
    set north [expr {$bank < 2}]

    # Orientation and row
    set orient [expr {$north ? "R0" : "MX"}]
    item [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient], wants $orient"
    set row_ok [expr {$north ? [$box yMin] > $die_middle_y : [$box yMax] < $die_middle_y}]
    item $row_ok "$name lies in the [expr {$north ? "north" : "south"}] row"

    # Signal pins on the edge that faces the centre band
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
    }
    set pin_y  [expr {$pin_y / max($pins, 1)}]
    set facing [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
    set wanted [expr {$north ? "south" : "north"}]
    item [expr {$facing eq $wanted}] "$name: $pins signal pins face $facing, the centre band lies $wanted"

    # Bands along the north and south core edges
    set north_gap [um [expr {[$core yMax] - [$box yMax]}]]
    set south_gap [um [expr {[$box yMin] - [$core yMin]}]]
    item [expr {$north_gap >= $macro_band && $south_gap >= $macro_band}] \
        [format "%s leaves %.1f um north and %.1f um south of the core edges (%.0f)" \
             $name $north_gap $south_gap $macro_band]

    # Halo free of cells but the antenna diodes of the SRAM pins and of the
    # gates that the SRAMs drive, and covered by hard placement blockages
    # round those diodes and the fill cells between them
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders 0
    set diodes {}
    set diodes_and_fill {}
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {![overlaps [box_list $cell_box] $keep]} {
            continue
        }
        if {[pin_diode $cell]} {
            lappend diodes [box_list $cell_box]
        } else {
            incr intruders
        }
    }
    # Fill cells close the NWell between the diodes (flow/finish.tcl) and
    # carry no logic, so they cover the halo as a blockage does.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" && [overlaps [box_list [$inst getBBox]] $keep]} {
            lappend diodes_and_fill [box_list [$inst getBBox]]
        }
    }
    set covers [concat $diodes $diodes_and_fill]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend covers [box_list [$blockage getBBox]]
        }
    }
    set blocked [covered $keep $covers]
    item [expr {$intruders == 0 && $blocked}] \
        [format "%s: %d cells and %d pin antenna diodes within its %.0f um halo, %s" \
             $name $intruders [llength $diodes] $macro_halo \
             [expr {$blocked ? "the rest covered by placement blockages" : "not fully blocked"}]]
}

# Centre channel and end bands of each row
foreach row {north south} {
    set row_boxes {}
    foreach entry $srams {
        lassign $entry bank inst
        if {($row eq "north") == ($bank < 2)} {
            lappend row_boxes [$inst getBBox]
        }
    }
    if {[llength $row_boxes] != 4} {
        item 0 "$row row holds [llength $row_boxes] SRAMs, 4 expected"
        continue
    }
    set edges {}
    foreach box $row_boxes {
        lappend edges [list [$box xMin] [$box xMax]]
    }
    set edges  [lsort -integer -index 0 $edges]
    set west   [lindex $edges 0 0]
    set east   [lindex $edges 3 1]
    set channel [um [expr {[lindex $edges 2 0] - [lindex $edges 1 1]}]]
    set gaps [list [um [expr {[lindex $edges 1 0] - [lindex $edges 0 1]}]] [um [expr {[lindex $edges 3 0] - [lindex $edges 2 1]}]]]
    set paired [expr {abs([lindex $gaps 0] - $macro_pair_gap) < 0.01 && abs([lindex $gaps 1] - $macro_pair_gap) < 0.01}]
    set west_band [um [expr {$west - [$core xMin]}]]
    set east_band [um [expr {[$core xMax] - $east}]]
    item $paired [format "%s row: data and check macros of each pair %.2f and %.2f um apart (%.2f)" \
        $row {*}$gaps $macro_pair_gap]
    item [expr {$channel >= $macro_channel && $channel <= $macro_channel + 2}] \
        [format "%s row: centre channel %.2f um (%.0f)" $row $channel $macro_channel]
    item [expr {min($west_band, $east_band) >= 150.0 && abs($west_band - $east_band) <= 2.0}] \
        [format "%s row: end bands %.2f and %.2f um, %.2f and %.2f outside the halo (150 or more, even)" \
             $row $west_band $east_band [expr {$west_band - $macro_halo}] [expr {$east_band - $macro_halo}]]
}

# =============================================================================
# Die and bond pads
# =============================================================================

# The kit's seal ring lies 36.4 um inside the die edge, and the bond pad's
# passivation opening 2.135 um inside its cell. Wedge bonding wants 25 um
# between the two (Pad.dR).
set seal_inner     36.4
set opening_inset  2.135
set pad_to_seal    25.0
set derived_side [expr {$pad_slots * $pad_width + 2 * $corner_size + 2 * ($bond_pad_size + $seal_ring_offset)}]
item [expr {abs([um [$die dx]] - $derived_side) < 0.001 && abs([um [$die dy]] - $derived_side) < 0.001}] \
    [format "die %.3f x %.3f um, derived %.3f um a side" [um [$die dx]] [um [$die dy]] $derived_side]

set bond_pads 0
set nearest   ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
        continue
    }
    incr bond_pads
    set box [$inst getBBox]
    foreach distance [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
                           [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]] {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
}
if {$bond_pads == 0} {
    item 0 "no bond pad found"
} else {
    set spacing [expr {[um $nearest] + $opening_inset - $seal_inner}]
    item [expr {$bond_pads == 86 && $spacing >= $pad_to_seal - 0.0005}] \
        [format "%d bond pads, openings %.3f um from the seal ring at the nearest (Pad.dR %.1f)" \
             $bond_pads $spacing $pad_to_seal]
}

# =============================================================================
# Pad sides
# =============================================================================

proc pad_side {box die} {
    set distances [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set wrong {}
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] in {PAD_SPACER}} {
        continue
    }
    set name [$inst getName]
    switch -regexp -matchvar found $name {
        {^pad_pa_}              { set wanted west }
        {^pad_pb_}              { set wanted north }
        {^pad_pc_}              { set wanted east }
        {^pad_(io)?v(dd|ss)_(w|n|e|s)} {
            set wanted [dict get {w west n north e east s south} [lindex $found 3]]
        }
        default                 { set wanted south }
    }
    incr counted
    set side [pad_side [$inst getBBox] $die]
    if {$side ne $wanted} {
        lappend wrong "$name on the $side side, wants $wanted"
    }
}
item [expr {$counted == 86 && [llength $wrong] == 0}] \
    "$counted pads, [llength $wrong] on a wrong side[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"

set clock_pad [$block findInst pad_core_clk]
if {$clock_pad eq "NULL"} {
    item 0 "pad_core_clk not found"
} else {
    set box [$clock_pad getBBox]
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    item [expr {abs($offset) <= $pad_width}] [format "pad_core_clk %.1f um from the middle of the south side" $offset]
}

# =============================================================================
# Ungated core branch
# =============================================================================

# Cells that core_clk reaches before any gate, found through the clock tree's
# buffers and delay cells, must lie in the block of rows above the pad, and
# the root gate in the first row.
proc free_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[free_sinks $output]
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

set free_height 60.0
if {$clock_pad ne "NULL"} {
    set pad_net "NULL"
    foreach iterm [$clock_pad getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set pad_net [$iterm getNet]
        }
    }
    set box    [$clock_pad getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set bottom [um [$core yMin]]

    # The flow starts each row of the block on the site grid at or left of
    # its edge, which on this die lies off the grid.
    set site      [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set row_start [um [[[lindex [$block getRows] 0] getBBox] xMin]]
    set left_edge [expr {$centre - $free_block_width / 2}]
    set left_edge [expr {$left_edge - fmod($left_edge - $row_start, $site)}]
    set free   [expr {$pad_net eq "NULL" ? {} : [free_sinks $pad_net]}]
    set outside {}
    set root_rows {}
    foreach inst $free {
        set cell [$inst getBBox]
        set left  [expr {[um [$cell xMin]] - $centre}]
        set right [expr {[um [$cell xMax]] - $centre}]
        set top   [expr {[um [$cell yMax]] - $bottom}]
        if {$left < $left_edge - $centre - 0.001 || $right > $free_block_width / 2 || $top > $free_height} {
            lappend outside [$inst getName]
        }
        if {[string match *u_root_gate* [$inst getName]]} {
            lappend root_rows [format %.2f [expr {[um [$cell yMin]] - $bottom}]]
        }
    }
    item [expr {[llength $free] > 1 && [llength $outside] == 0}] \
        [format "ungated core branch: %d cells, %d outside the %.0f x %.0f um block above pad_core_clk%s" \
             [llength $free] [llength $outside] $free_block_width $free_height \
             [expr {[llength $outside] ? " ([join [lrange $outside 0 2] {, }] ...)" : ""}]]
    item [expr {$root_rows eq {0.00}}] "root gate in the first core row above the pad (row offsets: [join $root_rows {, }] um)"
}

# =============================================================================
# Routing layers
# =============================================================================

item [expr {$max_routing_layer eq "Metal5" && $min_routing_layer eq "Metal2"}] \
    "signal routing on $min_routing_layer to $max_routing_layer (top Metal5)"
item [expr {[lsort $grid_layers] eq {TopMetal1 TopMetal2}}] "grid layers [join $grid_layers {, }]"

# Supply wires above Metal1 sit on the grid layers, except the Metal5 straps
# over the macros and the small patches that pdngen adds in the via stacks
# from the rails. Metal1 carries only the row rails. Signal wires above the
# top routing layer are judged after routing, by sign-off's routing check.
set stray {}
set grid_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} {
                continue
            }
            incr grid_shapes
            set layer [[$wire getTechLayer] getName]
            set kind  [$wire getWireShapeType]
            if {$layer in $grid_layers || ($layer eq "Metal1" && $kind eq "FOLLOWPIN")} {
                continue
            }
            # A strap may run across both macros of an abutted pair, and
            # pdngen ends it under the TopMetal1 strap that it joins, up to a
            # strap's width past the macro's edge.
            if {$layer eq "Metal5"} {
                set under {}
                foreach inst $macros {
                    set box [$inst getBBox]
                    if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
                        && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                        lappend under [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                if {[llength $under]} {
                    set x0 [tcl::mathfunc::min {*}[lmap box $under {lindex $box 0}]]
                    set y0 [tcl::mathfunc::max {*}[lmap box $under {lindex $box 1}]]
                    set x1 [tcl::mathfunc::max {*}[lmap box $under {lindex $box 2}]]
                    set y1 [tcl::mathfunc::min {*}[lmap box $under {lindex $box 3}]]
                    set reach [expr {round($top_strap_width * [$block getDbUnitsPerMicron])}]
                    if {[$wire xMin] >= $x0 - $reach && [$wire xMax] <= $x1 + $reach
                        && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
                        continue
                    }
                }
            }
            lappend stray "[$net getName] $layer $kind at ([um [$wire xMin]], [um [$wire yMin]])"
        }
    }
}
item [expr {$grid_shapes > 0 && [llength $stray] == 0}] \
    "$grid_shapes supply wires, [llength $stray] off the grid layers[expr {[llength $stray] ? ": [join [lrange $stray 0 4] {; }]" : ""}]"

# =============================================================================
# Scan chains
# =============================================================================

# The chains themselves (count, balance, lockups, scan pins) are held by
# check_scan.tcl, which CI runs on the same database.
puts "NOTE  scan chains are checked by check_scan.tcl"


# =============================================================================
# Verdict
# =============================================================================

if {$misses} {
    puts "floorplan check: $misses items missed"
    exit 1
}
puts "floorplan check: every item met"
