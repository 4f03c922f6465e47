# ============================================================================
# cts.tcl: layout tool settings of the clock tree stage
# ============================================================================

# Skew is bounded at half the specification's 0.6 ns, leaving the rest to
# routing and to the SRAM clock pins.
set ::clock_tree_options {-max_skew 0.3}

# The run ends failed unless the placement is legal and every register is
# clocked. With two corners loaded, the checks' own timing names no corner,
# which the timer reports as an error (STA-1556) and then takes the slow one.
check_run -allow STA-1556 {placement clocked}
