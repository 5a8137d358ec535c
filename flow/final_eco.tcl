# -----------------------------------------------------------------------------
# final_eco.tcl : latch clock leaves and SRAM input slew, routed chip
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

open_stage 5_4_eco.odb
set ::clock_tree_built 1
read_constraints
read_wires 5_4_eco

set block  [ord::get_db_block]
set before [cell_snapshot]

# =============================================================================
# SRAM input slew
# =============================================================================

# The driver of every SRAM input that misses the macro's own slew limit on
# the extracted wires is sized up, or gets a buffer beside the pins where it
# is not a buffer.
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
set slow_drivers {}
tee -variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    dict set slow_drivers [get_full_name $driver] [list $driver [get_full_name $net]]
    puts "sram eco: $line"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -start_incremental
estimate_parasitics -placement

dict for {name entry} $slow_drivers {
    lassign $entry driver net
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength < 8} {
        $inst swapMaster $strong_master
        puts "sram eco: $name sized from $master to sg13g2_buf_8"
    } else {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set first [sta::sta_to_db_inst [[lindex $loads 0] instance]]
        lassign [$first getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list [um $x] [um $y]] \
            -buffer_name sram_input_buffer -net_name sram_input
        puts "sram eco: $name ($master) gets a buffer beside its loads"
    }
}
puts "sram eco: [dict size $slow_drivers] SRAM input drivers strengthened"

# =============================================================================
# Far clock leaves of lockup latches
# =============================================================================

# The far-leaf step of the clock tree stage buffers register groups that lie
# far from their leaf driver, but it passes over leaf nets that also drive a
# lockup latch's GATE_N. One such tck leaf reached its registers and latch
# over 650 um of wire, with 181 ps of slew at the typical corner against a
# limit of 150. The same rule is applied here to those nets.
set leaf_reach  [dbu 120.0]
set group_reach [dbu 60.0]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]


# Leaf nets whose loads are register clock pins, latch gates and their
# antenna diodes, with at least one latch gate
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver  ""
    set loads   {}
    set diodes  {}
    set latches 0
    set leaf    1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes [list $x $y $iterm]
        } elseif {$pin in {CLK GATE_N}} {
            lappend loads [list $x $y $iterm]
            incr latches [expr {$pin eq "GATE_N"}]
        } else {
            set leaf 0
        }
    }
    if {$driver ne "" && $leaf && $latches} {
        lappend leaf_nets [list $net $driver $loads $diodes]
    }
}

set added 0
foreach entry $leaf_nets {
    lassign $entry net driver loads diodes
    lassign [$driver getLocation] driver_x driver_y
    set loads [lsort -integer -index 1 $loads]
    while {[llength $loads]} {
        lassign [lindex $loads 0] first_x first_y
        set group {}
        set rest {}
        foreach load $loads {
            if {abs([lindex $load 0] - $first_x) + abs([lindex $load 1] - $first_y) <= $group_reach} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set loads $rest
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} {
            continue
        }

        # The antenna diodes beside the group's pins follow them
        foreach diode $diodes {
            if {abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y) <= $group_reach} {
                lappend group $diode
            }
        }
        incr added
        set buffer [odb::dbInst_create $block $leaf_master clock_latch_leaf_$added]
        set branch [odb::dbNet_create $block clock_latch_leaf_${added}_net]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $branch
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "clock eco: [llength $group] pins of [$net getName] behind clock_latch_leaf_$added"
    }
}
puts "clock eco: $added far latch leaf groups get a buffer"

# =============================================================================
# Placement and routing of the changes
# =============================================================================

set touched [place_changes $before]
puts "final eco: [dict size $touched] nets to route again"

route_changes $touched 5_5_fix
check_antennas -report_file $build_dir/5_5_fix_antennas.rpt

# The database goes out before its extraction, which drops the router's
# patches.
save_stage 5_5_fix

# =============================================================================
# Reports
# =============================================================================

extract_wires 5_5_fix
read_wires 5_5_fix
report_stage_timing slow fast
