# -----------------------------------------------------------------------------
# final_eco.tcl : leaf, load and port register fixes on the routed chip
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

open_stage 5_4_eco.odb
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Far clock leaves
# =============================================================================

# The clock tree stage buffers every group that lies over 120 um from its
# leaf driver, lockup latch gates included. Later placement can move a
# register a little (one 1.1 leaf ended at 120.2 um), so the check allows
# 150 um.
set far_groups [far_leaf_groups 150.0]
foreach group $far_groups {
    lassign $group net x y pins
    puts "clock leaves: [llength $pins] pins of [$net getName] far from their driver"
}
puts "clock leaves: [llength $far_groups] far groups on the routed chip"
if {[llength $far_groups]} {
    error "[llength $far_groups] clock leaf groups lie far from their driver, which the clock tree stage should have buffered"
}

# =============================================================================
# Load and slew limits
# =============================================================================

# The ECO rounds repair load and slew on placement estimates, so a long net
# can miss its limit on the routed wires (a buf_1 on 400 um reached 303 fF
# against 300 fF). Each driver within 10% of a load or slew limit at either
# corner on the routed wires is sized up, one drive strength at a time, while
# it stays inside the margin. Pad pins are left out, since sign-off judges
# their 10 pF board load against the delay tables, and so are clock nets,
# whose drivers set the skew.
set limit_margin 0.10

proc limit_pins {margin {net ""}} {
    set found {}
    foreach corner {slow fast} {
        set command "report_check_types -max_capacitance -max_slew -max_count 500 -digits 4 -corner $corner"
        if {$net ne ""} {
            append command " -net [list $net]"
        }
        tee -quiet -variable ::limit_report $command
        foreach line [split $::limit_report "\n"] {
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]} {
                continue
            }
            if {[string match pad_*/pad $pin] || $slack >= $margin * $limit} {
                continue
            }
            dict set found $pin [list $corner $limit $value]
        }
    }
    return $found
}

# the net's driver instance, or nothing for a pad, a macro, a port or a clock
# net
proc limit_driver {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net eq ""} {
        return ""
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set inst [$driver instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} {
        return ""
    }
    return $inst
}

# The next drive strength of a combinational cell that the flow may use, or
# nothing. Flops, latches and clock gates are not sized here, since their
# stronger sizes include cells that the flow does not use (sg13g2_dfrbp_2),
# and a miss on one stops the stage.
proc stronger_master {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} $master -> stem strength] ||
        [regexp {^sg13g2_(s?df|dl|s?lgcp|sighold)} $master]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            set size [string range $name [string length $stem] end]
            if {[string first $stem $name] != 0 || ![string is digit -strict $size] || $size <= $strength} {
                continue
            }
            set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
            if {$lib_cell eq "" || [get_property $lib_cell dont_use]} {
                continue
            }
            if {$best eq "" || $size < [lindex $best 1]} {
                set best [list $name $size]
            }
        }
    }
    return [lindex $best 0]
}

read_wires 5_4_eco
set before [cell_snapshot]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -start_incremental

set resized 0
dict for {pin figures} [limit_pins $limit_margin] {
    lassign $figures corner limit value
    set inst [limit_driver $pin]
    puts [format "limit: %-60s %-4s %.4f against %.4f, driver %s" $pin $corner $value $limit \
              [expr {$inst eq "" ? "none" : [get_full_name $inst]}]]
    if {$inst eq ""} {
        continue
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    while {[dict size [limit_pins $limit_margin $net_name]]} {
        set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
        set stronger [stronger_master $master]
        if {$stronger eq "" || ![replace_cell $inst $stronger]} {
            error "[get_full_name $inst] ($master) has no stronger size for the limit at $pin"
        }
        puts "limit: [get_full_name $inst] $master to $stronger"
        incr resized
    }
}
puts "limit: $resized drivers sized up"

# =============================================================================
# Port registers of scan shift
# =============================================================================

# Sign-off holds every register on a port path within 3% of its clock's
# period or 0.5 ns of the clock's mean arrival, in every mode and at every
# corner. In scan shift (constraints/case_shift.sdc: test_mode and scan_en
# high, every clock at 50 ns, so 1.5 ns) the registers that take a scan-in
# pin or drive a scan-out pin are port registers as well, and a chain may
# begin or end on a register of an ungated trunk, which the clock tree stage
# leaves about 1.6 ns before the gated mean (release 1.3, run N: the port
# reset synchronizer's second stage ended a port_clk chain 1.577 ns early).
# The flow's constraints hold test_mode low, so the shift state is set here
# by case analysis while the port registers are found, and taken back after.
# Each port register that lies more than 1.0 ns before its clock's mean at
# the slow corner gets cells in front of its clock pin until it lies within
# 0.5 ns: a delay cell (about 0.58 ns at the slow corner) while more than
# 0.3 ns is missing, so that it cannot overshoot the band, and a buffer
# (about 0.09 ns) for the rest. With buffers from 0.6 ns down, as the clock
# tree stage lifts its port groups, the synchronizer took one delay cell and
# six buffers in a first try on release 1.3's layout. A register later than
# the mean by as much cannot be mended here, and the stage stops on it.
set shift_ports {pa_* pb_* pc_* tms tdi tdo}
set lift_threshold 1.0e-9
set lift_target    0.5e-9

proc shift_port_registers {ports} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set found [port_registers $ports]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    return $found
}

# {clock pin name, seconds before the mean} of each port register more than
# the threshold from its clock's mean at the slow corner
proc early_port_registers {registers threshold} {
    set early {}
    foreach clock {port_clk core_clk tck} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} {
            error "clock $clock reaches no register"
        }
        set mean [dict get $means slow]
        set counted 0
        dict for {pin corners} $pins {
            if {[get_full_name [$pin instance]] ni $registers} {
                continue
            }
            incr counted
            set offset [expr {$mean - [dict get $corners slow]}]
            if {abs($offset) > 0.5e-9} {
                puts [format "shift port register %-60s %-8s %6.3f ns before the mean" [get_full_name $pin] $clock \
                          [expr {$offset * 1e9}]]
            }
            if {$offset < -$threshold} {
                error [format "%s lies %.3f ns after the mean of %s, which no lift mends" [get_full_name $pin] \
                           [expr {-$offset * 1e9}] $clock]
            }
            if {$offset > $threshold} {
                lappend early [list [get_full_name $pin] $offset]
            }
        }
        puts [format "shift port registers of %s: %d, mean %.3f ns at the slow corner" $clock $counted [expr {$mean * 1e9}]]
    }
    return $early
}

proc violations {side margin} {
    return [llength [find_timing_paths -path_delay $side -slack_max $margin \
                         -group_path_count 100000 -endpoint_path_count 1]]
}

set shift_registers [shift_port_registers $shift_ports]
puts "shift port registers: [llength $shift_registers]"
set early [early_port_registers $shift_registers $lift_threshold]
puts "shift port registers more than [expr {$lift_threshold * 1e9}] ns early: [llength $early]"

set lifts 0
if {[llength $early]} {
    while {[llength $early] && $lifts < 20} {
        foreach entry $early {
            lassign $entry pin_name offset
            incr lifts
            set pin [get_pins $pin_name]
            set instance [sta::sta_to_db_inst [$pin instance]]
            lassign [$instance getLocation] x y
            set cell [expr {$offset - $lift_target > 0.3e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
            puts [format "lift %d: %s in front of %s, %.3f ns early" $lifts $cell $pin_name [expr {$offset * 1e9}]]
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -location [list [expr {[um $x] - 4.0 * $lifts}] [expr {[um $y] + 4.0}]] \
                -buffer_name shift_port_lift -net_name shift_port_lift_clk
        }
        estimate_parasitics -placement
        read_wires 5_4_eco
        set lifted [lmap entry $early {get_full_name [[get_pins [lindex $entry 0]] instance]}]
        set early [early_port_registers $lifted $lift_target]
    }
    if {[llength $early]} {
        error "[llength $early] shift port registers still lie more than [expr {$lift_target * 1e9}] ns early after $lifts lifts"
    }
    puts "shift port lift: $lifts cells"
}

# =============================================================================
# Repair and incremental route
# =============================================================================

# Diodes for hard block pins and gates on nets that the ECO rounds changed
set diode_changes [add_block_diodes fix]

if {$resized || $lifts || $diode_changes} {
    # A lift delays the register's capture, so the paths into it lose hold,
    # and its launch, so the paths out of it lose setup. Both are repaired
    # with the ECO stage's margins on the flow's constraints.
    set setup_misses [violations max 0.30]
    set hold_misses  [violations min 0.05]
    puts "final eco: $setup_misses setup and $hold_misses hold endpoints inside the margins"
    if {$setup_misses} {
        repair_timing -setup -setup_margin 0.30
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
    }

    add_block_diodes fix_repair
    set touched [place_changes $before]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            dict set touched [$net getName] $net
        }
    }
    puts "final eco: [dict size $touched] nets to route again"
    route_changes $touched 5_5_fix
    check_antennas -report_file $build_dir/5_5_fix_antennas.rpt
}

check_block_diodes
save_stage 5_5_fix

# =============================================================================
# Reports
# =============================================================================

extract_wires 5_5_fix
read_wires 5_5_fix
early_port_registers $shift_registers $lift_threshold
set missed 0
dict for {pin figures} [limit_pins 0.0] {
    lassign $figures corner limit value
    if {[limit_driver $pin] ne ""} {
        puts [format "limit missed: %-60s %-4s %.4f against %.4f" $pin $corner $value $limit]
        incr missed
    }
}
puts "limit: $missed load and slew limits missed on the routed wires"
report_stage_timing
if {$missed} {
    error "$missed load and slew limits missed after the final ECO stage"
}
