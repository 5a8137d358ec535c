# -----------------------------------------------------------------------------
# eco.tcl : timing repair on extracted wires of the routed chip
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# The first round repairs the routed chip's slew, load, timing and scan
# inputs. The second repairs timing alone on the first round's extracted
# wires, since the buffers that the first round sizes on placement estimates
# can end up on much longer routed wires (a buf_1 on 195 fF cost 1.25 ns).
set eco_round [expr {[info exists ::env(VMC_ECO_ROUND)] ? $::env(VMC_ECO_ROUND) : 1}]
set source_stage [dict get {1 5_2_route 2 5_3_eco} $eco_round]
set target_stage [dict get {1 5_3_eco 2 5_4_eco} $eco_round]

open_stage $source_stage.odb
set ::clock_tree_built 1
read_constraints

proc violations {side margin} {
    return [llength [find_timing_paths -path_delay $side -slack_max $margin \
                         -group_path_count 100000 -endpoint_path_count 1]]
}

# =============================================================================
# Extracted timing
# =============================================================================

# Sign-off extracts its own wires at both corners, so the ECO keeps a margin
# on each side that the router's estimates do not need. The setup margin
# holds the specification's 0.25 ns of slow-corner slack with 50 ps to spare. The wires come from
# the previous stage, since an extraction here would leave wires that the
# router can no longer read.
set setup_margin 0.30
set hold_margin  0.05

read_wires $source_stage
set setup_misses [violations max $setup_margin]
set hold_misses  [violations min $hold_margin]
report_worst_slack -max
report_worst_slack -min
puts "eco: round $eco_round, $setup_misses setup and $hold_misses hold endpoints inside the margins"

# =============================================================================
# Repair and incremental route
# =============================================================================

set before [cell_snapshot]

# Slew and load are repaired with the margins of the global route stage,
# which cover the typical corner's tighter SRAM limits. The resizer reads no
# extracted wires, and without estimates it inserts buffers blind to their
# wire (a buf_1 on 750 um into an SRAM pin), so it gets placement estimates
# here and the timing repair the extracted wires again. This comes first:
# after a timing repair in the same window, repair_design builds its wires
# from the stored global route and stops on a net that it finds incomplete
# (RSZ-0074).
# test_mode is held by the flow's case analysis, under which the resizer
# leaves its net alone, and its pad drove 1.3 ns of slew (limit 1.2).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -start_incremental
estimate_parasitics -placement
if {$eco_round == 1} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 20 -cap_margin 20
}
read_wires $source_stage
if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold_misses} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
}

# The tester runs every clock in one phase while shifting, and a chain whose
# first flop sits on the core or TAP tree took its scan-in pin 0.37 ns short
# of hold at the slow corner, since those trees are longer than the port
# tree. The flow times the scan inputs against port_clk in mission terms
# only, so every scan input pin that a scan-in port reaches gets a delay
# cell in front of it. The shift period leaves ample setup.
proc scan_inputs_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
            lappend found {*}[scan_inputs_on [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [get_pins [$inst getName]/SCD]
        }
    }
    return $found
}

set scan_in_pins {}
if {$eco_round == 1} {
    foreach side {pa pb} {
        foreach bit {0 1 2 3} {
            lappend scan_in_pins {*}[scan_inputs_on [core_side_net [pad_of_port ${side}_req_data\[$bit\]]]]
        }
    }
}
foreach pin $scan_in_pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    set instance [sta::sta_to_db_inst [$pin instance]]
    lassign [$instance getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name scan_in_delay -net_name scan_in_delayed
}
puts "eco: [llength $scan_in_pins] scan inputs delayed"

# Diodes for hard block pins and gates that the repair put on new nets
set diode_changes [add_block_diodes eco$eco_round]

set touched [place_changes $before]

# A net that the resizer reconnects without leaving a new, resized or moved
# cell (a hold buffer tried and taken out again) loses its wires in the
# incremental global route as well, which left one open in a routed chip.
# Every signal net without wires is routed again, except the pad nets,
# which join their bond pads without wires.
proc unwired_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set on_pad 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isPad] || [string match COVER* [$master getType]]} {
                set on_pad 1
            }
        }
        if {!$on_pad} {
            lappend found $net
        }
    }
    return $found
}
foreach net [unwired_nets] {
    dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets to route again"

route_changes $touched $target_stage

if {[llength [unwired_nets]]} {
    error "[llength [unwired_nets]] signal nets have no wires after the ECO"
}
check_antennas -report_file $build_dir/${target_stage}_antennas.rpt

# The database goes out before its extraction, which drops the router's
# patches.
save_stage $target_stage

# =============================================================================
# Reports
# =============================================================================

# Extracted every round, so that the next round reads its own wires
extract_wires $target_stage
read_wires $target_stage
report_stage_timing
puts "eco: [violations max 0] setup and [violations min 0] hold endpoints fail"
# The fanout count is left out: with no change in the round it crashed
# OpenSTA (CheckFanouts, signal 11). Sign-off counts fanout itself.
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load limits missed"
