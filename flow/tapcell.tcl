# -----------------------------------------------------------------------------
# tapcell.tcl : rows cut under the macros
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 2_2_macros.odb

# The kit has no well-tap or end-cap cells, since its cells tie their own
# wells, so this stage only cuts the rows under the macros. The halos are
# placement blockages. Rows that only touch a macro edge go too, because
# their Metal1 rail would lie half inside the macro's own Metal1 there.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

save_stage 2_3_tapcell
