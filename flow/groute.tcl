# ============================================================================
# groute.tcl: global route, repair on routed estimates, antennas
# ============================================================================

source flow/setup.tcl
set ::flow_corners {slow fast}
set ::clock_tree_built 1
open_stage 4_cts

set_placement_padding -masters $npc_padded_cells -left 1 -right 1
set_routing_layers -signal $routing_layers -clock $trunk_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The lower layers lose the share of their tracks that pin access and the
# rails take in the dense band.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global router leaves met5 to no net whose rule is wider than its
# tracks there, so the clock trunks are routed globally without their rule,
# held to met4 and met5, and get it back for the detailed route.
set trunks [trunk_nets]
set trunk_rules {}
foreach net $trunks {
  lappend trunk_rules [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
set_net_routing -layers $trunk_layers [lmap net $trunks {$net getName}]

layout_hook groute
global_route -congestion_report_file [report_file 5_1_congestion.rpt]

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin 30
detailed_placement
check_placement -verbose

foreach net $trunks rule $trunk_rules {
  $net setNonDefaultRule $rule
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
save_stage 5_1_groute
