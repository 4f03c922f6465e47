# ============================================================================
# power.tcl: layout tool settings of the power grid stage
# ============================================================================

# The run ends failed unless every supply shape is connected.
check_run power_grid
