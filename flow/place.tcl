# ============================================================================
# place.tcl: repair and detailed placement
# ============================================================================

source flow/setup.tcl
open_stage 3_3_stitch

# ----------------------------------------------------------------------------
# SRAM address pin drivers
# ----------------------------------------------------------------------------

# The pin's edge is only as sharp as the inverter's input, so each address
# register takes the strongest cell of its kind, and each pin inverter the
# buffered inverter of settings, whose input loads the register least.
proc strongest {inst} {
  set name [[$inst getMaster] getName]
  regsub {_[0-9]+$} $name {} family
  set best [$inst getMaster]
  foreach size {2 4 8 12 16} {
    set master [[ord::get_db] findMaster ${family}_$size]
    if {$master ne "NULL" && [$master getWidth] > [$best getWidth]} {
      set best $master
    }
  }
  if {$best ne [$inst getMaster]} {
    $inst swapMaster $best
  }
}

# The register's net was kept from buffering through global placement;
# now that it also carries a scan load, repair may buffer that branch.
set driver_master [[ord::get_db] findMaster $address_driver]
foreach {pin driver} [sram_address_drivers] {
  $driver swapMaster $driver_master
  set_dont_touch [$driver getName]
  set register_net [[$driver findITerm A] getNet]
  unset_dont_touch [$register_net getName]
  foreach candidate [$register_net getITerms] {
    if {[$candidate isOutputSignal]} {
      strongest [$candidate getInst]
    }
  }
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own at its pin, so that the
# chip sees one known cell at the block's edge.
buffer_ports -inputs -outputs

# The tie cell and and2_0 beside some cells break the implant rule npc.2.
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

layout_hook place
estimate_parasitics -placement
repair_design
detailed_placement

# Legalizing lengthens some repaired nets, so a second round closes them.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area

save_stage 3_place
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
