# -----------------------------------------------------------------------------
# floorplan.tcl : die, core rows, tracks and pad ring
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 1_synth.odb
read_constraints

# =============================================================================
# Die and core
# =============================================================================

set io_offset  [expr {$bond_pad_size + $seal_ring_offset}]
set pad_inner  [expr {$io_offset + $pad_height}]
set core_low   [expr {$pad_inner + $core_margin}]
set core_high  [expr {$die_side - $core_low}]

initialize_floorplan \
    -die_area  "0 0 $die_side $die_side" \
    -core_area "$core_low $core_low $core_high $core_high" \
    -site      CoreSite

# Tracks follow the cells' grid (0.48 um sites, 3.78 um rows) on the
# signal layers, which the platform's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# =============================================================================
# Pad ring
# =============================================================================

make_fake_io_site -name IOLibSite  -width 1            -height $pad_height
make_fake_io_site -name IOLibCSite -width $corner_size -height $pad_height
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          $io_offset

# Abutting pads share contacts and TopVia2 arrays at their edges. The kit's
# DRC finds Cnt.b and TV2.b markers wherever an IOVDD pad meets any pad but a
# 16 mA output, and wherever a VDD pad meets another VDD or an IOVDD pad, so
# the pad order must avoid those pairs.
proc may_abut {left right} {
    foreach {one other} [list $left $right $right $left] {
        if {$one eq "sg13g2_IOPadIOVdd" && $other ne "sg13g2_IOPadOut16mA"} {
            return 0
        }
        if {$one eq "sg13g2_IOPadVdd" && $other in {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}} {
            return 0
        }
    }
    return 1
}

set row_start  [expr {$pad_inner}]
set row_length [expr {$die_side - 2 * $pad_inner}]
set block      [ord::get_db_block]

foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
    set pads $pad_order($side)
    set count [llength $pads]
    if {$count * $pad_width > $row_length + 0.001} {
        error "$count pads do not fit the $side side of a $die_side um die"
    }

    # A side with a centred pad is anchored on it, any other is centred whole.
    if {[info exists pad_centre($side)]} {
        set index [lsearch -exact $pads $pad_centre($side)]
        set first [expr {$die_side / 2.0 - $pad_width / 2.0 - $index * $pad_width}]
    } else {
        set first [expr {$row_start + ($row_length - $count * $pad_width) / 2.0}]
    }
    if {$first < $row_start - 0.001 || $first + $count * $pad_width > $row_start + $row_length + 0.001} {
        error "the $side pads run past the corners"
    }

    set previous ""
    foreach pad $pads {
        set inst [$block findInst $pad]
        if {$inst eq "NULL"} {
            error "pad $pad is not in the netlist"
        }
        set master [[$inst getMaster] getName]
        if {$previous ne "" && ![may_abut $previous $master]} {
            error "$pad ($master) may not abut a $previous on the $side side"
        }
        set previous $master
        place_pad -row $row -location $first $pad
        set first [expr {$first + $pad_width}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
        error "pad [$inst getName] is on no side"
    }
}

place_corners sg13g2_Corner
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
    place_io_fill -row $row {*}$io_filler_cells
}

# Supply nets first, so that the ring's abutted rails join them rather
# than nets of their own.
connect_supplies
connect_by_abutment

set pads [concat $pad_order(west) $pad_order(north) $pad_order(east) $pad_order(south)]
place_bondpad -bond bondpad_70x70 -offset "5.0 -$bond_pad_size" $pads
remove_io_rows

# =============================================================================
# Netlist clean-up
# =============================================================================

# ABC's buffers go now. Placement repair rebuilds what the wires need.
remove_buffers

# Every flop of the kit has a reset pin, so each flop without a reset ties
# RESET_B high, through a tie cell of its own after this.
set library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $library/sg13g2_tiehi/L_HI

save_stage 2_1_floorplan
