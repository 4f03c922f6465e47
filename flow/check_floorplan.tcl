# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

# CHECK_DB names the placed database and CHECK_REPORT the report. Every
# rule prints PASS or FAIL; any FAIL, or an error, fails the run.

source flow/settings.tcl
source flow/scan.tcl
source flow/ports.tcl
source flow/spare_plan.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
set passed 0
set failed 0

proc rule {name ok detail} {
  global report passed failed
  set line [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $report $line
  puts $line
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
lassign [box_um $core] core_lx core_ly core_ux core_uy
lassign [box_um $die] die_lx die_ly die_ux die_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

rule settings [expr {$core_utilization == 0.46 && $core_aspect == 1.4 && $channel_least >= 60 \
                      && $channel_data >= 150 && $routing_layers eq "met1-met5" \
                      && $core_chains == 8 && $register_chain == 8}] \
  "utilization $core_utilization, aspect $core_aspect, channels $channel_least/$channel_data um, layers $routing_layers, chains $core_chains+1"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
rule outline [expr {abs($aspect - 1.4) < 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

set macros {}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set with_taps [expr {($cell_area + $physical_area + $macro_area) / ($core_width * $core_height)}]
# The outline was fixed with the frozen netlist at 46%. A later netlist of
# fewer cells stands below that on the same outline.
rule utilization [expr {$utilization >= 0.40 && $utilization <= 0.52}] \
  [format "%.1f%% of the fixed core in cells and macros (%.1f%% with taps), 46%% at the frozen netlist's floorplan" \
    [expr {100 * $utilization}] [expr {100 * $with_taps}]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters and their cells against the plan, and utilization without them
set spare_cells [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}*" [$inst getName]]} {
    continue
  }
  set parts [spare_name_parts [$inst getName]]
  dict incr spare_cells [expr {[llength $parts] ? [lindex $parts 0] : [$inst getName]}]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cluster_size [expr {[llength $spare_contents] / 3}]
set planned_clusters [lmap cluster [spare_clusters $block] {lindex $cluster 0}]
set bad {}
foreach name $planned_clusters {
  if {![dict exists $spare_cells $name]} {
    lappend bad "$name missing"
  } elseif {[dict get $spare_cells $name] != $cluster_size} {
    lappend bad "$name with [dict get $spare_cells $name] cells"
  }
}
dict for {name count} $spare_cells {
  if {$name ni $planned_clusters} {
    lappend bad "$name not planned"
  }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_cells]]
set without_spares [expr {($cell_area - $spare_area + $macro_area) / ($core_width * $core_height)}]
rule spares [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : \
    [format "%d clusters of %d cells as planned, %d cells; utilization %.2f%% with them, %.2f%% without" \
      [llength $planned_clusters] $cluster_size $spare_count [expr {100 * $utilization}] [expr {100 * $without_spares}]]}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc wrapper_of {inst} {
  return [lindex [split [$inst getName] .] 0]
}

set band_ly $core_ly
set band_uy $core_uy
set row_of {}
foreach inst $macros {
  set wrapper [wrapper_of $inst]
  if {$wrapper in $north_row} {
    dict set row_of $wrapper north
    set band_uy [expr {min($band_uy, [microns [[$inst getBBox] yMin]])}]
  } elseif {$wrapper in $south_row} {
    dict set row_of $wrapper south
    set band_ly [expr {max($band_ly, [microns [[$inst getBBox] yMax]])}]
  }
}
rule macro_count [expr {[llength $macros] == 10 && [dict size $row_of] == 10}] \
  "[llength $macros] macros, [dict size $row_of] of them in the plan's rows"

# Place and orientation by row, all macros of a row level with each other
set bad {}
set row_ly {}
foreach inst $macros {
  set wrapper [wrapper_of $inst]
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set inside [expr {$lx >= $core_lx && $ux <= $core_ux && $ly >= $core_ly && $uy <= $core_uy}]
  set on_grid [expr {[[$inst getBBox] xMin] % 5 == 0 && [[$inst getBBox] yMin] % 5 == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
  set row [dict get $row_of $wrapper]
  set orient_ok [expr {[$inst getOrient] eq ($row eq "north" ? "R90" : "MYR90")}]
  if {![dict exists $row_ly $row]} {
    dict set row_ly $row $ly
  }
  set level [expr {abs($ly - [dict get $row_ly $row]) < 0.001}]
  if {!($inside && $on_grid && $fixed && $level && $orient_ok)} {
    lappend bad "$wrapper (inside $inside grid $on_grid fixed $fixed level $level orient [$inst getOrient])"
  }
}
rule macro_place [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad ", "] : "inside the core, on grid, fixed, level by row, R90 north and MYR90 south"}]

# Each row stands off the core edge by a channel of rows with taps, where
# the port-1 pins on the macros' outer edges find their drivers.
set bad {}
set north_uy $core_ly
set south_ly $core_uy
foreach inst $macros {
  set wrapper [wrapper_of $inst]
  lassign [box_um [$inst getBBox]] lx ly ux uy
  if {[dict get $row_of $wrapper] eq "north"} {
    set gap [expr {$core_uy - $uy}]
    set north_uy [expr {max($north_uy, $uy)}]
  } else {
    set gap [expr {$ly - $core_ly}]
    set south_ly [expr {min($south_ly, $ly)}]
  }
  if {$gap < $channel_least - 0.001} {
    lappend bad [format "%s %.1f um from the core edge" $wrapper $gap]
  }
}

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    dict lappend taps [[$inst getBBox] yMin] [microns [[$inst getBBox] xMin]]
  }
}
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set edge_rows 0
foreach strip [list [list $core_ly $south_ly south] [list $north_uy $core_uy north]] {
  lassign $strip strip_ly strip_uy side
  set full 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] lx ly ux uy
    if {$ly < $strip_ly - 0.001 || $uy > $strip_uy + 0.001} {
      continue
    }
    if {abs($lx - $core_lx) < 0.001 && abs($ux - $core_ux) < 0.001} {
      incr full
    }
    if {$ux - $lx < $tap_distance} {
      continue
    }
    set xs [expr {[dict exists $taps [[$row getBBox] yMin]] ? [dict get $taps [[$row getBBox] yMin]] : {}}]
    set edges [list $lx]
    foreach x [lsort -real $xs] {
      if {$x >= $lx - 0.001 && $x < $ux} {
        lappend edges $x
      }
    }
    lappend edges $ux
    set widest 0.0
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set widest [expr {max($widest, [lindex $edges $index] - [lindex $edges [expr {$index - 1}]])}]
    }
    if {[llength $edges] < 3 || $widest > 2 * $tap_distance + $site_width} {
      lappend bad [format "row %s without taps every %.0f um (%.1f um apart)" [$row getName] \
        [expr {2 * $tap_distance}] $widest]
    }
  }
  # Rows reach from the core edge to the row that the macros' halo cuts.
  set needed [expr {int(floor(($strip_uy - $strip_ly - $macro_halo) / $row_height + 1e-9))}]
  if {$full < $needed} {
    lappend bad "$side channel with $full full rows, $needed wanted"
  }
  incr edge_rows $full
}
rule edge_channels [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : \
    [format "both rows %.1f um or more from the core edge, %d full rows with taps between" $channel_least $edge_rows]}]

# The port-0 address and clock pins face the band, the port-0 data pins
# the east channel.
proc pin_center {inst pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + [microns [$box xCenter]]}]
      set sum_y [expr {$sum_y + [microns [$box yCenter]]}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set bad {}
foreach inst $macros {
  set wrapper [wrapper_of $inst]
  lassign [box_um [$inst getBBox]] lx ly ux uy
  lassign [pin_center $inst clk0] clock_x clock_y
  lassign [pin_center $inst dout0*] data_x data_y
  set band_edge [expr {[dict get $row_of $wrapper] eq "north" ? $ly : $uy}]
  if {abs($clock_y - $band_edge) > 2.0 || abs($data_x - $ux) > 2.0} {
    lappend bad $wrapper
  }
}
rule port0_edges [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "wrong way: [join $bad {, }]" : "port-0 address and clock edge on the band, data edge east, on all ten"}]

# Order along each row and channels between macros
set bad {}
set channels {}
foreach row [list $north_row $south_row] {
  set previous_ux $core_lx
  set index 0
  foreach wrapper $row {
    set inst ""
    foreach candidate $macros {
      if {[wrapper_of $candidate] eq $wrapper} {
        set inst $candidate
      }
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set gap [expr {$lx - $previous_ux}]
    lappend channels $gap
    set least [expr {$index == 0 ? $channel_least : $channel_data}]
    if {$gap < $least - 0.001} {
      lappend bad [format "%.1f um west of %s" $gap $wrapper]
    }
    set previous_ux $ux
    incr index
  }
  set gap [expr {$core_ux - $previous_ux}]
  lappend channels $gap
  if {$gap < $channel_data - 0.001} {
    lappend bad [format "%.1f um at the east edge" $gap]
  }
}
set narrowest [tcl::mathfunc::min {*}$channels]
rule channels [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad ", "] : [format "narrowest %.1f um; %.0f um or more beside each port-0 data edge" $narrowest $channel_data]}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A soft blockage in each channel of each row, and no cell inside a halo
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lassign [box_um [$blockage getBBox]] lx ly ux uy
    if {$uy <= $band_ly + 0.001 || $ly >= $band_uy - 0.001} {
      incr soft
    }
  }
}
rule channel_blockages [expr {$soft == 12}] "$soft soft blockages in the macro rows' channels, 12 wanted"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] lx ly ux uy
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$lx < $mx1 + $macro_halo - 0.001 && $ux > $mx0 - $macro_halo + 0.001 && \
        $ly < $my1 + $macro_halo - 0.001 && $uy > $my0 - $macro_halo + 0.001} {
      incr intruders
    }
  }
}
rule halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc channel_span {row channel} {
  global macros core_lx core_ux
  set edges {}
  foreach inst $macros {
    if {[wrapper_of $inst] in $row} {
      lassign [box_um [$inst getBBox]] lx ly ux uy
      lappend edges [list $lx $ux]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set west [expr {$channel == 0 ? $core_lx : [lindex $edges [expr {$channel - 1}] 1]}]
  set east [expr {$channel == 5 ? $core_ux : [lindex $edges $channel 0]}]
  return [list $west $east]
}

set expected {}
foreach {edge patterns} [list left $west_ports right $east_ports top $north_ports bottom $south_ports] {
  foreach port [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        dict set expected [$port getName] $edge
      }
    }
  }
}
lassign [channel_span $north_row $north_pin_channel] north_west north_east
lassign [channel_span $south_row $south_pin_channel] south_west south_east

set bad {}
set signal_pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {![dict exists $expected $name]} {
    lappend bad "$name (no edge)"
    continue
  }
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] lx ly ux uy
      set layer [[$box getTechLayer] getName]
      switch [dict get $expected $name] {
        left   { set ok [expr {$lx <= $die_lx + 0.001 && $ly >= $band_ly && $uy <= $band_uy}] }
        right  { set ok [expr {$ux >= $die_ux - 0.001 && $ly >= $band_ly && $uy <= $band_uy}] }
        top    { set ok [expr {$uy >= $die_uy - 0.001 && $lx >= $north_west && $ux <= $north_east}] }
        bottom { set ok [expr {$ly <= $die_ly + 0.001 && $lx >= $south_west && $ux <= $south_east}] }
      }
      if {!$ok || $layer ni {met2 met3}} {
        lappend bad "$name ($layer at [format %.1f,%.1f $lx $ly])"
      }
    }
  }
}
rule pin_sides [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$signal_pins signal pins on their edges and channels, on met2 and met3"}]

set bad {}
set supply_pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] lx ly ux uy
      incr supply_pins
      if {[[$box getTechLayer] getName] ne "met5" || ($lx > $die_lx + 0.001 && $ux < $die_ux - 0.001)} {
        lappend bad "[$port getName] at [format %.1f,%.1f $lx $ly]"
      }
    }
  }
}
rule supply_pins [expr {[llength $bad] == 0 && $supply_pins > 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$supply_pins pins, all met5 strap ends on the west and east edges"}]

# ----------------------------------------------------------------------------
# Clock trunk corridors
# ----------------------------------------------------------------------------

# Derived here from the macros, the core and the clk pin, not taken from
# the grid's report: met4 lines at the odd eighths of the core width, on the
# clk pin's column and in the middle of every channel of both rows, met5
# lines at the band's middle and quarter heights.
set corridors {}
foreach eighth {1 3 5 7} {
  lappend corridors [list met4 "eighth $eighth" [expr {$core_lx + $eighth * $core_width / 8}]]
}
set clock_box [[$block findBTerm clk] getBBox]
lappend corridors [list met4 "clk column" [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]]
foreach row [list $north_row $south_row] side {north south} {
  for {set channel 0} {$channel <= 5} {incr channel} {
    lassign [channel_span $row $channel] west east
    lappend corridors [list met4 "$side channel $channel" [expr {($west + $east) / 2}]]
  }
}
set band_height [expr {$band_uy - $band_ly}]
foreach quarter {1 2 3} {
  lappend corridors [list met5 "band row $quarter/4" [expr {$band_ly + $quarter * $band_height / 4}]]
}

set straps {met4 {} met5 {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in {met4 met5}} {
        dict lappend straps $layer [list $net_name {*}[box_um $shape]]
      }
    }
  }
}

# A strap offends when its nearer edge lies within trunk_clearance of the
# line, across the line's direction.
set bad {}
foreach corridor $corridors {
  lassign $corridor layer name position
  foreach strap [lsort -unique [dict get $straps $layer]] {
    lassign $strap net lx ly ux uy
    set axis [expr {$layer eq "met4" ? "x" : "y"}]
    lassign [expr {$layer eq "met4" ? [list $lx $ux] : [list $ly $uy]}] low high
    if {max($low - $position, $position - $high) < $trunk_clearance - 0.001} {
      set offender [format "%s at %s %.2f: %s %s strap %s %.2f to %.2f" \
        $name $axis $position $net $layer $axis $low $high]
      if {$offender ni $bad} {
        lappend bad $offender
      }
    }
  }
}
set met4_count [llength [dict get $straps met4]]
set met5_count [llength [dict get $straps met5]]
if {$met4_count == 0 || $met5_count == 0} {
  lappend bad "no supply straps found ($met4_count on met4, $met5_count on met5)"
}
set met4_lines [llength [lsearch -all -index 0 $corridors met4]]
set met5_lines [llength [lsearch -all -index 0 $corridors met5]]
rule trunk_corridors [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : \
    [format "%d met4 lines (4 eighths, clk column, 12 channel middles) and %d met5 rows clear of %d met4 and %d met5 strap shapes by %.1f um" \
      $met4_lines $met5_lines $met4_count $met5_count $trunk_clearance]}]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Every port's own register within port_reach of its pin, but for those
# left to the placer. The inputs listed as entering logic first must still
# have no register of their own.
set bad {}
set held 0
set farthest 0.0
foreach bterm [register_ports] {
  set name [$bterm getName]
  set registers [port_registers $bterm]
  if {[llength $registers] == 0} {
    if {$name ni $port_unregistered} {
      lappend bad "$name has no register of its own"
    }
    continue
  }
  if {$name in $port_unregistered} {
    lappend bad "$name is listed as unregistered but has a register"
  }
  if {$name in $port_unheld} {
    continue
  }
  foreach inst $registers {
    set distance [port_distance $bterm $inst]
    incr held
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $port_reach} {
      lappend bad [format "%s %.1f um from %s" [$inst getName] $distance $name]
    }
  }
}
rule port_registers [expr {[llength $bad] == 0 && $held > 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : \
    [format "%d within %.0f um of their pins, farthest %.1f um; %s left to the placer, %s enter logic first" \
      $held $port_reach $farthest [join $port_unheld ", "] [join $port_unregistered " and "]]}]

# ----------------------------------------------------------------------------
# Supplies of the macros
# ----------------------------------------------------------------------------

set bad {}
foreach inst $macros {
  foreach {pin net} {vccd1 VDD vssd1 VSS} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend bad "[wrapper_of $inst]/$pin"
    }
  }
}
rule macro_supplies [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad ", "] : "vccd1 on VDD and vssd1 on VSS on all ten"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The loads of a net, seen through repeaters
proc loads_through {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_lengths {}
set bad {}
for {set number 0} {$number <= $register_chain} {incr number} {
  set clock [expr {$number == $register_chain ? "reg_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$number\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next ""
    foreach load [loads_through $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] eq "scan_out\[$number\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          lappend bad "chain $number forks at [[$load getInst] getName]"
        }
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name] != 0} {
      lappend bad "$name in two chains"
      break
    }
    dict set scan_flops $name [expr {$number + 1}]
    if {[clock_port [$next findITerm CLK]] ne $clock} {
      lappend bad "$name on chain $number is not clocked by $clock"
    }
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    lappend bad "chain $number does not reach scan_out\[$number\]"
  }
  lappend chain_lengths $length
}
set unchained 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr unchained
  }
}
if {$unchained > 0} {
  lappend bad "$unchained scan flops in no chain"
}
set core_lengths [lrange $chain_lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend bad "clk chains of unequal length"
}
rule scan_chains [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "nine chains, lengths [join $chain_lengths /]"}]

# Synchronizer stages stay plain flops
set bad {}
foreach inst [$block getInsts] {
  if {[is_synchronizer_stage $inst] && [$inst findITerm SCD] ne "NULL"} {
    lappend bad [$inst getName]
  }
}
rule synchronizers [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "scan flops: [join $bad {, }]" : "no synchronizer stage is a scan flop"}]

# Scan enable: every scan flop and clock gate behind scan_en, over a tree
set enable [[$block findBTerm scan_en] getNet]
set enabled 0
set gates 0
foreach load [loads_through $enable] {
  if {[string match "*dbITerm*" $load] && [[$load getMTerm] getName] in {SCE}} {
    if {[string match "*sdlclkp*" [[[$load getInst] getMaster] getName]]} {
      incr gates
    } else {
      incr enabled
    }
  }
}
set root_fanout [llength [$enable getITerms]]
rule scan_enable [expr {$enabled == [dict size $scan_flops] && $gates > 0 && $root_fanout <= 32}] \
  "$enabled of [dict size $scan_flops] scan flops and $gates clock gates on scan_en, $root_fanout loads at the port"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set missing {}
foreach name {met1 met2 met3 met4 met5} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$block findTrackGrid $layer] eq "NULL"} {
    lappend missing $name
  }
}
rule routing_layers [expr {[llength $missing] == 0 && $routing_layers eq "met1-met5"}] \
  [expr {[llength $missing] ? "no tracks on [join $missing {, }]" : "tracks on met1 to met5, signals held to $routing_layers"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts $report "check_floorplan: $passed passed, $failed failed"
close $report
puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
