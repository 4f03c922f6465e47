# ============================================================================
# spoil_trunk_wiring.tcl: one trunk segment moved by a track
# ============================================================================

# TRUNK_WIRING_FINAL names the database read and TRUNK_WIRING_SPOILED the
# copy written. TRUNK_WIRING_FAULT is either move, which moves one segment
# of one trunk net, or drop, which takes the wire off one trunk net and
# renames another. TRUNK_WIRING_NETS receives a line for each net spoiled.

source flow/setup.tcl
read_db $::env(TRUNK_WIRING_FINAL)
set fault $::env(TRUNK_WIRING_FAULT)
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [trunk_nets]]
set spoiled {}

set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

# Wire of a net as a list of decoded steps
proc decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set opcode [lindex $::opcodes [$decoder next]]
    switch $opcode {
      PATH {
        lappend steps [list PATH [$decoder getLayer] [$decoder getWireType]]
      }
      JUNCTION {
        lappend steps [list JUNCTION [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      }
      SHORT {
        lappend steps [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      }
      POINT {
        lappend steps [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      POINT_EXT {
        lappend steps [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      VIA {
        lappend steps [list VIA [$decoder getVia] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend steps [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]]
      }
      RECT {
        lappend steps [list RECT {*}[$decoder getRect]]
      }
      ITERM {
        lappend steps [list ITERM [$decoder getITerm]]
      }
      BTERM {
        lappend steps [list BTERM [$decoder getBTerm]]
      }
      RULE {
        lappend steps [list RULE [$decoder getRule]]
      }
      END_DECODE {
        return $steps
      }
      default {
        error "spoil trunk wiring: step $opcode is not handled"
      }
    }
  }
}

# Steps of each path, from its PATH, JUNCTION or SHORT to the next
proc paths_of {steps} {
  set paths {}
  set path {}
  foreach step $steps {
    if {[lindex $step 0] in {PATH JUNCTION SHORT} && [llength $path] > 0} {
      lappend paths $path
      set path {}
    }
    lappend path $step
  }
  if {[llength $path] > 0} {
    lappend paths $path
  }
  return $paths
}

# The same steps written into a new wire of the net, junctions mapped to
# the new encoding
proc encode {net steps} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach path [paths_of $steps] {
    set head [lindex $path 0]
    set rule ""
    if {[lindex $path 1 0] eq "RULE"} {
      set rule [lindex $path 1 1]
      set path [lreplace $path 1 1]
    }
    switch [lindex $head 0] {
      PATH {
        lassign $head - layer type
        $encoder newPath $layer $type {*}$rule
      }
      JUNCTION {
        lassign $head - junction layer type
        $encoder newPath [dict get $junctions $junction] $type {*}$rule
      }
      SHORT {
        lassign $head - junction layer type
        $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$rule
      }
    }
    foreach step [lrange $path 1 end] {
      switch [lindex $step 0] {
        POINT {
          lassign $step - x y junction
          dict set junctions $junction [$encoder addPoint $x $y]
        }
        POINT_EXT {
          lassign $step - x y extension junction
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
        VIA {
          dict set junctions [lindex $step 2] [$encoder addVia [lindex $step 1]]
        }
        TECH_VIA {
          dict set junctions [lindex $step 2] [$encoder addTechVia [lindex $step 1]]
        }
        RECT {
          $encoder addRect {*}[lrange $step 1 4]
        }
        ITERM {
          $encoder addITerm [lindex $step 1]
        }
        BTERM {
          $encoder addBTerm [lindex $step 1]
        }
        default {
          error "spoil trunk wiring: [lindex $step 0] inside a path"
        }
      }
    }
  }
  $encoder end
}

# ----------------------------------------------------------------------------
# Segment moved
# ----------------------------------------------------------------------------

# The first trunk net, by name, with a straight two-point path on met4 or
# met5 that no junction starts from. That path is moved across its run by
# one track of its layer.
proc move_segment {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set steps [decode $wire]
    set referenced {}
    foreach step $steps {
      if {[lindex $step 0] in {JUNCTION SHORT}} {
        lappend referenced [lindex $step 1]
      }
    }
    for {set index 0} {$index < [llength $steps]} {incr index} {
      set step [lindex $steps $index]
      if {[lindex $step 0] ne "PATH" || [[lindex $step 1] getName] ni {met4 met5}} {
        continue
      }
      set start [expr {[lindex $steps $index+1 0] eq "RULE" ? $index + 2 : $index + 1}]
      lassign [lrange $steps $start $start+2] first second after
      if {[lindex $first 0] ne "POINT" || [lindex $second 0] ne "POINT" || \
          [lindex $after 0] ni {PATH JUNCTION SHORT ""} || \
          [lindex $first 3] in $referenced || [lindex $second 3] in $referenced} {
        continue
      }
      set pitch [[lindex $step 1] getPitch]
      if {[lindex $first 2] == [lindex $second 2]} {
        set shift [list 0 $pitch]
      } elseif {[lindex $first 1] == [lindex $second 1]} {
        set shift [list $pitch 0]
      } else {
        continue
      }
      foreach position [list $start [expr {$start + 1}]] {
        set point [lindex $steps $position]
        lset point 1 [expr {[lindex $point 1] + [lindex $shift 0]}]
        lset point 2 [expr {[lindex $point 2] + [lindex $shift 1]}]
        lset steps $position $point
      }
      puts "spoil trunk wiring: [$net getName], [[lindex $step 1] getName] segment from\
            ([lrange $first 1 2]) to ([lrange $second 1 2]) moved by ($shift) dbu"
      $net setDoNotTouch 0
      encode $net $steps
      return [$net getName]
    }
  }
  error "spoil trunk wiring: no trunk net with a straight met4 or met5 path"
}

# ----------------------------------------------------------------------------
# Spoiled copy
# ----------------------------------------------------------------------------

if {$fault eq "move"} {
  lappend spoiled "moved [move_segment $nets]"
} elseif {$fault eq "drop"} {
  set wired [lmap net $nets {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
  if {[llength $wired] < 2} {
    error "spoil trunk wiring: fewer than two trunk nets with wire"
  }
  lassign $wired unwired renamed
  $unwired setDoNotTouch 0
  odb::dbWire_destroy [$unwired getWire]
  set old_name [$renamed getName]
  $renamed setDoNotTouch 0
  $renamed rename ${old_name}_renamed
  puts "spoil trunk wiring: wire of [$unwired getName] taken off, $old_name renamed [$renamed getName]"
  lappend spoiled "unwired [$unwired getName]" "renamed $old_name [$renamed getName]"
} else {
  error "spoil trunk wiring: fault $fault is neither move nor drop"
}

set handle [open $::env(TRUNK_WIRING_NETS) w]
puts $handle [join $spoiled "\n"]
close $handle
write_db $::env(TRUNK_WIRING_SPOILED)
