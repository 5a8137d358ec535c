# -----------------------------------------------------------------------------
# bond_pad_edge.tcl : deliberate test bug, a bond pad 1 um nearer the edge
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/bond_pad_edge.tcl

set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "bond_pad_edge: no bond pad in the database"
}

# Towards the nearest die edge
set box [$moved getBBox]
set die [$block getDieArea]
set step [$block getDbUnitsPerMicron]
lassign [$moved getLocation] x y
set distances [list [expr {[$box xMin] - [$die xMin]}] [list [expr {-$step}] 0] \
                    [expr {[$die xMax] - [$box xMax]}] [list $step 0] \
                    [expr {[$box yMin] - [$die yMin]}] [list 0 [expr {-$step}]] \
                    [expr {[$die yMax] - [$box yMax]}] [list 0 $step]]
lassign [lindex [lsort -stride 2 -index 0 -integer $distances] 1] dx dy
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $dx}] [expr {$y + $dy}]
puts "bond_pad_edge: [$moved getName] moved by ($dx, $dy) dbu"
write_db $::env(FAULT_DB)
