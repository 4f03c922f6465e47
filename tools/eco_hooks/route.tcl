# ============================================================================
# route.tcl: layout tool settings of the change's route
# ============================================================================

# The run ends failed unless the placement is legal, every net is routed and
# no violation or antenna fault is left. The router holds no step for the
# current density and metal density rules (DRT-9890), as in the routing
# stage of the base.
check_run -allow DRT-9890 {placement routed route_violations antennas}
