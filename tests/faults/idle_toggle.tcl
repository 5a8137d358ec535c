# -----------------------------------------------------------------------------
# idle_toggle.tcl : deliberate test bug, flops toggling on the free clock
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/idle_toggle.tcl
#
# 256 divide-by-two flops hang on the core clock pad's net, ahead of the root
# gate, so they run while the chip is idle and leave the function unchanged.

set block [ord::get_db_block]
set clock [[[$block findInst pad_core_clk] findITerm p2c] getNet]
set flop  [[ord::get_db] findMaster sg13g2_dfrbp_1]
set tie   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] fault_toggle_tie]
set high  [odb::dbNet_create $block fault_toggle_high]
[$tie findITerm L_HI] connect $high

for {set index 0} {$index < 256} {incr index} {
    set inst [odb::dbInst_create $block $flop fault_toggle_$index]
    set back [odb::dbNet_create $block fault_toggle_net_$index]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm Q_N] connect $back
    [$inst findITerm D] connect $back
}
puts "idle_toggle: 256 flops toggle on [$clock getName]"
write_db $::env(FAULT_DB)
