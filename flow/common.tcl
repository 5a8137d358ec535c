# -----------------------------------------------------------------------------
# common.tcl : libraries, constraints and checks shared by stages
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/pads.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    $::env(VMC_BUILD)
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# =============================================================================
# Libraries and constraints
# =============================================================================

proc read_libraries {} {
    global platform_dir sram_dir sram_masters
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
    set_corner_rc
}

# The platform's setRC.tcl is nominal. Its commands are run once for each
# corner, with that corner's capacitance factor, so that the estimates scale
# as sign-off's extraction does.
proc set_corner_rc {} {
    set handle [open $::platform_dir/setRC.tcl]
    set commands [regexp -all -inline -line {^\s*set_(?:layer|wire)_rc\s.*$} [read $handle]]
    close $handle
    if {![llength $commands]} {
        error "no set_layer_rc or set_wire_rc in $::platform_dir/setRC.tcl"
    }
    foreach corner {slow fast} {
        set scale [dict get $::wire_cap_scale $corner]
        foreach command $commands {
            set index [lsearch -exact $command -capacitance]
            if {$index >= 0} {
                lset command $index+1 [expr {[lindex $command $index+1] * $scale}]
            }
            {*}$command -corner $corner
        }
    }
}

# Reads the project's own SDC, not the copy that synthesis rewrote, because
# the rewrite silently drops every name that matched nothing.
proc read_constraints {} {
    set sdc $::env(VMC_SDC)
    if {![file exists $sdc]} {
        error "constraints $sdc do not exist"
    }
    tee -variable ::sdc_messages "read_sdc $sdc"
    set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $::sdc_messages]
    if {[llength $unmatched]} {
        error "[expr {[llength $unmatched] / 2}] warnings of names in $sdc that match nothing"
    }
    # Ports bounded by set_max_delay alone (resets, err_irq) are asynchronous
    # by intent, so missing port delays are left to sign-off's own check.
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops \
                   -generated_clocks -multiple_clock]
    if {!$clean} {
        error "check_setup found unconstrained or unclocked logic under $sdc"
    }
    puts "constraints: $sdc read, every name matched, check_setup clean"
}

proc open_stage {odb} {
    read_db $::build_dir/$odb
    read_libraries
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# =============================================================================
# Extracted wires
# =============================================================================

# One extraction with the kit's nominal rules, then a SPEF for each corner
# with its capacitance factor, and the nominal one as well where asked for.
# write_spef here has no corner option, and a second process corner on the
# rules' single model is skipped (RCX-0433), so adjust_rc scales the stored
# values before each file. Its factors are taken from the nominal extraction,
# not from the last call.
proc extract_wires {stage {nominal 0}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    if {$nominal} {
        write_spef $::build_dir/$stage.spef
    }
    foreach corner {slow fast} {
        set scale [dict get $::wire_cap_scale $corner]
        adjust_rc -cc_factor $scale -gndc_factor $scale
        write_spef $::build_dir/${stage}_$corner.spef
    }
}

proc read_wires {stage} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/${stage}_$corner.spef
    }
}

# =============================================================================
# Queries
# =============================================================================

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} {
            lappend found $inst
        }
    }
    return $found
}

# Bank number from the instance name, whatever the hierarchy separator
proc bank_of {inst} {
    if {![regexp {u_bank_(\d)} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] has no bank number in its name"
    }
    return $bank
}

# =============================================================================
# Clock leaves
# =============================================================================

# Register clock pins and lockup latch gates (GATE_N) that lie far from the
# driver of their clock net, in groups of pins within 60 um of each other,
# each group's centre more than the reach (120 um unless given) from the
# driver. Branch nets count as well as leaves, because the tree builder hangs
# a few registers on a branch net that runs on to further buffers (a
# scrubber register 490 um down such a net saw 179 ps of slew at typical).
# Antenna diodes beside a group's centre go with the group. Each entry is {net x y pins}, pins being {x y iterm}
# lists.
proc far_leaf_groups {{reach 120.0}} {
    set groups {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend groups {*}[far_groups_of $net $reach]
        }
    }
    return $groups
}

proc far_groups_of {net {reach 120.0}} {
    set leaf_reach  [dbu $reach]
    set group_reach [dbu 60.0]
    set driver ""
    set loads  {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes [list $x $y $iterm]
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq ""} {
        return {}
    }

    lassign [$driver getLocation] driver_x driver_y
    set loads [lsort -integer -index 1 $loads]
    set groups {}
    while {[llength $loads]} {
        lassign [lindex $loads 0] first_x first_y
        set group {}
        set rest  {}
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
        foreach diode $diodes {
            if {abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y) <= $group_reach} {
                lappend group $diode
            }
        }
        lappend groups [list $net $x $y $group]
    }
    return $groups
}

# =============================================================================
# ECO placement and routing
# =============================================================================

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Only new and resized cells may move, so the routed rest stays as it is.
# Nets on a new, resized or moved cell then lose their wires and go to the
# incremental global route, which global_route -start_incremental opened.
# Returns those nets by name.
proc place_changes {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    return $touched
}

# Detailed route with up to three rounds of antenna diodes, each routed
# again. A run that has not converged after its last iteration leaves
# markers in the DRC report, and the stage stops on them.
proc route_and_check {drc_report args} {
    set options [list -output_drc $drc_report {*}$args]
    detailed_route {*}$options
    set round 0
    while {[check_antennas] && $round < 3} {
        incr round
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_route {*}$options
    }
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
    set report [open $drc_report]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    if {$markers} {
        error "$markers routing violations remain, see [file tail $drc_report]"
    }
}

proc route_changes {touched stage} {
    if {![dict size $touched]} {
        return
    }
    global_connect
    check_supplies
    check_placement -verbose
    route_and_check $::build_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    global_connect
    check_supplies
}

# =============================================================================
# Timing reports
# =============================================================================

# Endpoints and worst slacks of each corner, with the line
# "slack: CORNER setup S ns, hold H ns" at the end
proc report_stage_timing {} {
    report_all_clock_arrivals
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 3 -format end
        report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach corner {slow fast} {
        set slacks {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            lappend slacks [expr {[get_property $path slack]}]
        }
        puts [format "slack: %s setup %.3f ns, hold %.3f ns" $corner {*}$slacks]
    }
}

# =============================================================================
# Supplies
# =============================================================================

proc connect_supplies {} {
    add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
    add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
    add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
    global_connect
}

# =============================================================================
# Checks
# =============================================================================

# Every supply pin of every instance must sit on a supply net of its kind.
proc check_supplies {} {
    set connected 0
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach mterm [[$inst getMaster] getMTerms] {
            set kind [$mterm getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [[$inst getITerm $mterm] getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend missing "[$inst getName]/[$mterm getName]"
            } else {
                incr connected
            }
        }
    }
    puts "supplies: $connected supply pins connected, [llength $missing] not"
    if {[llength $missing]} {
        puts "  [join [lrange $missing 0 19] "\n  "]"
        error "[llength $missing] supply pins are not on a supply net"
    }
}

# Macros must be placed, fixed, on the manufacturing grid, inside the core
# and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros [sram_instances]
    if {[llength $macros] != 8} {
        lappend faults "[llength $macros] SRAMs found, 8 expected"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core area"
        }
        foreach other $macros {
            set far [$other getBBox]
            set width  [expr {min([$box xMax], [$far xMax]) - max([$box xMin], [$far xMin])}]
            set height [expr {min([$box yMax], [$far yMax]) - max([$box yMin], [$far yMin])}]
            if {$other ne $inst && $width > 0 && $height > 0} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] SRAMs, [llength $faults] placement faults"
    if {[llength $faults]} {
        puts "  [join $faults "\n  "]"
        error "illegal macro placement"
    }
}

proc pad_of_port {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "port $port reaches no pad"
}

proc core_side_net {pad} {
    foreach iterm [$pad getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "pad [$pad getName] drives no core net"
}

# Point in um on the first core row, above the pad's centre
proc above_pad {pad {offset 0.0}} {
    set box [$pad getBBox]
    set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] + $offset}]
    return [list $x [expr {[um [[[ord::get_db_block] getCoreArea] yMin]] + 1.0}]]
}

# =============================================================================
# Antenna diodes of the hard blocks
# =============================================================================

# The kit's antenna rules count the metal and the gates inside an SRAM or a
# pad cell, which the abstract views that check_antennas reads leave out: an
# SRAM input's own wire takes up to 41% of the limit before any route. Every
# input pin of a hard block gets a diode beside it, and so does every gate
# input on a net that a hard block's output drives, so that the diode joins
# the gate's wire at a low metal whatever the route. Diodes stand in the
# nearest free site and are fixed there (FIRM), inside the SRAM halos too,
# whose blockages are cut round them: the bank registers crowd the halo's
# edge. Each diode carries its pin's name, so that it follows the pin onto a
# new net when a buffer is put in front of the pin. The master, the reaches
# and the name property are in settings.tcl.

proc is_hard_block {master} {
    return [expr {[$master isBlock] || [$master isPad]}]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc block_diode_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins that need a diode, each {iterm x y reach kind} in DBU, x y the pin's
# centre, kind "block" for an SRAM input, else "gate"
proc block_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_hard_block $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set kind [[$iterm getMTerm] getIoType]
            if {$kind eq "INPUT" && [$master isBlock]} {
                lappend targets [list $iterm {*}[box_centre [$iterm getBBox]] [dbu $::block_diode_reach] block]
            } elseif {$kind eq "INPUT"} {
                lappend targets [list $iterm {*}[box_centre [$iterm getBBox]] [dbu $::block_diode_pad_reach] gate]
            } elseif {$kind eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set sink_master [[$sink getInst] getMaster]
                    if {[$sink isInputSignal] && ![is_hard_block $sink_master]
                        && [$sink_master getName] ne $::block_diode_master} {
                        lappend targets [list $sink {*}[box_centre [$sink getBBox]] [dbu $::block_diode_gate_reach] gate]
                    }
                }
            }
        }
    }
    return $targets
}

proc is_block_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::block_diode_master}]
}

# Manhattan distance from x y to the nearest placed diode on the net, or -1
proc nearest_diode {net x y} {
    set nearest -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_block_diode $inst] || ![$inst isPlaced]} {
            continue
        }
        lassign [box_centre [$inst getBBox]] diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Targets without a diode in reach, each {iterm x y reach kind distance}
proc missing_block_diodes {} {
    set missing {}
    foreach target [block_diode_targets] {
        lassign $target iterm x y reach
        set distance [nearest_diode [$iterm getNet] $x $y]
        if {$distance < 0 || $distance > $reach} {
            lappend missing [list {*}$target $distance]
        }
    }
    return $missing
}

# Diodes that carry a pin's name, as a dict from the pin's name to the diode
proc pin_diodes {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_block_diode $inst]} {
            continue
        }
        set property [odb::dbStringProperty_find $inst $::block_diode_property]
        if {$property ne "NULL"} {
            dict set found [$property getValue] $inst
        }
    }
    return $found
}

# A routed net whose pins changed loses its wires, for the incremental route
# that the caller opened.
proc unwire {net} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A pin's diode goes onto the pin's net wherever a buffer has moved the pin.
# Returns the diodes moved.
proc follow_block_pins {} {
    set moved {}
    dict for {pin_name inst} [pin_diodes] {
        set slash [string last / $pin_name]
        set pin_inst [[ord::get_db_block] findInst [string range $pin_name 0 $slash-1]]
        if {$pin_inst eq "NULL"} {
            error "antenna diode [$inst getName] names $pin_name, which does not exist"
        }
        set pin_net [[$pin_inst findITerm [string range $pin_name $slash+1 end]] getNet]
        set iterm [$inst findITerm A]
        set old_net [$iterm getNet]
        if {$pin_net ne "NULL" && $old_net ne $pin_net} {
            $iterm disconnect
            $iterm connect $pin_net
            unwire $old_net
            unwire $pin_net
            lappend moved $inst
        }
    }
    return $moved
}

# Counts the targets and the diodes in reach; stops on any target without.
proc check_block_diodes {} {
    set targets [block_diode_targets]
    set missing [missing_block_diodes]
    puts "block diodes: [llength $targets] hard block pins and gates they drive, [llength $missing] without a diode in reach"
    foreach entry [lrange $missing 0 19] {
        lassign $entry iterm x y reach kind distance
        puts [format "  %-70s %s" [block_diode_pin_name $iterm] \
                  [expr {$distance < 0 ? "no diode" : [format "nearest diode %.1f um, reach %.1f um" [um $distance] [um $reach]]}]]
    }
    if {[llength $missing]} {
        error "[llength $missing] hard block pins or the gates they drive have no antenna diode in reach"
    }
}

# Taken spans of every row, keyed by the row's lower edge, once for cells
# and once for hard placement blockages. The diodes are fixed, so they need
# none of the legaliser's padding.
proc row_occupancy {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
                                          [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
    }
    set edges [lsort -integer [dict keys $rows]]
    set base   [lindex $edges 0]
    set height [expr {[lindex [dict get $rows $base] 0 2] - $base}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            lappend boxes [list cells [$inst getBBox]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [list blockages [$blockage getBBox]]
        }
    }
    set occupancy [dict create rows $rows height $height cells {} blockages {}]
    foreach entry $boxes {
        lassign $entry kind box
        set first [expr {max(0, ([$box yMin] - $base) / $height)}]
        set last  [expr {([$box yMax] - $base - 1) / $height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict update occupancy $kind spans {
                dict lappend spans [expr {$base + $index * $height}] [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $occupancy
}

proc taken_spans {occupancy kinds edge} {
    set taken {}
    foreach kind $kinds {
        if {[dict exists $occupancy $kind $edge]} {
            lappend taken {*}[dict get $occupancy $kind $edge]
        }
    }
    return [lsort -integer -index 0 $taken]
}

# Lower-left corner and orientation of the free site nearest to x y for a
# cell of the given width, as {x y orient distance}, or {} within the reach.
# kinds names what is taken: cells, blockages or both.
proc nearest_free_site {occupancy kinds x y width reach} {
    set height [dict get $occupancy height]
    set best {}
    set best_distance [expr {$reach + 1}]
    set by_distance [lsort -integer -index 0 [lmap edge [dict keys [dict get $occupancy rows]] {
        list [expr {abs($edge + $height / 2 - $y)}] $edge
    }]]
    foreach entry $by_distance {
        lassign $entry row_distance edge
        if {$row_distance >= $best_distance} {
            break
        }
        set taken [taken_spans $occupancy $kinds $edge]
        foreach segment [dict get $occupancy rows $edge] {
            lassign $segment low high top orient site origin
            set spans {}
            set start $low
            foreach span $taken {
                lassign $span left right
                if {$right <= $start || $left >= $high} {
                    continue
                }
                if {$left > $start} {
                    lappend spans [list $start $left]
                }
                set start [expr {max($start, $right)}]
            }
            if {$high > $start} {
                lappend spans [list $start $high]
            }
            foreach span $spans {
                lassign $span left right
                set first [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
                set last  [expr {$origin + int(floor(double($right - $width - $origin) / $site)) * $site}]
                if {$last < $first} {
                    continue
                }
                set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
                set corner [expr {min(max($wanted, $first), $last)}]
                set distance [expr {abs($corner + $width / 2 - $x) + $row_distance}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $corner $edge $orient $distance]
                }
            }
        }
    }
    return $best
}

# Replaces each hard placement blockage under a diode by pieces that leave
# the diodes' footprints out: bands between the footprints' edges, each band
# cut at the footprints, and equal bands on top of each other merged.
proc cut_blockages_at {diodes} {
    set block [ord::get_db_block]
    set cut 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set area [$blockage getBBox]
        set holes {}
        foreach inst $diodes {
            set box [$inst getBBox]
            if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]
                && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
                lappend holes [list [expr {max([$box xMin], [$area xMin])}] [expr {max([$box yMin], [$area yMin])}] \
                                   [expr {min([$box xMax], [$area xMax])}] [expr {min([$box yMax], [$area yMax])}]]
            }
        }
        if {![llength $holes]} {
            continue
        }
        set edges [list [$area yMin] [$area yMax]]
        foreach hole $holes {
            lappend edges [lindex $hole 1] [lindex $hole 3]
        }
        set edges [lsort -integer -unique $edges]
        set pieces {}
        set previous {}
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
            set low  [lindex $edges $index]
            set high [lindex $edges $index+1]
            set spans {}
            set start [$area xMin]
            foreach hole [lsort -integer -index 0 $holes] {
                lassign $hole left bottom right top
                if {$bottom >= $high || $top <= $low || $right <= $start} {
                    continue
                }
                if {$left > $start} {
                    lappend spans [list $start $left]
                }
                set start [expr {max($start, $right)}]
            }
            if {[$area xMax] > $start} {
                lappend spans [list $start [$area xMax]]
            }
            if {$spans eq $previous && [llength $pieces]} {
                foreach piece_index [dict get $pieces last] {
                    dict set pieces $piece_index [lreplace [dict get $pieces $piece_index] 3 3 $high]
                }
                continue
            }
            set indices {}
            foreach span $spans {
                set piece_index [expr {[dict size $pieces]}]
                dict set pieces $piece_index [list [lindex $span 0] $low [lindex $span 1] $high]
                lappend indices $piece_index
            }
            dict set pieces last $indices
            set previous $spans
        }
        dict unset pieces last
        set max_density [$blockage getMaxDensity]
        odb::dbBlockage_destroy $blockage
        foreach piece [dict values $pieces] {
            set new [odb::dbBlockage_create $block {*}$piece]
            if {$max_density > 0} {
                $new setMaxDensity $max_density
            }
        }
        incr cut
    }
    return $cut
}

# Adds a fixed diode for each target without one in reach, after moving the
# diodes onto their pins' nets. Returns the diodes added or moved;
# the caller routes their nets again.
proc add_block_diodes {prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::block_diode_master]
    set width  [$master getWidth]
    set moved [follow_block_pins]
    set missing [missing_block_diodes]
    if {![llength $missing]} {
        puts "block diodes: [llength $moved] moved onto their pins' nets, every hard block pin and gate it drives has a diode in reach"
        return [llength $moved]
    }
    set occupancy [row_occupancy]
    set added {}
    set farthest 0
    set index 0
    foreach entry $missing {
        lassign $entry iterm x y reach kind
        set net [$iterm getNet]
        set distance [nearest_diode $net $x $y]
        if {$distance >= 0 && $distance <= $reach} {
            continue
        }
        set site [nearest_free_site $occupancy cells $x $y $width $reach]
        if {![llength $site]} {
            error "no free site within [um $reach] um of [block_diode_pin_name $iterm] for its antenna diode"
        }
        lassign $site corner_x corner_y orient distance
        while {[$block findInst ${prefix}_block_diode_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master ${prefix}_block_diode_$index]
        $inst setOrient $orient
        $inst setLocation 0 0
        set box [$inst getBBox]
        $inst setLocation [expr {$corner_x - [$box xMin]}] [expr {$corner_y - [$box yMin]}]
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect $net
        unwire $net
        odb::dbStringProperty_create $inst $::block_diode_property [block_diode_pin_name $iterm]
        dict update occupancy cells spans {
            dict lappend spans $corner_y [list $corner_x [expr {$corner_x + $width}]]
        }
        set farthest [expr {max($farthest, $distance)}]
        lappend added $inst
    }
    set cut [cut_blockages_at $added]
    global_connect
    puts [format "block diodes: %d moved onto their pins' nets, %d added for %d pins without one in reach, the farthest %.1f um from its pin, %d blockages cut round them" \
              [llength $moved] [llength $added] [llength $missing] [um $farthest] $cut]
    return [expr {[llength $moved] + [llength $added]}]
}
