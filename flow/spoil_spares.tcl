# ============================================================================
# spoil_spares.tcl: spare cells with one fault, for the report
# ============================================================================

# SPARES_DB names the database read and SPARES_SPOILED the copy written.
# SPARES_FAULT is one of missing (a cluster removed, its flops taken out of
# their chains), output (a free gate's output on a net of the logic),
# floating (a free gate's input disconnected) and radius (a band cluster
# moved within its place tolerance, far enough to leave band points out of
# reach). SPARES_EXPECTED receives the pattern of the FAIL line that the
# report must give, and nothing else may fail.

source flow/spare_plan.tcl
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set fault $::env(SPARES_FAULT)

proc cells_of {cluster} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lindex [spare_name_parts [$inst getName]] 0] eq $cluster} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "spoil spares: no cluster $cluster"
  }
  return $cells
}

# Held cells and nets refuse new connections, so each is released and
# held again after.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if {$net ne "NULL"} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
  }
  $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

switch -- $fault {
  missing {
    # A unit cluster, since the band's reach does not depend on it. Each
    # flop's chain is closed over it, so that only the count changes.
    set cluster selector_0
    foreach inst [cells_of $cluster] {
      set scan_in [$inst findITerm SCD]
      if {$scan_in ne "NULL"} {
        set before [$scan_in getNet]
        set after  [[$inst findITerm Q] getNet]
        foreach iterm [$after getITerms] {
          if {[$iterm getInst] ne $inst} {
            reconnect $iterm $before
          }
        }
        foreach bterm [$after getBTerms] {
          $bterm disconnect
          $bterm connect $before
        }
      }
    }
    foreach inst [cells_of $cluster] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          reconnect $iterm NULL
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach suffix {lo hi} {
      set net [$block findNet [spare_cell_name $cluster $suffix]]
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    set detail "cluster $cluster removed"
    set expected "^FAIL clusters .*$cluster (unit) missing"
  }
  output {
    # The gate's output joins the output net of the nearest cell of the
    # logic.
    set cluster band_1_07
    set gate [$block findInst [spare_cell_name $cluster nand0]]
    set box [$gate getBBox]
    set nearest ""
    set best 0
    foreach inst [$block getInsts] {
      if {[string match "${spare_prefix}*" [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
      if {$output eq ""} {
        continue
      }
      set other [$inst getBBox]
      set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $output
        set best $distance
      }
    }
    set net [$nearest getNet]
    reconnect [$gate findITerm Y] $net
    set detail "[$gate getName]/Y on [$net getName], the output net of [[$nearest getInst] getName]"
    set expected "^FAIL outputs .*[$gate getName] is free but drives logic"
  }
  floating {
    set cluster band_2_07
    set gate [$block findInst [spare_cell_name $cluster xor0]]
    reconnect [$gate findITerm B] NULL
    set detail "[$gate getName]/B disconnected"
    set expected "^FAIL inputs .*[$gate getName]/B floating"
  }
  radius {
    # A cluster of the southern band row 25 um north of its point: the
    # band's edge between it and its western neighbour, where no channel
    # cluster stands, is then about 154 um from either.
    set cluster band_0_04
    set point ""
    foreach planned [spare_clusters $block] {
      if {[lindex $planned 0] eq $cluster} {
        set point [lrange $planned 1 2]
      }
    }
    set cells [cells_of $cluster]
    set sx 0
    set sy 0
    foreach inst $cells {
      set box [$inst getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dx [expr {[lindex $point 0] - $sx / [llength $cells]}]
    set dy [expr {[lindex $point 1] + round(25.0 * $dbu) - $sy / [llength $cells]}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
    set detail [format "cluster %s moved by %.2f %.2f um, its centre 25 um north of its point" $cluster \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
    set expected "^FAIL radius "
  }
  default {
    error "spoil spares: fault $fault is not one of missing, output, floating, radius"
  }
}

puts "spoil spares: $fault, $detail"
set handle [open $::env(SPARES_EXPECTED) w]
puts $handle $expected
close $handle
write_db $::env(SPARES_SPOILED)
