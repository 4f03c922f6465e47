# ============================================================================
# route.tcl: touched nets routed on met1 to met3, all else held
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(RESULTS)/eco_1_connect.odb
read_libraries
read_constraints
set block [ord::get_db_block]

set touched {}
set names [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name not found"
  }
  lappend touched $net
}
close $names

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
# Held nets back
# ----------------------------------------------------------------------------

foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
