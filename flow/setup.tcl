# ============================================================================
# setup.tcl: views, constraints and stage files of the layout
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

# Up to placement the flow times the slow corner alone. From the clock tree
# on it also loads the fast corner, so that hold is repaired where it binds.
set ::flow_corners {slow}

proc read_libraries {} {
  if {[llength $::flow_corners] == 1} {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB)
  } else {
    define_corners {*}$::flow_corners
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner slow $::env(SRAM_LIB)
    read_liberty -corner fast $::env(LIB_FAST)
    read_liberty -corner fast $::env(SRAM_LIB_FAST)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# The flow times the merged mode (functional, scan enable left free) so that
# repairs see the shift paths too. Wires are estimated at the max RC corner,
# and at the min RC corner for the fast one.
proc read_constraints {{mode merged}} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) slow
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source flow/rc.tcl
  if {[llength $::flow_corners] == 1} {
    set_corner_rc 1.35 1.06
    return
  }
  set_corner_rc 1.35 1.06 -corner slow
  set_corner_rc 0.75 0.95 -corner fast

  # The constraints derate the SRAMs by corner, and one session holds a
  # single derate. The slow corner's late and the fast corner's early
  # derate together bound both checks.
  set_timing_derate -cell_delay -early 0.60 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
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

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Nets of a clock network from its port, through buffers, inverters and
# clock gates, each with its kind: leaf where a register or SRAM clock pin
# hangs on it, or an SRAM port's gate, trunk where only tree cells and other
# gates do.
# A gate whose clock drives SRAM clock pins alone stands below the leaf
# buffer of its pin.
proc sram_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr pins
  }
  return [expr {$pins > 0}]
}

proc clock_network_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  set nets {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set kind trunk
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set next ""
      if {[$master isBlock]} {
        set kind leaf
      } elseif {[string match "*__sdlclkp_*" [$master getName]] || \
                [string match "*__dlclkp_*" [$master getName]]} {
        set next [[$inst findITerm GCLK] getNet]
        if {[sram_gate $inst]} {
          set kind leaf
        }
      } elseif {[$master isSequential]} {
        set kind leaf
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
          }
        }
      }
      if {$next ne "" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    lappend nets $net $kind
  }
  return $nets
}

# Nets above the leaf cells of both clocks
proc trunk_nets {} {
  set nets {}
  foreach port {clk reg_clk} {
    foreach {net kind} [clock_network_nets $port] {
      if {$kind eq "trunk"} {
        lappend nets $net
      }
    }
  }
  return $nets
}
