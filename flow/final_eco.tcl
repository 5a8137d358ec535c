# -----------------------------------------------------------------------------
# final_eco.tcl : SRAM input slew and clock leaf check, routed chip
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
# Far clock leaves
# =============================================================================

# The clock tree stage buffers every far group of a leaf net, lockup latch
# gates included, so none may be left on the routed chip.
set far_groups [far_leaf_groups]
foreach group $far_groups {
    lassign $group net x y pins
    puts "clock leaves: [llength $pins] pins of [$net getName] far from their driver"
}
puts "clock leaves: [llength $far_groups] far groups on the routed chip"
if {[llength $far_groups]} {
    error "[llength $far_groups] clock leaf groups lie far from their driver, which the clock tree stage should have buffered"
}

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
