# ============================================================================
# place.tcl: layout tool settings of the placement stage
# ============================================================================

# The run ends failed unless the placement is legal. Timing is reported by
# the next step, not judged here.
check_run placement
