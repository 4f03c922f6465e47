# ============================================================================
# report.tcl: transitions and slack on the change's nets
# ============================================================================

source flow/setup.tcl
set ::flow_corners {slow fast}
set ::clock_tree_built 1
read_db $::env(RESULTS)/6_final.odb
read_libraries
read_constraints
layout_hook report
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

set report [open $::env(ECO_TIMING_REPORT) w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

# Each touched net: its worst transition at the slow corner against the
# grade's 0.8 ns, and the worst setup and hold slack through its pins
report_line [format "%-34s %5s %10s %10s %10s" net pins "slew (ns)" "setup (ns)" "hold (ns)"]
set worst_slew 0.0
set names [open $::env(ECO_TOUCHED)]
foreach line [split [string trim [read $names]] \n] {
  set name [lindex $line 0]
  set pins [get_pins -of_objects [get_nets $name]]
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set setup [get_property [lindex $pins 0] slack_max]
  set hold [get_property [lindex $pins 0] slack_min]
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  report_line [format "%-34s %5d %10.3f %10.3f %10.3f" $name [llength $pins] $slew $setup $hold]
}
close $names
report_line ""
report_line [format "worst transition %.3f ns (limit 0.800)" $worst_slew]
close $report
