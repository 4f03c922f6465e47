# ============================================================================
# handoff_timing.tcl: SPEF and Liberty model of one corner
# ============================================================================

source flow/setup.tcl
source flow/handoff_corner.tcl

read_db $::env(RESULTS)/6_final.odb
read_corner_libraries

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The database keeps the via resistances that the flow estimated with, scaled
# for the slow corner. Extraction takes the kit's contact resistances instead
# (ohms per cut, from the kit's Magic technology file), as sign-off does.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file

# The model is timed on the SPEF as written.
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A timing model can count the driving cell of a clock port into every arc,
# and the top drives that port from its own tree. While the constraints are
# read, set_driving_cell therefore skips the ports on which a clock is
# defined and applies to every other input.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set_driving_cell_of_constraints {*}[lrange $args 0 end-1] $ports
}

read_corner_constraints func

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_TOP)_$kit_corner -cell_name $::env(DESIGN_TOP) \
  $handoff_folder/$::env(DESIGN_TOP)_$kit_corner.lib
