# ============================================================================
# report_place.tcl: placed timing, pin slews, port registers, area
# ============================================================================

source flow/setup.tcl
source flow/ports.tcl

# The functional mode as sign-off reads it, at ss_100C_1v60 with wires
# estimated at the max RC corner; clocks are still ideal.
read_db $::env(RESULTS)/3_place.odb
read_libraries
read_constraints func
layout_hook report_place
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# An endpoint that no constraint times stops the flow.
check_setup -unconstrained_endpoints -verbose > [report_file 3_place_unconstrained.txt]
set unconstrained [open [report_file 3_place_unconstrained.txt]]
set lines [string trim [read $unconstrained]]
close $unconstrained
if {$lines ne ""} {
  puts $lines
  error "unconstrained endpoints in the placed design"
}

# ----------------------------------------------------------------------------
# Setup and hold by clock
# ----------------------------------------------------------------------------

proc slack_summary {group delay} {
  set ends [find_timing_paths -path_group $group -path_delay $delay \
              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $ends]]
}

set summary [open [report_file 3_place_timing.txt] w]
puts $summary "Placed timing, functional mode, ss_100C_1v60, max RC estimate, ideal clocks"
puts $summary ""
puts $summary [format "%-8s %-6s %9s %10s %8s %8s" clock check "worst ns" "total ns" failing ends]
foreach clock {clk reg_clk} {
  foreach delay {max min} check {setup hold} {
    lassign [slack_summary $clock $delay] worst total failing ends
    puts $summary [format "%-8s %-6s %9.3f %10.3f %8d %8d" $clock $check $worst $total $failing $ends]
  }
}
close $summary

foreach clock {clk reg_clk} {
  report_checks -path_group $clock -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > [report_file 3_place_paths_$clock.txt]
}

# ----------------------------------------------------------------------------
# SRAM address pins
# ----------------------------------------------------------------------------

# Transition at each address pin at the slow corner, against the view's
# 0.04 ns and the 0.10 ns that the constraints hold such pins to.
set slews {}
foreach {pin driver} [sram_address_drivers] {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set sta_pin [get_pins $name]
  set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
  set pin_box [$pin getBBox]
  set driver_box [$driver getBBox]
  set distance [expr {(abs([$pin_box xCenter] - [$driver_box xCenter]) + \
                       abs([$pin_box yCenter] - [$driver_box yCenter])) / 1000.0}]
  lappend slews [list $name $slew $distance [[$driver getMaster] getName]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over_view 0
set over_limit 0
foreach entry $slews {
  if {[lindex $entry 1] > 0.04} {
    incr over_view
  }
  if {[lindex $entry 1] > 0.10} {
    incr over_limit
  }
}
set pins [open [report_file 3_place_sram_slews.txt] w]
puts $pins "SRAM address pin transitions, ss_100C_1v60, max RC estimate"
puts $pins [format "pins %d, above 0.04 ns %d, above 0.10 ns %d, largest %.3f ns" \
  [llength $slews] $over_view $over_limit [lindex $slews 0 1]]
puts $pins ""
puts $pins [format "%-36s %7s %9s  %s" pin "ns" "driver um" "driver cell"]
foreach entry $slews {
  puts $pins [format "%-36s %7.3f %9.1f  %s" {*}$entry]
}
close $pins

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Distance from each pin to its port's own register, or for an input that
# enters logic first, to the nearest and farthest register of that logic.
# The slacks are the worst setup slack of the paths through the pin, and
# into and out of the register.
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay max] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {value} {
  if {$value eq ""} {
    return --
  }
  return [format %.3f $value]
}

proc keep_worst {name value} {
  upvar $name worst
  if {$value ne "" && ($worst eq "" || $value < $worst)} {
    set worst $value
  }
}

set entries {}
set worst_pin ""
set worst_register ""
set held 0
set within 0
set farthest 0.0
set unheld {}
set missing {}
foreach bterm [register_ports] {
  set name [$bterm getName]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set pin_slack [worst_slack [expr {$output ? "-to" : "-from"}] [get_ports $name]]
  keep_worst worst_pin $pin_slack
  set registers [port_registers $bterm]
  if {[llength $registers] == 0} {
    set cone [input_cone $bterm]
    set distances [lsort -real [lmap inst $cone {port_distance $bterm $inst}]]
    if {$name ni $port_unregistered} {
      lappend missing $name
    }
    lappend entries [list $name [lindex $distances end] $pin_slack "" "" \
      [format "none: %d registers behind logic, %.1f to %.1f um" [llength $cone] \
        [lindex $distances 0] [lindex $distances end]]]
    continue
  }
  foreach inst $registers {
    set distance [port_distance $bterm $inst]
    set cell [get_cells [$inst getName]]
    set into [worst_slack -to $cell]
    set out  [worst_slack -from $cell]
    keep_worst worst_register $into
    keep_worst worst_register $out
    set note [$inst getName]
    if {$name in $port_unheld} {
      lappend unheld [format "%s %.1f um" $name $distance]
      append note " (left to the placer)"
    } else {
      incr held
      if {$distance <= $port_reach} {
        incr within
      }
      set farthest [expr {max($farthest, $distance)}]
    }
    lappend entries [list $name $distance $pin_slack $into $out $note]
  }
}

set ports [open [report_file 3_place_ports.txt] w]
puts $ports "Port registers, Manhattan distance from the pin to the register's centre"
puts $ports [format "held %d, within %.0f um %d, farthest %.1f um; left to the placer %s; no register of its own %s" \
  $held $port_reach $within $farthest [join $unheld {, }] [join [concat $port_unregistered $missing] {, }]]
puts $ports [format "worst setup slack, functional mode: through the pins %s ns, through the port registers %s ns" \
  [slack_text $worst_pin] [slack_text $worst_register]]
puts $ports ""
puts $ports [format "%-16s %8s %8s %8s %8s  %s" port um "pin ns" "into ns" "out ns" register]
foreach entry [lsort -real -decreasing -index 1 $entries] {
  lassign $entry name distance pin_slack into out note
  puts $ports [format "%-16s %8.1f %8s %8s %8s  %s" $name $distance [slack_text $pin_slack] \
    [slack_text $into] [slack_text $out] $note]
}
close $ports

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

report_design_area > [report_file 3_place_area.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 3_place_limits.txt]
