# ============================================================================
# check_reset_crossing.tcl: asynchronous resets into foreign data pins
# ============================================================================

# CROSSING_NETLIST names the netlist and CROSSING_REPORT the report. A reset
# asserts asynchronously, so it must reach no data pin of a register that it
# does not also clear or set at once. Each reset is traced forward through
# combinational cells to the pins of registers and SRAMs, in the functional
# mode (test_mode and scan_en held at 0). Every data or clock pin reached, a
# clock gate enable and an SRAM input included, whose register has no set or
# clear pin reached by the same reset is a finding, and any finding fails the
# run. A netlist that cannot be judged fails it too, with a verdict of NOT RUN.
# A register listed below as the sampling point of a reset is no finding, as
# long as it is the only register whose data that reset reaches. A listed
# point that the reset does not reach fails the run.
#
# Limits. The trace is structural: a path that other inputs hold off in every
# functional state is still a finding, and a path that only the test mode
# opens is not seen. A set or clear pin counts as driven by every reset that
# reaches it through logic, whatever else that logic takes. Only the reset
# ports and the outputs of reset synchronizers (a chain of at least two
# registers cleared by a reset port, the first loading a constant) are
# traced, so a reset made by other logic is not. Release timing, recovery
# and removal are not judged here.

source flow/setup.tcl

set report [open $::env(CROSSING_REPORT) w]

proc stop {reason} {
  set line "reset crossing: NOT RUN, $reason"
  puts $::report $line
  close $::report
  puts $line
  exit 2
}

# ----------------------------------------------------------------------------
# Netlist in the functional mode
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_libraries
if {![file readable $::env(CROSSING_NETLIST)]} {
  stop "no netlist $::env(CROSSING_NETLIST)"
}
if {[catch {read_verilog $::env(CROSSING_NETLIST)} message] || \
    [catch {link_design $::env(DESIGN_TOP)} message]} {
  stop "the netlist does not link: $message"
}

# Taps and fillers have neither pins nor a timing view.
set unmapped {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $cell]] > 0} {
    lappend unmapped [get_full_name $cell]
  }
}
if {[llength $unmapped] > 0} {
  stop "[llength $unmapped] cells without a timing view, first [lindex $unmapped 0]"
}

set flops  [get_cells -quiet -hierarchical -filter "is_sequential == 1" *]
set macros [get_cells -quiet -hierarchical -filter "is_memory == 1" *]
if {[llength $flops] == 0} {
  stop "no registers in the netlist"
}

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Sampling points
# ----------------------------------------------------------------------------

# Register, reset (the synchronizer's output net), reason
set sampling_points {
  {u_reg_port.reg_ack_q* u_rst_core_reg.sync2_q
   "no acknowledge may rise while rst_n is asserted, so the register port's acknowledge samples the core reset on reg_clk at once; the rest of the handshake follows reg_ack_q one edge later, and either resolution of it is an outcome of the interface, section 10"}
}
set sampled [dict create]

# ----------------------------------------------------------------------------
# Kinds of pins
# ----------------------------------------------------------------------------

# A register pin with a set or clear arc to an output is a reset pin, a
# clock pin is a clock, and every other input is a data pin. A trace may
# end inside the logic only where a constant holds the cell's output.
set pin_kinds [dict create]

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  if {![get_property $cell is_memory] && ![get_property $cell is_sequential]} {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] ne "wire" && ![$edge is_disabled_constant]} {
        return open
      }
    }
    return constant
  }
  set key "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
  if {[dict exists $::pin_kinds $key]} {
    return [dict get $::pin_kinds $key]
  }
  set clock [get_property [get_property $pin liberty_port] is_register_clock]
  if {[get_property $cell is_memory]} {
    set kind [expr {$clock ? "clock" : "macro"}]
  } else {
    set kind [expr {$clock ? "clock" : "data"}]
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Set/Clr"} {
        set kind reset
      }
    }
  }
  dict set ::pin_kinds $key $kind
  return $kind
}

# Pins that a reset source reaches through combinational cells
proc reached {source} {
  set pins {}
  foreach pin [get_fanout -from $source -trace_arcs enabled -endpoints_only] {
    if {$pin ne $source} {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports of the specification, and any other input that clears or
# sets a register
set ports {}
foreach name {rst_n reg_rst_n} {
  if {[llength [get_ports -quiet $name]] == 0} {
    stop "no port $name"
  }
  lappend ports $name
}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in $ports} {
    continue
  }
  foreach pin [reached $port] {
    if {[pin_kind $pin] eq "reset"} {
      lappend ports $name
      break
    }
  }
}

# A synchronizer is a chain of registers cleared by one reset port, the
# first loading a tie cell's constant and each other one loading the
# register before it alone. Its last register's output is a reset of its own.
set resets {}
foreach name $ports {
  set stages {}
  foreach pin [reached [get_ports $name]] {
    if {[pin_kind $pin] eq "reset"} {
      lappend stages [get_property $pin instance]
    }
  }
  if {[llength $stages] == 0} {
    stop "$name clears or sets no register"
  }
  dict set resets $name [list $name "port" [get_ports $name]]

  set before [dict create]
  foreach stage $stages {
    set sources {}
    foreach pin [get_pins -of_objects $stage -filter "direction == input"] {
      if {[pin_kind $pin] ne "data"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[get_property [get_property $driver liberty_port] function] in {0 1}} {
          lappend sources tie
        }
      }
      foreach start [get_fanin -to $pin -trace_arcs enabled -startpoints_only] {
        if {$start ne $pin} {
          lappend sources [expr {[get_property $start is_port] ? "" : [get_property $start instance]}]
        }
      }
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] == 1 && ($sources eq "tie" || $sources in $stages)} {
      dict set before $stage $sources
    }
  }
  set synchronizers 0
  foreach stage [dict keys $before] {
    if {$stage in [dict values $before]} {
      continue
    }
    set length 1
    set first $stage
    while {[dict exists $before $first] && [dict get $before $first] ne "tie" && $length <= [llength $stages]} {
      set first [dict get $before $first]
      incr length
    }
    if {$length < 2 || ![dict exists $before $first] || [dict get $before $first] ne "tie"} {
      continue
    }
    set output [lindex [get_pins -of_objects $stage -filter "direction == output"] 0]
    set clocks {}
    foreach pin [get_pins -of_objects $stage] {
      if {[pin_kind $pin] ne "clock"} {
        continue
      }
      foreach source [get_fanin -to [get_nets -of_objects $pin] -trace_arcs enabled] {
        if {[get_property $source is_port]} {
          lappend clocks [get_full_name $source]
        }
      }
    }
    set reset [get_full_name [get_nets -of_objects $output]]
    dict set resets $reset [list $reset "synchronizer of $name on [join [lsort -unique $clocks] {, }]" $output]
    incr synchronizers
  }
  if {$synchronizers == 0} {
    stop "no reset synchronizer found on $name"
  }
}

# ----------------------------------------------------------------------------
# Pins reached
# ----------------------------------------------------------------------------

set reset_pins [dict create]
set data_pins  [dict create]
set instances  [dict create]
foreach reset [dict keys $resets] {
  lassign [dict get $resets $reset] name origin source
  set pins [reached $source]
  if {[llength $pins] == 0} {
    stop "$name ($origin) reaches no pin"
  }
  set counts [dict create reset 0 data 0 macro 0 clock 0 port 0 constant 0]
  foreach pin $pins {
    set kind [pin_kind $pin]
    if {$kind eq "open"} {
      stop "the trace of $name ends at [get_full_name $pin], which no constant holds"
    }
    dict incr counts $kind
    if {$kind in {port constant}} {
      continue
    }
    set instance [get_property $pin instance]
    set cell [get_full_name $instance]
    dict set instances $cell $instance
    set entry [list [get_property $pin lib_pin_name] $reset]
    if {$kind eq "reset"} {
      dict lappend reset_pins $cell $entry
    } else {
      dict lappend data_pins $cell $entry
    }
  }
  set line [format "reset %s (%s): %d pins reached, %d set or clear, %d data, %d SRAM inputs,\
                    %d clock, %d output ports, %d held by a constant" $name $origin [llength $pins] \
              [dict get $counts reset] [dict get $counts data] [dict get $counts macro] \
              [dict get $counts clock] [dict get $counts port] [dict get $counts constant]]
  puts $report $line
  puts $line
}

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------

set findings 0
set held 0
foreach cell [lsort -dictionary [dict keys $data_pins]] {
  set own {}
  set own_pins {}
  set instance [dict get $instances $cell]
  foreach pin [get_pins -of_objects $instance] {
    if {[pin_kind $pin] ne "reset"} {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    set drivers {}
    if {[dict exists $reset_pins $cell]} {
      foreach entry [dict get $reset_pins $cell] {
        lassign $entry reached_pin reset
        if {$reached_pin eq $pin_name} {
          lappend drivers $reset
        }
      }
    }
    if {[llength $drivers] == 0} {
      lappend own_pins "$pin_name from [get_full_name [get_nets -of_objects $pin]], no reset"
    } else {
      lappend own_pins "$pin_name from [join [lsort -unique $drivers] {, }]"
    }
    lappend own {*}$drivers
  }

  set foreign [dict create]
  foreach entry [dict get $data_pins $cell] {
    lassign $entry pin_name reset
    if {$reset ni $own} {
      dict lappend foreign $reset $pin_name
    }
  }
  foreach point $sampling_points {
    lassign $point pattern point_reset reason
    if {[dict exists $foreign $point_reset] && [string match $pattern $cell]} {
      dict lappend sampled $point_reset $cell
      set line "SAMPLED $cell: [join [lsort -dictionary -unique [dict get $foreign $point_reset]] { }]\
                from $point_reset ($reason)"
      puts $report $line
      puts $line
      dict unset foreign $point_reset
    }
  }
  if {[dict size $foreign] == 0} {
    incr held
    continue
  }
  set reached_by {}
  dict for {reset pin_names} $foreign {
    lappend reached_by "[join [lsort -dictionary -unique $pin_names] { }] from $reset"
  }
  set kind [expr {[get_property $instance is_memory] ? "SRAM" : "register"}]
  if {[llength $own_pins] == 0} {
    set own_text "no set or clear pin"
  } else {
    set own_text "set or clear [join $own_pins {; }]"
  }
  set line "FAIL $cell ($kind): [join $reached_by {; }]; $own_text"
  puts $report $line
  puts $line
  incr findings
}

# Each sampling point must be reached, and alone.
foreach point $sampling_points {
  lassign $point pattern point_reset reason
  if {![dict exists $sampled $point_reset]} {
    set line "FAIL sampling point $pattern of $point_reset: the reset reaches no data pin of it"
    puts $report $line
    puts $line
    incr findings
  } elseif {[llength [dict get $sampled $point_reset]] != 1} {
    set line "FAIL sampling point $pattern of $point_reset: [llength [dict get $sampled $point_reset]]\
              registers match, one is allowed"
    puts $report $line
    puts $line
    incr findings
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set scope "[dict size $resets] resets, [llength $flops] registers, [llength $macros] SRAMs"
if {$findings > 0} {
  set line "reset crossing: FAIL, $findings registers or SRAMs with a data pin reached by a reset\
            that does not clear them ($scope)"
} else {
  set line "reset crossing: PASS, a reset reaches data pins only of registers that it clears\
            and of [dict size $sampled] listed sampling point ($scope; $held registers with a data pin\
            reached by their own reset)"
}
puts $report $line
close $report
puts $line
if {$findings > 0} {
  exit 1
}
