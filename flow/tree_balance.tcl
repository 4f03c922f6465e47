# ============================================================================
# tree_balance.tcl: leaves sized again on the routed trunks
# ============================================================================

# The tree stage sizes the cells on estimated trunk wire. Here the
# third-level cells, the taps and then the leaves are sized again on the
# extracted trunks, at the slow corner without derates, and the nets of the
# cells that changed are routed again before the trunks are frozen. The
# leaves are held to leaf_slew_routed here, which keeps the clock pins under
# the typical corner's bound on sign-off's parasitics.
read_constraints
unset_timing_derate
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef [report_file 5_3_balance.spef]
read_spef [report_file 5_3_balance.spef]
file delete [report_file 5_3_balance.spef]

set leaf_names [dict create]
set leaves_below [dict create]
set balanced_leaves {}
foreach {net kind} [clock_network_nets clk] {
  if {$kind ne "leaf"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![dict exists $leaf_names [$inst getName]]} {
      dict set leaf_names [$inst getName] 1
      dict set leaves_below [$inst getName] [list $inst]
      lappend balanced_leaves $inst
    }
  }
}

# An SRAM port's gate keeps its size, and the leaf buffer above it is
# sized for the arrival at the SRAM pin.
set gate_leaves {}
foreach leaf $balanced_leaves {
  if {![is_gate $leaf] || ![sram_gate $leaf]} {
    continue
  }
  set buffer [[[$leaf findITerm CLK] getNet] getITerms]
  foreach iterm $buffer {
    if {[$iterm isOutputSignal]} {
      dict set leaves_below [[$iterm getInst] getName] [list $leaf]
      dict unset leaf_names [[$iterm getInst] getName]
    }
  }
  lappend gate_leaves $leaf
}
set balanced_leaves [lmap leaf $balanced_leaves {expr {[lsearch -exact $gate_leaves $leaf] >= 0 ? [continue] : $leaf}}]

proc clock_pin_spread {leaves} {
  set first inf
  set last 0.0
  foreach leaf [concat {*}[lmap leaf $leaves {dict get $::leaves_below [$leaf getName]}]] {
    foreach iterm [[[$leaf findITerm [output_pin $leaf]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
  }
  return [list $first $last]
}

set masters [dict create]
foreach leaf $balanced_leaves {
  dict set masters [$leaf getName] [[$leaf getMaster] getName]
}
lassign [clock_pin_spread $balanced_leaves] first last
puts [format "Leaves on the routed trunks: clock pins %.3f to %.3f ns, skew %.3f ns" $first $last [expr {$last - $first}]]

# Trunk cells on the extracted loads
# The loads are extracted here, so the budgets apply without the margin that
# the tree stage keeps for its estimate.
set estimate_margin $trunk_load_margin
set trunk_load_margin 1.00
set trunk_resized {}
foreach level {third tap} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clk_${level}_\\d+\$" [$inst getName]]} {
      lappend cells $inst
      dict set leaves_below [$inst getName] [collect_leaves $inst]
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  lassign [even_out $cells $size_families $trunk_slew $aim_quantile] aim swapped
  foreach inst $cells {
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      lappend trunk_resized $inst
    }
  }
  lassign [clock_pin_spread $balanced_leaves] first last
  puts [format "%s cells aimed at %.3f ns: %d of %d changed their size; clock pins %.3f to %.3f ns, skew %.3f ns" \
    $level $aim $swapped [llength $cells] $first $last [expr {$last - $first}]]
}
set trunk_load_margin $estimate_margin

foreach leaf $balanced_leaves {
  $leaf setDoNotTouch 0
}
lassign [even_out $balanced_leaves $size_families $leaf_slew_routed $aim_quantile] aim swapped
foreach leaf $balanced_leaves {
  $leaf setDoNotTouch 1
}
lassign [clock_pin_spread $balanced_leaves] first last
puts [format "Leaves aimed at %.3f ns: %d of %d changed their size; clock pins %.3f to %.3f ns, skew %.3f ns" \
  $aim $swapped [llength $balanced_leaves] $first $last [expr {$last - $first}]]

# Only the resized leaves move, and every net on them is routed again.
set resized $trunk_resized
foreach leaf $balanced_leaves {
  if {[[$leaf getMaster] getName] ne [dict get $masters [$leaf getName]]} {
    lappend resized $leaf
  }
}
if {[llength $resized] > 0} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted [dict create]
  set routed_first {}
  foreach leaf $resized {
    foreach iterm [$leaf getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      if {[$iterm getMTerm] eq [[$leaf findITerm [input_pin $leaf]] getMTerm]} {
        lappend routed_first [$net getName]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "Cells resized: [llength $resized] ([llength $trunk_resized] on the trunk), nets routed again: [dict size $rerouted]"
  set others [lmap net [trunk_nets] {expr {[dict exists $rerouted [$net getName]] ? [continue] : $net}}]
  route_holding $others -output_drc [report_file 5_3_balance_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met5 -first_nets $routed_first -verbose 0
}
read_constraints
