# ============================================================================
# handoff_timing.tcl: Liberty model of one mode at one corner
# ============================================================================

source flow/setup.tcl
source flow/handoff_corner.tcl

set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "handoff: unknown mode '$mode' (func or shift)"
}

read_db $::env(RESULTS)/6_final.odb
read_corner_libraries
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A timing model can count the driving cell of a clock port into every arc,
# and the top drives that port from its own tree. While the constraints are
# read, set_driving_cell therefore skips the ports on which a clock is
# defined and applies to every other input.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set_driving_cell_of_constraints {*}[lrange $args 0 end-1] $ports
}

# The model writer leaves the derates out of the clock to output and clock
# tree arcs, so the design-wide derates are kept for the model's tables.
set design_derates [dict create]
rename set_timing_derate set_timing_derate_of_constraints
proc set_timing_derate {args} {
  if {[string is double -strict [lindex $args end]]} {
    set kind [lsearch -inline -regexp $args {^-(cell|net)_delay$}]
    set side [lsearch -inline -regexp $args {^-(early|late)$}]
    if {$kind ne "" && $side ne ""} {
      dict set ::design_derates "$kind $side" [lindex $args end]
    }
  }
  set_timing_derate_of_constraints {*}$args
}

read_corner_constraints $mode
layout_hook handoff_timing

# In the functional mode the resets keep their removal check in the model,
# which the chip times. Their bounds to the clocks name a clock with -to,
# which the model writer leaves out, so that recovery becomes an ordinary
# single-cycle check. In the shift mode the resets stay high and still, and
# reach data pins of the register port through the synchronizer bypass, so
# the model keeps them as the constraints have them, with setup arcs only.
set reset_ports [get_ports {rst_n reg_rst_n}]
if {$mode eq "func"} {
  unset_path_exceptions -hold -from $reset_ports
}

# The shift model leaves scan_en free, so that it carries the setup and hold
# arcs of scan_en, which the chip needs to switch between shift and capture.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

foreach key {"-cell_delay -early" "-net_delay -early" "-cell_delay -late" "-net_delay -late"} {
  if {![dict exists $design_derates $key]} {
    error "handoff: the constraints set no derate $key"
  }
}
set early_derate [tcl::mathfunc::min [dict get $design_derates "-cell_delay -early"] \
                                     [dict get $design_derates "-net_delay -early"]]
set late_derate  [tcl::mathfunc::max [dict get $design_derates "-cell_delay -late"] \
                                     [dict get $design_derates "-net_delay -late"]]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model [model_file $mode]
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $::env(DESIGN_TOP) $model

# ----------------------------------------------------------------------------
# Recovery and removal of the resets
# ----------------------------------------------------------------------------

# The model writer gives recovery and removal as setup and hold arcs. Every
# path from a reset port must end on a recovery or removal check, so that
# these arcs of the reset pins can be named as such. The hold exception is
# put back afterwards, as the constraints have it.
if {$mode eq "func"} {
  set_input_delay 0 -clock clk $reset_ports
  set_input_delay 0 -clock reg_clk -add_delay $reset_ports
  foreach {delay check} {max recovery min removal} {
    set ends [find_timing_paths -from $reset_ports -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    set others [lsearch -all -inline -not -exact [lmap end $ends {$end check_role}] $check]
    if {[llength $ends] == 0 || [llength $others] > 0} {
      error "handoff: [llength $ends] paths from the resets, [llength $others] of them not ending on a $check check"
    }
    puts "handoff: [llength $ends] $check checks from the resets"
  }
  set_false_path -hold -from $reset_ports
}

# ----------------------------------------------------------------------------
# Model tables
# ----------------------------------------------------------------------------

# Clock to output and clock tree delays take the early derate in their early
# groups (those with an sdf_cond, and min_clock_tree_path) and the late one
# in the others. Both are scaled whole, cells and wires alike. Transitions
# stay as written.
#
# Against the flat block on the same parasitics (flow/handoff_compare.tcl)
# the checks came out up to 1.1 ps short on release 1.0's tree (scan_en at
# the slow corner) and up to 3.0 ps short on release 1.1's (hold of
# scan_in[2] at the fast corner), which table interpolation explains. On
# release 1.4's base (run signoff-14) the shift model's setup of rst_n
# against reg_clk came out 7.0 ps short at the slow corner, by the same
# amount at input transitions from 0.01 to 0.08 ns, so not by
# interpolation. In the flat block the net derates of that path's data and
# clock wires are worth 5.5 ps of it; other inputs, whose net derates are
# worth up to 24 ps, came out within 1 ps, so the model writer does not
# leave them out in general, and the cause was not found. Every check
# therefore grows by 10 ps, and every clock to output moves 5 ps towards the
# pessimistic side.
set margin 0.005
set check_margin 0.010
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

set note "flow/handoff_timing.tcl scaled the clock to output and clock tree delays by the derates\
$early_derate (early) and $late_derate (late), widened checks by $check_margin ns and clock to output by\
$margin ns"
if {$mode eq "func"} {
  append note " and named the checks of rst_n and reg_rst_n recovery and removal"
}
set edited [list [lindex $lines 0] "/* $note. */"]
set counts [dict create]
set pin ""
set in_timing 0
set timing_type ""
set early 0
set table ""
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set in_timing 0
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set in_timing 1
    set timing_type ""
    set early 0
    set tables 0
  } elseif {!$in_timing} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    if {$mode eq "func" && $pin in {rst_n reg_rst_n}} {
      if {[regsub {^(setup|hold)_} $timing_type {} edge]} {
        set check [expr {[string match setup* $timing_type] ? "recovery" : "removal"}]
        set line [string map [list $timing_type ${check}_$edge] $line]
        dict incr counts "$pin $check"
      }
    }
    if {$timing_type eq "min_clock_tree_path"} {
      set early 1
    }
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    if {$tables} {
      error "handoff: an sdf_cond after the tables of its group in pin $pin"
    }
    set early 1
  } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
    if {$timing_type eq ""} {
      error "handoff: a table ahead of its timing type in pin $pin"
    }
    set tables 1
  } elseif {[regexp {^\s*\}} $line]} {
    set table ""
  }
  set factor ""
  if {$table in {cell_rise cell_fall} && $timing_type in {rising_edge falling_edge}} {
    set factor [expr {$early ? $early_derate : $late_derate}]
    set offset [expr {$early ? -$margin : $margin}]
    set kind [expr {$early ? "early" : "late"}]
  } elseif {$table in {cell_rise cell_fall} && $timing_type in {min_clock_tree_path max_clock_tree_path}} {
    set factor [expr {$early ? $early_derate : $late_derate}]
    set offset 0
    set kind "clock tree"
  } elseif {$table in {rise_constraint fall_constraint} &&
            [regexp {^(setup|hold|recovery|removal)_} $timing_type]} {
    set factor 1
    set offset $check_margin
    set kind check
  }
  if {$factor ne "" && [regexp {"[^"]*"} $line]} {
    dict incr counts "$kind rows"
    set scaled {}
    foreach {quoted} [regexp -all -inline {"[^"]*"} $line] {
      set numbers [lmap number [split [string trim $quoted \"] ,] {
        format %.5f [expr {$number * $factor + $offset}]
      }]
      lappend scaled $quoted "\"[join $numbers ,]\""
    }
    set line [string map $scaled $line]
  }
  lappend edited $line
}

if {$mode eq "func"} {
  foreach pin {rst_n reg_rst_n} {
    foreach check {recovery removal} {
      if {![dict exists $counts "$pin $check"]} {
        error "handoff: the model of $mode has no $check arc on $pin"
      }
    }
  }
}
foreach kind {early late "clock tree" check} {
  if {![dict exists $counts "$kind rows"]} {
    error "handoff: no $kind rows in the model of $mode"
  }
}

set channel [open $model w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "handoff: model of $mode, [join [lmap {key count} $counts {format "%s %d" $key $count}] {, }]"
