# ============================================================================
# scan_stitch.tcl: nine scan chains stitched by location
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
open_stage 3_2_spares
layout_hook scan_stitch

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk     { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { error "scan flop [$inst getName] is clocked from '$port'" }
  }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain climbs its slice in rows of scan_row_step on the west half and
# comes back down on the east half, so that it starts and ends on the south
# side where its pins are. Within a row it runs alternately east and west.
proc order_chain {flops} {
  global dbu scan_row_step
  set row_step [expr {round($scan_row_step * $dbu)}]
  set points {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$half - 1}]]
  set east [lrange $points $half end]

  set ordered {}
  foreach part [list $west $east] direction {up down} {
    set keyed {}
    foreach point $part {
      lassign $point x y inst
      set row [expr {$y / $row_step}]
      set along [expr {($row % 2 == 0) == ($direction eq "up") ? $x : -$x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
    foreach entry $keyed {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# The core flops are cut into core_chains slices of equal count, west to
# east.
set core_points {}
foreach inst $core_flops {
  lassign [center $inst] x y
  lappend core_points [list $x $inst]
}
set core_points [lsort -integer -index 0 $core_points]
set chains {}
set count [llength $core_points]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  set slice {}
  foreach point [lrange $core_points $first $last] {
    lappend slice [lindex $point 1]
  }
  lappend chains [order_chain $slice]
}
lappend chains [order_chain $register_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each scan output leaves its tie cell, which goes, and takes the last flop
# of its chain.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        error "$name was driven by [$tie getName], not by a tie cell of its own"
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  connect_kept $bterm $net
}

# A net kept from buffering (an SRAM address register's) still takes its
# scan load.
proc connect_kept {terminal net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $terminal connect $net
  $net setDoNotTouch $kept
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

set report [open [report_file scan_chains.txt] w]
set number 0
foreach chain $chains {
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    connect_kept $pin $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$number\]" $previous
  set clock [expr {$number == $register_chain ? "reg_clk" : "clk"}]
  puts $report [format "chain %d  %-7s %5d flops  first %s  last %s" $number $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr number
}
close $report

save_stage 3_3_stitch
