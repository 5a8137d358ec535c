# -----------------------------------------------------------------------------
# swap_pads.tcl : deliberate test bug, two frame pads swapped
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/swap_pads.tcl

set block [ord::get_db_block]
set west  [$block findInst pad_pa_req_frame]
set north [$block findInst pad_pb_req_frame]

# Port A's frame pad goes to port B's slot on the north side and back
lassign [$west getLocation] west_x west_y
lassign [$north getLocation] north_x north_y
set west_orient  [$west getOrient]
set north_orient [$north getOrient]
foreach pad [list $west $north] {
    $pad setPlacementStatus PLACED
}
$west setOrient $north_orient
$west setLocation $north_x $north_y
$north setOrient $west_orient
$north setLocation $west_x $west_y

puts "swap_pads: pad_pa_req_frame at ($north_x, $north_y) $north_orient, pad_pb_req_frame at ($west_x, $west_y) $west_orient"
write_db $::env(FAULT_DB)
