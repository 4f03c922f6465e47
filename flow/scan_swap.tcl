# ============================================================================
# scan_swap.tcl: flops swapped for scan flops
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
open_stage 2_1_floorplan
layout_hook scan_swap

set block [ord::get_db_block]

# Every scan enable pin, and each clock gate's test enable, hangs on the
# scan_en port; the scan data pins stay open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

set swapped 0
set kept {}
foreach inst [scan_candidates $block] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set scan   [scan_master $master]
  if {$scan eq "NULL"} {
    error "no scan cell for [$master getName] ($name)"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  $inst setDoNotTouch $dont_touch
  incr swapped
}

# Synthesis ties the test enable of the gates that it infers low, so that
# they would hold their registers' clocks in shift mode.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_joined
  # A tie cell left driving nothing goes, with its net.
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match "*__conb_*" [[$tie getMaster] getName]]} {
      set others 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          incr others
        }
      }
      if {$others == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[is_flop $inst] && [is_synchronizer_stage $inst]} {
    lappend kept [$inst getName]
  }
}
if {[llength $kept] == 0} {
  error "no synchronizer stage found; the names no longer match is_synchronizer_stage"
}

set report [open [report_file scan_swap.txt] w]
puts $report "scan flops      $swapped"
puts $report "gates joined    $gates_joined (test enable to scan_en)"
puts $report "plain flops     [llength $kept] (synchronizer stages)"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

save_stage 2_2_scan
