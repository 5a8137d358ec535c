# -----------------------------------------------------------------------------
# route_top_metal.tcl : deliberate test bug, signal wire on TopMetal1
# -----------------------------------------------------------------------------
#
# env FAULT_DB=OUT.odb openroad -db build/flow/6_final.odb -exit tests/faults/route_top_metal.tcl

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]

# First core net whose route reaches Metal5, and a point of it there
set target NULL
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![string match u_core/* [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT && [$decoder getLayer] eq $metal5} {
            lassign [$decoder getPoint] x y
            set target $net
            break
        }
    }
    if {$target ne "NULL"} {
        break
    }
}
if {$target eq "NULL"} {
    error "route_top_metal: no core net reaches Metal5"
}

# Up through TopVia1 and 40 um along TopMetal1, as a router allowed one
# layer too many would leave it
set length  [expr {40 * [$block getDbUnitsPerMicron]}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath $metal5 ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia TopVia1EWNS]
$encoder addPoint [expr {$x + $length}] $y
$encoder end

puts "route_top_metal: [$target getName] runs 40 um on TopMetal1 from ($x, $y)"
write_db $::env(FAULT_DB)
