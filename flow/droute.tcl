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
# Pin openings
# ----------------------------------------------------------------------------

# The hand-off abstract opens each signal pin's layer from the pin to the
# die's edge and by the layer's wide spacing on either side, and no metal of
# another net may lie in that window, where the chip's router would not see
# it. In run signoff-9 the net of reg_rdata[3] came up on met2 beside the
# pin of reg_rdata[30] and the abstract stopped on it. Once the trunks are
# frozen, each window less its pin is obstructed on the pin's layer, and the
# port nets with wire in it are routed again. The obstructions stay through
# the repair below and are taken out before the final database is written.
set die [[ord::get_db_block] getDieArea]
set reach [expr {max([$die xMax], [$die yMax])}]
set opening_blocks {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing $reach $reach]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set gaps [list [list west [expr {$x0 - [$die xMin]}]] [list east [expr {[$die xMax] - $x1}]] \
                     [list south [expr {$y0 - [$die yMin]}]] [list north [expr {[$die yMax] - $y1}]]]
      switch [lindex [lsort -integer -index 1 $gaps] 0 0] {
        north {
          set slabs [list [list [expr {$x0 - $space}] [expr {$y0 - $space}] $x0 [$die yMax]] \
                          [list $x1 [expr {$y0 - $space}] [expr {$x1 + $space}] [$die yMax]]]
        }
        south {
          set slabs [list [list [expr {$x0 - $space}] [$die yMin] $x0 [expr {$y1 + $space}]] \
                          [list $x1 [$die yMin] [expr {$x1 + $space}] [expr {$y1 + $space}]]]
        }
        west {
          set slabs [list [list [$die xMin] [expr {$y0 - $space}] [expr {$x1 + $space}] $y0] \
                          [list [$die xMin] $y1 [expr {$x1 + $space}] [expr {$y1 + $space}]]]
        }
        east {
          set slabs [list [list [expr {$x0 - $space}] [expr {$y0 - $space}] [$die xMax] $y0] \
                          [list [expr {$x0 - $space}] $y1 [$die xMax] [expr {$y1 + $space}]]]
        }
      }
      foreach slab $slabs {
        odb::dbObstruction_create [ord::get_db_block] $layer {*}$slab
        lappend opening_blocks [list [$layer getName] {*}$slab]
      }
    }
  }
}

proc in_opening_block {layer x0 y0 x1 y1} {
  foreach block $::opening_blocks {
    lassign $block block_layer sx0 sy0 sx1 sy1
    if {$layer eq $block_layer && $x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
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
      set inside [expr {$inside || [in_opening_block $layer {*}$box]}]
    }
    if {$inside} {
      lappend crossing $net
      break
    }
  }
}
puts "Pin openings: [llength $opening_blocks] obstructions, [llength $crossing] nets with wire in them routed again: [join [lmap net $crossing {$net getName}] { }]"
if {[llength $crossing] > 0} {
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc [report_file 5_5_openings_drc.rpt] \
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
  if {[lsearch -exact $opening_blocks $rect] >= 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $opening_blocks]} {
  error "$removed of [llength $opening_blocks] pin opening obstructions found to take out"
}

# Written before any extraction, which would drop the router's patches
save_stage 5_route
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
