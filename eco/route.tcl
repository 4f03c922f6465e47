# ============================================================================
# route.tcl: touched nets routed on met1 to met3, all else held
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(RESULTS)/eco_1_connect.odb
read_libraries
read_constraints
set block [ord::get_db_block]

# Touched nets; a kept net has its wire still, and gains a branch
set touched {}
set kept {}
set names [open $::env(ECO_TOUCHED)]
foreach line [split [string trim [read $names]] \n] {
  lassign $line name state
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name not found"
  }
  lappend touched $net
  if {$state eq "kept"} {
    lappend kept $net
  }
}
close $names

# Shapes of a net's wire on met4, via4 and met5, which a kept net must
# keep exactly
proc upper_shapes {net} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set found {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
      if {$layer in {met4 met5}} {
        lappend found [list [[$shape getTechVia] getName] {*}[$shape getViaXY]]
      }
    } elseif {[[$shape getTechLayer] getName] in {met4 met5}} {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $found]
}
foreach net $kept {
  set upper([$net getName]) [upper_shapes $net]
}

# ----------------------------------------------------------------------------
# Kept nets as branches
# ----------------------------------------------------------------------------

# The router would route a kept net anew, met4 and met5 included. For the
# route its old pins but the one nearest its new spare pins move to a
# special net of their own, which takes the old wire as special shapes, and
# the router routes the branch from that pin alone. The old wire's shapes
# on the pin itself are left out, as the pin stays with the branch. Pins
# and wire go back afterwards, and the branch is appended to the old wire.
proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {shape box} {
  return [expr {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && \
                [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]}]
}

proc copy_to_special {net wire skip} {
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      if {[overlaps $shape $skip]} {
        continue
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
}

# A wire as a list of its codes, and written again from such lists, with
# the junctions of each list renumbered
proc record_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set codes {}
  while {1} {
    set code [$decoder next]
    if {$code == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$code == $::odb::dbWireDecoder_PATH} {
      lappend codes [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$code == $::odb::dbWireDecoder_JUNCTION} {
      lappend codes [list junction [$decoder getJunctionValue] [$decoder getWireType]]
    } elseif {$code == $::odb::dbWireDecoder_POINT} {
      lappend codes [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$code == $::odb::dbWireDecoder_POINT_EXT} {
      lappend codes [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      lappend codes [list via [$decoder getJunctionId] [$decoder getTechVia]]
    } elseif {$code == $::odb::dbWireDecoder_RECT} {
      lappend codes [list rect {*}[$decoder getRect]]
    } elseif {$code == $::odb::dbWireDecoder_ITERM} {
      lappend codes [list iterm [$decoder getITerm]]
    } else {
      error "eco: wire code $code is not copied"
    }
  }
  return $codes
}

proc write_wire {net parts} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach codes $parts {
    set junctions [dict create]
    foreach item $codes {
      set rest [lassign $item kind]
      switch $kind {
        path {
          $encoder newPath {*}$rest
        }
        junction {
          lassign $rest id type
          $encoder newPath [dict get $junctions $id] $type
        }
        point {
          set rest [lassign $rest id]
          dict set junctions $id [$encoder addPoint {*}$rest]
        }
        via {
          lassign $rest id via
          dict set junctions $id [$encoder addTechVia $via]
        }
        rect {
          $encoder addRect {*}$rest
        }
        iterm {
          $encoder addITerm [lindex $rest 0]
        }
      }
    }
  }
  $encoder end
}

set branches {}
foreach net $kept {
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  set anchor NULL
  set best ""
  foreach iterm $old_pins {
    lassign [centre_of $iterm] x y
    foreach pin $new_pins {
      lassign [centre_of $pin] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set anchor $iterm
      }
    }
  }
  set parking [odb::dbNet_create $block "eco_parked_[$net getName]"]
  $parking setSpecial
  set wire [$net getWire]
  copy_to_special $parking $wire [$anchor getBBox]
  set old [record_wire $wire]
  odb::dbWire_destroy $wire
  foreach iterm $old_pins {
    if {$iterm ne $anchor} {
      $iterm disconnect
      $iterm connect $parking
    }
  }
  lappend branches $net $old $parking
  puts "eco: [$net getName] routed as a branch from [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Every other net held
# ----------------------------------------------------------------------------

# The router moves neighbours of the nets it routes, trunks included, and
# fixed wires or held nets do not stop it. Each other net is therefore made
# special for the route, its wire copied into special shapes that the
# router takes as given, and the wire itself set aside untouched.
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held, [llength $touched] to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

layout_hook route
set_placement_padding -masters $::npc_padded_cells -left 1 -right 1
set_routing_layers -signal met1-met3

global_route -guide_file $::env(RESULTS)/eco_route.guide -critical_nets_percentage 0 -verbose
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met3 -no_timing -bridge_antennas -verbose 1

# ----------------------------------------------------------------------------
# Held nets and kept wires back
# ----------------------------------------------------------------------------

foreach {net old parking} $branches {
  set branch [record_wire [$net getWire]]
  odb::dbWire_destroy [$net getWire]
  foreach iterm [$parking getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $parking
  write_wire $net [list $old $branch]
}

foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# Each kept net's wire on met4, via4 and met5 as it was
foreach net $kept {
  if {[upper_shapes $net] ne $upper([$net getName])} {
    error "eco: the wire of [$net getName] on met4, via4 or met5 changed"
  }
  puts "eco: [$net getName] kept [llength $upper([$net getName])] shapes on met4, via4 and met5"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
