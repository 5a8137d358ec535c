# -----------------------------------------------------------------------------
# read_back.tcl : one view loaded by the tool that uses it
# -----------------------------------------------------------------------------
#
# VMC_VIEWS=build/views VMC_CHECK=spef VMC_CORNER=slow_1p08V_125C sta -exit scripts/views/read_back.tcl

source [file join [file dirname [file normalize [info script]]] common.tcl]

set views $::env(VMC_VIEWS)
set check $::env(VMC_CHECK)

proc read_netlist {corner netlist} {
    read_corner $corner
    read_verilog $::views/$netlist
    link_design vmc_chip
    puts "read back: ports [llength [get_ports *]]"
    puts "read back: instances [llength [get_cells *]]"
}

switch $check {
    lef {
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $views/vmc_chip.lef
        set master [[ord::get_db] findMaster vmc_chip]
        if {$master eq "NULL"} {
            error "no macro vmc_chip in vmc_chip.lef"
        }
        set supplies 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                incr supplies
            }
        }
        set layers {}
        foreach box [$master getObstructions] {
            dict incr layers [[$box getTechLayer] getName]
        }
        puts "read back: ports [llength [$master getMTerms]]"
        puts "read back: supply pins $supplies"
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts "read back: size [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um"
        puts "read back: obstructions [dict size $layers] layers ([join [dict keys $layers] {, }])"
    }
    liberty {
        set corner $::env(VMC_CORNER)
        read_liberty $views/vmc_chip_$corner.lib
        set cell [get_lib_cells -quiet vmc_chip_$corner/vmc_chip]
        if {![llength $cell]} {
            error "no cell vmc_chip in library vmc_chip_$corner"
        }
        set ports 0
        foreach pin [get_lib_pins -of_objects $cell] {
            if {![$pin is_bus]} {
                incr ports
            }
        }
        if {!$ports} {
            error "cell vmc_chip of vmc_chip_$corner has no pins"
        }
        puts "read back: ports $ports"
    }
    netlist {
        read_netlist slow_1p08V_125C vmc_chip.v
    }
    powered {
        read_netlist slow_1p08V_125C vmc_chip_pg.v
        set supplies [get_nets -quiet {VDD VSS IOVDD IOVSS}]
        if {[llength $supplies] != 4} {
            error "the powered netlist lacks supply nets ([llength $supplies] of VDD, VSS, IOVDD, IOVSS)"
        }
        puts "read back: supply nets [join [lsort [lmap net $supplies {get_full_name $net}]] {, }]"
    }
    spef {
        set corner $::env(VMC_CORNER)
        read_netlist $corner vmc_chip.v
        read_spef -corner $corner $views/vmc_chip_$corner.spef
        report_parasitic_annotation -report_unannotated

        # Total of the nets' capacitance in pF, for the corners' ratios
        set handle [open $views/vmc_chip_$corner.spef]
        set unit  1.0
        set total 0.0
        while {[gets $handle line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                set total [expr {$total + [lindex $line 2]}]
            } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $line -> unit prefix]} {
                set unit [expr {$unit * ($prefix eq "FF" ? 1e-3 : 1.0)}]
            }
        }
        close $handle
        puts [format "read back: wire capacitance %.4f pF" [expr {$total * $unit}]]
        puts "read back: capacitance factor [wire_scale $corner]"
    }
    sdc {
        set mode $::env(VMC_MODE)
        read_netlist slow_1p08V_125C vmc_chip.v
        if {[info exists ::env(VMC_SOURCE)]} {
            set ::clock_tree_built 1
            read_sdc $root_dir/constraints/$mode.sdc
        } else {
            read_sdc $views/vmc_chip_$mode.sdc
        }
        puts "read back: clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }]"
        puts [format "read back: worst slack %.4f ns setup, %.4f ns hold, without wires" \
                  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
        puts "read back: check_setup [expr {[check_setup -verbose -unconstrained_endpoints -no_clock -loops \
                                                -generated_clocks -multiple_clock] ? "clean" : "not clean"}]"
    }
    default {
        error "no read-back for view $check"
    }
}

puts "read back: $check done"
