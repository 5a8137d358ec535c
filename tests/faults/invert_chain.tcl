# -----------------------------------------------------------------------------
# invert_chain.tcl : deliberate test bug, inverter inside chain 2
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/invert_chain.tcl

source [file join [file dirname [info script]] chain_walk.tcl]

set block [ord::get_db_block]
lassign [middle_flop pad_pa_req_data_2 400] feed scan_in scan_out step

# Every bit shifted past this flop leaves the chain inverted
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_scan_inverter]
set inverted [odb::dbNet_create $block fault_scan_inverted]
$scan_in disconnect
[$inverter findITerm A] connect $feed
[$inverter findITerm Y] connect $inverted
$scan_in connect $inverted

puts "invert_chain: inverter in front of [[$scan_in getInst] getName]/SCD on chain 2 (element $step)"
write_db $::env(FAULT_DB)
