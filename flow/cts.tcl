# ============================================================================
# cts.tcl: clock trunk, trees, balance and repair behind them
# ============================================================================

source flow/setup.tcl
set ::flow_corners {slow fast}
open_stage 3_place

# The tie cell and and2_0 beside some cells break the implant rule npc.2.
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach pin {VPWR VPB} {
    [$inst findITerm $pin] connect [[ord::get_db_block] findNet VDD]
  }
  foreach pin {VGND VNB} {
    [$inst findITerm $pin] connect [[ord::get_db_block] findNet VSS]
  }
  return $inst
}

proc is_gate {inst} {
  return [string match "*__sdlclkp_*" [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  return [expr {[is_gate $inst] ? "CLK" : "A"}]
}

proc output_pin {inst} {
  return [expr {[is_gate $inst] ? "GCLK" : "X"}]
}

# ----------------------------------------------------------------------------
# Climb and hub
# ----------------------------------------------------------------------------

# The clock climbs the channel above its pin, in the met4 corridor that the
# grid leaves free there, to a hub at the middle of the band. At the hub
# stand the clock gates and one buffer for each region of the registers and
# SRAM pins that no gate drives, so that every tree starts at one point.
set clock_pin [$block findBTerm clk]
set pin_box   [$clock_pin getBBox]
set hub_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set band_ly [[$block getCoreArea] yMin]
set band_uy [[$block getCoreArea] yMax]
set middle  [expr {($band_ly + $band_uy) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  } else {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  }
}
set hub_y [expr {($band_ly + $band_uy) / 2}]

set clock_net [$clock_pin getNet]
set gates {}
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend loads $iterm
  }
}

set root  [new_cell $clock_root_cell clk_root $hub_x [expr {[$pin_box yMax] + round(20 * $dbu)}]]
set hub   [new_cell $clock_root_cell clk_hub $hub_x $hub_y]
set climb [odb::dbNet_create $block clk_climb]
set spread [odb::dbNet_create $block clk_spread]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $climb
[$hub findITerm A] connect $climb
[$hub findITerm X] connect $spread

# ----------------------------------------------------------------------------
# Regions without a gate
# ----------------------------------------------------------------------------

# Registers and SRAM pins without a gate are grouped by the quarters of the
# core's width and by the north and south halves of the die.
set core    [$block getCoreArea]
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
set regions [dict create]
foreach iterm $loads {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(3, max(0, ($x - [$core xMin]) / $quarter))}]
  set half [expr {$y > $hub_y ? "north" : "south"}]
  dict lappend regions ${half}_$column $iterm
}

set region_cells {}
foreach region [lsort [dict keys $regions]] {
  set cell [new_cell $clock_root_cell clk_region_$region $hub_x $hub_y]
  set net [odb::dbNet_create $block clk_branch_$region]
  foreach iterm [dict get $regions $region] {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $spread
  [$cell findITerm X] connect $net
  lappend region_cells $cell
  puts "region $region: [llength [dict get $regions $region]] clock pins"
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $spread
}

# Gates and region buffers in two rows round the hub
set branches [concat $gates $region_cells]
set index 0
foreach cell $branches {
  set dx [expr {round((($index % 8) - 3.5) * $hub_step * $dbu)}]
  set dy [expr {round(((($index / 8) * 2) - 1) * $hub_step / 2 * $dbu)}]
  $cell setLocation [expr {$hub_x + $dx}] [expr {$hub_y + $dy}]
  $cell setPlacementStatus PLACED
  incr index
}
detailed_placement

# Held through the trees, so that the builder leaves the top as drawn
foreach cell [concat [list $root $hub] $branches] {
  set_dont_touch [$cell getName]
}
set_dont_touch {clk_climb clk_spread}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width *2 -spacing *2
set_routing_layers -signal $routing_layers -clock $trunk_layers

# reg_clk gets a small tree of its own from its pin.
set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
foreach cell $branches {
  lappend tree_nets [[[$cell findITerm [output_pin $cell]] getNet] getName]
}
set ::clock_tree_options {}
layout_hook cts
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_cell -buf_list $clock_tree_cells \
  -sink_clustering_max_diameter $leaf_cluster_diameter -apply_ndr none {*}$::clock_tree_options

foreach cell [concat [list $root $hub] $branches] {
  unset_dont_touch [$cell getName]
}
unset_dont_touch {clk_climb clk_spread}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The trees are built one by one and not balanced against each other. Each
# branch's latency, from its input at the hub to its last clock pin, is
# brought up to the slowest branch's by clock buffers in front of it.
proc pins_below {net} {
  set queue [list $net]
  set pins {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc branch_latency {cell} {
  set start [get_property [get_pins [$cell getName]/[input_pin $cell]] arrival_max_rise]
  set latest $start
  foreach pin [pins_below [[$cell findITerm [output_pin $cell]] getNet]] {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return [expr {$latest - $start}]
}

set ::clock_tree_built 1
read_constraints
unset_timing_derate
estimate_parasitics -placement

set latencies {}
foreach cell $branches {
  lappend latencies [branch_latency $cell]
}
set slowest [tcl::mathfunc::max {*}$latencies]
set delays 0
foreach cell $branches latency $latencies {
  set lack [expr {$slowest - $latency}]
  puts [format "branch %-40s latency %.3f ns, short by %.3f ns" [$cell getName] $latency $lack]
  set location [$cell getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu) + 2 * $hub_step}]
  while {$lack > $balance_tolerance} {
    set pin [get_pins [$cell getName]/[input_pin $cell]]
    set before [get_property $pin arrival_max_rise]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name clk_delay -net_name clk_delayed
    estimate_parasitics -placement
    set lack [expr {$lack - ([get_property $pin arrival_max_rise] - $before)}]
    incr delays
  }
}
puts "clock buffers added to balance the branches: $delays"
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Every net above the leaf buffers gets the trunk rule.
set trunks 0
foreach port {clk reg_clk} {
  foreach {net kind} [clock_network_nets $port] {
    if {$kind eq "trunk"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock trunk nets under the double rule: $trunks"

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival at the registers, so
# the constraints are read again, with the grade's derates.
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
save_stage 4_cts
