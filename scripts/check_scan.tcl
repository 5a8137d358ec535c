# -----------------------------------------------------------------------------
# check_scan.tcl : scan chains of a database against the test targets
# -----------------------------------------------------------------------------
#
# openroad -db build/flow/3_1_global.odb -exit scripts/check_scan.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  no database loaded (give it with -db)"
    exit 1
}

set chain_count   8
set balance_limit 0.02

# Flops that may stay off the chains, as name patterns with their reason
set unchained_allowed {}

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

# =============================================================================
# Tracing
# =============================================================================

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [master_of $inst]]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

proc signal_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

proc pad_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isPad] && [regexp "(^|/)$name\$" [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

proc pad_port {inst} {
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        return "[$inst getName] (no port)"
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Clock port and active edge of a clock or latch enable pin, or an empty list
proc clock_domain {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [signal_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad]} {
            return [list [pad_port $inst] [expr {$inverted ? "fall" : "rise"}]]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} [master_of $inst]]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp} [master_of $inst]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

proc flop_clock {inst} {
    global flop_clocks
    if {![info exists flop_clocks($inst)]} {
        set flop_clocks($inst) [clock_domain [$inst findITerm CLK]]
    }
    return $flop_clocks($inst)
}

# Scan inputs and lockup latch inputs reached from a net through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [regexp {^sg13g2_sdf} [master_of $inst]]} {
                lappend found $inst
            } elseif {$pin eq "D" && [regexp {^sg13g2_dl} [master_of $inst]]} {
                lappend found $inst
            } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc first_stage {inst} {
    if {[string match *stage_1* [$inst getName]]} {
        return 1
    }
    set driver [signal_driver [[$inst findITerm D] getNet]]
    if {$driver eq "NULL" || ![is_flop [$driver getInst]]} {
        return 0
    }
    return [expr {[lindex [flop_clock [$driver getInst]] 0] ne [lindex [flop_clock $inst] 0]}]
}

# Nets in the combinational fan-in of a pad input, and the tie cells among them
proc fan_in {iterm depth} {
    set nets [list [$iterm getNet]]
    set cone {}
    set ties 0
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || $net in $cone} {
                continue
            }
            lappend cone $net
            set driver [signal_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[regexp {^sg13g2_tie} [master_of $inst]]} {
                incr ties
            }
            if {[is_flop $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
                || [regexp {^sg13g2_(dl|s?lgcp|tie)} [master_of $inst]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return [list $cone $ties]
}

# =============================================================================
# Flops and scan enable
# =============================================================================

set flops {}
set plain {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
        if {![regexp {^sg13g2_sdf} [master_of $inst]]} {
            lappend plain [$inst getName]
        }
    }
}
item [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] of [llength $flops] are not)"
foreach name [lrange $plain 0 19] {
    puts "      not a scan flop: $name"
}

set enable_pad [pad_inst pad_scan_en]
item [expr {$enable_pad ne "NULL"}] "scan enable pad pad_scan_en found"
set enable_net [expr {$enable_pad eq "NULL" ? "NULL" : [[$enable_pad findITerm p2c] getNet]}]
set off_enable {}
foreach inst $flops {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne $enable_net} {
        set driver [signal_driver $net]
        set net [expr {$driver ne "NULL" && [is_buffer [$driver getInst]] ? [[[$driver getInst] findITerm A] getNet] : "NULL"}]
    }
    if {$net eq "NULL"} {
        lappend off_enable [$inst getName]
    }
}
item [expr {[llength $off_enable] == 0}] "every scan flop's SCE is on scan_en ([llength $off_enable] are not)"
foreach name [lrange $off_enable 0 19] {
    puts "      SCE elsewhere: $name"
}

# =============================================================================
# Chains
# =============================================================================

set on_chain {}
set lengths  {}
set table    {}
for {set k 0} {$k < $chain_count} {incr k} {
    set port     [expr {$k < 4 ? "pa" : "pb"}]
    set in_pad   [pad_inst pad_${port}_req_data_[expr {$k % 4}]]
    set out_pad  [pad_inst pad_${port}_rsp_data_[expr {$k % 4}]]
    if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
        item 0 "chain $k: scan pads pad_${port}_req_data_[expr {$k % 4}] and pad_${port}_rsp_data_[expr {$k % 4}] exist"
        continue
    }
    set in_pin   [pad_port $in_pad]
    set out_pin  [pad_port $out_pad]
    item [expr {$in_pin eq "${port}_req_data\[[expr {$k % 4}]\]" && $out_pin eq "${port}_rsp_data\[[expr {$k % 4}]\]"}] \
        "chain $k: scan pads on pins $in_pin and $out_pin"

    # Walk from the scan-in pad to the last element
    set elements {}
    set net      [[$in_pad findITerm p2c] getNet]
    set broken   ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            set broken "forks at [$net getName] into [llength $loads] scan inputs"
            break
        }
        set inst [lindex $loads 0]
        if {[dict exists $on_chain $inst]} {
            set broken "meets [$inst getName] a second time"
            break
        }
        dict set on_chain $inst $k
        lappend elements $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$broken ne ""} {
        item 0 "chain $k $broken"
    }

    set chain_flops [lmap inst $elements {expr {[is_flop $inst] ? $inst : [continue]}}]
    lappend lengths [llength $chain_flops]
    set chain_elements($k) $elements
    set chain_pads($k)     [list $in_pad $out_pad]

    # Lockups and domain changes
    set lockups  0
    set changes  0
    set previous {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
        set inst [lindex $elements $i]
        if {![is_flop $inst]} {
            incr lockups
            set launch  [lindex $elements [expr {$i - 1}]]
            set capture [lindex $elements [expr {$i + 1}]]
            if {$i == 0 || ![is_flop $launch] || $capture eq "" || ![is_flop $capture]} {
                item 0 "chain $k: lockup [$inst getName] does not sit between two flops"
                continue
            }
            set gate   [clock_domain [$inst findITerm GATE_N]]
            set reset  [signal_driver [[$inst findITerm RESET_B] getNet]]
            set faults {}
            if {[master_of $inst] ne "sg13g2_dllrq_1"} {
                lappend faults "is [master_of $inst]"
            }
            if {$gate ne [flop_clock $launch]} {
                lappend faults "GATE_N follows [join $gate /] instead of the launching clock"
            }
            if {$reset eq "NULL" || ![regexp {^sg13g2_tiehi} [master_of [$reset getInst]]]} {
                lappend faults "RESET_B is not tied high"
            }
            if {[first_stage $launch]} {
                lappend faults "its launching flop is a synchronizer first stage"
            }
            item [expr {[llength $faults] == 0}] \
                "chain $k: lockup [$inst getName] from [join [flop_clock $launch] /] to [join [flop_clock $capture] /], GATE_N on [join $gate /][join [lmap fault $faults {string cat ", " $fault}] {}]"
            continue
        }
        set clock [flop_clock $inst]
        if {$clock eq ""} {
            item 0 "chain $k: [$inst getName] has no clock traced to a clock pad"
        }
        if {$previous ne "" && [lindex [flop_clock $previous] 0] ne [lindex $clock 0]} {
            incr changes
            if {[is_flop [lindex $elements [expr {$i - 1}]]]} {
                item 0 "chain $k: [$previous getName] ([join [flop_clock $previous] /]) to [$inst getName] ([join $clock /]) has no lockup"
            }
        }
        set previous $inst
    }

    # Last element and scan-out
    set last [lindex $elements end]
    if {$last eq ""} {
        item 0 "chain $k: nothing on the scan-in net of $in_pin"
        continue
    }
    lassign [fan_in [$out_pad findITerm c2p] 12] cone ties
    item [expr {[[$last findITerm Q] getNet] in $cone && $ties == 0}] \
        "chain $k: last element [$last getName] drives $out_pin, $ties tie cells left in its fan-in"
    item [expr {![first_stage $last]}] "chain $k: last flop [$last getName] is no synchronizer first stage"

    lappend table [format "%-5d  %-16s %-16s %6d %7d %7d" $k $in_pin $out_pin [llength $chain_flops] $lockups $changes]
}

# =============================================================================
# Placement order
# =============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Hops along a list of points, longest first
proc hops {points} {
    set lengths {}
    for {set i 1} {$i < [llength $points]} {incr i} {
        lappend lengths [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
    }
    return [lsort -integer -decreasing $lengths]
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

# Short reversals within one domain, both ends kept
proc shorten {at domains window} {
    set count [llength $at]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 1} {incr i} {
            set before [lindex $at [expr {$i - 1}]]
            for {set j [expr {$i + 1}]} {$j < min($count - 1, $i + $window)} {incr j} {
                if {[lindex $domains $j] ne [lindex $domains $i]} {
                    break
                }
                set after [lindex $at [expr {$j + 1}]]
                set gain [expr {[distance $before [lindex $at $i]] + [distance [lindex $at $j] $after]
                              - [distance $before [lindex $at $j]] - [distance [lindex $at $i] $after]}]
                if {$gain > 0} {
                    set at [lreplace $at $i $j {*}[lreverse [lrange $at $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return $at
}

# Detailed placement and the ECO move cells after stitching, and a cell moved
# across a fold of the Hilbert curve shifts in the reference order: stitched
# chains measured 6% under to 3% over their reference, netlist order ten times
# over. Hops, pads aside, are compared longest with longest: the stitched
# chains' came to at most 85% of their limits, and a far flop hung on overruns.
set wire_margin 0.10
set hop_margin  0.25
set hop_slack   50

set core   [$block getCoreArea]
set scale  [expr {1024.0 / max([$core dx], [$core dy])}]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set order_table {}
for {set k 0} {$k < $chain_count} {incr k} {
    if {![info exists chain_elements($k)]} {
        item 0 "chain $k: placement order not measured, chain not traced"
        continue
    }
    set elements $chain_elements($k)
    set chain_flops [lmap inst $elements {expr {[is_flop $inst] ? $inst : [continue]}}]
    set unplaced [lmap inst $elements {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
    if {[llength $chain_flops] == 0 || [llength $unplaced]} {
        item 0 "chain $k: placement order not measured, [llength $chain_flops] flops, [llength $unplaced] elements unplaced"
        continue
    }
    lassign $chain_pads($k) in_pad out_pad
    set in_at  [centre $in_pad]
    set out_at [centre $out_pad]

    # Chain as stitched
    set at   [lmap inst $elements {centre $inst}]
    set wire [tcl::mathop::+ {*}[hops [list $in_at {*}$at $out_at]]]
    set chain_hops [hops $at]

    # Reference order: the chain's domains in turn, each along the curve and
    # entered at the end nearer the last flop, the first either way round. A
    # falling-edge domain heads the stitcher's stream in curve order, so it
    # is never turned round.
    set runs {}
    foreach inst $chain_flops {
        lassign [centre $inst] x y
        set cell_x [expr {max(0, min(1023, int(($x - [$core xMin]) * $scale)))}]
        set cell_y [expr {max(0, min(1023, int(($y - [$core yMin]) * $scale)))}]
        dict lappend runs [flop_clock $inst] [list [hilbert_index $cell_x $cell_y] [list $x $y]]
    }
    set best {}
    set turns [expr {[lindex [lindex [dict keys $runs] 0] 1] eq "fall" ? {0} : {0 1}}]
    foreach first $turns {
        set at      {}
        set domains {}
        dict for {domain keyed} $runs {
            set run [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
            if {[llength $at] ? [distance [lindex $at end] [lindex $run end]] < [distance [lindex $at end] [lindex $run 0]]
                : $first} {
                set run [lreverse $run]
            }
            lappend at {*}$run
            lappend domains {*}[lrepeat [llength $run] $domain]
        }
        set length [tcl::mathop::+ {*}[hops [list $in_at {*}$at $out_at]]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $at $domains]
        }
    }
    set at [shorten [lindex $best 1] [lindex $best 2] 48]
    set reference [tcl::mathop::+ {*}[hops [list $in_at {*}$at $out_at]]]
    set reference_hops [hops $at]

    # Hop nearest its limit; lockups add short hops past the reference's end
    set tightest [list 0 0 0 [expr {$hop_slack * $micron}] 0]
    for {set r 0} {$r < [llength $chain_hops]} {incr r} {
        set beside [expr {$r < [llength $reference_hops] ? [lindex $reference_hops $r] : 0}]
        set limit  [expr {(1 + $hop_margin) * $beside + $hop_slack * $micron}]
        set share  [expr {[lindex $chain_hops $r] / $limit}]
        if {$share > [lindex $tightest 0]} {
            set tightest [list $share $r [lindex $chain_hops $r] $limit $beside]
        }
    }
    lassign $tightest share rank hop limit beside

    set ratio [expr {double($wire) / $reference}]
    item [expr {$ratio <= 1 + $wire_margin}] \
        [format "chain %d: placement order, wire %.0f um against %.0f um in reference order (%+.1f%%, limit +%.0f%%)" \
             $k [expr {$wire / $micron}] [expr {$reference / $micron}] [expr {100 * ($ratio - 1)}] [expr {100 * $wire_margin}]]
    item [expr {$share <= 1}] \
        [format "chain %d: placement order, hop %d of %d by length, %.0f um against %.0f um (reference's %.0f um + %.0f%% + %.0f um)" \
             $k [expr {$rank + 1}] [llength $chain_hops] [expr {$hop / $micron}] [expr {$limit / $micron}] \
             [expr {$beside / $micron}] [expr {100 * $hop_margin}] $hop_slack]

    lappend order_table [format "%-5d  %6d %9.0f %9.0f %7.3f %9.0f %9.0f" $k [llength $chain_flops] \
        [expr {$wire / $micron}] [expr {$reference / $micron}] $ratio \
        [expr {[lindex $chain_hops 0] / $micron}] [expr {[lindex $reference_hops 0] / $micron}]]
}

puts ""
puts [format "%-5s  %6s %9s %9s %7s %9s %9s" chain flops wire_um ref_um ratio hop_um ref_hop]
foreach line $order_table {
    puts $line
}
puts ""

# =============================================================================
# Totals
# =============================================================================

puts ""
puts [format "%-5s  %-16s %-16s %6s %7s %7s" chain scan-in scan-out flops lockups changes]
foreach line $table {
    puts $line
}
puts ""

item [expr {[llength [lsearch -all -not -exact $lengths 0]] == $chain_count}] \
    "$chain_count chains with flops ([llength [lsearch -all -not -exact $lengths 0]] found)"
if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread   [expr {$shortest ? double($longest - $shortest) / $shortest : 1.0}]
    item [expr {$spread <= $balance_limit}] \
        [format "chains balanced: %d to %d flops, %.2f%% apart (limit %.0f%%)" \
             $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}]]
}

set unchained {}
foreach inst $flops {
    if {[dict exists $on_chain $inst]} {
        continue
    }
    set allowed 0
    foreach {pattern reason} $unchained_allowed {
        if {[string match $pattern [$inst getName]]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend unchained [$inst getName]
    }
}
item [expr {[llength $unchained] == 0}] \
    "every flop is on a chain ([llength $unchained] of [llength $flops] are not)"
foreach name [lrange $unchained 0 19] {
    puts "      off the chains: $name"
}

puts "check_scan: $misses misses"
exit [expr {$misses ? 1 : 0}]
