# -----------------------------------------------------------------------------
# eco_timing.tcl : one mode and corner on sign-off's parasitics
# -----------------------------------------------------------------------------

source $::env(VMC_ROOT)/scripts/views/common.tcl

set mode   $::env(VMC_MODE)
set corner $::env(VMC_CORNER)
set check  [expr {[string match slow* $corner] ? "max" : "min"}]

read_db $::env(VMC_DB)
read_corner $corner
read_spef $::env(VMC_SPEF)
set ::clock_tree_built 1
read_sdc $root_dir/constraints/$mode.sdc

# =============================================================================
# Whole chip and the patched logic
# =============================================================================

# The patch's cells are named eco_*; paths through them are the ones that
# the change can have broken. Each patched module is reported on its own.
set block [ord::get_db_block]
set patch_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)/eco_[^/]*$} [$inst getName] -> module]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict lappend patch_pins $module [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
if {![dict size $patch_pins]} {
    error "eco timing: no pin of a patch cell found"
}

set worst [get_property [lindex [find_timing_paths -path_delay $check] 0] slack]
set patch_worst {}
dict for {module pins} $patch_pins {
    set paths [find_timing_paths -through $pins -path_delay $check]
    if {![llength $paths]} {
        error "eco timing: no $check path through the patch in $module ($mode, $corner)"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts "eco timing: $mode $corner $check through $module [format %.3f $slack] ns"
    report_checks -through $pins -path_delay $check -format full_clock_expanded -fields {slew cap input_pins} \
        -digits 3
    if {$patch_worst eq "" || $slack < $patch_worst} {
        set patch_worst $slack
    }
}
puts "eco timing: $mode $corner $check worst [format %.3f $worst] ns, through the patch [format %.3f $patch_worst] ns"

# =============================================================================
# Electrical limits on the patch's nets
# =============================================================================

# Every net with a patch pin, with all its pins: fanout counted as sign-off
# counts it (antenna diodes aside), slew and capacitance from the violator
# report of this mode and corner.
set patch_nets {}
foreach inst [$block getInsts] {
    if {[regexp {/eco_[^/]*$} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set patch_nets [$net getName] $net
            }
        }
    }
}
set patch_pin_names {}
set fanout_misses 0
dict for {name net} $patch_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        dict set patch_pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    set loads [expr {$loads + [llength [$net getBTerms]]}]
    if {$loads > 8} {
        puts "eco timing: net $name has $loads loads (at most 8)"
        incr fanout_misses
    }
}
tee -variable violators {report_check_types -max_slew -max_capacitance -violators}
set electrical_misses 0
foreach line [split $violators \n] {
    set pin [lindex [string trim $line] 0]
    if {$pin ne "" && [dict exists $patch_pin_names [string map {\\ ""} $pin]]} {
        puts "eco timing: patch net pin over its limit: $line"
        incr electrical_misses
    }
}
puts "eco timing: $mode $corner [dict size $patch_nets] patch nets, $fanout_misses over fanout, $electrical_misses pins over slew or capacitance"
if {$fanout_misses || $electrical_misses} {
    set patch_worst -1
}

set result [open $::env(VMC_RESULT) w]
puts $result [list $mode $corner $check $worst $patch_worst]
close $result
