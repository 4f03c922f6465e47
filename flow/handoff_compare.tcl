# ============================================================================
# handoff_compare.tcl: port timing of a model against the flat block
# ============================================================================

# HANDOFF_CORNER and HANDOFF_MODE name the model, COMPARE_REPORT the report.
# The routed netlist is timed flat on the hand-off SPEF, which equals the
# sign-off's, with the derates, case analysis and inner exceptions of the
# mode, and the model is timed in a wrapper of one instance. At the ports
# both see the same clocks, input transitions, loads and port delays of 0 ns
# against the clock edge at the clock pin, without uncertainty, so that the
# slack of each port differs only by what the model gets wrong.
source flow/handoff_corner.tcl

set mode $::env(HANDOFF_MODE)
set top  $::env(DESIGN_TOP)
set model [model_file $mode]
set report [open $::env(COMPARE_REPORT) w]

proc say {line} {
  puts $::report $line
  puts $line
}

# ----------------------------------------------------------------------------
# Ports and clocks of the model
# ----------------------------------------------------------------------------

read_corner_libraries
read_liberty $model
set model_cell [get_lib_cells [file rootname [file tail $model]]/$top]

# Each port against each clock that an arc of the model relates it to
set port_clocks [dict create]
set model_clocks {}
foreach arc_set [$model_cell timing_arc_sets] {
  set to [get_name [$arc_set to]]
  set arc_role [$arc_set role]
  if {[string match "*clock tree path" $arc_role]} {
    lappend model_clocks $to
  } elseif {$arc_role in {"Reg Clk to Q" setup hold recovery removal}} {
    dict set port_clocks $to [get_name [$arc_set from]] 1
  }
}
set model_clocks [lsort -unique $model_clocks]

# ----------------------------------------------------------------------------
# Port constraints of the comparison
# ----------------------------------------------------------------------------

proc neutral_ports {wrapped} {
  foreach clock $::model_clocks {
    set_clock_uncertainty 0 [get_clocks $clock]
  }
  set_input_transition $::input_transition [all_inputs]
  set_load 0.010 [all_outputs]
  # In the wrapper every delay is added, its ports having none. The
  # procedures that the constraints call remember the input pins that had a
  # delay with a reference pin by their address, and once the flat block is
  # unlinked a port of the wrapper can take such an address (reg_wdata[19]
  # on run route-63), where they would refuse a delay that replaces.
  dict for {port clocks} $::port_clocks {
    set add [expr {$wrapped ? "-add_delay" : ""}]
    foreach clock [dict keys $clocks] {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock {*}$add [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock {*}$add [get_ports $port]
      }
      set add -add_delay
    }
  }
}

# Worst slack by port, clock and path delay: the checks of an input against
# the clock that captures it, the clock to output of an output against the
# clock of its port delay. A port delay of one clock is compared against
# the checks of that clock only.
proc port_slacks {} {
  set slacks [dict create]
  dict for {port clocks} $::port_clocks {
    set direction [get_property [get_ports $port] direction]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 4]
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay \
                    -group_path_count 100 -endpoint_path_count 4]
      }
      foreach end $ends {
        set clock [get_name [$end target_clk]]
        if {[get_name [get_property $end startpoint_clock]] ne $clock} {
          continue
        }
        set key [list $port $clock $delay]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

# Every input is driven by a fixed transition in place of the driving cell
# of the constraints, whose delay the flat block would derate.
set input_transition 0.04
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}

# The bounds of the resets name a clock with -to, which the model writer
# leaves out, and the functional model keeps their removal check. These
# exceptions are therefore left out of the flat block too.
proc from_reset {arguments} {
  set at [lsearch -exact $arguments -from]
  if {$at < 0} {
    return 0
  }
  set names [lmap object [lindex $arguments $at+1] {get_full_name $object}]
  return [expr {[llength [lsearch -all -inline -regexp $names {^(rst_n|reg_rst_n)$}]] > 0}]
}
# The timer reads the calling line of a constraint as a list, so each
# command below is passed on through eval.
#
# The shift model leaves scan_en free, and so does the flat block here.
rename set_case_analysis set_case_analysis_of_constraints
proc set_case_analysis {value ports} {
  if {$::mode ne "shift" || [get_full_name $ports] ne "scan_en"} {
    set command [list set_case_analysis_of_constraints $value $ports]
    eval $command
  }
}

rename set_max_delay set_max_delay_of_constraints
proc set_max_delay {args} {
  if {![from_reset $args]} {
    set command [linsert $args 0 set_max_delay_of_constraints]
    eval $command
  }
}
rename set_false_path set_false_path_of_constraints
proc set_false_path {args} {
  if {$::mode ne "func" || ![from_reset $args]} {
    set command [linsert $args 0 set_false_path_of_constraints]
    eval $command
  }
}

read_verilog $handoff_folder/$top.v
link_design $top
read_corner_constraints $mode
read_spef $spef_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set periods [dict create]
foreach clock $model_clocks {
  dict set periods $clock [get_property [get_clocks $clock] period]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

say "corner $kit_corner, mode $mode, model [file tail $model], parasitics [file tail $spef_file]"

foreach port [dict keys $port_clocks] {
  if {[get_property [get_ports $port] direction] eq "input"} {
    unset_input_delay [get_ports $port]
  } else {
    unset_output_delay [get_ports $port]
  }
}
neutral_ports 0
set flat [port_slacks]

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

# Bits of a bus are declared by the bus, as the model has them.
set directions [dict create]
set bus_bits [dict create]
foreach pin [get_lib_pins -of_objects $model_cell] {
  set name [get_name $pin]
  if {$name in {VDD VSS}} {
    continue
  }
  set base $name
  set bit ""
  regexp {^(.+)\[(\d+)\]$} $name -> base bit
  dict set directions $base [get_property $pin direction]
  dict lappend bus_bits $base {*}$bit
}
set wrapper [file rootname $::env(COMPARE_REPORT)]_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${top}_wrapper ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set bits [lsort -integer [dict get $bus_bits $base]]
  set range [expr {[llength $bits] ? "\[[lindex $bits end]:[lindex $bits 0]\] " : ""}]
  puts $channel "  $direction $range$base;"
}
puts $channel "  $top u_block ([join [lmap base [dict keys $directions] {format {.%s(%s)} $base $base}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${top}_wrapper
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
}
neutral_ports 1
set wrapped [port_slacks]
file delete $wrapper

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------

# A positive difference is a model that is optimistic: more slack than the
# flat block has.
say [format "%-16s %-8s %-4s %10s %10s %10s" port clock path flat model difference]
set worst [dict create]
set unmatched {}
foreach key [lsort [dict keys $flat]] {
  lassign $key port clock delay
  if {![dict exists $wrapped $key]} {
    lappend unmatched "$port/$clock/$delay in the flat block only"
    continue
  }
  set difference [expr {[dict get $wrapped $key] - [dict get $flat $key]}]
  say [format "%-16s %-8s %-4s %10.4f %10.4f %10.4f" $port $clock $delay \
         [dict get $flat $key] [dict get $wrapped $key] $difference]
  set kind [expr {[get_property [get_ports $port] direction] eq "input" ? "check" : "clock to output"}]
  foreach {side value} [list high $difference low $difference] {
    set group [list $kind $delay $side]
    if {![dict exists $worst $group] ||
        ($side eq "high" && $value > [lindex [dict get $worst $group] 0]) ||
        ($side eq "low" && $value < [lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $value $port $clock]
    }
  }
}
foreach key [dict keys $wrapped] {
  if {![dict exists $flat $key]} {
    lappend unmatched "[join $key /] in the model only"
  }
}

foreach kind {check "clock to output"} {
  foreach delay {max min} {
    if {![dict exists $worst [list $kind $delay high]]} {
      continue
    }
    lassign [dict get $worst [list $kind $delay high]] high high_port high_clock
    lassign [dict get $worst [list $kind $delay low]] low low_port low_clock
    say [format "summary %s %s: model slack minus flat from %.4f (%s, %s) to %.4f ns (%s, %s)" \
           $kind $delay $low $low_port $low_clock $high $high_port $high_clock]
  }
}
say "unmatched: [expr {[llength $unmatched] ? [join $unmatched {; }] : "none"}]"

# Every port with an arc in the model must have been compared.
set optimistic 0
set compared {}
foreach key [dict keys $flat] {
  if {[dict exists $wrapped $key]} {
    lappend compared [lindex $key 0]
    if {[dict get $wrapped $key] > [dict get $flat $key]} {
      incr optimistic
    }
  }
}
set compared [lsort -unique $compared]
set uncompared 0
foreach port [dict keys $port_clocks] {
  if {$port ni $compared} {
    incr uncompared
  }
}
say "compared: [llength $compared] of [dict size $port_clocks] ports with arcs in the model"
if {$optimistic == 0 && [llength $unmatched] == 0 && [llength $compared] > 0 && $uncompared == 0} {
  say "compare: PASS, no port of the model has more slack than the flat block"
} else {
  say "compare: FAIL, $optimistic of [dict size $flat] port figures with more slack in the model,\
[llength $unmatched] unmatched, $uncompared ports not compared"
}
close $report
