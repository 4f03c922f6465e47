# ============================================================================
# equiv_netlist.tcl: placed netlist for the equivalence check
# ============================================================================

# The RTL ties scan_out low and the layout stitches it, so the check
# compares the design without those outputs, on both sides.
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
