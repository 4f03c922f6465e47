# ============================================================================
# spoil_floorplan.tcl: placed design with three faults, for the check
# ============================================================================

# A macro turned the other way, a pin on the wrong edge and a broken scan
# chain: check_floorplan.tcl must fail this copy.
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]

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

write_db $::env(RESULTS)/spoiled.odb
