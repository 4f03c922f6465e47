# ============================================================================
# cts.tcl: clock trunk and trees, drawn by the flow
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

proc is_gate {inst} {
  return [string match "*__sdlclkp_*" [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  return [expr {[is_gate $inst] ? "CLK" : "A"}]
}

proc output_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[is_gate $inst]} {
    return GCLK
  }
  return [expr {[string match "*inv_*" $master] ? "Y" : "X"}]
}

proc centre {iterm_or_inst} {
  set box [$iterm_or_inst getBBox]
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
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Splits items into parts of nearly equal count by halving along the longer
# side of their bounding box, so that each part stays compact.
proc partition {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set left [expr {$parts / 2}]
  set cut [expr {round(double([llength $items]) * $left / $parts)}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                 [partition [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

# Halves each cluster again until none spans more than span microns, half
# perimeter of its bounding box.
proc compact {clusters span} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set result {}
  foreach cluster $clusters {
    set xs [lmap item $cluster {lindex $item 1}]
    set ys [lmap item $cluster {lindex $item 2}]
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$extent > $span && [llength $cluster] > 1} {
      set result [concat $result [compact [partition $cluster 2] $span]]
    } else {
      lappend result $cluster
    }
  }
  return $result
}

# Connects each item's clock input to a new net driven by the cell.
proc drive {cell net_name items} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$cell findITerm [output_pin $cell]] connect $net
  foreach item $items {
    set load [lindex $item 0]
    if {[string match "*dbITerm*" $load]} {
      set iterm $load
    } else {
      set iterm [$load findITerm [input_pin $load]]
    }
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Climb and hub
# ----------------------------------------------------------------------------

# The clock climbs the channel above its pin, in the met4 corridor that the
# grid leaves free there, to a hub at the middle of the band.
set clock_pin [$block findBTerm clk]
lassign [centre $clock_pin] hub_x pin_y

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

# Every sink must see an even number of inversions.
set inversions 0
foreach cell_name [list $clock_root_cell $spine_cell $rib_cell $branch_cell] {
  if {[string match "*inv_*" $cell_name]} {
    incr inversions
  }
}
if {$inversions % 2} {
  error "the clock tree would invert: $inversions inverting levels"
}

set clock_net [$clock_pin getNet]
set root  [new_cell $clock_root_cell clk_root $hub_x [expr {$pin_y + $root_rise * $dbu}]]
[$root findITerm A] connect $clock_net
set climb [odb::dbNet_create $block clk_climb]
$climb setSigType CLOCK
[$root findITerm [output_pin $root]] connect $climb

# ----------------------------------------------------------------------------
# Domains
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

set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  }
}
# Each SRAM clock pin gets a leaf of its own at the pin, so that the
# macro's pin load and its wire never share a leaf with registers.
set registers {}
set macro_pins {}
foreach sink [sinks_of $clock_net] {
  if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
    lappend macro_pins $sink
  } else {
    lappend registers $sink
  }
}
set domains [dict create ungated $registers macros $macro_pins]
foreach gate $gates {
  dict set domains [$gate getName] [sinks_of [[$gate findITerm GCLK] getNet]]
}

# Nothing but registers, SRAMs and gates may hang on the clock yet.
foreach net [concat [list $clock_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $root} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_gate $inst] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
      error "[$inst getName] ([[$inst getMaster] getName]) on clock net [$net getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Each domain is cut into compact clusters. An ungated cluster gets a clock
# buffer; a gated one gets a copy of its clock gate, placed among its
# registers, so that every register sits the same number of cells below
# the hub and no gate drives a long wire.
# Cells by the clock pins that they drive, so that small clusters are not
# early: pairs of a least count and a cell, weakest first
proc leaf_size {sizes count} {
  set chosen [lindex $sizes 1]
  foreach {least cell} $sizes {
    if {$count >= $least} {
      set chosen $cell
    }
  }
  return $chosen
}

set leaves {}
set leaf_index 0
set clone_count 0
foreach domain [dict keys $domains] {
  set sinks [dict get $domains $domain]
  if {[llength $sinks] == 0} {
    continue
  }
  set size $leaf_size_gated
  if {$domain eq "ungated"} {
    set size $leaf_size_ungated
  } elseif {$domain eq "macros"} {
    set size 1
  }
  set parts [expr {int(ceil(double([llength $sinks]) / $size))}]
  set first 1
  foreach cluster [compact [partition $sinks $parts] $leaf_span] {
    lassign [centroid $cluster] x y
    set count [llength $cluster]
    if {$domain in {ungated macros}} {
      set cell [new_cell [leaf_size $leaf_cells $count] clk_leaf_$leaf_index $x $y]
    } elseif {$first} {
      set cell [$block findInst $domain]
      $cell setLocation [expr {round($x - [[$cell getMaster] getWidth] / 2)}] \
                        [expr {round($y - [[$cell getMaster] getHeight] / 2)}]
      $cell setPlacementStatus PLACED
      $cell swapMaster [[ord::get_db] findMaster [leaf_size $gate_cells $count]]
      [$cell findITerm CLK] disconnect
      set first 0
    } else {
      set gate [$block findInst $domain]
      set cell [new_cell [leaf_size $gate_cells $count] ${domain}_$clone_count $x $y]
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
    dict set ::sinks_below [$cell getName] [lmap item $cluster {lindex $item 0}]
    dict set ::depth_of [$cell getName] 99
    if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
    lappend leaves [list $cell $x $y]
    incr leaf_index
  }
}
puts "leaf cells: [llength $leaves], gate copies: $clone_count"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# A fishbone: the climb ends at two spine cells at the middle of the band,
# each driving a met5 spine along the band's middle to the rib cells of its
# half. Each rib cell drives the branch cells of its column of leaves, and
# each branch cell the leaves round it. Ribs run north and south on met4,
# whose wire costs half that of the double-width met5 per micron, and the
# spine's resistance is small enough that every rib starts together.
set by_x [lsort -real -index 1 $leaves]
set per_rib [expr {double([llength $by_x]) / $rib_count}]
set ribs {}
set branch_index 0
for {set rib 0} {$rib < $rib_count} {incr rib} {
  set column [lrange $by_x [expr {round($rib * $per_rib)}] [expr {round(($rib + 1) * $per_rib) - 1}]]
  set branches {}
  foreach part [partition $column [expr {int(ceil(double([llength $column]) / $branch_fanout))}]] {
    lassign [centroid $part] x y
    set cell [new_cell $branch_cell clk_branch_$branch_index $x $y]
    drive $cell clk_limb_$branch_index $part
    lappend branches [list $cell $x $y]
    incr branch_index
  }
  lassign [centroid $branches] x
  set cell [new_cell $rib_cell clk_rib_$rib $x $hub_y]
  drive $cell clk_stem_$rib $branches
  lappend ribs [list $cell $x $hub_y]
}

set xs [lmap rib $ribs {lindex $rib 1}]
set spine_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set west {}
set east {}
foreach rib $ribs {
  if {[lindex $rib 1] < $spine_x} {
    lappend west $rib
  } else {
    lappend east $rib
  }
}
set step [expr {round($hub_step * $dbu)}]
set spine_west [new_cell $spine_cell clk_spine_driver_west [expr {$spine_x - $step}] $hub_y]
set spine_east [new_cell $spine_cell clk_spine_driver_east [expr {$spine_x + $step}] $hub_y]
drive $spine_west clk_spine_west $west
drive $spine_east clk_spine_east $east
[$spine_west findITerm A] connect $climb
[$spine_east findITerm A] connect $climb
puts "ribs: [llength $west] west, [llength $east] east; branch cells: $branch_index"

# reg_clk: a buffer inside its pin drives the leaves of its registers.
set reg_pin [$block findBTerm reg_clk]
set reg_net [$reg_pin getNet]
set reg_sinks [sinks_of $reg_net]
lassign [centre $reg_pin] x y
set reg_root [new_cell $reg_clock_root_cell reg_clk_root $x [expr {$y - $root_rise * $dbu}]]
set reg_leaves {}
set parts [expr {int(ceil(double([llength $reg_sinks]) / $leaf_size_ungated))}]
foreach cluster [compact [partition $reg_sinks $parts] $leaf_span] {
  lassign [centroid $cluster] cx cy
  set cell [new_cell [leaf_size $leaf_cells [llength $cluster]] reg_clk_leaf_[llength $reg_leaves] $cx $cy]
  drive $cell reg_clk_twig_[llength $reg_leaves] $cluster
  lappend reg_leaves [list $cell $cx $cy]
}
drive $reg_root reg_clk_spread $reg_leaves
[$reg_root findITerm A] connect $reg_net

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Level by level from the ribs down, each cell takes the size of its kind
# that brings the last clock input it drives nearest to a common time, the
# aim_quantile point of its level, among the sizes that keep the slew there
# within the level's bound. Aiming at the latest would let one far leaf
# slow all the others.
set ::clock_tree_built 1
read_constraints
unset_timing_derate
estimate_parasitics -placement

proc driven_timing {inst} {
  set last 0.0
  set slew 0.0
  foreach iterm [[[$inst findITerm [output_pin $inst]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set last [expr {max($last, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $last $slew]
}

proc even_out {cells families slew_limit quantile} {
  set lasts [lsort -real [lmap inst $cells {lindex [driven_timing $inst] 0}]]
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
    set best $start
    set best_miss inf
    foreach candidate $family {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      lassign [driven_timing $inst] last slew
      set miss [expr {abs($last - $aim)}]
      if {($slew <= $slew_limit || $candidate eq $start) && $miss < $best_miss} {
        set best $candidate
        set best_miss $miss
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $start} {
      incr swapped
    }
  }
  return [list $aim $swapped]
}

set rib_cells [lmap rib $ribs {lindex $rib 0}]
set branch_cells {}
foreach rib $rib_cells {
  foreach iterm [[[$rib findITerm [output_pin $rib]] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend branch_cells [$iterm getInst]
    }
  }
}
set leaf_cells_placed [lmap leaf $leaves {lindex $leaf 0}]
foreach level {ribs branches leaves} cells [list $rib_cells $branch_cells $leaf_cells_placed] \
        slew_limit [list $rib_slew $branch_slew $leaf_slew] {
  lassign [even_out $cells $size_families $slew_limit $aim_quantile] aim swapped
  puts [format "%s aimed at %.3f ns: %d of %d changed their size" $level $aim $swapped [llength $cells]]
}

# The repairs below and after routing leave the tree's cells as sized here.
foreach inst [concat [list $root $spine_west $spine_east $reg_root] $rib_cells $branch_cells $leaf_cells_placed \
                     [lmap leaf $reg_leaves {lindex $leaf 0}]] {
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width *2 -spacing *2
set_routing_layers -signal $routing_layers -clock $trunk_layers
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
set ::clock_tree_built 1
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
