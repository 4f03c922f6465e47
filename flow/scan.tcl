# ============================================================================
# scan.tcl: which flops become scan flops, and their cells
# ============================================================================

# The synchronizer stages (sync1_q and sync2_q of jd_sync and jd_reset_sync)
# stay plain flops, so that nothing but the foreign signal enters a first
# stage and no chain starts or ends on one.
proc is_synchronizer_stage {inst} {
  return [regexp {(^|\.)sync[12]_q(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}

proc scan_master {master} {
  set name [$master getName]
  if {![regsub {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name {sky130_fd_sc_hd__s\1} scan_name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $scan_name]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [regexp {__e?df} [$master getName]]}]
}

# Flops that are swapped for scan flops, in netlist order
proc scan_candidates {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![is_synchronizer_stage $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock of a flop is the port that its clock pin reaches back through
# buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      if {[set input [$inst findITerm $pin]] ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
