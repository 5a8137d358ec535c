# -----------------------------------------------------------------------------
# chain_walk.tcl : scan chain walk shared by the chain faults
# -----------------------------------------------------------------------------

# Scan input fed by a net, through buffers and delay cells
proc next_element {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set pin    [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
            return $iterm
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set found [next_element [[$inst findITerm X] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# From element FIRST on, the first scan flop wired straight to the elements
# before and after it, as {feed scan_in scan_out step}
proc middle_flop {pad first} {
    set net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
    for {set step 0} {$step < 1000} {incr step} {
        set scan_in [next_element $net]
        if {$scan_in eq "NULL"} {
            error "the chain from $pad ends after $step elements"
        }
        set direct [expr {[$scan_in getNet] eq $net && [[$scan_in getMTerm] getName] eq "SCD"}]
        set feed   $net
        set net    [[[$scan_in getInst] findITerm Q] getNet]
        if {$step >= $first && $direct} {
            set scan_out [next_element $net]
            if {$scan_out ne "NULL" && [$scan_out getNet] eq $net} {
                return [list $feed $scan_in $scan_out $step]
            }
        }
    }
    error "no flop on the chain from $pad is wired straight to both neighbours"
}
