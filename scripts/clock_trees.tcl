# -----------------------------------------------------------------------------
# clock_trees.tcl : size, levels and insertion delay per clock tree
# -----------------------------------------------------------------------------
#
# CLOCK_TREES_DB=build/flow/6_final.odb CLOCK_TREES_SPEF=build/flow/6_final.spef \
#     openroad -no_init -no_splash -threads 2 -exit scripts/clock_trees.tcl

set root_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]

proc fail {reason} {
    puts "clock_trees: FAIL, $reason"
    exit 1
}

# =============================================================================
# Inputs
# =============================================================================

proc input_file {variable {default ""}} {
    set path $default
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set path $::env($variable)
    }
    if {$path eq ""} {
        fail "$variable is not set"
    }
    if {![file isfile $path] || ![file readable $path]} {
        fail "$variable names $path, which does not exist"
    }
    return [file normalize $path]
}

set database [input_file CLOCK_TREES_DB]
set sdc      [input_file CLOCK_TREES_SDC $root_dir/constraints/func.sdc]

set corners {slow fast}
if {[info exists ::env(CLOCK_TREES_CORNERS)] && $::env(CLOCK_TREES_CORNERS) ne ""} {
    set corners $::env(CLOCK_TREES_CORNERS)
}
set both_spef [expr {[info exists ::env(CLOCK_TREES_SPEF)] ? $::env(CLOCK_TREES_SPEF) : ""}]
set spef {}
foreach corner $corners {
    if {$corner ni {slow fast}} {
        fail "no corner $corner, only slow and fast"
    }
    dict set spef $corner [input_file CLOCK_TREES_SPEF_[string toupper $corner] $both_spef]
}

# =============================================================================
# Tree walk
# =============================================================================

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pad_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the database has no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad] && [output_net $pad] ne "NULL"} {
            return [output_net $pad]
        }
    }
    fail "port $port reaches no input pad"
}

proc clock_gate {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Cells and sinks below a net. Delay cells count as buffers. Depth counts
# the buffers, inverters and gates from the root, and parent is the driving
# cell. With through, the walk passes clock gates, else they end it as sinks.
proc walk {root through} {
    set cells {}
    set sinks {}
    set nets {}
    set queue [list $root 0 root]
    while {[llength $queue]} {
        set queue [lassign $queue net depth parent]
        if {[dict exists $nets $net]} {
            fail "clock net [$net getName] is reached twice"
        }
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            switch -glob -- [$master getName] {
                sg13g2_buf_*     -
                sg13g2_dlygate*  { set kind buffer }
                sg13g2_inv_*     { set kind inverter }
                sg13g2_slgcp_*   { set kind [expr {$through && $pin eq "CLK" ? "gate" : "sink"}] }
                default          { set kind sink }
            }
            if {$kind eq "sink"} {
                dict set sinks [$iterm getName] [list $depth $parent [$master getName]]
                continue
            }
            dict set cells [$inst getName] [list $kind [expr {$depth + 1}] $parent]
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend queue $out [expr {$depth + 1}] [$inst getName]
            }
        }
    }
    return [dict create cells $cells sinks $sinks nets [dict keys $nets] note ""]
}

# Without copy gates, a copy's branch is every trunk buffer whose sinks all
# lie in the copy's receiver, alignment buffer and transmitter. Copy sinks
# on shared nets belong to no branch and are counted in the note.
proc copy_branch {trunk copy} {
    set pattern "^u_core/u_port/u_(rx|tx|align)_$copy\[/.]"
    set cells [dict get $trunk cells]
    set pure {}
    dict for {pin record} [dict get $trunk sinks] {
        set mine [regexp $pattern $pin]
        set node [lindex $record 1]
        while {$node ne "root"} {
            if {!$mine} {
                dict set pure $node 0
            } elseif {![dict exists $pure $node]} {
                dict set pure $node 1
            }
            set node [lindex [dict get $cells $node] 2]
        }
    }
    set branch [dict create cells {} sinks {} nets {}]
    set shared 0
    dict for {name record} $cells {
        if {[dict exists $pure $name] && [dict get $pure $name]} {
            dict set branch cells $name $record
            set net [output_net [[ord::get_db_block] findInst $name]]
            if {$net ne "NULL"} {
                dict lappend branch nets $net
            }
        }
    }
    dict for {pin record} [dict get $trunk sinks] {
        if {[dict exists $branch cells [lindex $record 1]]} {
            dict set branch sinks $pin $record
        } elseif {[regexp $pattern $pin]} {
            incr shared
        }
    }
    dict set branch note "no copy gates in this database, so the branch is the part of the port trunk whose\
 sinks all lie in u_rx_$copy, u_tx_$copy and u_align_$copy, with levels from the pad.\
 $shared sinks of the copy sit on shared trunk nets and are left out."
    return $branch
}

# =============================================================================
# Trees
# =============================================================================

if {[catch {read_db $database} message]} {
    fail "$database: $message"
}
if {[ord::get_db_block] eq "NULL"} {
    fail "$database holds no design"
}

set trees {}
dict set trees "core free" [walk [pad_net core_clk] 0]

set root_gate [clock_gate *u_root_gate*]
if {[llength $root_gate] != 1} {
    fail "[llength $root_gate] core root gates (*u_root_gate*) found, 1 expected"
}
if {![dict exists $trees "core free" sinks [$root_gate getName]/CLK]} {
    fail "the root gate [$root_gate getName] is not on the free core_clk branch"
}
dict set trees "core gated" [walk [output_net $root_gate] 1]
dict set trees "core gated" note "behind [$root_gate getName], with levels from the gate and its further gates walked through."

dict set trees "port trunk" [walk [pad_net port_clk] 0]
set copy_gates {}
foreach copy {a b c} {
    set gate [clock_gate *u_copy_gate_$copy*]
    if {[llength $gate] > 1} {
        fail "[llength $gate] copy gates match *u_copy_gate_$copy*"
    }
    if {[llength $gate]} {
        dict set copy_gates $copy $gate
    }
}
if {[dict size $copy_gates] ni {0 3}} {
    fail "copy gates for [dict keys $copy_gates] only"
}
foreach copy {a b c} {
    set name "port copy [string toupper $copy]"
    if {![dict size $copy_gates]} {
        dict set trees $name [copy_branch [dict get $trees "port trunk"] $copy]
        continue
    }
    set gate [dict get $copy_gates $copy]
    if {![dict exists $trees "port trunk" sinks [$gate getName]/CLK]} {
        fail "copy gate [$gate getName] is not on the port_clk trunk"
    }
    dict set trees $name [walk [output_net $gate] 0]
    dict set trees $name note "behind [$gate getName], with levels from the gate and its further gates as sinks."
}

dict set trees tck [walk [pad_net tck] 1]

set tree_clock {"core free" core_clk "core gated" core_clk "port trunk" port_clk
                "port copy A" port_clk "port copy B" port_clk "port copy C" port_clk tck tck}
dict for {name tree} $trees {
    if {![dict size [dict get $tree sinks]]} {
        fail "$name has no sinks"
    }
}

# =============================================================================
# Timing
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner_libs {
    slow {cells slow_1p08V_125C  pads slow_1p08V_3p0V_125C  sram slow_1p08V_125C}
    fast {cells fast_1p32V_m40C  pads fast_1p32V_3p6V_m40C  sram fast_1p32V_m55C}
}

# Both corners share one session. report_clock_latency then gives the fast
# minimum against the slow maximum, but the arrivals below are split by each
# path's own corner and matched one-corner sessions (CLOCK_TREES_CORNERS=slow).
define_corners {*}$corners
foreach corner $corners {
    set libs [dict get $corner_libs $corner]
    set files [list $platform_dir/sg13g2_stdcell_[dict get $libs cells].lib \
                    $platform_dir/sg13g2_io_[dict get $libs pads].lib]
    foreach master $sram_masters {
        lappend files $sram_dir/${master}_[dict get $libs sram].lib
    }
    foreach file $files {
        if {![file readable $file] || [catch {read_liberty -corner $corner $file} message]} {
            fail "Liberty $file can't be read"
        }
    }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
foreach clock {core_clk port_clk tck} {
    set found [sta::find_clock $clock]
    if {$found eq "NULL" || ![$found is_propagated]} {
        fail "$sdc gives no propagated clock $clock"
    }
}

foreach corner $corners {
    if {[catch {read_spef -corner $corner [dict get $spef $corner]} message]} {
        fail "[dict get $spef $corner]: $message"
    }
}

# Every net of every tree must carry extracted parasitics at every corner.
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set bare {}
    dict for {name tree} $trees {
        foreach net [dict get $tree nets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            if {![sta::parasitics_annotated [sta::find_pin [$driver getName]] $scene]} {
                dict set bare [$net getName] 1
            }
        }
    }
    if {[dict size $bare]} {
        fail "[dict size $bare] clock nets have no parasitics at $corner in [dict get $spef $corner] (first [lindex [dict keys $bare] 0])"
    }
}

if {[catch {source $root_dir/flow/clock_report.tcl} message]} {
    fail "flow/clock_report.tcl: $message"
}
sta::worst_slack_cmd max

# The arrival is the mean of early and late, as sign-off takes it, at the
# pin's active edge. A clock gate has no launching arc to name that edge, so
# its rising edge is taken, as for any pin without one.
proc arrival {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        fail "OpenSTA has no pin $pin_name"
    }
    if {![get_property [$pin liberty_port] is_clock]} {
        fail "the $clock tree reaches $pin_name, which is no clock pin"
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    return [expr {[dict exists $found $clock] ? [dict get $found $clock] : {}}]
}

# =============================================================================
# Report
# =============================================================================

set format "%-12s %-5s %8s %10s %6s %7s %6s %8s %8s %8s %8s"
puts [format $format tree corner buffers inverters gates levels sinks min mean max skew]
puts [format $format "" "" "" "" "" "" "" (ns) (ns) (ns) (ns)]
set missing {}
dict for {name tree} $trees {
    set clock [dict get $tree_clock $name]
    set counts [dict create buffer 0 inverter 0 gate 0]
    dict for {cell record} [dict get $tree cells] {
        dict incr counts [lindex $record 0]
    }
    set levels 0
    set times {}
    dict for {pin record} [dict get $tree sinks] {
        lassign $record depth parent master
        set levels [expr {max($levels, $depth)}]
        if {[string match sg13g2_slgcp_* $master]} {
            dict incr counts gate
        }
        set corner_times [arrival $pin $clock]
        foreach corner $corners {
            if {[dict exists $corner_times $corner]} {
                dict lappend times $corner [expr {[dict get $corner_times $corner] * 1e9}]
            } else {
                dict incr missing "$name at $corner"
            }
        }
    }
    set sinks [dict size [dict get $tree sinks]]
    foreach corner $corners {
        set stats {- - - -}
        if {[dict exists $times $corner] && [llength [dict get $times $corner]] == $sinks} {
            set values [dict get $times $corner]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / $sinks}]
            set stats [lmap value [list $low $mean $high [expr {$high - $low}]] {format %.3f $value}]
        }
        puts [format $format $name $corner [dict get $counts buffer] [dict get $counts inverter] \
                  [dict get $counts gate] $levels $sinks {*}$stats]
    }
}

puts ""
dict for {name tree} $trees {
    if {[dict get $tree note] ne ""} {
        puts "$name: [dict get $tree note]"
    }
}
puts "Gates are the clock gates past the root. They are sinks of the core free branch, the port trunk and\
 the copy branches, and part of the core gated tree and of tck."
puts "Arrivals are the mean of early and late at each sink's active edge, counted from the clock port."
foreach corner $corners {
    puts "$corner parasitics: [dict get $spef $corner]"
}

if {[dict size $missing]} {
    fail "no arrival at [join [lmap {where count} $missing {string cat "$count sinks of $where"}] {, }]"
}
puts "clock_trees: PASS"
