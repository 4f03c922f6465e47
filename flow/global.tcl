# ============================================================================
# global.tcl: port registers, global placement, SRAM pin drivers
# ============================================================================

source flow/setup.tcl
source flow/ports.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Each port's own register is seated on the free sites nearest its pin and
# held there through global placement, so that the placer draws the logic
# behind it towards the pin rather than the register towards the logic.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# Spans taken in each row, by the row's height: taps, then the registers
# as they are seated
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc is_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The free place in a row segment nearest the wanted x, on the site grid
proc free_place {spans want width row_x0 row_x1} {
  global site_width
  set near {}
  foreach span $spans {
    if {[lindex $span 1] > $want - 2 * $width && [lindex $span 0] < $want + 3 * $width} {
      lappend near $span
    }
  }
  set candidates [list $want]
  foreach span $near {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  set best ""
  foreach x $candidates {
    set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site_width)) * $site_width}]
    if {$x < $row_x0 || $x + $width > $row_x1 || ![is_free $near $x [expr {$x + $width}]]} {
      continue
    }
    if {$best eq "" || abs($x - $want) < abs($best - $want)} {
      set best $x
    }
  }
  return $best
}

set reach [expr {round($port_reach * $dbu)}]
set held_registers {}
foreach bterm [held_ports] {
  lassign [pin_point $bterm] pin_x pin_y
  foreach inst [port_registers $bterm] {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach segment $segments {
      lassign $segment y row_x0 row_x1 orient
      set dy [expr {abs($y + $row_height / 2 - $pin_y)}]
      if {$dy > $reach} {
        continue
      }
      set want [expr {min(max($pin_x - $width / 2, $row_x0), $row_x1 - $width)}]
      set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      set x [free_place $spans $want $width $row_x0 $row_x1]
      if {$x eq ""} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $pin_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $orient]
      }
    }
    if {$best eq ""} {
      puts "no free site within reach of [$bterm getName] for [$inst getName]"
      continue
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend held_registers $inst
  }
}
puts "port registers seated at their pins: [llength $held_registers]"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $routing_layers

# Each SRAM address pin keeps its own net from its inverter, and the
# inverter its own net from the address register: placement may size these
# cells but puts no buffer between them.
foreach {pin driver} [sram_address_drivers] {
  set_dont_touch [[$pin getNet] getName]
  set_dont_touch [[[$driver findITerm A] getNet] getName]
}
layout_hook global

global_placement -timing_driven -density $place_density

# Released once the placer has seen them, so that legalization may shift
# them by a site or two
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# SRAM address pin drivers
# ----------------------------------------------------------------------------

# Each address pin has its own strong inverter, which is moved next to the
# pin, just outside the macro's halo, with the address register that feeds
# it: only so does the pin see a transition near the macro's limit. The
# legalizer seats them later.
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
set drivers_moved 0
foreach {iterm driver} [sram_address_drivers] {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Nearest point outside the halo, within the core
  set best ""
  foreach {candidate_x candidate_y} [list \
      [expr {[$box xMin] - $halo}] $y  [expr {[$box xMax] + $halo}] $y \
      $x [expr {[$box yMin] - $halo}]  $x [expr {[$box yMax] + $halo}]] {
    if {$candidate_x < [$core xMin] || $candidate_x > [$core xMax] || \
        $candidate_y < [$core yMin] || $candidate_y > [$core yMax]} {
      continue
    }
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate_x $candidate_y]
    }
  }
  lassign $best distance target_x target_y

  # The register stands a step further from the pin, so that the inverter
  # keeps the place nearest to it.
  set register ""
  foreach candidate [[[$driver findITerm A] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set register [$candidate getInst]
    }
  }
  set step [expr {$register_step * $dbu / max($distance, 1)}]
  set register_x [expr {round($target_x + ($target_x - $x) * $step)}]
  set register_y [expr {round($target_y + ($target_y - $y) * $step)}]
  foreach inst [list $driver $register] place_x [list $target_x $register_x] place_y [list $target_y $register_y] {
    set master [$inst getMaster]
    $inst setLocation [expr {$place_x - [$master getWidth] / 2}] [expr {$place_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  incr drivers_moved
}
puts "address pin drivers moved to their pins: $drivers_moved"


save_stage 3_1_global
