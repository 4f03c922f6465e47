# ============================================================================
# spoil_handoff.tcl: LEF abstract with three faults, for the check
# ============================================================================

# The PIN of sym_valid left out, one obstruction rectangle on met3 over the
# opening of sym_valid and the pin sym_ready beside it, and the first
# obstruction rectangle on met2 left out: check_handoff.tcl must miss
# sym_valid, find sym_ready without access and met2 open, and nothing more.
lassign $argv source target

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set bounds {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    continue
  }
  if {$pin in {sym_valid sym_ready} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {![llength $bounds]} {
      set bounds [list $x0 $y0 $x1 $y1]
    }
    lassign $bounds bx0 by0 bx1 by1
    set bounds [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] \
                     [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
  if {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
if {![llength $bounds]} {
  error "spoil_handoff: no shapes of sym_valid and sym_ready in $source"
}
lassign $bounds x0 y0 x1 y1
set cover [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]

set spoiled {}
set skip 0
set in_obstructions 0
set layer ""
set opened ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  }
  if {$in_obstructions} {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$layer eq "met2" && $opened eq "" && [regexp {^\s*RECT } $line]} {
      set opened $line
      continue
    }
  }
  if {[regexp {^\s*PIN sym_valid\s*$} $line]} {
    set skip 1
  }
  if {!$skip} {
    lappend spoiled $line
  }
  if {[regexp {^\s*END sym_valid\s*$} $line]} {
    set skip 0
  }
  if {$in_obstructions && [regexp {^\s*LAYER met3 ;} $line]} {
    lappend spoiled $cover
  }
}
if {$opened eq ""} {
  error "spoil_handoff: no obstruction on met2 in $source"
}

set channel [open $target w]
puts -nonewline $channel [join $spoiled \n]
close $channel
