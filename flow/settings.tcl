# -----------------------------------------------------------------------------
# settings.tcl : physical design settings of vmc_chip
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

# The seal-ring offset keeps the kit's recommended 25 um from the bond pads'
# passivation opening to the seal ring's inner edge (Pad.dR), which the kit's
# generator draws 36.4 um inside the die edge.
set pad_slots              22
set bond_pad_size        70.0
set seal_ring_offset   59.265
set pad_width            80.0
set pad_height          180.0
set corner_size         180.0
set core_margin          20.0
set die_side [expr {$pad_slots * $pad_width + 2 * $corner_size + 2 * ($bond_pad_size + $seal_ring_offset)}]

set io_filler_cells    {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# =============================================================================
# Macros
# =============================================================================

set macro_halo           40.0
set macro_channel       100.0
set macro_pair_gap        2.4
set macro_band          200.0

# Antenna diodes beside each hard block input pin and each gate that a hard
# block drives (add_block_diodes in common.tcl). Reaches run from the pin's
# centre to the diode's centre, Manhattan: an SRAM pin's diode stands in the
# free rows of the halo, a gate's among the placed cells, where the rows by
# the core_clk pad left the nearest free site 27 um from a delay cell's input
# (run X), and a pad pin's nearest row lies past the core ring. Each diode
# carries its pin's name in the property.
set block_diode_master    sg13g2_antennanp
set block_diode_reach     20.0
set block_diode_gate_reach 40.0
set block_diode_pad_reach 60.0
set block_diode_property  vmc_block_pin

# =============================================================================
# Power grid
# =============================================================================

set core_ring_width       5.0
set core_ring_spacing     2.0
set core_ring_offset      4.5
set rail_width            0.44
set top_strap_width       2.2
set top_strap_pitch      75.6
set top_strap_offset     13.6
set macro_strap_width     2.0
set macro_strap_pitch    20.0
set macro_strap_offset    5.0

# =============================================================================
# Placement
# =============================================================================

set place_density         0.60
set cell_padding          1
set free_block_width    120.0

# =============================================================================
# Routing
# =============================================================================

set min_routing_layer  Metal2
set max_routing_layer  Metal5
set grid_layers        {TopMetal1 TopMetal2}

# =============================================================================
# Parasitics
# =============================================================================

# Capacitance factors on the kit's nominal extraction rules and on the
# platform's setRC.tcl, as sign-off applies them. Resistance stays nominal.
set wire_cap_scale {
    slow      1.12
    typical   1.00
    fast      0.88
}
