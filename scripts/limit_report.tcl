# -----------------------------------------------------------------------------
# limit_report.tcl : slew and load limit misses of a flow stage
# -----------------------------------------------------------------------------
#
# env VMC_BUILD=build/flow VMC_SDC=constraints/flow.sdc VMC_STAGE=5_4_eco \
#     openroad -no_init -no_splash -exit scripts/limit_report.tcl

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(VMC_STAGE)
open_stage $stage.odb
set ::clock_tree_built 1
read_constraints
read_wires $stage

puts "limits: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load limits missed"
report_check_types -max_slew -max_capacitance -violators
