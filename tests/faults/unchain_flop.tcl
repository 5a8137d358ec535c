# -----------------------------------------------------------------------------
# unchain_flop.tcl : deliberate test bug, one flop left off chain 5
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/unchain_flop.tcl

source [file join [file dirname [info script]] chain_walk.tcl]

set block [ord::get_db_block]
lassign [middle_flop pad_pb_req_data_1 400] feed scan_in scan_out step
set flop [$scan_in getInst]

# The next element takes the bit from the flop before, and the flop left
# out shifts a constant 0
$scan_out disconnect
$scan_out connect $feed

set tie     [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_unchained_tie]
set tie_net [odb::dbNet_create $block fault_unchained_scd]
[$tie findITerm L_LO] connect $tie_net
$scan_in disconnect
$scan_in connect $tie_net

puts "unchain_flop: [$flop getName] left off chain 5 (element $step), [[$scan_out getInst] getName] now on net [$feed getName]"
write_db $::env(FAULT_DB)
