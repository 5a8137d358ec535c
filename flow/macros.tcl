# -----------------------------------------------------------------------------
# macros.tcl : SRAM bank rows, halos and centre channel
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]

# =============================================================================
# Sizes by query
# =============================================================================

set data_master  [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set check_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x16_c2_bm_bist]
set data_width   [$data_master getWidth]
set check_width  [$check_master getWidth]
set macro_height [expr {max([$data_master getHeight], [$check_master getHeight])}]
set pair_gap     [dbu $macro_pair_gap]
set pair_width   [expr {$data_width + $check_width + $pair_gap}]
set row_width    [expr {2 * $pair_width + [dbu $macro_channel]}]
set core_width   [expr {[$core xMax] - [$core xMin]}]
set core_height  [expr {[$core yMax] - [$core yMin]}]
set end_band     [expr {($core_width - $row_width) / 2}]
set centre_band  [expr {$core_height - 2 * ([dbu $macro_band] + $macro_height)}]

puts [format "core           %8.2f x %.2f um" [um $core_width] [um $core_height]]
puts [format "bank pair      %8.2f x %.2f um" [um $pair_width] [um $macro_height]]
puts [format "bank row       %8.2f um with a %.0f um channel" [um $row_width] $macro_channel]
puts [format "end bands      %8.2f um, %.2f um outside the halo" [um $end_band] [expr {[um $end_band] - $macro_halo}]]
puts [format "centre band    %8.2f um between the rows" [um $centre_band]]

if {$end_band < [dbu $macro_halo]} {
    error "the bank rows leave no room for their halo at the core's ends"
}

# =============================================================================
# Placement
# =============================================================================

# Origins snap to the site and row grid so that the rows cut cleanly.
proc snap {value pitch origin direction} {
    set steps [expr {double($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$origin + round($steps) * $pitch}]
}

# Puts the lower-left corner of the placed outline at x y, whatever the
# orientation does to the origin.
proc place_sram {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# The north row (banks 0 and 1) is upright with its pins facing south, the
# south row (banks 2 and 3) is mirrored with its pins facing north, and each
# row keeps the macro bands at the core's north and south edges free. Each
# pair puts its data macro against the centre channel, since that macro holds
# two thirds of a codeword's pins and the codec sits mid-die. The two macros
# of a pair stand a small gap apart, because abutted they break the kit's
# Metal1 and NWell spacing (M1.b, NW.b1) across their common edge.
set north_y [snap [expr {[$core yMax] - [dbu $macro_band] - $macro_height}] $row [$core yMin] down]
set south_y [snap [expr {[$core yMin] + [dbu $macro_band]}] $row [$core yMin] up]
set west_x  [snap [expr {[$core xMin] + $end_band}] $site [$core xMin] down]
set east_x  [expr {[$core xMax] - ($west_x - [$core xMin]) - $pair_width}]
set east_x  [snap $east_x $site [$core xMin] up]

set bank_place [dict create \
    0 [list R0 $west_x $north_y west] \
    1 [list R0 $east_x $north_y east] \
    2 [list MX $west_x $south_y west] \
    3 [list MX $east_x $south_y east]]

foreach inst [sram_instances] {
    lassign [dict get $bank_place [bank_of $inst]] orient x y side
    set is_data [expr {[[$inst getMaster] getName] eq [$data_master getName]}]
    if {$side eq "west"} {
        set x [expr {$is_data ? $x + $check_width + $pair_gap : $x}]
    } else {
        set x [expr {$is_data ? $x : $x + $data_width + $pair_gap}]
    }
    place_sram $inst $orient $x $y
    puts [format "%-40s %-2s %9.2f %9.2f" [$inst getName] $orient [um $x] [um $y]]
}

# =============================================================================
# Keep-outs
# =============================================================================

# The halo is a placement blockage round each bank pair, not an instance
# halo. Rows cut back to the halo leave the cells that the pins pull on no
# way to reach them, and global placement then stalls and diverges. The
# global placer ignores blockages and the legaliser honours them, so the
# bank registers end up on the halo's edge.
set halo [dbu $macro_halo]
foreach x [list $west_x $east_x] {
    foreach y [list $north_y $south_y] {
        odb::dbBlockage_create $block [expr {$x - $halo}] [expr {$y - $halo}] \
            [expr {$x + $pair_width + $halo}] [expr {$y + $macro_height + $halo}]
    }
}

# The centre channel carries port B and the south pins' wires between the
# bank pairs, so the strip that the halos leave stays empty as well.
foreach y [list $north_y $south_y] {
    odb::dbBlockage_create $block [expr {$west_x + $pair_width}] [expr {$y - $halo}] \
        $east_x [expr {$y + $macro_height + $halo}]
}

check_macros

save_stage 2_2_macros
