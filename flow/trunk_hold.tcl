# ============================================================================
# trunk_hold.tcl: routed clock trunks held through later routes
# ============================================================================

# The router moves routed clock trunk wire to make way for other nets,
# whatever its wire type or dont_touch. A held trunk net is special wiring
# of the same shapes, which the router leaves alone, and its routed wire is
# set aside until it is released, so that extraction and timing see the
# routed net itself.

proc wire_shapes {wire} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set shapes {}
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$shape getViaXY]
      if {[llength $origin] != 2} {
        set origin [list [$origin getX] [$origin getY]]
      }
      lappend shapes [list via $via {*}$origin]
    } else {
      lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  $shape -delete
  $iterator -delete
  return $shapes
}

proc hold_trunks {nets} {
  if {[info exists ::held_nets] && [llength $::held_nets] > 0} {
    error "trunk hold: trunks are held already"
  }
  set ::held_trunks [dict create]
  set ::held_nets $nets
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk hold: [$net getName] has no routed wire"
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape - layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    $wire detach
    # Guides of a special net stop the global router inside the route.
    $net clearGuides
    $net setSpecial
    dict set ::held_trunks [$net getName] $wire
  }
}

proc release_trunks {} {
  foreach net $::held_nets {
    set name [$net getName]
    if {![dict exists $::held_trunks $name]} {
      error "trunk hold: $name was not held"
    }
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    [dict get $::held_trunks $name] attach $net
  }
  set ::held_trunks [dict create]
  set ::held_nets {}
}

# One detailed route with the given trunk nets held
proc route_holding {nets args} {
  hold_trunks $nets
  set status [catch {uplevel 1 [list detailed_route {*}$args]} result options]
  release_trunks
  return -options $options $result
}

# Every later detailed route, also those inside other steps, runs with all
# trunks held.
proc hold_trunks_in_routes {} {
  set ::frozen_trunks [trunk_nets]
  foreach net $::frozen_trunks {
    $net setDoNotTouch 1
  }
  rename ::detailed_route ::detailed_route_unheld
  proc ::detailed_route {args} {
    hold_trunks $::frozen_trunks
    set status [catch {uplevel 1 [list detailed_route_unheld {*}$args]} result options]
    release_trunks
    return -options $options $result
  }
}
