# ============================================================================
# report_common_clock.tcl: common clock point of the worst paths
# ============================================================================

# HANDOFF_CORNER and COMMON_CLOCK_CHECK name the corner and the check (slow
# and setup, or fast and hold). The worst paths between registers and SRAMs
# of one clock are timed in the functional mode on sign-off's parasitics.
source flow/setup.tcl
source flow/handoff_corner.tcl

set stage [expr {[info exists ::env(COMMON_CLOCK_STAGE)] ? $::env(COMMON_CLOCK_STAGE) : "6_final"}]
set check $::env(COMMON_CLOCK_CHECK)
set path_count [expr {[info exists ::env(COMMON_CLOCK_PATHS)] ? $::env(COMMON_CLOCK_PATHS) : 1000}]
set report_path [report_file ${stage}_common_clock_$check.txt]
file delete -force $report_path

# A run that cannot finish leaves its reason as the verdict.
proc give_up {message} {
  set report [open $::report_path w]
  puts $report "common clock: FAIL (not run: $message)"
  close $report
  puts stderr "common clock: FAIL (not run: $message)"
  exit 1
}

if {$check ni {setup hold}} {
  give_up "unknown check '$check' (setup or hold)"
}
if {![string is integer -strict $path_count] || $path_count <= 0} {
  give_up "path count '$path_count' is not a positive number"
}
foreach path [list $::env(RESULTS)/$stage.odb $cell_library $::env(SRAM_LIB_SIGNOFF) $spef_file] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

read_db $::env(RESULTS)/$stage.odb
foreach port {clk reg_clk} {
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
    give_up "no clock port $port in $stage.odb"
  }
}
read_corner_libraries

# The design-wide cell delay derates of the constraints, as read
set derates [dict create]
rename set_timing_derate set_timing_derate_of_constraints
proc set_timing_derate {args} {
  if {[string is double -strict [lindex $args end]] && "-cell_delay" in $args} {
    foreach side {early late} {
      if {"-$side" in $args} {
        dict set ::derates $side [lindex $args end]
      }
    }
  }
  set_timing_derate_of_constraints {*}$args
}
read_corner_constraints func
rename set_timing_derate ""
rename set_timing_derate_of_constraints set_timing_derate
foreach side {early late} {
  if {![dict exists $derates $side]} {
    give_up "the constraints set no design-wide $side cell delay derate"
  }
}

read_spef $spef_file
layout_hook report_common_clock

# ----------------------------------------------------------------------------
# Levels of the clock trees
# ----------------------------------------------------------------------------

# Each cell of a clock network gets its depth in cells from the port and its
# level. The flow names the levels of its own tree by instance, and so did
# release 1.0 above the builder's trees, whose cells carry their level in
# the tree after clkbuf_. A cell that drives clock pins directly is a leaf,
# and any other is named by its depth.
set depths [dict create]
set levels [dict create]
set masters [dict create]
foreach port {clk reg_clk} {
  set nets [clock_network_nets $port]
  if {[llength $nets] <= 2} {
    give_up "no clock tree behind $port"
  }
  foreach {net kind} $nets {
    set above 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [string map {\\ ""} [[$iterm getInst] getName]]
        set above [dict get $depths $driver]
        if {$kind eq "leaf"} {
          dict set levels $driver leaf
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] ||
          ([$master isSequential] && ![string match "*lclkp*" [$master getName]])} {
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      dict set depths $name [expr {$above + 1}]
      dict set masters $name [$master getName]
    }
  }
}
dict for {name depth} $depths {
  if {[regexp {^(reg_)?clk_(root|hub|first|second|third|tap|leaf|region|delay)(_|\d|$)} $name -> reg level]} {
    dict set levels $name [expr {$level eq "delay" ? "balance" : $level}]
  } elseif {[dict exists $levels $name]} {
    continue
  } elseif {[string match "*lclkp*" [dict get $masters $name]]} {
    dict set levels $name gate
  } elseif {[regexp {^clkbuf_(\d+)_} $name -> level]} {
    dict set levels $name "tree $level"
  } else {
    dict set levels $name "depth $depth"
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Paths that start or end at a port have no launch or capture clock path in
# the block, and paths between the two clocks are bounded without clock
# latency, so only paths within one clock are kept. Recovery, removal and
# gating checks are left out.
set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] \
            -to [all_registers -data_pins] -group_path_count [expr {3 * $path_count}] \
            -endpoint_path_count 1 -sort_by_slack]

# Launch edge at the clock pin of each cell and output, from its library
proc launch_edge {pin output} {
  set port [get_property $pin liberty_port]
  set cell [get_property $port lib_cell]
  set key [list [get_full_name $cell] [get_name $port] [get_name [get_property $output liberty_port]]]
  if {![dict exists $::launch_edges $key]} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q" && [get_name [$arc_set from]] eq [lindex $key 1] &&
          [get_name [$arc_set to]] eq [lindex $key 2]} {
        dict set ::launch_edges $key [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    if {![dict exists $::launch_edges $key]} {
      give_up "no clock to output arc from [get_full_name $pin] to [get_full_name $output]"
    }
  }
  return [dict get $::launch_edges $key]
}
set launch_edges [dict create]

# Each kept path: slack, launch and capture clock pins from the port, the
# edge at each clock pin and the index of the last shared pin.
set paths {}
set left_out [dict create]
foreach end $ends {
  set role [$end check_role]
  if {$role ne $check} {
    dict incr left_out "$role checks"
    continue
  }
  set launch_clock [get_name [$end source_clk]]
  set capture_clock [get_name [$end target_clk]]
  if {$launch_clock ne $capture_clock} {
    dict incr left_out "paths between clocks"
    continue
  }

  set start [get_full_name [get_property $end startpoint]]
  set launch [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
  set at [lsearch -exact $launch $start]
  if {$at < 2 || [lindex $launch 0] ne $launch_clock} {
    give_up "launch clock path of the path to [get_full_name [$end pin]] not understood"
  }
  set launch [lrange $launch 0 $at-1]
  set capture [lreverse [lmap pin [[$end target_clk_path] pins] {get_full_name $pin}]]
  if {[lindex $capture 0] ne $capture_clock ||
      [lindex $capture end] ne [get_full_name [get_property $end endpoint_clock_pin]]} {
    give_up "capture clock path of the path to [get_full_name [$end pin]] not understood"
  }

  set shared 0
  while {$shared + 1 < min([llength $launch], [llength $capture]) &&
         [lindex $launch $shared+1] eq [lindex $capture $shared+1]} {
    incr shared
  }
  lappend paths [list [expr {[$end slack] * 1e9}] $launch_clock $launch $capture $shared \
                   [launch_edge [get_pins [lindex $launch end]] [get_pins $start]] \
                   [string map {^ rise v fall} [[$end target_clk_path] edge]]]
  if {[llength $paths] == $path_count} {
    break
  }
}
if {[llength $paths] == 0} {
  give_up "no $check path between registers of one clock"
}
if {[llength $paths] < $path_count} {
  give_up "only [llength $paths] of $path_count $check paths between registers of one clock"
}

# ----------------------------------------------------------------------------
# Unshared clock path of each path
# ----------------------------------------------------------------------------

# The lengths below the common point are the tree's own, so the derates are
# removed once the paths are found. The edge at the common point follows
# from the edge at the clock pin and the inverting cells in between.
unset_timing_derate

proc inverts {pin} {
  set port [get_property [get_pins $pin] liberty_port]
  return [string match "!*" [get_property $port function]]
}

proc arrival {pin edge side} {
  set object [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
  set value [get_property $object arrival_${side}_$edge]
  if {![string is double -strict $value]} {
    give_up "no $side arrival of the $edge edge at $pin"
  }
  return $value
}

# Length of a clock path below pin index common, from the edge at its end
proc unshared {pins common edge side} {
  set last [lindex $pins end]
  set end_arrival [arrival $last $edge $side]
  for {set index [expr {[llength $pins] - 1}]} {$index > $common} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property [get_pins $pin] direction] eq "output" && [inverts $pin]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
  }
  return [expr {$end_arrival - [arrival [lindex $pins $common] $edge $side]}]
}

lassign [expr {$check eq "setup" ? {max min} : {min max}}] launch_side capture_side
set rows [dict create]
set slacks {}
foreach entry $paths {
  lassign $entry slack clock launch capture shared launch_edge capture_edge
  lappend slacks $slack

  # The common point is the cell whose output is the last shared pin or
  # drives it, or the port where the paths share no cell.
  set common $shared
  while {$common > 0 && [get_property [get_pins [lindex $launch $common]] direction] ne "output"} {
    incr common -1
  }
  if {$common == 0} {
    set level port
    set depth 0
  } else {
    regexp {^(.*)/[^/]+$} [lindex $launch $common] -> cell
    if {![dict exists $levels $cell]} {
      give_up "common point $cell of a $clock path is not on the clock network"
    }
    set level [dict get $levels $cell]
    set depth [dict get $depths $cell]
  }

  set launch_length  [unshared $launch $common $launch_edge $launch_side]
  set capture_length [unshared $capture $common $capture_edge $capture_side]
  dict lappend rows [list $clock $level] [list $depth $launch_length $capture_length $slack]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set late  [dict get $derates late]
set early [dict get $derates early]
set report [open $report_path w]
puts $report "Common clock point of the worst $path_count $check paths, $stage, $kit_corner, functional mode"
puts $report "Paths between registers and SRAMs of one clock, clocks propagated, parasitics [file tail $spef_file]"
puts $report "Unshared clock path: delay from the common point to the clock pin, derates left out"
puts $report [format "OCV and aging cost: mean of launch and capture unshared path x (late %s - early %s)" $late $early]
puts $report ""
puts $report [format "%-8s %-10s %6s %6s %9s %9s %9s %9s %9s %9s" clock level depth paths \
  "launch" "launch" "capture" "capture" "cost" "slack"]
puts $report [format "%-8s %-10s %6s %6s %9s %9s %9s %9s %9s %9s" "" "" "" "" \
  "mean ns" "worst ns" "mean ns" "worst ns" "mean ns" "worst ns"]

# Rows from the port down, by clock
set ranks {port root hub region balance gate first second third tree depth tap leaf}
set order {}
foreach key [dict keys $rows] {
  lassign [lindex $key 1] word number
  lappend order [list $key [lsearch $ranks $word] [expr {$number eq "" ? 0 : $number}]]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -index 1 $order]
foreach item [lsort -index {0 0} $order] {
  set key [lindex $item 0]
  set entries [dict get $rows $key]
  set count [llength $entries]
  set depth [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double($count)}]
  set launch_lengths  [lmap entry $entries {lindex $entry 1}]
  set capture_lengths [lmap entry $entries {lindex $entry 2}]
  set costs [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0 * ($late - $early)}}]
  puts $report [format "%-8s %-10s %6.1f %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$key $depth $count \
    [expr {[tcl::mathop::+ {*}$launch_lengths] / $count}] [tcl::mathfunc::max {*}$launch_lengths] \
    [expr {[tcl::mathop::+ {*}$capture_lengths] / $count}] [tcl::mathfunc::max {*}$capture_lengths] \
    [expr {[tcl::mathop::+ {*}$costs] / $count}] [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 3}]]]
}

puts $report ""
puts $report [format "paths: %d, slack %.3f to %.3f ns" [llength $paths] \
  [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
set skipped [lmap {reason count} $left_out {format "%s %d" $reason $count}]
puts $report "left out among them: [expr {[llength $skipped] ? [join $skipped {, }] : "none"}]"
puts $report "common clock: done, [llength $paths] $check paths at $kit_corner"
close $report
