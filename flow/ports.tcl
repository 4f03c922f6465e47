# ============================================================================
# ports.tcl: port registers found by query from the pins
# ============================================================================

proc is_repeater {inst} {
  return [regexp {__(buf|inv|clkbuf|clkinv|bufinv|bufbuf|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_[0-9]+$} \
            [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL"}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Signal ports that must have a register of their own, at the pin unless
# the register is left to the placer
proc register_ports {} {
  global port_exempt
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [matches_any [$bterm getName] $port_exempt]} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

proc held_ports {} {
  global port_unheld
  set ports {}
  foreach bterm [register_ports] {
    if {[$bterm getName] ni $port_unheld} {
      lappend ports $bterm
    }
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers whose data input an input port drives, or whose output
# drives an output port, through repeaters only
proc registers_from {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "in"} {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[registers_from [$output getNet] in]
          }
        }
      }
    } else {
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_from [$input getNet] out]
        }
      }
    }
  }
  return $found
}

proc port_registers {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lsort -unique [registers_from $net [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]]]
}

# Every register that an input reaches through any logic, for the inputs
# that have no register of their own
proc input_cone {bterm} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc pin_point {bterm} {
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in microns from the pin to the register's centre
proc port_distance {bterm inst} {
  lassign [pin_point $bterm] x y
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
}
