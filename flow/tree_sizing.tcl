# ============================================================================
# tree_sizing.tcl: clock tree cells sized to balance their leaves
# ============================================================================

proc is_gate {inst} {
  return [string match "*__sdlclkp_*" [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  return [expr {[is_gate $inst] ? "CLK" : "A"}]
}

proc output_pin {inst} {
  if {[is_gate $inst]} {
    return GCLK
  }
  return [expr {[string match "*inv_*" [[$inst getMaster] getName]] ? "Y" : "X"}]
}

proc driven_timing {inst} {
  set last 0.0
  set slew 0.0
  foreach iterm [[[$inst findITerm [output_pin $inst]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set last [expr {max($last, [get_property $pin arrival_max_rise])}]
    foreach edge {rise fall} {
      set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
    }
  }
  return [list $last $slew]
}

# Extracted-style load of a net at the slow corner, pF
proc net_load {net_name} {
  with_output_to_variable text {report_net -digits 4 $net_name}
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load] && \
      ![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
    error "no load reported for net $net_name"
  }
  return $load
}

# Leaf cells below a cell of the tree
proc collect_leaves {inst} {
  if {[dict exists $::leaf_names [$inst getName]]} {
    return [list $inst]
  }
  # An antenna load on a trunk net drives nothing.
  set output [$inst findITerm [output_pin $inst]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set found {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set found [concat $found [collect_leaves [$iterm getInst]]]
    }
  }
  return $found
}

# Latest clock pin below a cell of the tree
proc subtree_last {inst} {
  set last 0.0
  foreach leaf [dict get $::leaves_below [$inst getName]] {
    set last [expr {max($last, [lindex [driven_timing $leaf] 0])}]
  }
  return $last
}

proc even_out {cells families slew_limit quantile} {
  set lasts [lsort -real [lmap inst $cells {subtree_last $inst}]]
  set aim [lindex $lasts [expr {min([llength $lasts] - 1, int($quantile * [llength $lasts]))}]]
  set swapped 0
  foreach inst $cells {
    set start [[$inst getMaster] getName]
    set family {}
    foreach candidates $families {
      if {[lsearch -exact $candidates $start] >= 0} {
        set family $candidates
      }
    }
    # A size within the slew bound always beats one over it, so that a cell
    # already over the bound is sized up rather than kept for its arrival.
    set load [net_load [[[$inst findITerm [output_pin $inst]] getNet] getName]]
    set best $start
    set best_score {1 inf}
    foreach candidate $family {
      if {[dict exists $::trunk_budgets $candidate] && \
          $load * $::trunk_load_margin > [dict get $::trunk_budgets $candidate]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set slew [lindex [driven_timing $inst] 1]
      set last [subtree_last $inst]
      set score [expr {$slew <= $slew_limit ? [list 0 [expr {abs($last - $aim)}]] : [list 1 $slew]}]
      if {[lindex $score 0] < [lindex $best_score 0] || \
          ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best $candidate
        set best_score $score
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $start} {
      incr swapped
    }
  }
  return [list $aim $swapped]
}

