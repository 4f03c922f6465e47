# ============================================================================
# widen_tapers.tcl: clock trunk tapers widened to the trunk rule
# ============================================================================

# The detailed router writes trunk wire near pins at the default width
# (TAPER), also in runs of tens of microns on met4 and met5. Such wire is
# given its net's rule here, piece by piece, and every piece that a new
# violation touches goes back to the default width.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

lassign [split $trunk_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set taper_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest_level && $level <= $highest_level && $level > 0} {
    lappend taper_layers $layer
  }
}

# Length of the pieces that are widened or kept tapered, um
set piece_length 0.5

# ----------------------------------------------------------------------------
# Wires as paths
# ----------------------------------------------------------------------------

# Each path of a net's wire as {layer type rule items}, the rule empty where
# the path is tapered. The router writes every segment as a path of its own,
# so branches and virtual wires are refused rather than rewritten.
proc wire_paths {net} {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName]: no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend paths [list [$decoder getLayer] [$decoder getWireType] "" {}]
    } elseif {[llength $paths] == 0} {
      error "[$net getName]: wire does not begin with a path (opcode $opcode)"
    } elseif {$opcode == $odb::dbWireDecoder_RULE && $previous == $odb::dbWireDecoder_PATH} {
      lset paths end 2 [$decoder getRule]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      lset paths end 3 end+1 [list rule [$decoder getRule]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lset paths end 3 end+1 [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lset paths end 3 end+1 [list point {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lset paths end 3 end+1 [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lset paths end 3 end+1 [list via [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lset paths end 3 end+1 [list rect {*}[$decoder getRect]]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lset paths end 3 end+1 [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lset paths end 3 end+1 [list bterm [$decoder getBTerm]]
    } else {
      error "[$net getName]: wire opcode $opcode (branch or virtual wire) is not rewritten by this step"
    }
    set previous $opcode
  }
  $decoder -delete
  if {[llength $paths] == 0} {
    error "[$net getName]: no routed wire"
  }
  return $paths
}

# The encoder adds the rule of each layer that a ruled path reaches through
# a via, so rule items are not written back. Each rewritten wire is read
# again and must equal the paths given.
proc write_wire {net paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule eq ""} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        point    { $encoder addPoint {*}$values }
        tech_via { $encoder addTechVia {*}$values }
        via      { $encoder addVia {*}$values }
        rect     { $encoder addRect {*}$values }
        iterm    { $encoder addITerm {*}$values }
        bterm    { $encoder addBTerm {*}$values }
      }
    }
  }
  $encoder end
  $encoder -delete
  if {[wire_paths $net] ne $paths} {
    error "[$net getName]: the rewritten wire differs from the paths given"
  }
}

proc path_length {path} {
  set length 0
  set last ""
  foreach item [lindex $path 3] {
    if {[lindex $item 0] ne "point"} {
      continue
    }
    lassign $item - x y
    if {$last ne ""} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  return $length
}

# ----------------------------------------------------------------------------
# Pieces
# ----------------------------------------------------------------------------

# A piece is {net path rule x1 y1 x2 y2}. Its outline at the rule's width
# reaches half that width past its ends too, as the wire's extension does.
proc piece_box {piece margin} {
  lassign $piece - - rule x1 y1 x2 y2
  set grow [expr {[$rule getWidth] / 2 + $margin}]
  return [list [expr {min($x1, $x2) - $grow}] [expr {min($y1, $y2) - $grow}] \
               [expr {max($x1, $x2) + $grow}] [expr {max($y1, $y2) + $grow}]]
}

proc boxes_touch {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Extra spacing that the rule asks for over the layer's own
proc rule_margin {rule} {
  return [expr {[$rule getSpacing] - [[$rule getLayer] getSpacing]}]
}

# Wire of a net with its pieces widened, less those kept tapered. Neighbour
# pieces of one state form one path. For the spacing check each widened path
# also carries a patch that reaches as far beyond it as the rule's spacing
# exceeds the layer's own, so that the design rule check finds the metal of
# other nets inside the rule's spacing.
proc trunk_wire {name spacing_patches} {
  set paths {}
  set index 0
  foreach path [dict get $::wires $name] {
    if {![dict exists $::pieces "$name $index"]} {
      lappend paths $path
      incr index
      continue
    }
    lassign $path layer type
    set runs {}
    set last_state ""
    foreach piece [dict get $::pieces "$name $index"] {
      set state [expr {$piece in $::kept ? "tapered" : "widened"}]
      if {$state ne $last_state} {
        lappend runs [list $state]
        set last_state $state
      }
      lset runs end end+1 $piece
    }
    foreach run $runs {
      set run_pieces [lrange $run 1 end]
      lassign [lindex $run_pieces 0] - - rule x1 y1
      lassign [lindex $run_pieces end] - - - - - x2 y2
      set items [list [list point $x1 $y1] [list point $x2 $y2]]
      if {[lindex $run 0] eq "tapered"} {
        lappend paths [list $layer $type "" $items]
        continue
      }
      if {$spacing_patches} {
        lassign [piece_box [list - - $rule $x1 $y1 $x2 $y2] [rule_margin $rule]] left bottom right top
        lappend items [list rect [expr {$left - $x2}] [expr {$bottom - $y2}] \
                                 [expr {$right - $x2}] [expr {$top - $y2}]]
      }
      lappend paths [list $layer $type $rule $items]
    }
    incr index
  }
  return $paths
}

proc write_trunks {spacing_patches} {
  foreach name $::widened_nets {
    write_wire [$::block findNet $name] [trunk_wire $name $spacing_patches]
  }
}

# ----------------------------------------------------------------------------
# Design rule check
# ----------------------------------------------------------------------------

# Each violation as {type layer xmin ymin xmax ymax sources}
proc rule_violations {report} {
  drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the design rule check stored no markers"
  }
  set violations {}
  foreach marker [$category getAllMarkers] {
    set layer [$marker getTechLayer]
    set box [$marker getBBox]
    lappend violations [list [[$marker getCategory] getName] \
      [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$marker getSources]]
  }
  if {[llength $violations] != [$category getMarkerCount]} {
    error "the design rule check stored [$category getMarkerCount] markers, [llength $violations] were read"
  }
  return $violations
}

proc new_violations {report} {
  set found {}
  foreach violation [rule_violations $report] {
    if {$violation ni $::violations_before} {
      lappend found $violation
    }
  }
  return $found
}

# A new violation that touches one widened piece on its layer keeps that
# piece tapered. Where it touches widened pieces of several nets, only the
# pieces of one net are kept tapered in this round, so that the others
# stay widened if the violation goes with them. A new violation that
# touches no widened piece stops the flow.
# Signal nets among a violation's sources, or nothing when any other
# object (a trunk, a supply, a cell or pin) takes part
proc signal_sources {violation} {
  set nets {}
  foreach source [lindex $violation 6] {
    if {[$source getTypeName] ne "dbNet"} {
      return {}
    }
    set name [$source getName]
    if {[dict exists $::trunk_set $name] || [$source isSpecial] || [$source getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $source
  }
  return $nets
}

proc keep_tapered {widened violations margins} {
  foreach violation $violations {
    lassign $violation type layer_name x1 y1 x2 y2
    # A signal wire in the way of a widened piece is taken out and routed
    # again after the widening, around the trunk at its rule.
    set signals [signal_sources $violation]
    if {[llength $signals] > 0} {
      foreach net $signals {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set ::ripped [$net getName] 1
      }
      continue
    }
    set touching {}
    foreach piece $widened {
      set rule [lindex $piece 2]
      if {[[$rule getLayer] getName] ne $layer_name} {
        continue
      }
      set margin [expr {$margins ? [rule_margin $rule] : 0}]
      if {[boxes_touch [piece_box $piece $margin] [list $x1 $y1 $x2 $y2]]} {
        lappend touching $piece
      }
    }
    if {[llength $touching] == 0} {
      error "$type on $layer_name at ($x1 $y1) ($x2 $y2) is new and touches no widened piece"
    }
    set nets [lsort -unique [lmap piece $touching {lindex $piece 0}]]
    set already 0
    foreach piece $touching {
      if {$piece in $::kept} {
        set already 1
      }
    }
    if {$already} {
      continue
    }
    set chosen [lindex $nets end]
    foreach piece $touching {
      if {[lindex $piece 0] eq $chosen && $piece ni $::kept} {
        lappend ::kept $piece
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tapered wire of the trunks
# ----------------------------------------------------------------------------

set trunks [trunk_nets]
if {[llength $trunks] == 0} {
  error "no clock trunk nets"
}
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set [$net getName] 1
}
set ripped [dict create]

# Only a tapered path that is one straight segment on met4 or met5 is cut
# into pieces. Other tapered wire there is left, and the trunk report shows
# it.
set step [expr {round($piece_length * $units)}]
set wires [dict create]
set pieces [dict create]
set candidates {}
set taper_length [dict create]
foreach net $trunks {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    error "trunk net $name carries no rule"
  }
  set paths [wire_paths $net]
  dict set wires $name $paths
  dict set taper_length $name 0
  set index 0
  foreach path $paths {
    lassign $path layer type path_rule items
    if {$layer ni $taper_layers || $path_rule ne ""} {
      incr index
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      error "rule [$rule getName] of net $name has no width on [$layer getName]"
    }
    dict incr taper_length $name [path_length $path]
    lassign $items first second
    if {[llength $items] == 2 && [lindex $first 0] eq "point" && [lindex $second 0] eq "point"} {
      lassign $first - x1 y1
      lassign $second - x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set dx [expr {$x2 > $x1 ? 1 : ($x2 < $x1 ? -1 : 0)}]
      set dy [expr {$y2 > $y1 ? 1 : ($y2 < $y1 ? -1 : 0)}]
      for {set start 0} {$start < $length} {incr start $step} {
        set end [expr {min($start + $step, $length)}]
        set piece [list $name $index $layer_rule \
          [expr {$x1 + $dx * $start}] [expr {$y1 + $dy * $start}] \
          [expr {$x1 + $dx * $end}] [expr {$y1 + $dy * $end}]]
        dict lappend pieces "$name $index" $piece
        lappend candidates $piece
      }
    }
    incr index
  }
}
if {[llength $candidates] == 0} {
  puts "No tapered trunk wire on [join [lmap layer $taper_layers {$layer getName}] /]"
}
set widened_nets [lsort -unique [lmap piece $candidates {lindex $piece 0}]]

# ----------------------------------------------------------------------------
# Widen and check
# ----------------------------------------------------------------------------

set violations_before [rule_violations [report_file 5_3_tapers_before.rpt]]
set kept {}

# In the spacing check a violation within one net is passed by: the plain
# check sees those at the true width.
set round 0
while {[llength $candidates] > 0} {
  incr round
  write_trunks 1
  set spacing_violations {}
  foreach violation [new_violations [report_file 5_3_tapers_spacing.rpt]] {
    if {[llength [lsort -unique [lindex $violation 6]]] > 1} {
      lappend spacing_violations $violation
    }
  }
  write_trunks 0
  set plain_violations [new_violations [report_file 5_3_tapers_drc.rpt]]
  puts "Taper widening round $round: [llength $plain_violations] new violations,\
    [llength $spacing_violations] in the rule's spacing"
  if {[llength $plain_violations] + [llength $spacing_violations] == 0} {
    break
  }

  set widened {}
  foreach piece $candidates {
    if {$piece ni $kept} {
      lappend widened $piece
    }
  }
  set kept_before [llength $kept]
  set ripped_before [dict size $ripped]
  keep_tapered $widened $plain_violations 0
  keep_tapered $widened $spacing_violations 1
  if {[llength $kept] == $kept_before && [dict size $ripped] == $ripped_before} {
    error "round $round kept no piece tapered, yet new violations remain"
  }
}
# The signal nets taken out are routed again with the trunks held.
if {[dict size $ripped] > 0} {
  puts "Signal nets routed again round widened tapers: [dict size $ripped]"
  route_holding $trunks -output_drc [report_file 5_3_reroute_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
}
set violations_after [rule_violations [report_file 5_3_tapers_drc.rpt]]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set widened_length [dict create]
foreach piece $candidates {
  if {$piece ni $kept} {
    lassign $piece name - - x1 y1 x2 y2
    dict incr widened_length $name [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
}

puts [format "%-16s %10s %10s %10s" net "taper um" "widened" "left"]
set totals {0 0 0}
foreach name [dict keys $taper_length] {
  set taper [dict get $taper_length $name]
  if {$taper == 0} {
    continue
  }
  set widened [expr {[dict exists $widened_length $name] ? [dict get $widened_length $name] : 0}]
  set row [list $taper $widened [expr {$taper - $widened}]]
  puts [format "%-16s %10.1f %10.1f %10.1f" $name {*}[lmap value $row {expr {double($value) / $units}}]]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts [format "%-16s %10.1f %10.1f %10.1f" total {*}[lmap value $totals {expr {double($value) / $units}}]]
puts "Pieces of $piece_length um: [llength $candidates], widened\
  [expr {[llength $candidates] - [llength $kept]}], kept tapered [llength $kept]"
puts "Design rule violations: [llength $violations_before] before, [llength $violations_after] after"
if {[llength $violations_after] > [llength $violations_before]} {
  error "widening the tapers added design rule violations"
}
