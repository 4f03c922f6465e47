# ============================================================================
# spare_plan.tcl: where the spare clusters stand and what each one holds
# ============================================================================

# Sourced by the spare cell stage, which creates the clusters, and by the
# spare report and the floorplan check, which hold the database to the same
# plan. Every place is found by query in the database: the band between
# the macro rows, the channels of each macro row, and the placed centres of
# the register block, the sequencer and the selector. The specification's
# section on spare cells gives the figures.

# ----------------------------------------------------------------------------
# Contents of a cluster
# ----------------------------------------------------------------------------

# Name suffix, cell and kind of each of the twenty cells of a cluster. The
# kinds are the synthesized netlist's most common functions at drive 1 or
# 2, with the scan flops of the kinds that the registers use, and the
# cluster's own two tie cells.
set spare_contents {
  dfr0   sky130_fd_sc_hd__sdfrtp_1  flop_reset
  dfr1   sky130_fd_sc_hd__sdfrtp_1  flop_reset
  df0    sky130_fd_sc_hd__sdfxtp_1  flop
  nand0  sky130_fd_sc_hd__nand2_1   nand2
  nand1  sky130_fd_sc_hd__nand2_1   nand2
  nor0   sky130_fd_sc_hd__nor2_1    nor2
  nor1   sky130_fd_sc_hd__nor2_1    nor2
  and0   sky130_fd_sc_hd__and2_1    and2
  and1   sky130_fd_sc_hd__and2_1    and2
  or0    sky130_fd_sc_hd__or2_1     or2
  or1    sky130_fd_sc_hd__or2_1     or2
  inv0   sky130_fd_sc_hd__inv_2     inv
  inv1   sky130_fd_sc_hd__inv_2     inv
  xor0   sky130_fd_sc_hd__xor2_1    xor2
  ao0    sky130_fd_sc_hd__a22o_1    a22o
  aoi0   sky130_fd_sc_hd__a21oi_1   a21oi
  oai0   sky130_fd_sc_hd__o21ai_1   o21ai
  buf0   sky130_fd_sc_hd__buf_2     buf
  tielo  sky130_fd_sc_hd__conb_1    tie_low
  tiehi  sky130_fd_sc_hd__conb_1    tie_high
}

# Every spare cell and net carries this prefix.
set spare_prefix spare_

# Largest distance from a point of the band to the nearest cluster centre
# that the specification allows (um)
set spare_radius_limit 150.0

# The band's clusters: four rows, the outer ones spare_row_inset from the
# band's edges and the rest evenly between. Rows 0 and 2 hold
# spare_row_count clusters at the middles of equal columns; rows 1 and 3
# are offset by half a column and hold one more, the outer two on the
# band's ends.
set spare_rows       4
set spare_row_count  15
set spare_row_inset  95.0

# A channel cluster stands in the register strip beside the macro edge that
# carries data pins, its centre spare_strip_offset from the macro and
# spare_band_offset into the channel from the band's edge.
set spare_strip_offset 20.0
set spare_band_offset  30.0

# Clusters beside placed units: unit, count, and their spacing east-west
# about the unit's centre (um)
set spare_unit_clusters {u_registers 2 u_sequencer 1 u_selector 1}
set spare_unit_spacing  40.0

# ----------------------------------------------------------------------------
# Geometry by query
# ----------------------------------------------------------------------------

# Band between the macro rows, and the macros of each row west to east,
# each as {xMin yMin xMax yMax} in database units
proc spare_geometry {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set band_ly [$core yMin]
  set band_uy [$core yMax]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] > $middle} {
      set band_uy [expr {min($band_uy, [$box yMin])}]
      lappend north $rect
    } else {
      set band_ly [expr {max($band_ly, [$box yMax])}]
      lappend south $rect
    }
  }
  if {[llength $south] != 5 || [llength $north] != 5} {
    error "spare plan: expected two macro rows of five, found [llength $south] south and [llength $north] north"
  }
  return [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
                      band [list [$core xMin] $band_ly [$core xMax] $band_uy] \
                      south [lsort -integer -index 0 $south] north [lsort -integer -index 0 $north]]
}

# Centre of the placed cells of a top-level unit
proc spare_unit_centre {block unit} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[lindex [split $name .] 0] ne $unit || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spare plan: unit $unit has no placed cell"
  }
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# The planned clusters: {name x y place}, x and y the centre in database
# units. Names: band_R_CC by row and column, chan_s_K and chan_n_K for the
# channels of the south and north macro rows west to east (K = 0 is the
# west channel), and the unit's name with an index for the unit clusters.
proc spare_clusters {block} {
  global spare_rows spare_row_count spare_row_inset spare_strip_offset spare_band_offset \
         spare_unit_clusters spare_unit_spacing
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set geometry [spare_geometry $block]
  lassign [dict get $geometry band] bx0 by0 bx1 by1
  set clusters {}

  # Band rows
  set inset [expr {$spare_row_inset * $dbu}]
  set step_y [expr {($by1 - $by0 - 2 * $inset) / ($spare_rows - 1)}]
  set pitch [expr {double($bx1 - $bx0) / $spare_row_count}]
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {round($by0 + $inset + $row * $step_y)}]
    if {$row % 2 == 0} {
      set count $spare_row_count
      set first [expr {$bx0 + $pitch / 2}]
    } else {
      set count [expr {$spare_row_count + 1}]
      set first $bx0
    }
    for {set column 0} {$column < $count} {incr column} {
      set x [expr {round($first + $column * $pitch)}]
      lappend clusters [list [format "band_%d_%02d" $row $column] $x $y band]
    }
  }

  # Channels: the west channel's strip lies west of the first macro, whose
  # port-1 data edge faces it; every other channel's strip lies east of the
  # macro before it, beside that macro's port-0 data edge.
  set strip [expr {round($spare_strip_offset * $dbu)}]
  set offset [expr {round($spare_band_offset * $dbu)}]
  foreach side {south north} y [list [expr {$by0 - $offset}] [expr {$by1 + $offset}]] {
    set macros [dict get $geometry $side]
    set tag [string index $side 0]
    lappend clusters [list chan_${tag}_0 [expr {[lindex $macros 0 0] - $strip}] $y channel]
    for {set index 0} {$index < [llength $macros]} {incr index} {
      set x [expr {[lindex $macros $index 2] + $strip}]
      lappend clusters [list chan_${tag}_[expr {$index + 1}] $x $y channel]
    }
  }

  # Beside the register block, the sequencer and the selector
  set spacing [expr {$spare_unit_spacing * $dbu}]
  foreach {unit count} $spare_unit_clusters {
    lassign [spare_unit_centre $block $unit] ux uy
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {round($ux + ($index - ($count - 1) / 2.0) * $spacing)}]
      lappend clusters [list [string range $unit 2 end]_$index $x $uy unit]
    }
  }
  return $clusters
}

# Name of a spare cell, and of a cluster's tie nets
proc spare_cell_name {cluster suffix} {
  return "$::spare_prefix${cluster}_$suffix"
}

# Cluster and suffix of a spare cell's name, or an empty list
proc spare_name_parts {name} {
  if {![regexp "^$::spare_prefix\(.*\)_(\[a-z\]+\[0-9\]*)\$" $name -> cluster suffix]} {
    return {}
  }
  return [list $cluster $suffix]
}
