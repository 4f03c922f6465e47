# ============================================================================
# droute.tcl: layout tool settings of the detailed route stage
# ============================================================================

# Timing and limits are repaired on extracted wires after the route, with
# rounds that route and extract again and undo what did not gain. The hold
# margin covers the sign-off's own extraction, which read 0.035 ns less hold
# at the fast corner than the repair's on run route-8.
set ::routed_repair [list repair_routed_timing -rounds 3 -setup_margin 0.02 -hold_margin 0.08 \
  -extract_args [list -ext_model_file $::env(PLATFORM)/rcx_patterns.rules]]

# Violations left by the router are judged by the sign-off's routing check,
# so the run keeps its database. It ends failed if a net is left unrouted.
# The router holds no step for the technology's current density and metal
# density rules (DRT-9890): density is the DRC deck's, and current density
# is read from the drop analysis's currents.
check_run -allow {STA-1556 DRT-9890} {placement routed}
