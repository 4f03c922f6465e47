# ============================================================================
# handoff_layout.tcl: LEF abstract and netlists of the routed block
# ============================================================================

source flow/setup.tcl

set handoff_folder $::env(HANDOFF)
set top $::env(DESIGN_TOP)
set lef_file $handoff_folder/$top.lef
read_db $::env(RESULTS)/6_final.odb

# Every layer that the block uses is blocked over the whole block, so that
# the top routes nothing across it. The pin shapes are cut out below.
write_abstract_lef -bloat_occupied_layers $lef_file

# Fillers and taps have no Liberty view, so the netlist for timing and
# simulation leaves them out. The netlist with supplies keeps every cell.
write_verilog -remove_cells [concat $filler_cells $tap_cell] $handoff_folder/$top.v
write_verilog -include_pwr_gnd $handoff_folder/${top}_pg.v

# ----------------------------------------------------------------------------
# Pin openings
# ----------------------------------------------------------------------------

# Each pin shape is opened in the obstruction of its layer, from the shape
# to the nearest edge of the block and by the layer's spacing to a wide
# shape all round, so that the top reaches it on its own layer from outside.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set width  [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
set reach  [expr {max($width, $height)}]

# Pin shapes as the abstract gives them, by pin and layer
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

set pin_shapes {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend pin_shapes [list $pin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
  } elseif {$pin ne "" && [regexp {^\s*POLYGON} $line]} {
    error "handoff: pin $pin has a polygon, which the openings do not handle"
  }
}

set openings [dict create]
set opening_nets [dict create]
set depth 0
foreach shape $pin_shapes {
  lassign $shape pin layer_name x0 y0 x1 y1
  set spacing [[[ord::get_db_tech] findLayer $layer_name] getSpacing $reach $reach]
  set gaps [list [list west $x0] [list east [expr {$width - $x1}]] \
                 [list south $y0] [list north [expr {$height - $y1}]]]
  switch [lindex [lsort -integer -index 1 $gaps] 0 0] {
    west  { set x0 0;       set inward [expr {$x1 + $spacing}] }
    east  { set x1 $width;  set inward [expr {$width - $x0 + $spacing}] }
    south { set y0 0;       set inward [expr {$y1 + $spacing}] }
    north { set y1 $height; set inward [expr {$height - $y0 + $spacing}] }
  }
  set opening [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
                    [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]
  dict lappend openings $layer_name $opening
  dict lappend opening_nets $layer_name [list $opening [[[$block findBTerm $pin] getNet] getName]]
  set depth [expr {max($depth, $inward)}]
}

# No metal of another net may lie in an opening, where the top would not see
# it. Only shapes within the openings' depth of an edge are compared, a via
# by its outline on both its layers.
proc near_edge {x0 y0 x1 y1} {
  expr {$x0 < $::depth || $y0 < $::depth || $x1 > $::width - $::depth || $y1 > $::height - $::depth}
}
proc foreign_metal {layer net x0 y0 x1 y1} {
  incr ::compared
  if {![dict exists $::opening_nets $layer]} {
    return
  }
  foreach item [dict get $::opening_nets $layer] {
    lassign $item opening owner
    lassign $opening ox0 oy0 ox1 oy1
    if {$owner ne $net && $x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      lappend ::intruders "$net on $layer in the opening of $owner"
    }
  }
}

set intruders {}
set compared 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![near_edge {*}$box]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          foreign_metal [$layer getName] [$net getName] {*}$box
        }
      } else {
        foreign_metal [[$shape getTechLayer] getName] [$net getName] {*}$box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[near_edge {*}$box] && [$sbox getTechLayer] ne "NULL"} {
        foreign_metal [[$sbox getTechLayer] getName] [$net getName] {*}$box
      }
    }
  }
}
if {[llength $intruders]} {
  error "handoff: metal of other nets in pin openings: [join [lrange $intruders 0 9] {; }]"
}
puts "handoff: $compared shapes near the edge, none of another net in a pin opening"

# ----------------------------------------------------------------------------
# Obstructions with the openings cut out
# ----------------------------------------------------------------------------

# The outline less the openings, as rectangles: vertical slabs between the
# openings' x edges, each covered where no opening crosses it, and equal
# neighbouring slabs joined.
proc obstruction_rectangles {cutouts} {
  set edges [list 0 $::width]
  foreach cutout $cutouts {
    lappend edges [lindex $cutout 0] [lindex $cutout 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set holes {}
    foreach cutout $cutouts {
      lassign $cutout cx0 cy0 cx1 cy1
      if {$cx0 <= $x0 && $cx1 >= $x1} {
        lappend holes [list $cy0 $cy1]
      }
    }
    set covered {}
    set y 0
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole hy0 hy1
      if {$hy0 > $y} {
        lappend covered [list $y $hy0]
      }
      set y [expr {max($y, $hy1)}]
    }
    if {$y < $::height} {
      lappend covered [list $y $::height]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $covered && [lindex $slabs end 1] == $x0} {
      lset slabs end 1 $x1
    } else {
      lappend slabs [list $x0 $x1 $covered]
    }
  }
  set rectangles {}
  foreach slab $slabs {
    lassign $slab x0 x1 covered
    foreach interval $covered {
      lappend rectangles [list $x0 [lindex $interval 0] $x1 [lindex $interval 1]]
    }
  }
  return $rectangles
}

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::units}]]
  regsub {\.?0+$} $text {} text
  return $text
}

set edited [list [lindex $lines 0] "# flow/handoff_layout.tcl opened the obstructions round each pin shape."]
set in_obstructions 0
set layer ""
set cut {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set layer ""
  } elseif {$in_obstructions && [regexp {^(\s*)LAYER (\S+) ;} $line -> indent layer]} {
    lappend edited $line
    if {[dict exists $openings $layer]} {
      lappend cut $layer
      foreach rectangle [obstruction_rectangles [dict get $openings $layer]] {
        lappend edited "$indent RECT  [join [lmap value $rectangle {microns $value}] { }] ;"
      }
    }
    continue
  } elseif {$in_obstructions && $layer in $cut && [regexp {^\s*RECT } $line]} {
    continue
  }
  lappend edited $line
}
foreach layer [dict keys $openings] {
  if {$layer ni $cut} {
    error "handoff: the abstract has no obstruction on $layer to open"
  }
}

set channel [open $lef_file w]
puts -nonewline $channel [join $edited \n]
close $channel
foreach layer $cut {
  puts "handoff: [llength [dict get $openings $layer]] pin openings on $layer,\
[llength [obstruction_rectangles [dict get $openings $layer]]] obstruction rectangles"
}
