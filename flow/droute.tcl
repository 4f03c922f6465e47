# ============================================================================
# droute.tcl: detailed route, fillers and the final database
# ============================================================================

source flow/setup.tcl
set ::flow_corners {slow fast}
set ::clock_tree_built 1
open_stage 5_1_groute

# The tie cell and and2_0 beside some cells break the implant rule npc.2.
proc route_session_settings {} {
  set_placement_padding -masters $::npc_padded_cells -left 1 -right 1
  set_routing_layers -signal $::routing_layers -clock $::trunk_layers
  set_net_routing -layers $::trunk_layers [lmap net [trunk_nets] {$net getName}]
}
route_session_settings
set trunk_names [lmap net [trunk_nets] {$net getName}]

# A saved state of this stage opened again in the same session
proc reopen_route_session {path} {
  ord::clear
  read_db $path
  read_libraries
  read_constraints
  route_session_settings
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

layout_hook droute
# The trunks are routed first, while met4 and met5 are still free.
detailed_route -output_drc [report_file 5_2_route_drc.rpt] \
  -bottom_routing_layer met1 -top_routing_layer met5 -first_nets $trunk_names -verbose 1

# ----------------------------------------------------------------------------
# Trunk tapers
# ----------------------------------------------------------------------------

source flow/trunk_hold.tcl
source flow/widen_tapers.tcl
source flow/eco_trunks.tcl

# ----------------------------------------------------------------------------
# Leaves balanced on the routed trunks
# ----------------------------------------------------------------------------

source flow/tree_sizing.tcl
source flow/tree_balance.tcl
source flow/widen_tapers.tcl
source flow/eco_trunks.tcl
save_stage 5_3_trunks

# ----------------------------------------------------------------------------
# Repair on extracted wires, trunks held
# ----------------------------------------------------------------------------

# Cells on the trunks stay where their trunk wire reaches them.
set trunk_cells {}
foreach net [trunk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend trunk_cells $inst
    }
  }
}
hold_trunks_in_routes

# ----------------------------------------------------------------------------
# Edge strips
# ----------------------------------------------------------------------------

# No wire may run along the die's edge on the layer that crosses the pins
# there (met3 on the north and south edges, whose pins are met2, and met2 on
# the west and east edges, whose pins are met3). In run signoff-9 a met3 jog
# of reg_rdata[3] along the north edge crossed the opening of reg_rdata[30],
# which the hand-off abstract cannot show. The strips go in once the trunks
# are frozen, the nets with wire in them are routed again, and the strips
# stay through the repair below and are taken out before the final database
# is written.
set edge_strip [expr {round(1.2 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [[ord::get_db_block] getDieArea]
set edge_strips {}
foreach {layer x0 y0 x1 y1} [list \
    met3 [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge_strip}] \
    met3 [$die xMin] [expr {[$die yMax] - $edge_strip}] [$die xMax] [$die yMax] \
    met2 [$die xMin] [$die yMin] [expr {[$die xMin] + $edge_strip}] [$die yMax] \
    met2 [expr {[$die xMax] - $edge_strip}] [$die yMin] [$die xMax] [$die yMax]] {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  lappend edge_strips [list $layer $x0 $y0 $x1 $y1]
}

proc in_edge_strip {layer x0 y0 x1 y1} {
  foreach strip $::edge_strips {
    lassign $strip strip_layer sx0 sy0 sx1 sy1
    if {$layer eq $strip_layer && $x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
      return 1
    }
  }
  return 0
}

# Only the port nets run in the margin between the core and the die's edge.
# The frozen clock trunks keep their wires.
set crossing {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $crossing $net] >= 0 || \
      [lsearch -exact $::frozen_trunks $net] >= 0} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set inside 0
    foreach layer $layers {
      set inside [expr {$inside || [in_edge_strip $layer {*}$box]}]
    }
    if {$inside} {
      lappend crossing $net
      break
    }
  }
}
puts "Edge strips: [llength $crossing] nets with wire in them routed again: [join [lmap net $crossing {$net getName}] { }]"
if {[llength $crossing] > 0} {
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc [report_file 5_5_edge_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
}

# The repair's own extraction read a long net's transition 23% below
# sign-off's (0.712 against 0.924 ns at ss on run signoff-9, whose sign-off
# failed on it), so data pins are held to 0.60 ns here rather than the
# grade's 0.8 ns.
set_max_transition 0.60 [current_design]

# A step of the layout tool's own, where it has one (the hook names it)
if {[info exists ::routed_repair] && $::routed_repair ne ""} {
  {*}$::routed_repair
}

# ----------------------------------------------------------------------------
# Fillers and final views
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  set rect [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[lsearch -exact $edge_strips $rect] >= 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $edge_strips]} {
  error "$removed of [llength $edge_strips] edge strips found to take out"
}

# Written before any extraction, which would drop the router's patches
save_stage 5_route
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
