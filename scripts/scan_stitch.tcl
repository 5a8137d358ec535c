# -----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains in placement order
# -----------------------------------------------------------------------------

set stitch_block [ord::get_db_block]
set stitch_db    [ord::get_db]
set chain_count  8

# =============================================================================
# Net tracing
# =============================================================================

proc signal_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

proc pad_iterm {name pin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isPad] && [regexp "(^|/)$name\$" [$inst getName]]} {
            return [$inst findITerm $pin]
        }
    }
    error "scan_stitch: no pad named $name"
}

proc pad_port {inst} {
    return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
}

# Clock port and active edge behind a clock pin, through buffers, inverters
# and clock gates
proc clock_domain {net} {
    set start [$net getName]
    if {[info exists ::clock_domains($start)]} {
        return $::clock_domains($start)
    }
    set inverted 0
    while {1} {
        set driver [signal_driver $net]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_IOPad} $master]} {
            set domain [list [pad_port $inst] [expr {$inverted ? "fall" : "rise"}]]
            set ::clock_domains($start) $domain
            return $domain
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "scan_stitch: [$inst getName] ($master) sits on the clock of $start"
        }
    }
}

proc flop_domain {inst} {
    return [clock_domain [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage goes by its RTL name, or by a D pin fed
# straight from a flop of another clock.
proc first_stage {inst} {
    if {[string match *stage_1* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [signal_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    return [expr {[lindex [flop_domain [$driver getInst]] 0] ne [lindex [flop_domain $inst] 0]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Position on a Hilbert curve of 1024 x 1024 cells over the core
proc hilbert_index {x y} {
    set side 1024
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# =============================================================================
# Scan pins
# =============================================================================

for {set k 0} {$k < $chain_count} {incr k} {
    set port [expr {$k < 4 ? "pa" : "pb"}]
    set bit  [expr {$k % 4}]
    set in_pad  [[pad_iterm pad_${port}_req_data_$bit p2c] getInst]
    set out_pad [[pad_iterm pad_${port}_rsp_data_$bit c2p] getInst]
    set scan_in($k)       [[$in_pad findITerm p2c] getNet]
    set scan_in_pin($k)   [pad_port $in_pad]
    set scan_in_at($k)    [centre $in_pad]
    set scan_out_pin($k)  [pad_port $out_pad]
    set scan_out_at($k)   [centre $out_pad]

    # The core's scan_out bit is a tie cell in front of the test-mode mux.
    # Search the pad's combinational fan-in for the one input a tie drives.
    set scan_out($k) {}
    set nets [list [[$out_pad findITerm c2p] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [signal_driver $net]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
                || [regexp {^sg13g2_(s?df|dl|s?lgcp|IOPad)} [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set source [signal_driver [$iterm getNet]]
                if {$source ne "NULL" && [regexp {^sg13g2_tie} [[[$source getInst] getMaster] getName]]} {
                    lappend scan_out($k) $iterm
                } else {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $scan_out($k)] != 1} {
        error "scan_stitch: $scan_out_pin($k) has [llength $scan_out($k)] tied inputs in its fan-in, 1 expected"
    }
}

# =============================================================================
# Flops by clock domain
# =============================================================================

set flops {}
foreach inst [$stitch_block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
            error "scan_stitch: [$inst getName] is not a scan flop"
        }
        lappend flops $inst
    }
}

set groups {}
set clock_sizes {}
foreach inst $flops {
    set domain [flop_domain $inst]
    dict lappend groups $domain $inst
    dict incr clock_sizes [lindex $domain 0]
}

# Domains run in one sequence, smallest clock first. Falling-edge flops open
# the sequence ahead of their clock's rising ones: that step is a half-cycle
# path and needs no latch, but a falling-edge flop behind another clock would
# race its lockup latch.
set clocks [lsort -stride 2 -index 1 -integer $clock_sizes]
set falling {}
dict for {domain members} $groups {
    if {[lindex $domain 1] eq "fall"} {
        lappend falling [lindex $domain 0]
    }
}
if {[llength $falling] > 1} {
    error "scan_stitch: falling-edge flops on several clocks ($falling)"
}
set order {}
foreach {clock size} $clocks {
    if {$clock in $falling} {
        set order [linsert $order 0 [list $clock rise]]
        set order [linsert $order 0 [list $clock fall]]
    } else {
        lappend order [list $clock rise]
    }
}

# =============================================================================
# Placement order
# =============================================================================

set core   [$stitch_block getCoreArea]
set scale  [expr {1024.0 / max([$core dx], [$core dy])}]
set stream  {}
set last_at {}
foreach domain $order {
    if {![dict exists $groups $domain]} {
        continue
    }
    set keyed {}
    foreach inst [dict get $groups $domain] {
        lassign [centre $inst] x y
        set cell_x [expr {min(1023, int(($x - [$core xMin]) * $scale))}]
        set cell_y [expr {min(1023, int(($y - [$core yMin]) * $scale))}]
        lappend keyed [list [hilbert_index $cell_x $cell_y] $inst]
    }
    set run {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend run [lindex $item 1]
    }

    # Enter each domain at the end nearer the last one. The falling-edge
    # domain keeps its place at the head.
    if {[lindex $domain 1] ne "fall" && $last_at ne ""
        && [distance $last_at [centre [lindex $run end]]] < [distance $last_at [centre [lindex $run 0]]]} {
        set run [lreverse $run]
    }
    lappend stream {*}$run
    set last_at [centre [lindex $run end]]
}

# =============================================================================
# Cut into balanced chains
# =============================================================================

set total  [llength $stream]
set base   [expr {$total / $chain_count}]
set extra  [expr {$total % $chain_count}]
set start  0
set pieces {}
for {set k 0} {$k < $chain_count} {incr k} {
    set size [expr {$base + ($k < $extra)}]
    lappend pieces [lrange $stream $start [expr {$start + $size - 1}]]
    incr start $size
}

# Hilbert order leaves detours where the curve folds back. Reverse short
# stretches where that shortens the chain, within one domain at a time.
proc shorten {piece window} {
    set count [llength $piece]
    set at    [lmap inst $piece {centre $inst}]
    set clock [lmap inst $piece {flop_domain $inst}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 1} {incr i} {
            set before [lindex $at [expr {$i - 1}]]
            for {set j [expr {$i + 1}]} {$j < min($count - 1, $i + $window)} {incr j} {
                if {[lindex $clock $j] ne [lindex $clock $i]} {
                    break
                }
                set after [lindex $at [expr {$j + 1}]]
                set gain [expr {[distance $before [lindex $at $i]] + [distance [lindex $at $j] $after]
                              - [distance $before [lindex $at $j]] - [distance [lindex $at $i] $after]}]
                if {$gain > 0} {
                    set piece [lreplace $piece $i $j {*}[lreverse [lrange $piece $i $j]]]
                    set at    [lreplace $at $i $j {*}[lreverse [lrange $at $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return $piece
}

set pieces [lmap piece $pieces {shorten $piece 48}]

# Keep synchronizer first stages off the end of a chain and off the launching
# side of a lockup latch, where they would feed more than the next stage.
set moved 0

proc keep_first_stages_inside {piece} {
    set last [expr {[llength $piece] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set inst [lindex $piece $i]
        set ends_run [expr {$i == $last
            || [lindex [flop_domain $inst] 0] ne [lindex [flop_domain [lindex $piece [expr {$i + 1}]]] 0]}]
        if {!$ends_run || ![first_stage $inst]} {
            continue
        }
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set other [lindex $piece $j]
            if {[flop_domain $other] ne [flop_domain $inst]} {
                set j -1
                break
            }
            if {![first_stage $other]} {
                break
            }
        }
        if {$j < 0} {
            error "scan_stitch: no flop to trade places with [$inst getName]"
        }
        lset piece $i [lindex $piece $j]
        lset piece $j $inst
        incr ::moved
    }
    return $piece
}

set pieces [lmap piece $pieces {keep_first_stages_inside $piece}]

# Each piece goes to the scan pins nearest its two ends.
set costs {}
for {set p 0} {$p < $chain_count} {incr p} {
    set piece [lindex $pieces $p]
    for {set k 0} {$k < $chain_count} {incr k} {
        lappend costs [list [expr {[distance $scan_in_at($k) [centre [lindex $piece 0]]]
                                   + [distance [centre [lindex $piece end]] $scan_out_at($k)]}] $p $k]
    }
}
set taken {}
foreach item [lsort -integer -index 0 $costs] {
    lassign $item cost p k
    if {[info exists chain($k)] || $p in $taken} {
        continue
    }
    set chain($k) [lindex $pieces $p]
    lappend taken $p
}

# A piece cut from the stream keeps the stream's direction, and shortening
# from that end can strand a long hop that the other end avoids. Each chain is
# therefore laid again between its own scan pins: each domain along the curve,
# entered at the end nearer the last flop, and the first run either way round,
# whichever is shorter with the pins once shortened. Reversals of up to 192
# flops reach back across the folds that a window of 48 leaves.
proc chain_length {order in_at out_at} {
    set length [distance $in_at [centre [lindex $order 0]]]
    for {set i 1} {$i < [llength $order]} {incr i} {
        incr length [distance [centre [lindex $order [expr {$i - 1}]]] [centre [lindex $order $i]]]
    }
    return [expr {$length + [distance [centre [lindex $order end]] $out_at]}]
}

for {set k 0} {$k < $chain_count} {incr k} {
    set runs {}
    foreach inst $chain($k) {
        lassign [centre $inst] x y
        set cell_x [expr {max(0, min(1023, int(($x - [$core xMin]) * $scale)))}]
        set cell_y [expr {max(0, min(1023, int(($y - [$core yMin]) * $scale)))}]
        dict lappend runs [flop_domain $inst] [list [hilbert_index $cell_x $cell_y] $inst]
    }
    set best {}
    set turns [expr {[lindex [lindex [dict keys $runs] 0] 1] eq "fall" ? {0} : {0 1}}]
    foreach first $turns {
        set order {}
        dict for {domain keyed} $runs {
            set run [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
            if {[llength $order]
                ? [distance [centre [lindex $order end]] [centre [lindex $run end]]]
                  < [distance [centre [lindex $order end]] [centre [lindex $run 0]]]
                : $first} {
                set run [lreverse $run]
            }
            lappend order {*}$run
        }
        set order  [shorten $order 192]
        set length [chain_length $order $scan_in_at($k) $scan_out_at($k)]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $order]
        }
    }
    set chain($k) [keep_first_stages_inside [lindex $best 1]]
}

# =============================================================================
# Stitching
# =============================================================================

proc place_beside {inst at} {
    set block [ord::get_db_block]
    lassign $at x y
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set pitch [[$row getSite] getWidth]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}]
            set x [expr {min($x, [$box xMax] - [[$inst getMaster] getWidth])}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus PLACED
            return
        }
    }
    error "scan_stitch: no row under [$inst getName]"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

set latch_master [$stitch_db findMaster sg13g2_dllrq_1]
set tie_master   [$stitch_db findMaster sg13g2_tiehi]
set summary      {}
set total_wire   0.0
set all_lockups  0

for {set k 0} {$k < $chain_count} {incr k} {
    set net      $scan_in($k)
    set previous {}
    set lockups  0
    set shift    0
    set wire     [distance $scan_in_at($k) [centre [lindex $chain($k) 0]]]
    set domains  {}
    foreach inst $chain($k) {
        set domain [flop_domain $inst]
        if {$domain ne [lindex $domains end]} {
            lappend domains $domain
        }
        if {$previous ne ""} {
            incr wire [distance [centre $previous] [centre $inst]]
        }

        # Lockup latch, transparent while the launching clock is low, so the
        # bit leaves half a cycle after its launching edge.
        if {$previous ne "" && [lindex [flop_domain $previous] 0] ne [lindex $domain 0]} {
            incr lockups
            set name  scan_chain_${k}_lockup_$lockups
            set latch [odb::dbInst_create $stitch_block $latch_master $name]
            set tie   [odb::dbInst_create $stitch_block $tie_master ${name}_tie]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie L_HI]
            set net [output_net $latch Q]
            place_beside $latch [centre $previous]
            lassign [centre $previous] x y
            place_beside $tie [list [expr {$x + [$latch_master getWidth]}] $y]
        }

        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        incr shift
        set previous $inst
    }

    # A falling-edge flop at the head takes its bit half a cycle after the
    # rising edge, and the next flop half a cycle later, so the head saves one
    # shift cycle. Each further falling-edge flop holds a bit of its own.
    if {[lindex [flop_domain [lindex $chain($k) 0]] 1] eq "fall"} {
        incr shift -1
    }

    # Scan-out: the tie leaves the mux input to the last flop.
    set mux_input [lindex $scan_out($k) 0]
    set tie_net   [$mux_input getNet]
    $mux_input disconnect
    $mux_input connect $net
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[signal_driver $tie_net] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    incr wire [distance [centre $previous] $scan_out_at($k)]

    incr all_lockups $lockups
    set total_wire [expr {$total_wire + [um $wire]}]
    lappend summary [list $k $scan_in_pin($k) $scan_out_pin($k) [llength $chain($k)] $lockups $shift \
                         [join [lmap domain $domains {join $domain /}] ,] [format %.0f [um $wire]]]
}

global_connect

# =============================================================================
# Report
# =============================================================================

set table [open $::build_dir/scan_chains.tsv w]
puts $table [join {chain scan_in scan_out flops lockups shift_cycles domains wire_um} \t]
foreach row $summary {
    puts $table [join $row \t]
}
close $table

set lengths [lmap row $summary {lindex $row 3}]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "%-5s  %-16s %-16s %6s %7s %6s  %-36s %8s" \
          chain scan-in scan-out flops lockups shift domains wire_um]
foreach row $summary {
    puts [format "%-5s  %-16s %-16s %6d %7d %6d  %-36s %8s" {*}$row]
}
puts [format "scan_stitch: %d flops on %d chains, %d to %d long (%.2f%% apart), %d lockups, %.1f mm of chain wire" \
          $total $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] \
          $all_lockups [expr {$total_wire / 1000.0}]]
puts "scan_stitch: $moved synchronizer first stages moved off chain and segment ends"
