# ============================================================================
# report_trunk_loads.tcl: extracted load and transition of clock trunks
# ============================================================================

source flow/setup.tcl

set stage [expr {[info exists ::env(TRUNK_LOADS_STAGE)] ? $::env(TRUNK_LOADS_STAGE) : "6_final"}]
set loads_path [expr {[info exists ::env(TRUNK_LOADS)] ? $::env(TRUNK_LOADS) : [report_file ${stage}_trunk_loads.txt]}]
set signoff_spef $::env(TRUNK_SPEF)
set layout_rules $::env(PLATFORM)/rcx_patterns.rules
file delete -force $loads_path

# A run that cannot finish leaves a line that the trunk report cannot parse.
proc give_up {message} {
  set loads [open $::loads_path w]
  puts $loads "trunk loads: FAIL (not run: $message)"
  close $loads
  puts stderr "trunk loads: FAIL (not run: $message)"
  exit 1
}

foreach path [list $::env(RESULTS)/$stage.odb $::env(LIB_SLOW) $::env(SRAM_LIB_SIGNOFF) \
                $signoff_spef $layout_rules] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Routed design at the slow corner
# ----------------------------------------------------------------------------

# The slow corner alone, as the hand-off times it: graded cells and the
# SRAM's sign-off view, functional mode, clocks propagated.
read_db $::env(RESULTS)/$stage.odb
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SIGNOFF)
set ::clock_tree_built 1

# The driving cell that the constraints give each port is kept, so that the
# net behind a clock port can be judged against that cell.
set port_drivers [dict create]
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
  set option [lsearch -exact $args -lib_cell]
  if {$option >= 0} {
    foreach port [lindex $args end] {
      dict set ::port_drivers [get_full_name $port] [lindex $args $option+1]
    }
  }
  set_driving_cell_of_constraints {*}$args
}
read_constraints func
rename set_driving_cell ""
rename set_driving_cell_of_constraints set_driving_cell

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

set trunk_nets {}
foreach port {clk reg_clk} {
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
    give_up "no clock port $port in $stage.odb"
  }
  foreach {net kind} [clock_network_nets $port] {
    if {$kind eq "trunk"} {
      lappend trunk_nets $port $net
    }
  }
}
if {[llength $trunk_nets] == 0} {
  give_up "no trunk net in $stage.odb"
}

# ----------------------------------------------------------------------------
# Load and transitions of each trunk net
# ----------------------------------------------------------------------------

proc worst_slew {object} {
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    give_up "no transition at [get_full_name $object] ('$rise', '$fall')"
  }
  return [expr {max($rise, $fall)}]
}

# {driver cell loads total wire driver_slew load_slew} of every trunk net,
# on the parasitics that the timer holds. A routed net without wire
# capacitance was not annotated, and its pins alone would pass as its load.
proc trunk_figures {extraction} {
  set scene [sta::cmd_scene]
  set figures [dict create]
  foreach {port net} $::trunk_nets {
    set name [$net getName]
    set driver ""
    set driver_slew 0.0
    set load_slew 0.0
    set loads 0
    foreach bterm [$net getBTerms] {
      set sta_port [get_ports [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver port:[$bterm getName]
        set cell [expr {[dict exists $::port_drivers [$bterm getName]] ? \
                          [dict get $::port_drivers [$bterm getName]] : "none"}]
        set driver_slew [worst_slew $sta_port]
      } else {
        incr loads
        set load_slew [expr {max($load_slew, [worst_slew $sta_port])}]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set sta_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver [$inst getName]
        set cell [[$inst getMaster] getName]
        set driver_slew [worst_slew $sta_pin]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        set load_slew [expr {max($load_slew, [worst_slew $sta_pin])}]
      }
    }
    if {$driver eq ""} {
      give_up "trunk net $name has no driver"
    }

    # The timer gives farads.
    set sta_net [get_nets $name]
    set total [expr {[sta::Net_capacitance $sta_net $scene max] * 1e12}]
    set wire  [expr {[sta::Net_wire_capacitance $sta_net $scene max] * 1e12}]
    if {$wire <= 0.0} {
      give_up "trunk net $name has no wire in the $extraction parasitics"
    }
    dict set figures $name [list $driver $cell $loads $total $wire $driver_slew $load_slew]
  }
  return $figures
}

# ----------------------------------------------------------------------------
# Layout tool's extraction
# ----------------------------------------------------------------------------

# The rules and via resistances with which the flow repairs the routed
# design, for comparison. The timer sees the extraction only once it is
# read back as SPEF.
extract_parasitics -ext_model_file $layout_rules
set layout_spef [report_file ${stage}_trunk_loads_layout.spef]
write_spef $layout_spef
read_spef $layout_spef
file delete $layout_spef
set layout_figures [trunk_figures layout]

# ----------------------------------------------------------------------------
# Sign-off's extraction
# ----------------------------------------------------------------------------

# The hand-off's SPEF of the max RC corner, extracted from the routed DEF as
# sign-off extracts. Reading it replaces the layout tool's parasitics.
read_spef $signoff_spef
set signoff_figures [trunk_figures signoff]

# ----------------------------------------------------------------------------
# Loads file
# ----------------------------------------------------------------------------

# Written under another name and renamed at the end, so that a run cut short
# leaves no file that looks whole.
set loads [open $loads_path.tmp w]
puts $loads "# Clock trunk loads of $stage, written by flow/report_trunk_loads.tcl"
puts $loads "# [file tail $::env(LIB_SLOW)], [file tail $::env(SRAM_LIB_SIGNOFF)], functional mode, clocks propagated"
puts $loads "# Parasitics of sign-off from [file tail $signoff_spef] (rules.openrcx.sky130A.max.calibre"
puts $loads "# and the kit's contact resistances), and of the layout tool from its own extraction"
puts $loads "# with [file tail $layout_rules] and the database's via resistances (columns layout)."
puts $loads "# Loads are wire and pin capacitance in pF. Transitions are the timer's, the worst"
puts $loads "# of rise and fall in ns, at the driver output and at any load pin. The timer"
puts $loads "# derates delays, not transitions, and set_max_transition is only a limit, so"
puts $loads "# neither changes them. A port's cell is the driving cell of the constraints."
puts $loads [format "# %-6s %-32s %-32s %-30s %5s %9s %9s %8s %8s %9s %9s %8s %8s" \
  clock net driver cell loads "total pF" "wire pF" "drv ns" "load ns" \
  "layout pF" "wire pF" "drv ns" "load ns"]
foreach {port net} $trunk_nets {
  set name [$net getName]
  lassign [dict get $signoff_figures $name] driver cell count total wire driver_slew load_slew
  lassign [dict get $layout_figures $name] - - - layout_total layout_wire layout_driver layout_load
  puts $loads [format "%-8s %-32s %-32s %-30s %5d %9.4f %9.4f %8.3f %8.3f %9.4f %9.4f %8.3f %8.3f" \
    $port $name $driver $cell $count $total $wire $driver_slew $load_slew \
    $layout_total $layout_wire $layout_driver $layout_load]
}
close $loads
file rename -force $loads_path.tmp $loads_path
puts "trunk loads: [dict size $signoff_figures] trunk nets written to $loads_path"
