# -----------------------------------------------------------------------------
# netlist.tcl : final netlists, plain and with supply pins
# -----------------------------------------------------------------------------

read_db $::env(VMC_DB)

# The plain netlist drops what the flow's own 6_final.v drops.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 bondpad_70x70} $::env(VMC_VIEW)

# The powered one drops every cell without a signal pin, as sign-off's LVS
# export does: fill, pad ring fillers, corners and supply pads.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "netlist: [llength $physical] masters without signal pins left out of the powered netlist: [lsort $physical]"
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VMC_POWERED_VIEW)
