# ============================================================================
# spoil_clock_figures.tcl: clock figures without their spare flops
# ============================================================================

# Arguments: the fault, the figures of one corner (flow/report_clock.tcl)
# and the copy to write. The fault section drops the spare flop count and
# every spare line, left_out gives the clk figures of all pins the values
# of the pins other than spare flops, as if the spares were no sinks, and
# off_tree counts one spare flop more in the database than behind clk.
lassign $argv fault input output
if {[llength $argv] != 3 || $fault ni {section left_out off_tree}} {
  puts stderr "usage: tclsh flow/spoil_clock_figures.tcl section|left_out|off_tree FIGURES COPY"
  exit 2
}

set channel [open $input]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Figures of the other pins by extraction
set others [dict create]
foreach line $lines {
  if {[regexp {^arrivals (\S+) clk others (.*)$} $line -> source figures]} {
    dict set others $source $figures
  }
}

set spoiled {}
set changed 0
foreach line $lines {
  switch -- $fault {
    section {
      if {[regexp {^(spares database |arrivals \S+ clk (spare|others) |slews \S+ clk spare |spare )} $line]} {
        incr changed
        continue
      }
    }
    left_out {
      if {[regexp {^arrivals (\S+) clk all } $line -> source] && [dict exists $others $source]} {
        set line "arrivals $source clk all [dict get $others $source]"
        incr changed
      }
    }
    off_tree {
      if {[regexp {^spares database (\d+)$} $line -> count]} {
        set line "spares database [expr {$count + 1}]"
        incr changed
      }
    }
  }
  lappend spoiled $line
}

if {$changed == 0} {
  puts stderr "spoil clock figures: nothing to spoil by $fault in $input"
  exit 1
}
set channel [open $output w]
puts $channel [join $spoiled \n]
close $channel
puts "spoil clock figures: $fault, $changed of [llength $lines] lines of [file tail $input] changed"
