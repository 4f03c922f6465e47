# ============================================================================
# handoff_corner.tcl: Liberty, RC rules and role of a corner
# ============================================================================

# HANDOFF_CORNER names the corner as the flow does (slow, typ or fast).
# Columns: flow corner, kit corner, cell Liberty, RC corner, SRAM derate role
set handoff_corners {
  slow  ss_100C_1v60  LIB_SLOW  max  slow
  typ   tt_025C_1v80  LIB_TYP   nom  typical
  fast  ff_n40C_1v95  LIB_FAST  min  fast
}

set handoff_corner $::env(HANDOFF_CORNER)
set corner_found 0
foreach {flow_corner kit_corner library_variable rc_corner role} $handoff_corners {
  if {$flow_corner eq $handoff_corner} {
    set corner_found 1
    break
  }
}
if {!$corner_found} {
  error "handoff: unknown corner '$handoff_corner' (slow, typ or fast)"
}

set handoff_folder $::env(HANDOFF)
set cell_library   $::env($library_variable)
set spef_file      $handoff_folder/$::env(DESIGN_TOP)_rc_$rc_corner.spef

proc model_file {mode} {
  return $::handoff_folder/$::env(DESIGN_TOP)_${mode}_$::kit_corner.lib
}

# The SRAM is read through the sign-off view, which keeps the kit's pin limits.
proc read_corner_libraries {} {
  read_liberty $::cell_library
  read_liberty $::env(SRAM_LIB_SIGNOFF)
}

# The routed design with the constraints of one mode as sign-off reads them
proc read_corner_constraints {mode} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $::role
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}
