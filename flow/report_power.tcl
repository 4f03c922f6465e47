# ============================================================================
# report_power.tcl: logic power estimate and static drop of the grid
# ============================================================================

source flow/setup.tcl

# Typical corner, as the sign-off drop check takes it, with the placed
# design's wires estimated from placement.
read_db $::env(RESULTS)/3_place.odb
read_liberty $::env(LIB_TYP)
read_liberty $::env(SRAM_LIB)
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SIGNOFF_ROLE) typical
read_constraints func
layout_hook report_power
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 1.80

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# No workload has run on the layout yet, so every signal net toggles in a
# fifth of the clock cycles: about twice what the lanes' operands show in
# a fully loaded slot, to leave room for glitches. Clocks toggle every cycle.
set_power_activity -global -activity $switching_activity
report_power > [report_file 3_place_power.txt]

set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}]
  incr sram_count
}
# Totals of the whole, then of sequential, combinational, clock and macro
# cells; the SRAMs' own tables are set aside for the specification's figure.
set power [sta::design_power [sta::cmd_scene]]
set sequential    [lindex $power 7]
set combinational [lindex $power 11]
set clock_cells   [lindex $power 15]
set logic [expr {$sequential + $combinational + $clock_cells}]

# ----------------------------------------------------------------------------
# Static drop, fed at the met5 strap ends
# ----------------------------------------------------------------------------

set summary [open [report_file 3_place_ir.txt] w]
puts $summary [format "logic power      %8.2f mW at %.2f activity, typical corner" \
  [expr {$logic * 1e3}] $switching_activity]
puts $summary [format "  sequential     %8.2f mW" [expr {$sequential * 1e3}]]
puts $summary [format "  combinational  %8.2f mW" [expr {$combinational * 1e3}]]
puts $summary [format "  clock cells    %8.2f mW" [expr {$clock_cells * 1e3}]]
puts $summary [format "SRAM power       %8.2f mW, %.1f mW each" \
  [expr {$sram_count * $sram_power_mw}] $sram_power_mw]

foreach net {VDD VSS} volts [list $supply 0.0] {
  set sources [report_file ir_sources_$net.txt]
  set file [open $sources w]
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [format "%.3f, %.3f, %.3f, %.2f" \
        [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] \
        [expr {double([$box yMax] - [$box yMin]) / $dbu}] $volts]
    }
  }
  close $file

  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages [report_file ir_voltages_$net.csv]
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # Worst drop at the supply pins of the standard cells and of the macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] 1
    }
  }
  set worst [dict create cells {0.0 ""} macros {0.0 ""}]
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set kind [expr {[dict exists $macros [lindex $fields 0]] ? "macros" : "cells"}]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop [lrange $fields 0 end-1]]
    }
  }
  close $csv
  foreach kind {cells macros} {
    lassign [dict get $worst $kind] drop where
    puts $summary [format "%-4s %-7s worst drop %7.2f mV, %.2f%% of %.2f V, at %s" $net $kind \
      [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply [join $where { }]]
  }
}
close $summary
