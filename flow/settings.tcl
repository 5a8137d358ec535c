# -----------------------------------------------------------------------------
# settings.tcl : physical design settings of vmc_chip
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

# The die side is the smallest square ring of 22 pad slots a side that passed
# the kit's DRC on its own.
set die_side           2400.0
set bond_pad_size        70.0
set seal_ring_offset     70.0
set pad_width            80.0
set pad_height          180.0
set corner_size         180.0
set core_margin          20.0

set io_filler_cells    {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# =============================================================================
# Macros
# =============================================================================

set macro_halo           40.0
set macro_channel       100.0
set macro_pair_gap        2.4
set macro_band          200.0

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
