# -----------------------------------------------------------------------------
# spef.tcl : parasitics of the chip as the flow's ECO extracts them
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $::env(VMC_DB)
read_corner $::env(VMC_CORNER)
source $platform_dir/setRC.tcl

# The kit's rules are nominal, so every corner gets the same wires, as in
# the ECO stage. Sign-off scales their capacitance per corner instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VMC_VIEW)
