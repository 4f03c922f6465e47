# ============================================================================
# handoff_sdc.tcl: constraints of one mode at one corner
# ============================================================================

source flow/setup.tcl
source flow/handoff_corner.tcl

# The port budgets count from a register chosen by its clock arrival, and the
# SRAM derate follows the corner, so the constraints are written as read on
# the routed design with that corner's libraries and parasitics.
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "handoff: unknown mode '$mode' (func or shift)"
}

read_db $::env(RESULTS)/6_final.odb
read_corner_libraries
read_spef $spef_file
read_corner_constraints $mode
layout_hook handoff_sdc

write_sdc $handoff_folder/$::env(DESIGN_TOP)_${mode}_$kit_corner.sdc
