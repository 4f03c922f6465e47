# ============================================================================
# cts.tcl: layout tool settings of the clock tree stage
# ============================================================================

# Skew is bounded at half the specification's 0.6 ns, leaving the rest to
# routing and to the SRAM clock pins. The slew at the clock pins is held
# to 0.26 ns at the slow corner, so that it stays under the sign-off's
# 150 ps at the typical corner (163 ps on run route-8 without it).
set ::clock_tree_options {-max_skew 0.3 -max_sink_slew 0.26}

# The run ends failed unless the placement is legal and every register is
# clocked. With two corners loaded, the checks' own timing names no corner,
# which the timer reports as an error (STA-1556) and then takes the slow one.
check_run -allow STA-1556 {placement clocked}
