# ============================================================================
# handoff_extract.tcl: SPEF of one RC corner, as sign-off extracts
# ============================================================================

# HANDOFF_RC names the RC corner (max, nom or min). The routed DEF is read
# with the technology, cell and SRAM abstracts that sign-off reads.
set rc_corner $::env(HANDOFF_RC)
if {$rc_corner ni {max nom min}} {
  error "handoff: unknown RC corner '$rc_corner' (max, nom or min)"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS)/6_final.def

# Contact resistances in ohms per cut, from the kit's Magic technology file
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics \
  -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
write_spef $::env(HANDOFF)/$::env(DESIGN_TOP)_rc_$rc_corner.spef
