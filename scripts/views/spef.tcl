# -----------------------------------------------------------------------------
# spef.tcl : parasitics of the chip at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set corner $::env(VMC_CORNER)
read_db $::env(VMC_DB)
read_corner $corner

# The kit's rules are nominal. The corner's capacitance factor is applied
# to the extracted values, as sign-off and the flow apply it.
set scale [wire_scale $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(VMC_VIEW)
