# ============================================================================
# check_trunk_wiring.tcl: frozen clock trunk wiring against the final layout
# ============================================================================

# TRUNK_WIRING_HELD names the database saved when the trunks were frozen,
# TRUNK_WIRING_FINAL the final database and TRUNK_WIRING_REPORT the report.
# A trunk net fails when its wire rectangles or vias differ between the two,
# when it stands in one database only, or when it has no wire in either.

source flow/setup.tcl

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc shape_text {shape} {
  lassign $shape kind name a b c d
  if {$kind eq "via"} {
    return "via $name at [microns $a] [microns $b]"
  }
  return "$name ([microns $a] [microns $b]) ([microns $c] [microns $d])"
}

# Wire shapes of every trunk net of a database, by net name: rectangles by
# layer and box, vias by name and origin. A net without wire gets no entry.
proc trunk_wiring {path names_var} {
  upvar $names_var names
  if {![file exists $path]} {
    error "trunk wiring: no database $path"
  }
  read_db $path
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  set wiring [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [trunk_nets] {
    lappend names [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list rect [[$shape getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $shapes] > 0} {
      dict set wiring [$net getName] [lsort $shapes]
    }
  }
  ord::clear
  if {[llength $names] == 0} {
    error "trunk wiring: no trunk net in $path"
  }
  return $wiring
}

# Shapes of the first list that the second lacks, counted with repeats
proc missing {first second} {
  set counts [dict create]
  foreach item $second {
    dict incr counts $item
  }
  set result {}
  foreach item $first {
    if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
      dict incr counts $item -1
    } else {
      lappend result $item
    }
  }
  return $result
}

set held_path  $::env(TRUNK_WIRING_HELD)
set final_path $::env(TRUNK_WIRING_FINAL)
set held  [trunk_wiring $held_path held_names]
set final [trunk_wiring $final_path final_names]

set report [open $::env(TRUNK_WIRING_REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}
line "trunk wiring: held $held_path"
line "trunk wiring: final $final_path"

# ----------------------------------------------------------------------------
# Net by net
# ----------------------------------------------------------------------------

set identical 0
set differing 0
set one_only 0
set without 0
set shapes 0
foreach name [lsort -unique [concat $held_names $final_names]] {
  set in_held  [expr {$name in $held_names}]
  set in_final [expr {$name in $final_names}]
  if {!($in_held && $in_final)} {
    line [format "FAIL %-28s trunk net of the %s database only" $name [expr {$in_held ? "held" : "final"}]]
    incr one_only
    continue
  }
  set lacking {}
  foreach {side wiring} [list held $held final $final] {
    if {![dict exists $wiring $name]} {
      lappend lacking $side
    }
  }
  if {[llength $lacking] > 0} {
    line [format "FAIL %-28s no wire in the %s database" $name [join $lacking " and "]]
    incr without
    continue
  }
  set held_shapes  [dict get $held $name]
  set final_shapes [dict get $final $name]
  if {$held_shapes eq $final_shapes} {
    incr identical
    incr shapes [llength $held_shapes]
    continue
  }
  set gone [missing $held_shapes $final_shapes]
  set new  [missing $final_shapes $held_shapes]
  set detail [format "%d shapes held, %d final, %d held only, %d final only" \
                [llength $held_shapes] [llength $final_shapes] [llength $gone] [llength $new]]
  if {[llength $gone] > 0} {
    append detail ", first held only: [shape_text [lindex $gone 0]]"
  }
  if {[llength $new] > 0} {
    append detail ", first final only: [shape_text [lindex $new 0]]"
  }
  line [format "FAIL %-28s wiring differs, %s" $name $detail]
  incr differing
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set failed [expr {$differing + $one_only + $without}]
line [format "trunk wiring: %d trunk nets, %d identical (%d shapes), %d differing, %d in one database only,\
              %d without wire: %s" [expr {$identical + $failed}] $identical $shapes $differing $one_only \
              $without [expr {$failed ? "FAIL" : "PASS"}]]
close $report
if {$failed} {
  error "trunk wiring: $failed trunk nets fail"
}
