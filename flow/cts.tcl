# -----------------------------------------------------------------------------
# cts.tcl : clock trees from the pads, timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

open_stage 3_3_detail.odb
read_constraints

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

# =============================================================================
# Root gate beside the core_clk pad
# =============================================================================

set core_pad [pad_of_port core_clk]
set port_pad [pad_of_port port_clk]
set core_net [core_side_net $core_pad]

set root_gate {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_root_gate* [$inst getName]]} {
        lappend root_gate $inst
    }
}
if {[llength $root_gate] != 1} {
    error "[llength $root_gate] root gates hang on [$core_net getName], one expected"
}
set free_pins [get_pins -of_objects [get_nets [$core_net getName]] -filter "direction == input"]
set free_pins [lsearch -all -inline -not -exact $free_pins [get_pins [$root_gate getName]/CLK]]
set free_registers [lmap pin $free_pins {get_full_name [$pin instance]}]

# The root gate sits on the first row above the pad, so that the long trunk
# into the core is gated and only the short free branch runs while idle.
set gate_x [dbu [lindex [above_pad $core_pad] 0]]
set gate_x [expr {$gate_x - ($gate_x - [$core xMin]) % [$site getWidth]}]
$root_gate setLocation $gate_x [$core yMin]
$root_gate setPlacementStatus PLACED
detailed_placement
$root_gate setPlacementStatus FIRM
puts "root gate [$root_gate getName] at [um [lindex [$root_gate getLocation] 0]] [um [lindex [$root_gate getLocation] 1]]"
puts "free branch: [llength $free_registers] registers"

# =============================================================================
# Clock trees
# =============================================================================

# The kit's Liberty limits every net to a fanout of 8, clock nets included,
# so clusters hold 8 sinks at most. Dummy loads are off because the tree
# builder finds no layout for its inverter. A buf_16 burns 17 uW inside at
# 120 MHz whatever its load, twice a buf_8, so only the roots get one. Macro
# clock pins are clustered by bank pair, because one buffer for pins 800 um
# apart left 207 ps of slew at an SRAM.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list                       {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf                       sg13g2_buf_16 \
    -tree_buf                       sg13g2_buf_8 \
    -sink_clustering_buffer         sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size           8 \
    -sink_clustering_max_diameter   60 \
    -macro_clustering_size          4 \
    -macro_clustering_max_diameter  100 \
    -distance_between_buffers       100 \
    -dont_use_dummy_load \
    -repair_clock_nets

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0

# =============================================================================
# Fanout and long wires on the trees
# =============================================================================

# A group of clock loads moves behind a new buffer at the group's centre.
proc buffer_loads {block master net group name} {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master clock_$name]
    set branch [odb::dbNet_create $block clock_${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The tree builder lets the root of a small tree drive every cluster (16 in
# the tck tree), past the kit's fanout limit of 8. Such loads are split in
# groups of 8 along x, each behind a buffer at its centre.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        incr split
        buffer_loads $block $buffer_master $net [lrange $loads $first [expr {$first + 7}]] split_$split
    }
}
puts "clock fanout: $split buffers added"

# Some leaf nets reach their registers over 350 um of wire, which leaves
# 180 ps of slew at the typical corner against a limit of 150. The loads of
# such a leaf are grouped by distance, and each group that lies far from the
# driver gets a buffer at its centre. Leaves that also clock a scan lockup
# latch are included (one tck leaf reached its latch over 650 um, 181 ps).
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved_ends  0
set latch_ends  0
foreach group [far_leaf_groups] {
    lassign $group net x y pins
    incr moved_ends
    if {"GATE_N" in [lmap pin $pins {[[lindex $pin 2] getMTerm] getName}]} {
        incr latch_ends
    }
    buffer_loads $block $leaf_master $net $pins leaf_$moved_ends
}
puts "clock leaves: $moved_ends far groups get a buffer beside them, $latch_ends of them with a lockup latch"
global_connect

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0

# =============================================================================
# Root buffers and free branch delay
# =============================================================================

# The tree builder starts each tree at its sinks' centre and leaves the wire
# from the pad or the root gate to it on the weak pad output and gate cell
# (0.6 to 0.9 ns of slew). A strong buffer beside each takes that wire. It
# sits on the path of every sink of its clock, so the balance stays.
insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$root_gate findITerm GCLK] getNet] getName] \
    -location [above_pad $core_pad 8.0] -buffer_name core_clk_gated_root -net_name core_clk_gated
insert_buffer -buffer_cell sg13g2_buf_16 -net [[core_side_net $port_pad] getName] \
    -location [above_pad $port_pad] -buffer_name port_clk_root -net_name port_clk_root

set copy_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {u_copy_gate_([abc])} [$inst getName] -> copy]} {
        dict set copy_gates $copy $inst
    }
}
if {[dict size $copy_gates] != 3} {
    error "[dict size $copy_gates] copy gates found, three expected"
}
dict for {copy gate} $copy_gates {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$gate findITerm GCLK] getNet] getName] \
        -location [list [um $x] [expr {[um $y] + 8.0}]] -buffer_name copy_${copy}_root_buffer -net_name copy_${copy}_clk_root
}

# =============================================================================
# Ungated branch buffer sizes
# =============================================================================

# The tree builder puts sg13g2_buf_16 at every root and fan-out level, and on
# the ungated branches these drive a few registers at 30 ps of slew while
# burning 20 to 50 uW each at 120 MHz. Each buffer between a clock pad and the
# first clock gate takes the smallest size that keeps the slew at its loads
# within 120 ps at the slow corner, working down from the pad so that every
# buffer sees its final input slew.
proc ungated_buffers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        lappend found [list $depth $inst]
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend found {*}[ungated_buffers $output [expr {$depth + 1}]]
        }
    }
    return $found
}

proc load_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slew_target 0.120
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized [dict create]
foreach pad [list $core_pad $port_pad] {
    set branch [lsort -integer -index 0 [ungated_buffers [core_side_net $pad] 0]]
    foreach entry $branch {
        set inst     [lindex $entry 1]
        set original [[$inst getMaster] getName]
        foreach master $sizes {
            replace_cell [$inst getName] $master
            if {[load_slew $inst] <= $slew_target || $master eq $original} {
                break
            }
        }
        if {$master ne $original} {
            dict lappend resized "$original -> $master" [$inst getName]
        }
    }
    set worst 0.0
    foreach entry $branch {
        set worst [expr {max($worst, [load_slew [lindex $entry 1]])}]
    }
    puts [format "ungated branch of %s: %d buffers, worst load slew %.3f ns" [$pad getName] [llength $branch] $worst]
}
dict for {change names} $resized {
    puts "  $change: [llength $names]"
}

# =============================================================================
# Port register balance
# =============================================================================

# Sign-off holds every port register within 0.5 ns of their mean. The three
# copy trees start at their gates by the pad and end on three sides of the
# die, and the pX_rdy register sits on the short ungated trunk, so each group
# of port registers is lifted to the latest group's mean at the slow corner.
# A copy is lifted right behind its gate, the ready register in front of its
# clock pin.
proc port_groups {} {
    set groups [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] port_clk] {
        set name [get_full_name [$pin instance]]
        if {[regexp {u_port/u_(rx|tx)_([abc])[./](data_pin|frame_pin|rsp_data|rsp_frame)} $name -> kind copy]} {
            dict lappend groups $copy [dict get $corners slow]
        } elseif {[regexp {u_port/u_link[./]ready\$} $name]} {
            dict lappend groups ready [dict get $corners slow]
        }
    }
    if {[lsort [dict keys $groups]] ne {a b c ready}} {
        error "port register groups [dict keys $groups] found, a, b, c and ready expected"
    }
    dict for {group times} $groups {
        dict set groups $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $groups
}

proc lift_point {group} {
    global copy_gates block
    if {$group eq "ready"} {
        foreach inst [$block getInsts] {
            if {[regexp {u_port/u_link[./]ready\$} [$inst getName]]} {
                return [list [get_pins [$inst getName]/CLK] [$inst getLocation]]
            }
        }
        error "no ready register"
    }
    set gate [dict get $copy_gates $group]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [$gate getLocation]]
        }
    }
    error "copy gate [$gate getName] drives nothing"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [port_groups]
puts "port register means at the slow corner: [join [lmap {group mean} $groups {format "%s %.3f" $group [expr {$mean * 1e9}]}] {, }] ns"
set lifts 0
while {$lifts < 40} {
    set target [tcl::mathfunc::max {*}[dict values $groups]]
    set early ""
    dict for {group mean} $groups {
        if {$target - $mean > 0.1e-9 && ($early eq "" || $mean < [dict get $groups $early])} {
            set early $group
        }
    }
    if {$early eq ""} {
        break
    }
    incr lifts
    lassign [lift_point $early] load location
    lassign $location x y
    set missing [expr {$target - [dict get $groups $early]}]
    set lift_cell [expr {$missing > 0.6e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $lift_cell -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
        -location [list [expr {[um $x] - 4.0 * $lifts}] [expr {[um $y] + 4.0}]] \
        -buffer_name port_lift_$early -net_name port_lift_${early}_clk
    estimate_parasitics -placement
    set groups [port_groups]
}
puts "port register means after $lifts lift cells: [join [lmap {group mean} $groups {format "%s %.3f" $group [expr {$mean * 1e9}]}] {, }] ns"

# The tree builder balances the free registers among themselves only, so they
# see the clock about 2 ns before the gated ones, which costs hold buffers on
# every free-to-gated path and scan hop. Cells at the pad lift the free
# branch to the gated mean at the slow corner, delay cells while more than
# 0.6 ns is missing, since one gives the delay of five sg13g2_buf_2 for a
# fraction of their power, and buffers for the rest. The free branch's top is
# found by walking up from one of its registers to the pad's net.
set free_input [lindex $free_pins 0]
while {[get_full_name [get_nets -of_objects $free_input]] ne [$core_net getName]} {
    set driver [get_pins -of_objects [get_nets -of_objects $free_input] -filter "direction == output"]
    set free_input [get_pins -of_objects [$driver instance] -filter "direction == input"]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_means {registers} {
    set free  {}
    set gated {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set time [dict get $corners slow]
        if {[get_full_name [$pin instance]] in $registers} {
            lappend free $time
        } else {
            lappend gated $time
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] \
                 [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

set free_input [get_full_name $free_input]
set step 0
lassign [branch_means $free_registers] free_mean gated_mean
puts [format "free branch %.3f ns, gated %.3f ns at the slow corner" [expr {$free_mean * 1e9}] [expr {$gated_mean * 1e9}]]
while {$gated_mean - $free_mean > 0.1e-9 && $step < 40} {
    incr step
    set driver [get_full_name [get_nets -of_objects [get_pins $free_input]]]
    set lift_cell [expr {$gated_mean - $free_mean > 0.6e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $lift_cell -net $driver -load_pins [get_pins $free_input] \
        -location [above_pad $core_pad [expr {-8.0 - 4.0 * $step}]] \
        -buffer_name core_clk_free_delay -net_name core_clk_free
    estimate_parasitics -placement
    lassign [branch_means $free_registers] free_mean gated_mean
}
puts [format "free branch %.3f ns, gated %.3f ns after %d delay buffers" \
          [expr {$free_mean * 1e9}] [expr {$gated_mean * 1e9}] $step]

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0

# =============================================================================
# Timing repair against the built tree
# =============================================================================

# Read again with the tree built, the constraints propagate every clock.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_all_clock_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin 0.30 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40

# Hold delay cells are weak drivers, and some end on long wires into the
# SRAM inputs, so slew and load are repaired after them.
repair_design -slew_margin 20 -cap_margin 20

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_stage_timing

save_stage 4_1_cts
