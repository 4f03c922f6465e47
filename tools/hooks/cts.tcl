# ============================================================================
# cts.tcl: layout tool settings of the clock tree stage
# ============================================================================

# The flow draws the tree itself. The run ends failed unless the placement
# is legal and every register is clocked. With two corners loaded, the
# checks' own timing names no corner, which the timer reports as an error
# (STA-1556) and then takes the slow one.
check_run -allow STA-1556 {placement clocked}
