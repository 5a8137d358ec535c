# -----------------------------------------------------------------------------
# halo_hole.tcl : deliberate test bug, an SRAM pin's antenna diode removed
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/halo_hole.tcl
#
# The diode's footprint stays cut out of the halo's blockage, so the halo is
# no longer covered.

set block  [ord::get_db_block]
set pin    u_core/u_bank_0.u_sram_data/u_mem/A_ADDR\[4\]
set victim ""
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst vmc_block_pin]
    if {$property ne "NULL" && [$property getValue] eq $pin} {
        set victim $inst
    }
}
if {$victim eq ""} {
    error "halo_hole: no antenna diode names $pin"
}
puts "halo_hole: [$victim getName] of $pin removed"
odb::dbInst_destroy $victim
write_db $::env(FAULT_DB)
