# -----------------------------------------------------------------------------
# picture.tcl : database as DEF for the layout picture
# -----------------------------------------------------------------------------

set stage [expr {[info exists ::env(VMC_PICTURE_STAGE)] ? $::env(VMC_PICTURE_STAGE) : "3_3_detail"}]
read_db $::env(VMC_BUILD)/$stage.odb
write_def $::env(VMC_BUILD)/picture/$stage.def
