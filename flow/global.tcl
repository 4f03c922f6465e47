# ============================================================================
# global.tcl: first global placement and SRAM pin drivers
# ============================================================================

source flow/setup.tcl
open_stage 2_floorplan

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

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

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
