# ============================================================================
# spares.tcl: spare cell clusters, created between global placement and
# scan stitching
# ============================================================================

# The spares stand in the base layers so that a later change of function
# can be made in metal alone. They are created after global placement, so
# that their places can be found from the placed units, and before the
# chains are stitched, so that the spare flops stand in the chains. The
# placement stage then legalizes them with every other cell, and the power
# grid's connections and the clock tree see them.

source flow/setup.tcl
source flow/spare_plan.tcl
open_stage 3_1_global
layout_hook spares

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name has no net"
  }
  return [$bterm getNet]
}

set clock_net       [port_net clk]
set scan_enable_net [port_net scan_en]
set supply(VDD)     [$block findNet VDD]
set supply(VSS)     [$block findNet VSS]
if {$supply(VDD) eq "NULL" || $supply(VSS) eq "NULL"} {
  error "no supply nets VDD and VSS"
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# The cells of a cluster are set in rows centred on its point, each row
# about a quarter of the cluster's width, so that legalization moves them
# and their neighbours little.
set masters {}
set total_width 0
foreach {suffix master_name kind} $spare_contents {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  dict set masters $suffix $master
  incr total_width [$master getWidth]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_width [expr {$total_width / 4}]

set created 0
set clusters [spare_clusters $block]
set report [open [report_file spares_created.txt] w]
foreach cluster $clusters {
  lassign $cluster name x y place
  set low  [new_net [spare_cell_name $name lo]]
  set high [new_net [spare_cell_name $name hi]]

  set row 0
  set along 0
  foreach {suffix master_name kind} $spare_contents {
    set master [dict get $masters $suffix]
    set inst [odb::dbInst_create $block $master [spare_cell_name $name $suffix]]
    if {$along > 0 && $along + [$master getWidth] > $row_width && $row < 3} {
      incr row
      set along 0
    }
    $inst setLocation [expr {$x - $row_width / 2 + $along}] [expr {$y + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr along [$master getWidth]

    foreach pin {VPWR VPB} {
      [$inst findITerm $pin] connect $supply(VDD)
    }
    foreach pin {VGND VNB} {
      [$inst findITerm $pin] connect $supply(VSS)
    }

    # Flops: clock and scan enable on the ports' nets, data low, reset
    # inactive, scan input and output left to stitching. Gates: every
    # input low, the output open. Tie cells: one output each.
    switch -- $kind {
      flop - flop_reset {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable_net
        [$inst findITerm D] connect $low
        if {$kind eq "flop_reset"} {
          [$inst findITerm RESET_B] connect $high
        }
      }
      tie_low {
        [$inst findITerm LO] connect $low
      }
      tie_high {
        [$inst findITerm HI] connect $high
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }

    # Gates and tie cells are held from removal and resizing by every later
    # step; the flops are held once the tree is built.
    if {$kind ne "flop" && $kind ne "flop_reset"} {
      $inst setDoNotTouch 1
    }
    incr created
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts $report [format "%-12s %-8s %9.2f %9.2f  %d cells" $name $place \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $spare_contents] / 3}]]
}
set counts [dict create]
foreach cluster $clusters {
  dict incr counts [lindex $cluster 3]
}
puts $report [format "spares: %d clusters (%s), %d cells" [llength $clusters] \
  [join [lmap {place count} $counts {format "%d %s" $count $place}] ", "] $created]
close $report
puts [format "spares: %d clusters, %d cells" [llength $clusters] $created]

save_stage 3_2_spares
