# ============================================================================
# power.tcl: power grid fed from the west and east edges
# ============================================================================

source flow/setup.tcl
open_stage 2_2_scan
layout_hook power

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Geometry found from the floorplan
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die_ux  [microns [$die xMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Each macro's supply ring, turned, runs east to west along its south and
# north edges: ground outside (1.36 to 3.10 um from the edge) and power
# inside (4.76 to 6.50 um). The macros of a row share these heights.
set ring_sides {}
set band_ly  $core_ly
set band_uy  $core_uy
set south_ly $core_uy
set north_uy $core_ly
foreach inst $macros {
  set box [$inst getBBox]
  set macro_ly [microns [$box yMin]]
  set macro_uy [microns [$box yMax]]
  lappend ring_sides [list $macro_ly 1] [list $macro_uy -1]
  if {$macro_ly > ($core_ly + $core_uy) / 2} {
    set band_uy  [expr {min($band_uy, $macro_ly)}]
    set north_uy [expr {max($north_uy, $macro_uy)}]
  } else {
    set band_ly  [expr {max($band_ly, $macro_uy)}]
    set south_ly [expr {min($south_ly, $macro_ly)}]
  }
}
set ring_sides [lsort -unique $ring_sides]

# ----------------------------------------------------------------------------
# Clock trunk corridors
# ----------------------------------------------------------------------------

# The clock climbs the channel of the south pins to the middle of the band
# and spreads in an H over the band: met5 runs east to west at the band's
# middle and quarter heights, met4 north to south at the eighths of the core
# width. The met4 lines in the middle of every macro channel, the west and
# east end channels included, run the core's full height and reach the
# registers of each channel and the port-1 clock pins at the outer edges. No
# strap comes within trunk_clearance of these lines.
set core_width  [expr {$core_ux - $core_lx}]
set band_height [expr {$band_uy - $band_ly}]
set band_middle [expr {($band_ly + $band_uy) / 2}]
set trunk_rows  [list [expr {$band_middle - $band_height / 4}] $band_middle \
                      [expr {$band_middle + $band_height / 4}]]
set trunk_columns {}
foreach eighth {1 3 5 7} {
  lappend trunk_columns [expr {$core_lx + $eighth * $core_width / 8}]
}
set clock_pin [$block findBTerm clk]
set clock_box [$clock_pin getBBox]
set clock_column [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]

# Channels of each row from west to east, the end channels at the core's
# west and east edges included. The rows' columns line up, so both give
# the same channels, and each is kept once.
set row_spans [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set row [expr {[microns [$box yMin]] > ($core_ly + $core_uy) / 2 ? "north" : "south"}]
  dict lappend row_spans $row [list [microns [$box xMin]] [microns [$box xMax]]]
}
set channels {}
dict for {row spans} $row_spans {
  set west $core_lx
  foreach span [lsort -real -index 0 $spans] {
    lappend channels [list $west [lindex $span 0]]
    set west [lindex $span 1]
  }
  lappend channels [list $west $core_ux]
}
set merged {}
foreach channel [lsort -real -index 0 $channels] {
  if {[llength $merged] == 0 || [lindex $channel 0] - [lindex $merged end 0] > 0.01} {
    lappend merged $channel
  }
}
set channels $merged
set channel_columns [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]

set met4_corridors [concat $trunk_columns [list $clock_column] $channel_columns]

proc clear_of {position lines clearance} {
  foreach line $lines {
    if {abs($position - $line) < $clearance} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins

# met4 straps north to south, pairs at strap4_pitch, kept off the macros'
# pin edges and off the met4 corridors
set macro_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_edges [microns [$box xMin]] [microns [$box xMax]]
}

proc add_strap4_pair {x} {
  global core_lx core_width strap4_width strap4_pitch strap4_count strap4_centers
  set ground_x [expr {$x + $strap4_pitch / 2}]
  add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -nets VDD \
    -offset [expr {$x - $core_lx}] -pitch $core_width -number_of_straps 1
  add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -nets VSS \
    -offset [expr {$ground_x - $core_lx}] -pitch $core_width -number_of_straps 1
  lappend strap4_centers $x $ground_x
  incr strap4_count
}

set strap4_count 0
set strap4_centers {}
set clearance [expr {$trunk_clearance + $strap4_width / 2}]
for {set x [expr {$core_lx + $strap4_pitch / 4}]} {$x + $strap4_pitch / 2 < $core_ux - $strap4_width} \
    {set x [expr {$x + $strap4_pitch}]} {
  set ground_x [expr {$x + $strap4_pitch / 2}]
  if {[clear_of $x $met4_corridors $clearance] && [clear_of $ground_x $met4_corridors $clearance] && \
      [clear_of $x $macro_edges $strap_edge_clearance] && \
      [clear_of $ground_x $macro_edges $strap_edge_clearance]} {
    add_strap4_pair $x
  }
}

# A channel that the pitch leaves without a strap gets a pair in the middle
# of its widest stretch clear of the corridors and the macro edges. The grid
# generator would otherwise fill a bare channel with a pair of its own at
# the channel's middle, on the corridor.
set filled_channels {}
foreach channel $channels {
  lassign $channel west east
  set bare 1
  foreach x $strap4_centers {
    if {$x > $west && $x < $east} {
      set bare 0
    }
  }
  if {!$bare} {
    continue
  }
  set blocked {}
  foreach line $met4_corridors {
    lappend blocked [list [expr {$line - $clearance}] [expr {$line + $clearance}]]
  }
  set start [expr {$west + $strap_edge_clearance}]
  set end   [expr {$east - $strap_edge_clearance}]
  set widest [list $start $start]
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    set low [expr {min($low, $end)}]
    if {$low - $start > [lindex $widest 1] - [lindex $widest 0]} {
      set widest [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$end - $start > [lindex $widest 1] - [lindex $widest 0]} {
    set widest [list $start $end]
  }
  lassign $widest low high
  if {$high - $low < $strap4_pitch / 2} {
    error [format "channel %.2f to %.2f has no room for a met4 pair clear of its corridors" $west $east]
  }
  add_strap4_pair [expr {($low + $high - $strap4_pitch / 2) / 2}]
  lappend filled_channels [format "%.2f-%.2f" $west $east]
}

# met5 straps east to west over the band, pairs at strap5_pitch
set strap5_count 0
for {set y [expr {$band_ly + $strap5_pitch / 2}]} {$y < $band_uy - $strap5_pitch / 2} \
    {set y [expr {$y + $strap5_pitch}]} {
  set ground_y [expr {$y + $strap5_pitch / 2}]
  set clearance [expr {$trunk_clearance + $strap5_width / 2}]
  if {![clear_of $y $trunk_rows $clearance] || ![clear_of $ground_y $trunk_rows $clearance]} {
    continue
  }
  foreach net {VDD VSS} center [list $y $ground_y] {
    add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -nets $net \
      -offset [expr {$center - $core_ly}] -pitch $band_height \
      -number_of_straps 1 -extend_to_boundary -allow_out_of_core
  }
  incr strap5_count
}

# A met5 pair over each channel between a macro row and the core edge,
# where the met4 straps over the macro columns stop
set edge_strips [list [list $core_ly $south_ly] [list $north_uy $core_uy]]
foreach strip $edge_strips {
  lassign $strip strip_ly strip_uy
  set middle [expr {($strip_ly + $strip_uy) / 2}]
  foreach net {VDD VSS} center [list [expr {$middle - $strap5_pitch / 4}] [expr {$middle + $strap5_pitch / 4}]] {
    add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -nets $net \
      -offset [expr {$center - $core_ly}] -pitch $core_width \
      -number_of_straps 1 -extend_to_boundary -allow_out_of_core
  }
}

# met5 straps over the macros' ring sides: power over the side that faces
# the band, ground over the side toward the core edge. Each strap starts at
# the outer edge of the ring's ground strip and grows over the macro, so that
# it covers both strips of its side; vias land only on the strip of its own
# net.
foreach side $ring_sides {
  lassign $side edge inward
  set band_side [expr {$edge > $band_ly - 1 && $edge < $band_uy + 1}]
  set net [expr {$band_side ? "VDD" : "VSS"}]
  set center [expr {$edge + $inward * (1.36 + $ring_strap_width / 2)}]
  add_pdn_stripe -grid core_grid -layer met5 -width $ring_strap_width -nets $net \
    -offset [expr {$center - $core_ly}] -pitch $core_width \
    -number_of_straps 1 -extend_to_boundary -allow_out_of_core
}

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The macros' rings take vias from the met5 straps laid over them.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins at the strap ends
# ----------------------------------------------------------------------------

# The chip's grid meets the block at the two ends of each met5 strap, so
# each end gets a pin and no other shape does.
set met5 [$tech findLayer met5]
set pin_length 2.0
set pins_made 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5} {
        continue
      }
      set lx [microns [$shape xMin]]
      set ux [microns [$shape xMax]]
      set ly [$shape yMin]
      set uy [$shape yMax]
      if {$lx > 0.0 || $ux < $die_ux} {
        continue
      }
      foreach {pin_lx pin_ux} [list 0.0 $pin_length [expr {$die_ux - $pin_length}] $die_ux] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 [expr {round($pin_lx * $dbu)}] $ly [expr {round($pin_ux * $dbu)}] $uy
        $bpin setPlacementStatus FIRM
        incr pins_made
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set report [open [report_file power_grid.txt] w]
puts $report [format "%-24s %4d of %.2f um at %.1f um" "met4 strap pairs" $strap4_count $strap4_width $strap4_pitch]
puts $report [format "%-24s %4d, in channels %s" "met4 pairs off pitch" [llength $filled_channels] \
  [expr {[llength $filled_channels] ? [join $filled_channels ", "] : "none"}]]
puts $report [format "%-24s %4d of %.2f um at %.1f um" "met5 band pairs" $strap5_count $strap5_width $strap5_pitch]
puts $report [format "%-24s %4d of %.2f um" "met5 edge pairs" [llength $edge_strips] $strap5_width]
puts $report [format "%-24s %4d of %.2f um" "met5 ring straps" [llength $ring_sides] $ring_strap_width]
puts $report [format "%-24s %4d, met5 strap ends on the west and east edges" "supply pins" $pins_made]
puts $report [format "%-24s %s" "trunk rows (met5)" [join [lmap y $trunk_rows {format %.2f $y}]]]
puts $report [format "%-24s %s" "trunk columns (met4)" [join [lmap x $trunk_columns {format %.2f $x}]]]
puts $report [format "%-24s %.2f" "clock pin column (met4)" $clock_column]
puts $report [format "%-24s %s" "channel middles (met4)" [join [lmap x $channel_columns {format %.2f $x}]]]
close $report

save_stage 2_floorplan
