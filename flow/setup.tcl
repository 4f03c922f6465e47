# ============================================================================
# setup.tcl: views, constraints and stage files of the layout
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

proc read_libraries {} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB)
  set_dont_use $::env(DONT_USE_CELLS)
}

# The flow times the merged mode (functional, scan enable left free) so that
# repairs see the shift paths too. Wires are estimated at the max RC corner.
proc read_constraints {{mode merged}} {
  set ::env(SIGNOFF_MODE) $mode
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source flow/rc_max.tcl
}

proc open_stage {name} {
  read_db $::env(RESULTS)/$name.odb
  read_libraries
  read_constraints
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
}

proc report_file {name} {
  return [file join $::env(REPORTS) $name]
}

# Each SRAM address pin with the inverter that drives it alone
proc sram_address_drivers {} {
  set pairs {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![string match "addr*" [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver ""
      set net [$iterm getNet]
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] != 2 || \
          ![string match "*inv_*" [[$driver getMaster] getName]]} {
        error "[$macro getName]/[[$iterm getMTerm] getName] is not driven by an inverter of its own"
      }
      lappend pairs $iterm $driver
    }
  }
  return $pairs
}

# Settings of the layout tool's own, kept apart from the flow
proc layout_hook {name} {
  set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}
