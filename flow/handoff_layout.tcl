# ============================================================================
# handoff_layout.tcl: LEF abstract and netlists of the routed block
# ============================================================================

source flow/setup.tcl

set handoff_folder $::env(HANDOFF)
set top $::env(DESIGN_TOP)
read_db $::env(RESULTS)/6_final.odb

# Every layer that the block uses is blocked over the whole block, pin
# shapes included, so that the top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $handoff_folder/$top.lef

# Fillers and taps have no Liberty view, so the netlist for timing and
# simulation leaves them out. The netlist with supplies keeps every cell.
write_verilog -remove_cells [concat $filler_cells $tap_cell] $handoff_folder/$top.v
write_verilog -include_pwr_gnd $handoff_folder/${top}_pg.v
