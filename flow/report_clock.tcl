# ============================================================================
# report_clock.tcl: clock arrivals and transitions at one corner
# ============================================================================

# HANDOFF_CORNER names the corner (slow or typ). The figures are taken on
# sign-off's parasitics of that corner, the hand-off SPEF, and again on the
# layout tool's own extraction, and written for flow/clock_verdict.tcl.
source flow/setup.tcl
source flow/handoff_corner.tcl
source flow/spare_plan.tcl

set stage $::env(CLOCK_STAGE)
set figures_path [report_file ${stage}_clock_$handoff_corner.txt]
set layout_rules $::env(PLATFORM)/rcx_patterns.rules
file delete -force $figures_path
set figures [open $figures_path w]

# A run that cannot finish leaves its reason as the verdict.
proc give_up {message} {
  puts $::figures "clock: FAIL (not run at $::kit_corner: $message)"
  close $::figures
  puts stderr "clock: FAIL (not run at $::kit_corner: $message)"
  exit 1
}

foreach path [list $::env(RESULTS)/$stage.odb $cell_library $::env(SRAM_LIB_SIGNOFF) $spef_file $layout_rules] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# Functional mode, clocks propagated, sign-off's views. The grade's derates
# are left out: insertion delay and skew are the tree's own, and timing
# applies the derates to both paths.
read_db $::env(RESULTS)/$stage.odb
foreach port {clk reg_clk} {
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
    give_up "no clock port $port in $stage.odb"
  }
}
read_corner_libraries
read_corner_constraints func
unset_timing_derate
layout_hook report_clock

# ----------------------------------------------------------------------------
# Clock pins and trunk nets
# ----------------------------------------------------------------------------

# Clock pins by kind (register, spare, sram or gate) and every pin of the
# trunk nets, for each clock. The clock pins of the gates are reported
# apart, because the typical-corner slew bound holds at the pins that the
# leaf cells drive, and a gate copy is itself a leaf cell. Spare flops are
# registers, listed apart as well.
set clock_pins [dict create]
set trunk_pins [dict create]
set clock_net_drivers {}
foreach port {clk reg_clk} {
  dict set clock_pins $port {}
  dict set trunk_pins $port {}
  foreach {net kind} [clock_network_nets $port] {
    foreach bterm [$net getBTerms] {
      lappend clock_net_drivers [$bterm getName]
      if {$kind eq "trunk"} {
        dict lappend trunk_pins $port [list [$net getName] [get_ports [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {$kind eq "trunk"} {
        dict lappend trunk_pins $port [list [$net getName] $pin]
      }
      if {[$iterm isOutputSignal]} {
        lappend clock_net_drivers [get_full_name $pin]
        continue
      }
      if {[$master isBlock]} {
        dict lappend clock_pins $port [list $pin sram]
      } elseif {[string match "*lclkp*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend clock_pins $port [list $pin gate]
      } elseif {[$master isSequential] && ![string match "*lclkp*" [$master getName]]} {
        set kind [expr {[string match "${spare_prefix}*" [$inst getName]] ? "spare" : "register"}]
        dict lappend clock_pins $port [list $pin $kind]
      }
    }
  }
  if {[llength [dict get $clock_pins $port]] == 0} {
    give_up "no clock pin found behind $port"
  }
}

# Spare flops of the database, every one of which must be found behind clk
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    incr spare_flops
  }
}

# ----------------------------------------------------------------------------
# Figures of one extraction
# ----------------------------------------------------------------------------

# Every driver of a clock net must carry parasitics from the file just read.
proc check_annotation {file} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      give_up "unparsed line of the annotation report after [file tail $file]: '$line'"
    }
    if {$pin in $::clock_net_drivers} {
      give_up "clock net driver $pin has no parasitics in [file tail $file]"
    }
  }
}

proc worst_slew {object} {
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    give_up "no transition at [get_full_name $object] ('$rise', '$fall')"
  }
  return [expr {max($rise, $fall)}]
}

# Insertion delay counts from the clock port, not from the driver that the
# constraints put outside it. Arrivals are taken at the registers' and
# SRAMs' clock pins, and transitions at every clock pin. The spare flops
# count in every group but sram and others.
set arrival_groups {
  all    {register spare sram}
  sram   {sram}
  spare  {spare}
  others {register sram}
}

proc write_figures {source} {
  foreach port {clk reg_clk} {
    set origin [get_property [get_ports $port] arrival_max_rise]
    set arrivals {}
    set spares {}
    set worst [dict create pins {0.0 none} gates {0.0 none}]
    foreach entry [dict get $::clock_pins $port] {
      lassign $entry pin kind
      set group [expr {$kind eq "gate" ? "gates" : "pins"}]
      set slew [worst_slew $pin]
      if {$slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew [get_full_name $pin]]
      }
      if {$kind eq "gate"} {
        continue
      }
      set late  [expr {[get_property $pin arrival_max_rise] - $origin}]
      set early [expr {[get_property $pin arrival_min_rise] - $origin}]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        give_up "no arrival at [get_full_name $pin]"
      }
      lappend arrivals [list [get_full_name $pin] $kind $late $early]
      if {$kind eq "spare"} {
        lappend spares [list [get_full_name $pin] $late $slew]
      }
    }
    if {[llength $arrivals] == 0} {
      give_up "no register or SRAM clock pin behind $port"
    }

    foreach {group kinds} $::arrival_groups {
      set late {}
      set early {}
      foreach entry $arrivals {
        if {[lindex $entry 1] ni $kinds} {
          continue
        }
        lappend late [lindex $entry 2]
        lappend early [lindex $entry 3]
      }
      if {[llength $late] == 0} {
        continue
      }
      set first [tcl::mathfunc::min {*}$early]
      set last  [tcl::mathfunc::max {*}$late]
      set mean  [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]
      puts $::figures [format "arrivals %s %s %s %d %.4f %.4f %.4f %.4f" \
        $source $port $group [llength $late] $first $mean $last [expr {$last - $first}]]
    }

    set ordered [lsort -real -index 2 $arrivals]
    foreach entry [lrange $ordered 0 4] {
      puts $::figures [format "pin %s %s earliest %.4f %s" $source $port [lindex $entry 2] [lindex $entry 0]]
    }
    foreach entry [lrange $ordered end-4 end] {
      puts $::figures [format "pin %s %s latest %.4f %s" $source $port [lindex $entry 2] [lindex $entry 0]]
    }

    # Spare flops: clock-pin transitions, and the earliest, latest and
    # slowest by name
    if {[llength $spares] > 0} {
      set slews [lmap entry $spares {lindex $entry 2}]
      puts $::figures [format "slews %s %s spare %d %.4f %.4f %.4f" $source $port [llength $slews] \
        [tcl::mathfunc::min {*}$slews] [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] \
        [tcl::mathfunc::max {*}$slews]]
      set ordered [lsort -real -index 1 $spares]
      set slowest [lsort -real -decreasing -index 2 $spares]
      foreach {rank entries} [list earliest [lrange $ordered 0 4] latest [lrange $ordered end-4 end] \
                                   slowest [lrange $slowest 0 4]] {
        foreach entry $entries {
          lassign $entry name late slew
          puts $::figures [format "spare %s %s %s %.4f %.4f %s" $source $port $rank $late $slew $name]
        }
      }
    }

    set worst_trunk {0.0 none none}
    foreach entry [dict get $::trunk_pins $port] {
      lassign $entry net pin
      set slew [worst_slew $pin]
      if {$slew > [lindex $worst_trunk 0]} {
        set worst_trunk [list $slew $net [get_full_name $pin]]
      }
    }
    foreach group {pins gates} {
      puts $::figures [format "slew %s %s %s %.4f %s" $source $port $group {*}[dict get $worst $group]]
    }
    puts $::figures [format "slew %s %s trunk %.4f %s:%s" $source $port {*}$worst_trunk]
  }
}

# ----------------------------------------------------------------------------
# Sign-off's parasitics, then the layout tool's
# ----------------------------------------------------------------------------

puts $figures "spares database $spare_flops"
puts $figures "corner $kit_corner signoff [file tail $spef_file]"
read_spef $spef_file
check_annotation $spef_file
write_figures signoff

# The layout tool's own extraction, with the rules that the flow's repair
# after routing uses, replaces sign-off's on every net it extracts.
extract_parasitics -ext_model_file $layout_rules
set layout_spef [report_file ${stage}_clock_${handoff_corner}_layout.spef]
write_spef $layout_spef
read_spef $layout_spef
file delete $layout_spef
check_annotation $layout_spef
puts $figures "corner $kit_corner layout [file tail $layout_rules]"
write_figures layout

puts $figures "end $kit_corner"
close $figures
