# -----------------------------------------------------------------------------
# reorder_chain.tcl : deliberate test bug, chain 3 out of placement order
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/reorder_chain.tcl

source [file join [file dirname [info script]] chain_walk.tcl]

set block [ord::get_db_block]
set pad   pad_pa_req_data_3

proc chain_length {pad} {
    set net    [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
    set length 0
    for {set next [next_element $net]} {$next ne "NULL"} {set next [next_element $net]} {
        incr length
        set net [[[$next getInst] findITerm Q] getNet]
    }
    return $length
}

proc centre_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# The middle flop farthest from the chain's end, so that the move always
# leaves a long hop, whatever the placement
set length [chain_length $pad]
set tail   [[lindex [middle_flop $pad [expr {$length - 2}]] 1] getInst]
set first  0
set far    -1
for {set candidate 20} {$candidate < $length - 40} {incr candidate 20} {
    set found [middle_flop $pad $candidate]
    set away  [centre_distance [[lindex $found 1] getInst] $tail]
    if {$away > $far} {
        set far   $away
        set first [lindex $found 3]
    }
}

# Flop taken out of the middle
lassign [middle_flop $pad $first] feed scan_in scan_out step
set flop [$scan_in getInst]
$scan_out disconnect
$scan_out connect $feed

# Hung back in ahead of the last flop, as an ECO might add one
set length [chain_length $pad]
lassign [middle_flop $pad [expr {$length - 2}]] tail_feed tail_in tail_out tail_step
$scan_in disconnect
$scan_in connect [$tail_out getNet]
$tail_out disconnect
$tail_out connect [[$flop findITerm Q] getNet]

puts "reorder_chain: [$flop getName] moved from element $step of chain 3 to element [expr {$tail_step + 1}], ahead of [[$tail_out getInst] getName]"
write_db $::env(FAULT_DB)
