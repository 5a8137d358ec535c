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
        set group [lrange $loads $first [expr {$first + 7}]]
        incr split
        set buffer [odb::dbInst_create $block $buffer_master clock_split_$split]
        set branch [odb::dbNet_create $block clock_split_net_$split]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $group {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $branch
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "clock fanout: $split buffers added"

# Some leaf nets reach their registers over 350 um of wire, which leaves
# 180 ps of slew at the typical corner against a limit of 150. The registers
# of such a leaf are grouped by distance, and each group that lies far from
# the driver gets a buffer at its centre.
set leaf_reach  [dbu 120.0]
set group_reach [dbu 60.0]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved_ends  0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "" || ![llength $loads] || [llength $loads] != [llength [$net getITerms]] - 1} {
        continue
    }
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
        incr moved_ends
        set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$moved_ends]
        set branch [odb::dbNet_create $block clock_leaf_net_$moved_ends]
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
}
puts "clock leaves: $moved_ends far register groups get a buffer beside them"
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

# The tree builder balances the free registers among themselves only, so they
# see the clock about 2 ns before the gated ones, which costs hold buffers on
# every free-to-gated path and scan hop. Buffers at the pad lift the free
# branch to the gated mean at the slow corner. The free branch's top is found
# by walking up from one of its registers to the pad's net.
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
    insert_buffer -buffer_cell sg13g2_buf_2 -net $driver -load_pins [get_pins $free_input] \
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

repair_timing -setup -setup_margin 0.05 -repair_tns 100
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
report_all_clock_arrivals
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_1_cts
