# ============================================================================
# spoil_reset_crossing.tcl: core reset gated into a register port flop
# ============================================================================

# CROSSING_NETLIST names the netlist read and CROSSING_SPOILED the copy
# written. The copy takes one register cleared by the reg_rst_n synchronizer
# and puts an AND of the core reset (rst_n on clk) in front of its D pin.
# CROSSING_EXPECTED receives the start of the finding that the check must
# then print.

source flow/setup.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_libraries
read_verilog $::env(CROSSING_NETLIST)
link_design $::env(DESIGN_TOP)
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

proc set_clear_pins {source} {
  set pins {}
  foreach pin [get_fanout -from $source -trace_arcs enabled -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Set/Clr"} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# Last register of the synchronizer of a reset port on a clock port
proc synchronizer_output {port clock} {
  set stages {}
  foreach pin [set_clear_pins [get_ports $port]] {
    set stage [get_property $pin instance]
    set clocked 0
    foreach clock_pin [get_pins -of_objects $stage] {
      if {![get_property [get_property $clock_pin liberty_port] is_register_clock]} {
        continue
      }
      foreach source [get_fanin -to [get_nets -of_objects $clock_pin] -trace_arcs enabled] {
        if {[get_property $source is_port] && [get_full_name $source] eq $clock} {
          set clocked 1
        }
      }
    }
    if {$clocked} {
      lappend stages $stage
    }
  }
  foreach stage $stages {
    set output [get_pins -of_objects $stage -filter "direction == output"]
    set feeds 0
    foreach pin [get_fanout -from $output -trace_arcs enabled -endpoints_only] {
      if {![get_property $pin is_port] && [get_property $pin instance] in $stages} {
        set feeds 1
      }
    }
    if {!$feeds && [llength $stages] > 1} {
      return $output
    }
  }
  error "spoil reset crossing: no synchronizer of $port on $clock"
}

proc first_cleared {output} {
  set names {}
  foreach pin [set_clear_pins $output] {
    dict set names [get_full_name [get_property $pin instance]] $pin
  }
  if {[dict size $names] == 0} {
    error "spoil reset crossing: [get_full_name $output] clears no register"
  }
  set first [lindex [lsort -dictionary [dict keys $names]] 0]
  return [list $first [dict get $names $first]]
}

# ----------------------------------------------------------------------------
# Core reset and the register that takes it
# ----------------------------------------------------------------------------

# The AND takes the core reset where it reaches the core's registers,
# behind the synchronizer's test bypass, so that the check must trace
# through the bypass as the functional mode leaves it.
set core_output [synchronizer_output rst_n clk]
lassign [first_cleared $core_output] core_register core_pin
set core_net [$block findNet [get_full_name [get_nets -of_objects $core_pin]]]

set register_output [synchronizer_output reg_rst_n reg_clk]
lassign [first_cleared $register_output] target target_pin
set target_inst [$block findInst $target]
set data [$target_inst findITerm D]
if {$data eq "NULL" || [$data getNet] eq "NULL"} {
  error "spoil reset crossing: $target has no connected D pin"
}
set data_net [$data getNet]

# ----------------------------------------------------------------------------
# Crossing
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set gate [odb::dbInst_create $block $master spoil_reset_crossing]
set gated [odb::dbNet_create $block spoil_reset_crossing_d]
$data disconnect
[$gate findITerm A] connect $data_net
[$gate findITerm B] connect $core_net
[$gate findITerm X] connect $gated
$data connect $gated

set reset [get_full_name [get_nets -of_objects $core_output]]
puts "spoil reset crossing: $target/D gated by [$core_net getName] (core reset of $reset, as at\
      $core_register), [$data_net getName] moved to spoil_reset_crossing/A"

set handle [open $::env(CROSSING_EXPECTED) w]
puts $handle "FAIL $target (register): D from $reset;"
close $handle
write_verilog $::env(CROSSING_SPOILED)
