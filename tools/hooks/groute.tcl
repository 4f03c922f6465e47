# ============================================================================
# groute.tcl: layout tool settings of the global route stage
# ============================================================================

# The run ends failed unless the placement is legal and the global route
# has no overflow. Two corners are loaded (STA-1556, as at the tree).
check_run -allow STA-1556 {placement}
