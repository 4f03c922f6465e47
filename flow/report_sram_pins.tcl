# ============================================================================
# report_sram_pins.tcl: routed transitions on the SRAM's limited pins
# ============================================================================

source flow/setup.tcl

set stage [expr {[info exists ::env(SRAM_PINS_STAGE)] ? $::env(SRAM_PINS_STAGE) : "6_final"}]
set limit [expr {[info exists ::env(SRAM_PIN_LIMIT)] ? $::env(SRAM_PIN_LIMIT) : 0.10}]
set kit_limit_below 0.10
set report_path [report_file ${stage}_sram_pins.txt]
file delete -force $report_path

# A check that cannot run fails, with its reason as the verdict.
proc give_up {message} {
  set report [open $::report_path w]
  puts $report "sram pins: FAIL (not run: $message)"
  close $report
  puts stderr "sram pins: FAIL (not run: $message)"
  exit 1
}

if {![string is double -strict $limit] || $limit <= 0} {
  give_up "limit '$limit' is not a positive number of ns"
}

# ----------------------------------------------------------------------------
# Pins that the sign-off view limits
# ----------------------------------------------------------------------------

# Every bus or pin of the sign-off view with a max_transition under 0.10 ns
set view $::env(SRAM_LIB_SIGNOFF)
if {![file readable $view]} {
  give_up "cannot read the sign-off view $view"
}
set channel [open $view r]
set kit_limits [dict create]
set group ""
foreach line [split [read $channel] \n] {
  regexp {^\s*(?:bus|pin)\s*\(\s*(\w+)} $line -> group
  if {![regexp {^\s*max_transition\s*:\s*(\S+?)\s*;} $line -> value]} {
    continue
  }
  if {![string is double -strict $value]} {
    close $channel
    give_up "unreadable limit in $view: $line"
  }
  if {$value < $kit_limit_below} {
    dict set kit_limits $group $value
  }
}
close $channel
if {[dict size $kit_limits] == 0} {
  give_up "no pin of $view is limited below $kit_limit_below ns"
}

# ----------------------------------------------------------------------------
# Routed design at the slow corner
# ----------------------------------------------------------------------------

# The slow corner alone, clocks propagated, with the functional mode's
# constraints. Wires are extracted at the max RC corner, or read from the
# SPEF that SRAM_PINS_SPEF names.
set database $::env(RESULTS)/$stage.odb
if {![file readable $database]} {
  give_up "cannot read $database"
}
read_db $database
read_libraries
set ::clock_tree_built 1
read_constraints func

if {[info exists ::env(SRAM_PINS_SPEF)]} {
  set parasitics $::env(SRAM_PINS_SPEF)
  if {![file readable $parasitics]} {
    give_up "cannot read $parasitics"
  }
  read_spef $parasitics
} else {
  set parasitics $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  if {![file readable $parasitics]} {
    give_up "cannot read $parasitics"
  }
  extract_parasitics -ext_model_file $parasitics

  # The timer sees the extraction only once it is read back as SPEF.
  set spef [report_file ${stage}_sram_pins.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

# {pin bus slew driver distance} of each limited pin on every SRAM. The
# distance runs from the pin's shape to the centre of its driver.
set entries {}
set problems {}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set bus [lindex [split $pin_name {[}] 0]
    if {![dict exists $kit_limits $bus]} {
      continue
    }
    set name "[$macro getName]/$pin_name"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$name unconnected"
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend problems "$name on unrouted net [$net getName]"
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      lappend problems "$name has no driver"
      continue
    }
    set sta_pin [get_pins $name]
    set rise [get_property $sta_pin slew_max_rise]
    set fall [get_property $sta_pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      lappend problems "$name has no transition ('$rise', '$fall')"
      continue
    }
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {(abs([$pin_box xCenter] - [$driver_box xCenter]) + \
                         abs([$pin_box yCenter] - [$driver_box yCenter])) / 1000.0}]
    lappend entries [list $name $bus [expr {max($rise, $fall)}] [[$driver getMaster] getName] $distance]
  }
}
if {[llength $entries] == 0 && [llength $problems] == 0} {
  give_up "no SRAM pin of [join [dict keys $kit_limits] {, }] found in $database"
}
set entries [lsort -real -decreasing -index 2 $entries]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set over_limit 0
foreach entry $entries {
  if {[lindex $entry 2] > $limit} {
    incr over_limit
  }
}
set verdict [expr {$over_limit == 0 && [llength $problems] == 0 ? "PASS" : "FAIL"}]

set report [open $report_path w]
puts $report "SRAM pin transitions, $stage, ss_100C_1v60, functional mode, parasitics from [file tail $parasitics]"
puts $report ""
puts $report [format "%-8s %8s %6s %6s %10s %10s %9s %8s" pins "kit ns" count tied "above kit" "above lim" "least ns" "worst ns"]
dict for {bus kit} $kit_limits {
  set count 0
  set tied 0
  set above_kit 0
  set above_limit 0
  set worst --
  set least --
  foreach entry $entries {
    set slew [lindex $entry 2]
    if {[lindex $entry 1] ne $bus} {
      continue
    }
    incr count
    incr tied [string match "*__conb_*" [lindex $entry 3]]
    incr above_kit [expr {$slew > $kit}]
    incr above_limit [expr {$slew > $limit}]
    if {$worst eq "--"} {
      set worst [format %.3f $slew]
    }
    set least [format %.3f $slew]
  }
  puts $report [format "%-8s %8.3f %6d %6d %10d %10d %9s %8s" $bus $kit $count $tied $above_kit $above_limit $least $worst]
}
puts $report ""
puts $report "Worst pins"
puts $report [format "  %-30s %7s %9s  %s" pin ns "driver um" "driver cell"]
foreach entry [lrange $entries 0 9] {
  lassign $entry name bus slew cell distance
  puts $report [format "  %-30s %7.3f %9.1f  %s" $name $slew $distance $cell]
}
foreach problem $problems {
  puts $report "problem: $problem"
}
puts $report ""
puts $report [format "limit %.3f ns on %d pins, %d above it" $limit [llength $entries] $over_limit]
puts $report "sram pins: $verdict"
close $report

exit [expr {$verdict eq "PASS" ? 0 : 1}]
