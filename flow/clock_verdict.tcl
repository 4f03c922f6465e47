# ============================================================================
# clock_verdict.tcl: clock report and verdict from the corner figures
# ============================================================================

# Arguments: the report to write, then the figures of the slow and of the
# typical corner (flow/report_clock.tcl). The verdict is taken on sign-off's
# parasitics alone. The layout tool's figures are set beside them.
lassign $argv report_path slow_path typ_path
set report [open $report_path w]

proc finish {verdict} {
  puts $::report "clock: $verdict"
  close $::report
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[llength $argv] != 3} {
  finish "FAIL (not run: expected the report and two figures files, got '$argv')"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Keys: {corner source clock group} for arrivals, {corner source clock kind}
# for slews and {corner source clock rank} for the listed pins, and
# {corner source clock} and {corner source clock rank} for the spare flops'
# transitions and listed pins.
set arrivals [dict create]
set slews [dict create]
set pins [dict create]
set extractions [dict create]
set spare_database [dict create]
set spare_slews [dict create]
set spare_pins [dict create]
set number {-?\d+\.\d+}
foreach {corner path} [list ss_100C_1v60 $slow_path tt_025C_1v80 $typ_path] {
  if {![file readable $path]} {
    finish "FAIL (not run: no figures of $corner, $path is missing)"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set ended 0
  foreach line $lines {
    if {[string match "clock: FAIL*" $line]} {
      finish [string range $line 7 end]
    }
    if {[regexp "^corner $corner (signoff|layout) (\\S+)\$" $line -> source file]} {
      dict set extractions $corner $source $file
    } elseif {[regexp {^spares database (\d+)$} $line -> count]} {
      dict set spare_database $corner $count
    } elseif {[regexp "^arrivals (signoff|layout) (\\S+) (all|sram|spare|others) (\\d+) ($number) ($number) ($number) ($number)\$" \
                 $line -> source clock group count first mean last skew]} {
      dict set arrivals [list $corner $source $clock $group] [list $count $first $mean $last $skew]
    } elseif {[regexp "^slew (signoff|layout) (\\S+) (pins|gates|trunk) ($number) (\\S+)\$" $line -> source clock kind value at]} {
      dict set slews [list $corner $source $clock $kind] [list $value $at]
    } elseif {[regexp "^pin (signoff|layout) (\\S+) (earliest|latest) ($number) (\\S+)\$" $line -> source clock rank value at]} {
      dict lappend pins [list $corner $source $clock $rank] [list $value $at]
    } elseif {[regexp "^slews (signoff|layout) (\\S+) spare (\\d+) ($number) ($number) ($number)\$" \
                 $line -> source clock count low mean high]} {
      dict set spare_slews [list $corner $source $clock] [list $count $low $mean $high]
    } elseif {[regexp "^spare (signoff|layout) (\\S+) (earliest|latest|slowest) ($number) ($number) (\\S+)\$" \
                 $line -> source clock rank arrival slew at]} {
      dict lappend spare_pins [list $corner $source $clock $rank] [list $arrival $slew $at]
    } elseif {$line eq "end $corner"} {
      set ended 1
    } else {
      finish "FAIL (not run: unparsed line of [file tail $path]: '$line')"
    }
  }
  if {!$ended} {
    finish "FAIL (not run: the figures of $corner end early, [file tail $path])"
  }
}

# Every figure that the verdict or the comparison needs. The spare flops'
# figures are needed too, so a database without spare flops is not judged.
foreach corner {ss_100C_1v60 tt_025C_1v80} {
  if {![dict exists $spare_database $corner]} {
    finish "FAIL (not run: no spare flop count of the database at $corner)"
  }
  if {[dict get $spare_database $corner] == 0} {
    finish "FAIL (not run: no spare flops in the database at $corner)"
  }
  foreach source {signoff layout} {
    if {![dict exists $extractions $corner $source]} {
      finish "FAIL (not run: no $source extraction named at $corner)"
    }
    foreach key [list "clk all" "clk sram" "clk spare" "clk others" "reg_clk all"] {
      if {![dict exists $arrivals [list $corner $source {*}$key]]} {
        finish "FAIL (not run: no arrivals of $key at $corner, $source)"
      }
    }
    if {![dict exists $spare_slews [list $corner $source clk]]} {
      finish "FAIL (not run: no spare flop transitions at $corner, $source)"
    }
    foreach key [list "clk pins" "clk gates" "clk trunk" "reg_clk pins" "reg_clk gates" "reg_clk trunk"] {
      if {![dict exists $slews [list $corner $source {*}$key]]} {
        finish "FAIL (not run: no $key transition at $corner, $source)"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set insertion_limit  3.5
set skew_limit       0.6
set transition_limit 0.4
set typical_limit    0.150

puts $report "Clock insertion delay, skew and transitions, derates left out"
puts $report "Parasitics of record: sign-off's extraction,\
[dict get $extractions ss_100C_1v60 signoff] at ss_100C_1v60 and [dict get $extractions tt_025C_1v80 signoff] at tt_025C_1v80"
foreach corner {ss_100C_1v60 tt_025C_1v80} {
  puts $report ""
  puts $report "$corner, sign-off's parasitics"
  puts $report [format "%-8s %-6s %6s %9s %9s %9s %8s" clock pins count "first ns" "mean ns" "last ns" "skew ns"]
  foreach key [list "clk all" "clk sram" "clk spare" "clk others" "reg_clk all"] {
    puts $report [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %8.3f" {*}$key \
      {*}[dict get $arrivals [list $corner signoff {*}$key]]]
  }
}

foreach clock {clk reg_clk} {
  puts $report ""
  puts $report "$clock at ss_100C_1v60, sign-off's parasitics: earliest and latest clock pins"
  foreach rank {earliest latest} {
    if {![dict exists $pins [list ss_100C_1v60 signoff $clock $rank]]} {
      finish "FAIL (not run: no $rank clock pins of $clock at ss_100C_1v60)"
    }
    foreach entry [dict get $pins [list ss_100C_1v60 signoff $clock $rank]] {
      puts $report [format "  %9.3f  %s" {*}$entry]
    }
  }
}

# Spare flops apart from the other sinks. They must be counted in the clk
# figures of insertion and skew, where the whole equals its two parts.
proc spare_inclusion {corner} {
  lassign [dict get $::arrivals [list $corner signoff clk all]] count first mean last
  lassign [dict get $::arrivals [list $corner signoff clk spare]] spare_count spare_first spare_mean spare_last
  lassign [dict get $::arrivals [list $corner signoff clk others]] other_count other_first other_mean other_last
  set parts [expr {$spare_count + $other_count}]
  set part_mean [expr {$parts > 0 ? ($spare_mean * $spare_count + $other_mean * $other_count) / $parts : 0.0}]
  set counted [expr {$count == $parts && abs($first - min($spare_first, $other_first)) < 0.00015 && \
                     abs($last - max($spare_last, $other_last)) < 0.00015 && abs($mean - $part_mean) < 0.0002}]
  return [list $counted [format "clk all %d pins, %d others and %d spare" $count $other_count $spare_count]]
}

set corner ss_100C_1v60
set spare_count [lindex [dict get $arrivals [list $corner signoff clk spare]] 0]
lassign [spare_inclusion $corner] counted sums
puts $report ""
puts $report "Spare flops behind clk at $corner, sign-off's parasitics"
puts $report "  [dict get $spare_database $corner] spare flops in the database, $spare_count behind clk;\
[expr {$counted ? "counted in" : "left out of"}] insertion and skew ($sums)"
puts $report [format "  %-11s %6s %9s %9s %9s" figure count "min ns" "mean ns" "max ns"]
lassign [dict get $arrivals [list $corner signoff clk spare]] count first mean last
puts $report [format "  %-11s %6d %9.3f %9.3f %9.3f" arrival $count $first $mean $last]
puts $report [format "  %-11s %6d %9.3f %9.3f %9.3f" transition {*}[dict get $spare_slews [list $corner signoff clk]]]
foreach {rank label} {earliest "earliest arrivals" latest "latest arrivals" slowest "slowest transitions"} {
  if {![dict exists $spare_pins [list $corner signoff clk $rank]]} {
    finish "FAIL (not run: no $rank spare flops at $corner)"
  }
  puts $report "  $label (arrival, transition)"
  foreach entry [dict get $spare_pins [list $corner signoff clk $rank]] {
    puts $report [format "  %9.3f %7.3f  %s" {*}$entry]
  }
}

puts $report ""
puts $report "Worst transitions, sign-off's parasitics"
set labels {pins "clock pins" gates "gate pins" trunk "trunk nets"}
foreach {corner key} {ss_100C_1v60 "clk pins" ss_100C_1v60 "clk gates" ss_100C_1v60 "clk trunk"
                      ss_100C_1v60 "reg_clk pins" ss_100C_1v60 "reg_clk gates" ss_100C_1v60 "reg_clk trunk"
                      tt_025C_1v80 "clk pins" tt_025C_1v80 "reg_clk pins"} {
  lassign $key clock kind
  if {[lindex [dict get $slews [list $corner signoff $clock $kind]] 1] eq "none"} {
    continue
  }
  puts $report [format "  %-8s %-11s %-13s %7.3f ns  %s" $clock [dict get $labels $kind] $corner \
    {*}[dict get $slews [list $corner signoff $clock $kind]]]
}

# The same figures on the layout tool's extraction. A positive difference
# is the layout tool's figure above sign-off's.
puts $report ""
puts $report "Layout tool's extraction ([dict get $extractions ss_100C_1v60 layout]) against sign-off's"
puts $report [format "  %-36s %9s %9s %11s" figure sign-off layout difference]
foreach corner {ss_100C_1v60 tt_025C_1v80} {
  foreach key [list "clk all" "clk sram" "reg_clk all"] {
    set signoff [dict get $arrivals [list $corner signoff {*}$key]]
    set layout  [dict get $arrivals [list $corner layout {*}$key]]
    foreach {index label} {1 first 2 mean 3 last 4 skew} {
      puts $report [format "  %-36s %9.3f %9.3f %+11.3f" "$key $label, [string range $corner 0 1]" \
        [lindex $signoff $index] [lindex $layout $index] [expr {[lindex $layout $index] - [lindex $signoff $index]}]]
    }
  }
  foreach key [list "clk pins" "clk gates" "clk trunk" "reg_clk pins" "reg_clk gates" "reg_clk trunk"] {
    if {[lindex [dict get $slews [list $corner signoff {*}$key]] 1] eq "none"} {
      continue
    }
    set signoff [lindex [dict get $slews [list $corner signoff {*}$key]] 0]
    set layout  [lindex [dict get $slews [list $corner layout {*}$key]] 0]
    puts $report [format "  %-36s %9.3f %9.3f %+11.3f" "$key transition, [string range $corner 0 1]" \
      $signoff $layout [expr {$layout - $signoff}]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses {}
foreach clock {clk reg_clk} {
  lassign [dict get $arrivals [list ss_100C_1v60 signoff $clock all]] count first mean last skew
  if {$last > $insertion_limit} {
    lappend misses [format "%s insertion %.3f ns over %.1f ns" $clock $last $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }
  foreach kind {pins gates trunk} {
    lassign [dict get $slews [list ss_100C_1v60 signoff $clock $kind]] slew at
    if {$slew > $transition_limit} {
      lappend misses [format "%s %s transition %.3f ns over %.1f ns at ss (%s)" $clock $kind $slew $transition_limit $at]
    }
  }
  lassign [dict get $slews [list tt_025C_1v80 signoff $clock pins]] slew at
  if {$slew > $typical_limit} {
    lappend misses [format "%s clock-pin slew %.3f ns over %.3f ns at tt (%s)" $clock $slew $typical_limit $at]
  }
}

# Every spare flop of the database behind clk, and counted with the rest
foreach corner {ss_100C_1v60 tt_025C_1v80} {
  set database [dict get $spare_database $corner]
  set behind [lindex [dict get $arrivals [list $corner signoff clk spare]] 0]
  if {$behind != $database} {
    lappend misses "$behind of $database spare flops of the database behind clk at $corner"
  }
  lassign [spare_inclusion $corner] counted sums
  if {!$counted} {
    lappend misses "clk insertion and skew at $corner leave out spare flops ($sums)"
  }
}

puts $report ""
puts $report "limits on sign-off's parasitics: insertion $insertion_limit ns and skew $skew_limit ns at ss,\
SRAM clock pins and spare flops included; transition $transition_limit ns at every clock, gate and trunk pin at ss;\
slew $typical_limit ns at tt at the register and SRAM clock pins"
if {[llength $misses] == 0} {
  finish PASS
}
finish "FAIL [join $misses {; }]"
