# ============================================================================
# spoil_floorplan.tcl: placed design with seven faults, for the check
# ============================================================================

# A macro turned the other way, a macro flush with the core edge, a pin on
# the wrong edge, a broken scan chain, a port register far from its pin, a
# supply strap on a clock corridor and a spare cluster missing:
# check_floorplan.tcl must fail this copy.
source flow/ports.tcl
source flow/spare_plan.tcl
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_fact1.*" [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_mf_q.*" [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus FIRM
  }
}

set register [lindex [port_registers [$block findBTerm che_we]] 0]
set box [$register getBBox]
$register setLocation [expr {[$box xMin] + 200000}] [$box yMin]

set die [$block getDieArea]
foreach bpin [[$block findBTerm sym_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set width  [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
  }
}

foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
    break
  }
}

# A VDD strap on met4 down the middle of the channel between u_fact1 and
# u_fact2, through the north row, and a VSS strap on met5 along the band's
# middle beside it
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set boxes [lindex [split [$inst getName] .] 0] [$inst getBBox]
  }
}
set west  [dict get $boxes u_fact1]
set east  [dict get $boxes u_fact2]
set south [dict get $boxes u_mf_i]
set middle [expr {([$west xMax] + [$east xMin]) / 2}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer met4] [expr {$middle - 800}] [$east yMin] \
  [expr {$middle + 800}] [$east yMax] STRIPE

set band_middle [expr {([$south yMax] + [$east yMin]) / 2}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer met5] [$east xMin] [expr {$band_middle - 3500}] \
  [$east xMax] [expr {$band_middle + 3500}] STRIPE

# The spare cluster in the south row's middle channel, with its tie nets.
# Held nets refuse to lose a pin, so they are released first.
set removed {}
foreach inst [$block getInsts] {
  if {[lindex [spare_name_parts [$inst getName]] 0] eq "chan_s_2"} {
    lappend removed $inst
  }
}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach suffix {lo hi} {
  odb::dbNet_destroy [$block findNet [spare_cell_name chan_s_2 $suffix]]
}

write_db $::env(RESULTS)/spoiled.odb
