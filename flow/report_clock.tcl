# ============================================================================
# report_clock.tcl: clock insertion delay and skew at the slow corner
# ============================================================================

source flow/setup.tcl

# The slow corner alone, clocks propagated, wires extracted at the max RC
# corner once routed. The grade's derates are left out: insertion delay and
# skew are the tree's own, and timing applies the derates to both paths.
set stage $::env(CLOCK_STAGE)
read_db $::env(RESULTS)/$stage.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
unset_timing_derate
if {[llength [[ord::get_db_block] getNets]] > 0 && $stage eq "6_final"} {
  extract_parasitics -for_timing \
    -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
} else {
  estimate_parasitics -placement
}

set insertion_limit 3.5
set skew_limit      0.6

# ----------------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------------

# Insertion delay counts from the clock port, not from the driver that the
# constraints put outside it.
proc sink_arrivals {port} {
  set source [get_property [get_ports $port] arrival_max_rise]
  set arrivals {}
  foreach {net kind} [clock_network_nets $port] {
    if {$kind ne "leaf"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {!([$master isBlock] || ([$master isSequential] && ![string match "*lclkp*" [$master getName]]))} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set late  [expr {[get_property $pin arrival_max_rise] - $source}]
      set early [expr {[get_property $pin arrival_min_rise] - $source}]
      lappend arrivals [list $name [$master isBlock] $late $early]
    }
  }
  return $arrivals
}

set report [open [report_file ${stage}_clock.txt] w]
puts $report "Clock insertion delay and skew, $stage, ss_100C_1v60, derates left out"
puts $report ""
puts $report [format "%-8s %-6s %6s %9s %9s %9s %8s" clock pins count "first ns" "mean ns" "last ns" "skew ns"]

set verdict PASS
foreach port {clk reg_clk} {
  set arrivals [sink_arrivals $port]
  if {[llength $arrivals] == 0} {
    error "no clock pin found behind $port"
  }
  foreach group {all sram} {
    set late {}
    set early {}
    foreach entry $arrivals {
      lassign $entry name is_macro pin_late pin_early
      if {$group eq "sram" && !$is_macro} {
        continue
      }
      lappend late $pin_late
      lappend early $pin_early
    }
    if {[llength $late] == 0} {
      continue
    }
    set first [tcl::mathfunc::min {*}$early]
    set last  [tcl::mathfunc::max {*}$late]
    set mean  [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]
    set skew  [expr {$last - $first}]
    puts $report [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %8.3f" $port $group [llength $late] $first $mean $last $skew]
    if {$group eq "all" && ($last > $insertion_limit || $skew > $skew_limit)} {
      set verdict FAIL
    }
  }
  set ordered [lsort -real -index 2 $arrivals]
  puts $report ""
  puts $report "$port: earliest and latest clock pins"
  foreach entry [concat [lrange $ordered 0 4] [lrange $ordered end-4 end]] {
    puts $report [format "  %9.3f  %s" [lindex $entry 2] [lindex $entry 0]]
  }
  puts $report ""
}

puts $report "limits: insertion $insertion_limit ns, skew $skew_limit ns, SRAM clock pins included"
puts $report "clock: $verdict"
close $report
