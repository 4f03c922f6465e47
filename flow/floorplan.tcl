# ============================================================================
# floorplan.tcl: outline, macros, pins, taps and channel blockages
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_libraries
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN_TOP)
read_constraints
layout_hook floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite unithd]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Standard cells as they will stand once the flops are scan flops, and macros
set cell_area  0.0
set scan_added 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst [scan_candidates $block] {
  set master [$inst getMaster]
  set scan [scan_master $master]
  if {$scan eq "NULL"} {
    error "no scan cell for [$master getName] ([$inst getName])"
  }
  set added [expr {(double([$scan getWidth]) - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set scan_added [expr {$scan_added + $added}]
}

# The outline is fixed since the RTL freeze. It gave the frozen netlist
# with its scan flops and macros 46% of the core at 1.4:1.
set core_width  [snap $core_width $site_width]
set core_height [snap $core_height $row_height]

# Margins on the track grid of the cells, so that pins of the rows stay on
# the routing tracks
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set core_lx  $margin_x
set core_ly  $margin_y
set core_ux  [expr {$core_lx + $core_width}]
set core_uy  [expr {$core_ly + $core_height}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM)/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Turned by 90 degrees the macros stand with the LEF's height across the
# row. The north row's R90 puts the port-0 address and clock edge (the LEF's
# west edge) on the south side, facing the band, and the port-0 data edge
# (the LEF's south edge) on the east side. The south row is its mirror
# image about the row's axis (MYR90), which keeps the data edge east.
set sram [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {double([$sram getHeight]) / $dbu}]
set macro_height [expr {double([$sram getWidth]) / $dbu}]

set row_used [expr {5 * $macro_width + $channel_least + 5 * $channel_data}]
if {$row_used > $core_width} {
  error [format "core of %.1f um is narrower than a macro row needs (%.1f um)" $core_width $row_used]
}
set channel_extra [expr {($core_width - $row_used) / 6.0}]
set channel_west  [expr {$channel_least + $channel_extra}]
set channel_width [expr {$channel_data + $channel_extra}]

proc macro_of {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

set column_x {}
for {set column 0} {$column < 5} {incr column} {
  set x [expr {$core_lx + $channel_west + $column * ($macro_width + $channel_width)}]
  lappend column_x [expr {$core_lx + [snap [expr {$x - $core_lx}] $site_width]}]
}

# The placer's own command would snap a turned macro, so the database takes
# the place and orientation directly.
proc place_sram {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Each row stands off the core edge by whole rows of cells, so that the
# port-1 select and address pins on the outer edge have their drivers beside
# them.
set edge_channel [expr {ceil($channel_least / $row_height - 1e-9) * $row_height}]
set south_ly [expr {$core_ly + $edge_channel}]
set north_ly [expr {$core_uy - $edge_channel - $macro_height}]

set placed_macros {}
foreach wrapper $north_row x $column_x {
  set inst [macro_of $wrapper]
  place_sram $inst $x $north_ly R90
  lappend placed_macros $inst
}
foreach wrapper $south_row x $column_x {
  set inst [macro_of $wrapper]
  place_sram $inst $x $south_ly MYR90
  lappend placed_macros $inst
}
if {[llength $placed_macros] != [llength $macros]} {
  error "[llength $macros] macros in the netlist, [llength $placed_macros] placed by the plan"
}

set band_ly [expr {$south_ly + $macro_height}]
set band_uy $north_ly

# Channel k lies west of column k; channel 5 is the one at the east edge.
proc channel_span {channel} {
  global column_x macro_width core_lx core_ux
  set west [expr {$channel == 0 ? $core_lx : [lindex $column_x [expr {$channel - 1}]] + $macro_width}]
  set east [expr {$channel == 5 ? $core_ux : [lindex $column_x $channel]}]
  return [list $west $east]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set west_pins  [port_names $west_ports]
set east_pins  [port_names $east_ports]
set north_pins [port_names $north_ports]
set south_pins [port_names $south_ports]

set assigned [concat $west_pins $east_pins $north_pins $south_pins]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $assigned $name] < 0} {
    error "port $name has no edge"
  }
}

set pin_band [format "%.2f-%.2f" [expr {$band_ly + $row_height}] [expr {$band_uy - $row_height}]]
lassign [channel_span $north_pin_channel] north_west north_east
lassign [channel_span $south_pin_channel] south_west south_east

set_io_pin_constraint -pin_names $west_pins  -region left:$pin_band
set_io_pin_constraint -pin_names $east_pins  -region right:$pin_band
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" $north_west $north_east]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $south_west $south_east]

# Left to itself the pin placer packs the north pins at one end of their
# channel, too close together for their registers to stand within reach.
# The least pitch that still fits the north pins in the channel spreads
# them over it.
set vertical_pitch [expr {double([[$tech findLayer $pin_layer_vertical] getPitch]) / $dbu}]
set pin_tracks [expr {int(floor(($north_east - $north_west) / [llength $north_pins] / $vertical_pitch))}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_tracks -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Each channel keeps a strip for the port registers beside the macro edges
# that carry data pins, port 0 on its west side and port 1 on its east side.
# A soft blockage covers the rest of the channel, so that band logic does
# not fill it and crowd the routes out of its mouth. Buffers and the clock
# tree may still be placed there.
foreach row_ly [list $south_ly $north_ly] {
  set row_uy [expr {$row_ly + $macro_height}]
  for {set channel 0} {$channel <= 5} {incr channel} {
    lassign [channel_span $channel] west east
    set blocked_west [expr {$channel == 0 ? $west : $west + $register_strip}]
    set blocked_east [expr {$channel == 5 ? $east : $east - $register_strip}]
    create_blockage -soft -region [list $blocked_west $row_ly $blocked_east $row_uy]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open [report_file floorplan.txt] w]
puts $report [format "core          %9.2f x %8.2f um, aspect %.3f" $core_width $core_height \
  [expr {$core_width / $core_height}]]
puts $report [format "die           %9.2f x %8.2f um" [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]
puts $report [format "cells         %12.0f um2 (synthesis)" $cell_area]
puts $report [format "scan added    %12.0f um2" $scan_added]
puts $report [format "macros        %12.0f um2" $macro_area]
puts $report [format "utilization   %12.4f" [expr {($cell_area + $scan_added + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "band          %9.2f to %8.2f um" $band_ly $band_uy]
puts $report [format "channels      %9.2f um at the west edge, %.2f um beside each port-0 data edge" \
  $channel_west $channel_width]
puts $report [format "edge channels %9.2f um between each macro row and the core edge" $edge_channel]
foreach inst $placed_macros {
  set box [$inst getBBox]
  puts $report [format "%-24s %-6s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

save_stage 2_1_floorplan
