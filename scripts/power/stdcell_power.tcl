# -----------------------------------------------------------------------------
# stdcell_power.tcl : standard-cell power of one activity window
# -----------------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set run       $::env(POWER_RUN)
set activity  $::env(POWER_ACTIVITY)
set scope     [split $::env(POWER_SCOPE) /]
set work      $::env(POWER_WORK)

proc fail {text} {
    puts "stdcell_power: $::run FAIL, $text"
    exit 1
}

# =============================================================================
# Libraries, database and parasitics
# =============================================================================
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DATABASE)

# Once clock_tree_synthesis has run, clock pins take their slews from the
# tree instead of the ideal clock.
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]

# =============================================================================
# Standard cells
# =============================================================================
# Pads and SRAM macros are left out by their LEF class, PAD* and BLOCK.
set stdcells {}
set excluded [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type]} {
        lappend stdcells [list $inst $cell]
    } else {
        dict incr excluded $type
    }
}

# =============================================================================
# Activity, from nets to pins
# =============================================================================
# The simulation traces nets, but read_vcd looks each name up as a pin. The
# header is rewritten to name every pin of a traced net, under its instance,
# with the identifier of the net. The value changes are copied unchanged.
set net_of [dict create]
foreach net [$block getNets] {
    dict set net_of [string map {\\ {}} [$net getName]] $net
}

if {![file readable $activity]} {
    fail "$activity cannot be read"
}
set input  [open $activity r]
set header {}
set path   {}
set ports  {}
set pins   [dict create]
set named  [dict create]
set traced 0
set clock_id [dict create]
set keep     [dict create]

while {[gets $input line] >= 0} {
    if {[regexp {^\s*\$enddefinitions} $line]} {
        break
    }
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
        lappend path $name
        continue
    }
    if {[regexp {^\s*\$upscope} $line]} {
        set path [lrange $path 0 end-1]
        continue
    }
    if {![regexp {^\s*\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)} $line -> width id name]} {
        if {$path eq {}} {
            lappend header $line
        }
        continue
    }
    if {$path ne $scope} {
        continue
    }
    incr traced
    if {$name in {core_clk port_clk tck}} {
        dict set clock_id $name $id
    }
    dict set keep $id 1
    if {$width != 1} {
        lappend ports $line
        continue
    }
    if {![dict exists $net_of $name]} {
        continue
    }
    foreach iterm [[dict get $net_of $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set owner [[$iterm getInst] getName]
        dict lappend pins $owner [list $id [[$iterm getMTerm] getName]]
        dict set named $iterm 1
    }
    lappend ports $line
}

if {$traced == 0} {
    close $input
    fail "no signal of scope [join $scope /] in $activity"
}

set renamed $work/$run.pins.vcd
set output  [open $renamed w]
puts $output [join $header \n]
foreach name $scope {
    puts $output "\$scope module $name \$end"
}
puts $output [join $ports \n]
dict for {owner entries} $pins {
    puts $output "\$scope module $owner \$end"
    foreach entry $entries {
        lassign $entry id pin
        puts $output "\$var wire 1 $id $pin \$end"
    }
    puts $output "\$upscope \$end"
}
foreach name $scope {
    puts $output "\$upscope \$end"
}
puts $output "\$enddefinitions \$end"
close $input
close $output

# Only the value changes of the signals kept are copied. The bench's real
# numbers go, because read_vcd takes an identifier that follows a real value
# for a time stamp when it begins with '#'.
set ids [open $work/$run.ids w]
puts $ids [join [dict keys $keep] \n]
close $ids
exec awk {
    NR == FNR { keep[$1] = 1; next }
    /^#/      { print; next }
    /^[01]/   { if (substr($0, 2) in keep) print; next }
    /^b/      { if ($2 in keep) print }
} $work/$run.ids $activity >> $renamed

# Every signal pin of a standard cell must carry simulated activity.
set signal_pins 0
set missing     {}
foreach pair $stdcells {
    set inst [lindex $pair 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        if {![dict exists $named $iterm]} {
            lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set coverage [expr {100.0 * ($signal_pins - [llength $missing]) / max($signal_pins, 1)}]

# report_power takes the activity of ungated clock pins from the SDC period,
# not from the VCD. When the window shows tck stopped, its clock is redefined
# with a period of a millisecond. delete_clock would be simpler, but it left
# dangling clock data behind and gave random power figures for tck.
set stopped {}
if {[dict exists $clock_id tck]} {
    set id [dict get $clock_id tck]
    catch {exec grep -c -x -F -e "0$id" -e "1$id" $activity} changes
    set changes [lindex [split $changes \n] 0]
    if {![string is integer -strict $changes]} {
        fail "tck changes cannot be counted in $activity"
    }
    if {$changes < 4} {
        create_clock -name tck -period 1e6 [get_ports tck]
        lappend stopped tck
        puts "clocks     tck stopped in this window ($changes changes), so its clock period is set to 1 ms"
    }
}

sta::redirect_string_begin
read_vcd -scope [join $scope /] $renamed
set read_log [sta::redirect_string_end]
puts -nonewline $read_log

set annotated 0
regexp {Annotated (\d+) pin activities} $read_log -> annotated

puts [format "activity   %s, %d signals of %s traced" [file tail $activity] $traced [join $scope /]]
puts [format "pins       %d of %d standard-cell signal pins named (%.2f%%), %d annotated by read_vcd" \
    [expr {$signal_pins - [llength $missing]}] $signal_pins $coverage $annotated]
foreach pin [lrange $missing 0 4] {
    puts "           no activity: $pin"
}

if {$coverage < 99.0} {
    fail [format "only %.2f%% of the standard-cell pins have simulated activity" $coverage]
}
if {$annotated < $signal_pins - [llength $missing]} {
    fail "read_vcd annotated $annotated pins of the [expr {$signal_pins - [llength $missing]}] named"
}

# Every clock that is left runs in the window at its SDC period, else the
# activity file is a bad one.
foreach line [split $read_log \n] {
    if {[regexp {STA-145[23]\] clock (\S+)} $line -> clock] && $clock ni $stopped} {
        fail "the activity disagrees with the clocks: $line"
    }
}

# =============================================================================
# Groups
# =============================================================================
# A cell's group follows its clock: the source pad and whether a clock gate
# lies between. Combinational cells are grouped by their place in the
# hierarchy.
proc clock_source {net} {
    set gates 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none $gates]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadIn {
                return [list [string range [$inst getName] 4 end] $gates]
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                incr gates
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                return [list other $gates]
            }
        }
        if {$net eq "NULL"} {
            return [list none $gates]
        }
    }
    return [list none $gates]
}

proc clock_group {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "other sequential"
    }
    lassign [clock_source [$iterm getNet]] pad gates
    switch $pad {
        core_clk { set domain "core" }
        port_clk { set domain "port" }
        tck      { return "tck" }
        default  { return "other sequential" }
    }
    return [expr {$gates == 0 ? "$domain ungated branch" : "$domain gated logic"}]
}

proc accumulate {group cells internal switching leakage} {
    global sums
    foreach key {cells internal switching leakage total} \
            value [list $cells $internal $switching $leakage [expr {$internal + $switching + $leakage}]] {
        dict set sums $group $key [expr {[dict exists $sums $group $key] ? [dict get $sums $group $key] + $value : $value}]
    }
}

set scene [sta::cmd_scene]
set sums  [dict create]
set group_of [dict create]
set details_cells [dict create]
foreach pair $stdcells {
    lassign $pair inst cell
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    set group  ""
    if {[$inst findITerm CLK] ne "NULL"} {
        set group [clock_group $inst CLK]
    } elseif {[$inst findITerm GATE_N] ne "NULL"} {
        set group [clock_group $inst GATE_N]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lassign [clock_source [[$inst findITerm A] getNet]] pad gates
        set branch [expr {$gates == 0 ? "ungated" : "gated"}]
        switch $pad {
            core_clk { set group "core $branch clock buffers" }
            port_clk { set group "port $branch clock buffers" }
            tck      { set group "tck" }
        }
    }
    if {$group eq "" && [string match u_core/u_port/* $name]} {
        set group "port side combinational"
    } elseif {$group eq "" && [string match u_core/* $name]} {
        set group "core combinational"
    } elseif {$group eq ""} {
        set group "top-level buffers and ties"
    }
    dict set group_of $inst $group
    lassign [sta::instance_power $cell $scene] internal switching leakage
    accumulate $group 1 $internal $switching $leakage
}

# =============================================================================
# Breakdown by clock tree and unit
# =============================================================================
# A clock buffer is named by the units of the registers and gates that it
# clocks. A buffer whose sinks all lie in one port's receiver and transmitter
# is that port's branch, a port buffer with sinks in several units is the
# trunk. Registers and clock gates are named by their unit, free or gated.
proc unit_of {name} {
    if {[regexp {^u_core/u_port/u_(rx|tx)_([abc])} $name -> kind port]} {
        return "port [string toupper $port] $kind"
    }
    if {[regexp {^u_core/u_port/u_([a-z_]+?)(_[abc])?[./]} $name -> unit port]} {
        return "port $unit"
    }
    if {[regexp {^u_core/u_port[./]} $name]} {
        return "port side"
    }
    if {[regexp {^u_core/u_(bank_\d|[a-z_]+?)[./]} $name -> unit]} {
        return "core $unit"
    }
    if {[regexp {^scan_chain_} $name]} {
        return "scan lockup latches"
    }
    return "top level"
}

proc clock_leaves {net} {
    global leaves_of
    if {[dict exists $leaves_of $net]} {
        return [dict get $leaves_of $net]
    }
    set units {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                lappend units {*}[clock_leaves [$output getNet]]
            }
        } else {
            lappend units [unit_of [$inst getName]]
        }
    }
    set units [lsort -unique $units]
    dict set leaves_of $net $units
    return $units
}

proc tree_branch {units} {
    set ports [lsort -unique [lmap unit $units {
        expr {[regexp {^port ([ABC]) (rx|tx)$} $unit -> port] ? $port : "-"}
    }]]
    if {[llength $ports] == 1 && $ports ne "-"} {
        return "port $ports branch"
    }
    return "trunk"
}

set leaves_of [dict create]
set details   [dict create]
foreach pair $stdcells {
    lassign $pair inst cell
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    set group  [dict get $group_of $inst]
    set detail ""
    if {[regexp {^(core|port) (un)?gated clock buffers$} $group -> domain free]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        set units  [expr {[$output getNet] eq "NULL" ? {} : [clock_leaves [$output getNet]]}]
        set state  [expr {$free eq "un" ? "free" : "gated"}]
        if {$domain eq "port" && $state eq "free"} {
            set detail "clock tree, port free [tree_branch $units]"
        } else {
            set detail "clock tree, $domain $state"
        }
        if {[string match sg13g2_dlygate* $master]} {
            append detail ", delay cells"
        }
    } elseif {[regexp {^(core|port) ungated branch$} $group -> domain]} {
        set detail "free registers, [unit_of $name]"
    } elseif {[regexp {^(core|port) gated logic$} $group -> domain]} {
        set detail "gated registers, [unit_of $name]"
    } elseif {$group eq "tck"} {
        set detail "tck clock and registers"
    } else {
        set detail "other cells"
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage
    dict incr details_cells $detail
    dict set details $detail [expr {([dict exists $details $detail] ? [dict get $details $detail] : 0.0) + $internal + $switching + $leakage}]
}

set table [open $work/$run.breakdown.tsv w]
puts $table "part\tcells\ttotal_mw"
foreach detail [lsort [dict keys $details]] {
    puts $table [format "%s\t%d\t%.5f" $detail [dict get $details_cells $detail] [expr {[dict get $details $detail] * 1e3}]]
}
close $table

# An input pad drives its net into the core, so the switching power of that
# net, which is the charge of core wire and cell pins, counts with the cells.
# The pads' own power does not.
foreach cell [get_cells -quiet -filter "ref_name == sg13g2_IOPadIn" *] {
    lassign [sta::instance_power $cell $scene] internal switching
    accumulate "core nets driven by input pads" 0 0.0 $switching 0.0
}

# =============================================================================
# Results
# =============================================================================
set design_power [sta::design_power $scene]

set stdcell_total 0.0
dict for {group values} $sums {
    set stdcell_total [expr {$stdcell_total + [dict get $values total]}]
}

# The chip draws tens of milliwatts, so a watt means corrupted figures.
if {!($stdcell_total >= 0.0 && $stdcell_total < 1.0)} {
    fail "standard-cell power of $stdcell_total W is not credible"
}

set table [open $work/$run.power.tsv w]
puts $table "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach group [lsort [dict keys $sums]] {
    set values [dict get $sums $group]
    puts $table [format "%s\t%d\t%.5f\t%.5f\t%.5f\t%.5f" $group [dict get $values cells] \
        [expr {[dict get $values internal] * 1e3}] [expr {[dict get $values switching] * 1e3}] \
        [expr {[dict get $values leakage] * 1e3}] [expr {[dict get $values total] * 1e3}]]
}
# report_power's own groups, whose totals sit at every fourth place
foreach {group index} {
    sequential    7
    combinational 11
    clock         15
    macro         19
    pad           23
} {
    puts $table [format "report_power %s\t\t\t\t\t%.5f" $group [expr {[lindex $design_power $index] * 1e3}]]
}
puts $table [format "standard cells\t%d\t\t\t\t%.5f" [llength $stdcells] [expr {$stdcell_total * 1e3}]]
close $table

report_power > $work/$run.report_power.txt

puts "parasitics $parasitics, [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]"
puts "excluded   [join [lmap {type count} $excluded {format "%s %d" $type $count}] {, }]"
puts [format "stdcell_mw %.4f" [expr {$stdcell_total * 1e3}]]
