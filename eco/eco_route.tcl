# -----------------------------------------------------------------------------
# eco_route.tcl : functional patch placed and routed on release 1.0
# -----------------------------------------------------------------------------

source $::env(VMC_FLOW_DIR)/common.tcl
package require json

read_db $::env(VMC_BASE_ODB)
read_libraries
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Release 1.0 as it stands
# =============================================================================

# Fill cells are the finish stage's and come back there. Everything else is
# recorded, so that no 1.0 cell moves and only changed nets are routed again.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "eco: $fill_count fill cells removed"

set before {}
set by_name {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    dict set by_name [string map {\\ ""} $name] $inst
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -start_incremental

# =============================================================================
# Patch
# =============================================================================

proc instance {path cell} {
    set name [expr {$path eq "" ? $cell : "$path/$cell"}]
    if {![dict exists $::by_name $name]} {
        return ""
    }
    return [dict get $::by_name $name]
}

# A 1.0 net by its driver, else by a pin it feeds
proc old_net {path reference} {
    if {[dict exists $reference driver]} {
        lassign [dict get $reference driver] cell pin
        set inst [instance $path $cell]
        if {$inst ne ""} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                return $net
            }
        }
    }
    if {[dict exists $reference loads]} {
        foreach load [dict get $reference loads] {
            lassign $load cell pin
            set inst [instance $path $cell]
            if {$inst ne ""} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    return $net
                }
            }
        }
    }
    error "eco: no 1.0 net for $path: $reference"
}

proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: cannot create $master $name"
    }
    lappend ::added $cell
    return $cell
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# The net that a patch reference names, building inverters and ties on demand
proc resolve {path reference} {
    if {[dict exists $reference new]} {
        return [dict get $::patch_nets $path [dict get $reference new]]
    }
    if {[dict exists $reference invert]} {
        set source [old_net $path [dict get $reference invert]]
        set key "$path:[$source getName]"
        if {![dict exists $::inverters $key]} {
            set number [dict size $::inverters]
            set cell [new_cell sg13g2_inv_1 "$path/eco_inv_$number"]
            set net  [new_net "$path/eco_inv_${number}_net"]
            [$cell findITerm A] connect $source
            [$cell findITerm Y] connect $net
            dict set ::gained [$source getName] [list $source $path]
            dict set ::inverters $key $net
        }
        return [dict get $::inverters $key]
    }
    if {[dict exists $reference const]} {
        set level [dict get $reference const]
        set key "$path:const$level"
        if {![dict exists $::inverters $key]} {
            set master [expr {$level eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin    [expr {$level eq "1" ? "L_HI" : "L_LO"}]
            set number [dict size $::inverters]
            set cell [new_cell $master "$path/eco_tie_$number"]
            set net  [new_net "$path/eco_tie_${number}_net"]
            [$cell findITerm $pin] connect $net
            dict set ::inverters $key $net
        }
        return [dict get $::inverters $key]
    }
    return [old_net $path $reference]
}

set patch_file [open $::env(VMC_ECO_PATCH)]
set patch [json::json2dict [read $patch_file]]
close $patch_file

set added       {}
set gained      {}
set sweep_seeds {}
set inverters   {}
set patch_nets {}
set touched    {}

foreach module [dict get $patch modules] {
    set path [dict get $module path]

    # cells and their output nets first, then their inputs
    foreach cell [dict get $module cells] {
        set inst [new_cell [dict get $cell type] "$path/eco_[dict get $cell name]"]
        dict for {pin reference} [dict get $cell pins] {
            if {[dict exists $reference new] && [[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
                set net [new_net "$path/eco_net_[dict get $reference new]"]
                dict set patch_nets $path [dict get $reference new] $net
                [$inst findITerm $pin] connect $net
            }
        }
    }
    foreach cell [dict get $module cells] {
        set inst [instance $path "eco_[dict get $cell name]"]
        if {$inst eq ""} {
            set inst [$block findInst "$path/eco_[dict get $cell name]"]
        }
        dict for {pin reference} [dict get $cell pins] {
            if {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
                continue
            }
            set net [resolve $path $reference]
            [$inst findITerm $pin] connect $net
            if {![dict exists $reference new]} {
                dict set gained [$net getName] [list $net $path]
            }
        }
    }

    # Endpoints: a register pin moves to its new source. A module output
    # keeps its net, whose driver becomes the new source's driver.
    foreach rewire [dict get $module rewires] {
        set source [resolve $path [dict get $rewire source]]
        if {[dict exists $rewire cell]} {
            set inst [instance $path [dict get $rewire cell]]
            if {$inst eq ""} {
                error "eco: endpoint [dict get $rewire endpoint] is not in the database"
            }
            set iterm [$inst findITerm [dict get $rewire pin]]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $source
            dict set touched [$old getName] $old
            set old_driver [$old getFirstOutput]
            if {$old_driver ne "NULL"} {
                lappend sweep_seeds [$old_driver getInst]
            }
        } else {
            lassign [dict get $rewire old_driver] cell pin
            set driver_inst [instance $path $cell]
            set port_net [[$driver_inst findITerm $pin] getNet]
            [$driver_inst findITerm $pin] disconnect
            lappend sweep_seeds $driver_inst
            foreach iterm [$source getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            dict for {key net} [dict get $patch_nets $path] {
                if {$net eq $source} {
                    dict set patch_nets $path $key $port_net
                }
            }
            dict for {key net} $inverters {
                if {$net eq $source} {
                    dict set inverters $key $port_net
                }
            }
            if {[llength [$source getBTerms]] == 0} {
                odb::dbNet_destroy $source
            }
            set source $port_net
        }
        dict set touched [$source getName] $source
        puts "eco: [dict get $rewire endpoint] in $path rewired"
    }
}
puts "eco: [llength $added] cells added"

# =============================================================================
# Dead gates
# =============================================================================

# A gate whose outputs feed nothing goes, and then whatever fed only it.
proc is_gate {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(s?df|dl|lgcp|slgcp|sighold|antenna|fill|decap)} [$master getName]]} {
        return 0
    }
    return [expr {[lsearch -exact $::added $inst] < 0}]
}

proc feeds_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set worklist $sweep_seeds
while {[llength $worklist]} {
    set inst [lindex $worklist 0]
    set worklist [lrange $worklist 1 end]
    if {[lsearch -exact $removed [$inst getName]] >= 0 || ![is_gate $inst] || ![feeds_nothing $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
            continue
        }
        $iterm disconnect
        dict set touched [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend worklist [$driver getInst]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
foreach name $removed {
    puts "eco: removed $name"
}
puts "eco: [llength $removed] dead gates removed"

# =============================================================================
# Fanout of the 1.0 nets that the patch reads
# =============================================================================

# Liberty allows 8 loads a net here. A 1.0 net that the patch's inputs take
# over that gets a buffer for the patch's pins, and for as many of its old
# loads as keep both nets within the limit. Antenna diodes are not loads.
set max_fanout 8

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster sg13g2_antennanp]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set fanout_buffers 0
dict for {name entry} $gained {
    lassign $entry net path
    set loads [signal_loads $net]
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$count <= $max_fanout} {
        continue
    }
    set own {}
    set old {}
    foreach iterm $loads {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            lappend own $iterm
        } else {
            lappend old $iterm
        }
    }
    set moving [expr {$count + 1 - $max_fanout}]
    set moved_old [lrange $old 0 [expr {$moving - [llength $own] - 1}]]
    set buffer [new_cell sg13g2_buf_2 "$path/eco_fanout_$fanout_buffers"]
    set branch [new_net "$path/eco_fanout_${fanout_buffers}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm [concat $own $moved_old] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set touched [$net getName] $net
    dict set touched [$branch getName] $branch
    puts "eco: [$net getName] had $count loads, [llength $own] patch and [llength $moved_old] old pins behind eco_fanout_$fanout_buffers"
    incr fanout_buffers
}
puts "eco: $fanout_buffers fanout buffers"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the centre of the 1.0 cells it connects to, and
# the legaliser moves only new cells: every 1.0 cell is locked meanwhile.
proc centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced]} {
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach pass {1 2 3} {
    foreach inst $added {
        if {[$inst isPlaced]} {
            continue
        }
        set location [centre $inst]
        if {[llength $location]} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] ne
        [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
        puts "eco: 1.0 cell $name moved or changed"
    }
}
if {$moved} {
    error "eco: $moved cells of release 1.0 moved"
}

# =============================================================================
# Routing of the changed nets
# =============================================================================

foreach inst $added {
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
global_connect
check_supplies
global_route -end_incremental
puts "eco: [dict size $touched] nets to route again"

set route_options [list -output_drc $build_dir/5_6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set round 0
while {[check_antennas] && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/5_6_eco_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
set report [open $build_dir/5_6_eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
    error "$markers routing violations remain after the ECO, see 5_6_eco_drc.rpt"
}
global_connect
check_supplies

# The lists that the sign-off configuration's [frozen] entry and goals use
set listing [open $build_dir/5_6_eco_cells.txt w]
foreach inst $added {
    puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        puts $listing "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name $removed {
    puts $listing "removed $name"
}
close $listing

save_stage 5_6_eco
