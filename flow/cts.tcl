# ============================================================================
# cts.tcl: clock distribution drawn by the flow, repair behind it
# ============================================================================

source flow/setup.tcl
source flow/clock_parity.tcl
source flow/tree_sizing.tcl
source flow/spare_plan.tcl
set ::flow_corners {slow fast}
open_stage 3_place

# The tie cell and and2_0 beside some cells break the implant rule npc.2.
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  foreach pin {VPWR VPB} {
    [$inst findITerm $pin] connect [[ord::get_db_block] findNet VDD]
  }
  foreach pin {VGND VNB} {
    [$inst findITerm $pin] connect [[ord::get_db_block] findNet VSS]
  }
  return $inst
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are lists {object x y}.
proc centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set n [llength $items]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Splits items into parts of nearly equal count by halving along the longer
# side of their bounding box, so that each part stays compact.
proc partition {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set left [expr {$parts / 2}]
  set cut [expr {round(double([llength $items]) * $left / $parts)}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                 [partition [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

# Connects each item's clock input to a new net driven by the cell.
proc drive {cell net_name items} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  set output [$cell findITerm [output_pin $cell]]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
  }
  $output connect $net
  foreach item $items {
    set load [lindex $item 0]
    if {[string match "*dbITerm*" $load]} {
      set iterm $load
    } else {
      set iterm [$load findITerm [input_pin $load]]
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

# Cells that stand at one point are set side by side, centred on it.
proc bunch {cells x y} {
  set index 0
  foreach cell $cells {
    set master [$cell getMaster]
    set row [expr {$::bunch_rows * (($index + 1) / 2) * ($index % 2 ? 1 : -1)}]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] \
                      [expr {$y + $row * [$master getHeight] - [$master getHeight] / 2}]
    incr index
  }
}

# Trunk load of a net from a driver at x y to the items, by the spanning
# tree of their points: east-west wire at trunk_h_capacitance, north-south
# wire at trunk_v_capacitance, and pin_cap for each load (pF)
proc trunk_load {x y items pin_cap {h_cap ""} {v_cap ""}} {
  if {$h_cap eq ""} {
    set h_cap $::trunk_h_capacitance
    set v_cap $::trunk_v_capacitance
  }
  set points [concat [list [list $x $y]] [lmap item $items {lrange $item 1 2}]]
  set count [llength $points]
  set reached [lrepeat $count 0]
  set best [lrepeat $count inf]
  set from [lrepeat $count 0]
  lset best 0 0
  set wire 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $reached $index] && ($next < 0 || [lindex $best $index] < [lindex $best $next])} {
        set next $index
      }
    }
    lset reached $next 1
    lassign [lindex $points $next] nx ny
    lassign [lindex $points [lindex $from $next]] fx fy
    set wire [expr {$wire + (abs($nx - $fx) * $h_cap + abs($ny - $fy) * $v_cap) / $::dbu}]
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $reached $index]} {
        continue
      }
      lassign [lindex $points $index] px py
      set cost [expr {abs($px - $nx) * $h_cap + abs($py - $ny) * $v_cap}]
      if {$cost < [lindex $best $index]} {
        lset best $index $cost
        lset from $index $next
      }
    }
  }
  return [expr {$wire + ($count - 1) * $pin_cap}]
}

# Packs items, in an order that keeps neighbours together, into groups
# whose loads stay within the budget, each driven from its centroid, or
# from x y where given. The budget is then lowered as far as the count of
# groups allows, so that the groups come out of even load.
proc pack_by_load {order budget pin_cap x y h_cap v_cap} {
  set groups {}
  set group {}
  foreach item $order {
    set trial [concat $group [list $item]]
    if {$x eq ""} {
      lassign [centroid $trial] gx gy
    } else {
      set gx $x
      set gy $y
    }
    if {[llength $group] == 0 || [trunk_load $gx $gy $trial $pin_cap $h_cap $v_cap] <= $budget} {
      set group $trial
    } else {
      lappend groups $group
      set group [list $item]
    }
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

proc split_by_load {items budget pin_cap {x ""} {y ""} {h_cap ""} {v_cap ""}} {
  set order [concat {*}[partition $items [llength $items]]]
  set groups [pack_by_load $order $budget $pin_cap $x $y $h_cap $v_cap]
  set count [llength $groups]
  set low [expr {$budget / 2}]
  set high $budget
  for {set step 0} {$step < 6} {incr step} {
    set middle [expr {($low + $high) / 2}]
    set trial [pack_by_load $order $middle $pin_cap $x $y $h_cap $v_cap]
    if {[llength $trial] <= $count} {
      set groups $trial
      set high $middle
    } else {
      set low $middle
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# The band between the macro rows, its middle and quarter heights, and the
# middles of the channels between the macros of a row
set core [$block getCoreArea]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2 - round($hub_west_shift * $dbu)}]
set band_ly [$core yMin]
set band_uy [$core yMax]
set middle  [expr {($band_ly + $band_uy) / 2}]
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  } else {
    set band_ly [expr {max($band_ly, [$box yMax])}]
    lappend south_macros [list [$box xMin] [$box xMax]]
  }
}
set hub_y [expr {($band_ly + $band_uy) / 2}]
set quarter_rows [list [expr {$band_ly + ($band_uy - $band_ly) / 4}] \
                       [expr {$band_ly + 3 * ($band_uy - $band_ly) / 4}]]

# The hub stands under the core's centre on the band's southern quarter
# row, and drives the first-level cells at the centre itself: the climb
# from the clk pin to the band's middle measured 0.32 to 0.34 pF routed,
# over its 0.30 pF, and stopping a quarter of the band lower takes about
# 0.04 pF off it.
set hub_point_y [lindex $quarter_rows 0]
set first_point_y [expr {($hub_point_y + $hub_y) / 2}]

set south_macros [lsort -integer -index 0 $south_macros]
set channel_middles {}
for {set index 1} {$index < [llength $south_macros]} {incr index} {
  set west [lindex $south_macros [expr {$index - 1}] 1]
  set east [lindex $south_macros $index 0]
  lappend channel_middles [expr {($west + $east) / 2}]
}
if {[llength $channel_middles] != 4} {
  error "expected four inner macro channels, found [llength $channel_middles]"
}

# The tree's points: two arm points on the band's middle, between the two
# western and the two eastern channels, and a region point in each of the
# four channels at each quarter height. A clock pin belongs to the region
# of the nearest channel on its side of the band's middle.
set arm_points [list [list [expr {$hub_x - round($arm_reach * $dbu)}] $hub_y] \
                      [list [expr {$hub_x + round($arm_reach * $dbu)}] $hub_y]]
# The sides part at the hub's own x, so that each side's three first-level
# cells take at most twelve second-level nets.
set column_edges [list [expr {([lindex $channel_middles 0] + [lindex $channel_middles 1]) / 2}] $hub_x \
                       [expr {([lindex $channel_middles 2] + [lindex $channel_middles 3]) / 2}]]
if {$hub_x <= [lindex $column_edges 0] || $hub_x >= [lindex $column_edges 2]} {
  error "the hub's x lies outside the two inner columns"
}

proc region_of {x y side} {
  set column 0
  foreach edge $::column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  set column [expr {$side ? max(2, $column) : min(1, $column)}]
  set half [expr {$y >= $::hub_y ? 1 : 0}]
  return "$column$half"
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Registers and SRAM clock pins on the clock itself form one domain, those
# behind each clock gate another.
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_gate $inst] || !([$master isBlock] || [$master isSequential])} {
      continue
    }
    lassign [centre $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  }
}

# Nothing but registers, SRAMs and gates may hang on the clock yet.
foreach net [concat [list $clock_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_gate $inst] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
      error "[$inst getName] ([[$inst getMaster] getName]) on clock net [$net getName]"
    }
  }
}

# Spare flops belong to no unit: they are kept apart here and join the
# ungated leaves once these are drawn, so that no leaf is added for them.
set registers {}
set macro_pins {}
set spare_sinks {}
foreach sink [sinks_of $clock_net] {
  if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
    lappend macro_pins $sink
  } elseif {[string match "${spare_prefix}*" [[[lindex $sink 0] getInst] getName]]} {
    lappend spare_sinks $sink
  } else {
    lappend registers $sink
  }
}
set domains [dict create ungated $registers macros $macro_pins]
foreach gate $gates {
  dict set domains [$gate getName] [sinks_of [[$gate findITerm GCLK] getNet]]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A unit is the top-level instance that a clock pin belongs to. Each unit
# takes the side of the hub where most of its clock pins are, and pins on
# the other side within unit_reach of the hub's x follow it, so that the
# paths inside a unit share the tree below the hub.
proc unit_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [lindex [split $name .] 0]
}

set unit_counts [dict create]
dict for {domain sinks} $domains {
  foreach sink $sinks {
    set unit [unit_of [[lindex $sink 0] getInst]]
    set east [expr {[lindex $sink 1] >= $hub_x}]
    dict incr unit_counts "$unit $east"
  }
}
set unit_side [dict create]
dict for {key count} $unit_counts {
  lassign $key unit east
  set other [expr {[dict exists $unit_counts "$unit [expr {!$east}]"] ? \
                   [dict get $unit_counts "$unit [expr {!$east}]"] : 0}]
  if {$count > $other || ($count == $other && $east)} {
    dict set unit_side $unit $east
  }
}

# Pins in the macro rows keep their own side, because a tap net there
# cannot cross the macros on met5 under the straps.
proc side_of {unit x y} {
  if {abs($x - $::hub_x) > round($::unit_reach * $::dbu) || $y < $::band_ly || $y > $::band_uy} {
    return [expr {$x >= $::hub_x}]
  }
  return [dict get $::unit_side $unit]
}

# Clusters of one gate take the unit of most of its pins.
proc majority_unit {sinks} {
  set counts [dict create]
  foreach sink $sinks {
    dict incr counts [unit_of [[lindex $sink 0] getInst]]
  }
  set best ""
  dict for {unit count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $unit
    }
  }
  return $best
}

# Ungated registers form one domain for each unit.
set ungated [dict get $domains ungated]
dict unset domains ungated
foreach sink $ungated {
  dict lappend domains "ungated [unit_of [[lindex $sink 0] getInst]]" $sink
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Within each region each domain is cut into compact clusters. An ungated
# cluster gets a clock buffer, a gated one a copy of its clock gate placed
# among its registers, and each SRAM clock pin a buffer of its own at the
# pin, so that every clock pin stands the same number of cells below the hub.
set leaves_by_region [dict create]
set leaf_cells_placed {}
set leaf_index 0
set clone_count 0
set gate_used [dict create]
set sram_gates [dict create]

# Clusters of each domain and region: {domain region unit budget clusters}
set plan {}
foreach domain [dict keys $domains] {
  set by_region [dict create]
  set domain_unit [majority_unit [dict get $domains $domain]]
  foreach sink [dict get $domains $domain] {
    set unit [expr {$domain eq "macros" ? [unit_of [[lindex $sink 0] getInst]] : $domain_unit}]
    set x [lindex $sink 1]
    dict lappend by_region "[region_of $x [lindex $sink 2] [side_of $unit $x [lindex $sink 2]]] $unit" $sink
  }
  foreach key [lsort [dict keys $by_region]] {
    lassign $key region unit
    set sinks [dict get $by_region $key]
    if {$domain eq "macros"} {
      set budget 0
      set clusters [lmap sink $sinks {list $sink}]
    } else {
      set budget [expr {[string match "ungated *" $domain] ? $leaf_load_ungated : $leaf_load_gated}]
      set clusters [split_by_load $sinks $budget $sink_pin_cap "" "" $leaf_wire_capacitance $leaf_wire_capacitance]
    }
    lappend plan [list $domain $region $unit $budget $clusters]
  }
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The three flops of a spare cluster join one ungated leaf together: the
# nearest whose nearest clock pin lies within spare_leaf_reach of the
# nearest such pin of any ungated leaf, and whose load with them stays
# within the ungated budget. A light leaf, which the sizing slows with a
# delay buffer, takes them only if it stays light. Where no leaf has room,
# the cluster goes whole to the nearest leaf of the nearest ungated leaf's
# unit and region, and that leaf alone is cut again, so that no leaf holds
# spare flops alone and no cluster is split.
proc nearest_pin {cluster x y} {
  set best ""
  foreach sink $cluster {
    set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set spare_groups [dict create]
foreach sink $spare_sinks {
  lassign [spare_name_parts [[[lindex $sink 0] getInst] getName]] cluster
  dict lappend spare_groups $cluster $sink
}
set spare_leaf_reach 60.0
set light_leaf_load 0.025
set reach [expr {round($spare_leaf_reach * $dbu)}]
set spare_joined [dict create]
set spare_recut [dict create]
dict for {cluster group} $spare_groups {
  lassign [centroid $group] gx gy
  set candidates {}
  for {set entry 0} {$entry < [llength $plan]} {incr entry} {
    lassign [lindex $plan $entry] domain region unit budget clusters
    if {![string match "ungated *" $domain]} {
      continue
    }
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [centroid [lindex $clusters $index]] lx ly
      lappend candidates [list [expr {abs($lx - $gx) + abs($ly - $gy)}] $entry $index]
    }
  }
  set scored {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 11] {
    lassign $candidate - entry index
    set sinks [lindex $plan $entry 4 $index]
    lassign [centroid $sinks] lx ly
    set before [trunk_load $lx $ly $sinks $sink_pin_cap $leaf_wire_capacitance $leaf_wire_capacitance]
    set trial [concat $sinks $group]
    lassign [centroid $trial] lx ly
    set load [trunk_load $lx $ly $trial $sink_pin_cap $leaf_wire_capacitance $leaf_wire_capacitance]
    set room [expr {$before < $light_leaf_load ? $light_leaf_load : $leaf_load_ungated}]
    lappend scored [list [nearest_pin $sinks $gx $gy] $load $entry $index $room]
  }
  set scored [lsort -integer -index 0 $scored]
  set limit [expr {[lindex $scored 0 0] + $reach}]
  set chosen ""
  foreach item $scored {
    lassign $item distance load entry index room
    if {$distance <= $limit && $load <= $room} {
      set chosen $item
      break
    }
  }
  if {$chosen ne ""} {
    lassign $chosen distance load entry index
    lset plan $entry 4 $index [concat [lindex $plan $entry 4 $index] $group]
    dict set spare_joined $cluster [list $distance $load]
  } else {
    lassign [lindex $scored 0] distance load entry
    dict lappend spare_recut $entry $group
    dict set spare_joined $cluster [list $distance ""]
  }
}
# A cluster without room goes whole to the nearest leaf of its entry, and a
# leaf then over its budget is cut again with the cluster in its nearest part.
set leaves_added 0
dict for {entry groups} $spare_recut {
  lassign [lindex $plan $entry] domain region unit budget clusters
  foreach group $groups {
    lassign [centroid $group] gx gy
    set nearest ""
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set distance [nearest_pin [lindex $clusters $index] $gx $gy]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $index]
      }
    }
    set index [lindex $nearest 1]
    set sinks [lindex $clusters $index]
    set trial [concat $sinks $group]
    lassign [centroid $trial] lx ly
    if {[trunk_load $lx $ly $trial $sink_pin_cap $leaf_wire_capacitance $leaf_wire_capacitance] <= $budget} {
      lset clusters $index $trial
      continue
    }
    # The part that takes the cluster also takes the wire to it, so the
    # budget of the cut is lowered until that part fits.
    set part_budget $budget
    for {set step 0} {$step < 12} {incr step} {
      set parts [split_by_load $sinks $part_budget $sink_pin_cap "" "" \
                   $leaf_wire_capacitance $leaf_wire_capacitance]
      set best ""
      for {set part 0} {$part < [llength $parts]} {incr part} {
        set distance [nearest_pin [lindex $parts $part] $gx $gy]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $part]
        }
      }
      set trial [concat [lindex $parts [lindex $best 1]] $group]
      lassign [centroid $trial] lx ly
      set load [trunk_load $lx $ly $trial $sink_pin_cap $leaf_wire_capacitance $leaf_wire_capacitance]
      if {$load <= $budget} {
        break
      }
      set part_budget [expr {$part_budget - ($load - $budget) - 0.002}]
      if {$part_budget <= 0.01} {
        break
      }
    }
    lset parts [lindex $best 1] [concat [lindex $parts [lindex $best 1]] $group]
    set clusters [concat [lreplace $clusters $index $index] $parts]
    incr leaves_added [expr {[llength $parts] - 1}]
  }
  lset plan $entry 4 $clusters
}

# ----------------------------------------------------------------------------
# Leaf cells
# ----------------------------------------------------------------------------

foreach item $plan {
  lassign $item domain region unit budget clusters
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    set count [llength $cluster]
    if {[string match "ungated *" $domain]} {
      set cell [new_cell $leaf_cell clk_leaf_$leaf_index $x $y]
    } elseif {$domain eq "macros"} {
      set cell [new_cell $sram_leaf_cell clk_leaf_$leaf_index $x $y]
    } elseif {![dict exists $gate_used $domain]} {
      dict set gate_used $domain 1
      set cell [$block findInst $domain]
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] \
                        [expr {$y - [[$cell getMaster] getHeight] / 2}]
      $cell setPlacementStatus PLACED
      $cell swapMaster [[ord::get_db] findMaster $gate_cell]
      [$cell findITerm CLK] disconnect
      # An SRAM port's gate stands below a leaf buffer of its own, whose
      # delay cells bring the pin to the registers' arrival: the gate alone
      # has no slower size.
      if {[[[[lindex $cluster 0 0] getInst] getMaster] isBlock]} {
        set old [[$cell findITerm GCLK] getNet]
        drive $cell clk_twig_$leaf_index $cluster
        if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
        set gate $cell
        set cell [new_cell $sram_leaf_cell clk_leaf_$leaf_index $x $y]
        drive $cell clk_sram_$leaf_index [list [list $gate $x $y]]
        dict set sram_gates [$cell getName] $gate
        dict lappend leaves_by_region $region [list $cell $x $y $unit [llength $cluster]]
        lappend leaf_cells_placed $cell
        incr leaf_index
        continue
      }
    } else {
      set gate [$block findInst $domain]
      set cell [new_cell $gate_cell ${domain}_$clone_count $x $y]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
          [$cell findITerm $pin] connect [$iterm getNet]
        }
      }
      incr clone_count
    }
    set old [[$cell findITerm [output_pin $cell]] getNet]
    drive $cell clk_twig_$leaf_index $cluster
    if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
    dict lappend leaves_by_region $region [list $cell $x $y $unit [llength $cluster]]
    lappend leaf_cells_placed $cell
    incr leaf_index
  }
}
puts "leaf cells: $leaf_index, gate copies: $clone_count"

# Spare clusters by leaf
set spare_report [open [report_file 4_cts_spare_leaves.txt] w]
set heaviest 0.0
set recut_count 0
dict for {cluster group} $spare_groups {
  lassign [dict get $spare_joined $cluster] distance load
  set twig [[lindex $group 0 0] getNet]
  set leaf ""
  foreach iterm [$twig getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set sinks {}
  foreach iterm [$twig getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [concat [list $iterm] [centre $iterm]]
    }
  }
  lassign [centre $leaf] lx ly
  set load [trunk_load $lx $ly $sinks $sink_pin_cap $leaf_wire_capacitance $leaf_wire_capacitance]
  set heaviest [expr {max($heaviest, $load)}]
  if {[lindex [dict get $spare_joined $cluster] 1] eq ""} {
    incr recut_count
  }
  puts $spare_report [format "%-12s %d flops  %-14s %3d pins  %.4f pF%s" $cluster [llength $group] \
    [$leaf getName] [llength $sinks] $load \
    [expr {[lindex [dict get $spare_joined $cluster] 1] eq "" ? "  (leaves of its unit cut again)" : ""}]]
}
set summary [format "spare flops: %d in %d clusters, %d joined a leaf with room, %d with their unit's leaves cut again; leaf cells added: %d; heaviest spare leaf %.4f pF (budget %.3f)" \
  [llength $spare_sinks] [dict size $spare_groups] [expr {[dict size $spare_groups] - $recut_count}] $recut_count \
  $leaves_added $heaviest $leaf_load_ungated]
puts $spare_report $summary
close $spare_report
puts $summary


# ----------------------------------------------------------------------------
# Taps and tree levels
# ----------------------------------------------------------------------------

# The trunk corridors: met4 columns at the odd eighths of the core width, in
# the middle of every macro channel and over the clk pin, met5 rows at the
# band's middle and quarter heights. Bunches of cells stand where a column
# crosses a row.
set corridor_columns [list [lindex [centre $clock_pin] 0]]
foreach eighth {1 3 5 7} {
  lappend corridor_columns [expr {[$core xMin] + $eighth * ([$core xMax] - [$core xMin]) / 8}]
}
lappend corridor_columns [expr {([$core xMin] + [lindex $south_macros 0 0]) / 2}] \
                         [expr {([lindex $south_macros end 1] + [$core xMax]) / 2}]
set corridor_columns [concat $corridor_columns $channel_middles]
set corridor_rows [concat [list $hub_y] $quarter_rows]

proc nearest {value choices} {
  set best [lindex $choices 0]
  foreach choice $choices {
    if {abs($choice - $value) < abs($best - $value)} {
      set best $choice
    }
  }
  return $best
}

# Each quarter of the core (side of the hub, half of the band) is built on
# its own. Its leaves are cut into compact groups, each fed by a tap at its
# centre. The taps are then cut into areas, each with a point on the
# corridors where the third-level cells that feed its taps stand, and one
# second-level cell at the arm point drives that bunch. An area is halved
# until the second-level cell's net keeps its budget.
set level_cells [dict create hub {} first {} second {} third {} tap {}]
set tap_index 0
set third_index 0
set second_index 0
set first_index 0
set first_cells {}

# An area's point is the corridor crossing, or the area's own centre, that
# needs the fewest third-level cells while the second-level net keeps its
# budget. Where no point serves, the area is halved.
proc best_point {taps arm_x arm_y} {
  global tree_cell third_budget second_budget tree_pin_cap corridor_columns corridor_rows
  lassign [centroid $taps] cx cy
  set candidates [list [list [nearest $cx $corridor_columns] [nearest $cy $corridor_rows]] [list $cx $cy]]
  foreach column $corridor_columns {
    foreach row $corridor_rows {
      lappend candidates [list $column $row]
    }
  }
  foreach share {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9} {
    lappend candidates [list [expr {round($arm_x + $share * ($cx - $arm_x))}] $arm_y] \
                       [list $cx [expr {round($arm_y + $share * ($cy - $arm_y))}]]
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate point_x point_y
    set groups [split_by_load $taps $third_budget $tree_pin_cap $point_x $point_y]
    set load [expr {[trunk_load $arm_x $arm_y [list [list {} $point_x $point_y]] 0.0] + \
                    [llength $groups] * $tree_pin_cap}]
    if {$load > $second_budget} {
      continue
    }
    set fits 1
    foreach group $groups {
      if {[trunk_load $point_x $point_y $group $tree_pin_cap] > $third_budget} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set score [list [llength $groups] $load]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] || \
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list [llength $groups] $load $point_x $point_y $groups]
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [lrange $best 2 4]
}

# Taps are taken in the order given and added to an area while some point
# still serves it.
proc build_area {order arm_x arm_y} {
  set areas {}
  set area {}
  set served {}
  foreach tap $order {
    set trial [concat $area [list $tap]]
    set point [best_point $trial $arm_x $arm_y]
    if {$point ne ""} {
      set area $trial
      set served $point
      continue
    }
    if {[llength $area] == 0} {
      lassign $tap cell tx ty
      error [format "no point serves the tap %s at %.1f %.1f within the budget (%.3f pF from the arm)" \
        [$cell getName] [expr {$tx / double($::dbu)}] [expr {$ty / double($::dbu)}] \
        [trunk_load $arm_x $arm_y [list [list {} $tx $ty]] 0.0]]
    }
    lappend areas $served
    set area [list $tap]
    set served [best_point $area $arm_x $arm_y]
    if {$served eq ""} {
      lassign $tap cell tx ty
      error [format "no point serves the tap %s at %.1f %.1f within the budget (%.3f pF from the arm)" \
        [$cell getName] [expr {$tx / double($::dbu)}] [expr {$ty / double($::dbu)}] \
        [trunk_load $arm_x $arm_y [list [list {} $tx $ty]] 0.0]]
    }
  }
  if {[llength $area] > 0} {
    lappend areas $served
  }
  return $areas
}

# A tap far from its arm point is moved toward it, along its north-south
# and then its east-west way, as far as its own net's budget allows, so that
# the tap's net takes part of the way and the levels above it less.
proc pulled_tap {group arm_x arm_y} {
  global tap_budget leaf_pin_cap tap_pull_reach
  lassign [centroid $group] cx cy
  set reach [trunk_load $arm_x $arm_y [list [list {} $cx $cy]] 0.0]
  if {$reach <= $tap_pull_reach} {
    return [list $cx $cy]
  }
  set length [expr {abs($cy - $arm_y) + abs($cx - $arm_x)}]
  set low 0.0
  set high 1.0
  for {set step 0} {$step < 12} {incr step} {
    set middle [expr {($low + $high) / 2}]
    set way [expr {$middle * $length}]
    set dy [expr {min($way, abs($cy - $arm_y))}]
    set dx [expr {$way - $dy}]
    set x [expr {round($cx + ($arm_x > $cx ? 1 : -1) * $dx)}]
    set y [expr {round($cy + ($arm_y > $cy ? 1 : -1) * $dy)}]
    set load [trunk_load $x $y $group $leaf_pin_cap]
    set left [trunk_load $arm_x $arm_y [list [list {} $x $y]] 0.0]
    if {$load <= $tap_budget && $left >= $tap_pull_reach} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set way [expr {$low * $length}]
  set dy [expr {min($way, abs($cy - $arm_y))}]
  set dx [expr {$way - $dy}]
  return [list [expr {round($cx + ($arm_x > $cx ? 1 : -1) * $dx)}] \
               [expr {round($cy + ($arm_y > $cy ? 1 : -1) * $dy)}]]
}

# Units in the order of their bearing from a side's arm point, so that
# neighbouring units stay together in the order of taps and areas
proc unit_order {leaves side arm_x arm_y} {
  set points [dict create]
  foreach leaf $leaves {
    dict lappend points [lindex $leaf 3] $leaf
  }
  set bearings {}
  dict for {unit items} $points {
    lassign [centroid $items] cx cy
    set dx [expr {$side ? $cx - $arm_x : $arm_x - $cx}]
    lappend bearings [list $unit [expr {atan2($cy - $arm_y, $dx)}]]
  }
  return [lmap item [lsort -real -index 1 $bearings] {lindex $item 0}]
}

# Unit of most clock pins among items {cell x y unit weight}
proc heaviest_unit {items} {
  set weights [dict create]
  foreach item $items {
    dict incr weights [lindex $item 3] [lindex $item 4]
  }
  set best ""
  dict for {unit weight} $weights {
    if {$best eq "" || $weight > [dict get $weights $best]} {
      set best $unit
    }
  }
  return $best
}

set unit_orders [dict create]
foreach side {0 1} {
  lassign [lindex $arm_points $side] arm_x arm_y
  set side_leaves {}
  foreach region [dict keys $leaves_by_region] {
    if {[string index $region 0] / 2 == $side} {
      set side_leaves [concat $side_leaves [dict get $leaves_by_region $region]]
    }
  }
  set order [unit_order $side_leaves $side $arm_x $arm_y]
  dict set unit_orders $side $order
  foreach half {0 1} {
    set leaves {}
    foreach region [dict keys $leaves_by_region] {
      lassign [split $region ""] column region_half
      if {$column / 2 == $side && $region_half == $half} {
        set leaves [concat $leaves [dict get $leaves_by_region $region]]
      }
    }
    if {[llength $leaves] == 0} {
      continue
    }

    set groups [split_by_load $leaves $tap_budget $leaf_pin_cap]
    set taps {}
    set placed {}
    while {[llength $groups] > 0} {
      set groups [lassign $groups group]
      lassign [pulled_tap $group $arm_x $arm_y] x y
      set reach [trunk_load $arm_x $arm_y [list [list {} $x $y]] 0.0]
      if {$reach > $tap_reach && [llength $group] > 1} {
        set groups [concat [partition $group 2] $groups]
        continue
      }
      lappend placed [list $group $x $y]
    }
    foreach item $placed {
      lassign $item group x y
      set cell [new_cell $tree_cell clk_tap_$tap_index $x $y]
      drive $cell clk_tap_net_$tap_index $group
      puts [format "estimate clk_tap_net_%d %.3f" $tap_index [trunk_load $x $y $group $leaf_pin_cap]]
      set weight 0
      foreach leaf $group {
        incr weight [lindex $leaf 4]
      }
      lappend taps [list $cell $x $y [heaviest_unit $group] $weight]
      dict lappend level_cells tap $cell
      incr tap_index
    }

    set ordered [concat {*}[partition $taps [llength $taps]]]

    set offset [expr {($half ? 1 : -1) * round($bunch_offset * $dbu)}]
    set seconds {}
    # The greedy cut of taps into areas depends on where it starts, so the
    # order is also tried reversed and from five other taps, and the cut
    # with the fewest areas is kept: each area is a second-level net, and a
    # side takes at most twelve.
    set areas [build_area $ordered $arm_x $arm_y]
    set count [llength $ordered]
    foreach base [list $ordered [lreverse $ordered]] {
      for {set trial 0} {$trial < 6} {incr trial} {
        set start [expr {$trial * $count / 6}]
        if {$start == 0 && $base eq $ordered} {
          continue
        }
        set other [build_area [concat [lrange $base $start end] [lrange $base 0 [expr {$start - 1}]]] $arm_x $arm_y]
        if {[llength $other] < [llength $areas]} {
          set areas $other
        }
      }
    }
    foreach area $areas {
      lassign $area point_x point_y groups
      set thirds {}
      foreach group $groups {
        set cell [new_cell $tree_cell clk_third_$third_index $point_x $point_y]
        drive $cell clk_third_net_$third_index $group
        puts [format "estimate clk_third_net_%d %.3f" $third_index \
          [trunk_load $point_x $point_y $group $tree_pin_cap]]
        lappend thirds [list $cell $point_x $point_y]
        dict lappend level_cells third $cell
        incr third_index
      }
      bunch [lmap third $thirds {lindex $third 0}] $point_x $point_y
      set cell [new_cell $tree_cell clk_second_$second_index $arm_x [expr {$arm_y + $offset}]]
      drive $cell clk_second_net_$second_index $thirds
      lappend seconds [list $cell $arm_x [expr {$arm_y + $offset}] [heaviest_unit [concat {*}$groups]] \
                            [tcl::mathop::+ 0 {*}[lmap tap [concat {*}$groups] {lindex $tap 4}]]]
      dict lappend level_cells second $cell
      incr second_index
    }
    bunch [lmap second $seconds {lindex $second 0}] $arm_x [expr {$arm_y + $offset}]

    dict lappend seconds_by_side $side {*}$seconds
    puts [format "quarter %d%d: %4d leaves, %3d taps, %2d areas" $side $half \
      [llength $leaves] [llength $taps] [llength $areas]]
  }
}

# First level: three cells at the hub for each side, each driving up to
# four second-level cells. The second-level cells are taken in unit order,
# and the cuts between the three fall where the fewest units are split.
# Each share stands at an arm point of its own, a strap pitch apart north to
# south, so that the first-level nets do not run side by side.
proc first_shares {seconds parts fanout} {
  set count [llength $seconds]
  if {$count > $parts * $fanout} {
    error "$count second-level nets on one side, over [expr {$parts * $fanout}]"
  }
  set best {}
  for {set first 1} {$first <= min($fanout, $count - 2)} {incr first} {
    for {set second [expr {$first + 1}]} {$second <= min($first + $fanout, $count - 1)} {incr second} {
      if {$count - $second > $fanout} {
        continue
      }
      set cost 0
      foreach cut [list $first $second] {
        set before [lindex $seconds [expr {$cut - 1}] 3]
        set after [lindex $seconds $cut 3]
        if {$before eq $after} {
          incr cost
        }
      }
      set spread [expr {max($first, $second - $first, $count - $second) - min($first, $second - $first, $count - $second)}]
      set score [list $cost $spread]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] || \
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list $cost $spread $first $second]
      }
    }
  }
  if {$best eq ""} {
    error "no cut of $count second-level nets into $parts shares"
  }
  lassign $best - - first second
  return [list [lrange $seconds 0 [expr {$first - 1}]] [lrange $seconds $first [expr {$second - 1}]] \
               [lrange $seconds $second end]]
}

foreach side {0 1} {
  lassign [lindex $arm_points $side] arm_x arm_y
  set rank [dict create]
  set index 0
  foreach unit [dict get $unit_orders $side] {
    dict set rank $unit [incr index]
  }
  set seconds [lsort -integer -index 5 [lmap second [dict get $seconds_by_side $side] \
                                          {concat $second [dict get $rank [lindex $second 3]]}]]
  # A side with more second-level nets than its cells take at first_fanout
  # each lets a cell take one more, where the estimated first-level net
  # stays within the load budget of its inverter.
  set fanout $first_fanout
  if {[llength $seconds] > $first_cells_per_side * $first_fanout} {
    incr fanout
  }
  set shares [first_shares $seconds $first_cells_per_side $fanout]
  for {set part 0} {$part < [llength $shares]} {incr part} {
    set group [lindex $shares $part]
    set offset [expr {round((($part + 1) / 2) * ($part % 2 ? 1 : -1) * $arm_spread * $dbu)}]
    set load [expr {[trunk_load $hub_x $first_point_y [list [list {} $arm_x [expr {$arm_y + $offset}]]] 0.0] + \
                    [llength $group] * $tree_pin_cap}]
    if {[llength $group] > $first_fanout && $load > [dict get $trunk_budgets $tree_cell]} {
      error [format "first-level net of %d second-level cells estimated at %.3f pF, over %.3f" \
        [llength $group] $load [dict get $trunk_budgets $tree_cell]]
    }
    bunch [lmap second $group {lindex $second 0}] $arm_x [expr {$arm_y + $offset}]
    set cell [new_cell $tree_cell clk_first_$first_index $hub_x $hub_y]
    drive $cell clk_first_net_$first_index $group
    puts [format "first clk_first_%d: %d second-level nets, estimate %.3f pF, units %s" $first_index \
      [llength $group] $load [join [lsort -unique [lmap second $group {lindex $second 3}]] " "]]
    lappend first_cells $cell
    dict lappend level_cells first $cell
    incr first_index
  }
}
bunch $first_cells $hub_x $first_point_y

set hub [new_cell $tree_cell clk_hub $hub_x [expr {$hub_point_y - round($bunch_offset * $dbu)}]]
drive $hub clk_hub_net [lmap first $first_cells {list $first 0 0}]
dict set level_cells hub [list $hub]

# Root at the pin, driving the climb to the hub
lassign [centre $clock_pin] pin_x pin_y
# The root stands in the first row with its input by the pin, so that the
# net from the pin is as short as the core margin allows. Its left edge is
# the first site east of the pin, clear of the tap cell at the pin.
set root [new_cell $tree_cell clk_root $pin_x [$core yMin]]
set site [[lindex [$block getRows] 0] getSite]
set x [expr {[$core xMin] + ($pin_x - [$core xMin] + [$site getWidth] - 1) / [$site getWidth] * [$site getWidth]}]
# The pin placer puts the pin anywhere in its channel, so the root steps
# east past any tap cell of the first row that it would cover.
set width [[$root getMaster] getWidth]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {$inst ne $root && [$inst getPlacementStatus] in {FIRM LOCKED FIXED} && \
      [[$inst getBBox] yMin] == [$core yMin]} {
    lappend fixed_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
foreach box [lsort -integer -index 0 $fixed_boxes] {
  lassign $box box_min box_max
  if {$box_max > $x && $box_min < $x + $width} {
    set x [expr {[$core xMin] + ($box_max - [$core xMin] + [$site getWidth] - 1) / [$site getWidth] * [$site getWidth]}]
  }
}
$root setLocation $x [$core yMin]
$root setOrient R0
$root setPlacementStatus FIRM
drive $root clk_climb [list [list $hub 0 0]]
[$root findITerm A] connect $clock_net
dict set level_cells root [list $root]

foreach level {root hub first second third tap} {
  puts [format "%-6s %4d cells" $level [llength [dict get $level_cells $level]]]
}

# Clock pins of each unit by the first-level cell above them
proc pins_below {inst} {
  set found {}
  foreach iterm [[[$inst findITerm [output_pin $inst]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || ([[$load getMaster] isSequential] && ![is_gate $load])} {
      lappend found $load
    } else {
      set found [concat $found [pins_below $load]]
    }
  }
  return $found
}
set unit_firsts [dict create]
foreach first [dict get $level_cells first] {
  foreach inst [pins_below $first] {
    dict incr unit_firsts "[unit_of $inst] [$first getName]"
  }
}
set unit_report [dict create]
dict for {key count} $unit_firsts {
  lassign $key unit first
  dict lappend unit_report $unit "$first:$count"
}
foreach unit [lsort [dict keys $unit_report]] {
  set shares [dict get $unit_report $unit]
  puts [format "unit %-16s below %d first-level cells: %s" $unit [llength $shares] [join $shares " "]]
}

# ----------------------------------------------------------------------------
# reg_clk
# ----------------------------------------------------------------------------

# A buffer by its pin drives the leaves of the register port's registers.
set reg_pin [$block findBTerm reg_clk]
set reg_net [$reg_pin getNet]
set reg_sinks [sinks_of $reg_net]
lassign [centre $reg_pin] x y
set reg_root [new_cell $reg_clock_root_cell reg_clk_root $x [$core yMax]]
set reg_leaves {}
foreach cluster [split_by_load $reg_sinks $leaf_load_ungated $sink_pin_cap "" "" \
                   $leaf_wire_capacitance $leaf_wire_capacitance] {
  lassign [centroid $cluster] cx cy
  set cell [new_cell $leaf_cell reg_clk_leaf_[llength $reg_leaves] $cx $cy]
  drive $cell reg_clk_twig_[llength $reg_leaves] $cluster
  lappend reg_leaves [list $cell $cx $cy]
  lappend leaf_cells_placed $cell
}
drive $reg_root reg_clk_spread $reg_leaves
[$reg_root findITerm A] connect $reg_net

# The trunk's cells and the leaves keep a gap to their neighbours, so that
# the wide wire reaches their pins at its rule.
set padded {}
foreach level {hub first second third tap} {
  foreach cell [dict get $level_cells $level] {
    lappend padded [$cell getName]
  }
}
set_placement_padding -instances [get_cells $padded] -left $trunk_cell_padding -right $trunk_cell_padding
set_placement_padding -instances [get_cells [lmap cell $leaf_cells_placed {$cell getName}]] \
  -left $leaf_cell_padding -right $leaf_cell_padding
detailed_placement
$root setPlacementStatus PLACED
check_placement -verbose

# Every clock pin must see an even number of inversions from its port.
check_clock_parity {clk reg_clk}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width *2 -spacing $trunk_spacing
create_ndr -name clock_climb -width *2 -spacing $climb_spacing
set_routing_layers -signal $routing_layers -clock $trunk_layers
set trunks 0
foreach net [trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
assign_ndr -ndr clock_climb -net clk_climb


puts "clock trunk nets under the double rule: $trunks"

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Level by level from the top, each cell takes the size of its family that
# brings the latest clock input it drives nearest to the aim_quantile point
# of its level, among the sizes that keep the slew there within the level's
# bound. Aiming at the latest would let one far leaf slow all the others.
set ::clock_tree_built 1
read_constraints
unset_timing_derate
# The estimate takes a trunk's wire on met5 east to west and on met4 north
# to south, at the double rule's extracted figures.
set_layer_rc -layer met5 -capacitance $trunk_h_capacitance -resistance $trunk_h_resistance
set_layer_rc -layer met4 -capacitance $trunk_v_capacitance -resistance $trunk_v_resistance
estimate_parasitics -placement

# Leaf cells below each cell of the tree. An SRAM port's leaf buffer is
# timed at its gate's pin.
set leaf_names [dict create]
foreach leaf $leaf_cells_placed {
  if {[dict exists $sram_gates [$leaf getName]]} {
    dict set leaf_names [[dict get $sram_gates [$leaf getName]] getName] 1
  } else {
    dict set leaf_names [$leaf getName] 1
  }
}
set leaves_below [dict create]
foreach level {first second third tap} {
  foreach inst [dict get $level_cells $level] {
    dict set leaves_below [$inst getName] [collect_leaves $inst]
  }
}
foreach leaf $leaf_cells_placed {
  if {[dict exists $sram_gates [$leaf getName]]} {
    dict set leaves_below [$leaf getName] [list [dict get $sram_gates [$leaf getName]]]
  } else {
    dict set leaves_below [$leaf getName] [list $leaf]
  }
}

foreach level {first second third tap leaf} {
  if {$level eq "leaf"} {
    set cells $leaf_cells_placed
    set slew_limit $leaf_slew
  } else {
    set cells [dict get $level_cells $level]
    set slew_limit $trunk_slew
  }
  lassign [even_out $cells $size_families $slew_limit $aim_quantile] aim swapped
  puts [format "%-6s aimed at %.3f ns: %4d of %4d changed their size" $level $aim $swapped [llength $cells]]
}

set tree_cells [concat [list $root $reg_root] $leaf_cells_placed]
foreach level {hub first second third tap} {
  set tree_cells [concat $tree_cells [dict get $level_cells $level]]
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
# The spare flops are held from here on, like the spare gates since their
# creation: the tree is built.
foreach sink $spare_sinks {
  [[lindex $sink 0] getInst] setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival at the registers, so
# the constraints are read again, with the grade's derates.
read_constraints
estimate_parasitics -placement
layout_hook cts

repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
save_stage 4_cts
